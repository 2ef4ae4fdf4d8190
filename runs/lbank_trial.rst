Partition trial runs
====================

These runs took ``lbank`` from the first synthesis to global routing at 900 MHz. Figures are at SS with
the committed functional SDC and no stage margin, before extraction, and rest on the SRAM's
typical-only Liberty, so they are estimates.

First synthesis
---------------

The partition synthesized to about 15,200 cells, of which 2,084 are flops and 16 are clock gates, with
30% SLVT. Every flop but the reset register sits behind a gate. This is the cell count that the size
decision below uses.

Runs 1 to 3: placement met, the clock tree did not
--------------------------------------------------

Placement met setup (WNS +48.8 ps in run 3, worst path from ``gnt_idx`` through the payload select to
the grant stage). After the tree setup fell to -69.2 ps and hold repair inserted about 4,900 BUFx2,
because every partition input had a minimum input delay of 0 and the SRAMs were clocked 40 to 70 ps
after the registers. Legalization moved cells up to 90 um and utilization reached 60.6%. The second
worst path was ``wake`` into the root clock gate, whose clock pin sits at the root about 390 ps ahead
of the registers.

Fix: the partition inputs get a minimum delay of 10% of the cycle (111 ps), which the top guarantees,
``wake`` gets a tighter budget (the top keeps 30% of the cycle), and the SRAM clock pins are hung on
the register tree after the tree is built.

Run 4: the tree met, global routing overflowed
-----------------------------------------------

::

    [INFO RSZ-0046] Found 1093 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1230 hold buffers.

All 1,093 hold endpoints were scan inputs, because the chains were stitched by location and 1,252 of
2,080 hops crossed between leaf clock gates. After the tree setup was +21.9 ps and hold +6.1 ps at FF.
Global routing then overflowed by 32,444 after 3 iterations, all vertical. About 1,700 nets cross
every horizontal cut in the SRAM region, where only M3 in the 30 um central column and M5 run
vertically.

Fix for run 5: the lower SRAMs are mirrored about x so that all four read windows meet at mid-height,
scan chains are stitched by clock group (57 cross-gate hops), and per-layer routing adjustments.

Run 5: 53% utilization does not route
-------------------------------------

After the tree: setup +20.7 ps, 80 hold buffers, 52.8% utilization. Global routing still left 8,841
of overflow after 15 iterations. Probes on the same netlist:

.. list-table::
   :header-rows: 1

   * - floorplan utilization
     - core (um)
     - central column (um)
     - overflow after 10 iterations
   * - 53%
     - 97.5 x 108.8
     - 29.0
     - 9,435
   * - 47%
     - 102.6 x 108.8
     - 34.1
     - 2,762
   * - 43%
     - 106.8 x 108.8
     - 38.3
     - 218

The word select needs every line bit in all eight lanes, and with the SRAM stacks on the side edges
only M3 in the column and M5 over the macros carry that traffic vertically on M1 to M6.

Run 6: 43.5%, to global route
-----------------------------

The floorplan was set to 43.5% so that the partition routes. After the tree: setup +11.3 ps, hold
+14.8 ps at the SRAM inputs at FF, 17,112 cells, 18.1% SLVT, register clock slew at most 18 ps at TT,
port registers at most 37 ps from the mean. Global routing left about 125 single tracks of overflow,
which were handed to detailed routing. This misses the specification's 53% partition utilization,
which stays open.

Route 1: detailed routing does not converge
-------------------------------------------

Route 1 took the partition to GDS with a 20 um spine band, a 40 um column between the SRAM pin edges
and rows stopping 4 um short of those edges: die 108.70 x 116.91 um, 37.2% utilization. Global
routing ended with no overflow, but it held back only 5% of M5 and M6 and 20 to 25% below. Detailed
routing did not converge::

    [INFO DRT-0199]   Number of violations = 31965.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 50% with 31925 violations.

The run was stopped in its second iteration and its first iteration's wiring written out. The
violations lie in two places. About 17,000 (M4, M5 and V4) sit in the 4 um strips beside the SRAM pin
edges, where each read and write window puts a pin on every M4 track for 12.3 um: 256 wires leave each
window side by side on M4 and must step up or down in turn, which needs about 12 um of free M3 and M5
tracks, not 4. Most of the rest (M2 and M3) is in the column, whose cells read line bits from both
stacks. Sign-off of that layout (flow2-lbank) failed routing, DRC, LVS, parasitics, slack (-154 ps)
and electrical (586 slew pins) and passed the rest, among them power (26.3 mW), IR drop (0.32%),
equivalence, gate-level simulation and mutants. The figures of the failing checks are those of a
layout with open and shorted nets and are not kept.

Two fixes followed. The word select no longer needs both stacks for one bit (each beat's low word
halves sit in the west stack and the high halves in the east stack), and the strips beside the pin
edges widen.

Probes after route 1
--------------------

Each probe below ran from synthesis to global routing with the paired SRAMs, and some ran the first
detailed-routing iterations. The first four widened the strips and the column with the upper SRAMs
still half a track off the grid. Iteration 0 stayed in the tens of thousands, so they were stopped
(e2 kept 30,184 violations after iteration 0). Blocking M3, V3, V4 and M5 in a 2 um strip in front
of each window, to force the pins out on M4, made it worse: 128,982 violations at half of iteration 0.

Reading the violation file of route 1 by position showed the cause. Of the violations within 0.5 um
of an SRAM pin edge, all but about 150 lie in the windows of the two upper SRAMs, which stood at
y = 47.880 um, half an M4 track (24 nm) off the grid, while the lower SRAMs at 1.080 um sat on it.
An off-grid pin can only be left by a via on the pin, and 256 of them side by side break the V4
spacing and the M5 end-of-line rules. With the SRAMs snapped onto the tracks:

.. list-table::
   :header-rows: 1

   * - probe
     - band / column (um)
     - utilization after CTS
     - global-route overflow
     - detailed routing
   * - g1
     - 14 / from 53%
     - 51%
     - about 5,500 gcells left after 15 iterations, stopped
     - not run
   * - g3
     - 17 / from 53%
     - 45%
     - about 4,200 gcells left after 15 iterations, stopped
     - not run
   * - g4
     - 18 / 34
     - about 41%
     - still overflowing after 25 iterations, stopped
     - not run
   * - g2
     - 20 / 40
     - 37%
     - none
     - 25,376 after iteration 0, 16,416 after iteration 1

In g2 only about 300 violations lie at the SRAM pin edges. The rest are M2 and M3 end-of-line,
spacing and short violations among the cells of the column (x from 40 to 68 um, y from 30 to 85 um),
where the word select sits beside the read windows. The global-routing overflow of g1 and g3 is
vertical, across the whole width at mid-height, where the read data goes up to the band and the lower
SRAMs' write data comes down past the upper ones. At the specification's 53% the partition does not
route on M1 to M6.

Cell padding came next. Two sites in global placement and one in detailed placement left 464 of
overflow at the 40 um column (mostly M5 at mid-height), and 5 at a 46 um column, where the incremental
routing after repair stops on any overflow (GRT-0116).

Route 2: clean routing, sign-off fails on slack and slew
--------------------------------------------------------

Route 2 is the committed flow: SRAMs on the M4 tracks, a 46 um column (die 114.70 x 116.91 um), a
20 um band, one site of padding in global and detailed placement, and the routing margins above.
Global routing ended with no overflow and detailed routing converged::

    [INFO DRT-0199]   Number of violations = 12420.
    [INFO DRT-0199]   Number of violations = 4250.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 35:41.48[h:]min:sec.

Sign-off of route 2 (``signoff run signoff/lbank.toml``, build/signoff/lbank) passed 25 checks,
among them routing (0 router violations, 0 opens, 0 shorts), DRC (258 rules), LVS, equivalence, gate
simulation, IR drop (0.34%), power (26.7 mW at TT on the traffic run), clocks (port skew 22 ps at SS,
clock slew 25 ps at TT) and mutants. It failed three:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -251.8 ps at func/SS, 125 of 4,805 endpoints, from the grant's ``word`` register through the
       word select and SECDED to the output register; hold +6.7 ps
   * - electrical
     - 995 pins over the 320 ps slew limit at SS (worst 696 ps), one net over its capacitance limit
   * - record
     - no row in runs/signoff.csv yet

The flow's own repair had seen these nets as met. Its pre-route layer capacitance is 10 to 21% below
the extraction on every layer (M2 -20.7%, M3 -13.2%, M4 -14.7%, M5 -9.8%, M6 -10.6%, the project's
layer RC check on this layout), so the high-fanout select nets of the word select came out slower
and with more slew than the flow estimated. Partition utilization is 33.5% against the
specification's 53%.

Partition ECO 1: clean routing, worse setup
-------------------------------------------

``flow/lbank/eco.tcl`` (make target ``lbank-eco``, variant ``eco``) read route 2's final database with
the flow's own extraction of it, at the slow and fast corners together. It measured setup at -266.8 ps
and hold at +6.7 ps before repair. ``repair_design`` with 10% of slew and capacitance margin buffered
156 nets (174 buffers), ``repair_timing`` with a 10 ps setup margin resized 96 cells and reached
+10.3 ps on its own estimate, and hold repair found nothing to do. Legalization moved only the 258 new
and resized cells (the rest were locked), at most 5.1 um. The wires of the 374 changed nets and of every
net on a cell beside a changed cell (2,513 nets) were destroyed and routed again::

    [INFO DRT-0199]   Number of violations = 23500.
    [INFO DRT-0199]   Number of violations = 3449.
    [INFO DRT-0199]   Number of violations = 2257.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routing is clean (about 45 minutes on six threads), but the final report's extraction gave setup
-485.6 ps (TNS -18,937 ps), 701 slew violations and hold +0.9 ps: worse than before the ECO. The worst
path runs from ``u_grant.word[18]`` through a new ``load_slew`` buffer (BUFx3) that drives 80 fF to ten
select gates spread over the whole height of the column, with 359 ps of wire delay on that one net.
The repair judged the new nets by estimated parasitics, which on this layout are 10 to 21% below the
extraction per layer (the layer RC check) and much further off in resistance on long M2 and M3 runs,
so the buffers that it chose were too weak for the wires that routing gave them. The ECO is therefore
not part of the sign-off build (``LBANK_FINAL_VARIANT`` stays ``base``). The cause that it shows, and
that route 2 shows too, is the word select's decode fanning out from the grant register at the band
to gates over the full column height; the next step is the layer RC calibration and a select decode
placed per SRAM stack.

Why the flow's repair misses these paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One timing session on route 2's final database (SS libraries, the final SDC) gave setup -266.8 ps with
the flow's extraction, but +12.5 ps with the set-up's placement-stage wire model; scaling that model's
capacitance by 1.3 and its resistance by 1.5 still gave only -93.4 ps. The per-layer capacitance error
(10 to 21%) is therefore the smaller part. The larger part is detours: the net from the OR4x1
``_20017_`` at (46.4, 22.7) um to its buffer ``place4145`` at (75.7, 72.9) um spans 79 um Manhattan,
but its extracted wire has 50.4 fF and 5.76 kOhm, about three times that length at the layers' figures.
The column between the stacks is where the word select, the read data going up and the lower SRAMs'
write data coming down all cross, and routing there detours far beyond what placement and global
routing estimate. Closing the partition needs fewer wires across the column's middle (a select decode
per stack, or the payload word register duplicated per stack) rather than a finer wire model; that is
an RTL and floorplan change for the next pass.

Partition trial r18: the word select from registered picks
----------------------------------------------------------

Trial r18 is the committed partition flow on the RTL of 7f18294, run on two threads through global
routing. The grant stage now registers each lane's one-hot pick of 16 words in place of the 4-bit word,
in two copies (``pick_west`` for the low word halves in the west stack, ``pick_east`` for the high
halves in the east), each behind its own clock gate and marked ``keep`` so that synthesis does not
merge them. A lane that is not granted loads a zero pick, so its data and check byte are zero.

Setup at SS with the stage margin taken back out, against partition route 2 at the same stages:

.. list-table::
   :header-rows: 1

   * - figure
     - partition route 2
     - trial r18
   * - synthesized cells, area
     - 14,199, 1,812.6 um2
     - 12,652, 1,760.4 um2
   * - flops, clock gates
     - 1,868, 13
     - 2,092, 15
   * - placement WNS
     - +49.8
     - +46.1
   * - clock tree WNS, hold buffers
     - +24.4, 112
     - +30.0, 80
   * - global route WNS, TNS
     - -185.8, -2,496.9
     - +15.2, 0
   * - worst path into ``ret_data`` at global route
     - -185.8
     - +249.5
   * - slew, capacitance, setup misses at global route
     - 56, 1, 84
     - 0, 0, 0
   * - global-route wirelength
     - 372,854 um
     - 318,789 um
   * - pick or decode nets from the grant register, guides
     - 1,020 nets, 78,845 um, longest 274 um
     - 807 nets, 50,758 um, longest 175 um

The worst path of the trial now enters the partition: ``gnt_idx[0]`` drives 80 loads of the payload
read multiplexer through one BUFx10 and reaches ``u_grant.row[0]`` at +15.2 ps. The grant registers are
clocked about 38 ps ahead of the mean arrival that the port budget counts from, which is a clock-tree
matter. The pick copies were placed together in the middle of the column (x = 46 to 64 um, y = 59 to
86 um), not beside their stacks. Their nets are long because the select gates themselves span about
88 um of the column's height, so a placement guide for the flops would not shorten them.

The trial's testbench, coverage and mutants pass (100% overall, 95% in control; the one survivor,
the root clock gate's enable held at 1, also survived before the change). Its early sign-off on the
placed database and the floorplan and scan check (four chains of 523 flops) pass. Detailed routing
was started and stopped in iteration 1 at 2,189 violations (partition route 2 had 4,250 at the end of
that iteration) because the run was held to 8 GB next to the top's detailed routing. Extraction,
routed timing, the slew at SS after routing and the sign-off run have not been done on this RTL, so
R18 stays open until the next partition route.

Partition routes 3 to 5: sign-off passes
----------------------------------------

Routes 3 to 5 run the committed partition flow on the RTL of 7f18294 (the registered word select of
R18) with each level's own layer capacitance (``flow/setup/calibration.tcl``), on ten to twelve
threads. Route 3 had only those two changes. Route 4 added the reset register's exclusion from the
chains (review R22) and 20% slew and capacitance margins; it was stopped in detailed routing once its
global route showed setup at -21.2 ps with the 15 ps margin. Route 5 added two delay buffers ahead of
the pick registers' gates (``flow/lbank/grant_clock.tcl``) and is the committed flow.

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 3
     - route 4
     - route 5
   * - global route WNS with the 15 ps margin
     - -185.8
     - +0.2
     - -21.2
     - +1.0
   * - detailed routing
     - 0 violations
     - 0 violations
     - stopped
     - 0 violations
   * - sign-off setup at SS
     - -251.8 ps, 125 endpoints
     - -14.5 ps, 9 endpoints
     - n/a
     - +0.9 ps
   * - slew at SS
     - 995 pins over
     - 29 pins over (scan enable of the payload entries)
     - n/a
     - none, worst 302.4 ps
   * - hold at FF
     - +6.7 ps
     - +8.1 ps
     - n/a
     - +7.6 ps
   * - wire length
     - 330,485 um
     - 283,870 um
     - n/a
     - 277,950 um

Route 3's worst path ran from ``gnt_idx[1]`` through the one-hot decode into ``u_grant.row[6]``, and its
slew misses sat on the payload entries' scan enable, which the flow's repair had passed at 320 ps with
no margin. In route 4 at global routing, the pick registers were clocked at 343 ps against 418 ps at the
register that the port budget counts from, although the placement estimate put them within 10 ps of
the mean: the payload entries' leaf nets come out slower once routed. The picks' outputs only select
read data (about 300 ps of slack), so route 5 delays their two gates by two BUFx4 each; the rows keep
their clock because they drive the SRAM addresses, whose setup had 15 ps to spare.

Sign-off of route 5 (``signoff run signoff/lbank.toml``, build/signoff/lbank, 7 min 20 s on five jobs):
**SIGNOFF PASS**, 28 checks passed and six not applicable::

    slack setup/func/SS | 0.000948 ns (at least 0), gnt_idx[0] to u_grant.row[36]$_DFF_P_/D
    slack hold/func/FF | 0.007558 ns (at least 0), u_payload.g_entry[4].entry_row[5]$_DFF_P_/QN to ...
    clocks port_skew/func/SS/clk | 0.048902 ns (at most 0.05555), u_grant.pick_west[63]$_DFF_P_/CLK ...
    ir drop/VDD | 0.35629 % (at most 0.5)
    power total | 25.81 mW on the run test=traffic,seed=1, mode func, corner TT

The setup margin is under 1 ps and the port skew is 6.7 ps inside its limit, now set by the delayed
picks. The project's own checks on route 5: SLVT 20.5% of cell area (pass), clock gating 100% (pass),
scan shift through the four chains of 2,091 flops (pass), four-state reset simulation (pass),
utilization 33.2% against 53% (fail, review R12), and layer capacitance within 3.6% on M2, 3.1% on
M3 and 2.0% on M5 but 5.2% high on M4 and 5.1% on M6 against the 5% bound (fail). The calibrated model
now errs on the high side; a second fit from this layout would give M4 0.85 and M6 0.78, but it changes
the flow's inputs, so it waits for the next partition run.

Partition routes 6 to 8: the refitted estimates and margins
-----------------------------------------------------------

Routes 6 to 8 run the partition flow on the refitted layer model, the clock pin latencies and wire load
before the tree and the new stage margins (the correlation record), at route 5's outline, on four to six
threads, into ``build/flow/lbank6`` to ``lbank8``. Each was signed off with a copy of
``signoff/lbank.toml`` that points at its folder (``build/signoff/lbank6`` and so on), so the
sign-off command names them lbank6 to lbank8 and their record check has no row. Route 6 used the margins
of 250, 70, 75 and 30 ps that both levels then shared. Route 7 used the partition's own margins (295,
110, 145 and 30 ps) and one delay buffer ahead of the pick gates instead of two. Route 8 adds the SRAM
enable's reset term (review R32) to route 7.

.. list-table::
   :header-rows: 1

   * - figure
     - route 5
     - route 6
     - route 7
     - route 8
   * - global route WNS with the stage margin
     - +1.0 (15 ps)
     - +3.8 (50 ps)
     - +5.9 (30 ps)
     - +34.5 (30 ps)
   * - sign-off setup at SS
     - +0.9 ps
     - +40.6 ps
     - +40.5 ps
     - +56.8 ps
   * - sign-off hold at FF
     - +7.6 ps
     - +5.5 ps
     - +8.3 ps
     - +2.8 ps
   * - port skew at SS (limit 55.6 ps)
     - 48.9 ps
     - **57.3 ps**, 11 pick registers
     - 52.5 ps
     - 30.1 ps
   * - slew at SS, worst
     - 302.4 ps
     - 273.5 ps
     - 263.1 ps
     - 284.4 ps
   * - gate-level tests
     - 20 of 20
     - 20 of 20
     - **19 of 20** (``test=scan,seed=7`` on the final netlist)
     - 20 of 20
   * - stage margins (own check)
     - fail
     - fail (289.1, 103.5, 138.1, 25.4 ps against 250, 70, 75, 50)
     - pass (287.8, 84.5, 95.8, 24.9 ps against 295, 110, 145, 30)
     - pass (105.8, 54.7, 44.4, 23.4 ps)
   * - layer capacitance (own check)
     - fail, +5.2% on M4
     - pass, worst +1.5% (M6)
     - pass, worst -0.9% (M2)
     - pass, worst -1.9% (M6)
   * - utilization (own check)
     - 33.2%
     - 34.0%
     - 34.0%
     - 34.1%

The 40 ps gained at sign-off over route 5 comes from repairing each stage against a margin that covers
what the stage misses. Route 7's gate-level failure is a real one: after the scan test's flush, which
shifts zeros into the inverting chains and so leaves the registers alternating, u_fill's write valid
held a one when scan_en fell, and the SRAM was written with junk at the first capture edge although
rst_n had been low for two edges. A later read of that line returned the junk (all eight lanes of one
grant at cycle 2,251). In route 6 the same register sat at an even place in its chain. The fix is in
the RTL: the SRAM enable also needs the registered reset to be low.

Route 8 was signed off with the project's own configuration, its folder moved to ``build/flow/lbank``
(``signoff run signoff/lbank.toml --record``, build/signoff/lbank, 7 min on five jobs): **SIGNOFF OPEN**,
27 checks passed and only the die area goal open, as listed in ``signoff/pending``::

    slack setup/func/SS | 0.056805 ns (at least 0), gnt_idx[0] to u_grant.pick_west[91]$_DFF_P_/D
    slack hold/func/FF | 0.002789 ns (at least 0), u_fill.write_data[93]$_DFF_P_/QN to u_sram.u_ram2/wd_in[61]
    clocks port_skew/func/SS/clk | 0.030106 ns (at most 0.05555), reset$_DFF_P_/CLK at 0.3537, mean 0.3236
    gatesim final | passes from seed1, seed2, seed3, ones
    goals die_area_um2 | 13409 (at most 11300) [open]

Its figures are recorded in ``runs/signoff.csv``. The own checks on route 8 pass (stage margins, layer
capacitance, SLVT 23.8% of area, clock gating 100.0%, idle power 3.9% on ``+test=idle +seed=4``, scan
shift through four chains in 1,143 cycles, four-state simulation of the final netlist with 568 clock
gate edges checked) but for utilization, 34.1%. Hold at FF is 2.8 ps, closer than route 7's 8.3 ps; the
flow repairs hold with a 10 ps margin. The picture is ``runs/lbank_route8.png``.

Partition ECO 5: the route retried in a fresh session
-----------------------------------------------------

The ECO stage of this commit (``build/exp/lbank_eco5``) on partition route 8's routed database, 3
threads, beside the top's detailed route. Its repair at margins of 10 ps setup and 5 ps hold changed
22 cells, with 117 cells beside them and the wires of 231 nets destroyed. The route then stopped in its
third iteration with DRT-1231 on ``u_payload.g_entry[5].entry_word[29]``'s scan input, a flop that
neither the repair nor the legalization had moved, with no changed cell within 2 um. The stage listed
the cell, and the route ran again in a new session from the repaired database with that cell's and its
neighbours' nets destroyed. The first such session also carried a cell named by hand to try the path,
and its route ended clean (0 violations after four iterations) but stopped on writing the violation
report, whose path the script passed unsubstituted. With that fixed, the second session routed to 0
violations in four iterations and wrote the ECO's database (12:33 to 13:05). The ECO's timing report
and GDS were not made, since the partition's database of record stays partition route 8's.
