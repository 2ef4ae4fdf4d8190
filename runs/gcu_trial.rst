Top trial run
=============

Top 1 placed the first complete top RTL (core as committed before registered completion) with the
eight partitions from the partition's placed views. Figures are at SS, before extraction, and rest on
the SRAM's typical-only Liberty inside the partition views, so they are estimates.

The die is 454.9 x 306.5 um (1.48:1) with the partition at about 99.4 x 111.0 um, four partitions in
each row, an 80 um spine and channels of 11.2 um at the edges. The picture ``gcu_placed.png`` shows the
units following the data: the fill input at the west end, the queue mirrors, slots and arbiter in the
middle, the coalescer, scan and issue logic toward the east end, and the return merge along the
northern half of the spine toward the register-file port.

Synthesis with the partitions as black boxes gave about 77,000 cells at the top (ORFS synthesis
statistics), far over the customer's 18,000 and the locked ceiling of 36,000. The core alone is about
40,000 cells in unit synthesis (coalescer 12,000, eight mirrors 15,400, eight slot blocks 8,400) and
the front end with the return buffer about 17,400.

Placement missed setup badly::

    detailed place report_wns
    wns max -391.87
    detailed place report_tns
    tns max -401137.09

The worst endpoints (with the 45 ps placement margin added back) are the arbiter's remaining-element
counters (-164 ps), its started bits and oldest-gather pointer (-141 ps) and the mirrors' valid bits
(-111 ps). The worst path runs from the fill unit's held SRAM-pair register through a mirror's
eligibility logic, its oldest-entry pick and the arbiter's completion into the bank's wake register:
the completion and wake logic sat behind the whole grant decision.

The core that followed moves completion into the next cycle from registers. The top has not been
placed again with it in this record; that run, and the wake path, are the next work at the top.

Top 2: the committed core, placement guides
-------------------------------------------

Top 2 placed the committed core (completion from registers) with the partitions' placed views. Without
guides the worst path ran from the arbiter's ``oldest_gid`` through all eight queue mirrors back into
its remaining counters: about 770 ps of logic and the rest wire, because the mirrors were spread over
200 um (-163.8 ps, TNS -56.4 ns at the sign-off uncertainty). The fix holds the arbiter, the mirrors and
the fill control in one box at the middle of the spine during global placement and releases it before
repair, and keeps the return merge's per-column nets through synthesis so that the OR stays one stage
per column.

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS at 33 ps uncertainty
     - WNS / TNS with the 45 ps placement margin
   * - no guides
     - -163.8 ps / -56.4 ns
     - -208.8 ps / -137.2 ns
   * - guides (top 2)
     - +11.0 ps / 0
     - -34.0 ps / -2.12 ns

The worst path is now the fill path, from the fill unit's ``p1_id`` register through the slot state
back to the mirrors' filled bits, with about 180 ps of wire. The die is 456.5 x 306.5 um (1.49:1), with
channels of 11.8 um between partitions and 11.2 um at the east and west edges; banks 0 to 3 are the
south row (unturned) and banks 4 to 7 the north row (mirrored about x). Synthesis gave about 74,200
cells at the top (81,554 placed with taps, 13,405 flops), 24.3% SLVT. An independent re-timing of the
placed database gave -49.0 ps and -7.1 ns with the margin, against the flow's -34.0 ps; the difference
is not explained yet. This run used the partition views from an earlier partition run and the pin
spans now committed; the top's own scan chains are swapped but not stitched.

Both top runs synthesized the DAQ before the fix of its head read (see the bench record): Yosys dropped
the half of the head select that it read as out of range, so the top's cell count and its DAQ paths in
these runs are low. The top must be synthesized and placed again with the fixed RTL and
``RQ_DEPTH`` = 9.

Top 3: the fixed RTL at request-queue depth 9
---------------------------------------------

Top 3 synthesized the committed RTL after the DAQ fix, at ``RQ_DEPTH`` = 9, with the partition views
written from the partition's clock-tree database: 69,763 cells at the top.

The first reading of this run took the wrong report. ORFS writes ``3_detailed_place.rpt`` (and the
``detailedplace__timing__setup__ws`` metric) straight after legalization, before our
``POST_DETAIL_PLACE_TCL`` hook (``flow/gcu/place_repair.tcl``) repairs setup and legalizes again. That
report reads -170.1 ps with the 45 ps placement margin, on the fill path from ``u_core/u_fill/p1_id[1]``
through bank 0's slot state to bank 3's mirror poison bit. The hook's own report at the end of
``3_5_place_dp.log``, on the database that the stage saves, reads::

    [INFO RSZ-0051] Resized 321 instances: 88 up, 0 up match, 0 down, 233 VT
    [INFO RSZ-0049] Cloned 7 instances.
    tns max -27.58
    wns max -3.50

A separate timing session on ``3_place.odb`` (SS libraries, the partition's SS view, placement
parasitics from the project's layer RC) agrees: -3.5 ps and -26 ps of TNS with the 45 ps margin, and
no violation at the sign-off uncertainty of 33 ps. The worst endpoints are spread over the slot state
(``release_slot``, ``count``), the queue mirrors' lane bits, the coalescer's window flags and the wake
register, each within 4 ps of the others, so no single path stands out any more.

.. list-table::
   :header-rows: 1

   * - reading of top 3
     - WNS / TNS with the 45 ps placement margin
     - WNS at 33 ps uncertainty
   * - ``3_detailed_place.rpt``, before the repair hook
     - -170.1 ps / -109.6 ns
     - not read
   * - hook report and a separate session on ``3_place.odb``
     - -3.5 ps / -27.6 ps
     - 0 (met)

Top 3 therefore meets the placed goal of about -55 ps. The run records in this folder now take the
stage's figure from the end of the hook, never from ``3_detailed_place.rpt``. Placing the slot state
inside the middle box was not needed and was not tried.

Top route 1: the 100 um spine, through global routing
-----------------------------------------------------

Top route 1 is the committed top flow on partition route 2's views (LEF 114.70 x 116.91 um, Liberty per
corner from the routed partition), run from synthesis with eight threads and detailed routing with
twelve. Synthesis gave 69,763 cells at the top, the same as top 3.

The floorplan log reads::

    floorplan: partition 114.696 x 116.910 um, die 509.112 x 338.310 um (1.505:1)
    floorplan: channels 10.152 um between partitions, 9.936 um at the east and west edges, 2.160 um at the north and south edges
    floorplan: spine from y = 119.070 to 219.240 um (100.170 um)

With the wider partition an 80 um spine would have left 3.6 um channels at 1.5:1 (the geometry stops
below 4 um), and an earlier top run with the 108.70 um partition and the 80 um spine kept 964 to 3,606
gcells of horizontal overflow at the west edge of the arbiter box after ten extra iterations. With
100 um the arbiter box holds 14,458 instances in 58.0 x 87.8 um at 45%.

Each stage's setup, at SS with the stage margin and (in brackets) at the sign-off uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS with margin (ps)
     - WNS at 33 ps (ps)
     - hold (ps)
   * - placement, end of the repair hook
     - 84,822
     - -6.1 (45 ps margin), TNS -27.5
     - met
     - n/a
   * - clock tree, after repair
     - 88,127, 4,900 hold buffers
     - -86.3 (30 ps margin), TNS -1,199
     - -56.3 at ``u_core/u_fill_gate/u_icg/ENA``, the next -4.5
     - +9.95
   * - global route, after repair
     - 93,335
     - -80.0 (15 ps margin), two endpoints
     - about -65 at the same enable
     - +10.0

Global routing ended with no overflow after eleven extra iterations (29.9% of the derated resources
used; M7 only 4%). One path decides the top's timing: ``l2fill_valid`` with its 560 ps input budget,
counted from the port registers' mean clock arrival (694 ps), passes one OR3 into the fill clock gate,
whose clock pin the tree reaches at 354 ps, 340 ps ahead of the registers behind it. The gate drives
only 18 flops within 23 x 17 um at (228.7 to 251.3, 154.2 to 171.2) um, yet its branch holds 12 tree
buffers: the tree builder balanced this small branch against the rest by putting the delay below the
gate, so the gate's own clock pin is early and its enable loses that delay from the port budget. The
next pass should put the branch's delay ahead of the gate (build the tree with the gate's flops as one
short cluster and delay the gate's clock pin), which would give back up to about 300 ps; a registered
enable in the RTL is the other way out. It is listed as open.

Detailed routing of top route 1 started from the global route on twelve threads::

    [INFO DRT-0199]   Number of violations = 53028.
    [INFO DRT-0199]   Number of violations = 17996.
    [INFO DRT-0199]   Number of violations = 16707.

Iterations 0, 1 and 2 took 31, 46 and 33 minutes (peak 28 GB). After iteration 2 the violations are
mostly M2 and M4 end-of-line keep-outs (3,171 and 2,235), M3 spacing (1,517) and shorts on M2 to M4
(2,804), among the standard cells rather than at the partition pins. The third iteration removed only
7% of them, so the run was stopped as not converging; the top has no GDS and no sign-off run yet.

A global-route probe from the same clock-tree database (topg1) held back more capacity for detailed
routing: 0.40 on M2, 0.30 on M3, 0.25 on M4 and 0.15 on M5 and M6, against 0.25, 0.20, 0.10, 0.10 and
0.05. It kept 656 of overflow after ten extra iterations and 412 after 25 (342 gcells, all but seven
horizontal: 271 at x = 200 to 240 um, the west edge of the arbiter box again, and 71 at the east end
beside the issue and register-file ports), where the committed setting had one after ten, so the
spine's horizontal layers cannot give up that much. A smaller step on M2 and M3 alone, or cell
padding in the arbiter box where the hold buffers crowd the rows, is the next trial.

Top route 2: local density, the fill clock gate and a capped detailed route
--------------------------------------------------------------------------

Top route 2 starts from top route 1's clock-tree database (the floorplan and synthesis of the
committed flow were run again and gave the same floorplan database, bit for bit). Global routing ran
on twelve threads and detailed routing on fourteen.

Route 1's placement is uneven. A map of cell area over 5 x 5 um bins of row area on its global-routed
database has 70 bins at 70% or more, 33 at 80% and 21 at 90%, the worst at 99%. The fullest bins are
at the east end (x = 495 to 505 um, y = 125 to 160 um), which holds 1,576 hold buffers and 225 input
buffers of the issue and index ports; the next ones line the two sides of the arbiter box (x = 225
and 280 um) at 75 to 84%.

The hold buffers at the east end follow from the clock tree. The input budgets count from the mean
clock arrival of the registers, and the issue unit's registers sit behind two clock gates (the unit's
and the gather context's) whose branches arrive late::

    issue_mask[7] -> u_issue/gather_context[0].mask_q[7]    FF              SS
    input reference (mean arrival)                         358.9 ps        605.3 ps
    capture clock at the flop                              428.4 ps        714.7 ps
    hold slack with 7 hold buffers and the input buffer    +41.9 ps        +141.8 ps

This path is now well over its hold requirement at both corners, so the eight buffers in front of it
were placed for some other endpoint of the same input or came from the repair's estimate. That was not
traced further. The next clock tree should bring the issue unit's gated branches to the mean.

A padding step ahead of global routing was tried and dropped. It gave every cell in a bin over 70% one
site of padding each side and legalized the result. Its global-route probes, each from the same
clock-tree database:

.. list-table::
   :header-rows: 1

   * - probe
     - padding
     - M3 reserve
     - overflow after 5 extra iterations
   * - first try
     - 9,751 cells, 474 of them pushed into the east channel below the spine
     - 0.30
     - 2,768 gcells, then 3,200 after 15 (killed)
   * - ga
     - 9,751 cells, channels blocked while legalizing
     - 0.20
     - 2,457 gcells (killed)
   * - gb
     - none
     - 0.30
     - 30 gcells, none after 9
   * - east end held
     - 4,260 cells, the east 40 um held
     - not routed
     - 27 bins at 80% or more stayed (against 33), 3 um largest move

The overflow of the padded probes lay at x = 460 to 505 um, y = 80 to 140 um, beside the south-east
corner of the spine. With the east end held, the padding barely changed the map. So the committed
flow has no padding step, and route 2 is probe gb's setting: 0.30 held back on M3, the rest as in
route 1.

Global routing kept no overflow after nine extra iterations (30.5% of the derated resources). After
repair, setup was -82.6 ps with the 15 ps stage margin and hold +10.0 ps. Before detailed routing the
fill clock gate's branch was reordered (``flow/gcu/fill_gate.tcl``). Two of the five delay buffers
below the gate went ahead of it, and the data gate of the fill register now hangs on the gated clock
in place of its two tree buffers, so both branches keep their buffer count::

    fill_gate: before, setup -67.6 ps, hold 10.0 ps
    fill_gate: after, setup -22.2 ps, hold 8.6 ps

These are at the sign-off uncertainty on global-route parasitics. Detailed routing runs at most four
iterations in this pass and reports its violations after each one.

Detailed routing on fourteen threads, with the violations counted from the router's report after each
iteration by area of the spine (east end x > 470 um, arbiter box x = 200 to 300 um):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - east end
     - arbiter box
     - elsewhere
     - minutes
   * - 0
     - 51,901
     - not mapped
     - not mapped
     - not mapped
     - 26
   * - 1
     - 16,955
     - 7,736
     - 4,666
     - 4,553
     - 37
   * - 2
     - 14,880
     - not mapped
     - not mapped
     - not mapped
     - 30
   * - 3
     - 6,423
     - not mapped
     - not mapped
     - not mapped
     - 21
   * - 4 (last)
     - 5,429
     - 5,294
     - 117
     - 18
     - 14

The router was still converging when the cap stopped it: route 1 had been stopped one iteration
before the drop from iteration 2 to 3. What is left is almost all at the east end, where the
hold buffers of R20 fill the rows beside the issue and index ports. The other areas, the arbiter box
included, came down to 135 violations. The final layout therefore carries 5,429 router violations
(1,684 shorts), and its sign-off run below has routing, DRC and LVS failures from them.

Top route 2 after detailed routing and its sign-off
----------------------------------------------------

The flow's final report on the extracted layout read -83.5 ps of setup and -30.5 ps of hold. The
sign-off run of the top (``build/signoff/gcu``, from the checkout of commit 6dc884c, which built this
layout) was split in two so that DRC could run beside the rest (``build/signoff/gcu-drc``). Its
results in short:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS, func
     - -83.5 ps, 1,746 of 30,456 endpoints, -35.9 ns in all; worst ``u_core/u_fill/p1_id[0]`` to
       ``u_bank4/fill_valid``
   * - output setup at SS
     - -25.3 ps on 6 of 781 ports (partition scan outputs to ``scan_out``)
   * - hold, both modes
     - -24.0 ps at FF (340 endpoints), -19.7 ps at SS (38), top registers into partition inputs
   * - slew at SS
     - 1,125 pins over 320 ps, worst 501 ps on the queue mirrors' scan enable pins
   * - LVS
     - 171 shorted nets, from the router violations left at the east end
   * - gate-level simulation, final netlist
     - 22 of 24 runs pass; the reset test fails on seeds 1 and 2 (``idx_ready`` and
       ``l2fill_ready`` high in a reset taken mid-run), which pass on the synthesized netlist
   * - RTL comparison
     - 5,294 of 12,194 registers' next states reported as differing, while equivalence passes
   * - structure
     - two constant outputs and 35 unread inputs of the register port not yet listed
   * - routing, DRC
     - 34 of 38 routing items and 10 of 13 DRC items fail (DRC on 347 drawn windows, 1,876 s),
       cut shorts and spacing at the east end (x = 498 to 504 um)
   * - clocks
     - port skew 59.3 ps against 55.6 ps on 2 of 2,306 port registers, and 12 clock pins over the
       60 ps slew at TT, all at ``u_core/wake[1]``
   * - levels
     - the partition's sign-off report predates caee84d and the R18 change
   * - size
     - open as before, 62,858 cells
   * - placement, macros, grid, equivalence, parasitics, corners, crossings, power, IR drop, bench,
       coverage, mutants, design, SDC, constraints, exceptions, goals
     - pass (18 checks); IR drop 1.53% on VDD and 1.75% on VSS from the bump feed points; power
       241.6 mW at TT with each partition at its own 26.68 mW

The own checks on this run: IR drop summed with the partition's 2.094% on VSS at ``u_bank1`` (PASS,
3%), stage margins FAIL (the largest loss to sign-off among the 500 worst endpoints is 293.0 ps from
placement, at the fill gate enable before its reorder, 159.3 ps from the tree and 113.8 ps from global
routing). The top's idle power check did not finish within the five minutes given to it and has no
figure.

The setup and slew misses come mostly from the wire model. The own layer check on this layout reads
the set-up's capacitance per micron 16.2% low on M2, 15.0% on M4 and 24.6% on M6 (M3, M5 and M7
within 1.5%), so repair before routing saw the long spine nets to the partitions as met. The scan
enable tree is the worst slew. The hold misses into the partitions were +10.0 ps on estimated
parasitics at global routing and have not been analysed. The two gate-level reset failures and the RTL
comparison's register count were not analysed either.

Flat timing
-----------

Flat timing reads both levels' final netlists, the top's and the partition's extracted parasitics
(one SPEF per partition copy) and the top's SDC in one sta session per corner and mode
(``build/flat``). The first attempt in OpenROAD stopped at the link (no technology LEF), and the
second gave port budgets against an ideal clock. The script now runs in sta with the tree marked as
built. Results::

    FLAT slow func setup -251.8 ps hold -27.7 ps
    FLAT fast func setup 123.4 ps hold -36.0 ps
    FLAT slow shift setup 4641.7 ps hold -27.7 ps
    FLAT fast shift setup 4809.1 ps hold -36.0 ps

The SS setup figure is the partition's own word-select miss (the same -251.8 ps as partition route 2's
sign-off). Across the boundary, the worst setup path is the fill path from ``u_core/u_fill/p1_id[0]``
into ``u_bank4``'s beat clock gate at -137.0 ps, against -83.5 ps at the partition's ``fill_valid``
pin in the top's sign-off on the partition's timing views. The worst hold path is ``u_core/g_bank[2].u_mirror/
rq_row[30]`` into a payload register of ``u_bank2`` at -36.0 ps at FF, against -24.0 ps for the worst
hold path with the views. So the views read about 12 ps of hold and about 50 ps of setup better than
the flat netlist. The cause was not traced.

Top route 3: through global routing on partition route 5's views
-----------------------------------------------------------------

Top route 3 is the committed top flow on partition route 5's views, run from synthesis through global
routing on ten to twelve threads. Against top route 2 it has the top's own fitted layer capacitance,
register arrays mapped to flops at read (R23), the reset entry registers out of the chains (R22), one
delay cell per data input that misses hold (R20), repeaters on the partitions' clock trunk (R24), the
clock balance that measures its step on the second buffer, and 20% slew and capacitance margins.

The first two tree runs were stopped after their balance step. In the first, the chain always put two
buffers ahead of the partitions' tree and left them 37.1 ps late at SS; in the second, the step taken
from the first buffer alone (14.4 ps against 24.4 ps) grew clk_ctl's chain to 24 buffers, 228 ps late.
The committed balance gives::

    clock: 1 buffers of 30.2 ps ahead of the partitions' clk tree, 12.7 ps from the top's registers
    clock: 15 buffers of 24.4 ps on clk_ctl, 9.0 ps from clk's mean
    port hold: 574 inputs delayed, 17 HB3xp67_ASAP7_75t_R, 541 HB4xp67_ASAP7_75t_R, 10 HB1xp67_ASAP7_75t_R, 6 HB2xp67_ASAP7_75t_R

.. list-table::
   :header-rows: 1

   * - figure
     - top route 2
     - top route 3
   * - synthesized cells
     - 69,763
     - 69,967
   * - hold buffers after the tree (repair)
     - 4,900
     - 1,584, after 574 delay cells at the data inputs
   * - cells east of x = 470 um at global route, hold buffers among them
     - 10,252 (1,216 um2), 3,388
     - 8,126 (1,068 um2), 723, and 516 delay cells
   * - global routing overflow
     - 0
     - 0 (29.8% of the derated tracks)
   * - setup at SS at global route, sign-off uncertainty
     - -67.6 ps (fill clock gate enable)
     - -83.4 ps (fill clock gate enable), next -21.5 ps; five endpoints below zero
   * - the same after the fill gate step before detailed routing
     - -22.2 ps
     - -40.0 ps
   * - hold at global route
     - +10.0 ps
     - +10.0 ps
   * - worst partition input at global route
     - +15.3 ps (``u_bank4/fill_valid``), -83.5 ps there at sign-off
     - +7.6 ps (``u_bank4/fill_valid``)

What is left at global route is clock gate enables: the fill gate (``u_core/u_fill_gate``), three
entry gates of the return buffer (``u_return/entry[*].u_gate``, -21.5 to -7.0 ps) and the fill data
gate (-20.1 ps). Each gate's clock pin sits high in the tree, so its enable loses the depth of the
branch below it. Top route 2 read ``u_bank4/fill_valid`` at +15.3 ps at
global route and -83.5 ps at sign-off, so the +7.6 ps here is no evidence yet; the fitted layer model
and the trunk repeaters are meant to close that gap, and only the next sign-off will show whether they
do. Detailed routing, GDS and sign-off of this run have not been done; a
detailed route of a copy of the global-route database (``build/exp/t3dr``, twelve threads, not capped)
was started to see its first iterations: 44,204 violations after iteration 0 and 9,339 after
iteration 1, against 51,901 and 16,955 on top route 2. It ends with the session, so where the rest
lie was not read.

Top idle power on top route 2: what burns the idle window
---------------------------------------------------------

The own idle power check gave 17.1% on top route 2's sign-off run (6.527 of 38.273 mW at TT, windows
of ``+test=ustride +seed=1``). We ran its power step again by hand on the same netlist simulation,
window cut, database, TT parasitics and SDC, with one line per cell; the totals matched the check
(6.5269 and 38.2727 mW). By kind of cell, in the idle window:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - idle power
   * - other logic (mostly the 942 BUFx3 repeaters of the placer)
     - 57,747
     - 2.190 mW
   * - hold buffers
     - 4,526
     - 1.827 mW
   * - input buffers
     - 1,104
     - 1.447 mW
   * - clock buffers
     - 3,291
     - 0.624 mW
   * - registers
     - 12,639
     - 0.434 mW
   * - clock gates
     - 165
     - 0.005 mW

Tracing each input port's fan-out to the first register puts about 5.5 mW on the inputs: the
``l2fill_data`` cone 3.07 mW, ``issue_mask`` 1.17 mW, ``idx_data`` 0.92 mW and the other issue and fill
fields about 0.34 mW. In the idle window the bench's issue, index and L2 agents draw new random values
on every field whose valid is low, which shows that the top ignores them. The registers are gated and
do not clock; their power is that of the toggling D pins. What the design burns by itself is about
1.0 mW: the ungated clock trunk 0.62 mW (0.28 mW in the 110 delay buffers on ``clk``, 0.15 mW in the
partitions' trunk), leakage 0.33 mW, and the event counters and the L2 request gate about 0.07 mW.

With a copy of the bench whose three agents hold their fields in the idle window only (outside the
repository), the same netlist gave 1.040 mW idle against 38.272 mW load, 2.7%, with the bench's
figures unchanged. The committed bench was not changed: the specification says nothing of what the
vector unit's issue and index sources or the L2 drive on a field while its valid is low, so holding
them would be an assumption about the system, not a property of the top. The figure of the check
stays 17.1% and is listed as a miss. Two points belong to the design: each ``l2fill_data`` bit runs
about 225 um from its pin on the west edge to the fill input register at x = 227 um through an input
buffer and a repeater (2.9 mW in both windows), and the 4,526 hold buffers on the issue and index
inputs (review R20) burn 1.8 mW whenever those fields toggle. The check's power log also warns that
SPEF names of gated clock nets containing ``/`` are not found (STA-1650, the first 1,000 shown); in a
sample of 1,313 of the 65,699 such nets every net had its capacitance, so how many lose their
parasitics was not settled.

Top route 3: detailed routing, GDS and sign-off
-----------------------------------------------

Detailed routing of top route 3 (committed flow, 13 threads, not capped) converged from the global
route in twelve iterations and 2 h 02 min (peak 30.3 GB)::

    [INFO DRT-0199]   Number of violations = 44204.
    [INFO DRT-0199]   Number of violations = 9339.
    [INFO DRT-0199]   Number of violations = 8112.
    [INFO DRT-0199]   Number of violations = 473.
    ...
    [INFO DRT-0199]   Number of violations = 0.

After iteration 1 the violations lay along the spine from x = 150 to 500 um (96 east of x = 500 um),
not at the east end, where 5,294 of top route 2's capped route stayed (R20). The flow's final report
(its own extraction, sign-off uncertainty) read setup -82.5 ps and hold -15.4 ps. The full sign-off
run (``build/signoff/gcu``, both modes, every corner, 71 min at eight cores) gave SIGNOFF FAIL with
19 checks passed; its misses are rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - top route 2
     - top route 3
   * - setup at SS
     - -83.5 ps, 1,746 endpoints, -35.9 ns
     - -74.5 ps, 107 endpoints, -1.0 ns
   * - worst partition input (``u_bank4/fill_valid``)
     - -83.5 ps
     - -21.3 ps (flow's final report -21.3 ps)
   * - hold, worst corner
     - -24.0 ps at FF, 340 endpoints
     - -12.3 ps at SS (10), -10.9 ps at FF (93)
   * - slew over the limit at SS
     - 1,125 pins, worst 501 ps
     - 228 pins, worst 381 ps
   * - clock pin slew at TT
     - 155 ps, 12 pins
     - 248 ps, 21 pins (``u_core/wake[0]``)
   * - port skew at SS
     - 59.3 ps
     - 112.6 ps (``u_core/wake[0]``)
   * - routing, LVS shorts, DRC (347 windows)
     - fail (capped route, 171 shorts)
     - pass
   * - RTL comparison, gate-level reset test
     - fail (R23, R22)
     - pass
   * - size (cells, buffers and ties aside)
     - 62,858
     - 62,845 (at most 54,000)

The partition-input gap of top route 2 is closed: the flow's final report and sign-off agree at
-21.3 ps on ``u_bank4/fill_valid``, and the worst setup is 8 ps apart (-82.5 and -74.5 ps). The worst
setup endpoints are clock gate enables: the fill gate (-74.5 ps), the fill data gate (-66.4 ps) and
the return buffer's entry gates (-29.6 ps at entry 4). On the fill gate the enable comes from
``l2fill_valid`` with its 560 ps budget against the reference register at 652 ps, while the gate's
clock pin sits at 365 ps; the port's wire to the gate takes 136 ps in one BUFx12f (88.5 ps at global
route) and the OR3 ahead of the enable 93.5 ps. Sign-off removed the pending rows of the capped
route's shorts, routing and DRC, of the reset test (R22) and of the RTL comparison (R23). The free
running registers' leaves (``u_core/wake``, the event counters and ``rst``: 10 and 15 registers, one
BUFx8 each, the first spread over 77 by 89 um) fail the clock slew and port skew items (R25).

The return buffer's entry gates miss for another reason. At entry 4 the enable comes from
``rf_ready`` through three gates to an OAI21x1 that drives 20.4 fF of wire to the gate with a
217 ps edge, so the gate's own setup time is 91.7 ps where a sharp edge gives about 50 ps. A buffer
beside the gate would take most of the 29.6 ps back. Setup repair did not insert one, neither at
global route nor in the ECO below (which left that enable worst, at -51.7 ps with its 10 ps margin);
why it skipped the net was not found. A timing session on the final database with placement
estimates (a session outside the flow) put a BUFx4f beside the driver, 56 um from the
gate: entry 4 went from +15.1 to +49.9 ps and entry 3 from +6.9 to +14.2 ps in that model, which
reads these paths about 50 ps better than the extraction.

Flat timing and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (both final netlists, sign-off's parasitics of both levels, ``build/flat``) per corner
and mode::

    FLAT slow func setup -135.8 ps hold -14.6 ps
    FLAT fast func setup 114.9 ps hold -20.1 ps
    FLAT slow shift setup 4739.9 ps hold -14.6 ps
    FLAT fast shift setup 4841.6 ps hold -20.1 ps

The flat worst setup is the fill gate's enable again, 61 ps worse than at the top alone, and the return
buffer's entry gates follow at -90.9 to -47.2 ps; every one of these starts at an input port, so the
difference lies in the input budget's reference arrival, which flat timing takes with the partitions'
registers included. Across the boundary, ``u_core/u_fill/p1_id[1]`` into ``u_bank4``'s fill beat gate
reads -66.5 ps flat against -21.3 ps on the views, with 210.9 ps in the partition's input buffer and
its wire. Hold at FF is -20.1 ps flat (the mirror's grant registers into ``u_bank2``'s pick registers)
against -10.9 ps at the top; top route 2 read -36.0 ps there.

The own checks on top route 3's final layout and sign-off run: channels 10.15 um (pass), SLVT 16.0%
of area and 21.4% of cells (pass), gated flops 99.8% (pass), layer capacitance worst M7 +4.2% over six
layers (pass; top route 2 read -24.6% on M6 on the old model), summed IR drop 2.026% on VSS at
``u_bank1`` (pass), idle power 14.0% (5.388 of 38.500 mW, pass; 17.1% on top route 2, whose hold
buffers on the issue and index inputs burned 1.8 mW with the bench's random fields; route 3 has about
a third as many, and its idle window was not broken down), stage margins (fail:
synthesis 496.5, placement 305.6, tree 132.8 and global route 94.0 ps of loss against 60, 45, 30 and
15 ps). The scan shift simulation passed at both levels (top: 44 chains, 12,634 scan flops, 2,203
shift cycles; partition: 4 chains, 1,143 cycles) and the top's four-state simulation passed. Until
this pass, ``make scan-sim`` run through the project's Makefile ended after tracing the chains: under
its one-shell recipes, the tracing step's ``exit`` ended the whole recipe before the shift
simulation, and the target still passed. It now exits only when tracing fails, and both figures above
come from the simulation.

Top ECO 1, stopped in routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/common/eco.tcl``, now shared by both levels, with ``flow/gcu/eco_edit.tcl``) ran
on this database with the flow's extraction on six threads. It gave the two free-running leaf buffers
the next size (259.4 ps at SS on the wake leaf), moved the last three delay buffers of the fill gate's
branch ahead of the gate (the worst setup in its view went from -97.5 ps to -34.0 ps on that enable), repaired 119 slew
violations with 48 buffers, and left setup at -51.7 ps with its 10 ps margin (the return buffer's
entry 4 gate) and hold at +5.0 ps after 238 hold buffers. Its route of 6,503 nets stopped after 41
minutes in the first iteration with 17,597 violations on DRT-1231, a pin without an access point
(``u_events/count_elements[15]/SE``). It is not in the build, and the sign-off figures above are those
of the base variant.

Top route 4: the refitted estimates and the new partition views, stopped in the clock tree stage
------------------------------------------------------------------------------------------------

Top route 4 ran the committed top flow of 3d10009 (the refitted layer model, the clock pin latencies
and wire load before the tree, and margins of 250, 70, 75 and 50 ps) on partition route 6's views, which
time each partition input over its own slew up to 320 ps and state that as its limit
(``runs/flat_views.rst``), in ``build/flow/gcu4`` on 8 threads. The floorplan's repair sized 1,148
cells and closed at the placement margin. Placement ended at -93.1 ps with the 70 ps margin, worst at
``u_bank0/fill_valid``, and a session on its database found one partition input over 320 ps there
(``fill_valid`` at 459 ps, a net of 144.9 fF); the rest of the 5,040 were under it.

In the clock tree stage, after the tree, the input delay cells and hold repair, setup repair stayed at
-263.4 ps (75 ps margin) at ``u_bank0/fill_valid`` with 3,486 violating endpoints for over 2,000
iterations, and the run was stopped there; its log of that stage was lost with it. The partition
inputs are now the worst class: once the views time them at their real slew, the slow edges that the
input delay cells and hold buffers leave on partition pins cost setup, which the old views, taken at a
step edge, never showed. The next top run needs the hold fix at the partition pins to end in a strong
buffer (or the hold taken inside the partition's own input budget), and the fill valid net split. The
top's stage margins were not checked on this run.

Top route 5: the clock gate and hold steps on partition route 7's views, stopped in the clock tree stage
--------------------------------------------------------------------------------------------------------

Top route 5 ran the committed top flow of d956027 (the steps of ``runs/gcu_timing.rst`` added to top
route 4's) on partition route 7's views, in ``build/flow/gcu5`` on 8 threads. Placement ended at
-62.2 ps with the 70 ps margin (top route 4: -93.1 ps), worst at ``l2req_valid``. In the clock tree
stage the fill data gate was hoisted onto ``clk``, six gates were split into 90 copies, the wake leaf
was split and 40 slow gate enables were buffered, as planned. After the tree and its balancing (the
partitions' registers at 432.1 ps against the top's 432.3 ps at FF), setup repair started at
-380.8 ps with the 75 ps margin, again at ``u_bank0/fill_valid``, with 3,913 violating endpoints, and
stood at -345.3 ps after 1,140 iterations, when the run was stopped for the landing of this work. So
the partition inputs lose about 300 ps between placement and the built tree, with both the old and
the new steps, once the views time those inputs with the partition's derates and slew; with the views
of top route 3 the same pin read -21.3 ps at sign-off. The views are not the cause: timed on top route 3's routed layout with sign-off's SS
parasitics (the flat script's view level, ``build/exp/viewcmp``), ``u_bank0/fill_valid`` reads -0.8 ps
on partition route 5's views and -9.1 ps on partition route 8's, and the top's worst setup -73.3 ps on
both. The loss therefore comes from the top flow between placement and the built tree on the refitted
set-up; the toptiming trial on top route 3's placement with the refitted layer model alone already read
that path -45.4 ps at the tree stage against +31.1 ps in top route 3. At top route 4's placement the path
started at ``u_core/u_fill/p1_id[0]``, a register of the fill unit. Which part of the set-up (layer
resistance, the clock tree stage's margin and wire scale, the removal of the clock pin latencies) gives
the rest was not found in the time left, and no database of the stage was written. The clock gate
figures of this run were not measured.

The clock tree stage of top route 5: the tree builder's delay chains
--------------------------------------------------------------------

We ran top route 5's clock tree stage again on its placement with a copy of the flow that saves the
database and reports before setup repair (``build/exp/cts1``). The tree itself is the cause. At SS the
clock reaches the top's registers between 328 and 874 ps (``report_clock_latency``), and the groups sit
far apart: the return buffer's registers at 633 to 700 ps, the core's gates' registers at 805 to 875 ps.
The tree builder balanced the gated branches with chains of delay buffers (``CTS-0036 inserted 183
delay buffers``), and the chains ahead of the core are long:

.. list-table:: Longest delay chains at SS, before repair
   :header-rows: 1

   * - Chain head
     - Buffers
     - Delay (ps)
     - Registers below
     - Their mean arrival (ps)
   * - ``delaybuf_157_clk``
     - 26
     - 647.1
     - 25
     - 831.6
   * - ``delaybuf_98_clk`` (fill gates)
     - 14
     - 341.0
     - 1,679
     - 804.3
   * - ``delaybuf_144_clk``
     - 13
     - 325.6
     - 3,259
     - 811.5
   * - ``delaybuf_90_clk`` (coalescer)
     - 8
     - 215.4
     - 3,788
     - 816.7

The 631 registers behind no chain (the return buffer's port gate) take the clock at 639 ps. So every
path from the core into the partitions, whose clock pins are balanced to the mean, and into the
return buffer's gate enables starts about 170 ps late. On ``u_bank0/fill_valid`` the launching register
``u_core/u_fill/p1_id[1]`` takes the clock at 873.6 ps, behind 21 delay buffers (about 515 ps), and the
net into the partition pin is still unbuffered before repair (205 ps of wire at a 624 ps edge), which
with the 108 ps uncertainty gives the -380.8 ps. Neither ``-balance_levels`` nor
``-delay_buffer_derate 0`` changes the chains (the same 191 delay buffers and 725.3 ps mean at SS in
both trials); without the hoist and split there are 146 and the mean is 656.0 ps.

The fix is a step after the tree (``flow/gcu/clock_trim.tcl``): each chain, nearest the root first, is
cut back until the earliest tenth of its registers meets the mean of the registers behind no chain.
Chains are only shortened. On the saved database, with the same SDC and estimates:

.. list-table:: Top route 5's tree before and after the chains are cut (SS, before repair)
   :header-rows: 1

   * - 
     - Before
     - After
   * - Delay buffers removed
     - 
     - 71
   * - Register clock arrival, max (ps)
     - 873.8
     - 706.0
   * - Core chains' registers, mean (ps)
     - 804 to 854
     - 630 to 677
   * - Worst setup (ps)
     - -251.6
     - -129.0
   * - Total negative slack (ps)
     - -61,838
     - -37,757

The worst endpoints after the cut are ``scan_out[0]`` and the L2 outputs, whose budgets were not
taken again from the new tree in that session, then the mirrors' ``filled`` and ``poison`` registers
(-110.5 ps) and the return buffer's entry gates (-96.6 ps), before repair. The return buffer's ungated
data registers still take the clock at about 325 ps, which the cut does not move. Top route 6 runs
the flow with this step (9b90cc9).

Top route 6: the delay chains cut, on partition route 8's views
----------------------------------------------------------------

Top route 6 ran the committed flow of 9b90cc9 (a snapshot in ``build/exp/top6/flow``) on partition route
8's views, in ``build/flow/gcu6`` on 12 threads, from synthesis. Setup repair at placement left
``u_bank0/fill_valid`` unbuffered over about 270 um (a 460 ps edge at the partition pin against its
320 ps limit); a session on the placed database showed that ``repair_design`` run again buffers it
(+86.7 ps on that path), and the flow now repairs slew after setup repair at placement and after the
tree (cd585a4, not in this run).

.. list-table:: Top route 6 by stage (SS, the stage's margin in the uncertainty)
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Worst setup (ps)
     - Violating endpoints
     - Worst endpoint
     - Hold (ps)
   * - Placement
     - 70
     - -101.9
     - 38
     - ``u_bank0/fill_valid``
     - 
   * - Clock tree
     - 75
     - -168.0
     - 2,295
     - ``u_bank0/fill_valid``
     - +9.8
   * - Global route
     - 50
     - -89.5
     - 197
     - ``u_bank4/fill_valid``
     - +10.0

The clock tree stage cut 63 delay buffers (``clock_trim: 631 of 12579 registers on clk behind no delay
chain, mean 619.9 ps``) and the mean arrival of ``clk`` at SS came to 599.3 ps (top route 5: 725.3 ps,
top route 3: 641.4 ps). Global routing ended with no overflow (30.3% of the resources used, M4 the
fullest at 42.0%).

Two classes remain at the tree stage, and both are structural. The fill valid into each partition
runs from ``u_core/u_fill/p1_id`` through every bank's 64-entry slot lookup, an 8:1 select and the fill
logic to the partition pin: about 890 ps at SS before the wire, against the top's share of the
boundary (667 ps). The return buffer's entry gate enables come from the input port ``rf_ready`` (420 ps
input delay) through the buffer's push logic to 80 gate copies, whose clock pins take the clock at
about 470 ps, early in the tree; the worst read -206.9 ps before repair. Both are changed in the RTL
(see the review table, rows R33 and R34); top route 6 keeps the old RTL.

The run's make chain started synthesis again when the RTL changed in the working tree after global
routing; it was stopped and the route went on from ``5_1_grt.odb`` with the ORFS step targets
(``build/exp/top6/route.sh``), and the synthesized netlist of the old RTL was written again from a
checkout of cd585a4 for sign-off (``build/exp/top6/synth_old.sh``).

Top route 6 routed, and its timing signed at the slow, typical and fast corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing from ``5_1_grt.odb`` on 11 threads ended with no violation (48,288 at the first
iteration, 0 after the stubborn-tile passes, about 2 h 30 min with the final report and GDS). The flow's final
report read -43.8 ps of setup and -23.8 ps of hold on its own extraction. A part of the sign-off command
was run on the routed top from a checkout of its RTL (``signoff run --only
corners,parasitics,slack,clocks,electrical,routing``, ``build/signoff/gcu6-timing``, with the
synthesized netlist written again as above):

.. list-table:: Top route 6, sign-off checks run
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - slack, setup
     - pass
     - +6.2 ps at SS (``u_core/u_fill/p1_id[0]`` to ``u_bank4/fill_valid``), +113.3 ps at TT, +162.8 ps
       at FF; shift mode +4.77 ns
   * - slack, hold
     - fail
     - -28.0 ps at SS, -20.3 ps at TT, -19.1 ps at FF; 47, 19 and 18 endpoints, all
       ``l2fill_data`` inputs into ``u_core/u_fill/fill_data``
   * - electrical
     - pass
     - 13 of 13 (top route 3: 228 slew pins and 3,395 partition inputs over 320 ps)
   * - routing, parasitics, corners
     - pass
     - 
   * - clocks
     - see below
     - 

Setup at sign-off is 50 ps better than the flow's final report and 96 ps better than global routing's
figure with its 50 ps margin, so the top's margins are pessimistic on this run; the stage margin check
was not run on it. The hold misses are one class. The input budget of ``l2fill_data`` counts from the
clock's early reference (522 ps at SS), while the fill data registers take the clock at 681 ps, behind
14 delay buffers that the cut left on the fill data gate's branch, and the input delay cells of the
flow's port hold step were sized against a 10 ps margin on estimated parasitics. The next run needs
those inputs' hold margin raised to what this extraction shows (about 40 ps) or that branch cut
further.

Not run on top route 6: the function, logic, layout, power, IR drop, DRC, LVS and project checks of the
sign-off command, flat timing and the own checks. It is a trial on the RTL before R33 and R34.

Top route 7: the RTL of R33 and R34
-----------------------------------

Top route 7 runs the RTL of cb7ad89 with the flow of cd585a4 (a snapshot in ``build/exp/top7/flow``) on
4 threads, in ``build/flow/gcu7``. Placement ended at -72.7 ps with the 70 ps margin (top route 6:
-101.9 ps), worst at ``l2req_valid``, and the tree stage at -214.4 ps with the 75 ps margin (top route
6: -168.0 ps). The fill valids and the return buffer's entry gates have left the worst endpoints of the
tree stage (top route 6: -93.0 ps and -22.7 ps with the margin added back). The worst are now
``u_core/u_coalesce_gate/u_icg/ENA`` (-139.4 ps), ``l2fill_ready`` (-130.2 ps) and ``l2req_valid``
(-123.9 ps), which read -51.9 and -90.4 ps on top route 6 at the same stage, so placement moved them.
``l2fill_ready`` is ``!rst && !scan_en``, so it comes from the reset register through its fanout tree,
and the coalescer's gate sits near the root of the tree. Global routing ended with no overflow (30.5%
of the resources used), and its setup repair stood at -111.2 ps with the 50 ps margin at
``l2req_valid`` (447 violating endpoints) when this record was written; the run was not taken further.

Top route 7 was stopped at global routing for top route 8. A session on its tree database
(``build/exp/r8``, at the tree stage's margin and wire scale) found that all five of the tree stage's
worst endpoints (``l2fill_ready``, ``l2req_valid``, ``idx_req_valid``, ``issue_ready`` and the
coalescer's gate enable) start at the reset register ``rst$_DFF_P_``. It took the clock at 681.0 ps at
SS, 58 ps after the registers' mean, on the free-running registers' leaf with a 131 ps edge, and its
data then runs through the reset's buffer tree (about 400 ps) to each output's gating and to the gate
enables. Moving its clock pin to the tree's buffer nearest it that arrives up to 40 ps before the mean
less 40 ps (``clock_trim::early_register``) took it to 591.6 ps on that database and raised those five
paths by 93 ps; the reset's own input path then read -21.2 ps at the stage margin (+53.8 ps without
it). Sign-off keeps registers on port paths within 55.6 ps of the mean, and the reset register is on
port paths, so the lead stays at 40 ps. Global routing was restarted once with the data inputs' hold
margin (below), which lowered 1,195 inputs' minimum delay by 40 ps for the stage's repair
(``axi_araddr[2]``: -16.9 to -56.9 ps), and stopped when top route 8 took over.

The margins left in the final SDC
---------------------------------

ORFS copies the global route stage's SDC into ``5_route.sdc`` and ``6_final.sdc``. On top route 6 that
file held 83 ps of setup uncertainty on both clocks and on the partition clock pins (sign-off's 33 ps and
the global route margin of 50 ps) and 28 ps of hold uncertainty on the partition clock pins (sign-off's
8 ps and the partitions' hold margin of 20 ps). The final report sets the clocks' uncertainty to sign-off's
again but not the pins', which is why it read ``u_bank4/fill_valid`` at -43.8 ps where sign-off read
+6.2 ps, and an ECO that loaded the file set out to repair 197 setup endpoints. With the uncertainties set
back to sign-off's (``port_hold::signoff_uncertainty``, now at the end of the global route stage and in
the top's ECO hook) and sign-off's own SS and FF extraction read, an ECO session on top route 6's routed
database read +6.18 ps of setup (sign-off: +6.2 ps) and -19.6 ps of hold (sign-off: -28.0 ps at SS). The
top's ECO therefore repairs hold with a 10 ps margin.

Top ECO 2, a trial on top route 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage with the changes above ran on top route 6's routed database on 4 threads with sign-off's
extraction (``build/exp/eco6``, variant ``eco`` of ``build/flow/gcu6``). It repaired one setup
endpoint (three cells resized) and 179 hold endpoints with 195 hold buffers, 198 cells in all; with
their neighbours' nets, 1,475 nets were routed again.
The route stopped after 27 minutes, 40% into its first iteration, on DRT-1231: the scan enable pin of
``u_scan/u_daq/column[1].row[1].entry_q[7]``, a register that the ECO did not touch, had no access
point. That is the failure of top ECO 1. The trial was not routed again (the Makefile's fallback
routes every net, about as long as the base's detailed routing), so its hold repair has no sign-off
figure. The ECO's route at the top needs the nets at such pins destroyed and routed again before it
can serve; until then the top's database of record stays the routed layout (variant ``base``), and
the ECO is run only by choice (``GCU_FINAL_VARIANT=eco``).
