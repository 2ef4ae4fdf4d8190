Top timing: clock gates, partition hold, slew and the free-running leaf
=======================================================================

Top route 3 failed sign-off at SS setup on clock gate enables and a scan output, at hold into the
partitions, on slew and on the free-running registers' clock leaf. This record gives for each class
the cause found, the flow step that now deals with it and the figures before and after, measured from
the clock tree stage of top route 3's placed database.

Runs
----

Each run copies top route 3's ``3_place.odb`` and ``3_place.sdc`` into a work folder of its own and
runs the ORFS clock tree and global route stages there on four threads, with partition route 5's
views. The set-up is the one generated from the current calibration (layer resistance and capacitance
fitted on partition route 5 and top route 3), with top route 3's stage margins of 30 ps at the tree
and 15 ps at global route.

.. list-table::
   :header-rows: 1

   * - run
     - hooks
     - stages
   * - top route 3
     - committed hooks, earlier set-up
     - the build's stage logs and records, and its sign-off run
   * - run B
     - committed hooks, current set-up
     - tree and global route: the baseline for run A
   * - run A
     - the steps below (all gates of more than 64 registers split)
     - tree; global route stopped in its setup repair for lack of time, after its slew repair
   * - run C
     - as run A, with only gates of more than 256 registers split
     - stopped during the tree stage's setup repair, to leave the machine to runs A and B

Setup figures are the stages' endpoint records (``endpoints_cts.txt``, ``endpoints_grt.txt``), which
give every endpoint's slack at the sign-off uncertainty. Where a record could not be used, a timing
session on the stage's database (its SDC, the functional SDC read again with the tree built, the
current layer RC, 33 ps of setup and 8 ps of hold uncertainty everywhere) gave the figure, and the
text says so.

Clock gate enables
------------------

The tree builder builds the tree of each gated clock first and then balances the parent tree against
the insertion delay of each gate's branch, so a gate's clock pin comes as early as the branch below it
is deep. On top route 3 the fill gate (``u_core/u_fill_gate``) drove its 17 control registers and the
fill data gate, which drove 523 registers in a column of 11 by 70 um through a tree of its own. Two gates
in series over a deep tree made the fill gate's branch the deepest of the design, and at sign-off its
clock pin was at 365 ps against the reference register's 644 ps. Its enable comes from ``l2fill_valid``
with a 560 ps budget counted from that register, so the enable lost the whole depth. The return
buffer's entry gates (631 registers each over 137 by 42 um) and the fill data gate lost the same way.

Two structural steps now run before the tree is built (``flow/gcu/clock_gates.tcl``, from
``cts_pre.tcl``). The fill data gate's enable (a fill beat taken, ``rst || take``) implies the fill
gate's (``rst || l2fill_valid || fill_held``), so behind the fill gate it stops no edge that it would
not stop beside it: the step hangs it on ``clk`` beside the fill gate (``GCU_CLOCK_GATE_HOIST``). The
same change belongs in the RTL: ``u_data_gate`` in ``gcu_fill`` should take the ungated clock from a
port of its own rather than ``fill_clk``; the flow step then has nothing to do and its list is emptied.
The second step splits each gate named in ``GCU_CLOCK_GATE_SPLIT`` that has more than
``GCU_CLOCK_GATE_LOADS`` loads (64), or loads over more than ``GCU_CLOCK_GATE_SPAN_UM`` (60 um), into one
copy per group of nearby loads (median cuts across the longer side of the box), each copy on the same
enable, test enable and clock, placed at its group. Run A split every gate over those limits: 38
gates became 268 copies, each of which drives a branch of one or two levels.

The entry gates' enables had a second cause. At entry 4 the enable comes from ``rf_ready`` through
three gates to an OAI21x1 that drives 20.4 fF of wire with a 217 ps edge, so the gate's setup time is
91.7 ps where a sharp edge gives about 50 ps. With the entry gate enables as the only violators on top
route 3's global-route database (a session with the other misses set false), ``repair_timing -setup``
swapped pins and Vt and added two buffers elsewhere on the path and left that net as it was (18.7 fF,
198 ps). The enable pin is a setup endpoint to it (it was the worst endpoint of the repair), and
neither the driver nor the net is don't-touch or a clock net. OAI21x1 is the largest OAI21 of the kit
and already SLVT, so no size or Vt move exists, and repair did not buffer the net, which has one load;
the repair log says nothing of it. ``clock_gates::buffer_enables`` (from ``cts_post.tcl``, ahead of setup
repair) now puts a BUFx4f beside the driver of every gate enable whose edge at a gate is slower than
``GCU_CLOCK_GATE_ENABLE_SLEW_PS`` (80 ps at SS); in run A it buffered 39 enables.

The fill gate step before detailed routing (``fill_gate.tcl``, from ``route_pre.tcl``) and the ECO's
further moves of the same buffers (``eco_edit.tcl``) depended on the tree builder's names and branch
shape and are removed; the ECO hook now only reports the gate enables. Run A's tree stage log::

    clock_gates: u_core/u_fill/u_data_gate/u_icg moved beside u_core/u_fill_gate/u_icg, on clk
    clock_gates: 38 gates split, 268 copies added (at most 64 loads over 60 um each)
    clock_gates: 4 clock leaves split, 9 buffers added (at most 60 um each)
    clock_gates: 39 gate enables buffered at their driver (edge over 80 ps)

.. list-table:: Gate enable setup at SS in ps, sign-off uncertainty (stage records)
   :header-rows: 1

   * - endpoint
     - top route 3 tree
     - top route 3 global route
     - top route 3 sign-off
     - run B tree
     - run B global route
     - run A tree
   * - fill gate
     - -48.7
     - -83.4
     - -74.5
     - -79.5
     - -121.9
     - met (+66.1 in the session)
   * - fill data gate (worst copy in run A)
     - -0.7
     - -20.1
     - -66.4
     - +1.3
     - -56.8
     - -12.0
   * - return buffer entry gates (worst copy in run A)
     - -0.7
     - -21.5
     - -29.6
     - -20.9
     - -53.6
     - +13.3

Top route 3's sign-off figures come after its step before detailed routing, which had moved two delay
buffers of the fill gate's branch ahead of the gate.

The split did not come free. The tree builder balances the copies' short branches against the rest with
delay buffers in steps of about 25 ps, and the registers' arrivals moved against each other: run A
needed 3,572 hold buffers at the tree against 1,644 in run B, and its setup repair ran 79 minutes
against 37. The fill data registers now arrive about 66 ps after the registers' mean, so the fill path
from ``u_core/u_fill/p1_id`` into the partitions' ``fill_valid`` read -112.2 ps at the tree (session)
against -45.4 ps in run B (run A's repair saw it without uncertainty, as the hold section explains, but
worked on it as its worst endpoint), and the L2 request address registers, fed from ``l2req_ready``,
came out at -25.0 ps. Hold at the fill gate's enable, from an input with a minimum delay of 0 against
the mean, now needs a delay cell on ``l2fill_valid`` (639 data inputs delayed against 566), which costs
the enable 48 ps of the time it gained.

The setting of ``GCU_CLOCK_GATE_SPLIT`` given for the flow therefore names only the gates whose enables
missed: the fill data gate and the return buffer's five entry gates. A session on top route 3's
placement split those six gates into 90 copies; no tree has been built with that setting.

Hold into the partitions
------------------------

The flow repairs hold at the partitions' inputs against the views' hold figures with the same 10 ps
margin as everywhere, and top route 3 left them at +10 ps at global route but -10.9 ps at FF and
-12.3 ps at SS at sign-off. For the worst FF path (``u_core/g_bank[2].u_mirror/gnt_lanes[2]`` into
``u_bank2``) the global-route estimate and sign-off compare as follows; the view's hold time is the
same 177.3 ps in both.

.. list-table:: Hold at FF, gnt_lanes[2] into u_bank2 (ps)
   :header-rows: 1

   * - part
     - estimate (top route 3, global route)
     - sign-off
   * - launch register clock
     - 358.3
     - 329.1
   * - register to partition pin
     - 72.2
     - 68.1
   * - partition clock pin
     - 233.7
     - 222.9
   * - slack
     - +11.6
     - -10.9

The top's register tree came 29 ps earlier once extracted and the partitions' trunk 11 ps, so the
estimate read these checks 22.5 ps better than sign-off. At SS the worst case, ``scan_in[5]`` into
``u_bank1``, read 25.7 ps better, 21.6 ps of it in the wire from the port to the partition pin, which
the estimate read slower. The view's hold time at that pin grows with the edge (358 ps at a 329 ps
edge), which the slew margin below also reduces.

The partitions' clock pins now take ``GCU_PARTITION_HOLD_MARGIN_PS`` (20 ps) more hold uncertainty than
the clocks from the tree stage on (``port_hold::partition_margin``, called in ``cts_post.tcl``,
``grt_pre.tcl`` and ``route_pre.tcl``), so hold repair works to 30 ps there and 10 ps elsewhere. An
uncertainty on a pin replaces the clock's for both checks: run A set only the hold figure, so setup into
the partitions was timed there with no uncertainty at all (a session on top route 3's tree database
read ``u_bank4/fill_valid`` at -8.7 ps with the clock's 33 ps and +24.3 ps once a hold figure was set on
the pin). The step now sets the pin's setup uncertainty to the clock's for the stage as well; that
version was checked in a session on top route 3's tree database (63 ps setup, 28 ps hold on the pins)
but has not run in a flow.

.. list-table:: Worst hold into the partitions (session, 8 ps uncertainty)
   :header-rows: 1

   * - corner
     - top route 3 global route
     - run B tree
     - run A tree
   * - FF
     - +10.4 (117 pins under 20 ps)
     - +8.8
     - +30.8 (none under 20 ps)
   * - SS
     - +4.1 (17 pins under 20 ps)
     - -6.7
     - +67.6

Run A's figures are those of the tree stage; with the 22.5 to 25.7 ps that extraction took on top route
3 they leave about +5 ps at sign-off.

Slew
----

Top route 3 repaired slew and capacitance with 20% in hand, yet 228 pins at SS were over the 320 ps
limit at sign-off. On the 18 nets that carry them, the global-route estimate of the worst pin and
sign-off's extracted slew compare as follows (session on top route 3's global-route database with the
current layer RC):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins over the limit
     - estimate (ps)
     - sign-off (ps)
     - ratio
   * - ``net27274`` (BUFx10, 61 pins)
     - 34
     - 310
     - 381
     - 1.23
   * - ``u_return/net27365`` (BUFx10, 113 pins)
     - 43
     - 307
     - 369
     - 1.20
   * - ``net27337`` (BUFx10, 123 pins)
     - 56
     - 267
     - 365
     - 1.37
   * - ``u_core/net22451`` (BUFx10, 81 pins)
     - 41
     - 285
     - 360
     - 1.27
   * - ``u_return/chain_data[1438]`` (OR2x2, one load)
     - 1
     - 237
     - 341
     - 1.44
   * - ``issue_base[12]`` (input port to its buffer)
     - 1
     - 220
     - 341
     - 1.55

The other twelve nets lie between 1.12 and 1.44. Most of the misses are on the placer's high-fanout
buffers, whose trees extraction reads 20 to 37% slower than the estimate, and on single loads behind
small drivers. A margin of 20% covers a ratio of 1.25 only; 35% (a limit of 208 ps in the flow) covers
1.54, all but the input port net above. ``SLEW_MARGIN`` goes to 35 (``CAP_MARGIN`` stays at 20), and
``grt_post.tcl`` runs ``repair_design`` once more after the global-route timing repair, which can resize
and clone cells on nets that the first repair had passed, and writes the routing guides again.

At run A's global route, repair at 35% found 2,045 slew violations and inserted 1,180 buffers in 1,381
nets (0.3% of area, 15 minutes), against 582 violations and 222 buffers in 506 nets at 20% in run B.

Free-running registers' clock leaf
----------------------------------

The registers on ``clk`` itself (the eight ``u_core/wake`` registers, the event counters and ``rst``)
form a clock net of their own beside the units' root gates: 25 sinks, too few for the tree builder's
sink clustering, which the log shows on the large nets only. One leaf BUFx8 drove ten registers over 77
by 89 um, which gave ``u_core/wake[0]`` a 248 ps clock edge at TT at sign-off against 60 ps.

``clock_gates::split_leaves`` (from ``cts_post.tcl``, right after the tree) now finds every clock net
that a buffer drives to registers or gates only, splits its loads into groups of at most
``GCU_CLOCK_LEAF_SPAN_UM`` (60 um) of half perimeter, and gives each further group a copy of the leaf
buffer at its centre, fed from the leaf's own input; ``repair_clock_nets`` then repeats the parents'
long wires. In run A it split four leaves with nine buffers.

.. list-table:: Free-running registers at SS (session)
   :header-rows: 1

   * - figure
     - top route 3 global route
     - run B tree
     - run A tree
   * - worst clock edge, ``u_core/wake``
     - 323.1 ps
     - 140.5 ps
     - 36.0 ps
   * - worst clock edge, event counters
     - 151.3 ps
     - 126.9 ps
     - 33.9 ps
   * - latest ``u_core/wake`` arrival after the registers' mean
     - 163.1 ps
     - 127.7 ps
     - 102.7 ps

The edge now meets sign-off's 60 ps at TT with room (36 ps at SS). The port skew does not: the tree
builder delays the root net's registers with a chain of delay buffers to the depth of the gated
branches, and the latest wake register still arrives about 100 ps after the mean, against 55.6 ps
allowed. That part of review R25 stays open.

scan_out[0] in functional mode
------------------------------

The path runs from ``u_bank0``'s chain 0 (the view's clock-to-output of 651 ps at SS, partition clock pin
at 334 ps) through three buffers and about 400 um of wire (330 ps) to the ``scan_out[0]`` pin, which the
pin table puts in the middle of the north edge while ``u_bank0`` sits in the south-west corner. Against
the output budget of 444 ps the path misses by 34.7 ps in functional mode; the same path passes by
5.3 ns in shift mode, where the tester clocks it. In functional mode ``scan_en`` is held low and
``scan_out`` carries the last register of each chain, which nothing outside samples: the tester reads
``scan_out`` only while shifting. So the path needs no functional budget, and the fix is an exception
in the functional SDC (``constraints/gcu_func.sdc``) that drops the setup check to ``scan_out`` and
keeps its hold check::

    # Exceptions
    # In functional mode scan_out carries the last register of each chain, which nothing outside
    # samples: the tester reads scan_out only while shifting, and the shift mode times those paths
    # against scan_clk. Setup to scan_out is not checked here; its hold check stays.
    set_false_path -setup -to [get_ports {scan_out[*]}]

The reason holds for every bit of the port in that mode. A pin table that puts each partition's
``scan_out`` bits on the edge next to the partition would shorten the path as well, but is not needed
for the exception.

Summary
-------

Run B is the baseline for run A: the current calibration alone moves some figures far from top route
3's own (the fill path into ``u_bank4`` reads +31.1 ps at top route 3's tree stage and -45.4 ps at run
B's).

.. list-table:: Before and after, SS setup at the sign-off uncertainty unless noted
   :header-rows: 1

   * - class
     - top route 3 sign-off
     - top route 3 tree
     - run B tree
     - run A tree
   * - fill gate enable
     - -74.5 ps
     - -48.7 ps
     - -79.5 ps
     - met (+66.1 ps, session)
   * - fill data gate enable
     - -66.4 ps
     - -0.7 ps
     - +1.3 ps
     - -12.0 ps (worst of 16 copies)
   * - return buffer entry gate enables
     - -29.6 ps
     - -0.7 ps
     - -20.9 ps
     - +13.3 ps (worst of 80 copies)
   * - hold into the partitions, FF and SS (session)
     - -10.9 and -12.3 ps
     - +8.5 and +8.2 ps
     - +8.8 and -6.7 ps
     - +30.8 and +67.6 ps
   * - worst ``u_core/wake`` clock edge (session at SS; sign-off at TT)
     - 248 ps
     - 140.4 ps
     - 140.5 ps
     - 36.0 ps
   * - fill path into ``u_bank4/fill_valid``
     - -21.3 ps
     - +31.1 ps
     - -45.4 ps
     - -112.2 ps (session)
   * - setup endpoints below zero (run A: partition inputs timed without uncertainty)
     - 107
     - 3
     - 7
     - 52
   * - hold buffers at the tree, and delay cells at the data inputs
     - not counted
     - 1,584 and 574
     - 1,644 and 566
     - 3,572 and 639

Open
----

- Splitting every gate of more than 64 registers moved registers' clock arrivals against each other:
  the fill path into the partitions lost about 65 ps, the L2 request address registers and one wake
  register came out below zero, and hold repair doubled. The setting given for the flow splits only the
  gates whose enables missed (``GCU_CLOCK_GATE_SPLIT``: the fill data gate and the return buffer's
  entry gates); that setting has not been run. Run C (only gates of more than 256 registers) was
  stopped before its tree stage ended.
- The hoist of the fill data gate stands in for an RTL change (``u_data_gate`` on the ungated clock),
  which is the cleaner fix; sign-off's RTL comparison has not seen a netlist with a hoisted or split
  gate.
- The partition hold margin ran in run A with the setup uncertainty lost on the partitions' clock pins;
  the corrected step has run only in a session.
- The free-running registers' port skew (about 100 ps after the mean against 55.6 ps) is not fixed.
- The slew margin of 35% and the second slew repair at global route are set from the ratio of
  extraction to estimate on top route 3; no run has been extracted with them.
- The figures use the current layer calibration, so top route 3's own stage figures (earlier
  calibration) and runs A and B differ by that as well; run B separates it.
- Run A's global route did not finish, so run A has no global-route timing; no run went past global
  routing, and none was signed off.
