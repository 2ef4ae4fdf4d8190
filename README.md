# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after detailed routing (top route 9): eight partitions around the spine of top logic, units coloured](runs/gcu_route9.png)

The partition after routing (partition route 8): SRAM stacks at the sides, the word-select column
between them, the band of flops and pins along the top edge.

![Partition lbank after detailed routing (partition route 8)](runs/lbank_route8.png)

**Status: neither level is signed off.** The partition (partition route 8, the committed partition
flow) ends SIGNOFF OPEN: 27 checks pass and only its die area goal is open, pending with the
utilization target, since 53% did not route in three attempts and the outline that routes is 114.70 x
116.91 um at 34% (`runs/lbank_53.rst`). Release runs from a clean clone rebuilt it byte for byte. The
top was last signed off in full as top route 9: of its checks only slack, clocks and IR drop fail.
Setup misses by 11.75 ps at SS on 2 endpoints and hold by 1.34 ps at FF on 2; the IR drop (12.25% on
VDD, 9.90% on VSS against 2.5%) came from two rails that the grid left without a via (fixed, with a gate
after the grid stage, R35); the clocks failed on the free-running registers' leaf (R25, fixed in the
tree stage). The fourth release run (f9be459) had both fixes, but its tree and global route read 80 to
120 ps worse than top route 9 on the paths from the fill register `p1_id`, which fed the slot lookups of
all eight banks. The fill unit now keeps a copy of the register for each bank (R36). The sixth release
run (b660095) has it: at global route its worst endpoint read -17.3 ps with the stage margin added back
(top route 9: -61.3 ps), and the fill register's paths kept 75 to 93 ps; its detailed route
had 144 violations after 16 iterations and 1,526 after the 17th when this work ended, four hours in
(top route 9: clean after 11). Flat timing of top route 9 with partition route 8 showed the partition's views reading
hold on every output 14 to 27 ps better than flat timing (R37); the views script now measures each
output's late and early arcs at the port, and the seventh release run (23c4949, a new build folder)
rebuilt the partition byte for byte with views of that script and took the top to global route, where
its worst endpoint read -15.5 ps with the margin added back, on 3 endpoints (`runs/gcu_trial.rst`,
`runs/flat_views.rst`). Every miss is a row of `signoff/pending` or an open item below. No run of record
has been made: the figures below come from the runs named beside them, and the release record will
replace them.

Run names: partition route 5 is the partition flow at 6a46e6a. Partition routes 6 and 7 are the
partition flow of this closure work, signed off with a copy of `signoff/lbank.toml` pointing at their
folders (the sign-off command names them lbank6 and lbank7). Partition route 8 is the partition flow of
b273a5b on the RTL of 2829264, signed off with `signoff/lbank.toml` and recorded in `runs/signoff.csv`. Top route 3 is the top
flow at e3b2771 on partition route 5's views. Top route 6 is the top flow at 9b90cc9 on partition route
8's views with the RTL of cd585a4, and top route 7 the flow at cd585a4 with the RTL of cb7ad89. Top
routes 8 and 9 are the flows of fbe38fc and d94365a from top route 7's placement, and top route 9 is signed
off with a copy of `signoff/gcu.toml` pointing at its folder (the command names it gcu9) (`runs/gcu_trial.rst`). `runs/runs.rst` is the table of runs and the `.rst`
files beside it are their records.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup and hold, signed off | 0 | setup +56.8 ps at SS (TT +143.6 ps, FF +185.0 ps), hold +2.8 ps at FF | partition route 8, signoff |
| partition port skew at SS | at most 55.6 ps | 30.1 ps | partition route 8, signoff |
| partition gate-level tests | every test from random starts | 20 of 20 (route 7: 19 of 20, a junk SRAM write after the scan flush, fixed in the RTL, R32) | partition route 8, signoff |
| partition slew, routing, DRC, LVS, IR drop | clean, 0.5% | worst slew 284.4 ps; clean; 0.33% (VDD), 0.34% (VSS) | partition route 8, signoff |
| partition power, full load at TT | (recorded) | 25.97 mW | partition route 8, signoff |
| partition die area | at most 11,300 um2 | **13,409 um2** (114.70 x 116.91 um) | partition route 8, signoff goals (open) |
| partition utilization | 53% (51 to 55%) | **34.1%**; three attempts at 53% and a probe at 48% overflowed in global routing | partition route 8, own check; `runs/lbank_53.rst` |
| top setup and hold, signed off | 0 | **setup -11.75 ps** at SS on 2 endpoints (`window_filled[1]`; TT +86.9 ps, FF +132.3 ps); **hold -1.34 ps** at FF on 2 scan inputs (SS +2.2 ps, TT +2.2 ps); the L2 fill inputs' hold passes | top route 9, signoff (gcu9) |
| top slew and capacitance | Liberty and SDC limits | pass (13 of 13) | top route 9, signoff |
| top clocks | 60 ps clock slew, 55.6 ps port skew | **93.8 ps** clock slew at TT and **73.0 ps** port skew at SS on the free-running registers' leaf (R25; top route 3: 248 ps and 112.6 ps) | top route 9, signoff |
| top routing, DRC, LVS, RTL comparison, gate-level tests | clean, every test | clean (DRC on 347 windows); 24 of 24 gate-level tests | top route 9, signoff |
| top die area | at most 156,000 um2 | **172,237 um2** (509.11 x 338.31 um), set by the partition's width | top route 3, signoff goals |
| top IR drop | at most 3% with the partition's (2.5% at the top) | **12.25% (VDD), 9.90% (VSS)** on two rails left without a via along the partition rows; grid fixed, not yet routed | top route 9, signoff |
| top power, full load at TT | (recorded) | 236.6 mW (the eight partitions at 25.97 mW each from their own run) | top route 9, signoff |
| top channels | at most 12 um | 10.15 um between partitions | top route 9, own check |
| cells | size check at 1.5 times the planned 93,000 and 19,000 | top 62,849 logic cells, partition 11,619; 216,436 placed over all levels (90,156 + 8 x 15,785) against the customer's 186,000 | top route 9 and partition route 8, signoff size |
| flat timing against the views | within 10 ps on the boundary | flat worst slacks equal sign-off's (SS setup -11.8 ps, FF hold -1.3 ps); at the partition pins **5,069 figures at SS and 1,795 at FF over 10 ps** with the flow's views (output hold up to 26.9 ps; inputs up to 62.4 ps, the script's pin slacks); with views of the present views script written outside the flow and the script's pin table without reconvergence removal, every figure within 8.2 ps | top route 9 with partition route 8 (`runs/flat_views.rst`) |
| SLVT share | at most 32% per level | partition 23.8% of area, 27.8% of cells; top 17.5% and 22.2% | partition route 8 and top route 9, own check |
| clock-gated flops | at least 90% | partition 100.0%; top 99.8% | partition route 8 and top route 9, own check |
| idle power against full load | at most 15% | partition 3.9% (0.188 of 4.766 mW, `+test=idle +seed=4`); top 2.9% (1.236 of 42.971 mW, `+test=ustride +seed=1`), with every bench source holding its fields while valid is low | partition route 8 and top route 9 sign-off runs, own check |
| pre-route layer capacitance | within 5% of extraction, M2 up | partition worst -1.9% (M6) on route 8, on the model fitted from route 5; top route 9: M2 to M6 within 1.9%, **M7 +5.3%** (1.7% of the length) on the route 3 fit; M7 refitted from top route 9, not yet built | own check |
| stage margins | each covers the largest loss to sign-off | partition passes on route 8 (105.8, 54.7, 44.4 and 23.4 ps against 295, 110, 145 and 30 ps); top route 9, the first top built on them: **253.7** (synthesis), 69.6, 19.3 and 40.6 ps against 250, 70, 75 and 50 ps; the synthesis and placement margins are now 260 and 75 ps, not yet built | own check; `doc/correlation.rst` |
| scan shift, both levels | every chain shifts | partition 4 chains, 2,091 flops, 1,143 cycles; top 44 chains, 2,203 shift cycles | own scan simulation on partition route 8 and top route 3 |
| four-state simulation | no unknown control output, enabled register-file lanes known | pass at both levels; the partition's final netlist with 568 clock gate edges checked | own Icarus simulation on partition route 8 (final) and top route 3 (synthesized and final) |
| line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, `make ci-function` on 2829264's RTL |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | signoff mutants at 2829264 (top) and 92259c4 (partition) |

Bold figures miss their targets.

## RTL freeze

The RTL is frozen at commit caee84d. Every later change needs a reason from a report, a review finding
or a failing test, and CI runs coverage and mutants at both levels. Two changes have been made since,
both in the partition: 7f18294 decodes the word to one-hot picks ahead of the grant register (R18), and
2829264 holds the SRAM enables off while the partition's registered reset is asserted, so that the
inverting scan chains cannot leave a write for the first capture edge after a shift (R32). Two are in
the top, both at cb7ad89 from the tree stage of top route 6: each fill valid is formed from its own
bank's slot state, which keeps an 8:1 select off the path into the partitions (R33, proved equal at
every output), and the return buffer writes every arriving word into the entry at its write pointer,
which keeps `rf_ready` off the entry clock gates at the cost of one entry clocked in nearly every cycle
of a sustained workload (R34). Each had an independent review.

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
| `scripts/flow/` | pin generator, flow gates, floorplan and scan check, flat timing, guide map |
| `scripts/checks/` | the project's own checks of the physical targets |
| `scripts/sim/` | scan shift and four-state simulations of the final netlists |
| `scripts/handoff/` | the hand-off views and their manifest |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `signoff/` | sign-off configuration per level; `*.limits.toml` are the specification's locked limits; `pending` the open items |
| `doc/` | specification, interface, review table, protocol models, integration notes, correlation and margins |
| `runs/` | run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the installed `signoff` command: its verdict is the sign-off, and only SIGNOFF PASS
is signed off. It also needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenSTA, Verilator 5, Icarus Verilog, KLayout and, outside CI,
the Debian package `rumur` for the protocol models. The own checks in `scripts/checks/` measure the
specification's physical targets that the sign-off command does not judge; they do not repeat its
checks.

## Test

    make ci

runs what CI runs: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition through placement with the flow's gates and the floorplan and scan check, `signoff run
--early` on the placed partition and on the synthesized top, and the bad-input cases of the report
checks, the hand-off collection and flat timing. `.ci/run` installs what is missing and calls it
(14 min 58 s in a clean clone with an empty HOME on this machine at c3189e9, 14 min 15 s at 8a70d25
and d393f3b beside the top's flow).

## Build and sign-off

- `make lbank-synth` to `make lbank-final`, `make top-synth` to `make top-final`: the two flows stage by
  stage; each stage keeps its database. A stage is kept, not run again, when its level's inputs hold the
  same content as when it last ended (a key over the level's RTL, constraints and pin table, the flow
  scripts and settings, the locked limits and, at the top, the partition's views and GDS, written to
  `WORK/stamps/`); dates play no part, so a fresh checkout over a kept build folder goes on from the
  first stage whose inputs changed. The partition's views script keys only its views stage (and the top
  through the views); the ECO's files (`flow/common/eco.tcl`, `flow/gcu/eco.mk`,
  `flow/gcu/eco_edit.tcl`) key only the top's ECO stage, and the picture's scripts and flat timing no
  stage. Thread counts are pinned, since placement and routing differ with
  them: 6 for the partition, 4 for the top up to placement and 11 after it. `make lbank-views` writes
  the partition's LEF and one Liberty per corner, each corner in a session of its own. `make top-bumps`
  writes the bump feed points that `signoff/gcu.toml` uses as IR-drop sources and fails if the committed
  ones differ. The top's grid stage ends with a gate (`flow/gcu/rail_check.tcl`) that fails any rail
  stretch over 10.8 um without a via up to the grid (R35).
- `make top-eco`: the ECO round on the routed top (variant `eco`): sign-off's uncertainty, repair of
  slew, setup and hold, a route of the changed nets, then the final report and GDS; with nothing to
  repair the routing is kept. With `GCU_FINAL_VARIANT=eco` the build runs it after the final stage and
  its database is the top's database of record (`signoff/gcu.toml` takes the variant as `variant`);
  the default stays `base`, since its route at the top has stopped on DRT-1231, a pin without an
  access point, in every top ECO so far (`runs/gcu_trial.rst`). The round writes its repaired database
  before the route; a route that stops on DRT-1231 lists the cell. The stage can then route again in a
  fresh session from that database with the listed cells' and their neighbours' nets destroyed
  (`GCU_ECO_RESUMES` times; it routed the partition clean in partition ECO 5, `runs/lbank_trial.rst`),
  but at the top it resumes none (top ECO 6's resume stopped again, on a pin 2.4 um from any changed
  cell) and routes every wire again, about three hours; that has not yet run at the top. `make
  lbank-eco` is the same round on the partition, without the fresh-session retry, and is not part of the
  build.
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` at both levels, flat timing
  with its comparison against the views, the own checks (`checks-physical`, `checks-reports`) and the
  gate-level simulations (`scan-sim`, `xprop-sim`); it fails at the end if any step failed.
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels
  in `build/handoff/`, with a manifest of what each file is and which run made it.
- `make checks-selftest`, `make checks-reports-selftest`, `make sim-selftest`, `make flat-selftest`,
  `make handoff-selftest`: each own check on its bad inputs in `tests/cases/`, where it must fail.

## Open items

`signoff/pending` lists the sign-off command's open items with their figures. In short:

- Partition utilization and both die area goals: 53% does not route on M1 to M6 with the SRAM stacks
  on the side edges, in three attempts (the top's 1.5:1 shape with an 8 um band, a per-SRAM word select,
  a split fill pin order) and a probe at 48%; every vertical wire between the SRAM pins and the band
  passes the column between the stacks. The top's die area follows from the partition's width.
- Partition hold at FF is +2.8 ps on route 8, with the flow's 10 ps hold margin.
- The top is not signed off. Top route 9 misses setup by 11.75 ps at SS on 2 endpoints
  (`u_core/u_fill/p1_id[1]` to `u_core/u_coalesce/window_filled[1]`, 1.01 ns of data path through the
  bank slots) and hold by 1.34 ps at FF on 2 scan inputs of a queue mirror. Its IR drop failed on two
  rails that the grid left without a via (12.25% on VDD): the grid now keeps 0.8 um off the partitions,
  and a gate after the grid stage fails any rail over 10.8 um without a via, but no top has been routed
  with the new grid. The fourth release run, the first with the fixed grid and the new leaf split, read
  -86.0 ps at global routing (margin added back) on the paths from `p1_id`, 80 to 120 ps worse than top
  route 9, and was stopped. The register fed all eight banks' slot lookups (256 ps from its clock pin
  to the first lookup gate); R36 gives each bank its own copy. The fifth release run (8a70d25) has it,
  and was in its tree stage at the end of this work. The earlier classes are recorded in
  `runs/gcu_trial.rst`: the delay chains of the tree (cut back by `flow/gcu/clock_trim.tcl`), the reset
  register's late clock (now 40 ps before the registers' mean), the global route margins in the final
  SDC (removed), and the L2 fill inputs' hold (-28.0 ps on top route 6, passing on top route 9 with the
  40 ps margin at global routing).
- Hold repair at global routing takes about 50 minutes of the top's run: on top route 9 it brought
  about a thousand endpoints within 10 ps of the margin up to it, one an iteration (1,131 buffers,
  2,958 s). An earlier record read this as a loop without gain; that was wrong for top route 9.
- The top's ECO has not yet routed at the top. Top ECOs 1 to 4 stopped on DRT-1231, a pin without an
  access point on a cell that the ECO had not touched, and top ECO 6's fresh-session resume passed that
  pin and stopped on another at its third iteration. Each such pin lies on a net that the ECO routes
  again, 2.4 to 4.6 um from the nearest changed cell, with a single access point. The top's ECO stage now
  routes every wire again after such a stop (about three hours, the machine to itself); that has not
  run. The routed layout stays the top's database of record until the ECO has run clean.
- `scan_out[0]` meets setup on top route 9 (every output does, at every corner); the closest output is
  `l2req_valid` at +1.2 ps at SS, from the reset register.
- The top's stage margins have not been checked on a run built with them.
- Flat timing against the views (R37): the model's own output arcs read hold on every partition output
  14.3 to 26.9 ps better than flat timing at SS on top route 9 with partition route 8, and setup on five
  outputs up to 11.1 ps better at FF. The views script now measures each output's late and early arcs at
  the port; on views of partition route 8 so written, outside the flow, every figure lies within 8.2 ps.
  The flow's own views of the new script come with the next release run.
- `runs/signoff.csv` holds partition route 8's figures and top route 2's, with power and wire length
  from top route 3; no top of this closure work was recorded there.
- Release 1.0 has not been made. A release run from a clean checkout takes about 7 to 8 hours here
  (top detailed routing alone 2 h 20 min to 3 h or more, the top's sign-off run 70 min, the top's ECO,
  when chosen, about 3.5 hours at about 40 GB); the stage keys let it go on over a session's end in the
  same build folder. The fourth and fifth release runs were stopped for the fill register's paths (R36)
  and at the end of a session; the sixth (b660095) was stopped in detailed routing when this work ended
  (144 violations after 16 iterations), and its views are superseded (R37). The seventh (23c4949, build folder
  `/var/cache/gcu-rel9`) goes on from its top's detailed route; its stages up to global route are
  stamped there.
- The stage margin check now judges a clock gate's copies, made at the tree stage, by the gate they
  were copied from (a good and a bad case in `tests/cases/checks/reports/stage_margins/`). On top
  route 9 it then fails at synthesis only: 253.7 ps of loss at the coalescer's gate enable against the
  250 ps margin, now 260 ps; no run has been built with the new margins yet.
