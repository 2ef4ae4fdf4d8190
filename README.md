# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after the ECO (ninth release run, drawn before the clock stage, which changes no shape that the picture draws): eight partitions around the spine of top logic, units coloured](runs/gcu_release.png)

The partition after routing (partition route 8): SRAM stacks at the sides, the word-select column
between them, the band of flops and pins along the top edge.

![Partition lbank after detailed routing (partition route 8)](runs/lbank_route8.png)

**Status: neither level is signed off; both end SIGNOFF OPEN.** The run of record is the ninth release
run (`runs/release.rst`): both levels rebuilt from the committed files in a new build folder, the top
with its ECO stage and its clock stage (variant `clock`), and sign-off recorded at both levels in
`runs/signoff.csv`. The partition ends SIGNOFF OPEN: 27 checks pass and only its die area goal is open,
pending with the utilization target, since 53% did not route in three attempts and the outline that
routes is 114.70 x 116.91 um at 34% (`runs/lbank_53.rst`); every figure of its sign-off equals
partition route 8's. The top's ECO put two delay buffers at each of three clock gate copies of the fill
data register (R39) and 2,145 hold buffers on 2,089 endpoints under its 15 ps hold margin, and rerouted
82,174 nets (clean, 3 h 59 min on 14 threads). Its clock stage then swapped one clock leaf driver,
`clkbuf_2_1__f_u_core/u_coalesce/g_table[3].entry_clk`, from BUFx8 LVT to SLVT on the ECO's wires, which
took the worst clock slew at TT from 60.567 ps (three pins over the 60 ps limit) to 58.862 ps (R40). The
top's recorded sign-off on that layout ends SIGNOFF OPEN: 27 checks pass, among them clocks (clock slew
58.862 ps at TT, port skew 53.7 ps at SS), setup (+23.5 ps at SS) and hold (+21.8 ps at SS, +10.2 ps at
FF) in both modes, IR drop, routing, DRC, LVS and the 24 gate-level tests; open are the levels check,
since the partition is OPEN, and the die area goal. Flat timing meets setup and hold in both modes at SS
and FF, and the views agree with it within 10 ps at every partition pin in `func`; `make flat-timing`
still fails on the comparison in `shift`, where the partition's views, written for `func` only, read the
eight `gnt_valid` pins 23 to 43 ps lower than flat timing (an open item below). The figures below are
the ninth run's, after the clock stage, unless a row names another. Every miss is a row of
`signoff/pending` or an open item below, and Release 1.0 has not been made.

Run names: partition route 5 is the partition flow at 6a46e6a. Partition routes 6 and 7 are the
partition flow of this closure work, signed off with a copy of `signoff/lbank.toml` pointing at their
folders (the sign-off command names them lbank6 and lbank7). Partition route 8 is the partition flow of
b273a5b on the RTL of 2829264, signed off with `signoff/lbank.toml` and recorded in `runs/signoff.csv`. Top route 3 is the top
flow at e3b2771 on partition route 5's views. Top route 6 is the top flow at 9b90cc9 on partition route
8's views with the RTL of cd585a4, and top route 7 the flow at cd585a4 with the RTL of cb7ad89. Top
routes 8 and 9 are the flows of fbe38fc and d94365a from top route 7's placement, and top route 9 is signed
off with a copy of `signoff/gcu.toml` pointing at its folder (the command names it gcu9) (`runs/gcu_trial.rst`). The seventh release run is `make signoff` from a clean checkout over its own build folder,
the eighth is the same build with the top's ECO stage, and the ninth, the run of record, rebuilds both
levels from the committed files in a new build folder, with the top's ECO and, in its fourth session
(6be862f), the top's clock stage; their sign-off runs are recorded in `runs/signoff.csv` (`runs/release.rst`). `runs/runs.rst` is the table
of runs and the `.rst` files beside it are their records.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup and hold, signed off | 0 | setup +56.8 ps at SS (TT +143.6 ps, FF +185.0 ps), hold +2.8 ps at FF | run of record (ninth release run), partition route 8 rebuilt, signoff |
| partition port skew at SS | at most 55.6 ps | 30.1 ps | run of record (ninth release run), partition route 8 rebuilt, signoff |
| partition gate-level tests | every test from random starts | 20 of 20 (route 7: 19 of 20, a junk SRAM write after the scan flush, fixed in the RTL, R32) | run of record (ninth release run), partition route 8 rebuilt, signoff |
| partition slew, routing, DRC, LVS, IR drop | clean, 0.5% | worst slew 284.4 ps; clean; 0.33% (VDD), 0.34% (VSS) | run of record (ninth release run), partition route 8 rebuilt, signoff |
| partition power, full load at TT | (recorded) | 25.97 mW | run of record (ninth release run), partition route 8 rebuilt, signoff |
| partition die area | at most 11,300 um2 | **13,409 um2** (114.70 x 116.91 um) | run of record, signoff goals (open) |
| partition utilization | 53% (51 to 55%) | **34.1%**; three attempts at 53% and a probe at 48% overflowed in global routing | run of record (ninth release run), own check; `runs/lbank_53.rst` |
| top setup and hold, signed off | 0 | setup +23.5 ps at SS (`rst` to `l2fill_ready`; +27.6 ps before the clock stage), TT +122.5 ps, FF +176.8 ps; hold +21.8 ps at SS (`rq_row[13]` into `u_bank5`), TT +17.0 ps, FF +10.2 ps, in both modes; before the ECO hold **-12.2 ps** at SS | run of record (ninth release run), signoff; before the ECO its timing checks alone |
| top slew and capacitance | Liberty and SDC limits | pass (13 of 13; worst slew 276.3 ps at SS) | run of record (ninth release run), signoff |
| top clocks | 60 ps clock slew, 55.6 ps port skew | clock slew 58.862 ps at TT (`u_core/u_coalesce/g_table[3].bank[0]`; 60.567 ps on 3 pins before the clock stage), both modes; port skew 53.7 ps at SS (43.3 TT, 39.2 FF) | run of record (ninth release run), signoff; before the clock stage its sign-off after the ECO |
| top routing, DRC, LVS, RTL comparison, gate-level tests | clean, every test | routing, DRC, LVS and RTL comparison pass, 24 of 24 gate-level tests | run of record (ninth release run), signoff |
| top die area | at most 156,000 um2 | **172,238 um2** (509.11 x 338.31 um), set by the partition's width | run of record (ninth release run), signoff goals |
| top IR drop | at most 3% with the partition's (2.5% at the top) | 1.48% (VDD), 1.70% (VSS) (top route 9: 12.25% and 9.90%, R35) | run of record (ninth release run), signoff |
| top power, full load at TT | (recorded) | 237.0 mW (the eight partitions at 25.97 mW each from their own run) | run of record (ninth release run), signoff |
| top channels | at most 12 um | 10.15 um between partitions | run of record (ninth release run), own check |
| cells | size check at 1.5 times the planned 93,000 and 19,000 | top 63,793 logic cells, partition 11,619; 218,826 placed over all levels (92,546 + 8 x 15,785) against the customer's 186,000 | run of record (ninth release run), signoff size and own check |
| flat timing | flat setup and hold at least 0 in both modes at SS and FF; views within 10 ps of flat at every partition pin | flat setup +23.5 ps at SS in `func` (+4,758.8 ps in `shift`), hold +19.5 ps at SS and +2.8 ps at FF, both modes; in func all 19,952 partition pin figures within 10 ps (at most 8.5 ps apart); **in shift 8 (SS) and 16 (FF) of 19,888 apart by more**, the eight `gnt_valid` pins, the views 23 to 43 ps lower | run of record (ninth release run), `make flat-timing` (fails on the shift comparison) |
| SLVT share | at most 32% per level | partition 23.8% of area, 27.8% of cells; top 16.1% and 20.3% | run of record (ninth release run), own check |
| clock-gated flops | at least 90% | partition 100.0%; top 99.8% | run of record (ninth release run), own check |
| idle power against full load | at most 15% | partition 3.9% (0.188 of 4.766 mW, `+test=idle +seed=4`); top 3.2% (1.388 of 43.395 mW, `+test=ustride +seed=1`), with every bench source holding its fields while valid is low | run of record (ninth release run), own check |
| pre-route layer capacitance | within 5% of extraction, M2 up | partition worst -1.9% (M6); top worst -2.2% (M3), M7 -0.5% | run of record (ninth release run), own check |
| stage margins | each covers the largest loss to sign-off | partition passes; **top short at synthesis, placement, tree and global route** (margins 260, 75, 75 and 50 ps) | run of record (ninth release run), own check; `doc/correlation.rst` |
| scan shift, both levels | every chain shifts | partition 4 chains, 2,091 flops, 1,143 cycles; top 44 chains, 2,215 shift cycles | run of record (ninth release run), own scan simulation |
| four-state simulation | no unknown control output, enabled register-file lanes known | pass at both levels on the synthesized and final netlists | run of record (ninth release run), `make xprop-sim` |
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
checks, the hand-off collection, flat timing and the clock slew gate. `.ci/run` installs what is missing and calls it
(14 min 58 s in a clean clone with an empty HOME on this machine at c3189e9, 15 min 39 s at 6be862f
beside the own checks and the hand-off).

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
  stopped (`runs/release.rst`, ninth release run); at the top, on the ninth run, it routed clean with no
  stop. After a DRT-1231 stop the stage routes every wire of the repaired database again. It runs on 14 threads, then writes
  the final report and GDS; with nothing to repair the routing is kept. `make lbank-eco` is the same
  round on the partition with the old reach, and is not part of the build.
- `make top-clock`: the top's final stage (variant `clock`, now `GCU_FINAL_VARIANT`, set in
  `flow/closure/clock.mk`, whose setting replaces the default `eco` that `flow/gcu/eco.mk` and the
  comment in `flow/gcu/gcu.mk` still name, since a change to those files keys the ECO and the top
  again). It reads the ECO's final layout and extraction at TT, plans a faster threshold voltage for the
  driver of each clock net with a register over 59 ps, applies it only where the new cell is drawn as
  the old one, so that no wire changes, and writes the final report and GDS. Its key is the ECO's and its
  own files'. It ends with the clock slew gate on its layout.
- `make clock-slew`: the clock slew gate (`scripts/checks/clock_slew.tcl`) on both levels' final
  layouts, with the flow's extraction at TT in both modes; it fails where a register clock pin is over
  the specification's 60 ps. `make signoff-build` ends with it, so it fails the flow before sign-off.
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` at both levels, flat timing
  with its comparison against the views, the own checks (`checks-physical`, `checks-reports`) and the
  gate-level simulations (`scan-sim`, `xprop-sim`); it fails at the end if any step failed.
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels
  in `build/handoff/`, with a manifest of what each file is and which run made it.
- `make checks-selftest`, `make checks-reports-selftest`, `make sim-selftest`, `make flat-selftest`,
  `make handoff-selftest`, `make clock-slew-selftest`: each own check on its bad inputs in
  `tests/cases/`, where it must fail. The clock slew cases hold a leaf at 62.6 ps at TT and 71.9 ps at
  SS, which the ECO's earlier rule (75 ps at SS) passed and the gate fails; its plan swaps the leaf's
  buffer to SLVT (57.7 ps).

## Open items

`signoff/pending` lists the sign-off command's open items with their figures. In short:

- Partition utilization and both die area goals: 53% does not route on M1 to M6 with the SRAM stacks
  on the side edges, in three attempts (the top's 1.5:1 shape with an 8 um band, a per-SRAM word select,
  a split fill pin order) and a probe at 48%; every vertical wire between the SRAM pins and the band
  passes the column between the stacks. The top's die area follows from the partition's width.
- Partition hold at FF is +2.8 ps, with the flow's 10 ps hold margin. Flat timing reads it the same.
- Top clock slew at TT is 58.862 ps against 60 ps after the clock stage's swap, 1.1 ps of margin on
  the leaf of `g_table[3]`, whose far flops sit about 55 um from their driver. The ECO's own clock rule
  (75 ps at SS, `flow/gcu/eco.mk`) is still in the ECO and is no stand-in for the limit; the gate after
  the route is what holds it. `flow/gcu/eco.mk` still names `eco` as the default database of record
  and `flow/gcu/gcu.mk` says the variant is set there; `flow/closure/clock.mk` sets `clock`, and the
  comments wait for the next change to those files, since any change to them keys the ECO or every top
  stage again. `flow/closure/clock_resize.tcl` is the resize that `make top-clock` tried at 24fa1e5,
  whose route stopped on DRT-1231 twice; it is not part of the build.
- The clock stage's swap left setup at SS 4.1 ps lower on the same output path (`rst` to
  `l2fill_ready`, +27.6 to +23.5 ps), and flat timing reads the same; the path does not pass the
  swapped leaf, and why it moved has not been traced.
- Hold at the top is met only through the ECO. The routed top read -12.2 ps at SS before it on the
  ninth run (two scan inputs wired to `u_bank5`'s scan inputs) and +21.7 ps after it. The flow's own
  global route still reads these paths about 20 ps better than extraction, so hold repair before
  routing leaves them short.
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
  flop that the ECO had not changed, with a single access point, 2 to 5 um from the nearest new cell.
  With the 5 um reach the ninth run's ECO route ended clean with no stop, but its 2,151 changed cells
  take in 80,687 cells beside them, so it rerouted 82,174 nets and took 3 h 59 min on 14 threads, longer
  than the flow's own route (3 h 15 min on 11).
- The ECO's 15 ps hold margin put 2,145 hold buffers on the ninth run's routed top, against 142 at
  10 ps on the eighth: 1,746 of the 2,045 endpoints under 15 ps at FF were scan input hops at 10 to
  15 ps on the flow's extraction. Before the repair the ECO's timing read the eight worst endpoints
  within 1.1 ps of sign-off. Meeting that margin in the global route stage's hold repair would spare
  the ECO its reroute; it changes every top stage and waits for the next top run.
- `make flat-timing` fails on its comparison in `shift`. Flat setup and hold are met in both modes
  at SS and FF (worst flat hold +2.8 ps at FF, the partition's own SRAM write data input, and +19.5 ps
  at SS), and in `func` all 19,952 partition pin figures lie within 10 ps of the views. In `shift`
  the eight `gnt_valid` pins differ by more: at SS their hold in the views is 23.3 to 33.7 ps lower
  than flat, at FF setup 26.6 to 28.2 ps and hold 31.4 to 42.8 ps lower. The views are written from the
  partition's functional constraints only, and in `func` flat timing and the views agree at these pins
  (170.8 and 170.0 ps of hold at `u_bank0`, SS). `gnt_valid` drives the enable of the grant unit's
  clock gate, which `shift` opens with `scan_en`, so the difference most likely comes from arcs that
  the views keep and `shift` disables; the paths have not been traced. Every such figure is on the
  views' safe side. Views for `shift`, or a comparison that leaves out such arcs, have not been made
  (`runs/release.rst`, ninth release run).
- The 30 ps of pin skew between `clk` and `clk_ctl` is modelled in the functional mode only. In shift
  mode the tester drives one clock on both pins, so skew between them is not modelled there. On the
  run of record the crossings keep 26.2 ps (`clk` to `clk_ctl`) and 18.4 ps (`clk_ctl` to `clk`) of
  hold at FF beyond the 30 ps in `func`, so the block tolerates `clk_ctl` up to 56.2 ps late and 48.4 ps
  early against `clk` (`doc/integration.rst`, Clocks); in shift, with no skew modelled, the same links
  keep 56.2 and 48.4 ps of hold at FF.
- Top stage margins: the losses to sign-off (313.7, 183.4, 110.0 and 56.9 ps on the seventh release
  run) are over the margins (260, 75, 75 and 50 ps) at every stage, and the check fails at every stage
  on the ninth run too. `doc/correlation.rst` takes them
  apart and gives what a refreshed latency table and the reference register would recover. The fixes
  change every top stage and wait for the next top run.
- The placed total over all levels is 218,826 cells against the customer's about 186,000.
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
such targets. The top's stage margins and the shift comparison of flat timing, both own checks that
still fail, are not. Each level's sign-off now leaves open only its die area goal and, at the top, the
levels check on the partition's OPEN verdict. The next work is the flat timing comparison in shift, the
top's stage margins and the release runs.
