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
   * - top detailed route, first attempt
     - not ended
     - started 19:50; stopped by hand at 21:00, 40% into its second iteration, when the partition trials beside it left 1 GB of memory free (it could not have ended before the work stopped)
   * - top detailed route (next session, clone of 3c81b32)
     - 01:00
     - clean after its iterations (38,299 violations after the first, 10,137 after the second, 8,594
       after the third, 0 at the end), 3 h 15 min on 11 threads, peak 29.9 GB
   * - top final stage
     - 01:07
     - the flow's final report at the flow's uncertainty: setup +21.4 ps, hold -25.3 ps (the global
       route stage's second minimum delay on the L2 fill inputs, R38)
   * - top ECO (top ECO 8)
     - not ended
     - started 01:07, stopped by hand at 03:29 in the third iteration of its route; below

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

These are estimates before routing.

Second session of the ninth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 3c81b32 (``/work/rel13``) over the same build folder kept every stage up to the top's
global route by key, since the later commits change only records, and ran ``make top-final`` (detailed
route and final stage, rows above) and then ``make top-eco``. Beside the route, ``make xprop-sim`` on the
synthesized netlists of both levels and ``make scan-sim-lbank`` on the partition's final netlist passed:
the partition's four chains of 2,091 flops shift in 1,143 cycles; the top's four-state run made 8
register-file writes with 8 lanes enabled and checked 16,073 clock gate edges, the partition's 568.

Top ECO 8
^^^^^^^^^

The ECO stage of the committed files (15 ps hold margin, 5 um reach, 14 threads) on the routed top:

.. code-block:: text

   eco inputs: l2fill_beat hold slack 14.6 -> 54.6 ps
   eco inputs: 524 minimum input delays set again from .../base/4_cts.sdc
   port_skew: 12643 registers on clk, mean 633.3 ps at the slow corner, 2475 registers on port paths
   port_skew: u_core/u_fill/u_data_gate/u_icg_split21, 10 registers (10 on port paths) from -74.0 to -21.2 ps, 2 buffers (BUFx4_ASAP7_75t_L)
   port_skew: u_core/u_fill/u_data_gate/u_icg_split3, 36 registers (36 on port paths) from -72.9 to -22.0 ps, 2 buffers (BUFx4_ASAP7_75t_L)
   port_skew: u_core/u_fill/u_data_gate/u_icg_split5, 36 registers (36 on port paths) from -75.2 to -24.1 ps, 2 buffers (BUFx4_ASAP7_75t_L)
   worst slack max 28.99
   worst slack min -16.89
   [INFO RSZ-0046] Found 2089 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2145 hold buffers.
   eco: 2151 cells new or resized, 0 changed or removed
   eco: 80687 cells beside a changed cell
   eco: 4159 nets changed, wires of 82174 nets destroyed (incremental)

The delay buffers at the three fill data gate copies came out as on the eighth run. The hold repair
did not: the eighth run's ECO, at a 10 ps margin and without the pin skew, repaired 106 endpoints with
142 buffers. A timing session on the same database with the ECO's constraints, which writes nothing
(``/var/cache/exp16/holddist.tcl``), counted the hold endpoints under 15 ps by corner and kind:

.. list-table::
   :header-rows: 1

   * - corner
     - below 0 ps
     - 0 to 10 ps
     - 10 to 15 ps
   * - FF
     - 5, all ``scan_en`` into ``clk_ctl`` registers' scan enables
     - 84, of them 50 scan inputs between ``clk`` flops
     - 1,956, of them 1,746 scan inputs between ``clk`` flops, 147 other ``clk`` paths, 40 into
       partitions and 11 ``scan_en`` paths
   * - SS
     - 27: 25 ``scan_en`` into ``clk_ctl`` registers, and ``scan_in[22]`` and ``scan_in[23]`` into ``u_bank5``
     - 34, of them 33 ``scan_en`` paths
     - 1 into a partition

Most of the repair is scan input hops that the global route stage's repair left 10 to 15 ps above zero
at FF on the flow's extraction. The ``scan_en`` paths into ``clk_ctl`` registers are timed in ``func``
with ``scan_en`` left free, as the flow does for every stage (``flow/gcu/floorplan.tcl``), so they take
the 38 ps hold uncertainty between the clocks; sign-off holds ``scan_en`` low in ``func``. The 2,151
cells are spread over the whole top, and their 5 um neighbourhoods hold 80,687 cells, so the
incremental route destroyed the wires of 82,174 nets, nearly a full route. Its first two iterations
ended with 41,631 and 6,117 violations (the flow's own route: 38,299 and 10,137), with no DRT-1231 stop.
At 03:29, 2 h 0 min into the route and early in its third iteration, the stage was stopped by hand
(the make and every process under it at once, so that its fallback did not start), since it could not
end before the work did and the CI run of the records needed the cores. It left no stamp; the
repaired database ``6_0_eco_routable.odb`` stays in the build folder.

Sign-off of the routed top before the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To see how sign-off reads the layout that the ECO repairs, ``signoff run signoff/gcu.toml -D
variant=base --only slack,clocks -j 3 --out build/signoff/gcu-base`` ran beside the ECO's route. With
``--only`` it is no sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold (``func``; ``shift`` the same within 0.3 ps)
   * - SS
     - +22.8 ps
     - -12.2 ps, ``scan_in[23]`` and -8.9 ps ``scan_in[22]`` into ``u_bank5``, 2 endpoints; next +0.3 ps, a
       scan input hop from ``u_issue`` into ``u_core/u_l2req``
   * - TT
     - +132.1 ps
     - +2.6 ps
   * - FF
     - +185.2 ps
     - +0.4 ps, a scan input hop inside ``u_issue``; the five worst within 4.2 ps

The same timing session as above, asked for these eight endpoints (``/var/cache/exp16/pinslack.tcl``),
reads them on the flow's extraction within 1.1 ps of sign-off: at FF +0.45, +2.28, +4.16, +3.94 and
+4.09 ps for sign-off's five worst (+0.4, +2.3, +4.2, +3.9 and +4.1 ps), at SS -11.16 and -7.88 ps
for the two ``u_bank5`` scan inputs (-12.2 and -8.9 ps) and +0.28 ps for the hop into ``u_l2req``
(+0.3 ps). On this layout, then, the ECO's timing reads hold as sign-off does, to within about 1 ps
and on the better side at SS; top route 6 had read 8.4 ps apart. The 15 ps margin is what makes the
repair reach the 1,956 endpoints between 10 and 15 ps at FF (at FF, by 1 ps bins from 8 ps: 15, 44, 102,
236, 315, 528 and 775 endpoints, ``/var/cache/exp16/holdbins.tcl``); a 10 ps margin would have taken
at most 150 endpoints (89 under 10 ps at FF, 61 at SS).

Flat timing's script on the same layout, with these parasitics (``/var/cache/exp16/flatbase/run.sh``:
the top's netlist with the partition's views, then with the partitions' netlists and their sign-off
parasitics) gives the crossings between the two clocks' trees, with the 30 ps of pin skew modelled in
``func``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - flat setup and hold (views level)
     - ``clk`` to ``clk_ctl``: setup, hold
     - ``clk_ctl`` to ``clk``: setup, hold
   * - ``func`` SS
     - +22.8 ps, **-14.2 ps** (+23.2 ps, -8.1 ps); fails
     - +287.8 ps, +48.9 ps
     - +409.8 ps, +147.2 ps
   * - ``func`` FF
     - +185.2 ps, +0.4 ps (+186.2 ps, +0.4 ps)
     - +367.3 ps, +23.7 ps
     - +735.1 ps, +24.1 ps
   * - ``shift`` SS
     - +4,762.4 ps, **-14.4 ps** (+4,762.4 ps, -12.3 ps); fails
     - +4,762.4 ps, +78.9 ps
     - +9,328.8 ps, +177.2 ps
   * - ``shift`` FF
     - +4,842.0 ps, +0.4 ps (+4,842.0 ps, +0.4 ps)
     - +4,842.0 ps, +53.7 ps
     - +9,654.1 ps, +54.1 ps

The crossings read the same at both levels. Flat hold at SS is 2.0 ps worse than sign-off's on the
same ``u_bank5`` scan input in both modes (-14.2 against -12.2 ps in ``func``, -14.4 against -12.4 ps in
``shift``), as on the seventh run, and the script fails on both. Its views level reads hold at SS in
``func`` 4.1 ps better than sign-off, which also times the partitions by their views (-8.1 against
-12.2 ps), while in ``shift`` the two agree within 0.1 ps; the cause has not been looked into. In
``func`` the crossings keep +23.7 ps (``clk`` to ``clk_ctl``) and +24.1 ps (``clk_ctl`` to ``clk``) of
hold at FF beyond the 30 ps of pin skew, and over 287 ps of setup at SS. In ``shift``, with
no skew modelled, the same links keep +53.7 and +54.1 ps of hold at FF. These are figures of the layout
before the ECO, which adds hold buffers and reroutes most nets; the figures of the database of record
have not been measured.

Not run in the second session: the end of the top's ECO, the top's recorded sign-off, flat timing on
the database of record, ``make checks-reports``, the top's scan shift simulation, ``make handoff`` and
``signoff run --release`` at either level. ``make checks-physical`` ran on the partition's database and
the routed top before the ECO (``build/checks-physical-base``): every run passes but the partition's
utilization, which misses as before (34.1% against 51 to 55%); channels 10.15 um, SLVT share 23.8% of
area and 27.8% of cells in the partition, 16.3% and 20.8% at the top, clock-gated flops 100.0% and
99.8%, pre-route layer capacitance worst -1.9% (M6) and -2.3% (M3).

Third session of the ninth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 23b72bb (``/work/rel14``) over the same build folder kept every stage up to the top's
final one by key and ran ``make top-eco`` alone (04:07 to 08:50). Its repair was the second session's,
cell for cell: the six clock delay buffers, 2,145 hold buffers on 2,089 endpoints, 2,151 cells new or
resized, 82,174 nets rerouted. Then, on that database of record, the top's sign-off was recorded
(``signoff run -j 12 --record``, ``build/signoff/gcu``), and beside it flat timing (started once the
sign-off's parasitics were written), ``make checks-physical``, ``make scan-sim-gcu`` and ``make
xprop-sim`` on the final netlists.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - top ECO 8's route
     - clean, with no DRT-1231 stop: 41,631, 6,117, 4,047, 524 and 133 violations after the first five
       iterations, 61 and 53 after the next, one from the stubborn tiles' first pass, 0 after the
       sixteenth; 3 h 59 min on 14 threads, peak 41.6 GB
   * - the flow's final report
     - setup +30.0 ps, hold +7.9 ps (the flow's extraction, every corner)
   * - sign-off's timing (``build/signoff/gcu/timing``)
     - setup +27.6 ps at SS (``rst`` to ``l2fill_ready``), +122.5 ps at TT, +175.9 ps at FF; hold
       +21.7 ps at SS (``scan_in[21]`` into ``u_bank5``), +19.2 ps at TT, +10.2 ps at FF (``u_fill``'s
       ``fill_data[162]`` to ``fill_data[171]``); ``shift`` within 0.3 ps of ``func`` on hold
   * - ``make checks-physical``
     - every run passes but the partition's utilization (34.1%, the known miss); at the top SLVT 16.1%
       of area and 20.3% of cells, clock-gated flops 99.8%, layer capacitance worst -2.2% (M3) over
       95,188 nets; channels 10.15 um
   * - ``make scan-sim-gcu``
     - 44 chains shift in 2,215 cycles, none fails
   * - ``make xprop-sim`` on both final netlists
     - pass: 8 register-file writes with 8 lanes enabled, 28,244 clock gate edges at the top

The top's recorded sign-off ended SIGNOFF FAIL (26 passed; failed: clocks; open: levels, goals). Its
only failing items are clock slew at TT in both modes: 60.567 ps against 60 ps on three of 12,702 clock
pins, the worst ``u_core/u_coalesce/g_table[3].bank[0]``. Port skew at SS is 53.7 ps (57 ``clk_ctl``
port registers within 17.5 ps), IR drop 1.48% (VDD) and 1.70% (VSS), power 237.0 mW at TT, worst data
slew 276.3 ps at SS; routing, DRC (the sampled windows), LVS, the RTL comparison, the 24 gate-level tests
and the mutants pass. ``make checks-reports`` passes idle power (top 3.2%) and the summed IR drop
(2.04%) and fails the top's stage margins at synthesis, placement, tree and global route. ``make
handoff`` wrote its 30 files (``release_manifest.rst``).

Flat timing (``make flat-timing``, sign-off's parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - flat setup, hold (views level)
     - views against flat at the partition pins
   * - ``func`` SS
     - +27.6 ps, +19.5 ps (+27.7 ps, +21.3 ps)
     - all 19,952 within 10 ps (setup at most 8.5 ps apart, hold 7.1 ps)
   * - ``func`` FF
     - +175.9 ps, +2.8 ps (+176.6 ps, +10.2 ps)
     - all 19,952 within 10 ps (setup 8.3 ps, hold 3.5 ps)
   * - ``shift`` SS
     - +4,758.8 ps, +19.5 ps (+4,758.8 ps, +21.5 ps)
     - **8 of 19,888 differ by more than 10 ps**: hold at the eight ``gnt_valid`` pins, the views
       23.3 to 33.7 ps lower than flat; 64 ``gnt_ram`` figures are timed by the views only
   * - ``shift`` FF
     - +4,839.4 ps, +2.8 ps (+4,839.4 ps, +10.2 ps)
     - **16 of 19,888 differ**: setup and hold at the eight ``gnt_valid`` pins, the views 26.6 to
       28.2 ps (setup) and 31.4 to 42.8 ps (hold) lower than flat; 64 ``gnt_ram`` figures as at SS

Flat setup and hold are at least zero in both modes at both corners. The worst flat hold at FF,
+2.8 ps, is the partition's own (``u_sram.u_ram2/wd_in[61]`` in each copy, +2.79 ps as in its sign-off);
at SS it is +19.5 ps on a ``u_bank5`` payload register. ``make flat-timing`` fails on the comparison in
``shift``. The partition's views are written from its functional constraints only, and in ``func``
flat timing reads the same hold at these pins (``u_bank0``: views 170.0 ps, flat 170.8 ps at SS). In
``shift`` the view keeps 170.0 ps and flat timing reads 203.7 ps. ``gnt_valid`` drives the enable of
the grant unit's clock gate (``rtl/lbank_grant.sv``), which ``shift`` opens with ``scan_en`` held high,
so the difference most likely comes from arcs that the view keeps and ``shift`` disables; the paths
have not been traced. Every differing figure is on the views' lower side, so timing the top on the
views is the safer reading there. The miss stands: the
target compares views that model ``func`` only against flat timing in ``shift``, and the fix (views
for ``shift``, or a comparison that leaves out the arcs that ``shift`` disables) has not been made.

The crossings between the two clocks' trees, with the 30 ps of pin skew modelled in ``func`` and none
in ``shift``, read the same at both levels:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - ``clk`` to ``clk_ctl``: setup, hold
     - ``clk_ctl`` to ``clk``: setup, hold
   * - ``func`` SS
     - +284.2 ps, +54.6 ps
     - +413.9 ps, +146.5 ps
   * - ``func`` FF
     - +364.7 ps, +26.2 ps
     - +738.5 ps, +18.4 ps
   * - ``shift`` SS
     - +4,758.8 ps, +84.6 ps
     - +9,332.9 ps, +176.5 ps
   * - ``shift`` FF
     - +4,839.4 ps, +56.2 ps
     - +9,657.5 ps, +48.4 ps

Hold of the ``clk`` to ``clk_ctl`` paths bounds how late ``clk_ctl`` may come, and hold of the
``clk_ctl`` to ``clk`` paths how early. Beyond the 30 ps modelled, ``func`` keeps 26.2 and 18.4 ps at
FF, so the block tolerates ``clk_ctl`` up to 56.2 ps late and 48.4 ps early against ``clk`` at its pins;
setup allows far more (``clk_ctl`` 314.2 ps early and 443.9 ps late at SS). The ``shift`` figures, with no
skew modelled, agree (56.2 and 48.4 ps at FF).

Fourth session of the ninth run: the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third session's top sign-off failed only on clock slew at TT: 60.567 ps against 60 ps at three
registers of ``g_table[3]`` in the coalescer, in both modes. Their leaf,
``clkbuf_2_1__f_u_core/u_coalesce/g_table[3].entry_clk``, is a BUFx8 LVT buffer at (333.9, 171.7) um
that drives six slot flops about 30 um away, the three bank flops about 55 um away and a dummy load. Its
output slew is 25.0 ps and the wire's RC takes it to 60.6 ps at the bank flops, 67.1 ps at SS. The ECO
sizes a clock driver up only for a register over 75 ps at SS and measures before its own route; on the
routed top before the ECO the same pin read 56.9 ps at TT. The flow's extraction of the ECO's layout
(``6_final.spef``) gave the same slews as sign-off's own at TT at the three pins (60.567, 60.534 and
60.284 ps).

A case went into the project's tests first (``tests/cases/clock_slew``, 94121c8): a BUFx4 buffer
driving eight flops 40 um away, 62.6 ps at TT and 71.9 ps at SS. Judged by the flow's rule as it stood
(75 ps at SS) it passed, and ``make clock-slew-selftest`` failed on it. The gate at 60 ps at TT
(24fa1e5) fails it (5 of 8 flops over), and the selftest passes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make top-clock`` at 24fa1e5: plan (BUFx8 L to BUFx16f L, 55.1 ps at TT), ECO script with the
       resize as its edit, 781 nets rerouted around the buffer
     - stopped on DRT-1231 at ``u_return/buffer[3130]``'s D pin, 6 min into the router's first
       iteration; that flop is about 90 um from the buffer and its nets kept their wires
   * - the same at a resumed session (the nets of 361 more cells around that flop destroyed)
     - stopped on DRT-1231 at ``u_return/buffer[1762]``'s SE pin; stopped by hand in the second resume.
       The router read 998,270 guides, the whole top's, so each route reroutes the top (the ECO's took
       3 h 59 min)
   * - ``make top-clock`` at 6be862f (16:33 to 16:54): plan of threshold voltage swaps
     - one driver, BUFx8 L to SL, 58.86 ps at TT on the ECO's extraction (BUFx10 L would give 58.2,
       BUFx12f L 56.3 ps, each with a route)
   * - swap, final report, GDS
     - the swap checked the new cell's size and pin shapes against the old; the flow's final report
       setup +30.0 ps, hold +7.9 ps, as after the ECO
   * - the stage's gate (``build/clock-slew``)
     - 58.86 ps at ``u_core/u_coalesce/g_table[3].bank[0]``, 12,702 register clock pins, both modes
   * - ``make clock-slew`` on both levels
     - partition 29.89 ps (2,092 pins), top 58.86 ps, both modes; the partition's figure equals its
       sign-off's
   * - the top's sign-off, recorded (``signoff run -j 12 --record``, 16:54 to 18:35)
     - SIGNOFF OPEN: 27 passed; open: levels (the partition is OPEN), goals (die area)

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO (third session)
     - after the clock stage
   * - clock slew at TT, both modes
     - **60.567 ps**, 3 of 12,702 pins over
     - 58.862 ps, none over
   * - setup at SS, TT, FF (``func``)
     - +27.6, +122.5, +175.9 ps
     - +23.5, +122.5, +176.8 ps
   * - hold at SS, TT, FF (``func``)
     - +21.7, +19.2, +10.2 ps
     - +21.8, +17.0, +10.2 ps
   * - port skew at SS (``clk``)
     - 53.7 ps
     - 53.7 ps
   * - IR drop, power
     - 1.48% / 1.70%, 237.0 mW
     - 1.48% / 1.70%, 237.0 mW

The worst setup at SS is on the same path as before, ``rst`` to ``l2fill_ready``, now 4.1 ps lower.
The path does not pass the swapped leaf, and the cause has not been traced. Hold at TT moved to
``axi_wstrb[2]`` into ``u_regs/w_full`` in ``func``.

Flat timing on this layout (``make flat-timing``, sign-off's new parasitics): flat setup and hold at
SS +23.5 and +19.5 ps in ``func``, +4,758.8 and +19.5 ps in ``shift``; at FF +176.8 and +2.8 ps in
``func``, +4,839.4 and +2.8 ps in ``shift``. The views agree with flat timing within 10 ps at all 19,952
pin figures in ``func`` (at most 8.5 ps apart). In ``shift`` 8 (SS) and 16 (FF) of 19,888 figures
differ by more, at the eight ``gnt_valid`` pins, as before (views 23.3 to 42.8 ps lower), so the target
fails there. The crossings read as in the third session (``func`` FF hold +26.2 and +18.4 ps).

The own checks on this layout: ``make checks-physical`` passes but the partition's utilization (34.1%),
with the top's figures unchanged (SLVT 16.1% of area and 20.3% of cells, 18,771 of 92,546); ``make
scan-sim-gcu`` shifts 44 chains in 2,215 cycles with no failure; ``make xprop-sim-gcu`` on the final
netlist passes (28,244 clock gate edges); ``make checks-reports`` passes idle power (partition 3.9%,
top 3.2%) and the summed IR drop (2.043% on VSS at ``u_bank1``) and fails the top's stage margins at
synthesis, placement, tree and global route, as before; ``make handoff`` wrote its 30 files
(``release_manifest.rst``). The layout picture was not drawn again: the swap changes no shape that it
draws. A CI dry run of 6be862f (``.ci/run`` in a clean clone with an empty HOME) passed in 15 min 39 s,
beside the own checks and the hand-off.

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
