`timescale 1ns/1ps
// Top-level testbench of gcu
module gcu_tb;
  import gcu_ref_pkg::*;

  // ports
  logic         clk = 1'b0;
  logic         clk_ctl = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [43:0]  scan_in = '0;
  logic [43:0]  scan_out;

  logic         issue_valid;
  logic         issue_ready;
  logic [47:3]  issue_base;
  logic [255:0] issue_mask;
  logic [5:0]   issue_tag;

  logic         idx_req_valid;
  logic         idx_req_ready;
  logic [4:0]   idx_req_beat;
  logic [5:0]   idx_req_tag;
  logic         idx_valid;
  logic         idx_ready;
  logic [255:0] idx_data;

  logic         rf_valid;
  logic         rf_ready;
  logic [7:0]   rf_en;
  logic [575:0] rf_data;
  logic [39:0]  rf_row;
  logic [5:0]   rf_tag;
  logic         rf_last;

  logic         l2req_valid;
  logic         l2req_ready;
  logic [40:0]  l2req_addr;
  logic [8:0]   l2req_id;

  logic         l2fill_valid;
  logic         l2fill_ready;
  logic [8:0]   l2fill_id;
  logic         l2fill_beat;
  logic         l2fill_err;
  logic [511:0] l2fill_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // The design sees its clocks 100 ps after the bench and its inputs 200 ps after the bench drives
  // them. Verilator can otherwise let an assignment that the bench makes at a clock edge reach the
  // design's flops at that same edge, depending on its evaluation order.
  localparam real CLOCK_DELAY_NS = 0.1;
  localparam real INPUT_DELAY_NS = 0.2;

  wire dut_clk;
  assign #(CLOCK_DELAY_NS) dut_clk = clk;
  wire dut_clk_ctl;
  assign #(CLOCK_DELAY_NS) dut_clk_ctl = clk_ctl;
  wire [$bits(rst_n)-1:0] dut_rst_n;
  assign #(INPUT_DELAY_NS) dut_rst_n = rst_n;
  wire [$bits(axi_aresetn)-1:0] dut_axi_aresetn;
  assign #(INPUT_DELAY_NS) dut_axi_aresetn = axi_aresetn;
  wire [$bits(scan_en)-1:0] dut_scan_en;
  assign #(INPUT_DELAY_NS) dut_scan_en = scan_en;
  wire [$bits(scan_in)-1:0] dut_scan_in;
  assign #(INPUT_DELAY_NS) dut_scan_in = scan_in;
  wire [$bits(issue_valid)-1:0] dut_issue_valid;
  assign #(INPUT_DELAY_NS) dut_issue_valid = issue_valid;
  wire [$bits(issue_base)-1:0] dut_issue_base;
  assign #(INPUT_DELAY_NS) dut_issue_base = issue_base;
  wire [$bits(issue_mask)-1:0] dut_issue_mask;
  assign #(INPUT_DELAY_NS) dut_issue_mask = issue_mask;
  wire [$bits(issue_tag)-1:0] dut_issue_tag;
  assign #(INPUT_DELAY_NS) dut_issue_tag = issue_tag;
  wire [$bits(idx_req_ready)-1:0] dut_idx_req_ready;
  assign #(INPUT_DELAY_NS) dut_idx_req_ready = idx_req_ready;
  wire [$bits(idx_valid)-1:0] dut_idx_valid;
  assign #(INPUT_DELAY_NS) dut_idx_valid = idx_valid;
  wire [$bits(idx_data)-1:0] dut_idx_data;
  assign #(INPUT_DELAY_NS) dut_idx_data = idx_data;
  wire [$bits(rf_ready)-1:0] dut_rf_ready;
  assign #(INPUT_DELAY_NS) dut_rf_ready = rf_ready;
  wire [$bits(l2req_ready)-1:0] dut_l2req_ready;
  assign #(INPUT_DELAY_NS) dut_l2req_ready = l2req_ready;
  wire [$bits(l2fill_valid)-1:0] dut_l2fill_valid;
  assign #(INPUT_DELAY_NS) dut_l2fill_valid = l2fill_valid;
  wire [$bits(l2fill_id)-1:0] dut_l2fill_id;
  assign #(INPUT_DELAY_NS) dut_l2fill_id = l2fill_id;
  wire [$bits(l2fill_beat)-1:0] dut_l2fill_beat;
  assign #(INPUT_DELAY_NS) dut_l2fill_beat = l2fill_beat;
  wire [$bits(l2fill_err)-1:0] dut_l2fill_err;
  assign #(INPUT_DELAY_NS) dut_l2fill_err = l2fill_err;
  wire [$bits(l2fill_data)-1:0] dut_l2fill_data;
  assign #(INPUT_DELAY_NS) dut_l2fill_data = l2fill_data;
  wire [$bits(axi_awvalid)-1:0] dut_axi_awvalid;
  assign #(INPUT_DELAY_NS) dut_axi_awvalid = axi_awvalid;
  wire [$bits(axi_awaddr)-1:0] dut_axi_awaddr;
  assign #(INPUT_DELAY_NS) dut_axi_awaddr = axi_awaddr;
  wire [$bits(axi_wvalid)-1:0] dut_axi_wvalid;
  assign #(INPUT_DELAY_NS) dut_axi_wvalid = axi_wvalid;
  wire [$bits(axi_wdata)-1:0] dut_axi_wdata;
  assign #(INPUT_DELAY_NS) dut_axi_wdata = axi_wdata;
  wire [$bits(axi_wstrb)-1:0] dut_axi_wstrb;
  assign #(INPUT_DELAY_NS) dut_axi_wstrb = axi_wstrb;
  wire [$bits(axi_bready)-1:0] dut_axi_bready;
  assign #(INPUT_DELAY_NS) dut_axi_bready = axi_bready;
  wire [$bits(axi_arvalid)-1:0] dut_axi_arvalid;
  assign #(INPUT_DELAY_NS) dut_axi_arvalid = axi_arvalid;
  wire [$bits(axi_araddr)-1:0] dut_axi_araddr;
  assign #(INPUT_DELAY_NS) dut_axi_araddr = axi_araddr;
  wire [$bits(axi_rready)-1:0] dut_axi_rready;
  assign #(INPUT_DELAY_NS) dut_axi_rready = axi_rready;

  gcu dut (
    .clk (dut_clk),
    .clk_ctl (dut_clk_ctl),
    .rst_n (dut_rst_n),
    .axi_aresetn (dut_axi_aresetn),
    .scan_en (dut_scan_en),
    .scan_in (dut_scan_in),
    .issue_valid (dut_issue_valid),
    .issue_base (dut_issue_base),
    .issue_mask (dut_issue_mask),
    .issue_tag (dut_issue_tag),
    .idx_req_ready (dut_idx_req_ready),
    .idx_valid (dut_idx_valid),
    .idx_data (dut_idx_data),
    .rf_ready (dut_rf_ready),
    .l2req_ready (dut_l2req_ready),
    .l2fill_valid (dut_l2fill_valid),
    .l2fill_id (dut_l2fill_id),
    .l2fill_beat (dut_l2fill_beat),
    .l2fill_err (dut_l2fill_err),
    .l2fill_data (dut_l2fill_data),
    .axi_awvalid (dut_axi_awvalid),
    .axi_awaddr (dut_axi_awaddr),
    .axi_wvalid (dut_axi_wvalid),
    .axi_wdata (dut_axi_wdata),
    .axi_wstrb (dut_axi_wstrb),
    .axi_bready (dut_axi_bready),
    .axi_arvalid (dut_axi_arvalid),
    .axi_araddr (dut_axi_araddr),
    .axi_rready (dut_axi_rready),
    .*
  );

  gcu_issue_agent u_issue (
    .clk, .rst_n, .issue_valid, .issue_ready, .issue_base, .issue_mask, .issue_tag
  );

  gcu_index_agent u_index (
    .clk, .rst_n, .idx_req_valid, .idx_req_ready, .idx_req_beat, .idx_req_tag,
    .idx_valid, .idx_ready, .idx_data
  );

  gcu_l2_agent u_l2 (
    .clk, .rst_n, .l2req_valid, .l2req_ready, .l2req_addr, .l2req_id,
    .l2fill_valid, .l2fill_ready, .l2fill_id, .l2fill_beat, .l2fill_err, .l2fill_data
  );

  gcu_rf_agent u_rf (
    .clk, .rst_n, .rf_ready
  );

  gcu_axi_agent u_axi (
    .clk_ctl, .axi_aresetn,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp
  );

  // The bench's own sources hold their fields while their valid is low, outside reset. An agent gates
  // its valid with the reset input, so an offer launched at the edge where reset falls shows its new
  // fields with valid low.
  bit           sources_sampled = 0;
  logic [306:0] issue_fields_q;
  logic [255:0] idx_fields_q;
  logic [522:0] fill_fields_q;

  always @(negedge clk) begin
    if (sources_sampled && rst_n) begin
      if (!issue_valid && {issue_base, issue_mask, issue_tag} !== issue_fields_q)
        fail("issue_* fields changed while issue_valid was low");
      if (!idx_valid && idx_data !== idx_fields_q)
        fail("idx_data changed while idx_valid was low");
      if (!l2fill_valid && {l2fill_id, l2fill_beat, l2fill_err, l2fill_data} !== fill_fields_q)
        fail("l2fill_* fields changed while l2fill_valid was low");
    end
    issue_fields_q  = {issue_base, issue_mask, issue_tag};
    idx_fields_q    = idx_data;
    fill_fields_q   = {l2fill_id, l2fill_beat, l2fill_err, l2fill_data};
    sources_sampled = 1;
  end

  bit          axi_sampled = 0;
  logic [7:0]  aw_fields_q;
  logic [35:0] w_fields_q;
  logic [7:0]  ar_fields_q;

  always @(negedge clk_ctl) begin
    if (axi_sampled && axi_aresetn) begin
      if (!axi_awvalid && axi_awaddr !== aw_fields_q) fail("axi_awaddr changed while axi_awvalid was low");
      if (!axi_wvalid && {axi_wdata, axi_wstrb} !== w_fields_q) fail("axi_wdata or axi_wstrb changed while axi_wvalid was low");
      if (!axi_arvalid && axi_araddr !== ar_fields_q) fail("axi_araddr changed while axi_arvalid was low");
    end
    aw_fields_q = axi_awaddr;
    w_fields_q  = {axi_wdata, axi_wstrb};
    ar_fields_q = axi_araddr;
    axi_sampled = 1;
  end

  gcu_scoreboard u_sb (
    .clk, .rst_n,
    .issue_valid, .issue_ready, .issue_base, .issue_mask, .issue_tag,
    .idx_req_valid, .idx_req_ready, .idx_req_beat, .idx_req_tag, .idx_valid, .idx_ready, .idx_data,
    .rf_valid, .rf_ready, .rf_en, .rf_data, .rf_row, .rf_tag, .rf_last,
    .l2req_valid, .l2req_ready, .l2req_addr, .l2req_id,
    .l2fill_valid, .l2fill_ready, .l2fill_id, .l2fill_beat, .l2fill_err
  );

  // rows of the taken writes of one gather, in order
  int          watched_tag = -1;
  logic [7:0]  watched_lanes [$];
  logic [39:0] watched_rows [$];

  always @(posedge clk) begin
    if (rf_valid && rf_ready && int'(rf_tag) == watched_tag) begin
      watched_lanes.push_back(rf_en);
      watched_rows.push_back(rf_row);
    end
  end

  gcu_port_monitor u_monitor (
    .clk, .clk_ctl, .rst_n, .axi_aresetn, .scan_en,
    .issue_ready, .idx_req_valid, .idx_req_ready, .idx_req_beat, .idx_req_tag, .idx_ready,
    .rf_valid, .rf_ready, .rf_en, .rf_data, .rf_row, .rf_tag, .rf_last,
    .l2req_valid, .l2req_ready, .l2req_addr, .l2req_id, .l2fill_ready,
    .axi_awvalid, .axi_awready, .axi_wvalid, .axi_wready, .axi_bvalid, .axi_bready, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp
  );

  // clocks: clk_ctl is clk divided by two, both raised by one process so they never drift
  real period_ns = 1.111;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      cycle   = cycle + 1;
      clk     = 1'b1;
      clk_ctl = !clk_ctl;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // run control
  string test_name = "ustride";
  int    seed = 1;
  int    tag_next = 0;
  int    tag_step = 1;
  logic  ctrl_enable = 1'b1;
  bit    background_reads = 0;
  bit    reader_running = 0;
  bit    read_busy = 0;
  bit    transfer_done = 0;
  int    control_release = 0;
  int    control_resets = 0;

  // The pure helpers below stay out of line to bound the bench's build time.
  function automatic bit chance(int percent);
    /* verilator no_inline_task */
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick(int lo, int hi);
    /* verilator no_inline_task */
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // gathers
  function automatic logic [5:0] new_tag();
    tag_next = (tag_next + tag_step) % 64;
    return 6'(tag_next);
  endfunction

  function automatic gather_t blank_gather(logic [44:0] base, logic [255:0] mask);
    /* verilator no_inline_task */
    gather_t g;
    g.base = base;
    g.mask = mask;
    g.tag  = '0;
    for (int e = 0; e < 256; e++) g.index[e] = $urandom;
    return g;
  endfunction

  function automatic gather_t strided(logic [44:0] base, longint stride, logic [255:0] mask);
    /* verilator no_inline_task */
    gather_t g;
    g = blank_gather(base, mask);
    for (int e = 0; e < 256; e++) if (mask[e]) g.index[e] = 32'(longint'(e) * stride);
    return g;
  endfunction

  function automatic gather_t scattered(logic [44:0] base, int span_words, logic [255:0] mask);
    /* verilator no_inline_task */
    gather_t g;
    g = blank_gather(base, mask);
    for (int e = 0; e < 256; e++) if (mask[e]) g.index[e] = 32'($urandom % span_words);
    return g;
  endfunction

  function automatic logic [255:0] random_mask(int percent);
    /* verilator no_inline_task */
    logic [255:0] mask;
    for (int e = 0; e < 256; e++) mask[e] = chance(percent);
    return mask;
  endfunction

  function automatic logic [44:0] random_base();
    /* verilator no_inline_task */
    return {13'($urandom), $urandom};
  endfunction

  function automatic logic [44:0] line_base(logic [40:0] line, int word);
    /* verilator no_inline_task */
    return {line, 4'(word)};
  endfunction

  task automatic submit(inout gather_t g);
    g.tag = new_tag();
    tag_table[g.tag] = g;
    u_issue.queue.push_back(g);
  endtask

  function automatic bit unit_quiet();
    return u_issue.quiet() && u_sb.quiet() && u_index.quiet() && u_l2.quiet();
  endfunction

  task automatic wait_quiet(int timeout = 10000);
    int start;
    start = cycle;
    while (!unit_quiet()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no progress for %0d cycles: %0d gathers held, %0d queued, %0d accepted, %0d completed",
                       timeout, u_sb.held_count, u_issue.queue.size(), u_sb.accepted_total, u_sb.completed_total));
        finish();
      end
    end
    clocks(4);
  endtask

  task automatic wait_issue_room(int depth);
    int start;
    start = cycle;
    while (u_issue.queue.size() >= depth) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("issue queue stuck");
        finish();
      end
    end
  endtask

  // runs a gather alone and returns its write span
  task automatic run_alone(inout gather_t g, output int span, output int writes, output int requests);
    wait_quiet();
    submit(g);
    wait_quiet();
    span     = u_sb.done_last_write[g.tag] - u_sb.done_first_write[g.tag] + 1;
    writes   = u_sb.done_writes[g.tag];
    requests = u_sb.done_requests[g.tag];
  endtask

  // agent set-ups
  task automatic agents_ideal(int l2_latency = 12);
    u_index.latency_min   = 2;
    u_index.latency_max   = 2;
    u_index.ready_percent = 100;
    u_index.ready_toggle  = 0;
    u_index.gap_percent   = 0;
    u_index.hold_beat     = -1;
    u_index.hold_tag      = -1;
    u_l2.latency_min      = l2_latency;
    u_l2.latency_max      = l2_latency;
    u_l2.ready_percent    = 100;
    u_l2.ready_toggle     = 0;
    u_l2.gap_percent      = 0;
    u_l2.shuffle          = 0;
    u_l2.swap_percent     = 0;
    u_l2.repeat_percent   = 0;
    u_rf.ready_percent    = 100;
    u_rf.ready_toggle     = 0;
    u_rf.stall_from       = -1;
    u_rf.stall_until      = -1;
    u_rf.burst_percent    = 0;
    u_axi.ready_percent   = 100;
    u_issue.gap_min       = 0;
    u_issue.gap_max       = 0;
  endtask

  task automatic agents_random();
    u_index.latency_min   = pick(1, 4);
    u_index.latency_max   = u_index.latency_min + pick(0, 12);
    u_index.ready_percent = pick(40, 100);
    u_index.ready_toggle  = chance(15);
    u_index.gap_percent   = pick(0, 40);
    u_l2.latency_min      = pick(1, 20);
    u_l2.latency_max      = u_l2.latency_min + pick(0, 60);
    u_l2.ready_percent    = pick(40, 100);
    u_l2.ready_toggle     = chance(15);
    u_l2.gap_percent      = pick(0, 30);
    u_l2.shuffle          = chance(60);
    u_l2.swap_percent     = pick(0, 100);
    u_l2.repeat_percent   = pick(0, 30);
    u_rf.ready_percent    = pick(30, 100);
    u_rf.ready_toggle     = chance(15);
    u_axi.ready_percent   = pick(30, 100);
    u_issue.gap_min       = 0;
    u_issue.gap_max       = pick(0, 20);
  endtask

  // resets, each at its stated minimum length unless asked otherwise
  task automatic core_reset(int edges = 4);
    rst_n <= #DRIVE 1'b0;
    clocks(edges);
    rst_n <= #DRIVE 1'b1;
  endtask

  task automatic control_reset(int edges = 2);
    @(posedge clk_ctl);
    control_resets++;
    ctrl_enable = 1'b1;
    u_sb.issue_blocked = 0;
    axi_aresetn <= #DRIVE 1'b0;
    repeat (edges) @(posedge clk_ctl);
    axi_aresetn <= #DRIVE 1'b1;
    control_release = cycle;
  endtask

  task automatic both_resets();
    @(posedge clk_ctl);
    control_resets++;
    ctrl_enable = 1'b1;
    u_sb.issue_blocked = 0;
    rst_n       <= #DRIVE 1'b0;
    axi_aresetn <= #DRIVE 1'b0;
    repeat (2) @(posedge clk_ctl);
    rst_n       <= #DRIVE 1'b1;
    axi_aresetn <= #DRIVE 1'b1;
    control_release = cycle;
  endtask

  // register access
  task automatic axi_write(input  logic [7:0]  address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           input  int          aw_delay,
                           input  int          w_delay,
                           output logic [1:0]  response,
                           output bit          dropped,
                           output int          effect_cycle,
                           output int          response_cycle);
    int id;
    id = u_axi.post_write(address, data, strobe, aw_delay, w_delay);
    while (!u_axi.write_done[id]) @(posedge clk_ctl);
    response       = u_axi.write_response[id];
    dropped        = u_axi.write_dropped[id];
    effect_cycle   = u_axi.write_effect[id];
    response_cycle = u_axi.write_response_cycle[id];
  endtask

  task automatic axi_read(input  logic [7:0]  address,
                          input  int          delay,
                          output logic [31:0] data,
                          output logic [1:0]  response,
                          output bit          dropped,
                          output int          accept_cycle,
                          output int          seen_cycle);
    int id;
    id = u_axi.post_read(address, delay);
    while (!u_axi.read_done[id]) @(posedge clk_ctl);
    data         = u_axi.read_data[id];
    response     = u_axi.read_response[id];
    dropped      = u_axi.read_dropped[id];
    accept_cycle = u_axi.read_accept[id];
    seen_cycle   = u_axi.read_seen[id];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                           logic [3:0] strobe = 4'hF, int aw_delay = 0, int w_delay = 0);
    logic [1:0] response;
    bit dropped;
    int effect_cycle;
    int response_cycle;
    int resets;
    resets = control_resets;
    axi_write(address, data, strobe, aw_delay, w_delay, response, dropped, effect_cycle, response_cycle);
    if (dropped && resets != control_resets) return;
    if (dropped) fail($sformatf("write of %h dropped outside a control reset", address));
    else if (response !== expected) fail($sformatf("write of %h answered %b, expected %b", address, response, expected));
    note_write(address, data, strobe, response, effect_cycle, response_cycle);
  endtask

  // the bench's copy of the control registers
  function automatic void note_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                     logic [1:0] response, int effect_cycle, int response_cycle);
    if (strobe != 4'hF || effect_cycle < 0) return;
    if ({address[7:2], 2'b00} == REG_CTRL) begin
      ctrl_enable = data[0];
    end else if ({address[7:2], 2'b00} == REG_COUNT_CLEAR && data[0]) begin
      u_sb.note_clear(effect_cycle, (response_cycle < 0 ? effect_cycle + 8 : response_cycle) + 4);
    end
  endfunction

  function automatic logic [31:0] expected_register(logic [7:0] address);
    case ({address[7:2], 2'b00})
      REG_ID:     return ID_VALUE;
      REG_CTRL:   return {31'd0, ctrl_enable};
      REG_CONFIG: return CONFIG_VALUE;
      default:    return '0;
    endcase
  endfunction

  function automatic logic [1:0] expected_read_response(logic [7:0] address);
    if ({address[7:2], 2'b00} <= REG_FILL_ERR) return RESP_OKAY;
    return RESP_SLVERR;
  endfunction

  // Reads a register and checks what the specification fixes: constants, CTRL, counters and
  // SLVERR. STATUS is checked only when the caller gives its value.
  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input int status = -1, input int ar_delay = 0);
    logic [1:0] response;
    bit dropped;
    int accept_cycle;
    int seen_cycle;
    int resets;
    while (read_busy) @(posedge clk);
    read_busy = 1;
    resets = control_resets;
    axi_read(address, ar_delay, data, response, dropped, accept_cycle, seen_cycle);
    read_busy = 0;
    if (dropped && resets != control_resets) return;
    if (dropped) begin
      fail($sformatf("read of %h dropped outside a control reset", address));
      return;
    end
    check_read(address, data, response, seen_cycle, status);
  endtask

  function automatic void check_read(logic [7:0] address, logic [31:0] data, logic [1:0] response,
                                     int seen_cycle, int status);
    int k;
    k = register_counter(address);
    if (response !== expected_read_response(address))
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_read_response(address)));
    if (k >= 0) begin
      u_sb.check_counter(k, data, seen_cycle);
    end else if ({address[7:2], 2'b00} == REG_STATUS) begin
      if (status >= 0 && data !== 32'(status))
        fail($sformatf("STATUS read %h, expected %h", data, status));
      if (data[31:3] != 0 || data[2:1] > 2 || data[0] != (data[2:1] != 0))
        fail($sformatf("STATUS read %h is not a valid state", data));
    end else if ({address[7:2], 2'b00} != REG_REPLAYS) begin
      if (data !== expected_register(address))
        fail($sformatf("read of %h returned %h, expected %h", address, data, expected_register(address)));
    end
  endfunction

  task automatic read_counters();
    logic [31:0] data;
    for (int a = REG_GATHERS; a <= REG_FILL_ERR; a += 4) reg_read(8'(a), data);
  endtask

  task automatic expect_replays(logic [31:0] expected);
    logic [31:0] data;
    reg_read(REG_REPLAYS, data);
    if (data !== expected) fail($sformatf("REPLAYS read %0d, expected %0d", data, expected));
  endtask

  task automatic clear_counters();
    reg_write(REG_COUNT_CLEAR, 32'h1);
    repeat (3) @(posedge clk_ctl);
  endtask

  task automatic set_enable(logic value);
    logic [1:0] response;
    bit dropped;
    int effect_cycle;
    int response_cycle;
    if (value) u_sb.issue_blocked = 0;
    axi_write(REG_CTRL, {31'd0, value}, 4'hF, 0, 0, response, dropped, effect_cycle, response_cycle);
    if (dropped || response !== RESP_OKAY) fail("CTRL write failed");
    note_write(REG_CTRL, {31'd0, value}, 4'hF, response, effect_cycle, response_cycle);
    if (!value) begin
      clocks(4);
      u_sb.issue_blocked = 1;
    end
  endtask

  task automatic reader();
    logic [31:0] data;
    reader_running = 1;
    while (background_reads) begin
      logic [7:0] address;
      address = chance(20) ? REG_STATUS : 8'(REG_GATHERS + 4 * pick(0, 5));
      reg_read(address, data, -1, pick(0, 3));
      repeat (pick(0, 6)) @(posedge clk_ctl);
    end
    reader_running = 0;
  endtask

  task automatic power_up();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    clocks(2);
    u_monitor.enabled = 1;
    clocks(6);
    @(posedge clk_ctl);
    rst_n       <= #DRIVE 1'b1;
    axi_aresetn <= #DRIVE 1'b1;
    clocks(4);
  endtask

  task automatic finish();
    clocks(10);
    $display("checked %0d gathers (%0d accepted), %0d writes, %0d elements, %0d line requests, %0d fill beats dropped",
             u_sb.completed_total, u_sb.accepted_total, u_sb.writes_total, u_sb.events[CNT_ELEMENTS],
             u_sb.l2req_total, u_sb.events[CNT_FILL_DROP]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // unit stride and the stated figures
  task automatic measure_ustride(logic [44:0] base, string name, int limit_lo, int limit_hi);
    gather_t g;
    int span;
    int writes;
    int requests;
    g = strided(base, 1, '1);
    run_alone(g, span, writes, requests);
    figure(name, span);
    if (limit_hi == 32 && writes != 32) fail($sformatf("%s: %0d writes, expected 32", name, writes));
    if (span < limit_lo || span > limit_hi)
      fail($sformatf("%s: writes span %0d cycles, expected %0d to %0d", name, span, limit_lo, limit_hi));
  endtask

  task automatic measure_latency(int first, int later, logic [31:0] later_index, bit report);
    gather_t g;
    int span;
    int writes;
    int requests;
    int latency;
    logic [255:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    mask[later] = 1'b1;
    g = blank_gather({$urandom, 13'($urandom)} & ~45'hF, mask);
    g.index[first] = 32'd0;
    g.index[later] = later_index;
    u_index.hold_beat   = later / 8;
    u_index.hold_cycles = 80;
    run_alone(g, span, writes, requests);
    u_index.hold_beat   = -1;
    latency = u_sb.offer_cycle[g.tag][later] - u_sb.index_cycle[g.tag][later / 8];
    if (report) begin
      figure("idx_to_rf_cycles", latency);
      figure("daq_to_rf_cycles", latency - 1);
    end
    if (latency != 9)
      fail($sformatf("element %0d with its line present: index beat taken in cycle %0d, on rf_* in cycle %0d (%0d cycles, expected 9)",
                     later, u_sb.index_cycle[g.tag][later / 8], u_sb.offer_cycle[g.tag][later], latency));
  endtask

  task automatic test_ustride();
    logic [40:0] region;
    gather_t g;
    int span;
    int writes;
    int requests;
    int load_gathers;
    longint load_start;

    agents_ideal(12);
    region = {$urandom, 9'($urandom)} & ~41'h3F;

    // line-aligned figure and the review's base lines
    measure_ustride(line_base(region, 0), "ustride_write_cycles", 32, 32);
    measure_ustride(line_base(region + 20 + 64, 0), "ustride_write_cycles_line20", 32, 32);
    measure_ustride(line_base(region + 24 + 128, 0), "ustride_write_cycles_line24", 32, 32);
    measure_ustride(line_base(region + 31 + 192, 0), "ustride_write_cycles_line31", 32, 32);

    // bases that are not line-aligned are bounded by the fill port
    measure_ustride(line_base(region + 256, 1), "ustride_unaligned_write_cycles", 32, 34);
    measure_ustride(line_base(region + 300, 8), "ustride_unaligned8_write_cycles", 32, 34);
    measure_ustride(line_base(region + 340, 15), "ustride_unaligned15_write_cycles", 32, 34);
    agents_ideal(60);
    measure_ustride(45'h308 >> 3, "ustride_0x308_write_cycles", 32, 34);
    measure_ustride(line_base(region + 400, 0), "ustride_l2_60_write_cycles", 32, 32);

    // an index source that answers in 6 cycles still sustains the full rate
    agents_ideal(12);
    u_index.latency_min = 6;
    u_index.latency_max = 6;
    measure_ustride(line_base(region + 440, 0), "ustride_index6_write_cycles", 32, 32);
    agents_ideal(12);

    // a stride of 64 lines
    g = strided(line_base(region + 1024, 3), 64 * 16, '1);
    run_alone(g, span, writes, requests);
    figure("stride64_write_cycles", span);

    // latency of an element whose line is present
    measure_latency(0, 255, 32'd5, 1);
    measure_latency(3, 130, 32'd12, 0);
    read_counters();

    // full load
    agents_ideal(20);
    wait_quiet();
    load_start   = now_ns();
    load_gathers = 0;
    figure("load_start_ns", load_start);
    while (now_ns() - load_start < 3000) begin
      wait_issue_room(2);
      g = strided(line_base(region + 4096 + 16 * load_gathers, 0), 1, '1);
      submit(g);
      load_gathers++;
    end
    wait_quiet();
    figure("load_end_ns", longint'(real'(u_sb.last_write) * period_ns));
    figure("load_gathers", load_gathers);
    figure("load_cycles_per_gather", (u_sb.last_write - int'(real'(load_start) / period_ns)) / load_gathers);
    read_counters();

    // idle, then a gather on a quiet unit
    clocks(20);
    figure("idle_start_ns", now_ns());
    clocks(1000);
    figure("idle_end_ns", now_ns());
    measure_ustride(line_base(region + 8192, 0), "ustride_after_idle_write_cycles", 32, 32);
    read_counters();
  endtask

  // random gathers of every kind the bench knows
  function automatic gather_t random_gather();
    /* verilator no_inline_task */
    gather_t      g;
    logic [255:0] mask;
    logic [44:0]  base;
    int           kind;
    kind = pick(0, 13);
    base = random_base();
    if (chance(8)) base = 45'(pick(0, 4095));
    if (chance(8)) base = '1 - 45'(pick(0, 4095));
    mask = chance(30) ? '1 : random_mask(pick(1, 100));
    case (kind)
      0:  g = strided(base & ~45'hF, 1, '1);
      1:  g = strided(base, 1, mask);
      2:  g = strided(base, pick(2, 20), mask);
      3:  g = strided(base, -pick(1, 20), mask);
      4:  g = scattered(base, pick(1, 64) * 16, mask);
      5:  g = scattered(base, 1 << pick(8, 30), mask);
      6: begin
        g = blank_gather(base, mask);
        for (int e = 0; e < 256; e++) if (mask[e]) g.index[e] = 32'(pick(0, 3));
      end
      7:  g = blank_gather(base, '0);
      8: begin
        mask = '0;
        mask[pick(0, 255)] = 1'b1;
        g = scattered(base, 1 << 20, mask);
      end
      9:  g = blank_gather(base, mask);
      10: g = strided(base, 7 * 16, mask);
      11: begin
        mask = '0;
        for (int b = 0; b < 32; b++) if (chance(20)) mask[8*b +: 8] = 8'hFF;
        g = strided(base, 1, mask);
      end
      12: g = strided(base, 64 * 16, mask);
      default: begin
        g = blank_gather(base, mask);
        for (int e = 0; e < 256; e++) if (mask[e]) g.index[e] = 32'(-pick(0, 4000));
      end
    endcase
    return g;
  endfunction

  // lines that hash to one bank, for conflict stimulus
  function automatic void same_bank_lines(logic [40:0] start, int count, ref logic [40:0] lines [$]);
    logic [2:0] bank;
    logic [40:0] line;
    bank = line_bank(start);
    line = start;
    lines.delete();
    while (lines.size() < count) begin
      if (line_bank(line) == bank) lines.push_back(line);
      line++;
    end
  endfunction

  task automatic store_gather_lines(gather_t g);
    for (int e = 0; e < 256; e++) if (g.mask[e]) store_line(element_line(g.base, g.index[e]));
  endtask

  task automatic test_directed();
    gather_t      g;
    gather_t      h;
    logic [255:0] mask;
    logic [40:0]  lines [$];
    logic [44:0]  base;
    int           span;
    int           writes;
    int           requests;

    agents_ideal(8);

    // single elements alone: nothing competes, so nothing replays
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      mask = '0;
      mask[pick(0, 255)] = 1'b1;
      g = scattered(random_base(), 1 << 20, mask);
      run_alone(g, span, writes, requests);
      if (writes != 1) fail($sformatf("single element gather made %0d writes", writes));
    end
    expect_replays(0);

    // back-to-back single-element gathers with different bases
    for (int i = 0; i < 6; i++) begin
      int first;
      int second;
      first  = (i == 0) ? 5 : (i == 1) ? 5 : pick(0, 255);
      second = (i == 0) ? 7 : (i == 1) ? 5 : pick(0, 255);
      mask = '0;
      mask[first] = 1'b1;
      g = scattered(random_base(), 1 << 12, mask);
      mask = '0;
      mask[second] = 1'b1;
      h = scattered(random_base(), 1 << 12, mask);
      wait_quiet();
      submit(g);
      submit(h);
    end
    wait_quiet();

    // sparse masks
    for (int i = 0; i < 8; i++) begin
      g = scattered(random_base(), pick(16, 1 << 16), random_mask(pick(1, 8)));
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();

    // empty masks alone, back to back and between others
    g = blank_gather(random_base(), '0);
    run_alone(g, span, writes, requests);
    if (writes != 1) fail($sformatf("empty gather made %0d writes", writes));
    g = blank_gather(random_base(), '0);
    submit(g);
    g = blank_gather(random_base(), '0);
    submit(g);
    g = strided(random_base(), 1, '1);
    submit(g);
    g = blank_gather(random_base(), '0);
    submit(g);
    mask = '0;
    mask[77] = 1'b1;
    g = scattered(random_base(), 64, mask);
    submit(g);
    wait_quiet();

    // masks with whole beats active or empty
    mask = '0;
    mask[255:248] = '1;
    g = strided(random_base(), 1, mask);
    submit(g);
    mask = '0;
    for (int b = 0; b < 32; b++) mask[8*b + b % 8] = 1'b1;
    g = strided(random_base(), 5, mask);
    submit(g);
    wait_quiet();

    // repeated indices
    g = blank_gather(random_base(), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'd9;
    run_alone(g, span, writes, requests);
    g = blank_gather(random_base(), random_mask(70));
    for (int e = 0; e < 256; e++) g.index[e] = 32'(e % 3 * 40);
    submit(g);
    g = blank_gather(random_base(), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'((e / 16) * 16 + (e % 2));
    submit(g);
    wait_quiet();

    // strides that stay in one bank
    g = strided(line_base(41'(random_base()) & ~41'h3F, 0), 7 * 16, random_mask(50));
    run_alone(g, span, writes, requests);
    same_bank_lines(41'(random_base()), 100, lines);
    g = blank_gather(line_base(lines[0], 0), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'(((lines[e % 100] - lines[0]) << 4) + pick(0, 15));
    run_alone(g, span, writes, requests);
    figure("one_bank_write_cycles", span);
    same_bank_lines(41'(random_base()), 8, lines);
    g = blank_gather(line_base(lines[0], 0), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'(((lines[(e / 8) % 8] - lines[0]) << 4) + (e % 16));
    run_alone(g, span, writes, requests);

    // strided gathers after the coalescing table has turned over, with hits in flight
    g = strided(random_base(), 3, '1);
    run_alone(g, span, writes, requests);
    g = blank_gather(line_base(41'(random_base()), 0), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'(((e / 2) % 40) * 16 + (e % 16));
    run_alone(g, span, writes, requests);
    g = blank_gather(line_base(41'(random_base()), 0), '1);
    for (int e = 0; e < 256; e++) g.index[e] = 32'(((e / 3) % 18) * 16 + (e % 16));
    run_alone(g, span, writes, requests);
    g = strided(random_base(), 17, random_mask(80));
    run_alone(g, span, writes, requests);

    // memory written between two gathers on the same lines
    g = scattered(random_base(), 64 * 16, '1);
    h = g;
    run_alone(g, span, writes, requests);
    store_gather_lines(g);
    run_alone(h, span, writes, requests);
    h = g;
    submit(g);
    submit(h);
    wait_quiet();
    store_gather_lines(g);
    g = h;
    run_alone(g, span, writes, requests);

    // indices with bit 31 set, and wrap-around at both ends of the address space
    g = blank_gather(random_base(), '1);
    for (int e = 0; e < 256; e++) begin
      case (e % 6)
        0: g.index[e] = 32'h8000_0000 + 32'(e);
        1: g.index[e] = 32'hFFFF_FFFF - 32'(e);
        2: g.index[e] = 32'h7FFF_FFFF - 32'(e);
        3: g.index[e] = -32'(e * 16);
        default: g.index[e] = $urandom | 32'h8000_0000;
      endcase
    end
    run_alone(g, span, writes, requests);
    g = strided(45'(pick(0, 64)), -1, '1);
    run_alone(g, span, writes, requests);
    g = strided('1 - 45'(pick(0, 64)), 1, '1);
    run_alone(g, span, writes, requests);

    // two full gathers back to back
    base = line_base(41'(random_base()), 0);
    g = strided(base, 1, '1);
    submit(g);
    g = strided(base + 45'h1000, 1, '1);
    submit(g);
    wait_quiet();

    // a dense gather over a small region
    g = scattered(random_base(), 16 * 16, '1);
    run_alone(g, span, writes, requests);

    model_scenarios();
  endtask

  // The protocol models' scenarios, at base 0 so that line = index / 16. Line 15 gets a store that
  // L2 shows from its second request on.
  task automatic arm_store(logic [40:0] line, int from);
    wait_quiet();
    store_target          = line;
    store_from            = from;
    u_l2.target_requests  = 0;
    u_sb.target_requests  = 0;
  endtask

  task automatic commit_store();
    wait_quiet();
    store_line(store_target);
    store_from = 0;
  endtask

  function automatic gather_t at_zero(logic [255:0] mask);
    gather_t g;
    g = blank_gather('0, mask);
    return g;
  endfunction

  task automatic expect_requests(int first_request, int count, string name);
    if (u_sb.l2req_total - first_request != count)
      fail($sformatf("%s: %0d line requests, expected %0d", name, u_sb.l2req_total - first_request, count));
  endtask

  task automatic model_scenarios();
    gather_t a;
    gather_t b;
    gather_t c;
    int      first_request;
    int      latencies [6];
    latencies = '{1, 2, 3, 5, 8, 12};

    agents_ideal(4);

    // PM1: two gathers on line 15 back to back, the second index beat 0 to 3 cycles later
    for (int gap = 0; gap < 4; gap++) begin
      arm_store(41'd15, 2);
      first_request = u_sb.l2req_total;
      a = at_zero(256'h1);
      a.index[0] = 240;
      b = a;
      submit(a);
      submit(b);
      u_index.hold_beat   = 0;
      u_index.hold_tag    = b.tag;
      u_index.hold_cycles = gap;
      commit_store();
      u_index.hold_beat   = -1;
      expect_requests(first_request, 2, "PM1");
    end

    // PM2 and PM3: a gather that reads line 15, an empty one, and one that reads line 15 after a store
    for (int k = 0; k < 2; k++) begin
      arm_store(41'd15, 2);
      first_request = u_sb.l2req_total;
      a = at_zero(k == 0 ? 256'h7 : 256'h1);
      a.index[0] = (k == 0) ? 0 : 240;
      a.index[1] = 240;
      a.index[2] = 16;
      b = at_zero('0);
      c = at_zero(256'h1);
      c.index[0] = 240;
      submit(a);
      submit(b);
      submit(c);
      commit_store();
      expect_requests(first_request, k == 0 ? 4 : 2, k == 0 ? "PM2" : "PM3");
    end

    // PM4: the second element's group formed while the beat completing its line is in P1
    for (int delay = 0; delay <= 12; delay++) begin
      foreach (latencies[i]) begin
        for (int swap = 0; swap < 2; swap++) begin
          u_l2.latency_min    = latencies[i];
          u_l2.latency_max    = latencies[i];
          u_l2.swap_percent   = 100 * swap;
          u_index.hold_beat   = 1;
          u_index.hold_cycles = delay;
          a = at_zero(256'h201);
          a.index[0] = 0;
          a.index[9] = 15;
          submit(a);
          wait_quiet();
        end
      end
    end
    agents_ideal(4);

    // PM5: the first gather after a reset, then gathers accepted as the one before finishes
    u_issue.flush_request = 1;
    rst_n <= #DRIVE 1'b0;
    clocks(2);
    a = at_zero(256'h1);
    a.index[0] = 32'(pick(0, 4095));
    submit(a);
    clocks(2);
    rst_n <= #DRIVE 1'b1;
    for (int i = 0; i < 6; i++) begin
      logic [255:0] mask;
      mask = '0;
      mask[pick(0, 255)] = 1'b1;
      a = scattered('0, 4096, mask);
      submit(a);
    end
    wait_quiet();

    // PM6: element 17 hits line 0 and waits while element 16's line evicts it from the table
    agents_ideal(1);
    a = at_zero(256'h3FFFF);
    for (int e = 0; e < 16; e++) a.index[e] = 32'(16 * e);
    a.index[16] = 352;
    a.index[17] = 0;
    submit(a);
    wait_quiet();

    // PM7: line 0 and line 15 of one bank, with beat 1 of line 15 landing around the read of line 0
    u_l2.shuffle     = 1;
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    for (int i = 0; i < 24; i++) begin
      u_l2.swap_percent = pick(0, 100);
      a = at_zero(256'h1);
      a.index[0] = 8;
      b = at_zero(256'h1);
      b.index[0] = 248;
      submit(a);
      submit(b);
      wait_quiet();
    end

    // PM8: unit stride with rf_ready low for 1 to 10 cycles at random
    agents_ideal(8);
    u_rf.burst_percent = 15;
    for (int i = 0; i < 3; i++) begin
      a = strided(random_base(), 1, '1);
      submit(a);
    end
    wait_quiet();
    u_rf.burst_percent = 0;
  endtask

  task automatic test_fills();
    gather_t g;
    agents_ideal(8);
    u_l2.shuffle        = 1;
    u_l2.latency_min    = 2;
    u_l2.latency_max    = 70;
    u_l2.repeat_percent = 30;
    u_l2.gap_percent    = 10;
    err_salt = $urandom;
    err_rate = 60;
    clear_counters();

    for (int i = 0; i < 24; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
      if (i % 6 == 5) begin
        wait_quiet();
        u_l2.stale_pending = pick(1, 4);
        wait_quiet();
      end
    end
    wait_quiet();
    read_counters();

    // in order, beat 1 first
    u_l2.shuffle      = 0;
    u_l2.swap_percent = 100;
    for (int i = 0; i < 6; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();

    // every beat poisoned
    err_rate = 256;
    g = strided(random_base(), 1, '1);
    submit(g);
    g = scattered(random_base(), 1 << 14, random_mask(40));
    submit(g);
    wait_quiet();
    u_l2.stale_pending = 3;
    wait_quiet();
    err_rate = 0;
    read_counters();
  endtask

  task automatic test_stall();
    gather_t     g;
    int          accepted;
    logic [31:0] replays;

    // rf_ready toggling every cycle
    agents_ideal(10);
    u_rf.ready_toggle = 1;
    for (int i = 0; i < 3; i++) begin
      g = strided(random_base() & ~45'hF, 1, '1);
      submit(g);
    end
    for (int i = 0; i < 3; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();
    u_rf.ready_toggle = 0;

    // rotating priority per lane
    // Both gathers put one element of each lane in each line at offsets 0 to 7, which hash to banks 0
    // to 7, and an element's row is then its bank. The stall holds back the first gather's last grants
    // until every line of the second has filled. All eight banks then offer every lane at once, and in
    // each write a lane must pass to the next bank up, 7 wrapping to 0.
    agents_ideal(10);
    wait_quiet();
    u_rf.stall_from  = cycle + 1;
    u_rf.stall_until = cycle + 200;
    for (int i = 0; i < 2; i++) begin
      logic [255:0] mask;
      mask = '0;
      mask[63:0] = '1;
      g = blank_gather(line_base(41'(random_base()), 0), mask);
      for (int e = 0; e < 64; e++) g.index[e] = 32'(16 * (e / 8) + pick(0, 15));
      submit(g);
    end
    watched_tag = g.tag;
    watched_lanes.delete();
    watched_rows.delete();
    wait_quiet();
    watched_tag = -1;
    check_lane_rotation();

    // A long stall with two gathers held and a third offered. Lines of every bank fill during the
    // stall, so banks must compete for lanes when it ends.
    reg_read(REG_REPLAYS, replays);
    u_rf.stall_from  = cycle + 30;
    u_rf.stall_until = cycle + 630;
    for (int i = 0; i < 3; i++) begin
      g = strided(random_base(), 1, '1);
      submit(g);
    end
    clocks(200);
    begin
      logic [31:0] data;
      reg_read(REG_STATUS, data, 5);
      wait_quiet();
      reg_read(REG_REPLAYS, data);
      if (data <= replays) fail($sformatf("REPLAYS did not count after a stall with every bank filled (%0d, before %0d)", data, replays));
    end

    // one gather held under a stall
    u_rf.stall_from  = cycle + 10;
    u_rf.stall_until = cycle + 300;
    g = strided(random_base(), 2, '1);
    submit(g);
    clocks(150);
    begin
      logic [31:0] data;
      reg_read(REG_STATUS, data, 3);
      wait_quiet();
      reg_read(REG_STATUS, data, 0);
    end

    // request ports toggling
    u_index.ready_toggle = 1;
    u_l2.ready_toggle    = 1;
    for (int i = 0; i < 4; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();

    // random stalls on every ready, registers read alongside
    agents_random();
    u_rf.ready_percent    = 50;
    u_index.ready_percent = 50;
    u_l2.ready_percent    = 50;
    u_axi.ready_percent   = 50;
    background_reads = 1;
    fork
      reader();
    join_none
    for (int i = 0; i < 16; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();
    background_reads = 0;
    wait_reader();

    // CTRL.enable cleared with gathers in flight and offered
    agents_ideal(10);
    for (int i = 0; i < 2; i++) begin
      g = strided(random_base(), 1, '1);
      submit(g);
    end
    clocks(6);
    set_enable(0);
    accepted = u_sb.accepted_total;
    for (int i = 0; i < 2; i++) begin
      g = strided(random_base(), 4, '1);
      submit(g);
    end
    clocks(400);
    if (u_sb.accepted_total != accepted) fail("gather accepted while CTRL.enable is 0");
    if (u_sb.held_count != 0) fail("gathers in flight did not finish while CTRL.enable is 0");
    begin
      logic [31:0] data;
      reg_read(REG_STATUS, data, 0);
      reg_read(REG_CTRL, data);
    end
    set_enable(1);
    wait_quiet();
  endtask

  task automatic check_lane_rotation();
    if (watched_rows.size() != 8) begin
      fail($sformatf("lane rotation: %0d writes with every bank competing, expected 8", watched_rows.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (watched_lanes[i] != 8'hFF) fail($sformatf("lane rotation: write %0d enables lanes %h, expected ff", i, watched_lanes[i]));
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 1; i < 8; i++) begin
        logic [2:0] previous;
        logic [2:0] bank;
        previous = 3'(watched_rows[i - 1][5*k +: 5]);
        bank     = 3'(watched_rows[i][5*k +: 5]);
        if (bank != previous + 3'd1)
          fail($sformatf("lane rotation: lane %0d went from bank %0d to bank %0d, expected bank %0d",
                         k, previous, bank, previous + 3'd1));
      end
    end
  endtask

  task automatic wait_reader();
    while (reader_running) @(posedge clk);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    gather_t     g;

    agents_ideal(10);

    // reset values, with address bits 1:0 ignored
    for (int a = 0; a <= 8'h24; a += 4) reg_read(8'(a), data, (a == 8) ? 0 : -1);
    expect_replays(0);
    reg_read(8'h01, data);
    reg_read(8'h06, data);
    reg_read(8'h0F, data);

    // unused addresses, read-only registers and COUNT_CLEAR reads
    reg_read(REG_COUNT_CLEAR, data);
    reg_write(REG_COUNT_CLEAR, 32'h0);
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      address = (i < 4) ? 8'(8'h2C + 4 * i) : 8'(pick(8'h2C, 8'hFF));
      reg_read(address, data);
      reg_write(address, 32'h0, RESP_SLVERR);
      reg_read(REG_CTRL, data);
    end
    for (int a = 0; a <= 8'h24; a += 4) begin
      if (a == REG_CTRL) continue;
      reg_write(8'(a), $urandom, RESP_SLVERR);
    end
    for (int a = 0; a <= 8'h24; a += 4) reg_read(8'(a), data, (a == 8) ? 0 : -1);

    // CTRL: only bit 0 is kept
    set_enable(0);
    reg_read(REG_CTRL, data);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_read(REG_CTRL, data);
    u_sb.issue_blocked = 0;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_read(REG_CTRL, data);
    reg_write(REG_CTRL, 32'h0000_0003);
    reg_read(8'h07, data);

    // partial strobes write nothing
    reg_write(REG_CTRL, 32'h0, RESP_SLVERR, 4'b1110);
    reg_write(REG_CTRL, 32'h0, RESP_SLVERR, 4'b0111);
    reg_write(REG_CTRL, 32'h0, RESP_SLVERR, 4'b0000);
    reg_read(REG_CTRL, data);
    g = strided(random_base(), 1, '1);
    submit(g);
    wait_quiet();
    reg_write(REG_COUNT_CLEAR, 32'h1, RESP_SLVERR, 4'b0001);
    reg_write(REG_COUNT_CLEAR, 32'h0);
    clocks(8);
    read_counters();
    reg_write(REG_COUNT_CLEAR, 32'h1);
    clocks(8);
    read_counters();
    expect_replays(0);

    // address and data in either order
    reg_write(REG_CTRL, 32'h0, RESP_OKAY, 4'hF, 3, 0);
    u_sb.issue_blocked = 0;
    reg_write(REG_CTRL, 32'h1, RESP_OKAY, 4'hF, 0, 4);
    reg_write(REG_CTRL, 32'h0, RESP_OKAY, 4'hF, 1, 1);
    reg_write(REG_CTRL, 32'h1, RESP_OKAY, 4'hF, 0, 1);
    reg_write(8'h3C, 32'h1, RESP_SLVERR, 4'hF, 2, 0);
    reg_read(REG_CTRL, data);

    // transfers offered while the one before still waits for its response
    begin
      int          ids [$];
      logic [7:0]  addresses [$];
      logic [31:0] values [$];
      logic [3:0]  strobes [$];
      u_axi.early         = 1;
      u_axi.ready_percent = 25;
      addresses = '{REG_CTRL, 8'h30, REG_CTRL, REG_COUNT_CLEAR, REG_CTRL, REG_ID, REG_CTRL};
      values    = '{32'h0, 32'h1, 32'h1, 32'h0, 32'h0, 32'h5, 32'h1};
      strobes   = '{4'hF, 4'hF, 4'hF, 4'hF, 4'h7, 4'hF, 4'hF};
      foreach (addresses[i]) ids.push_back(u_axi.post_write(addresses[i], values[i], strobes[i]));
      while (!u_axi.write_done[ids[$]]) @(posedge clk_ctl);
      foreach (ids[i]) begin
        logic [1:0] expected;
        expected = (addresses[i] == REG_CTRL || addresses[i] == REG_COUNT_CLEAR) && strobes[i] == 4'hF ? RESP_OKAY : RESP_SLVERR;
        if (u_axi.write_dropped[ids[i]] || u_axi.write_response[ids[i]] !== expected)
          fail($sformatf("write %0d of a back-to-back series to %h answered %b, expected %b",
                         i, addresses[i], u_axi.write_response[ids[i]], expected));
        note_write(addresses[i], values[i], strobes[i], u_axi.write_response[ids[i]],
                   u_axi.write_effect[ids[i]], u_axi.write_response_cycle[ids[i]]);
      end
      ids.delete();
      addresses = '{REG_ID, REG_CONFIG, 8'h2C, REG_CTRL, REG_COUNT_CLEAR, REG_ID};
      foreach (addresses[i]) ids.push_back(u_axi.post_read(addresses[i]));
      while (!u_axi.read_done[ids[$]]) @(posedge clk_ctl);
      foreach (ids[i]) begin
        if (u_axi.read_dropped[ids[i]]) fail("read of a back-to-back series dropped");
        else check_read(addresses[i], u_axi.read_data[ids[i]], u_axi.read_response[ids[i]], u_axi.read_seen[ids[i]], -1);
      end
      u_axi.early         = 0;
      u_axi.ready_percent = 100;
    end

    // a read and a write of CTRL together, with slow response ports
    for (int i = 0; i < 8; i++) begin
      u_axi.ready_percent = (i < 4) ? 100 : 40;
      same_cycle_access(logic'(i % 2), (i < 2) ? 0 : pick(0, 2), (i < 2) ? 0 : pick(0, 2));
    end
    u_axi.ready_percent = 100;
    if (!ctrl_enable) set_enable(1);

    // clears against increments while a gather writes every cycle
    for (int i = 0; i < 3; i++) begin
      g = strided(random_base() & ~45'hF, 1, '1);
      submit(g);
      clocks(30 + 7 * i);
      reg_write(REG_COUNT_CLEAR, 32'h1);
      repeat (3) @(posedge clk_ctl);
      reg_read(REG_ELEMENTS, data);
      reg_read(REG_L2REQ, data);
      wait_quiet();
      read_counters();
    end

    // counters read while they move
    u_rf.ready_percent = 70;
    background_reads = 1;
    fork
      reader();
    join_none
    for (int i = 0; i < 8; i++) begin
      g = random_gather();
      wait_issue_room(2);
      submit(g);
    end
    wait_quiet();
    background_reads = 0;
    wait_reader();
  endtask

  // Read and write of CTRL offered in one control cycle. A read accepted together with the write
  // returns the old value, one accepted later the new value.
  task automatic same_cycle_access(logic value, int aw_delay, int ar_delay);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_dropped;
    bit          write_dropped;
    int          accept_cycle;
    int          seen_cycle;
    int          effect_cycle;
    int          response_cycle;
    logic        old_value;
    old_value = ctrl_enable;
    u_sb.issue_blocked = 0;
    fork
      axi_write(REG_CTRL, {31'd0, value}, 4'hF, aw_delay, aw_delay, write_response, write_dropped, effect_cycle, response_cycle);
      axi_read(REG_CTRL, ar_delay, data, read_response, read_dropped, accept_cycle, seen_cycle);
    join
    note_write(REG_CTRL, {31'd0, value}, 4'hF, write_response, effect_cycle, response_cycle);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) fail("CTRL access failed");
    if (accept_cycle == effect_cycle && data !== {31'd0, old_value})
      fail($sformatf("CTRL read with a write in the same cycle returned %h, expected the old %0d", data, old_value));
    if (accept_cycle > effect_cycle && data !== {31'd0, value})
      fail($sformatf("CTRL read after a write returned %h, expected %0d", data, value));
    if (data[31:1] != 0) fail($sformatf("CTRL read %h", data));
  endtask

  task automatic test_reset();
    gather_t     g;
    logic [31:0] data;
    bit          dropped;
    logic [1:0]  response;
    int          accept_cycle;
    int          seen_cycle;

    agents_ideal(10);
    u_l2.shuffle     = 1;
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    u_index.latency_min = 3;
    u_index.latency_max = 8;

    // core reset at its minimum length in mid-traffic, then a gather in the first cycle after it
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 3; k++) begin
        g = random_gather();
        g.mask = '1;
        submit(g);
      end
      clocks(pick(20, 90));
      if (i % 2) @(posedge clk_ctl);
      fork
        begin
          clocks(pick(0, 3));
          reg_read(REG_GATHERS + 4 * pick(0, 5), data);
        end
      join_none
      u_issue.flush_request = 1;
      rst_n <= #DRIVE 1'b0;
      clocks(2);
      g = random_gather();
      submit(g);
      u_issue.offer_in_reset = i % 3 == 0;
      clocks(2);
      rst_n <= #DRIVE 1'b1;
      wait_quiet();
      u_issue.offer_in_reset = 0;
      wait_reads();
      read_counters();
    end

    // core reset while writes wait at a stalled or toggling register-file port
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        g = strided(random_base(), pick(1, 3), '1);
        submit(g);
      end
      if (i % 2) begin
        u_rf.ready_toggle = 1;
      end else begin
        u_rf.stall_from  = cycle + pick(10, 40);
        u_rf.stall_until = cycle + 400;
      end
      clocks(pick(50, 90));
      core_reset();
      u_rf.ready_toggle = 0;
      u_rf.stall_until  = cycle;
      g = random_gather();
      submit(g);
      wait_quiet();
      read_counters();
    end

    // the control registers keep their values through a core reset
    set_enable(0);
    core_reset();
    clocks(10);
    reg_read(REG_CTRL, data);
    reg_read(REG_STATUS, data, 0);
    read_counters();
    expect_replays(0);
    set_enable(1);
    core_reset(9);
    clocks(4);

    // control reset alone: gathers finish, counters keep counting, responses are dropped
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        g = random_gather();
        submit(g);
      end
      set_enable(0);
      clocks(pick(5, 40));
      u_axi.ready_percent = 0;
      transfer_done = 0;
      fork
        begin
          logic [31:0] value;
          if (i % 2) axi_read(REG_GATHERS, 0, value, response, dropped, accept_cycle, seen_cycle);
          else begin
            int effect_cycle;
            int response_cycle;
            axi_write(REG_CTRL, 32'h1, 4'hF, 0, 3 * (i / 2), response, dropped, effect_cycle, response_cycle);
          end
          if (!dropped) fail("AXI transfer in flight was not dropped by the control reset");
          transfer_done = 1;
        end
      join_none
      repeat (3) @(posedge clk_ctl);
      control_reset();
      u_axi.ready_percent = 100;
      clocks(2);
      while (!transfer_done) @(posedge clk);
      reg_read(REG_CTRL, data);
      g = random_gather();
      submit(g);
      wait_quiet();
      read_counters();
    end

    // an access in the first cycle after a control reset
    for (int i = 0; i < 2; i++) begin
      fork
        control_reset();
        begin
          while (axi_aresetn) @(posedge clk);
          if (i == 0) reg_read(REG_ID, data);
          else        reg_write(REG_CTRL, 32'h1);
        end
      join
      clocks(4);
    end

    // both resets together at their minimum lengths, in mid-traffic, with first-cycle accesses
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        g = random_gather();
        submit(g);
      end
      clocks(pick(10, 80));
      u_issue.flush_request = 1;
      fork
        both_resets();
        begin
          clocks(3);
          g = strided(random_base(), 1, random_mask(60));
          submit(g);
          reg_read(REG_STATUS, data);
        end
      join
      wait_quiet();
      read_counters();
    end

    // shift mode in mid-traffic, then both resets
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 3; k++) begin
        g = random_gather();
        submit(g);
      end
      clocks(pick(10, 60));
      u_issue.flush_request = 1;
      @(posedge clk_ctl);
      scan_en <= #DRIVE 1'b1;
      for (int c = 0; c < 40; c++) begin
        scan_in <= #DRIVE {12'($urandom), $urandom};
        @(posedge clk);
      end
      control_resets++;
      rst_n       <= #DRIVE 1'b0;
      axi_aresetn <= #DRIVE 1'b0;
      ctrl_enable  = 1'b1;
      u_sb.issue_blocked = 0;
      clocks(2);
      scan_en <= #DRIVE 1'b0;
      scan_in <= #DRIVE '0;
      clocks(4);
      rst_n       <= #DRIVE 1'b1;
      axi_aresetn <= #DRIVE 1'b1;
      clocks(2);
      g = random_gather();
      submit(g);
      wait_quiet();
      read_counters();
    end
  endtask

  task automatic wait_reads();
    while (read_busy) @(posedge clk);
  endtask

  // resets in each cycle of a transfer between the clocks, with traffic running
  bit traffic_on = 0;

  task automatic traffic();
    gather_t g;
    while (traffic_on) begin
      if (u_issue.queue.size() < 2) begin
        g = random_gather();
        submit(g);
      end
      @(posedge clk);
    end
  endtask

  task automatic test_cross();
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          effect_cycle;
    int          response_cycle;
    int          accept_cycle;
    int          seen_cycle;

    agents_random();
    u_axi.ready_percent = 100;
    u_rf.ready_percent  = 90;
    traffic_on = 1;
    fork
      traffic();
    join_none
    clocks(100);

    // core reset at each clk offset of a counter clear, a CTRL write and a counter read
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        @(posedge clk_ctl);
        fork
          begin
            clocks(offset);
            core_reset();
          end
          begin
            case (kind)
              0: reg_write(REG_COUNT_CLEAR, 32'h1);
              1: begin
                set_enable(0);
                set_enable(1);
              end
              default: reg_read(8'(REG_GATHERS + 4 * (offset % 6)), data);
            endcase
          end
        join
        clocks(8);
        read_counters();
      end
    end

    // control reset at each clk_ctl offset of the same transfers
    for (int offset = 0; offset < 5; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        @(posedge clk_ctl);
        fork
          begin
            repeat (offset) @(posedge clk_ctl);
            control_reset();
          end
          begin
            case (kind)
              0: begin
                axi_write(REG_COUNT_CLEAR, 32'h1, 4'hF, 0, offset % 2, response, dropped, effect_cycle, response_cycle);
                if (!dropped && response !== RESP_OKAY) fail("COUNT_CLEAR write failed");
                if (effect_cycle >= 0) u_sb.note_clear(effect_cycle, (response_cycle < 0 ? effect_cycle + 8 : response_cycle) + 4, dropped);
              end
              1: begin
                axi_write(REG_CTRL, 32'h0, 4'hF, offset % 2, 0, response, dropped, effect_cycle, response_cycle);
              end
              default: begin
                axi_read(8'(REG_GATHERS + 4 * (offset % 6)), 0, data, response, dropped, accept_cycle, seen_cycle);
                if (!dropped) check_read(8'(REG_GATHERS + 4 * (offset % 6)), data, response, seen_cycle, -1);
              end
            endcase
          end
        join
        // CTRL is back at 1 unless the write took effect after the reset
        ctrl_enable = !(kind == 1 && effect_cycle > control_release);
        u_sb.issue_blocked = 0;
        clocks(8);
        reg_read(REG_CTRL, data);
        read_counters();
      end
    end

    // both resets at each offset of a clear
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk_ctl);
      fork
        begin
          clocks(offset);
          both_resets();
        end
        begin
          axi_write(REG_COUNT_CLEAR, 32'h1, 4'hF, 0, 0, response, dropped, effect_cycle, response_cycle);
          if (effect_cycle >= 0) u_sb.note_clear(effect_cycle, (response_cycle < 0 ? effect_cycle + 8 : response_cycle) + 4, dropped);
        end
      join
      clocks(8);
      read_counters();
    end

    traffic_on = 0;
    clocks(2);
  endtask

  task automatic test_random();
    gather_t recent [$];
    gather_t g;
    int      count;
    int      depth;

    agents_random();
    err_salt = $urandom;
    err_rate = chance(50) ? 0 : pick(10, 60);
    depth    = pick(1, 3);
    count    = 36;
    if (chance(50)) begin
      background_reads = 1;
      fork
        reader();
      join_none
    end

    for (int i = 0; i < count; i++) begin
      g = random_gather();
      wait_issue_room(depth);
      submit(g);
      recent.push_back(g);
      if (recent.size() > 4) void'(recent.pop_front());

      if (i % 6 == 5) begin
        int action;
        action = pick(0, 9);
        if (action < 3) begin
          // store to lines just read, then read them again
          wait_quiet();
          foreach (recent[j]) store_gather_lines(recent[j]);
          g = recent[$];
          submit(g);
        end else if (action == 3) begin
          wait_quiet();
          u_l2.stale_pending = pick(1, 5);
        end else if (action == 4) begin
          wait_quiet();
          agents_random();
          err_salt = $urandom;
        end else if (action == 5 && seed >= 3) begin
          clocks(pick(0, 60));
          core_reset(chance(70) ? 4 : pick(5, 12));
        end else if (action == 6 && seed >= 3) begin
          clocks(pick(0, 60));
          control_reset(chance(70) ? 2 : pick(3, 6));
        end else if (action == 7) begin
          set_enable(0);
          clocks(pick(10, 100));
          set_enable(1);
        end
      end
    end
    wait_quiet();
    background_reads = 0;
    wait_reader();
  endtask

  task automatic finish_test();
    wait_quiet();
    wait_reads();
    read_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tag_step = 2 * pick(0, 31) + 1;
    tag_next = pick(0, 63);
    power_up();
    case (test_name)
      "ustride":  test_ustride();
      "directed": test_directed();
      "fills":    test_fills();
      "stall":    test_stall();
      "regs":     test_regs();
      "reset":    test_reset();
      "cross":    test_cross();
      "random":   test_random();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
    finish();
  end

  // watchdog
  initial begin
    #(100us);
    fail("watchdog: run did not finish");
    finish();
  end

endmodule
