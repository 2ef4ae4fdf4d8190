Release runs
============

Ninth release run
-----------------

The ninth release run rebuilds both levels from the committed files on a new machine, on which the
eighth run's build folder was no longer present. It runs under a clean clone of e6e21e2 (``/work/rel12``,
``build`` linked to ``/var/cache/gcu-rel12``), brought to 66ac290 before the top's first stage. The later
commits change the flat timing script, the top's constraints (30 ps of pin skew between ``clk`` and
``clk_ctl``, d3b830a), the ECO's files and records. The partition ran from synthesis to its views
(16:29 to 17:21, 6 threads) and its recorded sign-off beside the top's synthesis; the top ran from
synthesis on those views.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - partition flow and views
     - 17:21
     - every figure of its sign-off equal to the run of record's
   * - partition sign-off (recorded, 3 jobs)
     - 17:31
     - SIGNOFF OPEN: 27 passed, goals open; setup +56.8 ps at SS, hold +2.8 ps at FF, 25.97 mW, 12,652
       synthesized cells, die 13,409 um2
   * - top synthesis
     - 17:25
     -
   * - top floorplan
     - 17:27
     - die 509.112 x 338.310 um (1.505:1), channels 10.152 um
   * - top placement
     - 17:52
     - +31.9 ps with the stage margin added back, as the seventh run
   * - top clock tree
     - 18:27
     - -81.9 ps with the margin added back, as the seventh run
   * - top global route
     - 19:50
     - -15.5 ps with the margin added back, no overflow, 1,183 hold buffers (the seventh run: 1,182)
   * - top detailed route
     - not ended
     - started 19:50; stopped by hand at 21:00, 40% into its second iteration, when the partition trials beside it left 1 GB of memory free (it could not have ended before the work stopped)

The pin skew between the two clocks changed the top's layout by one hold buffer up to global route. On
the global route's database with estimated parasitics and the committed functional constraints
(``/var/cache/exp15/cross/cross.tcl``, 30 ps of skew modelled), the crossings' worst slacks were:

.. list-table::
   :header-rows: 1

   * - crossing
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``clk`` to ``clk_ctl``
     - +289.1 ps (``u_regs/awready_q``)
     - +33.4 ps (``u_regs/axi_rdata[31]``)
     - +15.8 ps (``u_regs/axi_rdata[31]``)
   * - ``clk_ctl`` to ``clk``
     - +213.7 ps (``u_issue/u_root_gate`` enable)
     - +150.2 ps (``u_events/count_elements[0]``)
     - +20.7 ps (``u_events/count_replays[3]``)

These are estimates before routing; the figures for the tolerance are flat timing's on the final
layout, which has not run on this build.

Not run on the ninth release run: the top's detailed route (it was stopped), final stage and ECO, the
top's sign-off, flat timing, the own checks, the gate-level simulations of ``make signoff``, ``make
handoff`` and ``signoff run --release`` at either level. A later run goes on from the top's global route,
whose stamp holds the key of the committed files.

The ECO's route on a copy of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every top ECO's incremental route has stopped on DRT-1231. With the partition's routed database of this
run, copied to ``/var/cache/exp15/lbank``, the ECO of ``flow/common/eco.tcl`` (4 threads, the partition's
margins: 22 cells new or resized, 117 beside them, 231 nets rerouted) stops the same way, so each way of
routing it was tried there:

.. list-table::
   :header-rows: 1

   * - route of the same repair
     - result
   * - incremental, in the repairing session (reach of two sites and a row)
     - 997 violations after the first iteration, then DRT-1231 at 80% of the second, on
       ``u_payload.g_entry[5].entry_word[29]``'s SI pin, a neighbour of a changed cell whose nets were
       all rerouted (as on partition route 8's ECO)
   * - the same with ``-min_access_points 3``
     - the same first iteration and the same stop
   * - incremental in a fresh session on the repaired database
     - the same first iteration, past the second (155 violations), then the same stop in the third
   * - every signal wire of the repaired database routed again in a fresh session
     - clean, 38 min 51 s (17,011 nets); again clean with the committed script, which then ran to its
       end and the final report
   * - incremental, in the repairing session, reach of 5 um (2,864 cells beside, 3,875 nets)
     - clean, 7,458 violations after the first iteration and 688 after the second; again clean with the
       committed script, which then ran to its end and the final report

The stopped pin has one access point, as at the top. A fresh session only delays the stop, so it comes
from the wires kept around a rerouted pin rather than from the session. The ECO stage now reroutes the
nets of every cell within 5 um of a changed cell, and after a stop routes every wire of the repaired
database rather than repairing a second time. At the top the stopped pins lay 2 to 5 um from the nearest
new cell; whether 5 um is enough there is shown only by the top's next ECO.

Eighth release run
------------------

The eighth release run is the run of record of both levels. It runs under a clean clone of ae631e4
(``/work/rel11``) over the seventh release run's build folder (``/var/cache/gcu-rel9``). ae631e4 adds the
top's ECO stage to the database of record (``GCU_FINAL_VARIANT`` = ``eco``) and changes only the ECO's
files, so the stage keys kept every stage up to the top's final one: the partition is partition route 8
rebuilt and the top's routed database is the seventh run's. ``make signoff JOBS=8`` with sign-off's
``--record`` began at 04:16 and ran the ECO stage (top ECO 7 in ``gcu_trial.rst``). Its incremental
route stopped on DRT-1231, and the stage went on to repair in a fresh session and route every wire
again. At 04:39 the orchestrating make was stopped by hand, since it runs its steps one after another
and the full route would have left no time for them; the route went on. The remaining steps ran by
hand with the same commands (``/var/cache/rel11_rest.sh``): the partition's sign-off beside the route
(3 jobs), then the ECO stage's last steps and its stamp, and the top's sign-off from 08:27 at ceaba27,
which changes only records and ``signoff/pending``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off (recorded)
     - what is open
   * - ``lbank``
     - SIGNOFF OPEN: 27 passed, goals open; every figure as in the seventh run (setup +56.8 ps at SS,
       hold +2.8 ps at FF)
     - die area 13,409 um2 against 11,300 (utilization 34.1% against 51 to 55%), three attempts recorded
       in ``lbank_53.rst``
   * - ``gcu``
     - not ended when the session ended: 23 checks had passed (setup, hold, electrical, IR drop, routing, DRC, LVS, RTL comparison, gate-level tests, power, mutants and the rest), slack had failed only on the pending row for hold, and the clocks and constraint checks were still running
     - die area 172,237 um2 against 156,000, the partition's open goal

The top's recorded run failed its slack check only on the pending row for hold, which had nothing left to
cover: hold passes at every corner and mode after the ECO's full route. The row was kept because the
flow's own extraction read only +0.7 ps after that route; f224b17 takes it out. A new recorded sign-off
run of the top, which would show whether it ends on its die area goal alone, has not been run.


The top's ECO
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - minimum input delays of the L2 fill inputs set again from the tree stage's SDC (R38)
     - 524 inputs, ``l2fill_beat`` hold slack 15.2 to 55.2 ps in the ECO's timing
   * - delay buffers at clock gates with early port registers (R39)
     - 2 buffers at each of ``u_icg_split3``, ``split5`` and ``split21``; their 82 registers from -74.3 to
       -21.5 ps of the mean at SS (flow's extraction)
   * - setup and hold repair at sign-off's uncertainty, 10 ps margins
     - no setup repair; 142 hold buffers on 106 endpoints (worst -17.2 ps before)
   * - incremental route
     - DRT-1231 on ``u_return/buffer[41]``'s D pin at 10% of the first iteration
   * - full route
     - 95,389 nets, clean after 12 iterations, 3 h 31 min on 11 threads, peak 34.3 GB
   * - the flow's final report
     - setup +39.7 ps, hold +0.7 ps; the copies' registers 14.2 to 20.8 ps before the mean, every
       port register within 55.6 ps (-55.6 to +55.1 ps on the flow's extraction)

Top figures
~~~~~~~~~~~

From the recorded sign-off run (``build/signoff/gcu``), against the seventh run's:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - eighth release run (run of record)
     - seventh release run
   * - setup, SS / TT / FF
     - 0
     - +46.5 / +142.4 / +193.8 ps (``p1_copy[7][3]`` to a queue mirror's ``filled[6]`` at SS)
     - +23.4 / +131.5 / +184.2 ps
   * - output setup at SS
     - 0
     - +38.8 ps (``scan_out[12]``)
     - +38.1 ps
   * - hold, SS / TT / FF
     - 0
     - +3.3 (``scan_in[21]`` into ``u_bank5``) / +14.5 / +4.0 ps, both modes
     - **-8.4** (func), **-6.8** (shift) / +1.2 / +1.4 ps
   * - port skew, clk, SS / TT / FF
     - 55.6 ps
     - not read by sign-off (its clocks check had not ended); on the flow's extraction every port register lies within 55.6 ps of the mean at SS, the copies 14.2 to 20.8 ps before it
     - **66.3** / 43.0 / 38.9 ps
   * - IR drop, VDD / VSS
     - 2.5%
     - 1.48% / 1.70%
     - 1.48% / 1.70%
   * - routing, DRC, LVS, RTL comparison, gate-level tests
     - clean
     - routing, DRC and LVS clean, RTL comparison and 24 of 24 gate-level tests pass
     - clean, 24 of 24
   * - power at TT, ``+test=ustride``
     - recorded
     - passes; the figure is written at the end of the run, which had not ended
     - 236.9 mW

Not run on the eighth release run: flat timing, the own checks, the gate-level simulations of ``make
signoff``, ``make handoff`` and ``signoff run --release`` at either level. They were started after the
top's sign-off and stopped when the session ended, so their figures in the README are the seventh
run's, on the same layout without the top's ECO (148 cells).


Seventh release run
-------------------

The seventh release run was the run of record of both levels until the eighth, which keeps its build. It is ``make signoff JOBS=8`` with
sign-off's ``--record`` from a clean clone over its own build folder (``/var/cache/gcu-rel9``), then
``signoff run --release`` at both levels. The build folder was started from a clean clone of 29c0caf,
which was brought to 23c4949 before the partition's views stage and ran the top to global route. A
fresh clone of 542307e over the same folder then kept every stage up to global route and ran the top's
detailed route and final stage. Before the sign-off steps it was brought to 05f7072, and before the
top's release run to ca89f5b. None of the later commits changes a stage key. 05f7072 adds the stall
test's lane rotation check to the top bench and stops flat timing from running the two sign-off runs
again. ca89f5b updates ``signoff/pending`` from this run. The release commit is ca89f5b.

Release 1.0 has not been made, because the top misses hold by 8.4 ps and port skew by 10.8 ps at SS.
Neither is a fault of the sign-off command, and neither is a target that three attempts have missed.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (recorded)
     - ``signoff run --release``
     - what is open
   * - ``lbank``
     - SIGNOFF OPEN: 27 passed, goals open
     - SIGNOFF FAIL: 28 passed, goals failed (an open item fails a release)
     - die area 13,409 um2 against 11,300 (utilization 34.1% against 51 to 55%), three attempts recorded
       in ``lbank_53.rst``
   * - ``gcu``
     - SIGNOFF FAIL: 24 passed, failed slack, clocks and ir, open levels and goals
     - SIGNOFF FAIL: 26 passed, failed slack, clocks, levels and goals; the record check passes (35 of
       35 figures within 2% of ``runs/signoff.csv``)
     - hold at SS, port skew at SS, die area 172,237 um2 against 156,000, the partition's open goal

In the recorded run the top's ``ir`` check and two of its ``clocks`` items failed only because their
pending rows had nothing left to cover (IR drop, clock slew and port skew at TT now pass). ca89f5b takes
those rows out.

Build
~~~~~

The partition was rebuilt from synthesis at 29c0caf. Its ``6_final.def`` and ``6_final.v`` are byte for
byte those of partition route 8, and its views come from the views script of 23c4949, which measures
each output's late and early arcs at the port (R37). The top ran from synthesis on those views:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - worst setup with the stage margin added back
   * - synthesis
     - 18:34
     -
   * - placement
     - 19:05
     - +31.9 ps
   * - clock tree
     - 19:50
     - -81.9 ps (a copy of the fill data gate's enable), 195 endpoints below zero
   * - global route
     - 21:09
     - -15.5 ps, 3 endpoints below zero, no overflow, 1,182 hold buffers
   * - detailed route
     - 00:14
     - 2 h 30 min on 11 threads, peak 29.4 GB; 49,406 violations after the first iteration, 461 after the
       fourth, 0 after the twelfth (top route 9: 0 after the eleventh)
   * - final
     - 00:23
     - the flow's report: setup +21.0 ps

Top figures
~~~~~~~~~~~

From the recorded sign-off run (``build/signoff/gcu``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run of record
     - top route 9
   * - setup, SS / TT / FF
     - 0
     - +23.4 / +131.5 / +184.2 ps
     - -11.75 ps at SS
   * - hold, SS / TT / FF
     - 0
     - **-8.4** (func), **-6.8** (shift) / +1.2 / +1.4 ps
     - -1.34 ps at FF
   * - clock slew at TT
     - 60 ps
     - 57.6 ps (``u_core/u_coalesce/g_table[3].bank[0]``)
     - 93.8 ps
   * - port skew, clk, SS / TT / FF
     - 55.6 ps
     - **66.3** / 43.0 / 38.9 ps
     - 73.0 ps at SS
   * - IR drop, VDD / VSS
     - 2.5%
     - 1.48% / 1.70%
     - 12.25% / 9.90%
   * - worst slew, capacitance
     - 320 ps, 23.04 fF
     - 273.1 ps (``u_bank3/fill_data[114]``), 12.4 fF
     -
   * - routing, DRC, LVS, RTL comparison
     - clean
     - clean (DRC on 347 of 1,734 windows), 24 of 24 gate-level tests
     - clean
   * - power at TT, ``+test=ustride``
     - recorded
     - 236.9 mW (the partitions at 25.97 mW each)
     - 236.6 mW
   * - cells
     - 1.5 x 93,000
     - 63,793 (70,868 synthesized)
     -
   * - die area
     - 156,000 um2
     - **172,237 um2**
     - same

Hold misses on three endpoints in each mode at SS. Two are ``scan_in[23]`` and ``scan_in[22]``, each
wired through one buffer to a scan input of ``u_bank5`` (``wire10356``, -8.4 and -8.3 ps). The third is
``u_issue/gather_context[0].base_q[44]`` to ``u_core/u_l2req/g_entry[1].line[2]`` (-1.5 ps). The scan
inputs' budget gives them a minimum delay of 0 against the registers' mean arrival (551.8 ps on this
path), and the partition's view asks 305.9 ps of hold after its clock pin (347.2 ps). The flow's global
route read +3.3 ps of worst hold on estimated parasitics with its 10 ps margin, so the estimate was 20 ps
optimistic on these nets. They are the ECO's work.

Port skew misses at SS only. The earliest port register is ``u_core/u_fill/p1_copy[6][5]`` at 526.9 ps
against the mean 593.2 ps, one of the fill register's copies for each bank (R36), which take
``l2fill_id`` and were first built in this run's tree; 82 of 2,371 port registers are over. The
free-running registers' leaf of R25, which failed on top route 9, now passes (the worst clock slew is
57.6 ps at TT). Why the tree clocks the copies early has not been read yet.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on both final netlists with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup / hold
     - top on the views
     - partition pins
   * - func, SS
     - +23.4 / -10.4 ps
     - +25.2 / -7.0 ps
     - 19,952 figures within 10 ps (setup at most -8.5 ps apart, hold +7.1 ps)
   * - func, FF
     - +184.2 / +1.4 ps
     - +185.8 / +1.4 ps
     - 19,952 figures within 10 ps (setup +8.2 ps, hold +3.6 ps)
   * - shift, SS
     - +4,760.8 / -8.8 ps
     -
     -
   * - shift, FF
     - +4,841.2 / +1.4 ps
     -
     -

This is the first run in the flow in which the views' figures at the partition pins agree with flat
timing within the stated 10 ps, at both corners (R37). Flat hold at SS is 2 to 3 ps worse than the
views', on the same scan input paths.

Own checks
~~~~~~~~~~

``checks-physical`` and ``checks-reports`` on the final databases and the recorded sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - partition
     - top
   * - utilization
     - 51 to 55%
     - **34.1%** (fails, listed)
     -
   * - channels
     - 12 um
     -
     - 10.15 um
   * - SLVT share of area
     - 32%
     - 23.8%
     - 16.3%
   * - clock-gated flops
     - 90%
     - 100.0%
     - 99.8%
   * - pre-route layer capacitance against extraction
     - 5%
     - worst -1.9% (M6)
     - worst -2.2% (M3)
   * - idle power against full load
     - 15%
     - 3.9% (``+test=idle +seed=4``)
     - 3.2% (1.370 of 43.289 mW, ``+test=ustride +seed=1``)
   * - summed IR drop
     - 3%
     -
     - 2.04% on VSS at ``u_bank1`` (top 11.92 mV, partition 2.38 mV)
   * - stage margins (synthesis, placement, tree, global route)
     - margin at least the loss
     - losses 105.8, 54.7, 44.4, 23.4 ps against 295, 110, 145, 30 ps
     - **losses 313.7, 183.4, 110.0, 56.9 ps** against 260, 75, 75, 50 ps

The top's stage margins fail at every stage. The synthesis loss is at a fill register copy's input
(``u_core/u_fill/p1_copy[6][3]``, 378.5 ps at synthesis, 64.8 ps at sign-off), a register that did not
exist when the margins were set. The later losses are at scan outputs in the functional mode
(``scan_out[40]``: 235.0 ps at placement, 51.6 ps at sign-off; ``scan_out[12]`` at global route). What
the losses are made of has not been read for this run; the margins were set from top route 9, and the check passed there except at
synthesis.

The gate-level simulations of ``make signoff`` pass. Scan shift on the final netlists: the partition's
4 chains (2,091 flops, 1,143 cycles of 10 ns) and the top's 44 chains (12,698 flops with the
partitions', 2,215 cycles), none failed. Four-state simulation on the synthesized netlists of both levels
(568 clock gate edges in the partition, 16,073 at the top; at the top a transfer of 8 register-file
writes with all 8 lanes enabled and 2 AXI responses), both pass. Run by hand after ``make signoff``, which simulates only the synthesized
netlists, the final netlists of both levels also pass (``make xprop-sim`` with ``XPROP_*_NETLIST`` set
to ``6_final.v``; 568 and 28,244 clock gate edges).

``make signoff`` ended with ``signoff: failed: signoff-gcu checks-physical checks-reports``, the top's
sign-off, the partition's utilization and the top's stage margins.

Hand-off
~~~~~~~~

``make handoff`` wrote 30 files in ``build/handoff`` (GDS, LEF, netlist, Liberty and SPEF per corner
and SDC per mode and corner for both levels) with their manifest, committed as
``release_manifest.rst``.

Not run
~~~~~~~

- The top's ECO stage: hold at SS needs it, and it was not run, since after a DRT-1231 stop it routes
  every wire again (about three hours) and the session ended first.
- DRC ran on 347 of the top's 1,734 windows and 36 of the partition's 144, as sign-off draws them.
- Why the tree clocks the fill register's copies early, and what the top's stage losses are made of,
  has not been read.
- The release run of the partition was made at 542307e, before the later commits, which change nothing
  that the partition's sign-off reads but the top's bench and ``signoff/pending`` rows of the top.
- The first top release run, started beside the recorded top sign-off, was killed for lack of memory
  (two top sign-off runs at 8 and 6 jobs with their DRC workers) and was run again alone afterwards.
