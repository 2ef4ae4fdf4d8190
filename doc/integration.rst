Integration notes
=================

``gcu`` is delivered as one hard block for each core of the vector processor. It holds eight instances of
the line-buffer bank partition ``lbank`` (``u_bank0`` to ``u_bank7``) in two rows on either side of a
spine of top logic. The chip sees only ``gcu``, and the partition views are delivered as well for flat
timing and for inspection. What happens at the ports is given in the interface specification, and the
internal design in the specification.


Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - content
   * - LEF
     - ``gcu``, ``lbank``
     - outline, pins and obstructions. ``lbank`` has its signal pins on the spine edge (M3 and M5) and its
       supply pins on M6.
   * - Liberty
     - ``gcu``, ``lbank``
     - one file per corner: the kit's SS (setup and hold), TT (power) and FF (hold), each written by its
       own tool run
   * - netlist
     - ``gcu``, ``lbank``
     - gate-level Verilog of the routed design with the scan chains stitched
   * - SPEF
     - ``gcu``, ``lbank``
     - parasitics extracted from the routed layout
   * - GDS
     - ``gcu``, ``lbank``
     - ``gcu`` places the eight ``lbank`` instances, the north row mirrored about the x axis
   * - SDC
     - ``gcu``
     - constraints for the modes ``func`` and ``shift``

The SRAM (``fakeram7_64x256``) has a typical-only Liberty in the kit, so its timing carries a 10% derate
and every timing figure of these views that depends on it is an estimate. A flat timing run reads the
netlists and parasitics of both levels.


Ports and edges
---------------

The die is about 452 x 301 um (an estimate until the first synthesis). The ports are grouped by
interface, and each group is on one edge.

.. list-table::
   :header-rows: 1

   * - edge
     - port groups
     - signal pins
     - placement
   * - east
     - ``issue_``, ``idx_``, ``rf_``
     - 1,213
     - east end of the spine, M4 and M6
   * - west
     - ``l2req_``, ``l2fill_``
     - 577
     - west end of the spine, M4 and M6
   * - north
     - ``axi_``, ``axi_aresetn``, ``clk``, ``clk_ctl``, ``rst_n``, ``scan_``
     - 127
     - middle of the north edge above the centre channel, M3 and M5 (the clocks on M5)

The block is built to the port budgets below. Each input must be valid at the pin no later than its
budget after the clock edge, and each output's receiver may take up to its budget before the next edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (maximum, minimum 0)
   * - ``issue_*``, ``idx_*``
     - ``clk``
     - 400 ps
   * - ``rf_*``
     - ``clk``
     - 420 ps
   * - ``l2req_*``, ``l2fill_*``, ``rst_n``
     - ``clk``
     - 560 ps
   * - ``axi_*``, ``axi_aresetn``
     - ``clk_ctl``
     - 1,000 ps

Inputs are assumed driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - relation
   * - ``clk``
     - ``clk``
     - 900 MHz
     - core clock, every port except ``axi_*``
   * - ``clk_ctl``
     - ``clk_ctl``
     - 450 MHz
     - ``clk`` divided by two outside the block, rising edges on every other ``clk`` rising edge
   * - ``scan_clk``
     - ``clk`` and ``clk_ctl``
     - 100 MHz
     - driven by the tester on both ports in shift mode

No crossing between ``clk`` and ``clk_ctl`` has a synchronizer. Each one is a timed path of one ``clk``
period, so the two clocks must arrive at the block's pins edge-aligned, and any skew between the pins
counts against those paths. Inside the block both trees are balanced to the same insertion delay.


Resets
------

Both resets are active low and synchronous to their own clock. ``rst_n`` must be low for at least 4
rising edges of ``clk`` and ``axi_aresetn`` for at least 2 rising edges of ``clk_ctl``. Either can be
applied alone. A master of either domain must hold its valid outputs low while its reset is low.

``rst_n`` must be the reset of the core's whole vector domain. The index source and the L2 interface must
be in that domain, drop every outstanding index beat and fill when it is asserted, and never return them
afterwards. After scan shift, both resets must be applied before functional use.


Scan
----

The block has 44 scan chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, with ``scan_en`` high in
shift mode. Bits 4b+c carry chain c of partition ``u_bank<b>`` and bits 32 to 43 the top's own twelve. The chain lengths come from the scan
insertion and are delivered with the netlist. In shift mode every valid and ready output is held at 0,
the SRAMs are disabled and every clock gate is open.


Power
-----

The supply pins are ``VDD`` and ``VSS``. M8 and M9 form a power mesh that carries no signals, and the
block routes signals on M1 to M7 (the partitions on M1 to M6). The block expects flip-chip bumps on a 50
um pitch for each rail, landing on its M9 straps, and its IR analysis uses those bumps as the sources.

The static drop is at most 3% per rail inside the block, counted from the bumps. It is shared as 2.5% for
the top grid and 0.5% inside each partition, with each SRAM taken at 2.0 mW. Any drop ahead of the bumps
is outside this budget and belongs to the chip.


What the chip must guarantee
----------------------------

* The index source takes each request, returns that beat once, and returns beats in the order in
  which it took the requests, with any latency. It selects the index vector by ``idx_req_tag`` and the
  beat by ``idx_req_beat``. A source that answers within 6 cycles keeps the full rate.
* The two gathers held at any time carry different ``issue_tag`` values. The block does not check this.
* L2 returns both beats of every line request exactly once, with the ``l2req_id`` of the request, at one
  beat per cycle at most. Beats of different requests may interleave, and the two beats of one request
  may come in either order.
* L2 needs no back-pressure on fills, because ``l2fill_ready`` is 1 in every cycle outside reset and
  shift mode. The block never reuses an id before both beats of its previous fill have been taken, so L2
  never holds two requests with one id. A stale or repeated beat is dropped and counted, but the chip
  must not rely on that.
* ``l2fill_err`` marks a beat with an uncorrectable error, and every element read from that line is
  written with a poisoned check byte.
* ``rf_ready`` may be low in any cycle. An offered write holds its values until it is taken.


Open items
----------

* The die and partition outlines rest on an estimate of the cell area until the first synthesis.
* Timing figures that depend on the SRAM rest on its typical-only model.
