Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV, 33 ps of
uncertainty and the SRAM's typical-only view derated by 10%, with estimated parasitics before routing,
so every figure below is an estimate until extraction. Hold is at FF. Records of the runs are in the
files named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - trial 1
     - lbank
     - CTS
     - placed +50.5, CTS -284.6
     - CTS -30,088
     - n/a
     - not run
     - not run
     - 16,480
     - n/a
     - lbank_trial.rst
   * - trial 3
     - lbank
     - CTS
     - placed +48.8, CTS -69.2
     - CTS -857
     - -3.3
     - not run
     - not run
     - 21,749 after CTS
     - 60.6%
     - lbank_trial.rst
   * - trial 4
     - lbank
     - global route (stopped)
     - CTS +21.9
     - 0
     - +6.1 (FF)
     - 32,444 after 3 iterations
     - not run
     - 18,052
     - 54.3%
     - lbank_trial.rst
   * - trial 5
     - lbank
     - global route (stopped)
     - CTS +20.7
     - 0
     - +11.2 (FF, SRAM inputs)
     - 8,841 after 15 iterations
     - not run
     - 17,161
     - 52.8%
     - lbank_trial.rst
   * - trial 6
     - lbank
     - global route (125 tracks left)
     - CTS +11.3
     - 0
     - +14.8 (FF, SRAM inputs)
     - about 125
     - not run
     - 17,112
     - 43.0%
     - lbank_trial.rst
   * - top 1
     - gcu
     - detailed placement
     - -391.9
     - -401,137
     - not run
     - not run
     - not run
     - see record
     - see record
     - gcu_trial.rst
   * - top 2
     - gcu
     - detailed placement
     - +11.0 (-34.0 with margin)
     - 0 (-2,120 with margin)
     - not run
     - not run
     - not run
     - 81,554 placed
     - 24.0% outside partitions
     - gcu_trial.rst
   * - top 3
     - gcu
     - detailed placement
     - -3.5 with margin, met at 33 ps
     - -27.6 with margin
     - not run
     - not run
     - not run
     - 69,763 synthesized
     - see record
     - gcu_trial.rst
   * - route 1
     - lbank
     - GDS after one detailed-routing iteration
     - -154 (extracted)
     - see record
     - see record
     - 0
     - 31,965 router violations
     - see record
     - 37.2%
     - lbank_trial.rst
   * - probes g1 to g4, padding
     - lbank
     - global route, some detailed routing
     - n/a
     - n/a
     - n/a
     - 5,500 (53%) to 0 (46 um column)
     - g2: 16,416 after iteration 1
     - n/a
     - 37 to 51%
     - lbank_trial.rst
   * - route 2
     - lbank
     - GDS, full sign-off (build/signoff/lbank, recorded in signoff.csv)
     - -251.8 (sign-off, SS)
     - -7,895
     - +6.7 (FF)
     - 0
     - 0 router violations, DRC and LVS clean
     - 14,199 synthesized, 17,739 final
     - 33.5%
     - lbank_trial.rst
   * - ECO 1
     - lbank
     - ECO on route 2, GDS (not adopted)
     - -485.6 (flow extraction)
     - -18,937
     - +0.9
     - n/a
     - 0 router violations
     - about 18,000
     - n/a
     - lbank_trial.rst
   * - top route 1
     - gcu
     - global route; detailed routing stopped
     - CTS -56.3 at 33 ps (-86.3 with margin), GRT about -65 (-80.0 with margin)
     - CTS -1,199 with margin
     - +9.95 (CTS), +10.0 (GRT)
     - 0
     - 53,028, 17,996, 16,707 router violations after iterations 0 to 2; stopped, not converging
     - 69,763 synthesized, 93,335 at global route
     - 18.7% outside partitions
     - gcu_trial.rst
   * - top route 2
     - gcu
     - GDS, sign-off in both modes (build/signoff/gcu, DRC in build/signoff/gcu-drc), flat timing
     - -83.5 (sign-off, SS); -82.6 with 15 ps margin at global route
     - -35,940
     - -24.0 (FF)
     - 0
     - 5,429 router violations after five iterations (capped), 171 LVS shorts
     - 69,755 synthesized, 80,149 counted by the SLVT check in the final layout
     - n/a
     - gcu_trial.rst
   * - trial r18
     - lbank
     - global route; detailed routing stopped in iteration 1 (memory cap)
     - +15.2 (GRT)
     - 0
     - +10.0 (CTS)
     - 0
     - 2,189 router violations at 80% of iteration 1
     - 12,652 synthesized, 16,096 at global route
     - n/a
     - lbank_trial.rst
   * - route 3
     - lbank
     - GDS, sign-off (build/signoff/lbank-route3)
     - -14.5 (sign-off, SS)
     - -73.7
     - +8.1 (FF)
     - 0
     - 0 router violations
     - 12,652 synthesized
     - see record
     - lbank_trial.rst
   * - route 4
     - lbank
     - global route; detailed routing stopped
     - -21.2 with the 15 ps margin (GRT)
     - see record
     - n/a
     - 0
     - n/a
     - 12,652 synthesized
     - n/a
     - lbank_trial.rst
   * - route 5
     - lbank
     - GDS, sign-off PASS (build/signoff/lbank, recorded in signoff.csv)
     - +0.9 (sign-off, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 router violations, DRC and LVS clean
     - 12,652 synthesized, 16,597 final
     - 33.2%
     - lbank_trial.rst
   * - top route 3
     - gcu
     - GDS, sign-off in both modes (build/signoff/gcu), flat timing; ECO 1 stopped in routing
     - -74.5 (sign-off, SS; fill gate enable); -83.4 at global route, -40.0 after the fill gate step
     - -996
     - -12.3 (SS), -10.9 (FF)
     - 0
     - 0 router violations after twelve iterations; DRC (347 windows) and LVS clean
     - 69,959 synthesized, 79,103 counted by the SLVT check in the final layout
     - n/a
     - gcu_trial.rst
   * - route 6
     - lbank
     - GDS, sign-off (build/signoff/lbank6)
     - +40.6 (sign-off, SS); +3.8 at global route with the 50 ps margin
     - 0
     - +5.5 (FF)
     - 0
     - 0 router violations, DRC and LVS clean
     - 12,652 synthesized, 16,816 final
     - 34.0%
     - lbank_trial.rst
   * - route 7
     - lbank
     - GDS, sign-off (build/signoff/lbank7); gate-level scan test fails (R32)
     - +40.5 (sign-off, SS); +5.9 at global route with the 30 ps margin
     - 0
     - +8.3 (FF)
     - 0
     - 0 router violations, DRC and LVS clean
     - 12,652 synthesized, 16,769 final
     - 34.0%
     - lbank_trial.rst
   * - route 8
     - lbank
     - GDS, sign-off OPEN (build/signoff/lbank, recorded in signoff.csv); only the die area goal open
     - +56.8 (sign-off, SS); +34.5 at global route with the 30 ps margin
     - 0
     - +2.8 (FF)
     - 0
     - 0 router violations, DRC and LVS clean
     - 12,652 synthesized, 16,963 final
     - 34.1%
     - lbank_trial.rst
   * - top route 4
     - gcu
     - clock tree stage, stopped in setup repair
     - -93.1 placed (70 ps margin); -263.4 in the clock tree stage's repair (75 ps margin)
     - placed -673
     - n/a
     - not run
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top route 5
     - gcu
     - clock tree stage, stopped in setup repair
     - -62.2 placed (70 ps margin); -380.8 before the clock tree stage's repair, -345.3 when stopped (75 ps margin)
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top route 6
     - gcu
     - GDS; sign-off of timing, electrical and routing only (old RTL)
     - -101.9 placed (70 ps margin), -168.0 at the tree (75 ps), -89.5 at global route (50 ps); sign-off +6.2 at SS, worst ``u_bank4/fill_valid``
     - -58,344 at global route; 0 at sign-off
     - -28.0 at SS, -19.1 at FF (sign-off, ``l2fill_data`` inputs)
     - 0
     - 0 after detailed routing; deck not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top route 7
     - gcu
     - global route, stopped for top route 8
     - -72.7 placed (70 ps margin), worst ``l2req_valid``; -214.4 at the tree (75 ps)
     - n/a
     - n/a
     - none at global route
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top route 8
     - gcu
     - detailed routing, stopped for top route 9 (top route 7's placement)
     - -159.7 at the tree (75 ps margin); -58.6 after global route setup repair, -121.6 after its hold repair (50 ps), worst ``u_issue/gather_context[0].slices_q[25]``
     - -70,659 at the tree
     - -14.3 at global route (28 ps on partition pins)
     - 0
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top route 9
     - gcu
     - GDS and sign-off (top route 8's tree); IR drop fails on two unconnected rails
     - -61.3 at global route (50 ps margin), -11.3 without it; signed off -11.75 (2 endpoints, ``window_filled[1]``)
     - -0.012 ns at sign-off
     - +5.7 at global route; signed off -1.34 at FF (2 endpoints)
     - 0
     - clean (347 windows), routing clean
     - n/a
     - n/a
     - gcu_trial.rst
   * - top ECO 3
     - gcu
     - on top route 9: crashed in setup repair, killed for memory, then stopped on DRT-1231 in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - release run 1
     - both
     - f9877b8 from a clean clone: partition as route 8 byte for byte; top stopped in global routing
     - top as top route 9 up to the tree (byte for byte)
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - release run 2
     - both
     - 103cddc from a clean clone: partition kept by its keys; top stopped in placement for c3189e9
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - release run 3
     - both
     - c3189e9 from a clean clone over the same build folder: partition as route 8 byte for byte; top placed and stamped, tree stage at landing
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - top ECO 4
     - gcu
     - on top route 9, 4 threads: same repair as top ECO 3, DRT-1231 on the same pin; the retry in the same session began with 13,907 violations at 20%; stopped for the release run's route
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - partition ECO 5
     - lbank
     - on partition route 8, 3 threads: 22 cells changed, DRT-1231 in the third iteration, then routed clean in a fresh session from the repaired database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 violations
     - n/a
     - n/a
     - lbank_trial.rst
   * - release run 4
     - both
     - f9be459 from a clean clone: partition and top placement kept; tree and global route; stopped early in detailed routing
     - grt -136.1 (50 ps margin; -86.0 with it added back), top route 9 at grt: -61.3
     - n/a
     - 9.6 at grt
     - 0
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - release run 5
     - both
     - 8a70d25 from a clean clone: partition kept (rebuilt byte for byte at 5372969); top synthesized and placed, tree stage at landing
     - place +27.5 (margin added back); fill_valid +104.8
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - gcu_trial.rst
   * - partition rebuild
     - lbank
     - GDS and views, by make lbank-final lbank-views
     - byte for byte partition route 8
     - n/a
     - n/a
     - 0
     - as partition route 8
     - n/a
     - n/a
     - gcu_trial.rst
   * - top ECO 6
     - gcu
     - resume alone on top ECO 5's repaired database: past top ECO 4's pin, stopped on DRT-1231 at iteration 2 (another untouched cell)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,195 at iteration 2
     - n/a
     - n/a
     - gcu_trial.rst
   * - flat timing 9/8
     - both
     - flat timing of top route 9 with partition route 8, against the views (b660095, then the views of 23c4949 written outside the flow)
     - SS -11.8 flat and on the views
     - n/a
     - FF -1.3
     - n/a
     - n/a
     - n/a
     - n/a
     - flat_views.rst
   * - release run 6
     - both
     - b660095 from a clean clone: partition kept; top from synthesis to detailed routing, stopped at landing in iteration 18
     - grt -17.3 (margin added back); top route 9 at grt: -61.3
     - n/a
     - n/a
     - 0 (first route)
     - 144 after iteration 16, 1,526 after 17
     - n/a
     - n/a
     - gcu_trial.rst
   * - release run 7 (run of record)
     - both
     - 29c0caf/23c4949 from a clean clone, new build folder: partition rebuilt (byte for byte route 8) with the measured views; top from synthesis to GDS, both sign-off runs recorded, release runs at ca89f5b
     - place +31.9, cts -81.9, grt -15.5 (margins added back); sign-off +23.4 at SS
     - n/a
     - -8.4 at SS (3 endpoints)
     - 0
     - clean
     - 63,793 (top)
     - n/a
     - release.rst
   * - release run 8 (run of record)
     - both
     - ae631e4 over release run 7's build: every stage kept to the top's final one; the top's ECO (6 clock delay buffers, 142 hold buffers), its incremental route stopped on DRT-1231, every wire routed again; the partition's sign-off recorded, the top's had not ended at the session's end
     - the flow's final report +39.7 after the ECO; sign-off +46.5 at SS
     - n/a
     - the flow's final report +0.7; sign-off +3.3 at SS, +4.0 at FF
     - 0
     - clean after 12 iterations of the full route
     - 63,793 before the ECO, 148 new or resized (top)
     - n/a
     - release.rst, gcu_trial.rst
   * - release run 9
     - both
     - e6e21e2/66ac290 from a clean clone on a new machine, new build folder: partition rebuilt with every sign-off figure of the run of record, sign-off recorded (SIGNOFF OPEN); top from synthesis with the clocks' pin skew to global route; in a second session (3c81b32) the top's detailed route and final stage, then top ECO 8 (6 clock delay buffers, 2,145 hold buffers at the 15 ps margin, 82,174 nets rerouted), its route stopped by hand in its third iteration (41,631 and 6,117 violations after the first two, no DRT-1231); sign-off's timing checks alone and flat timing's script on the routed top before the ECO; in a third session (23b72bb) the ECO again to its end, the top's recorded sign-off (SIGNOFF FAIL on clock slew at TT, 60.567 ps on 3 pins), flat timing (met; shift comparison fails at gnt_valid), own checks and hand-off
     - place +31.9, cts -81.9, grt -15.5 (margins added back); final +21.4 (flow's report); sign-off timing alone before the ECO +22.8 at SS
     - n/a
     - grt +3.3 (estimated, 10 ps margin in the repair); final -25.3 (flow's report, R38); sign-off timing alone before the ECO -12.2 at SS, +0.4 at FF
     - 0
     - clean (top's detailed route, 3 h 15 min; ECO route, 3 h 59 min on 14 threads, no DRT-1231)
     - n/a
     - n/a
     - release.rst
   * - top clock stage
     - gcu
     - release run 9's ECO, fourth session: at 24fa1e5 a BUFx8 to BUFx16f resize of the ``g_table[3]`` leaf driver, whose route stopped on DRT-1231 twice at unchanged ``u_return`` flops; at 6be862f the same driver swapped to SLVT with no wire changed, final report, GDS and the clock slew gate; the top's recorded sign-off SIGNOFF OPEN (clock slew 58.862 ps at TT), flat timing (met; shift comparison fails at gnt_valid), own checks
     - final +30.0 (flow's report); sign-off +23.5 at SS
     - n/a
     - final +7.9 (flow's report); sign-off +21.8 at SS, +10.2 at FF
     - 0
     - clean (no wire changed)
     - n/a
     - n/a
     - release.rst
   * - partition ECO trials
     - lbank
     - release run 9's partition copied, the ECO's routes of one repair (22 cells): incremental stopped on DRT-1231 in-session, with -min_access_points 3 and in a fresh session; full reroute and a 5 um reach clean
     - n/a
     - n/a
     - n/a
     - n/a
     - clean (full, 5 um reach)
     - n/a
     - n/a
     - release.rst
   * - 53% A1
     - lbank
     - global route, 30 iterations
     - -14.9 after CTS (30 ps margin)
     - n/a
     - n/a
     - 18,387 vertical, 797 horizontal (iteration 15)
     - not run
     - 12,652 synthesized
     - 50.1% after CTS
     - lbank_53.rst
   * - 53% A2
     - lbank
     - global route, 30 iterations
     - -5.1 after CTS (30 ps margin)
     - n/a
     - n/a
     - 10,447 vertical, 577 horizontal (iteration 15)
     - not run
     - n/a
     - 49.6% after CTS
     - lbank_53.rst
   * - 53% A3
     - lbank
     - global route, 30 iterations
     - -42.3 after CTS (30 ps margin)
     - n/a
     - n/a
     - 11,958 vertical, 462 horizontal (iteration 15)
     - not run
     - n/a
     - 49.6% after CTS
     - lbank_53.rst
   * - 48% probe
     - lbank
     - global route, stopped at iteration 15
     - -47.9 after CTS (75 ps margin)
     - n/a
     - n/a
     - 7,065 vertical, 8 horizontal
     - not run
     - n/a
     - 45.4% after CTS
     - lbank_53.rst
   * - bench 1
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench.rst
   * - bench 2
     - both
     - RTL simulation and mutants, bench of 154617f (top 29 of 30 mutants, was 28)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench.rst
