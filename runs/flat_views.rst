Flat timing against the partition's views
=========================================

The top is signed off with each ``lbank`` copy as a Liberty view that ``write_timing_model`` writes from
the routed partition (``flow/lbank/views.tcl``). Flat timing (``scripts/flow/flat_timing.tcl``) times
both levels' final netlists and sign-off's parasitics in one ``sta`` session. On top route 3 with
partition route 5 the two disagreed at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - top on the views
   * - worst setup, SS (fill gate enable, from ``l2fill_valid``)
     - -135.8 ps
     - -74.5 ps
   * - ``u_core/u_fill/p1_id`` into ``u_bank4/fill_valid``, SS
     - -66.5 ps
     - -21.3 ps
   * - worst hold, FF (mirror grant registers into ``u_bank2``'s pick registers)
     - -20.1 ps
     - -10.9 ps

Each difference has its own cause, and in each case the flat figure is the right one except for the
first, where flat timing used a different reference than sign-off.

Causes
------

**Reference of the top's port budgets.** Flat timing read the SDC before the parasitics, and its mean
clock arrival counted the partitions' 16,768 registers with the top's 12,578. The budgets count from the
mean arrival of the top's own registers, as sign-off sees them with each partition a macro. At SS that
mean is 602.3 ps against 642.5 ps with the partitions' registers (360.5 and 382.3 ps at FF), and with
the SDC read ahead of the parasitics every path from a top input port read about 61 ps worse. Flat
timing now reads the parasitics first and stops the clock at each copy's first clock pins while the SDC
is read. It then picks the same reference register as sign-off
(``u_core/g_bank[6].u_mirror/rq_word[29]``), and its worst setup at SS is -74.5 ps, the sign-off figure.

**Parasitics.** No net loses its parasitics in the flat run. Of 2,862 drivers that
``report_parasitic_annotation`` lists, 2,827 are the clock tree's dummy loads and 35 are unused top
inputs, none with a load. The STA-1650 warnings were seen in sign-off's power log, not in the flat run.
The top's SPEF names ``|`` as its divider, but in ``sta`` the flat netlist's names such as
``u_core/queue_clk`` are found under ``/``, and reading with ``|`` loses them (13,258 drivers partly
unannotated in a trial that read the file again with ``|``). Reading the SPEF a second time after the
SDC slowed the partitions' trees by about 75 ps in the flat session (setup -170.4 ps, hold -90.4 ps at
SS), so the files are read once, ahead of the SDC. The script now fails when a driven net has no
parasitics.

**Clock-to-output arcs of the views.** ``write_timing_model`` gives clock-to-output arcs 22 to 36 ps
longer (median 27.2 ps, 8,680 table values at SS) when any timing query has run before it in the
session. The views' SDC sourced the port budgets, whose reference search is such a query, and the script
also called ``report_clock_min_period`` first. The views therefore read output setup about 13 ps worse
and output hold about 32 ps better than flat timing. The views' SDC now leaves the budgets out, and the
model is written before any other timing command.

**Input arcs of the views.** ``write_timing_model`` ignores the SDC's derates (two models written with
and without them are the same to the last digit), and the top derates no check, so the partition's own
5% on its clock and data paths was missing from every setup and hold arc. Its arcs are also scalars
taken at a step edge on every input. The top drives the partition inputs with a median slew of 386 ps at
SS (1,245 ps at most, on ``u_bank3/fill_data[468]``), because the views set no slew limit on their pins
and so nothing at the top repaired them. ``u_bank4/fill_valid`` sees 360 ps, and its input buffer and
wire take 210.9 ps in flat timing, where the view counts them at a step.

Fix in the views
----------------

``flow/lbank/views.tcl`` now sets the clock pin's slew to 40 ps at SS and 30 ps at FF and TT, and turns
each input's setup and hold arc into a table of the input's own slew. The figures in this record were
taken with tables at 0, 40 and 80 ps (SS) or 0, 30 and 60 ps (FF, TT); the committed views tabulate 0,
80, 160 and 320 ps at every corner, so that they cover the kit's 320 ps limit, and state 320 ps as the
pin's ``max_transition``, so that the top's repair and sign-off hold it. Each table value is the
partition's derated figure, taken from the input's worst
slack with an input delay of zero and no uncertainty. With the derates set to 1 and step slews, these
figures equal ``write_timing_model``'s own on all 2,508 arcs within 0.0005 ps. The views were
regenerated from partition route 5 at all three corners outside the flow's folders.

Results
-------

Worst slack at each partition pin, views minus flat (positive where the views read better), on top route
3 and partition route 5 in the functional mode. Flat timing is the changed script in both columns.

.. list-table::
   :header-rows: 1

   * - pins
     - views of partition route 5
     - regenerated views
   * - input setup, SS, within the slew limit (45 pins)
     - +4.2 to +26.7 ps
     - -19.9 to +1.4 ps (-2.3 to +1.4 ps but one)
   * - input hold, SS, within the slew limit
     - -38.7 to +29.4 ps
     - -46.4 to +3.6 ps (+0.8 to +3.6 ps but one)
   * - output setup, SS (4,960 pins)
     - -54.1 to -2.3 ps
     - -3.9 to +9.6 ps
   * - output hold, SS
     - +24.7 to +42.2 ps
     - +13.3 to +27.0 ps
   * - input setup, FF, within the slew limit (94 pins)
     - -8.8 to +21.0 ps
     - -24.3 to +0.8 ps (5 pins below -10 ps)
   * - input hold, FF, within the slew limit
     - -26.4 to +15.8 ps
     - -34.3 to +2.7 ps (6 pins below -10 ps)
   * - output setup, FF
     - -29.5 to +5.0 ps
     - -2.1 to +26.3 ps (25 pins over +10 ps)
   * - output hold, FF
     - +10.0 to +18.9 ps
     - +2.7 to +12.2 ps
   * - inputs over the slew limit, SS and FF
     - (no limit)
     - 4,979 and 4,930 of 5,040

Within its slew limit the regenerated view follows flat timing on the inputs within 3.6 ps but for 2
figures at SS and 11 at FF, where it errs on the safe side (``u_bank1/wake``, the root clock gate's
enable, and some grant and request inputs of ``u_bank2``, ``u_bank4`` and ``u_bank6``). It reads output
setup as flat timing does at SS. Flat timing now reads -74.5 ps of setup and -16.3 ps of hold at SS, and
+135.6 ps and -20.1 ps at FF. The top on the regenerated views reads -92.6 ps and -12.9 ps at SS, and
+135.2 ps and -19.4 ps at FF (-73.3, -11.5, +135.2 and -10.9 ps on the old views). The new worst is
``u_bank4/fill_valid``, whose 360 ps edge lies far beyond the table, so the view extrapolates (flat
timing -66.5 ps). Every figure over the limit stays unreliable until the top holds the partition inputs
within it.

Tolerance
---------

Flat timing and the views must agree within 10 ps at every partition pin within the view's slew limit,
for setup and hold at SS and FF. Inside the limit the view is the partition's own derated timing,
interpolated in the input slew, and what it leaves out is small: the clock pin's slew against the
assumed 40 ps (40 to 51 ps seen at SS), the interpolation between table points, and the partition's port
wire lumped into its pin capacitance. Those came to at most 3.6 ps on all but 13 input figures and 9.6
ps on output setup at SS. The partition's own 5% derate on the 200 ps or so that a boundary path spends
inside it is about 10 ps, so a larger difference means that the view has lost an effect of that size, as
the derates, the edge rates and the arc offset above each were. ``make flat-timing`` times the top on
the views and then flat in the functional mode, and fails when a pin is over the view's slew limit or
differs by more than 10 ps.

What is open and what was not run
---------------------------------

On this database the comparison fails. The top leaves 4,979 partition inputs over the views' slew at SS
(median 386 ps), and 3,395 of them over the kit's own 320 ps limit, which no check saw while the views
stated none. The views also read output hold 13 to 27 ps better than flat timing at SS and 3 to 12 ps at
FF, about 4 to 5% of the clock-to-output delay, while output setup agrees but on 25 ``ret_data`` pins at
FF (up to 26.3 ps better on the views). The top's timer reads the views' ``clock_tree_path`` attributes
into output arrivals (with an ideal clock, the earliest and latest arrival on ``ret_row[20]`` differ by
the 142 ps between those attributes). Whether that is the cause was not settled, and no fix is in the
views. The scan mode was not compared, since the views
model the functional mode only. The top was not rebuilt on the regenerated views, and the sign-off
command was not run on them.

Top route 9 with partition route 8
----------------------------------

Flat timing at b660095's script on top route 9 (sign-off parasitics of the gcu9 run) with partition route
8 (its sign-off parasitics and the views of the flow), ``build/exp/flat9/run.sh``, 3 threads, both modes
at SS and FF. Its worst figures are sign-off's: -11.8 ps of setup at SS and -1.3 ps of hold at FF in both
modes, flat and on the views (sign-off of gcu9: -11.75 and -1.34 ps). The comparison at the partition
pins failed: 5,069 of 19,952 figures differed by more than 10 ps at SS and 1,795 at FF. Two causes were
found.

**Pin slacks with reconvergence removal (script).** With clock reconvergence pessimism removal on, sta's
slack at a pin takes its endpoints' required times after the removal on their own worst paths. In the
flat session, ``u_bank3/input547/A`` (the load of ``u_bank3/gnt_slot[5]``) read 249.8 ps of hold while
the worst path through it, to an SRAM address pin, had 186.7 ps and no removal; the SRAM pin's own worst
path starts inside the partition and had 51 ps of removal. With the removal off, the pin reads 186.7 ps,
and the view 187.4 ps. The script now takes its pin table without the removal (both levels), and its
worst slacks with it. With that change (``build/exp/flat9/runb.sh``) every input figure agrees with the
views within 4.9 ps at SS and 3.3 ps at FF (up to 62.4 ps apart before).

**Output arcs (views).** ``write_timing_model``'s output arcs miss two effects.

- One arc for each output, from the late analysis, which the top derates early and late alike. The
  early analysis inside the partition is faster than that by more than the derate: it takes the cells'
  smaller pin capacitances and the slews that follow. On ``u_bank4/ret_data[205]`` at SS, flat timing
  put the partition's clock tree at 297.9 ps early and 347.6 ps late (313.6 and 331.0 ps without the 5%
  derates), and its early clock-to-output at 398.7 ps; the view gave 426.1 ps, so hold on that output
  read 411.5 ps on the views and 384.6 ps flat. All 4,960 output hold figures read 14.3 to 26.9 ps
  better on the views at SS (1,686 over 10 ps at FF, up to 12.0 ps).
- The wire from the output's driver to the port. The model sweeps the output load, and sta drops a port
  net's parasitics when that port's load is set, so the arcs end at the driver and give its edge. In a
  session of the views script, ``ret_row[17]``'s port at FF arrived with its buffer's output until the
  parasitics were read again after ``set_load``; then, at 22 fF, it arrived 17.0 ps later with a 94.2 ps
  edge against the driver's 81.2 ps (738 ohm of wire from a buffer 20.8 um away). At the top, the views
  put the output's wire capacitance (4.07 fF) in the pin's capacitance instead. On top route 9 the views
  read setup on that output 11.1 ps better than flat timing at FF: flat timing reached the top's OR gate
  with a 113.0 ps edge, the views with 81.2 ps.

A Liberty ``ocv_derate`` group in the view changed nothing in sta, and a second arc without a condition
was dropped; a second arc with a complementary condition is kept, and sta then takes the smaller for
hold and the larger for setup. ``flow/lbank/views.tcl`` now measures each output's arcs itself at each
load of the model's table: the parasitics read again once the load is set, no derates, no uncertainty,
an output delay of zero, and the arrival and edge at the port, late for the arc under ``rst_n`` and early
for the arc under ``!rst_n`` (no mode holds ``rst_n`` constant). The output pins carry no capacitance,
since the arcs hold the port's wire. A first version that only added an early arc (the late one less
each output's late-to-early difference, 29c0caf) left five output setup figures on ``ret_row`` at FF
10.2 to 11.1 ps apart; measuring the late arcs at the port as well, with the pin capacitance kept,
counted the port wire twice (``ret_row`` setup up to 17.0 ps pessimistic at SS).

Views of partition route 8 written by the final script outside the flow's folders
(``build/exp/views2/run.sh``, 620 outputs with measured arcs over 7 loads at each corner, 3 min 40 s for
three corners), compared with the flat tables of ``runb.sh`` (``build/exp/flat9d``), views minus flat:

.. list-table::
   :header-rows: 1

   * - figures
     - SS
     - FF
   * - input setup (5,016)
     - -1.8 to +4.0 ps
     - -0.8 to +3.3 ps
   * - input hold
     - -2.3 to +4.9 ps
     - -2.4 to +2.3 ps
   * - output setup (4,960)
     - -8.2 to +1.5 ps (were -5.4 to +7.7)
     - -3.0 to +6.0 ps (were -1.7 to +11.1)
   * - output hold
     - -0.2 to +6.7 ps (were +14.3 to +26.9)
     - -2.3 to +3.4 ps (were +1.9 to +12.0)

Every figure is within the 10 ps tolerance at both corners. The top's worst figures on these views are
those of the old ones (SS setup -11.8 ps, FF hold -1.3 ps).

Sign-off's macros, corners and slack checks on top route 9 with these views (``build/exp/gcu9v2.toml``,
``--only corners,slack,macros``, run with the first version's views and again with the final ones)
passed macros and corners and gave slack as on gcu9 both times (setup -11.75 ps at SS, hold -1.34 ps at
FF, on the same endpoints): the command reads the conditional arcs and the output pins without
capacitance. The views of the flow change with this script, so both levels are built again (the
next release run).
