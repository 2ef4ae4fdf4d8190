Interface
=========

This page is what a user of ``gcu`` sees at its ports and registers. It is written so that a testbench
can be built from it alone. Internal structure is in the specification; here it appears only where it
fixes an outcome (latency, ordering, capacity).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns). Every port below except ``axi_*`` is sampled and driven on its rising edge.
   * - ``clk_ctl``
     - in
     - control clock, 450 MHz, divided by two from ``clk`` outside the block. Each ``clk_ctl`` rising
       edge coincides with a ``clk`` rising edge. Only ``axi_*`` and ``axi_aresetn`` use it.
   * - ``rst_n``
     - in
     - core-domain reset, active low, synchronous to ``clk``
   * - ``axi_aresetn``
     - in
     - control-domain reset, active low, synchronous to ``clk_ctl``
   * - ``scan_en``
     - in
     - 1 in scan shift mode, 0 in functional mode
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - in, out
     - 44 scan chains. Bits 4b+c (b = 0 to 7, c = 0 to 3) are chain c of partition ``u_bank<b>``, passed
       straight through, and bits 32 to 43 are the top level's own twelve chains. ``scan_out`` reads 0
       until the chains are stitched after synthesis.

Both resets are synchronous. ``rst_n`` must be held low for at least 4 rising edges of ``clk``, and
``axi_aresetn`` for at least 2 rising edges of ``clk_ctl``. A rising edge at which a reset input is
sampled low puts its domain in reset from the next cycle on. The domain leaves reset in the cycle after
the first rising edge at which the input is sampled high. In every cycle in reset, every valid and
ready output of the domain is 0, so no port accepts or offers a transfer. A master of the same domain
must hold its valid outputs low while its reset is low.

``rst_n`` is the reset of the core's whole vector domain. The index source and the L2 interface are in
that domain, so when ``rst_n`` is asserted they drop every outstanding index beat and fill, and never
return them afterwards.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Gathers in flight are abandoned without any further write. Queues, slots, the line buffer's state
       and the event counters are cleared. The control registers keep their values, and an AXI transfer
       in progress completes normally (a counter read whose ``axi_rvalid`` rises two or more ``clk``
       cycles after the first edge that samples ``rst_n`` low returns the cleared value).
   * - ``axi_aresetn`` alone
     - The control registers return to their reset values and an AXI transfer in progress is dropped
       without a response. Gathers in flight continue and complete. The event counters keep counting.

After reset the unit is enabled (``CTRL.enable`` = 1) and idle.

Scan shift mode
---------------

With ``scan_en`` = 1 the tester drives a 100 MHz shift clock on both ``clk`` and ``clk_ctl``. Every valid
and ready output is held at 0, the SRAMs are disabled, and every clock gate is forced open. Functional
results after a shift are undefined until both resets have been applied.

Fields while valid is low
-------------------------

Outside reset and shift mode, a source that drives the unit holds every field of an interface at its
last value while the interface's valid is low. A field may change only in a cycle in which its valid is
high, as it does at a source whose payload register loads only with a new transfer. The rule
covers ``issue_base``, ``issue_mask`` and ``issue_tag``, ``idx_data``, ``l2fill_id``, ``l2fill_beat``,
``l2fill_err`` and ``l2fill_data``, and ``axi_awaddr``, ``axi_wdata``, ``axi_wstrb`` and ``axi_araddr``.
Before the first transfer after power-up the fields may hold any constant value, and in reset they may
change.

The unit ignores these fields while their valid is low, so the rule changes no result. It is a rule of
this project, made for power, because neither the requirements nor the reference documents say what a
source drives on them. The input registers and the logic behind them follow their ports, so a source
that moves idle fields adds switching power in every idle cycle. The project's idle power figures are
measured with sources that follow the rule.

Gather request (``issue_``)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``issue_valid``
     - in
     - 1
     - a gather is offered
   * - ``issue_ready``
     - out
     - 1
     - the unit accepts it; a gather is accepted at a rising edge with both high
   * - ``issue_base``
     - in
     - [47:3]
     - base address in units of 8 bytes
   * - ``issue_mask``
     - in
     - [255:0]
     - bit e set: element e is active
   * - ``issue_tag``
     - in
     - [5:0]
     - tag returned with every write of the gather, and sent with its index requests

The unit holds at most two gathers from acceptance until their last register-file write. ``issue_ready``
is low while two are held, while ``CTRL.enable`` is 0, in reset and in shift mode. A write of ``CTRL``
reaches ``issue_ready`` no later than the edge that takes its write response. The two gathers held at
any time must carry different tags; the unit does not check this.

Element address. For an active element e with index x (a signed 32-bit value from its index beat), the
element is the 8 bytes at address ``A = (issue_base * 8 + sign_extend(x) * 8) mod 2**48``. Its 128-byte
line is ``A[47:7]``. The element's value is the 64-bit little-endian word at ``A``.

Index fetch (``idx_``)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``idx_req_valid``
     - out
     - 1
     - request for one index beat
   * - ``idx_req_ready``
     - in
     - 1
     - the index source takes the request
   * - ``idx_req_beat``
     - out
     - [4:0]
     - beat b: the indices of elements 8b to 8b+7
   * - ``idx_req_tag``
     - out
     - [5:0]
     - the ``issue_tag`` of the gather whose indices are requested
   * - ``idx_valid``
     - in
     - 1
     - an index beat is returned
   * - ``idx_ready``
     - out
     - 1
     - the unit takes the beat
   * - ``idx_data``
     - in
     - [255:0]
     - the eight 32-bit indices of the beat; element 8b+i at bits 32i+31 to 32i

The unit requests exactly the beats whose eight mask bits contain an active element, once each, in
increasing beat order, and gathers in acceptance order. A gather with an empty mask makes no request.
The source returns the beats in the order in which it took the requests, with any latency, even in the
cycle whose edge takes the request. Indices of inactive elements are ignored. The unit keeps at most 8
requests outstanding.

Register-file write (``rf_``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rf_valid``
     - out
     - 1
     - a write is offered
   * - ``rf_ready``
     - in
     - 1
     - the register file takes it; a write is taken at a rising edge with both high
   * - ``rf_en``
     - out
     - [7:0]
     - lane k carries an element
   * - ``rf_data``
     - out
     - [575:0]
     - lane k at bits 72k+71 to 72k: the element's 64 data bits in 63 to 0 and its SECDED check byte in 71 to 64
   * - ``rf_row``
     - out
     - [39:0]
     - lane k at bits 5k+4 to 5k: the row of the element within the lane
   * - ``rf_tag``
     - out
     - [5:0]
     - the gather's ``issue_tag``
   * - ``rf_last``
     - out
     - 1
     - this write completes the gather

Element e is written in lane ``e[2:0]`` with row ``e[7:3]``. Lanes that are not enabled carry all-zero
data and row. Every active element of a gather is written exactly once, in some write of that gather.
The writes of one gather may carry its elements in any order and any grouping, a write holds elements
of one gather only, and the write with ``rf_last`` is the gather's last. Gathers complete in acceptance
order, so all writes of a gather come after the last write of the gather accepted before it. A gather
with an empty mask produces exactly one write, with no lane enabled and ``rf_last`` set. Every other
write has at least one lane enabled. An offered write holds its values until it is taken.

Two active elements at the same address are both written, each with the value of that address.

SECDED code. Data bit d(i), i = 0 to 63, takes Hamming position p(i), the (i+1)-th integer from 3 to 71
that is not a power of two (3, 5, 6, 7, 9, 10, and so on up to 71). Check bit c(j), j = 0 to 6, is the
XOR of every d(i) whose position has bit j set. Check bit c(7) is the XOR of all 64 data bits and
c(0) to c(6). The lane carries ``{c[7:0], d[63:0]}``. An element read from a line whose fill carried an
error (``l2fill_err``) is written with c(0) and c(1) inverted, which a decoder sees as an uncorrectable
error. Zero data gives a zero check byte.

L2 line request (``l2req_``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2req_valid``
     - out
     - 1
     - a line read is requested
   * - ``l2req_ready``
     - in
     - 1
     - L2 takes it
   * - ``l2req_addr``
     - out
     - [40:0]
     - line address ``A[47:7]``
   * - ``l2req_id``
     - out
     - [8:0]
     - identifier to return with both fill beats

Elements of one gather that fall in a line requested recently by the same gather are merged and the
line is read once. "Recently" means that the line is among the last 16 lines that the gather caused to
be requested. A line is never shared between two gathers: a second gather reads it again, because
memory may have been written in between. A fully active unit-stride gather at a line-aligned base
requests exactly 16 lines, and at any other base exactly 17. An identifier is not reused before both
beats of its previous fill have been taken.

L2 fill (``l2fill_``)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``l2fill_ready``
     - out
     - 1
     - 1 in every cycle outside reset and shift mode
   * - ``l2fill_id``
     - in
     - [8:0]
     - the ``l2req_id`` of the request
   * - ``l2fill_beat``
     - in
     - 1
     - 0: line bytes 0 to 63; 1: bytes 64 to 127
   * - ``l2fill_err``
     - in
     - 1
     - the beat carries an uncorrectable error
   * - ``l2fill_data``
     - in
     - [511:0]
     - byte j of the beat at bits 8j+7 to 8j

L2 returns both beats of every request exactly once, at one beat a cycle at most, with any latency,
even in the cycle whose edge takes the request. Beats of different requests may interleave and come in
any order, and the two beats of one request may come in either order. A beat whose identifier is not
waiting for that beat (a stale or repeated beat) is dropped and counted in ``FILL_DROP``. An error on
either beat poisons every element read from that line.

Control port (``axi_``)
-----------------------

AXI4-Lite slave on ``clk_ctl``, 32-bit data, byte addresses ``[7:0]``, no protection bits.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``axi_awvalid`` in, ``axi_awready`` out, ``axi_awaddr[7:0]`` in
   * - write data
     - ``axi_wvalid`` in, ``axi_wready`` out, ``axi_wdata[31:0]`` in, ``axi_wstrb[3:0]`` in
   * - write response
     - ``axi_bvalid`` out, ``axi_bready`` in, ``axi_bresp[1:0]`` out
   * - read address
     - ``axi_arvalid`` in, ``axi_arready`` out, ``axi_araddr[7:0]`` in
   * - read data
     - ``axi_rvalid`` out, ``axi_rready`` in, ``axi_rdata[31:0]`` out, ``axi_rresp[1:0]`` out

A write takes effect once both its address and its data have been taken, which may happen in either
order or in the same cycle. The unit takes one write and one read at a time. A read whose address is
taken no later than the edge that takes the last half of a write to the same register returns the value
from before the write, and one taken later returns the new value. Address bits 1 to 0 are ignored, and
``axi_wstrb`` must be all ones (other strobes write nothing and answer SLVERR). An address that no
register uses, or a write to a read-only register, answers SLVERR (2'b10) and reads 0. Every other access
answers OKAY.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x47435501
     - block identifier and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``enable``: new gathers are accepted. Clearing it stops acceptance; gathers in flight finish.
       Other bits read 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``: a gather is held. Bits 2 to 1: number of gathers held (0 to 2).
   * - 0x0C
     - ``CONFIG``
     - RO
     - 0x00080809
     - bits 7 to 0 request-queue depth (9), 15 to 8 banks (8), 23 to 16 lanes (8)
   * - 0x10
     - ``GATHERS``
     - RO
     - 0
     - gathers completed (writes with ``rf_last`` taken)
   * - 0x14
     - ``ELEMENTS``
     - RO
     - 0
     - elements written (enabled lanes of writes taken)
   * - 0x18
     - ``L2REQ``
     - RO
     - 0
     - line requests taken by L2
   * - 0x1C
     - ``REPLAYS``
     - RO
     - 0
     - lane grants lost to another bank, one per lane and cycle
   * - 0x20
     - ``FILL_DROP``
     - RO
     - 0
     - fill beats dropped as stale or repeated
   * - 0x24
     - ``FILL_ERR``
     - RO
     - 0
     - fill beats written that carried ``l2fill_err``
   * - 0x28
     - ``COUNT_CLEAR``
     - WO
     - n/a
     - writing bit 0 as 1 clears every counter. Reads answer SLVERR and return 0.

The counters are 32 bits wide and wrap. They count in the core domain and are reset by ``rst_n`` only.
An event counts at the edge of its port transfer, a dropped or erroneous fill beat one ``clk`` cycle
later. A clear and an event in the same cycle leave the counter at 0. A clear takes effect within two
cycles of ``clk_ctl`` after the write response, and a read issued after that sees it. A read of
``STATUS`` or of a counter returns the value as it stood at most one ``clk_ctl`` cycle before
``axi_rvalid`` rises.

Throughput and latency
----------------------

An index beat taken in cycle t (``idx_valid`` and ``idx_ready`` both high) places its first active
element at the head of the dense address queue in cycle t+2, when the queue is empty and the coalescer
is not stalled. From the head of the queue to the register-file port takes 8 cycles, both counted,
when the element's line is already in the line buffer, no other element competes for its bank or lane,
and ``rf_ready`` is high. An element whose index beat is taken in cycle t is therefore on ``rf_*`` in
cycle t+9 at the earliest.

A fully active gather at a line-aligned base with unit stride, cold lines, an index source that returns
each beat within 6 cycles of the request and keeps ``idx_valid`` high, and an L2 that returns one beat
per cycle makes its 32 writes in 32 consecutive cycles, both the first and the last counted. At any
other 8-byte aligned base the gather touches 17 lines, 34 fill beats, which the fill port delivers in no
fewer than 34 cycles, so its writes span 33 or 34 cycles.

The figures hold within one gather. With at most two gathers held, a stream of gathers runs slower,
more so as the L2 round trip grows.
