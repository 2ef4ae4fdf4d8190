Integration notes
=================

``gcu`` is delivered as one hard block for each core of the vector processor. It holds eight instances of
the line-buffer bank partition ``lbank`` (``u_bank0`` to ``u_bank7``) in two rows on either side of a
spine of top logic. The south row places the partition unturned and the north row mirrors it about the x
axis, so that every partition's pin edge faces the spine. The chip instantiates only ``gcu``. The
partition's views are delivered as well, for flat timing and for inspection. What happens at the ports
is given in the interface specification, together with what the index source, L2 and the register file
must guarantee, and the internal design is given in the specification.

Figures that depend on a particular layout are collected in the last table of this page, each with the
run that produced it.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - relation
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - ``func``
     - core clock, every port except ``axi_*`` and ``axi_aresetn``
   * - ``clk_ctl``
     - ``clk_ctl``
     - 2.222 ns (450 MHz)
     - ``func``
     - ``clk`` divided by two outside the block, each rising edge on a rising edge of ``clk``
   * - ``scan_clk``
     - ``clk`` and ``clk_ctl``
     - 10 ns (100 MHz)
     - ``shift``
     - driven by the tester on both ports in phase

None of the clocks is asynchronous to another. ``clk_ctl`` is constrained as a clock generated from the
``clk`` port with a division of two, so every crossing between the two domains is an ordinary timed path
of one ``clk`` period, and the block has no synchronizers. The chip must deliver both clocks to the
block's pins with coincident rising edges, within 30 ps of each other either way. The constraints model
that skew as an uncertainty between the two clocks (63 ps for setup and 38 ps for hold, each clock's own
33 and 8 ps plus the 30 ps), and timing is closed with it. Inside the block both trees are balanced to
the same insertion delay. On the run of record the crossing paths keep more than that: hold of the
``clk`` to ``clk_ctl`` paths, which bounds how late ``clk_ctl`` may come, keeps 26.2 ps at the fast
corner beyond the 30 ps, and hold of the ``clk_ctl`` to ``clk`` paths, which bounds how early, 18.4 ps;
so the block tolerates ``clk_ctl`` up to 56.2 ps late and 48.4 ps early against ``clk`` at its pins,
and setup allows more (314.2 ps early and 443.9 ps late at the slow corner). The chip should budget to
the 30 ps; the rest is that layout's margin, and a new layout gives figures of its own (see the last
table). In shift mode the
tester drives the same shift clock on both ports, and a scan chain may pass between the two domains.

The partition has one clock port, ``clk``. It is driven by the top's tree, and in shift mode it carries
``scan_clk``.


Resets
------

Both resets are active low and synchronous to their own clock, because the kit's scan flops have no
asynchronous reset. Either can be applied alone, and a master of either domain must hold its valid
outputs low while its reset is low. After scan shift both resets must be applied before functional use.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - input budget
     - clears
   * - ``rst_n``
     - ``clk``
     - 4 rising edges of ``clk``
     - 560 ps
     - datapath, queues, slots, partitions and event counters
   * - ``axi_aresetn``
     - ``clk_ctl``
     - 2 rising edges of ``clk_ctl``
     - 1,000 ps
     - control registers and any AXI response

The minimum lengths come from the chain from each reset pin to the deepest flop it clears, which the
specification counts edge by edge. ``rst_n`` must be the reset of the core's whole vector domain. The
index source and the L2 interface are in that domain, drop every outstanding index beat and fill when it
is asserted, and never return them afterwards.

Inside the block the partition's ``rst_n`` is not a chip signal. The top registers ``rst_n`` on entry
and drives each partition from that register, and the partition registers it once more.


Boundary budgets
----------------

Each input must be valid at its pin no later than its budget after the clock edge, and each output's
receiver may take up to its budget before the next edge. The minimum is the hold budget. Both are counted
from the clock edge as it arrives at the block's registers (the register nearest the mean arrival), and
not from the clock pin. A chip that balances its own tree to the block's registers therefore sees the
budgets as written. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 10 fF.

The top's budgets in mode ``func`` are these (from ``pins/gcu.pins``).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - input maximum
     - output maximum
     - minimum
   * - issue
     - ``issue_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 0
   * - index
     - ``idx_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 0
   * - register file
     - ``rf_*``
     - ``clk``
     - 420 ps
     - 420 ps
     - 0
   * - L2 request and fill
     - ``l2req_*``, ``l2fill_*``
     - ``clk``
     - 560 ps
     - 560 ps
     - 0
   * - reset
     - ``rst_n``
     - ``clk``
     - 560 ps
     -
     - 0
   * - AXI4-Lite
     - ``axi_*``, ``axi_aresetn``
     - ``clk_ctl``
     - 1,000 ps
     - 1,000 ps
     - 0
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - 40% of the period
     - 0

In mode ``shift`` every group keeps its figure in picoseconds against the shift clock, and scan takes
40% of the 10 ns period (4,000 ps).

At a partition boundary the top takes 60% of the cycle and the partition keeps 40% (from
``pins/lbank.pins``). The minimum of 111 ps on every input but ``clk`` is given by the top's spine wires
and register clock-to-output, so hold at the boundary is fixed on the top's side.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - input maximum
     - output maximum
     - input minimum
   * - fill, request, grant, control
     - ``fill_*``, ``rq_*``, ``gnt_*``, ``rst_n``, ``scan_en``
     - 60% (666.6 ps)
     - 
     - 111 ps
   * - wake
     - ``wake``
     - 30% (333.3 ps)
     -
     - 111 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - 60% (666.6 ps)
     - 60% (666.6 ps)
     - 111 ps
   * - return
     - ``ret_data``, ``ret_row``
     -
     - 60% (666.6 ps)
     -

``wake`` enables the partition's root clock gate, whose clock pin sits at the root of the tree well ahead
of the registers, so the top drives it from a register beside the partition's pin edge and takes only
30%. In mode ``shift`` the shares apply to the 10 ns shift clock, and the minimum stays at 111 ps.

The budget SDC of each level (``constraints/lbank_budget.sdc``, ``constraints/gcu_budget.sdc``) is
generated from its pin table by ``scripts/flow/pins.tcl`` (``make pins``), and ``make pins-check``
fails when a committed budget file or the RTL's ports differ from the table.


Pins
----

Both pin tables are placed by ``scripts/flow/pins.tcl`` at the floorplan stage (``pins::place`` from
``flow/lbank/pins.tcl`` and ``flow/gcu/pins.tcl``), after a check of the netlist's ports against the
table. On the east and west edges the pins run south to north, and on the north edges west to east.

.. list-table:: ``gcu`` pins by edge
   :header-rows: 1

   * - edge
     - groups
     - inputs
     - outputs
     - span of the edge
     - layers
   * - east
     - ``issue_*``, ``idx_*``, ``rf_*``
     - 567
     - 646
     - 0.38 to 0.62, within the spine
     - M4, M6
   * - west
     - ``l2req_*``, ``l2fill_*``
     - 525
     - 52
     - 0.38 to 0.62, within the spine
     - M4, M6
   * - north
     - ``axi_*``, ``axi_aresetn``, ``clk``, ``clk_ctl``, ``rst_n``, ``scan_*``
     - 106
     - 85
     - 0.49 to 0.51, the middle channel
     - M3, M5 (the clocks on M5)

The block has 1,981 signal pins. ``VDD`` and ``VSS`` are on the M9 straps.

.. list-table:: ``lbank`` pins, all on the spine edge
   :header-rows: 1

   * - group
     - ports
     - inputs
     - outputs
   * - fill
     - ``fill_valid``, ``fill_slot[5:0]``, ``fill_beat``, ``fill_data[511:0]``
     - 520
     -
   * - request
     - ``rq_valid``, ``rq_idx[3:0]``, ``rq_word[31:0]``, ``rq_row[39:0]``
     - 77
     -
   * - grant
     - ``gnt_valid``, ``gnt_idx[3:0]``, ``gnt_slot[5:0]``, ``gnt_lanes[7:0]``, ``gnt_ram[3:0]``,
       ``gnt_poison``
     - 24
     -
   * - clock, control and wake
     - ``clk``, ``rst_n``, ``scan_en``, ``wake``
     - 4
     -
   * - scan
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4
     - 4
   * - return
     - ``ret_data[575:0]``, ``ret_row[39:0]``
     -
     - 616

The partition's 1,249 signal pins are on M3 and M5 (``clk`` on M5 only) along its own north edge, and
its supply pins are on M6.

The block has 44 scan chains on ``scan_in`` and ``scan_out``. Each partition's four chains pass
straight through to the block's pins, and the top stitches its own flops into twelve more. The interface
specification gives the bit of each chain. In shift mode every valid and ready output is held at 0, the
SRAMs are disabled and every clock gate is open.


Power and IR drop
-----------------

The supply pins are ``VDD`` and ``VSS``. M8 and M9 form a power mesh that carries no signals, and the
block routes signals on M1 to M7 (the partitions on M1 to M6). The block expects flip-chip bumps on a
50 um pitch for each rail, landing on its M9 straps, and its IR analysis takes those bumps as sources.

The static drop is at most 3% per rail inside the block, counted from the bumps. Because the drops of
the two levels add at a partition, the limit is shared out as 2.5% for the top grid (from the bumps to
the partition's supply pins) and 0.5% inside each partition. Each SRAM is taken at 2.0 mW. The project
adds the two levels' drops at each partition (``scripts/checks/ir_sum.py``). Any drop ahead of the bumps
belongs to the chip.


Views
-----

``make handoff`` collects the views of both levels into ``build/handoff`` (``HANDOFF_OUT``), with a
manifest (``MANIFEST.rst``) that gives each file's origin and SHA-256, the runs and their sign-off
verdicts, and the commit of the checkout. The target fails if any input is missing or empty, if a
layout or partition view has changed since the sign-off run that read it, or if a view's ports differ
from its netlist's. Corners are named ``slow``, ``typical`` and ``fast`` after the kit's SS, TT and FF
libraries.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - leaves out
   * - GDS
     - ``lbank.gds``, ``gcu.gds``
     - the flow's final stage. The top's GDS has the partition's layout merged into it.
     - the SRAM's layout. The kit has none for ``fakeram7_64x256``, so its 32 instances are empty
       cells.
   * - LEF
     - ``lbank.lef``, ``gcu.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (the partition's by ``make
       lbank-views``, the top's by ``make handoff``)
     - every shape but the pins. Each layer that the block uses is one obstruction over the whole
       block, so nothing can be routed across it (M1 to M6 for ``lbank``, M1 to M9 for ``gcu``).
   * - Liberty
     - ``<level>_<corner>.lib``
     - ``write_timing_model`` on the final database, one corner to a session with only that corner's
       libraries loaded, from the functional SDC without its driving cell and with the clocks' source
       latency at zero. The partition's uses the flow's own extraction of the final layout and the
       top's uses sign-off's.
     - power, transition and capacitance limits, and mode ``shift``. ``scan_en`` has no arcs, because
       the functional SDC holds it at 0. ``VDD`` and ``VSS`` appear as plain inputs without arcs.
   * - netlist
     - ``lbank.v``, ``gcu.v``
     - the flow's final netlist, flat, with the scan chains stitched
     - supply connections and physical-only cells (taps, fill and decap)
   * - SPEF
     - ``<level>_<corner>.spef``
     - sign-off's extraction of the final layout with the kit's RC rules
     - the partitions' nets in the top's SPEF, which a flat run reads from the partition's own. The kit
       has one set of RC rules, so the three corners' files are the same.
   * - SDC
     - ``<level>_<mode>_<corner>.sdc``
     - the project's constraints for the mode (``constraints/<level>_<mode>.sdc``), written out by
       sign-off's timing session at that corner with the port budgets resolved
     - nothing. The corners differ only in the reference register of the budgets.

The driving cell is left out of the Liberty's SDC because ``write_timing_model`` counts the clock port's
driver into every arc, which would hide hold at the level above. The clocks' source latency is set to
zero for a similar reason, since the level above gives it with its own tree. The partition's views also
leave out the port budgets, and the model is written before any other timing query of the session,
because an earlier query made the clock-to-output arcs 22 to 36 ps longer. Each partition input's setup
and hold are then replaced by a table over the input's own slew (0 to 320 ps), taken from the
partition's derated slacks, and 320 ps is stated as the input's ``max_transition``, so the level above
must drive every partition input within the kit's slew limit (``runs/flat_views.rst``). Each output's
clock-to-output arcs are measured at the port by the views script itself, at each load of the model's
table, with the partition's parasitics read again once the load is set: the model's own arcs end at the
output's driver, without the port's wire, and come from the late analysis only. Each output has two
arcs: the late one under the condition ``rst_n`` and the early one under ``!rst_n``. The conditions only
keep both arcs in the timer (sta keeps one arc of a kind between two pins unless their conditions
differ), which then takes the early arc for hold and the late one for setup; no mode holds ``rst_n``
constant, and a tool that evaluates the conditions against a constant ``rst_n`` would see one of the two
arcs only. The output pins carry no capacitance, since the arcs hold the port's wire.

A flat timing run (``make flat-timing``) reads both levels' netlists and sign-off's parasitics, with the
partition's netlist in place of its Liberty.


SRAM timing
-----------

The SRAM (``fakeram7_64x256``) has only a typical Liberty in the kit, and the same view is used at every
corner. Its arcs carry a 10% derate either way in every mode and corner. Every timing figure that passes
through an SRAM is therefore an estimate. This includes the partition's Liberty arcs from ``gnt_ram`` and
the fill and grant inputs to the SRAM pins, the read paths inside the partition, and every figure of the
top and of flat timing that rests on them.


Known limits
------------

* Neither level is signed off. Both end SIGNOFF OPEN in the run of record: every check passes but
  the die area goal, and at the top the levels check, which reads the partition's OPEN verdict. The
  top's clock slew at the typical corner is 58.862 ps against the 60 ps limit. Its views are delivered
  from that routed database.
* The partition's views model mode ``func`` only. In ``shift`` they read setup and hold at the eight
  ``gnt_valid`` pins 23 to 43 ps lower than flat timing does, on the safe side.
* With the model's own output arcs, the partition's views read output hold better than flat timing by up
  to 27 ps at SS on top route 9 with partition route 8. The views script now measures each output's late
  and early arcs at the port, and in the run of record all 19,952 figures at the partition pins lie
  within 10 ps of flat timing at SS and FF (at most 8.5 ps apart). The hand-off manifest describes the
  partition's Liberty as written by ``write_timing_model``; its output arcs are the measured ones.
* The ``clock_tree_path`` attributes of the top's Liberty are not consistent. For ``clk`` at the slow
  corner they give a rising-edge maximum below the minimum. The insertion delay should be taken from the
  table below instead, which is the tool's latency report of the same session.
* The Liberty views model mode ``func`` only and carry no power data.
* The SRAM's typical-only view (see above), and its empty cell in the GDS.


Figures of the run of record
----------------------------

These figures come from the ninth release run, the run of record (``runs/release.rst``), whose
partition reproduces every sign-off figure of partition route 8, with the top after its clock stage.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run and source
   * - outlines
     - ``gcu`` 509.112 x 338.310 um, ``lbank`` 114.696 x 116.910 um
     - final layouts
   * - sign-off
     - ``lbank`` OPEN on its die area goal (setup +56.8 ps at SS, hold +2.8 ps at FF). ``gcu`` OPEN on
       its die area goal and the partition's verdict; setup +23.5 ps at SS, hold +21.8 ps at SS and
       +10.2 ps at FF, port skew 53.7 ps at SS, clock slew 58.862 ps at TT.
     - sign-off runs of both levels
   * - flat timing against the views
     - flat worst setup at SS +23.5 ps (views +27.7 ps), hold +19.5 ps (views +21.3 ps); at FF hold
       +2.8 ps (views +10.2 ps, the difference is the partition's own SRAM input hold). In ``func`` all
       19,952 partition pin figures within the 10 ps tolerance at SS and FF; in ``shift`` the eight
       ``gnt_valid`` pins are not (see Known limits).
     - ``make flat-timing``
   * - crossings between ``clk`` and ``clk_ctl``, ``func``
     - beyond the 30 ps of pin skew modelled: hold +26.2 ps (``clk`` to ``clk_ctl``) and +18.4 ps
       (``clk_ctl`` to ``clk``) at the fast corner, setup +284.2 and +413.9 ps at the slow corner; so
       ``clk_ctl`` may come up to 56.2 ps late and 48.4 ps early against ``clk``
     - ``make flat-timing``
   * - clock insertion delay, slow corner
     - ``gcu`` ``clk`` 480.6 to 691.5 ps, ``clk_ctl`` 547.2 to 637.5 ps (rising edges, the partition's
       internal latency included). ``lbank`` ``clk`` 242.8 to 358.2 ps.
     - latency report of ``make handoff`` on the seventh release run (the ninth run's is not read here), ``lbank_slow.lib``
   * - static IR drop
     - ``lbank`` 0.33% (VDD) and 0.34% (VSS), ``gcu`` 1.48% (VDD) and 1.70% (VSS)
     - sign-off runs of both levels
   * - parasitics of the partition's Liberty
     - the flow's ``6_final.spef``, the same as sign-off's extraction apart from the date in its header
     - partition route 8 as rebuilt
