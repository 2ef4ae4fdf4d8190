`timescale 1ns/1ps
// Self-checking testbench of the line-buffer bank partition
module lbank_tb;
  import gcu_pkg::*;
  import lbank_ref_pkg::*;
  import lbank_stimulus_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  REPORT_LIMIT    = 12;

  // clock
  real  period_ns = 1.111;
  real  clock_half_ns = 0.5555;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_half_ns = period_ns / 2.0;
    forever #(clock_half_ns) clk = ~clk;
  end

  // partition ports
  logic                rst_n;
  logic                scan_en;
  logic [3:0]          scan_in;
  logic [3:0]          scan_out;
  logic                wake;
  logic                fill_valid;
  logic [5:0]          fill_slot;
  logic                fill_beat;
  logic [511:0]        fill_data;
  logic                rq_valid;
  logic [RQ_IDX_W-1:0] rq_idx;
  logic [31:0]         rq_word;
  logic [39:0]         rq_row;
  logic                gnt_valid;
  logic [RQ_IDX_W-1:0] gnt_idx;
  logic [5:0]          gnt_slot;
  logic [7:0]          gnt_lanes;
  logic [3:0]          gnt_ram;
  logic                gnt_poison;
  logic [575:0]        ret_data;
  logic [39:0]         ret_row;

  lbank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wake       (wake),
    .fill_valid (fill_valid),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .rq_valid   (rq_valid),
    .rq_idx     (rq_idx),
    .rq_word    (rq_word),
    .rq_row     (rq_row),
    .gnt_valid  (gnt_valid),
    .gnt_idx    (gnt_idx),
    .gnt_slot   (gnt_slot),
    .gnt_lanes  (gnt_lanes),
    .gnt_ram    (gnt_ram),
    .gnt_poison (gnt_poison),
    .ret_data   (ret_data),
    .ret_row    (ret_row)
  );

  // run state
  lbank_model    model;
  lbank_stimulus stimulus;
  string         test_name;
  string         run_name;
  int unsigned   seed;
  int            slot_pool;
  int            errors;
  lbank_inputs_t history [2];

  task automatic report_mismatch();
    lbank_inputs_t source;
    logic [71:0] expected_lane;
    logic [71:0] got_lane;
    source = history[1];
    errors++;
    if (errors > REPORT_LIMIT) return;
    $display("MISMATCH %s cycle %0d (%0.3f ns, after rising edge %0d): grant one edge earlier valid %0d idx %0d slot %0d lanes %02h ram %01h poison %0d, rst_n %0d then %0d",
             run_name, stimulus.edge_number, $realtime, stimulus.edge_number, source.gnt_valid, source.gnt_idx, source.gnt_slot,
             source.gnt_lanes, source.gnt_ram, source.gnt_poison, source.rst_n, history[0].rst_n);
    for (int k = 0; k < LANES; k++) begin
      expected_lane = model.ret_data[72*k +: 72];
      got_lane = ret_data[72*k +: 72];
      if (got_lane !== expected_lane || ret_row[5*k +: 5] !== model.ret_row[5*k +: 5]) begin
        $display("  lane %0d ret_data expected %018h got %018h, ret_row expected %02h got %02h",
                 k, expected_lane, got_lane, model.ret_row[5*k +: 5], ret_row[5*k +: 5]);
      end
    end
  endtask

  // The stimulus holds each port's fields while its valid is low, outside shift mode
  function automatic void check_held(lbank_inputs_t previous, lbank_inputs_t current);
    string ports;
    ports = "";
    if (!current.fill_valid
        && {current.fill_slot, current.fill_beat, current.fill_data}
           != {previous.fill_slot, previous.fill_beat, previous.fill_data})
      ports = {ports, " fill"};
    if (!current.rq_valid
        && {current.rq_idx, current.rq_word, current.rq_row} != {previous.rq_idx, previous.rq_word, previous.rq_row})
      ports = {ports, " rq"};
    if (!current.gnt_valid
        && {current.gnt_idx, current.gnt_slot, current.gnt_lanes, current.gnt_ram, current.gnt_poison}
           != {previous.gnt_idx, previous.gnt_slot, previous.gnt_lanes, previous.gnt_ram, previous.gnt_poison})
      ports = {ports, " gnt"};
    if (ports != "") begin
      errors++;
      $display("BENCH FAIL %s edge %0d: fields changed while their valid was low:%s", run_name, stimulus.edge_number,
               ports);
    end
  endfunction

  int tail_phases;

  initial begin
    test_name = "traffic";
    seed = 1;
    slot_pool = SLOTS;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slot_pool));
    run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
    errors = 0;
    history[0] = '0;
    history[1] = '0;
    model = new();
    stimulus = new(test_name, seed, slot_pool);
    if (!stimulus.known_test(test_name)) begin
      $display("BENCH FAIL unknown test %s", test_name);
      errors++;
    end

    // drive an edge, step the model, judge the outputs half a cycle later
    tail_phases = -1;
    while (stimulus.plan()) begin
      // The idle test's last three phases are the load window, the idle window and the closing idle.
      if (test_name == "idle" && stimulus.phases.size() != tail_phases) begin
        tail_phases = stimulus.phases.size();
        if (tail_phases == 3) $display("FIGURE load_start_ns %0d", longint'($realtime));
        if (tail_phases == 2) begin
          $display("FIGURE load_end_ns %0d", longint'($realtime));
          $display("FIGURE idle_start_ns %0d", longint'($realtime));
        end
        if (tail_phases == 1) $display("FIGURE idle_end_ns %0d", longint'($realtime));
      end
      clock_half_ns = (stimulus.shift_clock ? SHIFT_PERIOD_NS : period_ns) / 2.0;
      rst_n = stimulus.drive.rst_n;
      scan_en = stimulus.drive.scan_en;
      scan_in = stimulus.scan_in;
      wake = stimulus.wake;
      fill_valid = stimulus.drive.fill_valid;
      fill_slot = stimulus.drive.fill_slot;
      fill_beat = stimulus.drive.fill_beat;
      fill_data = stimulus.drive.fill_data;
      rq_valid = stimulus.drive.rq_valid;
      rq_idx = stimulus.drive.rq_idx;
      rq_word = stimulus.drive.rq_word;
      rq_row = stimulus.drive.rq_row;
      gnt_valid = stimulus.drive.gnt_valid;
      gnt_idx = stimulus.drive.gnt_idx;
      gnt_slot = stimulus.drive.gnt_slot;
      gnt_lanes = stimulus.drive.gnt_lanes;
      gnt_ram = stimulus.drive.gnt_ram;
      gnt_poison = stimulus.drive.gnt_poison;

      model.step(stimulus.drive);
      if (model.fault != "") begin
        errors++;
        $display("BENCH FAIL %s edge %0d: stimulus broke a port rule (%s)", run_name, stimulus.edge_number, model.fault);
      end
      if (stimulus.edge_number > 1 && !stimulus.drive.scan_en && !history[0].scan_en)
        check_held(history[0], stimulus.drive);
      history[1] = history[0];
      history[0] = stimulus.drive;

      @(negedge clk);
      if (model.defined && (ret_data !== model.ret_data || ret_row !== model.ret_row)) report_mismatch();
    end

    $display("%s: %s", run_name, stimulus.summary());
    if (errors > 0) $display("BENCH FAIL %s: %0d mismatches", run_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL %s: watchdog", run_name);
    $finish;
  end

endmodule
