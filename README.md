# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after detailed routing (top route 2): eight partitions around the spine of top logic, units coloured, fill cells grey](runs/gcu_route2.png)

The partition after routing (partition route 2): SRAM stacks at the sides, the word-select column
between them, the band of flops and pins along the top edge.

![Partition lbank after detailed routing](runs/lbank_route2.png)

**Status: not signed off.** This is the first full pass. Both levels have been taken to GDS and
through a full `signoff run` in both modes and at every corner, and flat timing has been run across
the hierarchy. The partition (partition route 2) passes 25 checks, among them routing, DRC, LVS,
equivalence, gate-level simulation, IR drop, power, clocks and mutants, and fails setup and slew at SS.
The top (top route 2) carries 5,429 router violations left by a detailed route capped at five
iterations, almost all at the east end of the spine; its sign-off fails setup, hold, slew, LVS and the
gate-level reset test, among others, and passes placement, grid, equivalence, IR drop, power, bench,
coverage and mutants. Every miss is a row of `signoff/pending` or an open item below.

Figures come from the runs named in the last column; `runs/runs.rst` is the table of runs and the
`.rst` files beside it are their records. "Partition route 2" is the committed partition flow at
commit 8568295 (its sign-off run is recorded in `runs/signoff.csv`); "top route 1" is the committed top
flow at commit 8568295 (the RTL change after it, caee84d, touches only a simulation check); "top route
2" is the committed top flow at commit fbe5897 on partition route 2's views, signed off from the
checkout of 6dc884c (recorded in `runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup at SS, placed | WNS no worse than about -55 ps | +48.8 ps | lbank trial 3 |
| top setup at SS, placed | WNS no worse than about -55 ps | -6.1 ps with the 45 ps placement margin, met at the 33 ps sign-off uncertainty | top route 1, placement |
| partition setup at SS, signed off | 0 | **-251.8 ps**, 125 of 4,805 endpoints (TT +10.0 ps, FF +52.7 ps) | partition route 2, signoff |
| partition hold, signed off | 0 | +6.7 ps (FF) | partition route 2, signoff |
| partition slew and capacitance at SS | 320 ps, Liberty caps | **995 pins over**, worst 696 ps; one pin 51 fF over 46.08 fF | partition route 2, signoff |
| partition routing, DRC, LVS | clean | 0 violations, 258 DRC rules clean, LVS clean | partition route 2, signoff |
| partition IR drop | at most 0.5% (3% with the top) | 0.34% | partition route 2, signoff |
| partition power, full load at TT | (recorded) | 26.7 mW | partition route 2, signoff |
| top setup at SS, after the clock tree | 0 at sign-off | **-56.3 ps** at the 33 ps uncertainty on one endpoint (fill clock gate enable; next -4.5 ps); -86.3 ps with the 30 ps stage margin; hold +9.95 ps | top route 1, clock tree |
| top setup at SS, global route | 0 at sign-off | -82.6 ps with the 15 ps margin; the fill gate enable went from -67.6 to -22.2 ps at the 33 ps uncertainty when its branch delay was moved ahead of the gate | top route 2, global route and the step before detailed routing |
| top global routing | no overflow | 0 overflow after 9 extra iterations, 30.5% of the derated tracks | top route 2, global route |
| top detailed routing, GDS | clean | **5,429 router violations** after five iterations (51,901, 16,955, 14,880, 6,423, 5,429), 5,294 of them at the east end of the spine; GDS written | top route 2, detailed route |
| top setup and hold, signed off | 0 | **setup -83.5 ps** at SS (1,746 of 30,456 endpoints), **output setup -25.3 ps**, **hold -24.0 ps** at FF (340 endpoints) | top route 2, signoff |
| top slew at SS | 320 ps | **1,125 pins over**, worst 501 ps (scan enable of the queue mirrors) | top route 2, signoff |
| top LVS, gate-level simulation | clean, every test | **171 shorts**; **reset test fails on 2 of 24 runs** of the final netlist (passes on the synthesized one) | top route 2, signoff |
| top IR drop | at most 3% with the partition's | 1.53% (VDD), 1.75% (VSS) from the bump feed points; 2.094% summed with the partition's at `u_bank1` | top route 2, signoff and own check |
| top power, full load at TT | (recorded) | 241.6 mW | top route 2, signoff |
| top routing, DRC, clocks | clean | **34 of 38 routing items and 10 of 13 DRC items fail** at the east end; clock port skew 59.3 ps against 55.6 ps and 12 clock pins over 60 ps at `u_core/wake[1]` | top route 2, signoff |
| flat timing across the hierarchy | reported and compared | SS setup -251.8 ps (the partition's word select), boundary setup -137.0 ps against -83.5 ps on the views; FF hold -36.0 ps against -24.0 ps | flat timing on top route 2 and partition route 2 (`build/flat`) |
| top channels | at most 12 um | 10.15 um between partitions, 9.94 um at the edges | top route 2, own check on the final layout |
| top gate-level simulation | every test from random starts | 12 of 12 runs pass on the synthesized netlist | signoff gatesim, gcu (build/signoff/fix-gcu-gatesim) |
| partition utilization | 53% (51 to 55%) | **33.5%** (46 um column; 53% does not route on M1 to M6) | partition route 2, own check |
| SLVT share | at most 32% per level | partition 20.1% of area, 20.8% of cells; top 15.6% of area, 20.8% of cells | partition route 2 and top route 2, own check |
| clock-gated flops | at least 90% | partition 99.9% (1,867 of 1,868); top 99.8% (12,612 of 12,639) | partition route 2 and top route 2, own check |
| idle power against full load | at most 15% | partition **17.7%** (1.38 of 7.82 mW, bench windows); top not measured (the check did not finish in its five minutes) | partition route 2, own check on the sign-off run |
| pre-route layer capacitance | within 5% of extraction, M2 up | partition **-9.8 to -20.7%** (M2 worst); top **-24.6% on M6**, -16.2% on M2, -15.0% on M4, M3, M5 and M7 within 1.5% | partition route 2 and top route 2, own check |
| stage margins | each covers the largest loss to sign-off | partition **fails at every stage** (synthesis to global route: 787, 436, 422, 175 ps); top **fails** (placement 293.0, tree 159.3, global route 113.8 ps against 45, 30, 15) | partition route 2 and top route 2, own check |
| scan shift, both levels | every chain shifts | partition 4 chains of 467 flops pass; top **fails**: the script stops at the lockup latches of chains 34 and 35 and counts 2,106 flops on no chain; whether those are the rest of the two chains was not checked | own scan simulation on the final netlists |
| no unknown control output after reset | four-state simulation | partition and top pass | own Icarus simulation (`make xprop-sim`, synthesized netlists) |
| line and branch coverage | at least 90% | top 100% (830 lines) and 100% (188 branches), partition 100% and 100% | signoff coverage, CI dry run at caee84d |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 100%, partition 100% and 95% | signoff mutants, CI dry run at caee84d |

Bold figures miss their targets; each is a row of `signoff/pending` (the sign-off command's items), an
own check that fails, or an item of the list at the end. Cell counts at RTL freeze, with `RQ_DEPTH` = 9: `lbank` 14,199 synthesized
cells (17,739 in the final layout with taps, tree and repair), the top 69,763 synthesized with the partitions as black boxes (93,335 after global routing with taps, tree, about 5,000 hold buffers and repair), about
183,000 synthesized (69,763 + 8 x 14,199) and about 235,000 placed (93,335 + 8 x 17,739) over all levels against the customer's 186,000. The top is far over the customer's
18,000 and the locked ceiling of 36,000, and the partition under its 21,000, because the
specification keeps the queue control, the return buffer and the coalescer at the top
(`doc/spec.rst`, Main sizes and margins); the size check is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit caee84d. The logic last changed in e53681a; caee84d only makes the
partition's SRAM read-while-written simulation check wait for the bank's first reset, because the
top's gate-level simulation from random starts tripped it at the first edge. From here on every RTL
change needs a reason from a report, a review finding or a failing test, and CI runs coverage at both
levels.

One change has been made since, in 7f18294 for review finding R18: the partition's word is decoded to
one-hot picks ahead of the grant register, and the picks are held in one copy per SRAM stack. It took
the partition from -185.8 to +15.2 ps at global route (partition trial r18) and is not yet routed and
signed off. Partition route 2 and top route 2 were built on the RTL before it. The top's fill clock
gate enable was closed in the flow instead (R21), so the top's RTL is unchanged since the freeze.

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
(18 min 19 s in a clean clone with an empty HOME on this machine, at caee84d).

## Build and sign-off

- `make lbank-synth` to `make lbank-final`, `make top-synth` to `make top-final`: the two flows stage by
  stage; each stage keeps its database. `make lbank-views` writes the partition's LEF and one Liberty
  per corner, each corner in a session of its own. `make top-bumps` writes the bump feed points that
  `signoff/gcu.toml` uses as IR-drop sources and fails if the committed ones differ.
- `make lbank-eco`: an ECO round on the routed partition (not part of the build; see Open items).
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` at both levels, flat timing,
  the own checks (`checks-physical`, `checks-reports`) and the gate-level simulations (`scan-sim`,
  `xprop-sim`); it fails at the end if any step failed. `make handoff` collects GDS, LEF, Liberty,
  netlists, SPEF and SDC in `build/handoff/`.
- `make checks-selftest`, `make checks-reports-selftest`, `make sim-selftest`: each own check on its bad
  inputs in `tests/cases/`, where it must fail.

## Open items

`signoff/pending` lists the sign-off command's open items with their figures. In short:

- Partition setup at SS (-251.8 ps) with 995 slew pins and one capacitance pin over: the word select's
  nets detour across the column between the SRAM stacks (review finding R18; run records, partition
  route 2 and ECO 1). TT and FF meet. The RTL fix is in (7f18294, +15.2 ps at global route in partition
  trial r18) but the partition has not been routed and signed off on it, and the top has not been
  rebuilt on its views.
- Partition utilization 33.5% against 53%: 53% does not route on M1 to M6 (R12).
- The top's size: 62,858 cells, buffers and ties aside, against the size check's 54,000 (1.5 times the
  planned 36,000; signoff size on top route 1's synthesis) (R13).
- The top's detailed routing: 5,429 router violations after a capped run of five iterations, 5,294 of
  them at the east end of the spine, where 1,576 hold buffers for the issue and index ports fill the
  rows (R20). The issue unit's gated clock branches arrive 70 ps (FF) to 109 ps (SS) after the mean that
  the port budgets count from; the next clock tree should bring them to the mean. The router was still
  converging when it stopped (6,423 to 5,429 in the last iteration), so more iterations are the other
  half of the fix. LVS (171 shorts) and DRC follow from these.
- The top's timing at sign-off (top route 2): setup -83.5 ps at SS on 1,746 endpoints, output setup
  -25.3 ps, hold -24.0 ps at FF into partition inputs, 1,125 slew pins. The top's wire model reads M6
  25% and M2 and M4 15 to 16% below extraction, so the set-up's layer RC needs calibrating from this
  layout before the next top run. The hold misses into the partitions are not analysed.
- The top's gate-level reset test fails on 2 of 24 runs of the final netlist and passes on the
  synthesized one; the sign-off's RTL comparison reports 5,294 registers as differing while
  equivalence passes. Neither is analysed yet.
- The top's structure check: two constant outputs (`axi_bresp[0]`, `axi_rresp[0]`, constant by
  design) and 35 unread inputs of the register port are not yet listed with reasons.
- Flat timing reads the boundary about 50 ps of setup and 12 ps of hold worse than the top's sign-off on
  the partition's views; the cause is not traced.
- The top's scan shift simulation stops at the lockup latches of two chains (own script), and the
  top's idle power check did not finish in the five minutes it was given, so it has no figure.
- Own checks that fail: partition utilization (33.5%), idle power (partition 17.7% against 15%),
  pre-route layer capacitance at both levels and stage margins. The set-up's wire model is not
  recalibrated yet.
- The four-state simulation at the top finds `ret_data` bits of the partitions unknown until edge 6 at
  gate level against edge 4 in the RTL (the payload word register has no reset); not proved harmless.
- The partition ECO (`make lbank-eco`) routes clean but worsened setup, so it is not in the build.
