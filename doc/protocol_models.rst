Protocol models
===============

The slot protocol of the line buffer is the part of the GCU where requests meet: a line is allocated by
one element, hit by others, filled by two L2 beats in any order, read by grants that may be replayed,
and released in circular order while the table, the coalescer and the request queues may still name it.
Before the arbiter and slot RTL was written we checked this protocol with two Murphi models, run by
Rumur. The slot model (``model/slots.m``) works at the level of messages and explores every order in
which they can arrive. The pipeline model (``model/pipeline.m``) steps the coalescer stages 2 and 3, the
request-queue mirror, the arbiter, the fill path and the return credits one clock cycle at a time, with
the bypasses and stalls of the specification and no others.

Both models check the same four properties:

* ownership: a slot is never allocated to two lines at once, and never released while a table entry,
  an element in the coalescer or a request-queue entry names it;
* data: an element reads the slot allocated to its own line and gather, after both beats of that line
  were written, and never on the SRAM pair that a fill writes in the same cycle;
* order: gathers complete in acceptance order, and every element is granted exactly once;
* deadlock: no reachable state stops making progress.

Five rules of the first micro-architecture description failed in the models. The fixes are listed below
and in the specification, and each failing case is kept as a scenario for the top testbench.


Running the models
------------------

``make model`` at the top, or ``make -C model``, builds and runs both models. Rumur writes a C verifier,
which is compiled with ``gcc -O2 -mcx16`` and run on 4 threads. Everything is written to
``build/model/``, with one log per model. A run passes when the verifier reports no error within the
limit of 300 seconds, and fails otherwise, time-outs included.

``make -C model faults`` undoes one rule at a time in a copy of a model and checks that the verifier
then stops with the expected error. This shows that each property can fail, and it keeps the
counterexamples reproducible. ``make -C model clean`` removes ``build/model``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``THREADS``
     - 4
     - verifier threads
   * - ``LIMIT``
     - 300
     - seconds per run before it counts as failed
   * - ``RUMUR``, ``MODELCC``
     - ``rumur``, ``gcc``
     - tools


Slot model
----------

The slot model is a set of message handlers, one per slot state (free, waiting, filled). A message that
a state does not expect is an error. The messages are:

* allocate, when a coalescer group misses: the slot at the allocation pointer takes the line, and L2 owes
  both beats;
* fill beat, for any beat that L2 owes, in any order and interleaved with other lines;
* stale beat, for an id that is not waiting for that beat, which must be dropped without effect. A
  dropped beat changes nothing, so the oldest slot of each bank, which is free, waiting or filled at some
  time, stands for every id;
* read, when the arbiter grants a request-queue entry of the oldest gather whose line is filled;
* release, of the slot at the release pointer when the release rule holds.

Around them the model keeps two gather contexts with alternating gids and any element count from 0 to 3,
the coalescing table with first-in first-out replacement, the coalescer window and the request queues.
Gathers are accepted forever, so every gid is reused. A table lookup puts the element into the window
with its hit, where the hit pins the slot. An element leaves the window as group A (the first element) or
group B (the first element of another bank), writes a request-queue entry, and on a miss allocates a
slot, writes the table and turns matching window elements into hits. The table entries of a gather are
invalidated when the window holds none of its elements any more.

.. list-table:: slot model sizes
   :header-rows: 1

   * - item
     - model
     - design
     - why the model size suffices
   * - banks, gathers held
     - 2, 2
     - 8, 2
     - two banks make group B and cross-bank order; two gids with reuse are the design's own
   * - lines per bank
     - 3
     - any
     - one more than the table holds, so a full table can miss in one bank
   * - table entries
     - 2
     - 16
     - first-in first-out order needs two
   * - window
     - 2
     - 16 (stages 2 and 3)
     - an element can wait behind another one
   * - slots per bank
     - 3
     - 64
     - the deadlock bound below, table + window - 1
   * - request-queue entries per bank
     - 2
     - 12
     - a full queue stalls a group while another goes ahead
   * - elements per gather
     - 0 to 3
     - 0 to 256
     - enough to fill a bank and to let the last element leave first

Slots are numbered from the release pointer in both models, and a release renumbers the bank. States
that differ only in where the pointers stand are then one state, which divides the state count by up to
the number of slots per bank squared. Banks, lanes, SRAM pairs, lines and gids are scalarsets, so their
symmetry is used as well. A slot that meets the release rule keeps meeting it, because nothing can name
it again, so the slot model releases it at once and covers every later release with it.

The slot model leaves out cycle timing (the bypass, P1 and P2, the arbiter cycle), lanes and multi-element
groups (each element is one request-queue entry), the L2 request queue and the return path. Its window
merges stages 2 and 3 and may hold the next gather's first element, which lets more orders happen than
the design allows.


Pipeline model
--------------

The pipeline model has one rule per clock edge. It computes the next state of every register from the
current one, the way the RTL does, and takes its inputs from rulesets: which fill beat is at the
``l2fill_`` port, if any, and whether ``rf_ready`` is high. A gather is always offered at the issue port,
and elements of the oldest gather that still has elements to come arrive at the DAQ in the cycle before
stage 2 takes them. Acceptance and DAQ arrivals are rules of their own between two edges, and
everything else changes only at an edge.

.. list-table:: cycles of the pipeline model
   :header-rows: 1

   * - cycle
     - registers and logic in the model
   * - 2
     - stage 2 batch, compared with the table in every cycle it is held
   * - 3
     - stage 3 window with sticky hits, bypass of the previous cycle's allocations, groups A and B,
       slot allocation, table write, L2 request queue, mirror write, invalidation when the gather leaves
   * - 4
     - arbiter: candidates, fill exclusion, lane priority, grant, replay, credits, completion, null write
   * - 5
     - grant register; the SRAM read at its end is checked against the slot and the SRAM contents
   * - 6, 7, 8
     - return pipeline, return buffer and ``rf_`` port register (counts only)
   * - P0, P1, P2
     - fill beat at the port, P1 register with the beat bits and the mirror filled update, partition fill
       register whose SRAM write happens at the end of P2
   * - L2
     - L2 request queue and ``l2req_`` port register. L2 owes both beats from the cycle after it takes
       the request.

Besides its beat bits, each slot has a written bit per SRAM pair, set by the SRAM write of a beat of the
current allocation. A read before the write, or of an earlier allocation's data, is therefore seen.

.. list-table:: pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
     - why the model size suffices
   * - banks, lanes, SRAM pairs
     - 2, 2, 2
     - 8, 8, 2
     - lane conflicts between banks, a lane taken twice in one group, fill against read on one pair
   * - lines per bank
     - 1
     - any
     - see below
   * - table entries
     - 1
     - 16
     - every allocation evicts, so an element hit in flight loses its table entry as soon as possible
   * - batch and window
     - 2
     - 8
     - groups A and B and a waiting element
   * - slots per bank
     - 3
     - 64
     - the deadlock bound below, table + window
   * - request-queue entries per bank
     - 2
     - 12
     - oldest-first choice among entries
   * - L2 request queue
     - 2
     - 4
     - the room-for-two-lines stall
   * - return credits, buffer
     - 2, 1
     - 6, 5
     - credits = buffer entries + port register, the ratio that decides overflow
   * - elements per gather, in the two gathers held
     - 0 to 3, at most 3
     - 0 to 256, 512
     - see below

The pipeline model is the larger one, and it was cut down to run in under five minutes. It leaves out:

* more than three active elements in the two gathers held, and more than one line per bank. Going from
  two to three elements made the state space about a hundred times larger, and a second line per bank
  about four times. The cases that need them (a group B that
  skips an element of the same bank and another line, a full request queue of the older gather in front
  of two elements of the younger) are covered by the slot model;
* the front end: the mask scan, the index port and stage 1 are replaced by elements appearing in the
  DAQ. ``gather_start`` comes two edges after acceptance;
* back-pressure on ``l2req_ready``. L2 takes every request at once, and all L2 delay is in the fill
  beats, which come in any later cycle and any order;
* stale fill beats (the slot model has them), poison (it follows the filled bit through the same paths),
  the payload half of the request queue in the partition, and resets.

The payload entry was checked by hand instead. An entry freed by a grant in cycle 4 is read in the
partition at the end of cycle 5. Because free entries are taken from registered valid bits, stage 3 can
reuse the entry in cycle 5 at the earliest, and the partition writes the new payload at the end of cycle
6, one edge after the read.


Deadlock bound for slots
------------------------

The release pointer of a bank can only move past a slot that nothing names. Suppose bank b is full and the
first element Y of the stage 3 window needs a slot there. The element X behind Y cannot leave while Y
waits, because group B must be in another bank. If X hit the slot R at the release pointer, R stays
pinned, and nothing else in bank b can be released before R. In the cycle in which X's batch moved into
stage 3, X's lookup found R, so R was among the last TABLE allocations of the gather. In that cycle the
previous window allocated at most one more line in bank b (groups A and B are in different banks), and
afterwards only the elements ahead of X other than Y can have done so, at most WINDOW - 2. Bank b then
holds R and at most TABLE + WINDOW - 2 newer slots, so it cannot be full when

    slots per bank >= table entries + window.

The design has 64 >= 16 + 8. The pipeline model keeps the ratio (3 >= 1 + 2). The slot model has no
separate transfer cycle, so its bound is one lower (3 >= 2 + 2 - 1), and with 2 slots per bank it
deadlocks: three lines of one bank fill the table and the bank, and the third element waits forever.

Request-queue entries cannot close such a loop. The entries of the younger gather only wait for the
older gather to finish, and the older gather never needs the coalescer again. Credits cannot either,
because they come back as the register file takes writes, whatever the arbiter does.


Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - slot model
     - pipeline model
   * - ownership
     - allocate and release handlers, invariants on table, window and queue entries
     - allocation check, renumbering check at every release, invariants on table, window hits and
       mirror entries, id reuse check against P1, P2, the L2 queue and owed beats
   * - data
     - the read handler compares the slot's line, gather and both written beats
     - the SRAM read at the end of cycle 5 checks slot, line, gather and the written bit of each pair
       read, and that no fill writes that pair at the same edge
   * - order
     - completion only for the oldest gather, with all elements out of the coalescer
     - the same, plus an error when an element would be granted twice
   * - deadlock
     - stuttering deadlock detection and the liveness property that every gather can complete
     - stuttering deadlock detection
   * - gid reuse
     - on acceptance, no table entry, window element or queue entry of the gid is left
     - the same, including the DAQ, stage 2 and the bypass registers

In the pipeline model every rule that changes the state either moves work toward a completion or drains
a finite queue, so a stuck gather always leads to a state in which every rule stutters. That is why
deadlock detection alone suffices there.


Rules the models fixed or made exact
------------------------------------

These are rules that the first description did not state or stated differently. The core RTL follows
them, and the specification records them.

1. The stage 3 bypass compares the gid as well as the line.
2. The table entries of a gather are invalidated in the cycle in which the stage 3 window becomes empty
   and its batch held the element marked last. The last element itself can leave earlier, as group B.
3. That invalidation also covers table entries written in the same cycle.
4. A mirror entry written for a hit takes the filled and poison state that the slot will have at the end
   of the cycle, including a beat in P1 that completes the slot.
5. The arbiter acts on the oldest gid (grants, the empty-mask write and completion) only after the
   ``gather_start`` of that gid has arrived. A started bit per gid is set by ``gather_start_valid`` and
   cleared when the gather completes.
6. Stage 2 compares its batch with the table in every cycle that it holds it, and passes the result to
   stage 3 with the batch. A stage 3 hit is kept until the element leaves, and elements of one line
   always agree on it.
7. With rule 6, an element in stage 2 names only slots that the table names, so the stage 2 term of the
   release rule is implied. The pipeline model passes without it.
8. Groups A and B are each formed on their own conditions. The room-for-two-lines stall of the L2
   request queue applies to every group, hit or miss. Free slots, free request-queue entries and queue
   room are taken from registered state, so a slot released or an entry freed in one cycle is used from
   the next.
9. When both groups miss, group A writes the table at the replacement pointer and group B at the entry
   after it, and both lines go to the bypass registers.
10. A lane's priority pointer moves only when that lane is granted. A mirror entry written at the end
    of cycle 3 may be granted in cycle 4.
11. A credit returned by ``rf_accept`` can be used from the next cycle. The credits equal the buffer
    entries plus the port register, 6 = 5 + 1.
12. A release may happen at the same edge as the SRAM write of the slot's last beat and as the read of
    its last grant. Both are safe, because the slot is reused only after a new L2 round trip.


Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - case
     - model
     - rule as first written
     - failing case
     - fix
   * - PM1
     - pipeline
     - the bypass compares the line only
     - the first element of gather B enters stage 3 one cycle after the last element of gather A
       allocated the same line, hits A's slot and reads A's copy
     - rule 1
   * - PM2
     - slot
     - table entries are invalidated when the last element leaves stage 3
     - the last element leaves as group B while an earlier element of another line waits, which then
       allocates and writes a table entry that outlives its gather. The next gather with that gid hits a
       stale line
     - rule 2
   * - PM3
     - pipeline
     - not stated (a table write wins over the invalidation)
     - a single-element gather allocates its line in the cycle in which it leaves the coalescer, and the
       new entry survives
     - rule 3
   * - PM4
     - pipeline
     - a hit entry copies filled from the slot state
     - the group of a hit is written in the cycle in which the beat completing its line is in P1. The
       P1 update misses the new entry, which is never filled, and the gather never completes
     - rule 4
   * - PM5
     - pipeline
     - the empty-mask write is made when a gather is the oldest
     - before ``gather_start`` the count of a gid is 0, so any gather at the head gets a write with
       ``rf_last`` and no lanes, and its elements are lost
     - rule 5

The models also confirm the rules that were right, by failing when one of them is removed. The state
counts below are from one run. With four threads the verifier stops wherever a thread first meets the
error, so they vary from run to run, while the error found does not.

.. list-table:: fault runs (``make -C model faults``)
   :header-rows: 1

   * - run
     - rule removed
     - error
     - states explored
   * - slots-pin
     - elements past the lookup pin their slot (design review R5)
     - slot released while referenced
     - 6,005
   * - slots-leave
     - rule 2
     - table entries name a slot allocated to their line in a live gather
     - 1,596
   * - slots-ratio
     - 2 slots per bank instead of 3
     - deadlock
     - 3,012
   * - pipeline-bypass
     - rule 1
     - window hits name a slot allocated to their line and gather
     - 743
   * - pipeline-invalidate
     - rule 3
     - table entries name a slot allocated to their line in a live gather
     - 75
   * - pipeline-hit-fill
     - rule 4
     - mirror entries ... filled as the slot
     - 272,934
   * - pipeline-pin
     - stage 3 hits pin their slot (design review R5)
     - slot released while referenced
     - 1,433,668
   * - pipeline-exclusion
     - no grant reads the pair that the beat in P1 writes
     - fill write and read hit one SRAM pair in the same cycle
     - 23,440
   * - pipeline-start
     - rule 5
     - gather completes before all its elements arrived
     - 33
   * - pipeline-credits
     - 3 credits for 1 buffer entry and the port register
     - return buffer overflows
     - 87,035

One fault of the model itself was found on the way. With ``gather_start`` one edge after acceptance,
the missing start gate of PM5 could not show, because the oldest gather had always started by the time
the pointer reached it. The model now starts gathers two edges after acceptance.


Testbench scenarios
-------------------

Each scenario below is given at the ports, with base 0, so that the line of an element is its index
divided by 16 and its word is the index modulo 16. Line 0, line 15 and line 22 are in bank 0, line 1 is
in bank 1. Where a case needs one cycle to line up with another, the testbench sweeps the delay.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - PM1
     - Gathers A and B, each with mask bit 0 and index 240 (line 15), accepted back to back, index beats
       returned in consecutive cycles (gap swept 0 to 3). L2 returns new data for the second request of
       line 15.
     - two L2 requests for line 15, and B's element carries the new data
   * - PM2
     - Gather A with mask bits 0, 1, 2 in one index beat and indices 0 (line 0), 240 (line 15), 16
       (line 1), so that elements 0 and 2 leave stage 3 together and element 1 allocates line 15 a cycle
       later. Gather B with an empty mask. Gather C with mask bit 0 and index 240, after the data of
       line 15 has changed in L2.
     - a new L2 request for line 15 from C, and C's element carries the new data
   * - PM3
     - Gather A with mask bit 0 and index 240. Gather B with an empty mask. Gather C as in PM2.
     - as in PM2
   * - PM4
     - One gather with mask bits 0 and 9, index 0 for element 0 (line 0, word 0) and index 15 for
       element 9 (line 0, word 15), so that element 9 comes with the second index beat. The delay of
       the second index beat (0 to 12 cycles), the L2 latency of line 0 (1 to 12 cycles) and its beat
       order are swept so that element 9 forms its group while the second beat of line 0 is in P1.
     - both elements written, then ``rf_last``
   * - PM5
     - The first gather after reset with mask bit 0. Then a gather accepted in the cycle of the previous
       gather's last grant.
     - the element is written in a write that carries ``rf_last``, exactly one ``rf_last`` per gather
   * - PM6
     - One gather whose elements 0 to 15 use indices 16 x e (lines 0 to 15), element 16 index 352 (line
       22) and element 17 index 0 (line 0), with an L2 fast enough that line 0 is returned before element
       17 leaves stage 3. Element 17 hits line 0 in stage 2 and then waits behind element 16, whose line
       evicts line 0 from the table (design review R5).
     - every element carries its own line's data. A premature release shows as wrong data only when
       bank 0 is nearly full, so the RTL should also assert that every mirror entry and every stage 3 hit
       names an allocated slot.
   * - PM7
     - Gathers A and B with one element each, index 8 (line 0, word 8) and index 248 (line 15, word 8),
       both read from SRAM 2 of bank 0, which fill beat 1 writes. Line 0 completes first, then beat 1 of
       line 15 is sent 0 to 4 cycles later (swept).
     - correct data for both. The partition should also assert that no SRAM is written and read in one
       cycle.
   * - PM8
     - A fully active unit-stride gather with ``rf_ready`` low for 1 to 10 cycles at random.
     - every element exactly once, no write lost or repeated, ``rf_*`` held while not ready

The model invariants are worth carrying in the RTL as assertions as well: every valid mirror entry and
every stage 3 hit names an allocated slot, every valid table entry names an allocated slot and a gid in
flight, the filled bit of a mirror entry equals both beat bits of its slot, and a slot is allocated only
when it is free and no beat for its id is outstanding.


Run figures
-----------

The final runs were made with ``make -C model`` (Rumur v2025.02.02, 4 threads, gcc 12 with
``-O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
     - result
   * - slots
     - 2,287,714
     - 16,210,006
     - 164
     - no error
   * - pipeline
     - 4,728,282
     - 17,738,433
     - 110
     - no error

The slot model spends about 120 of its seconds on the liveness property. Its state count without it is
the same.
