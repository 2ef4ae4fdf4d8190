Correlation of pre-route estimates
==================================

The flow of both levels, the partition ``lbank`` and the top ``gcu``, repairs timing at synthesis,
placement, clock tree and global route on estimates, and only routing and extraction give the figures
that sign-off judges. This page compares the estimates with extraction and with sign-off. The fits
come from partition route 5 and top route 3, and the partition's are checked on partition routes 6 to 8
and the run of record (the seventh release run, ``runs/release.rst``). The technology
set-up writes every estimate from the calibration figures of the flow's set-up folder, and two
calibration scripts there print new figures from a routed run.


Layer capacitance
-----------------

A layer's pre-route capacitance per um is p (2 Cc + Cf) + (1 - p) Cf,iso, with the coupling and fringe
figures of the kit's extraction rules at minimum spacing and the track occupancy p fitted for each level
and layer. The capacitance calibration measures each layer as the layer capacitance check does, as the
extracted capacitance of every routed signal segment on the layer over its routed length, in the final
database of each run. The occupancy is solved from that figure. The check was then run on the same two
databases with the set-up built from the new figures. Layers with less than 1% of the routed length are
not judged.

.. list-table:: Pre-route capacitance against extraction (fF/um)
   :header-rows: 1

   * - level
     - layer
     - share of length
     - occupancy
     - pre-route
     - extracted
     - error
     - error before the refit
   * - partition
     - M2
     - 13.4%
     - 0.97
     - 0.1919
     - 0.1913
     - +0.3%
     - +3.6%
   * - partition
     - M3
     - 32.9%
     - 0.84
     - 0.1803
     - 0.1802
     - +0.1%
     - +3.1%
   * - partition
     - M4
     - 16.8%
     - 0.85
     - 0.2025
     - 0.2020
     - +0.2%
     - +5.2%
   * - partition
     - M5
     - 26.7%
     - 0.80
     - 0.1966
     - 0.1972
     - -0.3%
     - +2.0%
   * - partition
     - M6
     - 10.2%
     - 0.78
     - 0.1846
     - 0.1840
     - +0.3%
     - +5.1%
   * - top
     - M2
     - 19.8%
     - 0.94
     - 0.1881
     - 0.1885
     - -0.2%
     - -0.2%
   * - top
     - M3
     - 19.5%
     - 0.68
     - 0.1588
     - 0.1588
     - +0.0%
     - +0.0%
   * - top
     - M4
     - 26.3%
     - 0.91
     - 0.2112
     - 0.2117
     - -0.2%
     - +0.5%
   * - top
     - M5
     - 16.6%
     - 0.69
     - 0.1800
     - 0.1795
     - +0.3%
     - +2.0%
   * - top
     - M6
     - 16.1%
     - 1.07
     - 0.2267
     - 0.2266
     - +0.0%
     - +1.3%
   * - top
     - M7
     - 1.7%
     - 0.65
     - 0.1814
     - 0.1819
     - -0.2%
     - +4.2%

The earlier figures were fitted on partition route 2 and top route 2 by a least-squares fit of each
net's capacitance to its length per layer, with a constant per net. That fit and the check did not
measure the same thing, which left the partition's M4 and M6 over 5% on route 5. The partition has no
M7 wiring, and M1 of both levels and the partition's M7 keep the starting occupancy of 0.70. The top's
M6 figure above 1 is a fit, not a share, and its cause is not analysed. The fit and the check use the
same two layouts, so the agreement within 0.3% shows only that the model reproduces them.

On layouts that the fit did not see, the partition's figures hold. Partition routes 6 to 8 were built
with them, and the check reads their final databases:

.. list-table:: Partition route 8, pre-route against extracted capacitance
   :header-rows: 1

   * - layer
     - routed length
     - share
     - pre-route (fF/um)
     - extracted (fF/um)
     - error
   * - M2
     - 37,294 um
     - 13.2%
     - 0.1919
     - 0.1930
     - -0.6%
   * - M3
     - 91,123 um
     - 32.3%
     - 0.1803
     - 0.1811
     - -0.5%
   * - M4
     - 48,373 um
     - 17.2%
     - 0.2025
     - 0.2026
     - -0.1%
   * - M5
     - 73,277 um
     - 26.0%
     - 0.1966
     - 0.1974
     - -0.4%
   * - M6
     - 31,734 um
     - 11.3%
     - 0.1846
     - 0.1883
     - -1.9%

Routes 6 and 7 read +1.5% (M6) and -0.9% (M2) at worst, and the run of record's partition is route 8.
The top's figures were checked on the run of record, a top built with them and with M7 refitted from top
route 9 (which had read +5.3% on M7):

.. list-table:: Run of record, top, pre-route against extracted capacitance
   :header-rows: 1

   * - layer
     - routed length
     - share
     - pre-route (fF/um)
     - extracted (fF/um)
     - error
   * - M2
     - 350,328 um
     - 19.2%
     - 0.1881
     - 0.1899
     - -1.0%
   * - M3
     - 389,568 um
     - 21.4%
     - 0.1588
     - 0.1625
     - -2.2%
   * - M4
     - 473,323 um
     - 26.0%
     - 0.2112
     - 0.2139
     - -1.3%
   * - M5
     - 300,063 um
     - 16.5%
     - 0.1800
     - 0.1831
     - -1.7%
   * - M6
     - 276,130 um
     - 15.2%
     - 0.2267
     - 0.2303
     - -1.6%
   * - M7
     - 33,152 um
     - 1.8%
     - 0.1717
     - 0.1720
     - -0.2%

The calibration also measures each layer's resistance per um in the same way. Extraction comes out 1.5 to
2 times the rules' sheet figure on M2 and M3, and 1.1 to 1.5 times on M4, while the set-up had used the
sheet figure. With it the global-route estimate put the wire delay of the top's long spine nets at about
half of extraction's (61 ps against 116 ps on the 80-sink net ahead of ``u_core/_1829_``). The set-up now
takes the measured resistance for M2 and up.

.. list-table:: Wire resistance (ohm/um)
   :header-rows: 1

   * - layer
     - rules
     - extracted, partition
     - extracted, top
   * - M2
     - 29.7
     - 59.3
     - 43.4
   * - M3
     - 31.3
     - 46.3
     - 48.2
   * - M4
     - 18.0
     - 26.5
     - 21.7
   * - M5
     - 19.0
     - 20.8
     - 20.3
   * - M6
     - 11.9
     - 13.3
     - 12.3
   * - M7
     - 12.5
     - -
     - 12.9


Stage margins
-------------

Every stage records the setup slack of each endpoint with its margin added back. The loss of an endpoint
at a stage is that slack less its sign-off slack (func, SS). The margin of a stage must cover the largest
loss among the 500 worst sign-off endpoints at both levels.

The losses were taken apart in our own OpenROAD sessions on each run's saved databases (``2_floorplan``,
``3_place``, ``4_cts``, ``5_1_grt``) with the flow's estimate of each stage, against a session on
``6_final`` with its extracted parasitics. These sessions reproduce the flow's records exactly, and the
final session agrees with sign-off's slacks within 1.1 ps. Each endpoint's loss was split into the change
of the launch and capture clock arrivals, of the data path and of the setup time. The table gives the
recorded losses of the two runs and what they were made of.

.. list-table:: Losses of partition route 5 and top route 3 before the stage estimates
   :header-rows: 1

   * - stage
     - margin
     - largest loss, partition
     - largest loss, top
     - endpoints over the margin (partition, top)
     - what the largest losses are made of
   * - synthesis
     - 60 ps
     - 307 ps
     - 497 ps
     - 379, 452
     - Clock gate enables, timed at an ideal clock, meet a gate clock pin that the tree reaches 75 to 310
       ps (partition) and up to 420 ps (top) before the mean register, while the port budgets count from
       that mean. This costs up to 280 ps and 550 ps at the 13 and 35 gate enables among the 500. Nets
       carry no wire, which costs about 50 ps in the median at the partition and 190 ps at the top.
       Long paths gain 10 to 23 repair buffers later, 200 to 380 ps on the grant to output-register
       paths of the partition and the coalescer to mirror paths of the top. Scan inputs and the top's
       scan outputs have no chain yet.
   * - placement
     - 45 ps
     - 214 ps
     - 306 ps
     - 156, 448
     - The same clock gate enables, 150 to 290 ps of clock. SRAM inputs meet clock pins that the tree
       reaches 30 to 90 ps before the mean register, 110 ps with the derates. The rest is skew of the
       gated register groups and the clock tree's derates, 70 to 120 ps.
   * - clock tree
     - 30 ps
     - 75 ps
     - 133 ps
     - 16, 455
     - Data wire delay that the placement estimate underrates, on the routed data wires of the
       partition's output registers (57 ps) and the long spine nets of the top (113 ps).
   * - global route
     - 15 ps
     - 28 ps
     - 94 ps
     - 11, 443
     - Wire delay of the top's spine nets after detailed routing, 89 ps, from the sheet resistance of
       M2 to M4, and 10 to 25 ps of wire in the partition.

Hold repair added hardly any cells to the 500 worst paths after the clock tree stage (at most one buffer
on average). The partition's boundary shows through the clock gates and SRAM pins above, because its
port budgets count from the mean register, which ideal clocks do not see.

The stage estimates that the flow now applies, in ``margin::apply``:

* Clock pin latencies while the clocks are ideal (synthesis, placement). Each clock gate's clock pin,
  its output (for the registers behind it, at their mean) and each macro's clock pin take the late and
  early arrival measured in the routed run, less the mean late arrival of the level's registers. The
  partition's own insertion is added at its clock pin at the top, since the timer takes it off the
  partition's arcs while the clock is ideal. The latencies are removed when the clock tree stage starts.
* A wire load of 1.0 fF (partition) or 1.5 fF (top) on every net at synthesis, chosen so that the median
  loss of the 500 worst endpoints at synthesis is near zero (6 ps and -11 ps). A load growing with
  fanout was tried and overshot.
* The measured layer resistance.
* At the top, the clock tree stage scales the placement wire estimate by 1.2, which brings that stage's
  median loss from 58 ps to -7 ps.

.. list-table:: Losses with the stage estimates, and the new margins
   :header-rows: 1

   * - stage
     - largest loss, partition
     - largest loss, top
     - margin
     - what remains
   * - synthesis
     - 242.4 ps, ``u_output.ret_data[285]``
     - 241.3 ps, ``u_core/u_l2req/l2req_addr[26]``
     - 250 ps
     - repair buffers on long paths, 12 on the partition's grant to output-register paths, and the
       top's port and spine paths
   * - placement
     - 35.7 ps, ``u_output.ret_data[282]``
     - 64.5 ps, ``u_return/entry[4].u_gate`` enable
     - 70 ps
     - skew inside a gated register group (partition), the gate's setup time at its real clock slew
       and its clock arrival (top)
   * - clock tree
     - 68.8 ps, ``u_output.ret_data[282]``
     - 32.0 ps, ``u_core/g_bank[4].u_mirror/rq_word[30]``
     - 75 ps
     - routed data wires of the partition's output registers, 50 ps
   * - global route
     - 25.8 ps, ``u_sram.u_ram2/addr_in[4]``
     - 41.1 ps, ``u_core/g_bank[7].u_mirror/rq_word[21]``
     - 50 ps
     - SRAM clock arrival after detailed routing (partition), spine wire delay (top)

Each margin is the larger loss plus 5 ps, rounded up to 5 ps. The losses with the stage estimates come
from the saved databases of the two runs, which the flow built with the old estimates and margins. The
run of record, built with the new ones, measures its own. The latencies are those of partition route 5
and top route 3 and are measured again from the run of record by the margin calibration.

Partition route 6 was the first run built with these estimates and the margins of the table. It lost
more than the margins at three stages: 289.1 ps at synthesis, 103.5 ps at placement and 138.1 ps at the
clock tree, all on output register inputs (``u_output.ret_data[137]`` and ``[141]``) with about 200 ps of
slack at sign-off, and 25.4 ps at global route. The median losses of its 500 worst endpoints were
17.4, -8.3, 13.9 and 9.0 ps. The margins are therefore set per level. The partition's are 295, 110, 145
and 30 ps, covering both partition runs, and the top's stay 250, 70, 75 and 50 ps. Partition route 7 is
the first run on the per-level margins.

On partition routes 7 and 8, built with the partition's margins, every stage covered its loss:

.. list-table:: Largest loss among the 500 worst sign-off endpoints, partition
   :header-rows: 1

   * - stage
     - margin
     - route 7
     - route 8
   * - synthesis
     - 295 ps
     - 287.8 ps, ``u_output.ret_data[213]``
     - 105.8 ps, ``u_payload.g_entry[4].entry_row[1]``
   * - placement
     - 110 ps
     - 84.5 ps, ``u_output.ret_data[211]``
     - 54.7 ps, ``u_grant.u_west_gate`` enable
   * - clock tree
     - 145 ps
     - 95.8 ps, ``u_output.ret_data[211]``
     - 44.4 ps, ``u_grant.row[22]``
   * - global route
     - 30 ps
     - 24.9 ps, ``u_sram.u_ram2/addr_in[3]``
     - 23.4 ps, ``u_sram.u_ram3/addr_in[4]``

The largest synthesis loss differs by 182 ps between the two runs, which differ only in the SRAM
enable's reset term (review R32); why was not analysed. The 500 worst ended at 252.6 ps of slack in
route 7 and 250.1 ps in route 8.
The partition of the run of record is partition route 8 rebuilt byte for byte, and its figures are
the same.

The top's margins were first checked on top route 9, where only synthesis fell short (253.7 ps against
250 ps), and the synthesis and placement margins were then raised to 260 and 75 ps. On the run of
record, built with them, every stage falls short:

.. list-table:: Largest loss among the 500 worst sign-off endpoints, top
   :header-rows: 1

   * - stage
     - margin
     - top route 9
     - run of record
   * - synthesis
     - 260 ps (250 ps on route 9)
     - 253.7 ps, the coalescer's gate enable
     - 313.7 ps, ``u_core/u_fill/p1_copy[6][3]``
   * - placement
     - 75 ps (70 ps on route 9)
     - 69.6 ps
     - 183.4 ps, ``scan_out[40]``
   * - clock tree
     - 75 ps
     - 19.3 ps
     - 110.0 ps, ``scan_out[40]``
   * - global route
     - 50 ps
     - 40.6 ps
     - 56.9 ps, ``scan_out[12]``

The synthesis loss is at one of the fill register's copies for each bank (R36), which did not exist on
top route 9. The later ones are at scan outputs in the functional mode, 51.6 ps and 45.2 ps from their
budget at sign-off.

We took these losses apart as before, on the run of record's saved databases, for the largest loss of
each stage and eleven more of the 30 largest. The sessions give the recorded slacks exactly at placement
and the clock tree, within 3.8 ps at synthesis (after the floorplan's own repair, which ``1_synth`` does
not hold), and at global route only for ``scan_out[12]`` (within 1.6 ps). Neither the placement estimate
nor a new global route reproduced the global route stage's other records, so those are not split. The
sign-off side agrees with sign-off's own slacks exactly.

.. list-table:: What the top's largest losses are made of on the run of record (ps)
   :header-rows: 1

   * - stage, endpoint
     - loss
     - clock
     - repair buffers
     - wire
     - other
   * - synthesis, ``p1_copy[6][3]/D``
     - 313.7
     - +35.1
     - +158.3
     - +121.1
     - -0.8 (load -7.2, setup +6.4)
   * - synthesis, ``g_bank[2]`` mirror ``ram[2]/D``
     - 305.6
     - +7.6
     - +159.6
     - +132.4
     - +6.0
   * - placement, ``scan_out[40]``
     - 183.4
     - +50.3
     - +101.2
     - +39.4
     - -7.5
   * - clock tree, ``scan_out[40]``
     - 110.0
     - +31.9
     - +69.9
     - +26.9
     - -18.7
   * - global route, ``scan_out[12]``
     - 56.9
     - +22.9
     - 0
     - +33.5
     - +0.5

The causes, and what a better estimate would recover:

* Synthesis has no wire. The fill register's copies take ``l2fill_id`` from the west edge's ports across
  the die, and the bank 2 mirror takes the coalescer's request across the spine. Placement adds two or
  three buffers to each, and the wire alone is 113 to 132 ps. A wire estimate at synthesis from the
  floorplan's pin and unit positions would take most of the 240 to 290 ps.
* The clock latencies that the ideal stages use are those of top route 3. The fill register's copies and
  the wake registers now take the clock 34 to 76 ps earlier against the port budgets' reference than
  the table says, the bank mirrors 8 to 30 ps, and ``u_return/buffer[1738]``, which launches
  ``scan_out[40]``, 50 ps later. Measuring the table again from the run of record recovers 30 to 50 ps
  at synthesis and placement.
* The port budgets' reference register is chosen at the clock tree stage and kept in its SDC. It is 17
  to 19 ps later in the estimate than sign-off's mean register, on every port path at the clock tree
  and global route stages.
* The long spine and edge nets read 27 to 34 ps short at the clock tree and global route stages
  (``scan_out[12]``: 35.5 ps estimated, 64.2 ps extracted on one net).
* The synthesis record is taken before the scan flops replace the plain ones, 6 to 15 ps of setup time.

The repeaters that global route's slew repair adds on ``scan_out[40]``'s net to the west edge are not an
estimate fault: they cost 101 ps against placement and 70 ps against the clock tree, and are the largest
loss after synthesis. The fast corner and the shift mode were not taken apart.

We then tried the first two estimates on the same databases, over all 500 endpoints. The margin
calibration on the run of record's routed top moves 300 of the table's 338 entries by 10 ps or more
(the return buffer's entry gates +164 to +167 ps, two banks' mirror gates about -110 ps) and adds 192
pins, the tree's copies of the fill data gate and the return buffer's gates. With that table the
placement stage's largest loss falls from 183.4 to 118.4 ps (``scan_out[40]`` to 114.4 ps), but the
synthesis loss grows from 313.7 to 341.7 ps, because the fill data gate's figures are the original
gate's, and three of its copies take the clock about 62 ps earlier (R39). Giving each copied gate the
worst of its copies' figures gives 295.1 and 100.4 ps instead. The reference register lies only 8 to 11
ps from the mean register of the stage's own estimate, so taking it again lowers the tree stage's loss
from 110.0 to 99.4 ps and global route's from 56.9 to about 48 ps. With these, the margins would have
to be about 305, 110, 105 and 55 ps. Placement repair on the new table and the tree were not run
again, so these are estimates.

The margins stay as they are, and the check fails on the run of record. A new latency table, the
reference register taken again after each stage's last estimate and a synthesis wire estimate change
every stage of the top, so they wait for the next top run, together with the structural fixes that no
estimate replaces: buffering the long net to ``scan_out[40]`` at placement rather than in global
route's slew repair, and keeping the tree stage's repair off the tree's cells (R39).


Set-up and calibration
----------------------

The technology set-up reads the calibration figures, which give per level the track occupancy, the wire
resistance and the layer shares for the placement-stage wire, the clock pin latencies, the synthesis
wire load, the clock tree stage's wire scale and the stage margins. It writes them into the level's
layer RC file and the margins file of the set-up folder, which ``margin::apply`` reads at every stage.

The capacitance calibration runs on a routed database and prints the occupancy, resistance and layer
share of each layer. The margin calibration runs on a routed database with its SDC and parasitics and
prints the clock pin latencies. The margins come from the stage margin check on the run's own records.

The stage estimates were evaluated on databases that the old estimates built, and not in a flow run, so
the margin and latency figures of the run of record may differ. The placement stage's wire
estimate was not scaled, and the synthesis wire load does not see distance.
