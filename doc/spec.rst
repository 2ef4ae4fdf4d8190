Anglesite-GCU specification
===========================

The gather coalescing unit (GCU) sits beside the vector register file of one core of a 32-core vector
processor. A gather brings a 48-bit base, a 256-bit element mask and a 6-bit tag. The unit fetches only
the index beats that hold active elements, turns each active index into an address, merges the elements
that fall in one 128-byte line, reads each line once from L2 into a line buffer, and writes the 64-bit
elements to the register file eight lanes at a time. Within a fully active unit-stride gather the unit
writes 8 elements per cycle at 900 MHz. With at most two gathers held, a stream of such gathers runs
slower, more so as the L2 round trip grows.

The line buffer is split into eight banks. Each bank is a hardened partition (``lbank``) with four SRAMs,
the fill write path, the payload half of its request queue and the word select. Everything else is in the
top level (``gcu``), on a spine between two rows of four partitions. What a user sees at the ports and
registers is given in the interface specification.

The names below are fixed, because the sign-off limits use them.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``gcu``
   * - partition
     - ``lbank``, instances ``u_bank0`` to ``u_bank7``
   * - core clock
     - ``clk``, 900 MHz (1.111 ns)
   * - control clock
     - ``clk_ctl``, 450 MHz, divided by two from ``clk`` outside the block
   * - scan shift clock
     - ``scan_clk``, 100 MHz, applied on both clock ports in shift mode
   * - modes
     - ``func`` and ``shift``
   * - corners
     - the kit's SS (setup and hold), TT (power) and FF (hold)
   * - resets
     - ``rst_n`` (core domain) and ``axi_aresetn`` (control domain), active low, synchronous
   * - sizing parameter
     - ``RQ_DEPTH`` = 9, entries in the request queue of each bank


Data flow and pipeline
----------------------

A gather is accepted on the issue port when the unit is enabled and holds fewer than two gathers. It gets
the next gather id (``gid``, one bit, 0 and 1 in turn). The mask scan walks the 32 mask slices of eight
bits and requests only the index beats whose slice has an active bit, lowest beat first. Gathers are
scanned in acceptance order, each request carries its gather's tag on ``idx_req_tag``, at most one
request is made per cycle and at most 8 are outstanding. Each returned beat has its active indices
compacted, in element order, into the 16-entry dense address queue (DAQ), and ``idx_ready`` is high only
while the DAQ has room for another 8 entries. A DAQ entry holds the index, the element number, the gid
and a flag that marks the last active element of the gather. The coalescer takes up to eight DAQ entries
per cycle, forms their addresses and lines, and merges elements of one line into groups. A line that is
not in the buffer gets a slot in its bank and is requested from L2. Each group becomes one entry in the
request queue of its bank. The arbiter grants each cycle up to eight elements from entries whose lines
have arrived, one bank per lane, and the granted banks read their SRAMs and drive their lanes toward the
register-file port, where the eight banks are merged into one write.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - clock
   * - issue port and gather contexts
     - ``gcu_issue``
     - top
     - ``clk``
   * - mask scan, index fetch, DAQ
     - ``gcu_scan``
     - top
     - ``clk``
   * - coalescer, L2 request queue, fill input, slot state, request-queue mirrors, arbiter
     - ``gcu_core`` (``gcu_coalesce``, ``gcu_l2req``, ``gcu_fill``, ``gcu_slots``, ``gcu_mirror``,
       ``gcu_arbiter``)
     - top
     - ``clk``
   * - line-buffer bank
     - ``lbank``
     - partition
     - ``clk``
   * - return merge and buffer
     - ``gcu_return``
     - top
     - ``clk``
   * - event counters
     - ``gcu_events``
     - top
     - ``clk``
   * - control registers
     - ``gcu_regs``
     - top
     - ``clk_ctl``

An index beat taken in cycle t is held in the entry register in cycle t+1, compacted and written to the
DAQ at the end of that cycle. Its first active element is at the DAQ head in cycle t+2. From there the
element takes 8 cycles to the register-file port when its line is present, nothing competes for its bank
or lane and ``rf_ready`` is high. The cycle numbers below are used throughout this document.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
     - registered at the end of the cycle
   * - 1
     - coalescer stage 1
     - address add, line, word and bank of each element
     - stage 2 register
   * - 2
     - coalescer stage 2
     - compare with the coalescing table, same-line and same-lane matrices
     - stage 3 window
   * - 3
     - coalescer stage 3
     - bypass compare, groups, slot, table and L2 queue entries
     - mirror entry, ``rq_`` register of the bank
   * - 4
     - arbiter
     - candidate per bank, lanes across banks, replay
     - ``gnt_`` register of the bank
   * - 5
     - partition
     - SRAM read at ``gnt_slot``, payload entry read
     - SRAM output, partition grant stage
   * - 6
     - partition
     - word select, SECDED encode
     - partition output register (``ret_``)
   * - 7
     - return merge
     - OR of the eight banks along the spine
     - ``rf_`` port register
   * - 8
     - port
     - element on ``rf_*``
     -

As an example, take a fully active unit-stride gather at a line-aligned base with cold lines. Each line
holds 16 elements, which arrive as two batches of eight in consecutive cycles. The first batch misses,
allocates a slot and requests the line. The second batch finds the line through the stage 3 bypass and
adds a second entry for the same slot. The gather makes 16 line requests and 32 entries of eight lanes.
Fills come back at one beat per cycle and complete a line every two cycles. The two entries of each line
are granted in the two cycles after it completes. The 32 writes therefore follow the fills without a gap.


Addressing and bank hash
------------------------

The base arrives as ``issue_base[47:3]``, in units of 8 bytes, and a base that is not 8-byte aligned
cannot be presented. The index is a signed 32-bit element index and is sign-extended. In 8-byte units the
element address is ``a8[44:0] = issue_base[47:3] + sext45(index)``, modulo 2^45, which is the byte
address ``A = (base + 8 x index) mod 2^48`` of the interface specification. From it:

* line ``A[47:7]`` (41 bits, ``a8[44:4]``), sent as ``l2req_addr``,
* word ``A[6:3]`` (``a8[3:0]``), the 64-bit word within the line,
* the line offset ``o`` = line - base line, where the base line is ``issue_base[47:7]``; within a gather
  it lies within +-2^27 and 29 bits of it identify the line,
* bank = (o[2:0] + o[5:3] + o[8:6] + o[11:9] + o[14:12] + o[17:15] + o[20:18]) mod 8.

The coalescer keys every compare on the offset and forms the 41-bit line only as the request leaves,
which keeps a 41-bit add off the compare path. The bank is therefore a hash of the line's distance from
the base line, not of the line itself. Lines are never shared between gathers, so this is invisible at
the ports except in the bank field of ``l2req_id``. The properties below hold for offsets as they do for
lines.

Element e takes lane ``e[2:0]`` and row ``e[7:3]``. Index beat b holds elements 8b to 8b+7.

For example, with ``issue_base`` = 0x20000 (byte base 0x100000, base line 0x2000) and index 1000,
A = 0x101F40. The line is 0x203E and its offset 0x3E, whose 3-bit groups 6 and 7 sum to 13. The line
is in bank 5. The word is 8, which lives in SRAM 2 at bits 63:0. With the same base, index 0xFFFFFFFF (-1)
gives A = 0xFFFF8, the word just below the base, and index 0x80000000 gives 0xFFFC00100000 after the wrap
at 2^48.

Moving to the next line adds 1 - 7k to the sum when k groups roll over (k up to 6), or -49 when all seven
do, and neither is a multiple of 8. Two neighbouring lines are therefore never in the same bank.
Power-of-two strides of up to 2^17 lines still spread every eight consecutive elements over at least four
banks. The unaligned example below is the one that sizes the request queue (see Main sizes and margins).
Base 0x308 with unit stride covers lines 6 to 22:

.. list-table::
   :header-rows: 1

   * - line
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
   * - bank
     - 6
     - 7
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0

The table gives the banks of a hash taken on the line itself, as first planned: lines 7, 14 and 21
share bank 7, and with each line but the first and last straddling three batches of eight elements,
bank 7 needs nine request-queue entries. The offset hash that the design uses maps offsets 0 to 16 of any
17-line gather the same way, so offsets 2, 9 and 16 share bank 2; at base 0x308 that is at most seven
entries. We set the depth from the first figure. Whether another word offset of the base needs nine
entries under the offset hash has not been worked through; the bench measures bases at word offsets 1, 8
and 15 and base 0x308 (33 to 34 cycles).


Coalescer
---------

The coalescer has three stages. Stage 1 takes up to eight entries from the DAQ head, all of one gather
(it stops after the entry marked last), reads the base from the context of that gather and computes
address, line, word and bank.

A two-entry batch buffer sits ahead of stage 2, so that the DAQ pop depends on registered state only.
Stage 2 looks up the first two distinct lines of the buffered batch, each with all of the batch's
elements of that line, in the coalescing table; looking up all eight elements would cost about 5,000
cells. The rest of the batch waits in the buffer for the next lookup.

The table has 16 entries (valid, line offset, bank, slot, gid) and holds the lines most recently requested by the gathers in the coalescer, replaced first in, first out. A hit needs the same
line and the same gid, because the line buffer is not coherent and a store may have changed the line
since an earlier gather read it. When the stage 3 window that held the last element of a gather
empties, all table entries of that gid are invalidated, including one written in that same cycle, and a
later gather with the same gid cannot hit them. Waiting for the whole window matters because the last
element can leave first, in group B, while an earlier element of the batch still allocates a line.

Stage 3 holds the two lines of the last lookup with their elements. A line that stage 3 allocates in
one cycle is written to the table at the end of that cycle, too late for a lookup made in the same
cycle. Stage 2 therefore also compares its two lines with the (up to two) lines that stage 3 allocates
in that cycle, and takes a match of line offset and gid as a hit. The gid matters here as in the table:
the first element of the next gather must not hit a line that the previous gather allocated a cycle
earlier. Without this bypass a unit-stride gather would fetch each line twice.

Each cycle stage 3 forms up to two groups, one per line, for two different banks. A group takes the
first element of each lane among its line's elements. A group whose line misses gets the next slot of its
bank, an entry in the 4-entry L2 request queue and a table entry. A hit uses the slot from the table or
the bypass. The second line goes only if its bank differs from the first's and it cannot overtake the
first line's allocation. Elements left out of a group form a later group of the same line, which then
hits. Two elements of one line in the same lane therefore go into separate groups, and two active
elements at the same address are both written.

A group is not formed when its bank has no free request-queue entry, or, for a miss, when its bank has
no free slot or the L2 request queue has room for fewer than two lines. The second group can be dropped
for a cycle while the first goes ahead. The L2 request queue takes up to two lines per cycle and sends one per cycle into the
``l2req_`` port register.


Slots and line identifiers
--------------------------

Each bank has 64 slots, one per SRAM row. Slots are allocated in circular order and released in the same
order, with an allocation pointer, a release pointer and a count per bank. Per slot the top keeps the two
beat-received bits and a poison bit. The line request id is ``{bank[2:0], slot[5:0]}``, and the fill
returns it.

Only the slot at the release pointer is checked, and a bank releases at most one slot per cycle. The slot
is released when all of these hold:

* both fill beats have been written,
* no valid table entry names it (bank and slot),
* no element in coalescer stages 2 or 3 names it through a hit,
* no valid request-queue entry names it.

The third condition covers an element that hit the line in stage 2 in the same cycle in which another
miss evicted the line from the table. An id is never reused before both beats of its previous fill have
been taken, because the first condition holds it until then.


Fill path
---------

The ``l2fill_`` port is registered on entry. We call the cycle in which a beat is at the port P0, and the
entry register holds it in P1. In P1 the id is decoded. If the slot is allocated and waiting for that
beat, ``fill_valid`` of its bank is raised with ``fill_slot``, ``fill_beat`` and ``fill_data`` (one bus
shared by all banks), the slot's beat bit is set at the end of P1, and ``l2fill_err`` is ORed into its
poison bit. When the beat completes the line, the mirror entries of that bank and slot are marked filled,
with the poison bit. A mirror entry written in the same cycle for that slot is written as filled. Any
other beat is dropped and counted in ``FILL_DROP``. ``l2fill_ready`` is a register that is 1 outside
reset and shift mode, and L2 is never held off.

The partition samples ``fill_*`` at the end of P1 and writes the SRAMs at the end of P2. Fill beat 0
writes SRAMs 0 and 1 and beat 1 writes SRAMs 2 and 3, which needs no write mask. A line completed in P1
can be granted in P2, and the partition reads it at the end of P3, after the write. The distance from the
beat at the port to the first grant that can read it is therefore 2 cycles.

At one beat per cycle the fill port bounds any gather. A line-aligned fully active unit-stride gather
needs 32 beats and writes in 32 cycles. Any other 8-byte aligned base touches 17 lines, 34 beats, and its
writes span 33 or 34 cycles.


Request queues and arbiter
--------------------------

Each bank's request queue is split. The payload of an entry (the 4-bit word and 5-bit row of each lane)
is written into the partition over ``rq_*``, and its control state is kept at the top in a mirror of the
queue. The arbiter can then see all entries of all banks in one cycle without a round trip through a
partition boundary.

.. list-table:: mirror entry
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - entry in use
   * - gid
     - 1
     - gather of the group
   * - slot
     - 6
     - line slot in the bank
   * - lanes
     - 8
     - lanes still to be granted
   * - ram
     - 4
     - SRAMs that hold any word of the entry, the OR over its lanes of onehot(word[3:2])
   * - filled, poison
     - 2
     - both beats of the line written, and the error flag of the line
   * - age
     - per entry
     - order of allocation, oldest first

Free entries are found by a priority encoder, and the entry number is ``rq_idx``. An entry is freed when
its last lane is granted.

The arbiter completes a grant and its replay in one cycle (cycle 4). For each bank it picks as candidate
the oldest entry that is filled, belongs to the oldest gather still returning elements, and whose ram
mask does not meet the SRAM pair that a fill in this cycle's P1 register is writing in that bank (beat 0
SRAMs 0 and 1, beat 1 SRAMs 2 and 3). That fill is written at the same edge as a grant of this cycle
would read, which is why it is excluded. Across banks each lane goes to one bank, with a rotating
priority per lane whose pointer moves past the winner. The grant of a bank is the set of lanes of its
candidate that it won. Lost lanes stay in the entry and are offered again in the next cycle, and each
lane lost in a cycle counts once in ``REPLAYS``, however many banks lose it.

Per bank the grant register carries ``gnt_valid``, ``gnt_idx``, ``gnt_slot``, ``gnt_lanes``, ``gnt_ram``
(the ram mask of the entry) and ``gnt_poison``. Because the ram mask travels with the grant, each SRAM
enable in the partition is an OR of two mask bits and the valid, at most two gates from its ports.

All grants of a cycle belong to the oldest gather, and a write does not mix gathers. The arbiter keeps
the remaining element count of each gid, loaded from the popcount of its mask when the count arrives a
few cycles after acceptance, and a started bit that says the count is there. Nothing of a gather is
granted before its started bit is set, because before that its count reads 0 and would complete it at
once with an empty write. A grant cycle subtracts
the number of lanes granted. The cycle that brings the count of the oldest gather to zero is marked last,
completion of the gather is signalled, and the oldest-gather pointer moves on. A gather with an empty
mask produces one write with no lane enabled when it becomes the oldest. With the grant the arbiter sends
the union of granted lanes, the tag and the last flag to the return unit, which delays them two cycles to
meet the data.

Return credits keep the return buffer from overflowing. The arbiter holds 6 credits, one for the port
register and one for each of the 5 buffer entries. A cycle with a grant or an empty-mask write uses one,
and a write taken at the port (``rf_valid`` and ``rf_ready``) returns one. A write granted in cycle 4 is
taken at the earliest in cycle 8 and its credit can be used again in cycle 9, so 5 credits sustain one
write per cycle and the sixth is spare.

The wake input of each bank is a top register that is high in each cycle in which the bank's
``fill_valid``, ``rq_valid`` or ``gnt_valid`` is high.


Line-buffer bank
----------------

The partition stores 64 lines of 128 bytes in four ``fakeram7_64x256`` SRAMs (``u_ram0`` to ``u_ram3``)
behind one SRAM wrapper. Beat b of a line (words 8b to 8b+7) is held by SRAMs 2b and 2b+1 at the row
given by the slot: the even SRAM keeps the low 32 bits of each of the eight words and the odd SRAM the
high 32 bits, word 8b+i at bits 32i+31 to 32i. The even SRAMs stand in the west stack and the odd ones in
the east stack, so each half of the word select reads only the SRAMs beside it and no line bit crosses
the partition (see Floorplan).

.. list-table::
   :header-rows: 1

   * - SRAM
     - words
     - bits of each word
     - written by
   * - ``u_ram0``
     - 0 to 7
     - 31 to 0
     - beat 0
   * - ``u_ram1``
     - 0 to 7
     - 63 to 32
     - beat 0
   * - ``u_ram2``
     - 8 to 15
     - 31 to 0
     - beat 1
   * - ``u_ram3``
     - 8 to 15
     - 63 to 32
     - beat 1

The kit ships only a black box for this SRAM, and the project provides a model that matches its Liberty
(synchronous read with one cycle of latency). Because the Liberty is typical-only, SRAM timing carries a
10% derate and any timing figure that depends on it is an estimate. Every SRAM enable is held off in
shift mode and while the partition's registered reset is asserted. The scan chains invert, so after a
shift the registers hold a pattern of ones and zeros, and without the reset term a write register left
at one would write an SRAM at the first capture edge. A fill beat sampled at the edge where ``rst_n`` is
first seen low is therefore not written. The top clears its slot state in reset, so no line is read
before it is filled again.

The fill register samples ``fill_*`` and writes the beat's SRAM pair at the next edge. The payload store
holds ``RQ_DEPTH`` entries of 72 bits (8 lanes of a 4-bit word and a 5-bit row), written at entry
``rq_idx`` when ``rq_valid`` is sampled. ``gnt_ram[q]`` names a quarter of the line (words 4q to 4q+3),
and a grant enables both SRAMs of the beat that holds each named quarter, with ``gnt_slot`` as the address, and registers the payload entry ``gnt_idx`` together with
the lanes and poison. Each granted lane's 4-bit word is decoded before that register into a one-hot
pick of 16, so the select gates are driven straight from flops, and the 128 picks are held twice, one
copy for the low word halves in the west SRAM stack and one for the high halves in the east stack. In
the next cycle the word select takes the 64-bit word of each granted lane from the 1,024-bit line (a 16
to 1 choice per lane), and the SECDED encoder of the interface specification
adds the check byte, with c(0) and c(1) inverted for a poisoned line. Lanes not granted are zero in both
data and row. The output register loads the result and is cleared at the following edge unless a new
result arrives, and ``ret_*`` are zero in any cycle that carries no result. Zero is a codeword and only
one bank drives a lane in a cycle, which makes the OR of the banks' codewords the codeword of the
element.

The root clock gate of the partition is enabled by ``wake``, its reset, a valid fill register, a valid
grant stage, or an output register that is not yet clear. The last term keeps the clock running for the
edge that clears the output register after the last grant.

.. list-table:: partition ports (I = ceil(log2(RQ_DEPTH)) = 4)
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``fill_valid``, ``fill_slot``, ``fill_beat``, ``fill_data``
     - in
     - 1, 6, 1, 512
     - fill beat for this bank
   * - ``rq_valid``, ``rq_idx``, ``rq_word``, ``rq_row``
     - in
     - 1, I, 32, 40
     - payload entry, lane k at ``rq_word[4k+3:4k]`` and ``rq_row[5k+4:5k]``
   * - ``gnt_valid``, ``gnt_idx``, ``gnt_slot``, ``gnt_lanes``, ``gnt_ram``, ``gnt_poison``
     - in
     - 1, I, 6, 8, 4, 1
     - grant
   * - ``ret_data``, ``ret_row``
     - out
     - 576, 40
     - lanes toward the return merge, in the ``rf_data`` and ``rf_row`` layout
   * - ``wake``
     - in
     - 1
     - root clock gate enable
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's registered core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

This is 1,249 signal pins. Each input is registered inside the partition or goes straight to an SRAM
input or the root gate, and no path crosses the boundary without a register.

.. list-table:: partition port timing (E is the rising edge at which the partition samples the port)
   :header-rows: 1

   * - ports
     - edge E
     - edge E+1
     - result
   * - ``fill_*``
     - fill register loads
     - SRAM pair of the beat written at ``fill_slot``
     - line readable by a grant sampled at E+2 or later
   * - ``rq_*``
     - payload entry ``rq_idx`` written
     -
     - entry readable by a grant sampled at E+1 or later
   * - ``gnt_*``
     - SRAMs read at ``gnt_slot``, payload entry ``gnt_idx`` registered with lanes and poison
     - output register loads the selected and encoded lanes
     - ``ret_*`` valid in the cycle after E+1, zero in every other cycle

The top never grants an SRAM at the edge at which a fill writes it, and it grants a slot only from the
edge E+2 after the edge E at which the slot's last fill beat was sampled.


Return merge and buffer
-----------------------

In cycle 7 the ``ret_data`` and ``ret_row`` of the eight partitions are ORed along the spine, first the
two partitions of each column and then a chain toward the east end. The tag, lane enables and last flag
from the arbiter arrive two cycles after the grant and join the data there, to give ``rf_en``, ``rf_tag``
and ``rf_last``.

A 5-entry buffer sits ahead of the ``rf_`` port register. An empty buffer is bypassed, and a write
reaches the port register at the end of cycle 7. The port register loads when it is empty or when
``rf_ready`` is high (``!rf_valid_q | rf_ready``). ``rf_ready`` drives that load enable directly, because
a registered ready would either repeat a write or halve the rate. The same holds for ``l2req_ready`` and
``idx_req_ready``.

Every arriving write is also written into the buffer entry at the write pointer, even when it goes
straight to the port register. ``rf_ready`` then reaches only the port register's load and the buffer's
pointers and count, and no entry clock gate, whose clock pin takes the clock early in the tree. A
bypass finds the buffer empty and moves no pointer, so that entry is free and is written again before
it is read. The cost is one entry's 631 registers clocked in nearly every cycle of a sustained
workload.


Control domain
--------------

The AXI4-Lite slave and the control registers (``gcu_regs``) run on ``clk_ctl``. The registers and their
access rules are given in the interface specification. ``CTRL.enable`` is read by the issue unit in the
core domain, and ``STATUS`` reads the busy flag and the number of gathers held from the issue unit. A
gather counts as held from its acceptance until its write with ``rf_last`` is taken, and only then is its
gid free for the next gather.

The event counters (``gcu_events``) count in the core domain and are reset by ``rst_n``. The control
domain reads them directly, and no single-cycle event has to cross between clocks. A write of
``COUNT_CLEAR`` holds the clear for one ``clk_ctl`` cycle, which is two ``clk`` cycles, and a clear and
an event in the same cycle leave the counter at 0.


Clocks
------

``clk`` (1.111 ns) and ``clk_ctl`` (2.222 ns) arrive on their own ports. ``clk_ctl`` is made outside the
block by dividing ``clk`` by two, and each of its rising edges coincides with every other rising edge of
``clk``. It is constrained as a clock generated from ``clk`` with a division of two, which gives the
timer the phase relation.

A crossing between the domains is then an ordinary timed path. A path from a ``clk`` flop launched at
``clk`` edge k is captured at the next ``clk_ctl`` edge, which is edge k+1 or k+2 of ``clk``, and the
timer checks the tighter case, one ``clk`` period. A path from ``clk_ctl`` launches at an edge that is
also ``clk`` edge k and is captured at ``clk`` edge k+1, again one period. Hold is checked at the
coincident edges as within one clock. When these checks pass, the data never changes inside the capturing
flop's setup and hold window, so no flop can go metastable and a synchronizer would only add latency. A
32-bit counter is sampled whole for the same reason. No timing exception is needed on these paths.

Both trees are balanced to the same insertion delay at the top, because their skew counts in full against
these one-period paths. In shift mode the tester drives the 100 MHz scan clock on both ports.


Resets
------

Both resets are synchronous and active low, because the kit's scan flops have no asynchronous reset. The
top registers each reset on entry (``rst_n`` into ``rst``, ``axi_aresetn`` into ``axi_rst``, one flop
each, active high), and the units use the registered reset. A partition receives ``rst`` (as its
active-low ``rst_n``) and registers it again. While ``rst`` is high, all valid and ready outputs of the
core domain are 0, and likewise ``axi_rst`` for the control domain. These outputs are forced low after
their registers and are 0 already in the first cycle of reset. Each clock gate enable includes the reset
to let a synchronous reset reach all flops, and the reset term of an enable passes at most one register.

``rst_n`` alone clears the datapath, the queues, the slot state, the partitions and the event counters,
and the control registers keep their values. ``axi_aresetn`` alone returns the registers to their
defaults and drops any AXI response, while gathers in flight finish. ``rst_n`` is the reset of the core's
whole vector domain, which also holds the index source and the L2 interface. Outstanding index beats and
fills are dropped outside the unit as well. A stale fill that arrives anyway is dropped by the fill path.

The minimum lengths follow from the chain from the reset pin to the deepest flop. Counting the ``clk``
edges from the first one at which ``rst_n`` is sampled low:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - top
     - partition
   * - 1
     - entry register takes ``rst_n``, valid and ready outputs forced to 0
     -
   * - 2
     - gate enable registers take ``rst``
     - reset register takes ``rst``
   * - 3
     - every flop cleared
     - gate enable registers take the reset
   * - 4
     - return merge register drops what the partitions drove before they cleared
     - every flop cleared, output register zero

The top must still be in reset at edge 4, so that nothing a partition held from before the reset (or from
power-up) reaches a running top. That takes ``rst_n`` low at edges 1 to 3. We set the minimum at 4 rising
edges of ``clk``, which keeps one edge in hand. When the top leaves reset the partitions stay in reset
for one more cycle, but the top cannot drive a fill, payload or grant before a gather has been accepted,
which is several cycles later.

The control domain has no partition. Its entry register takes ``axi_aresetn`` at ``clk_ctl`` edge 1, the
gate enable registers at edge 2, and all control flops clear at edge 3. ``axi_aresetn`` must therefore be
low for at least 2 rising edges of ``clk_ctl``.


Scan
----

Scan is full scan with the kit's SDFH flops, inserted and stitched by the project's own script after
synthesis. The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` at both levels and ties
``scan_out`` low until stitching. Each partition has four chains of about 500 flops. The top passes the
32 partition chains straight to its ports and stitches its own flops into twelve more, so the top has 44
chains and none is much over 1,000 flops. Because both clock ports
carry the same shift clock and the trees are balanced, a chain may pass between ``clk`` and ``clk_ctl``
flops, and the shift mode's hold check covers those hops.

With ``scan_en`` high every clock gate is forced open (its test enable is ``scan_en``), the SRAM wrapper
holds both SRAM enables off, and every valid and ready output is ANDed low after its register.


Clock gating
------------

The idle limit (standard-cell power at most 15% of full load) puts gating near the root of each
partition. Clock gates are instantiated in the RTL through ``gcu_clock_gate``, a wrapper around
``ICGx1_ASAP7_75t_R`` with its test enable tied to ``scan_en``. There are two levels. A root gate in each
partition and in each large top unit is enabled while the unit holds work or is about to receive it. Leaf
gates enable each register group on its load condition, and those flops need no load multiplexer. Every
enable includes reset, and a partition's root gate stays open until its output register has been cleared
after the last grant. Enables come from registers or short logic, because the latch-based gate has a
setup check to the rising edge. At least 90% of flops sit behind a gate.


Floorplan
---------

The die is a rectangle of about 1.5:1. Four partitions form a north row and four a south row, with their
pin edges facing a horizontal spine of top logic. The partition has its pins on its own north edge, so
the south row places it unturned and the north row uses the same partition mirrored about the x axis. Channels between partitions, and between a partition and the die edge, are at most 12 um.

Inside the partition the four SRAMs (33.25 x 46.8 um each, 6,224 um2 together) stand in two stacks of two
on the side edges, 93.6 um high. Their pins are on one long edge. The west stack is mirrored about the y
axis and both pin edges face the central column, where the word select takes the 1,024-bit line. The fill
register, payload store and output register sit in a band of about 14 um along the spine edge.

Utilization is standard-cell area (taps included, fill and decap excluded) over core area less SRAM area,
and must be 53% in the final layout. So the core area is the cell area / 0.53 + 6,224 um2. The die shape
bounds the partition as well. With partition width w, height h, channel c, spine height S and an edge
band m between each row and its north or south die edge:

* die width W = 4w + 5c, die height H = 2h + S + 2m, and W = 1.5 H,
* so 5c = 3h + 1.5S + 3m - 4w, and c at most 12 um gives w at least 0.75h + 0.375S + 0.75m - 15 um,
* which with the 100 um spine is 0.75h + 22.5 um + 0.75m, and about 0.75h + 24.1 um with the top's
  edge band of 2.16 um.

The flow applies the exact form. The top snaps the spine's far edge to the 0.27 um row grid and keeps
each channel one 0.432 um column step under 12 um, so the bound is (1.5 H - 5 x 11.568) / 4. At the
partition's height of 116.91 um (H = 338.31 um) that is 112.41 um, and the partition, 114.70 um wide
because of its 46 um SRAM column, meets it.

The first estimate of 2,500 um2 of cells gives a core of 2,500 / 0.53 + 6,224 = 10,941 um2. The height is
the SRAM stacks plus the band, 93.6 + 14 = 107.6, about 108 um, and the width is then 10,941 / 108 = 101
um. As a check, 2,500 / (101 x 108 - 6,224) = 53.4%. That width is short of the bound, 0.75 x 108 + 24.1
= 105.1 um. With 12 um channels the die would be 4 x 101 + 5 x 12 = 464 um wide and 2 x 108 + 100 + 2 x
2.16 = 320.3 um high, 1.45:1, and at 1.5:1 (480.5 um wide) the channels would be 15.3 um. These figures
are estimates, and the first synthesis replaces the cell area and with it the outline.

The outline as built is not the 53% one. The final layout of partition route 2 has 2,242 um2 of cells
(taps, tree and repair included). At 53% that needs a core of 2,242 / 0.53 + 6,224 = 10,454 um2; at the
core height of 114.75 um (the stacks, their keep-outs and the 20 um band) the core is 91.1 um wide,
which leaves 91.1 - 2 x 33.25 - 2 x 4 = 16.6 um for the column between the stacks' pin edges, and a
partition of about 93.3 x 116.9 um with its 1.08 um margins. The top would then be 4 x 93.3 + 5 x 12 =
433 um wide at most with 12 um channels, against 338 um of height with the 100 um spine (or 318 um with
80 um): 1.28:1 to 1.36:1, short of 1.5:1, because the channels may not grow past 12 um. The first
detailed routes showed that the word select, the read data going up to the band and the lower SRAMs'
write data coming down all cross the column's middle on M3 and M5: with a column sized from the
synthesized area at 53% (probe g1) global routing kept about 5,500 gcells of overflow, at 40 um with
padded cells 464, and a 46 um column routed clean (partition route 2 in the run records). The partition is therefore sized from
two SRAM widths (2 x 33.25 um), their 4 um keep-outs and a 46 um column, with a 20 um band: die 114.70 x
116.91 um, core 112.54 x 114.75 um, and 33.5% utilization in the final layout of route 2, against 53%.
The 53% target is open; it needs either a select that does not cross the column (the RTL change that
the run records name) or more routing layers than M1 to M6.

With the 114.70 um partition an 80 um spine gives a die of about 477 x 318 um at 1.5:1, which leaves
channels of 3.6 um, and the top's global routing on the 80 um spine kept about 1,000 to 3,600 gcells of
horizontal overflow where every east-west wire crosses the west edge of the arbiter box. The spine is
therefore 100 um: die 509.11 x 338.31 um (1.505:1) with channels of 10.15 um between partitions and 9.94 um at the east and west edges, from the floorplan of
the top's route 1 (run records).

The SRAM's pins sit on every M4 track of its read and write windows, so each SRAM is placed with its pins
on the partition's M4 tracks (its origin a whole number of 48 nm tracks from the track origin, after its
orientation). A pin between two tracks can only be left by a via on the pin, and a window of 256 such
vias cannot meet the V4 spacing and the M5 end-of-line rules. The M4 end-of-line keep-out also forbids a
wire from ending beside a neighbour that runs on, so the wires of a window leave side by side and change
layer beyond the SRAM's keep-out.

The units follow the data along the spine. The mask scan and the coalescer are near the east end, the
arbiter and the queue mirrors at the middle, and the fill input register at the west end. The issue,
index and register-file ports sit at the east end of the spine on M4 and M6, and the L2 ports at its west
end. The control port, both clocks, the resets and scan enter from the north edge through the middle
channel, and the register block and the clock root sit at its foot on the spine. The fill bus is
registered again only inside each partition, and the L2 request path crosses the spine with one pipeline
stage. If timing ever needs a fill stage halfway along the spine, the fill-to-grant distance becomes 3
cycles and the arbiter's fill check has to move with it.

The spine height comes from the wires that run along it. At the worst cut they are:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - fill bus (``fill_data``, ``fill_slot``, ``fill_beat``, eight ``fill_valid``)
     - 527
   * - return merge (``ret_data``, ``ret_row``)
     - 616
   * - two push buses for the payloads of groups A and B (valid, index, word, row)
     - 154
   * - grants of eight banks
     - 192
   * - wake
     - 8
   * - total
     - 1,497

The ``rq_`` register of each bank is placed beside its partition and takes group A or B from the two push
buses. Eight copies of the payload do not run along the spine. The 100 um spine has 2,083 horizontal
tracks on M4 (48 nm pitch) and 1,562 on M6 (64 nm pitch). The buses take about 41% of them and leave the
rest for the spine logic and the power straps. Each partition edge (114.70 um) carries 1,249 pins, which
use both M3 and M5.


Power grid and IR drop
----------------------

Partitions have M1 and M2 rails and straps on M5 and M6, and their supply pins are on M6. The top has its
own rails and straps up to M7, and M8 and M9 form a mesh that carries only power. The top is fed from
flip-chip bumps on a 50 um pitch for each rail, which the IR analysis takes as source points on the M9
straps.

The limit is a static drop of 3% per rail. The drops of the two levels add at a partition, so the limit
is shared out as 2.5% for the top grid (from the bumps to the partition supply pins) and 0.5% inside a
partition, and the IR check adds the two at each partition. Each SRAM is taken at 2.0 mW.


Timing budgets
--------------

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, hold at SS and FF. Clock uncertainty is 33 ps
for setup and 8 ps for hold.

.. list-table:: top port budgets, mode ``func``
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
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

Each budget applies to both directions of its interface, with a minimum delay of zero. The requirements
give no budget for the resets. ``rst_n`` comes from the reset controller of the vector domain, like the
L2 interface, and takes its budget, and ``axi_aresetn`` takes the budget of the AXI4-Lite port. Inputs are driven
by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Inputs are registered on entry and outputs leave from
registers, apart from the ready inputs noted under Return merge and buffer and the output AND with the
reset and ``scan_en``.

At a partition boundary the top gets 60% of the cycle and the partition 40%.

.. list-table:: partition budgets, ``clk`` at 1.111 ns
   :header-rows: 1

   * - ports
     - external delay (top)
     - inside the partition
   * - inputs (``fill_``, ``rq_``, ``gnt_``, ``rst_n``)
     - 667 ps
     - 444 ps, 411 ps after uncertainty, to the capturing flop, SRAM pin or gate
   * - ``wake``
     - 333 ps
     - 778 ps, because it drives the root clock gate, whose clock pin is early
   * - outputs (``ret_``)
     - 667 ps
     - 444 ps, 411 ps after uncertainty, from the clock pin to the port

The SRAM enables are the tightest inputs, which is why ``gnt_ram`` reaches each one through at most two
gates.


Technology set-up
-----------------

A set-up script generates, from the installed kit at build time, the don't-use list, the clock cell list,
the Vt groups, per-layer RC for pre-route estimates and a setup margin for each stage (synthesis,
placement, clock tree and global route). It only adds restrictions, and the kit's decks apply unchanged.

* The don't-use list removes cells that the flow must not place, and the clock cell list names the
  buffers, inverters and gates that the clock tree may use.
* The Vt groups (the kit's RVT, LVT and SLVT libraries) let each level hold SLVT to at most 32% of its
  cells.
* Per-layer RC must bring pre-route capacitance within 5% of extraction on each layer from M2 up.
* The margin of each stage must cover the largest slack loss to sign-off among the 500 worst endpoints, and
  it falls to zero at sign-off.

The margins start as estimates and are replaced by the figures of a routed run. The correlation and
margin record keeps them.


Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - request-queue depth ``RQ_DEPTH``
     - 9
     - base 0x308 needs 9 entries in bank 7 (see Addressing and bank hash)
   * - request-queue index ``I``
     - 4 bits
     - ceil(log2(9))
   * - DAQ
     - 16 entries
     - a beat of 8 can be written while the coalescer takes 8
   * - outstanding index requests
     - 8
     - a source that answers within 6 cycles, plus the request and entry registers
   * - coalescing table
     - 16 lines
     - the merge window of the interface specification
   * - L2 request queue
     - 4 lines
     - two pushes per cycle, one pop, stall below two free
   * - slots per bank
     - 64
     - one per SRAM row
   * - gathers held
     - 2
     - one-bit gid
   * - return credits
     - 6
     - port register and 5 buffer entries, 5 needed for one write per cycle
   * - fill-to-grant distance
     - 2 cycles
     - at most 8 allowed
   * - partition, die
     - 114.70 x 116.91 um, 509.11 x 338.31 um
     - a 46 um column between the SRAM stacks, the least that routed (see Floorplan); the top's 1.5:1
       shape with 12 um channels needs a width of at least 112.41 um at this height; the 53% estimate
       was about 101 x 108 um, too narrow for it
   * - spine
     - 100 um
     - 1,497 wires on about 41% of its M4 and M6 tracks, and 1.5:1 with the wider partition
   * - IR drop
     - 2.5% top, 0.5% partition
     - 3% per rail in total
   * - partition boundary
     - 60% top, 40% partition
     - 411 ps inside the partition after uncertainty

The requirements put the depth at 8 and accept 4 to 12, and the sustained rate under bank conflicts
follows it. At 8, the unit-stride gather at base 0x308 puts nine entries into bank 7 (three each for
lines 7, 14 and 21). The ninth can be written only after line 7 has arrived and been granted, so the
gather pays the L2 latency twice. Worked by hand with a 60-cycle L2, its writes span about 63 cycles
instead of 33 or 34. Any depth from 9 to 16 needs the same 4-bit index.

The depth is set to come nearest the customer's total of about 186,000 placed cells. The first
synthesis gave about 15,200 cells for the partition (about 17,100 after the clock tree) and about
77,000 for the top with the partitions as black boxes, because the split queue keeps its control, the
coalescer and the return buffer at the top. At a depth of 12 all levels come to about 214,000 cells.
Every entry costs 72 payload flops in each partition and a mirror entry at the top, so the smallest
depth that the base 0x308 case allows, 9, comes nearest. Synthesized at depth 9, the partition has
14,272 cells and the top 69,763, about 184,000 over all levels before clock trees and repair (partition
run 9 and top 3 in the run records). The top is far over the customer's own estimate of 18,000 cells,
because the split queue keeps its control, the mirrors, the coalescer and the return buffer at the top,
and cutting it would mean moving the queue control into the partitions, which the one-cycle arbiter
rules out.

The planned sizes are therefore 93,000 cells for the top and 19,000 for the partition, so that the size
check, which fails above 1.5 times the plan, fails at twice each level's synthesized count (139,500 and
28,500). Placed, each partition holds 15,419 cells (partition route 5) and the top 79,103 of its own
(top route 3), 202,455 over all levels against the customer's 186,000, 9% over. Buffers, tie cells and
the clock tree aside, the levels hold 155,805 logic cells (the sign-off command's figures for those runs).

Each stage before routing repairs setup against the sign-off uncertainty of 33 ps plus the level's margin
for that stage. The margin is the largest slack that one of the level's 500 worst sign-off endpoints lost
from that stage to sign-off, plus 5 ps and rounded up to 5 ps. The losses were measured on the saved
stage databases of top route 3 and partition route 5 with the stage estimates that the flow applies from
now on, and on partition route 6, the first run on them. While the clocks are ideal, each clock gate, the
registers behind it and each macro clock pin take the latency measured in the routed run. At synthesis
each net carries 1.0 fF (partition) or 1.5 fF (top) of wire. The layer resistance and capacitance are
fitted to extraction, and the top's clock tree stage scales the placement wire estimate by 1.2. Scan
inputs and scan output ports count from placement on, because the chains are stitched after global
placement. The floorplan's repair and the synthesis mapping aim at the placement margin, because the
synthesis margin covers repeaters that only placement inserts.

The synthesis margin stays large. About 200 endpoints of the top and 20 of the partition lose more than
100 ps there, on paths that placement later buffers across the spine, from a port or from the grant
registers to the output registers. The partition's placement and clock tree margins are set by a few
output register inputs of partition route 6, with about 200 ps of slack at sign-off, whose select wires
came out longer than the placement estimate; the median loss there is -8 ps and 14 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - partition margin
     - largest loss, partition routes 5 and 6
     - top margin
     - largest loss, top route 3
     - largest loss before the stage estimates (partition route 5, top route 3)
   * - synthesis
     - 295 ps
     - 242.4 ps, 289.1 ps
     - 250 ps
     - 241.3 ps
     - 307 ps, 497 ps
   * - placement
     - 110 ps
     - 35.7 ps, 103.5 ps
     - 70 ps
     - 64.5 ps
     - 214 ps, 306 ps
   * - clock tree
     - 145 ps
     - 68.8 ps, 138.1 ps
     - 75 ps
     - 32.0 ps
     - 75 ps, 133 ps
   * - global route
     - 30 ps
     - 25.8 ps, 25.4 ps
     - 50 ps
     - 41.1 ps
     - 28 ps, 94 ps


Verification figures
--------------------

The top testbench prints ``FIGURE ustride_write_cycles N``, the cycles from the first to the last
register-file write of a fully active unit-stride gather at a line-aligned base with cold lines, both
counted, which must be at most 32. It reports the same span at an unaligned base as a second figure
against the fill-port bound of 33 or 34, and it measures the latency from index-beat acceptance to the
register-file port, which the fixed two-cycle front end turns into the DAQ-head latency of at most 8
cycles.

The partition bench's ``idle`` test ends with a 500-cycle load window and a 500-cycle idle window for
the idle power figure. Both benches' sources hold every input field at its last value while its valid
is low, as the interface requires of a source and as the top's gated port registers do for the
partitions, and each bench fails a run in which one of its own sources does not. Random field values
come only with a valid that is high, or at the partition in shift mode.

Beyond the sign-off command, the project's own checks measure the physical targets. Each reads the
final layout or the sign-off run, and each fails when its input is missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - target
     - how it is measured
     - bound
   * - partition utilization
     - standard-cell area (taps and tie cells in, fill, decap and other physical-only cells out) over
       the core area less the SRAM area, on the final partition
     - 53%, judged from 51 to 55%
   * - top channels
     - the gaps between neighbouring partitions, and between a partition and the die edge, other than
       the spine edge
     - at most 12 um
   * - SLVT share
     - SLVT share of standard-cell area and of standard-cell count, per level
     - at most 32% of each
   * - gated flops
     - flops (not clock gates or macros) whose clock comes from the root only through a clock gate's
       output, through buffers and inverters
     - at least 90% per level
   * - idle power
     - standard-cell power at TT over the bench's idle window against its load window (the
       ``load_*_ns`` and ``idle_*_ns`` figures), per level, macros and partitions left out
     - at most 15%
   * - IR drop
     - the top's drop at each partition's supply pins plus the partition's own worst drop, per rail
     - at most 3% of 0.7 V (21 mV)
   * - layer capacitance
     - per layer from M2 up, the extracted ground and coupling capacitance of every routed signal
       segment over the layer's routed length, against the flow's pre-route value; layers with at
       least 1% of the routed length are judged
     - within 5%
   * - stage margins
     - for the 500 worst endpoints at sign-off (func, SS), the stage's slack with its margin added back
       less the sign-off slack; an endpoint missing from a stage's record fails that stage, and scan
       inputs and scan output ports count from placement on
     - the stage margin covers the largest loss

Gate-level simulations complete the checks. The scan shift simulation traces every chain in the final
netlist (length and inversions), shifts a random pattern longer than the longest chain and a walking
one through all of them and compares every bit. The four-state simulation runs each level's synthesized
netlist in Icarus from reset at its minimum length with idle inputs and then one short transfer, and
fails if a control output is ever unknown after reset. At the top it also fails if the tag, or the data
or row of an enabled lane, of an offered register-file write is unknown, and it checks each partition's
``ret_*`` from the same cycle as the top's own outputs. Because Icarus takes a rise to an unknown value
as a rising edge, a clock gate with an unknown enable would clock its flops as if open, so the
simulation also fails on a gate whose enable is unknown at a rising edge from edge 2 at the partition
and edge 3 at the top, when every reset term has reached the gates. The payload word registers have no
reset, but they reach the output register only through the pick registers, which load zero in every
reset cycle, so ``ret_*`` is known from edge 4 of the minimum reset in the netlists as in the RTL.

RTL freeze
----------

The RTL is frozen at commit caee84d, after the first full pass (partition route 2, top route 1). Its
logic last changed in e53681a; caee84d only delays the partition's SRAM read-while-written simulation
check until the bank's first reset. From here on each RTL change needs a reason from a report, a review
finding or a failing test, and CI runs line and branch coverage at both levels with the benches and
mutants.

Cell counts at the freeze, with ``RQ_DEPTH`` = 9: the partition has 14,199 synthesized cells and 17,739
in its final layout (partition route 2); the top has 69,763 synthesized cells with the partitions as
black boxes and 93,335 after global routing (top route 1). Over all levels that is about 183,000
synthesized and about 235,000 placed cells, against the customer's 186,000 placed.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 7f18294
     - The partition's word is decoded to one-hot picks ahead of the grant register, and the picks
       are held in two copies, one for each SRAM stack (``lbank_grant``, ``lbank_select``).
     - review finding R18, partition route 2 setup and slew at SS
   * - 2829264
     - Every SRAM enable of the partition also needs the registered reset low (``lbank_sram``).
     - review finding R32, partition route 7's gate-level scan test
   * - cb7ad89
     - Each ``fill_valid`` is formed from its own bank's received bit, without the 8:1 select of the
       banks' received bits (``gcu_fill``). Every write that reaches the return buffer is written into
       the entry at the write pointer, also on a bypass, so ``rf_ready`` leaves the entry clock gate
       enables (``gcu_return``).
     - review findings R33 and R34, top route 6 setup at the clock tree stage
   * - 64e1760
     - The fill unit holds a copy of the held beat's slot and beat number for each bank, and the
       beat's bank is decoded at the port, so each bank's slot lookup and mirror start from registers
       of their own (``gcu_fill``, ``gcu_core``).
     - review finding R36, the fourth release run's setup at the clock tree stage (``p1_id`` to
       ``fill_valid``, -119.4 ps)
   * - 8a70d25
     - Each mirror's completes bit comes from its own bank's lookup, and the unloaded beat number port
       of ``gcu_fill`` is removed (``gcu_fill``, ``gcu_core``).
     - review finding R36, to take the mirrors' filled path off the 8:1 select as well
   * - d393f3b
     - An assertion in ``gcu_core`` checks that each mirror's own completes bit equals the shared one
       whenever its bank holds the beat.
     - review finding R36, whose proof of unchanged outputs rests on it

With 7f18294 the partition has 12,652 synthesized cells (partition trial r18). The fill clock gate's
enable at the top was closed in the flow without an RTL change (review finding R21).
