Partition attempts at 53% utilization
=====================================

The specification asks for 53% partition utilization (51 to 55% judged), and the partition's die area
goal of 11,300 um2 needs at least about 47%. Partition route 5 routes clean at 33.2% with a 46 um column
between the SRAM stacks and a 20 um band along the spine edge. These runs tried the target again after
the registered word select (review R18), each to global routing with 30 congestion iterations, on
4 threads. None reached a routable outline, so route 5's outline stays the partition of record and the
utilization and both die area goals stay open.

Where the demand sits
---------------------

Route 5's global-route guides (``scripts/flow/guide_map.py`` on its ``route.guide``) show the demand
across horizontal cuts of the 114.7 x 116.9 um partition:

.. list-table::
   :header-rows: 1

   * - cut (y, um)
     - M3 guides, all in the column
     - M5 guides in the column
     - M5 guides over the SRAM stacks
   * - 20 (lower write windows)
     - 782
     - 374
     - 78
   * - 50 (read windows)
     - 1,073
     - 788
     - 343
   * - 85 (upper write windows)
     - 657
     - 548
     - 170
   * - 105 (band, full width)
     - 1,937
     - 392
     - n/a

About 1,840 nets cross the column's middle, against about 1,100 that the read and write data need at
least (the lower SRAMs' 512 read bits up and 512 write bits down). The rest is the word select: of the
cells in the fan-out of each SRAM's read data, only about 125 belong to one SRAM alone, and about 3,000
per stack mix the upper and lower SRAM's words, spread from y = 15 to 113 um, so most line bits cross
the middle twice. M5 over the SRAMs, which the macro's LEF leaves open, carries under a third of the
vertical demand at mid-height and uses about 30% of its tracks there, while M5 in the column is full. In the band, M3 carries the pin escapes. Horizontal
demand is low everywhere. Probe g1 (14 um band, 53%) stopped with about 5,500 gcells of vertical
overflow across the whole width at mid-height, the same place.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - outline (die, um)
     - utilization after CTS
     - WNS after CTS (ps, with the CTS margin)
     - overflow (vertical + horizontal, iteration 15)
   * - A1
     - the top's 1.5:1 shape: 8 um band, column from 53% (34 um between the SRAM pin edges)
     - 102.60 x 104.76
     - 50.1%
     - -14.9
     - 18,387 + 797
   * - A2
     - A1 with one half-word select per SRAM, kept whole through synthesis (``select_split.patch``)
     - 103.03 x 104.76
     - 49.6%
     - -5.1
     - 10,447 + 577
   * - A3
     - A2 with the fill data's word halves over the stack that stores them and the return data over
       the column (``lbank_fill_split.pins``), so that write data can run down on M5 over the SRAMs
     - 103.03 x 104.76
     - 49.6%
     - -42.3
     - 11,958 + 462
   * - probe
     - A3's RTL and pins with the 20 um band, 53%, 24 um column, without the 1.5:1 bound
     - 92.34 x 116.91
     - n/a
     - n/a
     - detailed placement after the tree failed on 9 cells (DPL-0036)
   * - probe
     - as above at 48% (27 um column), the die area goal's outline
     - 96.07 x 116.91
     - 45.4%
     - -47.9
     - 7,065 + 8

With an 8 um band, global placement filled the band to 80 to 90%, and detailed placement could not
legalize 41 output registers (A1's first run). A partial blockage at 60% density over the band during
global placement (``LBANK_BAND_DENSITY``, removed before resizing by ``place_release.tcl``, since
detailed placement takes it as a full blockage) made it place. The overflow then sits in two strips
across the whole width: y = 80 to 95 um, where the port registers that the 20 um band held now sit at
the top of the column and their 2,000 to 2,200 nets climb to the pins (about 1,200 in route 5), and
y = 20 to 45 um, where the lower SRAMs' write and read data meet. The select split cut the nets across
the middle from 1,866 to 1,563 and nearly halved the overflow, but the strip at the top stayed, and
the split pin order did not move the port traffic off the column. Boxes that hold each SRAM's select
beside its read data pins could not be tried: global placement took every region's fixed area as the
whole design's (GPL-0305 and GPL-0301). At 48% with the 20 um band, the overflow is at mid-height over
the column and its neighbouring M5, where route 5's 46 um column has room.

The cause is the column: every vertical wire between the SRAMs' pins and the band must pass the
stacks' inner edges, and at 53% the column is 17 to 35 um wide whatever the band, against the 46 um that
routes. M5 over the stacks is open but the router takes it only for nets whose pins lie over the
stacks. Reaching 53% needs a different arrangement of the SRAMs (for example their pin edges facing the
band) or routing layers above M6 in the partition, which the top's grid now takes.

The select split is not kept in the RTL, since the partition of record does not use it. Its independent
review is recorded in the design review table (R31).

How to run them again
---------------------

From the project's root, with ``build/exp/p53`` as the work folder (A2 and A3 need the patch applied
to ``rtl/lbank_select.sv`` first)::

    make lbank-grt LBANK_WORK=build/exp/p53/a1 LBANK_BAND_UM=8 LBANK_COLUMN_UM=0 LBANK_BAND_DENSITY=60 \
        PRE_RESIZE_TCL=$PWD/flow/lbank/place_release.tcl
    # A3 adds PIN_TABLE=$PWD/runs/lbank_53/lbank_fill_split.pins
    # the probes add LBANK_BAND_UM=20 LBANK_TOP_SHAPE=0 LBANK_UTILIZATION=0.53 (or 0.48)

A1 to A3 ran on the technology set-up of before the margin refit (60 ps synthesis and 45 ps placement
margins); the two probes ran on the refitted figures. The overflow figures are from each run's
``congestion-15.rpt`` and were read with the project's own tally of its violations by position. None of
the attempts went on to detailed routing, and none was signed off.
