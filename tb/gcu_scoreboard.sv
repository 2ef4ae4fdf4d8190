`timescale 1ns/1ps
// Scoreboard: predicts every register-file write, index request and counter from the ports
module gcu_scoreboard
  import gcu_ref_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         issue_valid,
  input logic         issue_ready,
  input logic [47:3]  issue_base,
  input logic [255:0] issue_mask,
  input logic [5:0]   issue_tag,

  input logic         idx_req_valid,
  input logic         idx_req_ready,
  input logic [4:0]   idx_req_beat,
  input logic [5:0]   idx_req_tag,
  input logic         idx_valid,
  input logic         idx_ready,
  input logic [255:0] idx_data,

  input logic         rf_valid,
  input logic         rf_ready,
  input logic [7:0]   rf_en,
  input logic [575:0] rf_data,
  input logic [39:0]  rf_row,
  input logic [5:0]   rf_tag,
  input logic         rf_last,

  input logic         l2req_valid,
  input logic         l2req_ready,
  input logic [40:0]  l2req_addr,
  input logic [8:0]   l2req_id,

  input logic         l2fill_valid,
  input logic         l2fill_ready,
  input logic [8:0]   l2fill_id,
  input logic         l2fill_beat,
  input logic         l2fill_err
);

  typedef struct packed {
    logic [5:0] tag;
    logic [4:0] beat;
  } beat_t;

  typedef struct packed {
    int lo;
    int hi;
    bit optional;
  } window_t;

  // held gathers, oldest first, in a ring of plain arrays
  localparam int SLOTS = 4;
  int           held_head = 0;
  int           held_count = 0;
  logic [44:0]  held_base [SLOTS];
  logic [255:0] held_mask [SLOTS];
  logic [5:0]   held_tag [SLOTS];
  logic [31:0]  held_index [SLOTS][256];
  logic [31:0]  held_beats [SLOTS];
  logic [255:0] held_written [SLOTS];
  int           held_remaining [SLOTS];
  int           held_first_write [SLOTS];
  int           held_last_write [SLOTS];
  int           held_writes [SLOTS];
  int           held_requests [SLOTS];
  bit           held_requests_known [SLOTS];
  int           held_sequence [SLOTS];

  // line data version each gather's request returned, by {gather sequence, line}
  int unsigned seen_version [logic [72:0]];
  int          target_requests = 0;

  beat_t expected_requests_q [$];
  beat_t index_outstanding [$];

  logic [1:0]  id_waiting [512];
  logic [40:0] id_line [512];

  // test controls
  bit issue_blocked = 0;

  // statistics for the tests
  int accepted_total  = 0;
  int completed_total = 0;
  int writes_total    = 0;
  int l2req_total     = 0;
  int last_write      = 0;
  int done_first_write [64];
  int done_last_write [64];
  int done_writes [64];
  int done_requests [64];
  int index_cycle [64][32];
  int offer_cycle [64][256];

  // counter history, one entry per clk edge
  localparam int HISTORY = 1 << 19;
  longint unsigned events [NCOUNT];
  int unsigned     history [NCOUNT][HISTORY];
  window_t         bases [$];

  logic rf_offer_q = 1'b0;
  bit   armed = 0;
  bit   trace = 0;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      if (issue_valid && issue_ready) $display("%0d issue tag %0d base %h mask %h", cycle, issue_tag, issue_base, issue_mask);
      if (idx_req_valid && idx_req_ready) $display("%0d idx_req tag %0d beat %0d", cycle, idx_req_tag, idx_req_beat);
      if (idx_valid && idx_ready) $display("%0d idx beat", cycle);
      if (l2req_valid && l2req_ready) $display("%0d l2req line %h id %h", cycle, l2req_addr, l2req_id);
      if (l2fill_valid && l2fill_ready) $display("%0d fill id %h beat %0d err %0b", cycle, l2fill_id, l2fill_beat, l2fill_err);
      if (rf_valid && rf_ready) $display("%0d rf tag %0d en %h row %h last %0b", cycle, rf_tag, rf_en, rf_row, rf_last);
    end
  end

  function automatic int slot_of(int position);
    return (held_head + position) % SLOTS;
  endfunction

  function automatic int held_with_tag(logic [5:0] tag);
    for (int i = 0; i < held_count; i++) if (held_tag[slot_of(i)] == tag) return slot_of(i);
    return -1;
  endfunction

  function automatic gather_t held_gather(int slot);
    gather_t g;
    g.base = held_base[slot];
    g.mask = held_mask[slot];
    g.tag  = held_tag[slot];
    for (int e = 0; e < 256; e++) g.index[e] = held_index[slot][e];
    return g;
  endfunction

  function automatic bit quiet();
    bit waiting;
    waiting = 0;
    foreach (id_waiting[i]) if (id_waiting[i] != 2'b00) waiting = 1;
    return held_count == 0 && index_outstanding.size() == 0 && !waiting;
  endfunction

  always @(posedge clk) begin
    longint unsigned step [NCOUNT];
    foreach (step[k]) step[k] = 0;

    // Nothing is checked before the first edge that samples rst_n low: the core domain enters reset
    // only in the cycle after it (interface, Resets), and until then its outputs hold whatever its
    // registers powered up with, as in gate-level simulation from random starts.
    if (armed) begin
      // gather accepted
      if (issue_valid && issue_ready) begin
        int slot;
        if (held_count >= MAX_HELD)
          fail($sformatf("gather tag %0d accepted while %0d gathers are held", issue_tag, held_count));
        if (held_with_tag(issue_tag) >= 0)
          fail($sformatf("bench error: tag %0d offered while held", issue_tag));
        if (held_count == SLOTS) begin
          fail("more gathers held than the scoreboard tracks");
          held_head = slot_of(1);
          held_count--;
        end
        slot = slot_of(held_count);
        held_base[slot]           = issue_base;
        held_mask[slot]           = issue_mask;
        held_tag[slot]            = issue_tag;
        held_beats[slot]          = '0;
        held_written[slot]        = '0;
        held_remaining[slot]      = $countones(issue_mask);
        held_first_write[slot]    = -1;
        held_last_write[slot]     = -1;
        held_writes[slot]         = 0;
        held_requests[slot]       = 0;
        held_requests_known[slot] = 1;
        held_sequence[slot]       = accepted_total;
        held_count++;
        for (int b = 0; b < 32; b++) begin
          beat_t request;
          request.tag  = issue_tag;
          request.beat = 5'(b);
          if (issue_mask[8*b +: 8] != 8'h00) expected_requests_q.push_back(request);
        end
        accepted_total++;
      end else if (issue_ready && held_count >= MAX_HELD) begin
        fail($sformatf("issue_ready high while %0d gathers are held", held_count));
      end
      if (issue_ready && issue_blocked) fail("issue_ready high while CTRL.enable is 0");

      // index request taken
      if (idx_req_valid && idx_req_ready) begin
        beat_t request;
        request.tag  = idx_req_tag;
        request.beat = idx_req_beat;
        if (expected_requests_q.size() == 0) begin
          fail($sformatf("index request tag %0d beat %0d with none expected", idx_req_tag, idx_req_beat));
        end else begin
          if (expected_requests_q[0] != request)
            fail($sformatf("index request tag %0d beat %0d, expected tag %0d beat %0d",
                           idx_req_tag, idx_req_beat, expected_requests_q[0].tag, expected_requests_q[0].beat));
          void'(expected_requests_q.pop_front());
        end
        index_outstanding.push_back(request);
        if (index_outstanding.size() > MAX_INDEX_OUTSTANDING)
          fail($sformatf("%0d index requests outstanding", index_outstanding.size()));
      end

      // index beat taken
      if (idx_valid && idx_ready) begin
        if (index_outstanding.size() == 0) begin
          fail("bench error: index beat without a request");
        end else begin
          beat_t request;
          int g;
          request = index_outstanding.pop_front();
          g = held_with_tag(request.tag);
          if (g >= 0) begin
            for (int i = 0; i < 8; i++) held_index[g][8*request.beat + i] = idx_data[32*i +: 32];
            held_beats[g][request.beat] = 1'b1;
          end
          index_cycle[request.tag][request.beat] = cycle;
        end
      end

      // line request taken
      if (l2req_valid && l2req_ready) begin
        automatic int owners [$];
        if (id_waiting[l2req_id] != 2'b00)
          fail($sformatf("line request id %h reused before both beats of line %h were filled", l2req_id, id_line[l2req_id]));
        id_waiting[l2req_id] = 2'b11;
        id_line[l2req_id]    = l2req_addr;
        for (int i = 0; i < held_count; i++) begin
          int  g;
          bit  uses;
          g    = slot_of(i);
          uses = 0;
          for (int e = 0; e < 256; e++) begin
            if (held_mask[g][e] && held_beats[g][e/8] &&
                element_line(held_base[g], held_index[g][e]) == l2req_addr) uses = 1;
          end
          if (uses) owners.push_back(g);
        end
        if (owners.size() == 0) fail($sformatf("line request %h that no held gather has an index for", l2req_addr));

        // The oldest owner still without this line takes the request's data, else the newest.
        if (l2req_addr == store_target) target_requests++;
        if (owners.size() > 0) begin
          int taker;
          taker = owners[$];
          for (int i = owners.size() - 1; i >= 0; i--) begin
            if (!seen_version.exists({held_sequence[owners[i]], l2req_addr})) taker = owners[i];
          end
          seen_version[{held_sequence[taker], l2req_addr}] = request_version(l2req_addr, target_requests);
        end
        foreach (owners[i]) begin
          held_requests[owners[i]]++;
          if (owners.size() > 1) held_requests_known[owners[i]] = 0;
        end
        l2req_total++;
        step[CNT_L2REQ]++;
      end

      // fill beat taken
      if (l2fill_valid && l2fill_ready) begin
        if (id_waiting[l2fill_id][l2fill_beat]) begin
          id_waiting[l2fill_id][l2fill_beat] = 1'b0;
          if (l2fill_err) step[CNT_FILL_ERR]++;
        end else begin
          step[CNT_FILL_DROP]++;
          if (trace) $display("%0d fill id %h beat %0d dropped", cycle, l2fill_id, l2fill_beat);
        end
      end

      // register-file write
      if (rf_valid && !rf_offer_q) begin
        for (int k = 0; k < 8; k++) if (rf_en[k]) offer_cycle[rf_tag][{rf_row[5*k +: 5], 3'(k)}] = cycle;
      end
      if (rf_valid && rf_ready) begin
        check_write();
        writes_total++;
        last_write = cycle;
        step[CNT_ELEMENTS] += $countones(rf_en);
        if (rf_last) step[CNT_GATHERS]++;
      end
    end
    rf_offer_q <= rf_valid && !rf_ready;

    foreach (events[k]) begin
      events[k] += step[k];
      if (cycle < HISTORY) history[k][cycle] = 32'(events[k]);
    end

    // a core reset drops every gather, request and fill in flight
    if (!rst_n) begin
      armed = 1;
      held_count = 0;
      expected_requests_q.delete();
      index_outstanding.delete();
      foreach (id_waiting[i]) id_waiting[i] = 2'b00;
      if (bases.size() == 0 || bases[$].hi != cycle - 1) begin
        window_t base;
        base.lo       = cycle;
        base.hi       = cycle;
        base.optional = 0;
        bases.push_back(base);
      end else begin
        bases[$].hi = cycle;
      end
    end
  end

  task automatic check_write();
    int g;
    if (held_count == 0) begin
      fail($sformatf("rf write tag %0d en %h with no gather held", rf_tag, rf_en));
      return;
    end
    g = held_head;
    if (rf_tag != held_tag[g])
      fail($sformatf("rf write tag %0d, expected tag %0d (oldest gather)", rf_tag, held_tag[g]));
    for (int k = 0; k < 8; k++) begin
      logic [71:0] lane;
      logic [4:0]  row;
      lane = rf_data[72*k +: 72];
      row  = rf_row[5*k +: 5];
      if (!rf_en[k]) begin
        if (lane != '0 || row != '0)
          fail($sformatf("tag %0d lane %0d not enabled but carries data %h row %0d", rf_tag, k, lane, row));
      end else begin
        int e;
        e = {row, 3'(k)};
        if (!held_mask[g][e]) begin
          fail($sformatf("tag %0d element %0d (lane %0d row %0d) written but not active", held_tag[g], e, k, row));
        end else if (held_written[g][e]) begin
          fail($sformatf("tag %0d element %0d written twice", held_tag[g], e));
        end else if (!held_beats[g][e/8]) begin
          fail($sformatf("tag %0d element %0d written before its index beat was taken", held_tag[g], e));
        end else begin
          logic [71:0] expected;
          logic [44:0] address;
          int unsigned version;
          address  = element_address(held_base[g], held_index[g][e]);
          version  = version_of(address[44:4]);
          if (seen_version.exists({held_sequence[g], address[44:4]})) version = seen_version[{held_sequence[g], address[44:4]}];
          expected = expected_element(held_base[g], held_index[g][e], version);
          if (lane != expected)
            fail($sformatf("tag %0d element %0d lane %0d: address %h (line %h word %0d) expected %h got %h",
                           held_tag[g], e, k, {address, 3'b000}, address[44:4], address[3:0], expected, lane));
          held_written[g][e] = 1'b1;
          held_remaining[g]--;
        end
      end
    end
    if (rf_en == 8'h00 && !(held_mask[g] == '0 && rf_last))
      fail($sformatf("tag %0d write with no lane enabled (last %0b)", rf_tag, rf_last));
    if (rf_last != (held_remaining[g] == 0))
      fail($sformatf("tag %0d rf_last %0b with %0d elements still to write", held_tag[g], rf_last, held_remaining[g]));
    if (held_first_write[g] < 0) held_first_write[g] = cycle;
    held_last_write[g] = cycle;
    held_writes[g]++;
    if (rf_last) begin
      int      expected_count;
      gather_t gather;
      gather = held_gather(g);
      expected_count = expected_requests(gather);
      if (held_requests_known[g] && expected_count >= 0 && held_requests[g] != expected_count)
        fail($sformatf("tag %0d made %0d line requests, expected %0d", held_tag[g], held_requests[g], expected_count));
      done_first_write[held_tag[g]] = held_first_write[g];
      done_last_write[held_tag[g]]  = held_last_write[g];
      done_writes[held_tag[g]]      = held_writes[g];
      done_requests[held_tag[g]]    = held_requests_known[g] ? held_requests[g] : -1;
      completed_total++;
      held_head = slot_of(1);
      held_count--;
    end
  endtask

  // counters
  function automatic longint unsigned count_at(int k, int t);
    if (t <= 0) return 0;
    if (t >= cycle) return events[k];
    return history[k][t];
  endfunction

  // a clear whose write may have been dropped by a control reset is optional
  function automatic void note_clear(int lo, int hi, bit optional = 0);
    window_t base;
    base.lo       = lo;
    base.hi       = hi;
    base.optional = optional;
    for (int i = bases.size(); i >= 0; i--) begin
      if (i == 0 || bases[i - 1].lo <= lo) begin
        bases.insert(i, base);
        break;
      end
    end
  endfunction

  // A read returns the count as it stood within one clk_ctl cycle before rvalid rose, seen two
  // clk edges after that rise; 2 more edges allow for the event to reach the counter.
  function automatic void check_counter(int k, logic [31:0] value, int seen_cycle);
    localparam int SLACK = 2;
    int  t_lo;
    int  t_hi;
    int  first;
    bit  ok;
    longint lower;
    longint upper;
    string ranges;
    t_hi  = seen_cycle - 2;
    t_lo  = seen_cycle - 6 - SLACK;
    first = -1;
    foreach (bases[i]) if (bases[i].hi < t_lo && !bases[i].optional) first = i;
    ok = 0;
    ranges = "";
    for (int i = first; i < bases.size(); i++) begin
      longint base_lo;
      longint base_hi;
      if (i >= 0 && bases[i].lo > t_hi) continue;
      base_lo = (i < 0) ? 0 : count_at(k, bases[i].lo - SLACK);
      base_hi = (i < 0) ? 0 : count_at(k, bases[i].hi);
      lower = longint'(count_at(k, t_lo)) - base_hi;
      upper = longint'(count_at(k, t_hi)) - base_lo;
      if (lower < 0) lower = 0;
      if (longint'(value) >= lower && longint'(value) <= upper) ok = 1;
      ranges = {ranges, $sformatf(" [%0d,%0d]", lower, upper)};
    end
    if (!ok) fail($sformatf("%s read %0d, expected within%s", counter_name(k), value, ranges));
  endfunction

  initial begin
    foreach (id_waiting[i]) id_waiting[i] = 2'b00;
    foreach (events[k]) events[k] = 0;
  end

endmodule
