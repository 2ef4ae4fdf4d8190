# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after detailed routing (top route 3): eight partitions around the spine of top logic, units coloured, fill cells grey](runs/gcu_route3.png)

The partition after routing (partition route 5): SRAM stacks at the sides, the word-select column
between them, the band of flops and pins along the top edge.

![Partition lbank after detailed routing (partition route 5)](runs/lbank_route5.png)

**Status: the partition is signed off; the top is not.** The partition `lbank` (partition route 5)
reaches **SIGNOFF PASS** at its own level: 28 checks pass in both modes at every corner, with setup
+0.9 ps at SS and hold +7.6 ps at FF. The top on partition route 5's views (top route 3) has been
taken to GDS and through a full sign-off in both modes: routing, DRC, LVS, the RTL comparison and the
gate-level tests pass, and it fails on setup (-74.5 ps at SS, clock gate enables first), hold
(-12.3 ps), slew (228 pins), the clock slew and port skew of one free-running clock leaf, and the cell
count. Every miss is a row of `signoff/pending` or an open item below.

Figures come from the runs named in the last column; `runs/runs.rst` is the table of runs and the
`.rst` files beside it are their records. "Partition route 5" is the committed partition flow at commit
6a46e6a, signed off from the checkout of 8a5fd14 (the bench change of that commit only holds idle
inputs in the power window; recorded in `runs/signoff.csv`). "Top route 2" is the top flow at commit
fbe5897 on partition route 2's views, signed off from the checkout of 6dc884c (recorded in
`runs/signoff.csv`). "Top route 3" is the top flow at commit e3b2771 (later commits add only the
ECO stage) on partition route 5's views, built to GDS and signed off in `build/signoff/gcu` from that
checkout; the commits since then change no file that the run reads except `signoff/pending`, whose
rows now carry that run's figures. `runs/signoff.csv` holds top route 2's figures, with power and wire length recorded again from
top route 3 (a recording run of the power and routing checks).

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup at SS, placed | WNS no worse than about -55 ps | +48.8 ps | lbank trial 3 |
| top setup at SS, placed | WNS no worse than about -55 ps | -6.1 ps with the 45 ps placement margin, met at the 33 ps sign-off uncertainty | top route 1, placement |
| partition setup at SS, signed off | 0 | +0.9 ps (TT +82.9 ps, FF +116.4 ps) | partition route 5, signoff |
| partition hold, signed off | 0 | +7.6 ps (FF) | partition route 5, signoff |
| partition slew and capacitance at SS | 320 ps, Liberty caps | none over, worst 302.4 ps | partition route 5, signoff |
| partition routing, DRC, LVS | clean | 0 violations, DRC and LVS clean | partition route 5, signoff |
| partition IR drop | at most 0.5% (3% with the top) | 0.36% (VDD), 0.33% (VSS) | partition route 5, signoff |
| partition power, full load at TT | (recorded) | 25.8 mW | partition route 5, signoff |
| top setup at SS, after the clock tree | 0 at sign-off | **-56.3 ps** at the 33 ps uncertainty on one endpoint (fill clock gate enable; next -4.5 ps); -86.3 ps with the 30 ps stage margin; hold +9.95 ps | top route 1, clock tree |
| top setup at SS, global route | 0 at sign-off | -82.6 ps with the 15 ps margin; the fill gate enable went from -67.6 to -22.2 ps at the 33 ps uncertainty when its branch delay was moved ahead of the gate | top route 2, global route and the step before detailed routing |
| top global routing | no overflow | 0 overflow after 9 extra iterations, 30.5% of the derated tracks | top route 2, global route |
| top at global route on the new views | 0 at sign-off | setup **-83.4 ps** at the 33 ps uncertainty (fill clock gate enable), **-40.0 ps** after the fill gate step, five endpoints below zero (clock gate enables); hold +10.0 ps; 0 overflow; 1,584 hold buffers and 574 input delay cells against 4,900 hold buffers | top route 3, clock tree and global route |
| top detailed routing, GDS | clean | 0 router violations after twelve iterations (44,204, 9,339, 8,112, 473, ... 0), 2 h 02 min on 13 threads; GDS written | top route 3, detailed route |
| top setup and hold, signed off | 0 | **setup -74.5 ps** at SS (107 of 30,451 endpoints, fill clock gate enable; next the fill data gate -66.4 ps, a return buffer entry gate -29.6 ps, the partition input `u_bank4/fill_valid` -21.3 ps), **output setup -34.7 ps** (`scan_out[0]`), **hold -12.3 ps** at SS (10 endpoints), -10.4 ps at TT, -10.9 ps at FF (93) | top route 3, signoff |
| top slew at SS | 320 ps | **228 pins over**, worst 381 ps (`u_scan/u_daq`) | top route 3, signoff |
| top LVS, gate-level simulation, RTL comparison | clean, every test | LVS clean; every gate-level item passes (24, the reset test on the final netlist among them); RTL comparison passes | top route 3, signoff |
| top IR drop | at most 3% with the partition's | 1.47% (VDD), 1.69% (VSS) from the bump feed points; 2.026% summed with the partition's on VSS at `u_bank1` | top route 3, signoff and own check |
| top power, full load at TT | (recorded) | 233.9 mW | top route 3, signoff |
| top routing, DRC, clocks | clean | routing and DRC (347 windows drawn) clean; **clock port skew 112.6 ps** against 55.6 ps and **21 clock pins over 60 ps** at TT (248 ps at `u_core/wake[0]`, R25) | top route 3, signoff |
| flat timing across the hierarchy | reported and compared | SS setup **-135.8 ps** (fill clock gate enable) against -74.5 ps at the top, boundary setup **-66.5 ps** (into `u_bank4`'s fill beat gate) against -21.3 ps on the views; FF hold **-20.1 ps** (mirror grant registers into `u_bank2`) against -10.9 ps; shift mode setup +4,739.9 ps, hold -20.1 ps | flat timing on top route 3 and partition route 5 (`build/flat`) |
| top channels | at most 12 um | 10.15 um between partitions, narrowest 2.16 um | top route 3, own check on the final layout |
| top gate-level simulation | every test from random starts | 12 of 12 runs pass on the synthesized netlist | signoff gatesim, gcu (build/signoff/fix-gcu-gatesim) |
| partition utilization | 53% (51 to 55%) | **33.2%** (46 um column; 53% does not route on M1 to M6) | partition route 5, own check |
| SLVT share | at most 32% per level | partition 20.5% of area, 23.9% of cells; top 16.0% of area, 21.4% of cells | partition route 5 and top route 3, own check |
| clock-gated flops | at least 90% | partition 100.0% (2,091 of 2,092, the reset register ungated); top 99.8% (12,611 of 12,637) | partition route 5 and top route 3, own check |
| idle power against full load | at most 15% | partition 2.6% (0.189 of 7.233 mW, bench windows with idle inputs held); top 14.0% (5.388 of 38.500 mW, windows of `+test=ustride +seed=1`; on top route 2 most of the idle window was input logic following the bench's random values on fields without a valid, see the run records) | partition route 5 on its sign-off run at 8a5fd14; top route 3 on its sign-off run (own check, 25 min) |
| pre-route layer capacitance | within 5% of extraction, M2 up | partition **+5.2% on M4** and **+5.1% on M6**, M2, M3 and M5 within 3.6%, on the model fitted from partition route 2; top passes, worst M7 +4.2% over 6 layers on its fitted model | partition route 5 and top route 3, own check |
| stage margins | each covers the largest loss to sign-off | partition **fails** (losses 307.2, 213.8, 74.7 and 27.7 ps from synthesis to global route against 60, 45, 30 and 15 ps, all on endpoints with 55 to 250 ps of slack at sign-off); top **fails** (synthesis 496.5, placement 305.6, tree 132.8, global route 94.0 ps) | partition route 5 and top route 3, own check |
| scan shift, both levels | every chain shifts | partition 4 chains, 2,091 flops, pass; top 44 chains (12,634 scan flops, through the two lockup latches) pass, 2,203 shift cycles | own scan simulation on partition route 5 and top route 3 final netlists |
| no unknown control output after reset | four-state simulation | partition and top pass | own Icarus simulation (`make xprop-sim`, synthesized netlists of partition route 5 and top route 3) |
| line and branch coverage | at least 90% | top 100% (834 lines) and 100% (188 branches), partition 100% and 100% | signoff coverage, CI dry run at 6a46e6a |
| mutants caught | 85% of 30, 70% of 20 in control | top 93% and 100%, partition 100% and 95% | signoff mutants, CI dry run at 6a46e6a |

Bold figures miss their targets; each is a row of `signoff/pending` (the sign-off command's items), an
own check that fails, or an item of the list at the end. Cell counts with `RQ_DEPTH` = 9: `lbank`
12,652 synthesized cells (16,597 in partition route 5's final layout with taps, tree and repair), the
top 69,967 synthesized with the partitions as black boxes (top route 3), about 171,000 synthesized
over all levels (69,967 + 8 x 12,652) against the customer's 186,000 placed. The top is far over the
customer's 18,000 and the locked ceiling of 36,000, and the partition under its 21,000, because the
specification keeps the queue control, the return buffer and the coalescer at the top
(`doc/spec.rst`, Main sizes and margins); the size check is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit caee84d. The logic last changed in e53681a; caee84d only makes the
partition's SRAM read-while-written simulation check wait for the bank's first reset, because the
top's gate-level simulation from random starts tripped it at the first edge. From here on every RTL
change needs a reason from a report, a review finding or a failing test, and CI runs coverage at both
levels.

One change has been made since, in 7f18294 for review finding R18: the partition's word is decoded to
one-hot picks ahead of the grant register, and the picks are held in one copy per SRAM stack. Partition
route 5 is built on it and signed off (setup -251.8 ps on partition route 2, +0.9 ps on route 5). The
top's RTL is unchanged since the freeze; its fixes since then (R20 to R24) are in the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gcu_pkg.sv` holds the sizes (`RQ_DEPTH` = 9) |
| `models/` | simulation model of `fakeram7_64x256`, written from its Liberty |
| `tb/` | top and partition testbenches with their reference models; `tb/gate/` the gate-level benches |
| `model/` | Murphi models of the slot protocol and the coalescer and arbiter pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), budget files generated from `pins/` |
| `pins/` | one pin table per level |
| `flow/` | technology set-up, partition and top flows (OpenROAD-flow-scripts with the project's hooks) |
| `scripts/flow/` | pin generator, flow gates, floorplan and scan check, flat timing |
| `scripts/checks/` | the project's own checks of the physical targets |
| `scripts/sim/` | scan shift and four-state simulations of the final netlists |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `signoff/` | sign-off configuration per level; `*.limits.toml` are the specification's locked limits; `pending` the open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the installed `signoff` command: its verdict is the sign-off, and only SIGNOFF PASS
is signed off. It also needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and, outside CI, the
Debian package `rumur` for the protocol models. The own checks in `scripts/checks/` measure the
specification's physical targets that the sign-off command does not judge; they do not repeat its
checks.

## Test

    make ci

runs what CI runs: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition through placement with the flow's gates (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies) and the floorplan and scan check, and `signoff run --early` on
the placed partition and on the synthesized top. `.ci/run` installs what is missing and calls it
(13 min 52 s in a clean clone with an empty HOME on this machine, at 6a46e6a).

## Build and sign-off

- `make lbank-synth` to `make lbank-final`, `make top-synth` to `make top-final`: the two flows stage by
  stage; each stage keeps its database. `make lbank-views` writes the partition's LEF and one Liberty
  per corner, each corner in a session of its own. `make top-bumps` writes the bump feed points that
  `signoff/gcu.toml` uses as IR-drop sources and fails if the committed ones differ.
- `make lbank-eco`, `make top-eco`: an ECO round on a routed level (not part of the build; see Open items).
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` at both levels, flat timing,
  the own checks (`checks-physical`, `checks-reports`) and the gate-level simulations (`scan-sim`,
  `xprop-sim`); it fails at the end if any step failed. `make handoff` collects GDS, LEF, Liberty,
  netlists, SPEF and SDC in `build/handoff/`.
- `make checks-selftest`, `make checks-reports-selftest`, `make sim-selftest`: each own check on its bad
  inputs in `tests/cases/`, where it must fail.

## Open items

`signoff/pending` lists the sign-off command's open items with their figures. In short:

- The top is not signed off. Top route 3's sign-off run fails setup (-74.5 ps at SS, 107 endpoints),
  output setup (-34.7 ps on `scan_out[0]`), hold (-12.3 ps at SS, -10.9 ps at FF into the partitions),
  slew (228 pins at SS) and the clock slew and port skew of the free-running registers' leaf (R25).
  Routing, DRC on the drawn windows, LVS, the RTL comparison (R23) and the reset test (R22) now pass.
- The worst setup endpoints are clock gate enables: the fill gate (-74.5 ps), the fill data gate
  (-66.4 ps) and the return buffer's entry gates (to -29.6 ps). Each gate's clock pin sits high in the
  tree, and the port's wire to the fill gate takes 136 ps once extracted (R21). The top ECO stage
  (`make top-eco`) moves the rest of the fill gate's branch delay ahead of it and repairs against the
  flow's extraction; its first run stopped in detailed routing on DRT-1231 (a pin without an access
  point) and is not in the build. Moving branch delay above the return buffer's gates is not written.
- The partition input gap of top route 2 is closed at the top's own level: `u_bank4/fill_valid` reads
  -21.3 ps both in the flow's final report and at sign-off (top route 2: +15.3 ps at global route,
  -83.5 ps at sign-off). Flat timing still reads the boundary worse than the views: -66.5 ps into
  `u_bank4`'s fill beat gate against -21.3 ps, and hold -20.1 ps against -10.9 ps at FF.
- `runs/signoff.csv` mixes top route 2's recorded figures with top route 3's power and wire length;
  a full recording run of top route 3 was not made.
- The partition's setup margin at SS is 0.9 ps and its port skew 48.9 ps against 55.6 ps.
- Partition utilization 33.2% against 53%: 53% does not route on M1 to M6 (R12).
- The top's size: 62,845 cells, buffers and ties aside, against the size check's 54,000 (1.5 times the
  planned 36,000; signoff size on top route 3) (R13).
- Own checks that fail: partition utilization, the partition's layer capacitance (+5.2% on M4, +5.1% on
  M6 on the fitted model; a second fit waits for the next partition run, since it changes the flow's
  inputs) and stage margins at both levels.
- The top's idle power passes at 14.0% on top route 3 (17.1% on top route 2) with little to spare.
  Most of the idle window is input logic following the bench's random values on fields without a valid
  (on top route 2, 5.5 of 6.5 mW; a copy of the bench with those fields held gave 2.7%). The bench is
  unchanged, because the specification does not say that the sources hold their fields while valid is
  low. The fill data inputs run about 225 um from their pins to the fill input register (2.9 mW in both
  windows on top route 2). Whether to state a rule for the sources or move the register to the pins is
  open.
- The four-state simulation at the top finds `ret_data` bits of the partitions unknown until edge 6 at
  gate level against edge 4 in the RTL (the payload word register has no reset); not proved harmless.
- The partition ECO (`make lbank-eco`) routed clean on partition route 2 but worsened setup; it is not
  in the build and was not needed on route 5.
