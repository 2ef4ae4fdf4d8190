# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after the ECO (eighth release run, the run of record): eight partitions around the spine of top logic, units coloured](runs/gcu_release.png)

The partition after routing (partition route 8): SRAM stacks at the sides, the word-select column
between them, the band of flops and pins along the top edge.

![Partition lbank after detailed routing (partition route 8)](runs/lbank_route8.png)

**Status: neither level is signed off.** The run of record is the eighth release run
(`runs/release.rst`): the seventh release run's build, `make signoff` from a clean checkout with both
levels to GDS, under a clean clone of ae631e4, which adds the top's ECO stage to the database of record.
Sign-off is recorded in `runs/signoff.csv`. The partition ends SIGNOFF OPEN: 27 checks pass and only its
die area goal is open, pending with the utilization target, since 53% did not route in three attempts
and the outline that routes is 114.70 x 116.91 um at 34% (`runs/lbank_53.rst`). It is partition route 8
rebuilt byte for byte. The top's ECO mended both misses of the seventh run. Two delay buffers at each
of three clock gate copies move their 82 registers back towards the clock's mean (R39), and 142 hold
buffers repair hold. Its incremental route stopped on DRT-1231, so it routed every wire again (clean, 3 h
31 min). Its recorded sign-off had not ended when the run was stopped. By then hold passed at every
corner (+3.3 ps at SS), setup at +46.5 ps at SS, and IR drop, routing, DRC, LVS, the RTL comparison, the
24 gate-level tests, power and the mutants passed. Port skew and the constraint checks had not ended.

The committed files have changed since. Flat timing now fails on negative flat slack in each mode and
corner and compares the views in shift too (e08707c), the top's constraints model 30 ps of pin skew
between `clk` and `clk_ctl` (d3b830a), the ECO's hold margin is 15 ps, and its route reroutes a 5 um
neighbourhood of each changed cell. The eighth run's database predates those changes and is no longer on
this machine. The ninth release run rebuilds both levels from the committed files. Its partition
reproduces every sign-off figure of the run of record (SIGNOFF OPEN, recorded). Its top routed clean
(3 h 15 min) and ran its final stage, on which sign-off's timing checks alone (not a sign-off) read
setup +22.8 ps at SS and hold -12.2 ps at SS on the same two `u_bank5` scan inputs as the seventh run,
+0.4 ps at FF. Its ECO repaired 2,151 cells: the six clock delay buffers of R39 and 2,145 hold buffers,
most of them on scan input hops that stood 10 to 15 ps above zero at FF, which the 15 ps margin takes
in. Their 5 um neighbourhoods cover most of the top, so the ECO's route rerouted 82,174 nets, about as
long as a full route, and that route was stopped by hand in its third iteration, since it could not end
before the work did, so the ninth run's top has no sign-off yet. The figures below are the eighth run's unless a row names another. Every miss is a row
of `signoff/pending` or an open item below, and Release 1.0 has not been made.

Run names: partition route 5 is the partition flow at 6a46e6a. Partition routes 6 and 7 are the
partition flow of this closure work, signed off with a copy of `signoff/lbank.toml` pointing at their
folders (the sign-off command names them lbank6 and lbank7). Partition route 8 is the partition flow of
b273a5b on the RTL of 2829264, signed off with `signoff/lbank.toml` and recorded in `runs/signoff.csv`. Top route 3 is the top
flow at e3b2771 on partition route 5's views. Top route 6 is the top flow at 9b90cc9 on partition route
8's views with the RTL of cd585a4, and top route 7 the flow at cd585a4 with the RTL of cb7ad89. Top
routes 8 and 9 are the flows of fbe38fc and d94365a from top route 7's placement, and top route 9 is signed
off with a copy of `signoff/gcu.toml` pointing at its folder (the command names it gcu9) (`runs/gcu_trial.rst`). The seventh release run is `make signoff` from a clean checkout over its own build folder,
and the eighth, the run of record, is the same build with the top's ECO stage, recorded in
`runs/signoff.csv` (`runs/release.rst`). `runs/runs.rst` is the table
of runs and the `.rst` files beside it are their records.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup and hold, signed off | 0 | setup +56.8 ps at SS (TT +143.6 ps, FF +185.0 ps), hold +2.8 ps at FF | run of record (partition route 8 rebuilt), signoff |
| partition port skew at SS | at most 55.6 ps | 30.1 ps | run of record (partition route 8 rebuilt), signoff |
| partition gate-level tests | every test from random starts | 20 of 20 (route 7: 19 of 20, a junk SRAM write after the scan flush, fixed in the RTL, R32) | run of record (partition route 8 rebuilt), signoff |
| partition slew, routing, DRC, LVS, IR drop | clean, 0.5% | worst slew 284.4 ps; clean; 0.33% (VDD), 0.34% (VSS) | run of record (partition route 8 rebuilt), signoff |
| partition power, full load at TT | (recorded) | 25.97 mW | run of record (partition route 8 rebuilt), signoff |
| partition die area | at most 11,300 um2 | **13,409 um2** (114.70 x 116.91 um) | run of record, signoff goals (open) |
| partition utilization | 53% (51 to 55%) | **34.1%**; three attempts at 53% and a probe at 48% overflowed in global routing | seventh release run (before the top's ECO), own check; `runs/lbank_53.rst` |
| top setup and hold, signed off | 0 | setup +46.5 ps at SS (TT +142.4 ps, FF +193.8 ps); hold +3.3 ps at SS (`scan_in[21]` into `u_bank5`), TT +14.5 ps, FF +4.0 ps, both modes; seventh release run before the ECO: hold **-8.4 ps** at SS | run of record (eighth release run), signoff (the run had not ended; these checks had) |
| top slew and capacitance | Liberty and SDC limits | pass (13 of 13; worst slew 273.1 ps at SS) | run of record, signoff |
| top clocks | 60 ps clock slew, 55.6 ps port skew | not yet read by sign-off after the ECO; on the flow's extraction at SS every port register within 55.6 ps of the mean (-55.6 to +55.1 ps, the fill register's copies 14 to 21 ps early); seventh release run: **port skew 66.3 ps** at SS on 82 port registers, clock slew 57.6 ps at TT | flow's final report of the ECO; seventh release run, signoff |
| top routing, DRC, LVS, RTL comparison, gate-level tests | clean, every test | routing, DRC, LVS and RTL comparison pass, 24 of 24 gate-level tests | run of record, signoff |
| top die area | at most 156,000 um2 | **172,237 um2** (509.11 x 338.31 um), set by the partition's width | run of record, signoff goals |
| top IR drop | at most 3% with the partition's (2.5% at the top) | 1.48% (VDD), 1.70% (VSS) (top route 9: 12.25% and 9.90%, R35) | run of record, signoff |
| top power, full load at TT | (recorded) | power check passes on the run of record (its figure is written at the run's end); seventh release run 236.9 mW (the eight partitions at 25.97 mW each from their own run) | run of record and seventh release run, signoff |
| top channels | at most 12 um | 10.15 um between partitions | seventh release run (before the top's ECO), own check |
| cells | size check at 1.5 times the planned 93,000 and 19,000 | top 63,793 logic cells, partition 11,619; 216,673 placed over all levels (90,393 + 8 x 15,785) against the customer's 186,000 | seventh release run (before the top's ECO), signoff size and own check |
| flat timing | flat setup and hold at least 0 in both modes at SS and FF; views within 10 ps of flat at every partition pin | flat setup +23.4 ps at SS; flat hold **-10.4 ps** at SS in func (views -7.0 ps) and **-8.8 ps** in shift, +1.4 ps at FF; all 19,952 partition pin figures within 10 ps at SS and at FF in func (at most 8.5 ps apart), shift not compared then; not run on the eighth release run | seventh release run (before the top's ECO), `make flat-timing` of the time, which did not fail on negative slack |
| SLVT share | at most 32% per level | partition 23.8% of area, 27.8% of cells; top 16.3% and 20.8% | seventh release run (before the top's ECO), own check |
| clock-gated flops | at least 90% | partition 100.0%; top 99.8% | seventh release run (before the top's ECO), own check |
| idle power against full load | at most 15% | partition 3.9% (0.188 of 4.766 mW, `+test=idle +seed=4`); top 3.2% (1.370 of 43.289 mW, `+test=ustride +seed=1`), with every bench source holding its fields while valid is low | seventh release run (before the top's ECO), own check |
| pre-route layer capacitance | within 5% of extraction, M2 up | partition worst -1.9% (M6); top worst -2.2% (M3), M7 -0.2% | seventh release run (before the top's ECO), own check |
| stage margins | each covers the largest loss to sign-off | partition passes (105.8, 54.7, 44.4 and 23.4 ps against 295, 110, 145 and 30 ps); top **313.7, 183.4, 110.0 and 56.9 ps** against 260, 75, 75 and 50 ps (a fill register copy at synthesis, scan outputs after) | seventh release run (before the top's ECO), own check; `doc/correlation.rst` |
| scan shift, both levels | every chain shifts | partition 4 chains, 2,091 flops, 1,143 cycles; top 44 chains, 2,215 shift cycles | seventh release run (before the top's ECO), own scan simulation |
| four-state simulation | no unknown control output, enabled register-file lanes known | pass at both levels on the synthesized and final netlists | seventh release run (before the top's ECO), `make signoff` (synthesized) and `make xprop-sim` on the final netlists |
| line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, `make ci-function` on 2829264's RTL |
| mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20 (the bench of 05f7072; 28 of 30 before), partition 30 of 30 and 19 of 20; survivors are two clock gate enables stuck at 1 (`runs/bench.rst`) | run of record, signoff mutants |

Bold figures miss their targets.

## RTL freeze

The RTL is frozen at commit caee84d. Every later change needs a reason from a report, a review finding
or a failing test, and CI runs coverage and mutants at both levels. Six commits have changed the RTL
since. Two are in the partition: 7f18294 decodes the word to one-hot picks ahead of the grant register
(R18), and 2829264 holds the SRAM enables off while the partition's registered reset is asserted, so
that the inverting scan chains cannot leave a write for the first capture edge after a shift (R32). Four
are in the top. cb7ad89 forms each fill valid from its own bank's slot state, which keeps an 8:1 select
off the path into the partitions (R33), and makes the return buffer write every arriving word into the
entry at its write pointer, which keeps `rf_ready` off the entry clock gates (R34). 64e1760 and 8a70d25
give the fill unit a copy of the held beat's slot and beat number for each bank and take each mirror's
completes bit from its own bank's lookup (R36), and d393f3b adds the assertion in `gcu_core` on which
R36's equivalence rests. The specification's RTL freeze section lists the six with their reasons.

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
  them: 6 for the partition, 4 for the top up to placement, 11 after it and 14 for its ECO. `make lbank-views` writes
  the partition's LEF and one Liberty per corner, each corner in a session of its own. `make top-bumps`
  writes the bump feed points that `signoff/gcu.toml` uses as IR-drop sources and fails if the committed
  ones differ. The top's grid stage ends with a gate (`flow/gcu/rail_check.tcl`) that fails any rail
  stretch over 10.8 um without a via up to the grid (R35).
- `make top-eco`: the ECO round on the routed top (variant `eco`), which `GCU_FINAL_VARIANT` (default
  `eco`) makes the top's database of record (`signoff/gcu.toml` takes the variant as `variant`). It sets
  sign-off's uncertainty and the L2 fill inputs' minimum delays of the tree stage (R38), puts delay
  buffers at the clock pins of clock gates whose port registers take the clock more than 60 ps before
  the mean (R39), repairs slew, setup and hold (15 ps hold margin), and routes again the nets of every
  cell within 5 um of a changed cell. With the earlier reach of two sites and a row, every top ECO route
  stopped on DRT-1231, a pin without an access point on a flop that the round had not changed
  (`runs/gcu_trial.rst`); on a copy of the partition the 5 um reach routed clean where the old one
  stopped (`runs/release.rst`, ninth release run); at the top its first route, on the ninth run, passed
  two iterations without a stop and was then stopped by hand. After such
  a stop the stage routes every wire of the repaired database again. It runs on 14 threads, then writes
  the final report and GDS; with nothing to repair the routing is kept. `make lbank-eco` is the same
  round on the partition with the old reach, and is not part of the build.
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
- Partition hold at FF is +2.8 ps, with the flow's 10 ps hold margin. Flat timing reads it the same.
- Top hold at SS missed by 8.4 ps on the seventh release run, two scan inputs wired through one buffer
  to `u_bank5`'s scan inputs. The ECO repaired hold on the routed extraction, and after its full route
  sign-off reads +3.3 ps at SS (`scan_in[21]` into `u_bank5`). The flow's own global route still reads
  these paths about 20 ps better than extraction, so hold repair before routing leaves them short.
- Top port skew at SS was 66.3 ps against 55.6 ps on the seventh release run: the tree stage's setup
  repair swapped the 17 buffers of one branch to SLVT after the branch had been balanced, which put the
  82 registers behind three of the fill data gate's copies 66 ps before the mean (R39). The ECO's delay
  buffers mend it on the run of record. The tree stage itself still lets the repair change the tree's
  cells, and the fix there waits for the next top run, since it changes every top stage's key.
- The global route stage leaves its 40 ps input hold margin in the SDC that the later stages read,
  because its reset adds a delay beside the lowered one (R38). The ECO sets the delays again and writes
  the constraints it timed; the stage's own fix waits for the next top run. No stage after global route
  repairs hold, so the layout is not affected, but the base variant's final report reads -29.8 ps of
  hold from it.
- Every incremental ECO route at the top with the reach of two sites and a row stopped on DRT-1231 on a
  flop that the ECO had not changed, with a single access point, 2 to 5 um from the nearest new cell;
  the stage then routed every wire again, which took 3 h 31 min on the run of record. The ninth run's
  ECO route, with the 5 um reach, passed two iterations (41,631 and 6,117 violations) without a
  DRT-1231 stop and was stopped by hand in its third, 2 h 0 min in, since it could not end before the
  work did. With 2,151 changed cells the reach covers 80,687 cells, so that
  route is nearly a full one.
- The ECO's 15 ps hold margin puts 2,145 hold buffers on the ninth run's routed top, against 142 at
  10 ps on the eighth: 1,746 of the 2,045 endpoints under 15 ps at FF are scan input hops at 10 to
  15 ps on the flow's extraction, and sign-off's worst hold at FF is on such hops (+0.4, +2.3 and
  +4.2 ps among its five worst, before the ECO). Before the repair the ECO's timing reads the eight
  worst endpoints within 1.1 ps of sign-off. Meeting that margin in the global route stage's hold
  repair would spare the ECO its reroute; it changes every top stage and waits for the next top run.
- Flat timing has not run on a database with the ECO. On the seventh release run it read flat hold of
  -10.4 ps at SS in func and -8.8 ps in shift, 2 to 3.4 ps worse than sign-off on the scan inputs, and
  the target then passed; it now fails on them. On the ninth run's routed top before its ECO, with
  sign-off's parasitics, it read flat setup +22.8 ps at SS and flat hold -14.2 ps at SS in func, 2.0 ps
  worse than sign-off on the same `u_bank5` scan input, and +0.4 ps at FF, and failed on them
  (`runs/release.rst`).
- The 30 ps of pin skew between `clk` and `clk_ctl` is modelled in the functional mode only. In shift
  mode the tester drives one clock on both pins, so skew between them is not modelled there, and the
  hold slack of the chain links between the two pins' trees, which flat timing reports, is what the
  chip may allow. On the ninth run's routed top before its ECO, with sign-off's parasitics, the
  crossings kept +23.7 ps (`clk` to `clk_ctl`) and +24.1 ps (`clk_ctl` to `clk`) of hold at FF beyond the 30 ps modelled in func, and over 287 ps of setup at SS; in shift, with no skew
  modelled, +53.7 and +54.1 ps of hold at FF. The figures of the database of record, after the ECO, have
  not been measured.
- Top stage margins: the losses to sign-off (313.7, 183.4, 110.0 and 56.9 ps on the seventh release
  run) are over the margins (260, 75, 75 and 50 ps) at every stage. `doc/correlation.rst` takes them
  apart and gives what a refreshed latency table and the reference register would recover. The fixes
  change every top stage and wait for the next top run.
- The placed total over all levels is 216,673 cells against the customer's about 186,000.
- Two mutants survive, a clock gate enable stuck at 1 at each level (the coalescer's gate and the
  partition's root gate). They change only idle clock power and no port in any bench run, and the
  sign-off command's bench may not look inside the design, so no bench test catches them
  (`runs/bench.rst`).
- Review notes left open from R36: `p1_here` repeats `held_ram != 0`, the coalescer's beat valid and
  completes still pass the 8:1 select, and the revised change has no whole-core formal check (the
  8-cycle base case did not finish).
- The partition's timing views rest on the SRAM's typical-only view, derated by 10%, so every figure
  on a path through an SRAM is an estimate.

## Release 1.0

Release 1.0 has not been made. The last release runs were the seventh's (`signoff run --release` at
both levels at ca89f5b, both SIGNOFF FAIL, `runs/release.rst`); none has run on the eighth or ninth. A
level that is not signed off is released only when every miss left is a fault of the sign-off command
or a target missed in three recorded attempts. The die area goals and the partition's utilization are
such targets. The top's stage margins are not. The next work is the ninth run's top ECO (about 3.5 h:
the repair, then a nearly full route), its recorded sign-off, flat timing and the own checks on it, then
the stage margins and the release runs.
