Design review
=============

R1 to R13 are the faults found in the architecture before design work began, R14 to R16 faults found
in the specification itself, and R17 on are faults that runs found in the design. Each fault is stated
as a concrete case worked through step by step. R1 to R17 were fixed in the specification, the RTL or
the flow; R18 to R25 come from the first full pass. R18 is fixed in the RTL and R20 and R22 to R24 in
the flow; each stays open until a routed level is signed off on its fix. R26 to R30 come from a review
of the budgets, limits and closure plan, R31 from the independent review of the RTL change tried in the
partition's 53% attempts, R32 from a gate-level test of partition route 7, and R33 and R34 from the
tree stage of top route 6, each with an independent review of its RTL change. R35 comes from the
sign-off run of top route 9, R36 from the tree stage of the fourth release run, with an independent
review of its RTL change, and R37 from flat timing of top route 9 against the partition's views. R38
and R39 come from the seventh release run's top and its ECO, and R40 from the ninth release run's top
sign-off.

The last column names the run that covers each case. Top bench runs are named by their plusargs
(``test=ustride`` and so on, listed in the design description), and their results are in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Unit stride at a line-aligned base. The second batch of a line was compared before the first
       batch's allocation was visible, so every line was fetched twice (64 fill beats for 16 lines, about
       4 elements per cycle).
     - high
     - Stage 3 compares every waiting element with the lines it allocated in the previous cycle.
     - top bench ``test=ustride``: 16 line requests and ``ustride_write_cycles`` = 32
   * - R2
     - Gather A with only element 5 active and gather B with only element 7, back to back. Both entered
       the coalescer with A's base and tag, so B's element was read from the wrong address and B never
       completed.
     - high
     - Each DAQ entry carries its gather id. Groups never mix gathers, and base and tag are taken per
       gather.
     - top bench ``test=directed``, back-to-back single-element gathers with different bases
   * - R3
     - With an XOR bank hash, unit stride from line 24 put lines 31 and 32 in bank 4, and the fill of 32
       collided with the reads of 31 (34 write cycles for 28 of the 64 alignments). Strides of 64 lines
       or more all fell in one bank.
     - high
     - Bank is the sum of the seven 3-bit groups of line bits 20:0, modulo 8. Fill-to-grant distance
       fixed at 2 cycles.
     - top bench ``test=ustride``: 32 cycles at base lines 0, 20, 24 and 31, and a stride of 64 lines
   * - R4
     - A base one word past a line start spans 17 lines, 34 fill beats, so 33 or 34 write cycles, while
       a figure that left out one end read 32.
     - high
     - Both ends are counted. The 32-cycle goal applies at a line-aligned base with cold lines, and the
       fill-port bound for other bases is stated and reported.
     - top bench ``test=ustride``: 32 cycles aligned, 33 and 34 unaligned
   * - R5
     - An element hit line L in stage 2 while the previous miss evicted L. The slot was released in the
       next cycle and the element's entry was written for a free slot.
     - high
     - Elements in coalescer stages 2 and 3 count as references in the release rule.
     - slot protocol model (rule PIN_WINDOW fails when removed) and top bench ``test=directed``, strided
       gathers after the table has turned over with hits in flight
   * - R6
     - With ``rf_ready`` registered, a write was taken twice (a second ``rf_last``) or writes went out
       every second cycle (about 63 cycles for 32 writes). The same held for ``l2req_ready`` and
       ``idx_req_ready``.
     - high
     - Each ready input drives its own port register's load enable directly.
     - top bench ``test=stall``, ``rf_ready`` toggling every cycle and random stalls on every ready, with
       the protocol monitors
   * - R7
     - A partition whose ``wake`` was 0 at power-up got no clock during reset, so its output register
       kept random bits that the OR merge spread into every lane. A root gate that closed before the
       output register was cleared did the same.
     - high
     - Every gate enable includes reset. The root gate stays open until the output register is clear.
     - partition bench ``test=idle`` and ``test=reset`` from random payload, top bench ``test=ustride``
       (a gather after idle, 32 cycles); gate-level simulation from random starts not run yet
   * - R8
     - A core reset while gather A had index beats and fills outstanding. After reset gather B took A's
       beats and A's fill landed in B's slot.
     - high
     - ``rst_n`` resets the whole vector domain, so the index source and L2 interface drop outstanding
       responses. A fill for a slot that is not waiting is dropped and counted.
     - top bench ``test=reset``, core reset at minimum length in mid-traffic, then a gather in the first
       cycle after reset
   * - R9
     - Gather A read line X, a store changed X, and gather B hit X in the coalescing table and returned
       the old value.
     - high
     - Table entries carry the gather id and hit only within one gather.
     - top bench ``test=directed``, memory written between two gathers on the same lines
   * - R10
     - Deriving the SRAM enables from the payload in the grant's cycle took about 585 ps at SS against
       the partition's 411 ps.
     - high
     - The top keeps a 4-bit SRAM mask per mirror entry and sends it as ``gnt_ram``, one gate from each
       enable.
     - partition trial 6 placed and clock-tree timing (``gnt_*`` paths meet setup; SRAM input hold +14.8 ps at FF)
   * - R11
     - From column 0's ``ret_`` through four OR stages over 400 um, SECDED and the buffer multiplexer
       took about 985 of 1,111 ps in LVT and failed in RVT.
     - medium
     - SECDED is encoded in each partition in cycle 6, so the merge stays a plain OR. ``ret_data`` is
       576 bits.
     - top placed timing and flat timing of the merge path (not run yet)
   * - R12
     - A 105 x 115 um partition less 6,224 um2 of SRAM left 5,851 um2 for 2,500 um2 of cells, 43%
       utilization instead of 53%.
     - medium
     - Core area is cell area / 0.53 + 6,224 um2, with width at least 0.75 x height + 24 um for the top's
       1.5:1 shape with 12 um channels and the 100 um spine.
     - partition trials 5 and 6, the probes after route 1, partition route 2 and the 53% attempts A1 to
       A3 with two probes (run records): none routes; every vertical wire between the SRAM pins and
       the band passes the column between the stacks, which is 17 to 35 um wide at 53% against the 46 um
       that routes. Route 5 routes at 33.2% and the utilization check fails on it. Open.
   * - R13
     - The queue mirrors, slot state and return buffer at the top (about 8,800 flops, about 30,000 cells)
       left the partition at 13,000 to 15,000 cells, not the customer's split.
     - medium
     - The specification states the expected split. The first synthesis gave about 15,200 cells
       per partition and about 77,000 at the top; ``RQ_DEPTH`` = 9 comes nearest the total.
     - first synthesis counts in the partition and top trial records
   * - R14
     - Gather A needs index beats 0 and 5 and gather B beats 6 and 7, and B is accepted while A is still
       being scanned. A request carried only the beat number, so the index source could not tell whose
       vector to read.
     - high
     - ``idx_req_tag[5:0]`` carries the issue tag of the gather being scanned. The gathers held carry
       different tags, and beats return in request order.
     - top bench ``test=random`` and ``test=directed``, the index source reading ``idx_req_tag`` on every
       request
   * - R15
     - The element address was undefined for a base with bits 2:0 set, and the extension of the index was
       not stated, so index 0xFFFFFFFF could mean base + 32 GiB - 8 or base - 8.
     - high
     - The port is ``issue_base[47:3]``. The index is signed and sign-extended, so 0xFFFFFFFF gives
       base - 8.
     - top bench ``test=directed``, indices with bit 31 set
   * - R16
     - Unit stride at base 0x308 covers lines 6 to 22, and lines 7, 14 and 21 all fall in bank 7 with
       three queue entries each. Nine entries overflowed a depth of 8, so the gather paid the L2 latency
       twice (worked by hand, about 63 cycles of writes with a 60-cycle L2).
     - medium
     - ``RQ_DEPTH`` = 9, inside the accepted 4 to 12, the smallest depth that holds the case, and the
       nearest to the customer's total size.
     - top bench ``test=ustride``, base 0x308 with a 60-cycle L2: 33 cycles
   * - R17
     - Partition route 1: the upper SRAM of each stack stood half an M4 track off the grid (y = 47.88 um),
       so its 256-pin windows could only be left by vias on the pins, side by side, and the word select
       took each lane's bits from both stacks across the column. Detailed routing kept 31,965
       violations, about 16,000 of them within 0.5 um of the upper SRAMs' pin edges.
     - high
     - The SRAM placement moves each SRAM onto the M4 tracks and fails if a pin is off them. Each beat's
       low word halves sit in the west stack and the high halves in the east, so each half of the word
       select reads only the stack beside it.
     - partition route 2 (run records), ``flow/lbank/macros.tcl`` check, partition and top benches
   * - R18
     - Partition route 2 at SS: from ``u_grant.word`` each lane's one-hot word decode drives the select
       gates of both SRAM stacks over the whole column height, and the routes across the column's
       middle detour to about three times their Manhattan length (one 79 um net extracted at 50.4 fF and
       5.76 kOhm). Setup misses by 251.8 ps on 125 endpoints and 995 pins exceed the slew limit; the
       flow's wire model saw these paths as met, and an ECO on the routed layout made them worse.
     - high
     - The word is decoded to one-hot picks ahead of the grant register and the picks are held in two
       copies, one per SRAM stack (RTL at 7f18294). Partition trial r18 on it: -185.8 to +15.2 ps at
       global route with no slew or capacitance misses there, the longest pick net 175 um of guides
       against 274 um. Open until a routed partition is signed off on it; the layer RC calibration is
       still to do.
     - partition route 2 sign-off (``signoff/pending``), the timing session and ECO 1, and partition
       trial r18, in the run records
   * - R19
     - The top at an 80 um spine with the 114.70 um partition: at 1.5:1 the channels came to 3.6 um, and
       global routing on the earlier 108.70 um partition already kept about 1,000 to 3,600 gcells of
       horizontal overflow at the west edge of the arbiter box, where every east-west wire of the spine
       crosses.
     - medium
     - A 100 um spine: die 509.11 x 338.31 um at 1.505:1, channels of 10.15 um between partitions and
       9.94 um at the edges, 25% more horizontal tracks along the spine.
     - top route 1 (run records): floorplan, global routing overflow and the channel check
   * - R20
     - Top route 1 at global routing: 5 x 5 um bins at the east end of the spine are 99% full. Hold
       repair put about 1,800 buffers (920 on ``issue_mask``, 768 on ``idx_data``, 81 on ``issue_base``)
       between those ports and their input buffers at the east edge. The pin table gives every data
       input a minimum delay of 0 against the registers' mean clock arrival, so at FF each bit misses
       hold by the register's hold time, the uncertainty and the 10 ps repair margin, and the issue
       unit's registers, clocked up to 39 ps after the mean behind two clock gates, miss by more.
       Detailed routing there and along the arbiter box's sides did not converge.
     - high
     - One delay cell per data input that misses hold, sized against the margin and placed among the
       bit's loads before hold repair (``flow/gcu/port_hold.tcl``). On top route 2's tree with its hold
       buffers taken out, 573 delay cells and 1,158 repair buffers replaced 4,403 repair buffers.
       Padding the full bins before global routing overflowed the south-east corner (top route 2
       probes), so it is not in the flow. Open until a top is routed on it.
     - top route 2 (run records): density map, probes ga and gb, hold buffers by port; the delay-cell
       trial on its tree; top route 3, whose detailed route converged to no violations, 96 of 9,339
       after the second iteration east of x = 500 um
   * - R21
     - Top route 1: ``l2fill_valid`` reaches the fill clock gate's enable with its 560 ps budget, and the
       tree builder put that gate's branch delay below it (five delay buffers), so the gate's own clock
       pin was 340 ps early and the enable missed setup by 56 ps after the tree.
     - high
     - First, two of the delay buffers went ahead of the gate before detailed routing: -67.6 to -22.2 ps
       at global route, but -74.5 ps at sign-off on top route 3, since the port's wire to the gate grew
       from 88.5 to 136 ps once extracted. That step is replaced by a structural one
       (``flow/gcu/clock_gates.tcl``): the fill data gate, whose enable implies the fill gate's, hangs on
       ``clk`` beside it, and gates that drive many registers are split into one copy per group of
       registers before the tree, so each gate's clock pin is late. On top route 3's placement the fill
       gate's enable met with 66.1 ps at the tree stage. Open until a routed top is signed off on it.
     - top route 2 (run records), sign-off timing of top route 3, the clock gate runs of
       ``runs/gcu_timing.rst``
   * - R22
     - Top route 2, final netlist, reset test: ``rst_n`` falls while ``scan_en`` is high. The reset entry
       registers (``rst`` and ``axi_rst`` at the top, ``reset`` in the partition) were scan flops, so
       they loaded the chain during shift and still held a shifted bit at the first capture edge.
       ``idx_ready`` and ``l2fill_ready`` were high for that cycle although reset had been low for two
       edges. The synthesized netlist, without scan, passed.
     - high
     - The reset entry registers stay out of the chains (``SCAN_EXCLUDE`` in both flows; the scan swap
       stops if a listed register is not found). A copy of top route 2's final netlist with those flops'
       scan enables tied low passed the reset test on seeds 1 and 2 and the ten other bench runs (own
       Verilator run).
     - gate-level reset test of the sign-off command on top route 3 (passes); partition route 4
   * - R23
     - Top route 2, comparison of the final netlist with the RTL: 5,294 of 12,194 registers differ
       (``u_core.u_coalesce.window_elem[1][0]`` first) while the netlist equals the synthesized one.
       The RTL front end reads each unpacked register array as a memory, and synthesis merged a loop's
       write ports into wide words named ``NAME[word][bit]``: RTL ``window_elem[1][k]`` became
       ``window_elem[0][8+k]``, so names paired different registers and everything reading them,
       among them the partitions' ``gnt_ram`` inputs, could not be compared.
     - medium
     - The top's synthesis hook maps the arrays to flops right after reading the RTL
       (``flow/gcu/synth_merge.tcl``), so each element keeps its own flops under its RTL name
       (``beat_offset[2][0]`` and so on); 69,967 synthesized cells against 69,763.
     - sign-off RTL comparison on top route 3 (passes)
   * - R24
     - Top route 2 at FF: the partitions' clock pins arrived at 266.7 ps after routing against about
       228 ps in the placement estimate that the balance used. The partitions' own tree ran 170 um from
       the port to the hub and 125 um to each side without a repeater, and its buffers' delays rose
       with the routed wires. Hold into the partitions missed by 24.0 ps at sign-off (340 endpoints) and
       by 36.0 ps in flat timing.
     - high
     - Repeaters on the long runs of the partitions' tree: two between the port and the hub, one on each
       side run (``flow/gcu/clock_balance.tcl``).
     - top route 3: hold into the partitions -10.9 ps at FF at sign-off (93 endpoints) against -24.0 ps
       (340), and the partition input ``u_bank4/fill_valid`` at -21.3 ps in both the flow and sign-off
   * - R25
     - Top route 3 at sign-off: the free-running registers on ``clk`` (the eight ``u_core/wake``
       registers, the event counters and ``rst``) sit on two leaves of their own, and one BUFx8 drives
       ten of them spread over 77 by 89 um (x = 192 to 269 um, y = 120 to 209 um). ``u_core/wake[0]`` gets a
       248 ps clock edge at TT against 60 ps, and as a port register arrives 112.6 ps after the mean
       at SS against the 55.6 ps allowed.
     - medium
     - The tree stage splits clock leaves over 60 um (``clock_gates::split_leaves``). On top route 9
       the clock slew was 93.8 ps at TT and the port skew 73.0 ps at SS: one leaf of 13 of these
       registers over 25 by 81 um had escaped the split, since the tree builder had hung a dummy load
       on it and the split took any buffer load for a branch. The split now removes such dummy loads
       and splits the leaf (five groups on top route 9's tree database). In the run of record the
       clock slew is 57.6 ps at TT and no free-running register is among the port skew misses.
     - clocks items of the sign-off runs of top routes 3 and 9 and of the run of record (slew passes;
       port skew at SS fails on other registers, the fill register's copies of R36)
   * - R26
     - The cell ceilings were twice the measured counts, and the size check allows 1.5 times the
       ceiling, so it failed only above 210,000 cells at the top and 42,000 in the partition. The top
       alone could have passed above the customer's 186,000 for the whole unit.
     - high
     - Planned cells of 93,000 and 19,000, so that the check fails at twice the synthesized counts
       (139,500 and 28,500). The specification states the placed total of all levels against 186,000.
     - ``signoff run --only size`` at both levels on partition route 5 and top route 3 (pass, the
       top's size row removed)
   * - R27
     - New stage margins and a layer refit change every flow input. Partition attempts and top runs
       judged at the 15 ps global-route margin, where the top lost 94 ps, would have had to be run again,
       and boundary fixes made on views that flat timing reads 45 ps worse could have been wasted.
     - high
     - The margins, the layer refit and flat timing against the views are settled from the existing
       layouts before any new run.
     - the stage margin, layer capacitance and flat timing checks (correlation record); partition
       route 6 is the first run on the refitted figures
   * - R28
     - At 11,000 um2 a correct 53% partition would fail its area goal once its cells grew past
       2,292 um2, and the 51% end of the band already needs 11,030 um2.
     - medium
     - 11,300 um2, the 51% end with 5% more cells, and 156,000 um2 at the top for partition heights of
       100 to 117 um.
     - the ``die_area_um2`` goals at both levels: both fail on route 5's outline and are pending
       (``signoff/pending``)
   * - R29
     - The 1.5:1 shape had been given up without a try: a 53% partition of about 104 x 105 um with an
       8 um band meets w >= 0.75 h + 24 um and widens the column from 17 to 27 um.
     - medium
     - The shallow band is one of the three partition attempts; if it fails, the shape reached is
       listed with its figure and cause.
     - attempt A1 (runs/lbank_53.rst): 102.60 x 104.76 um, 18,387 gcells of vertical overflow, because
       the port registers leave the 8 um band for the top of the column and their nets climb it
   * - R30
     - The work orders let any miss stand as a pending row at release, so a -74.5 ps setup miss could
       have shipped after one try.
     - medium
     - A miss may stay at release only as a fault of the sign-off command or a target missed by three
       recorded, well-founded attempts.
     - the release record and ``signoff run --release``; not run yet
   * - R31
     - Review of the per-SRAM word select of attempt A2 (one ``lbank_word_select`` per SRAM, kept
       whole through synthesis): the function is unchanged (SAT miter over all 1,289 inputs and a
       four-state comparison of 20,000 vectors), but the file held two modules, the kept module is
       renamed per instance and its cells carry ``/`` inside flat names, and the stack OR outside the
       kept module is free to be placed anywhere, so the split alone does not hold the line at the
       SRAMs. A lint width warning on the pick selection was found too.
     - medium
     - The change is not kept, since the partition of record does not use it. Taken up again, the kept
       boundary would hold one stack (both SRAMs' halves and their OR) in a file of its own.
     - the review's miter and simulation; attempt A2 (runs/lbank_53.rst)
   * - R32
     - Partition route 7's final netlist fails the gate-level scan test (``test=scan,seed=7``): the flush
       shifts zeros into chains of flops that have only an inverted output, so the registers alternate
       when ``scan_en`` falls. u_fill's write valid held a one, and at the first capture edge the SRAM
       pair was written with junk although ``rst_n`` had been low for two edges; a later read of slot 29
       returned it on all eight lanes.
     - high
     - Every SRAM enable also needs the registered reset low (RTL). An independent review of the change
       found it correct for the case, with one behaviour change: a fill beat sampled at the edge where
       ``rst_n`` is first seen low is no longer written, which the specification now states, since the
       top clears its slot state in reset. Its other findings (a note on the test-mode reset sequence,
       the new reset-to-enable path, the output register at the first capture edge) are covered by the
       gate-level scan test and the sign-off timing of the next partition route.
     - the partition bench and mutants at RTL (pass); partition route 8's gate-level tests and timing
   * - R33
     - On top route 6 at the tree stage, ``u_bank0/fill_valid`` missed setup by 250.7 ps before repair
       (margin 75 ps). The path runs from ``u_core/u_fill/p1_id`` through every bank's 64-entry slot
       lookup, the 8:1 select of the banks' received bits and the fill logic to the partition pin,
       about 890 ps at SS against the top's share of the boundary (667 ps).
     - high
     - Each ``fill_valid[b]`` is formed from ``p1_valid``, the bank compare and bank b's own received
       bit, so the select and the wires from the other banks leave the path (RTL). Every output is
       unchanged. The independent review of the change found no fault.
     - a formal equivalence of the old and new fill unit (all outputs proven); the top bench and mutants
       at RTL (pass); the slack on the next top run
   * - R34
     - On top route 6 at the tree stage, the return buffer's entry gate enables missed setup by up to
       206.9 ps before repair. ``rf_ready`` (420 ps input delay) reached the enables through the
       buffer's push logic, and the gates' clock pins take the clock at about 470 ps at SS.
     - high
     - An entry is written by every arriving word at the write pointer, also on a bypass (RTL). A bypass
       needs an empty buffer and moves no pointer, and the return credits rule out a word arriving at a
       full buffer without a pop. The independent review found no functional fault, and one cost: one
       entry's 631 registers are now clocked in nearly every cycle of a sustained workload, which the
       power figure of the next run carries. ``rf_ready`` still reaches the port register's gate.
     - a formal proof of the buffer assertions under the arbiter's credit counter, a port-level
       equivalence miter at reduced widths, 2,000,000 random cycles at full width; the top bench and
       mutants at RTL (pass); the slack on the next top run
   * - R35
     - Top route 9 at sign-off: 12.25% of VDD drop against 2.5%. Every cell over the limit sits on the
       row at y = 120.15 um above the south partitions (VSS: y = 218.16 um below the north ones).
       The core grid kept 1.0 um off each partition and the first rail beyond the edge lies 1.08 um
       from it, so pdngen dropped that rail's M2-to-M5 via stack, which reaches 0.171 um each way;
       each such rail was fed only from the channels, along 118.8 um of M1 and M2.
     - high
     - The grid keeps 0.8 um off the partitions (the rows keep 1.0 um). A gate after the grid stage
       (``flow/gcu/rail_check.tcl``) fails any rail stretch over 10.8 um without a via: it fails on top
       route 9's floorplan (two rails, 118.8 um) and passes on the fixed one (5.4 um).
     - IR drop of the sign-off run of top route 9; the rail gate on both floorplans; the run of record's
       IR drop (1.48% on VDD, 1.70% on VSS, pass)
   * - R36
     - On the fourth release run's tree, ``u_core/u_fill/p1_id`` started every failing path: to the
       partitions' ``fill_valid`` (-119.4 ps with the stage margin) and to the queue mirrors' filled
       bits (-108.0 ps). Its output took 256 ps to reach the first gate of a bank's slot lookup,
       because the one register fed the lookups of all eight banks. The same paths read -10.8 and
       +20.1 ps on top route 9, so their slack moves by 70 to 100 ps between placements.
     - high
     - The fill unit keeps one copy of the beat's slot and number for each bank, and the beat's bank
       decoded at the port (RTL). Each bank's slot state and mirror read their own copies, the mirror's
       beat valid is that bank's ``fill_valid``, and its completes bit comes from its own bank's lookup.
       Synthesis keeps the copies apart (56 copy flops and ``p1_id`` in the synthesized netlist). Every
       output is unchanged in every cycle after reset. The first independent review found no
       functional fault. It found that the mirror's completes bit still passed the 8:1 select (now
       taken per bank), an unloaded port (removed), comments that held only after reset (corrected)
       and a name without the stage prefix (renamed). The second review, of the revised change, found
       no fault, and that the equivalence now rests on the mirror reading its completes bit only with
       its own bank's beat: an assertion in the core checks this, and fails in the top bench when
       inverted. The coalescer's beat valid and completes still pass the select.
     - first version: a formal equivalence of the fill unit with the eight slot units (all outputs, by
       induction with a bounded base case from any initial state), the core's induction step (18,710
       points, no base case), 600,000 random cycles of old against new core without a mismatch;
       revised version: the induction step for the fill unit, slot units and mirrors (10,582 points,
       a bounded base case of 4 cycles from a zero state, the 8-cycle one did not finish), 900,000
       random cycles without a mismatch; the top bench at RTL with the assertion (pass); the run of
       record's slack (setup +23.4 ps at SS; the fill paths pass, but the copies are clocked up to
       66.3 ps early and fail port skew at SS)
   * - R37
     - Flat timing of top route 9 with partition route 8 against the top on the partition's views: the
       views read hold on every partition output 14.3 to 26.9 ps better than flat timing at SS (up to
       12.0 ps at FF), and setup on five ``ret_row`` outputs up to 11.1 ps better at FF.
       ``write_timing_model`` gives each output one clock-to-output arc, from the late analysis, which
       the top derates early and late alike, while the early analysis inside the partition is faster
       than the derate allows; and its arcs end at the output's driver, since sta drops a port net's
       parasitics when the model sweeps the port's load, so the wire to the port (738 ohm on
       ``ret_row[17]``) is missing. A top closed on such a view can miss hold on a path from a partition
       output that flat timing sees. The same comparison also found inputs up to 62.4 ps apart, which
       were the flat script's pin slacks taking another path's reconvergence removal.
     - medium
     - The views script measures each output's arcs at the port itself at each load of the model's
       table (parasitics read again after each load, no derates), a late arc and an early one under
       complementary conditions so that sta keeps both, and gives the output pins no capacitance since
       the arcs hold the port's wire (``flow/lbank/views.tcl``). The flat script tabulates pin slacks
       without reconvergence removal. On views of partition route 8 so written, every pin figure at SS
       and FF lies within 8.2 ps of flat timing.
     - flat timing on top route 9 and partition route 8 with views of the new script written outside
       the flow (``runs/flat_views.rst``); sign-off's macros, corners and slack checks on those views;
       ``make flat-timing`` in the run of record (all 19,952 pin figures within 10 ps at SS and FF)
   * - R38
     - The top's global route stage lowers the L2 fill inputs' minimum delays by 40 ps for its hold
       repair and sets them back in its post hook with ``set_input_delay -add_delay``. That adds a
       second delay beside the lowered one instead of replacing it, so the stage's SDC, and the route,
       final and ECO stages after it, time these 524 inputs' hold 40 ps short (the post hook's own line
       reads ``l2fill_beat hold slack 15.7 -> 15.7 ps``). The final report of the seventh release run
       read -29.8 ps of hold, and an ECO on that SDC put 643 hold buffers on 379 endpoints, with
       ``fill_data[475]`` at -27.1 ps where sign-off reads +21.5 ps.
     - medium
     - The top's ECO takes each such input's minimum delay off (``unset_input_delay``) and sets it
       again from the tree stage's SDC, and writes the constraints it timed as the final SDC. The
       global route stage's own hook keeps the fault until the top's flow runs again, since the fix
       there changes every top stage's key; it has no effect on the layout, because no stage after
       global route repairs hold.
     - the ECO's first line on the run of record: ``l2fill_beat hold slack 15.2 -> 55.2 ps``, 524
       delays set again, 106 hold endpoints and 142 buffers instead of 379 and 643
   * - R39
     - On the seventh release run at SS, 82 port registers were clocked 66.3 ps before the registers'
       mean against 55.6 ps. All sit behind three of the fill data gate's 21 copies (``u_icg_split3``,
       ``split5`` and ``split21``), while other copies take the clock up to 50 ps after the mean. They
       are the fill register's per-bank copies (R36) and fill data registers, and take ``l2fill_id``
       and ``l2fill_data``. The tree stage's chain trim balanced them: it took two of the eight delay
       buffers ahead of exactly these 82 registers out, to bring their earliest tenth from 692.0 ps to
       the 643.2 ps mean of the registers behind no chain. At the end of the stage 17 buffers of the
       tree are SLVT, although the tree is built of LVT buffers only, and they are exactly the buffers
       on these registers' branch: the root, one branch buffer, the leaf ahead of the trimmed chain
       and both delay chains (8 and 6 buffers of about 21 ps instead of 25 ps). The only step of the
       stage after the trim that changes a cell's Vt is its setup repair, whose table goes from 190
       resized gates at its last iteration to 542 on its final line, and from -106.6 to -157.2 ps of
       worst slack, at ``u_icg_split21``'s enable. On the stage's own estimate the three copies'
       registers already arrive 66 to 67 ps before the mean.
     - high
     - The top's ECO puts delay buffers at the clock pin of each clock gate whose earliest port
       register is more than 60 ps before the mean at SS in the flow's extraction, until it is within
       30 ps, with none of the gate's registers beyond 45 ps after the mean (two buffers at each of the
       three copies, -74 to -22 ps). Hold repair then takes the scan paths into the delayed registers.
       The tree stage's repair still may change the tree's cells; keeping it off them (the clock
       cells left untouched or the repair's Vt swaps off the clock network) changes every top stage's
       key and waits for the next top run.
     - the tree stage's log and ``4_cts.odb`` of the seventh release run (17 of 2,080 tree buffers
       SLVT, all on the branch; the stage's estimate reads the copies 66.0 to 67.3 ps early); the ECO's
       port skew lines; on the flow's extraction after the ECO's full route, every port register within 55.6 ps of the mean at SS (the copies 14.2 to 20.8 ps early); sign-off's port skew on the ninth release run, 53.7 ps at SS
   * - R40
     - On the ninth release run's top after its ECO, three registers of ``g_table[3]`` in the coalescer
       took the clock at 60.567 ps of slew at TT against the 60 ps limit, in both modes. Their leaf
       (``clkbuf_2_1__f_u_core/u_coalesce/g_table[3].entry_clk``, a BUFx8 LVT buffer with nine flops
       and a dummy load) reaches them about 55 um from the driver, where the wire's RC, not the driver,
       sets the slew: 25.0 ps at the driver, 67.1 ps at SS. The ECO's clock rule sizes a driver up only
       for a register over 75 ps at SS, and measures before its own route, which took the same pin from
       56.9 to 60.6 ps. No step of the flow read clock slew at TT on the routed layout.
     - high
     - A gate (``scripts/checks/clock_slew.tcl``) reads every register clock pin at TT on the final
       layout and the flow's extraction in both modes and fails at 60 ps; ``make signoff-build`` runs it
       at both levels. The top's clock stage (``make top-clock``) plans faster threshold voltages for the
       drivers of nets over 59 ps and swaps them on the ECO's layout without changing a wire: this leaf's
       driver becomes BUFx8 SLVT, and sign-off reads 58.862 ps at TT on the ninth release run.
     - ``make clock-slew-selftest`` (a leaf at 62.6 ps at TT and 71.9 ps at SS passes the flow's
       earlier rule and fails the gate); the clock stage's gate and sign-off's clocks check on the run of
       record
