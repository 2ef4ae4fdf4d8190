// Four-state check of a netlist after a minimum-length reset: no control output, clock gate enable or
// enabled register-file lane unknown
`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 1.111;
  localparam int RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRANSFER_CYCLES = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int failures = 0;
  bit checking = 1'b0;
  int checked = 0;

  // Clock gate enables are checked from the first edge at which every reset term has reached them
  bit gates_checked = 1'b0;
  longint gate_edges = 0;
`ifdef XPROP_TOP
  localparam int GATE_EDGE = 3;
`else
  localparam int GATE_EDGE = 2;
`endif

  always @(negedge clk) if (cycle == GATE_EDGE - 1) gates_checked = 1'b1;

`ifdef XPROP_TOP
  // Control clock: divided by two, rising with every other rising edge of clk. Both clocks change in
  // the same step, ahead of any register update, as the balanced trees make them in the chip.
  logic clk_ctl = 1'b0;

  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    clk_ctl = ~clk_ctl;
    #(PERIOD / 2);
    clk = 1'b0;
  end
`else
  always #(PERIOD / 2) clk = ~clk;
`endif

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (failures < 20 && width == 1)
          $display("xprop: cycle %0d %s is %b", cycle, name, value[i]);
        else if (failures < 20)
          $display("xprop: cycle %0d %s[%0d] is %b", cycle, name, i, value[i]);
        failures++;
      end
  endtask

`ifdef XPROP_TOP
  logic axi_aresetn = 1'b0;

  logic          issue_valid = 1'b0;
  logic          issue_ready;
  logic [47:3]   issue_base = '0;
  logic [255:0]  issue_mask = '0;
  logic [5:0]    issue_tag = '0;
  logic          idx_req_valid;
  logic          idx_req_ready = 1'b0;
  logic [4:0]    idx_req_beat;
  logic [5:0]    idx_req_tag;
  logic          idx_valid = 1'b0;
  logic          idx_ready;
  logic [255:0]  idx_data = '0;
  logic          rf_valid;
  logic          rf_ready = 1'b0;
  logic [7:0]    rf_en;
  logic [575:0]  rf_data;
  logic [39:0]   rf_row;
  logic [5:0]    rf_tag;
  logic          rf_last;
  logic          l2req_valid;
  logic          l2req_ready = 1'b0;
  logic [40:0]   l2req_addr;
  logic [8:0]    l2req_id;
  logic          l2fill_valid = 1'b0;
  logic          l2fill_ready;
  logic [8:0]    l2fill_id = '0;
  logic          l2fill_beat = 1'b0;
  logic          l2fill_err = 1'b0;
  logic [511:0]  l2fill_data = '0;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [7:0]    axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  wire  [43:0]   scan_out;

  gcu dut (
    .scan_en  (1'b0),
    .scan_in  (44'd0),
    .scan_out (scan_out),
    .*
  );

  always @(negedge clk)
    if (checking) begin
      checked++;
      check("issue_ready", issue_ready, 1);
      check("idx_req_valid", idx_req_valid, 1);
      check("idx_ready", idx_ready, 1);
      check("rf_valid", rf_valid, 1);
      check("rf_en", rf_en, 8);
      check("rf_last", rf_last, 1);
      check("l2req_valid", l2req_valid, 1);
      check("l2fill_ready", l2fill_ready, 1);
      check("axi_awready", axi_awready, 1);
      check("axi_wready", axi_wready, 1);
      check("axi_bvalid", axi_bvalid, 1);
      check("axi_arready", axi_arready, 1);
      check("axi_rvalid", axi_rvalid, 1);
    end

  // Tag and every enabled lane of an offered register-file write
  int lanes_written = 0;

  always @(negedge clk)
    if (checking && rf_valid === 1'b1) begin
      check("rf_tag", rf_tag, 6);
      for (int k = 0; k < 8; k++)
        if (rf_en[k] === 1'b1) begin
          lanes_written++;
          check($sformatf("rf lane %0d data", k), rf_data[72 * k +: 72], 72);
          check($sformatf("rf lane %0d row", k), rf_row[5 * k +: 5], 5);
        end
    end

  // The partitions take the top's registered reset, so they leave reset one cycle after the top. Their
  // output registers still clear by the top's first checked cycle (edge 4 of the minimum reset), so
  // they are checked from that cycle on.
  always @(negedge clk)
    if (checking) begin
      check("u_bank0 ret", {dut.u_bank0.ret_row, dut.u_bank0.ret_data}, 616);
      check("u_bank1 ret", {dut.u_bank1.ret_row, dut.u_bank1.ret_data}, 616);
      check("u_bank2 ret", {dut.u_bank2.ret_row, dut.u_bank2.ret_data}, 616);
      check("u_bank3 ret", {dut.u_bank3.ret_row, dut.u_bank3.ret_data}, 616);
      check("u_bank4 ret", {dut.u_bank4.ret_row, dut.u_bank4.ret_data}, 616);
      check("u_bank5 ret", {dut.u_bank5.ret_row, dut.u_bank5.ret_data}, 616);
      check("u_bank6 ret", {dut.u_bank6.ret_row, dut.u_bank6.ret_data}, 616);
      check("u_bank7 ret", {dut.u_bank7.ret_row, dut.u_bank7.ret_data}, 616);
    end

  // Index source and L2: one beat back for each request, both fill beats for each line request
  int index_requests = 0;
  bit index_taken = 1'b0;
  logic [8:0] fill_ids [$];
  int writes = 0;
  int last_writes = 0;
  int axi_responses = 0;

  always @(posedge clk) begin
    if (idx_req_valid && idx_req_ready) index_requests++;
    if (idx_valid && idx_ready) index_taken = 1'b1;
    if (l2req_valid && l2req_ready) fill_ids.push_back(l2req_id);
    if (rf_valid && rf_ready) begin
      writes++;
      if (rf_last) last_writes++;
    end
    if (clk_ctl && axi_rvalid && axi_rready) axi_responses++;
    if (clk_ctl && axi_bvalid && axi_bready) axi_responses++;
  end

  // Indices 16 apart put the eight elements in eight lines
  always @(negedge clk) begin
    if (index_taken) begin
      idx_valid = 1'b0;
      index_taken = 1'b0;
    end
    if (!idx_valid && index_requests > 0) begin
      index_requests--;
      for (int i = 0; i < 8; i++) idx_data[32 * i +: 32] = 32'(16 * i);
      idx_valid = 1'b1;
    end
  end

  task automatic transfer();
    logic [8:0] id;

    // One gather of eight elements, a read of the ID register and a write of CTRL that keeps it enabled
    @(negedge clk);
    idx_req_ready = 1'b1;
    l2req_ready = 1'b1;
    rf_ready = 1'b1;
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    axi_awaddr = 8'h04;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    issue_base = 45'h1000;
    issue_mask = 256'hff;
    issue_tag = 6'd5;
    issue_valid = 1'b1;
    axi_araddr = 8'h00;
    axi_arvalid = 1'b1;
    fork
      begin
        do @(posedge clk); while (!issue_ready);
        @(negedge clk) issue_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!(clk_ctl && axi_arready));
        @(negedge clk) axi_arvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (!(clk_ctl && axi_awready));
        @(negedge clk) axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (!(clk_ctl && axi_wready));
        @(negedge clk) axi_wvalid = 1'b0;
      end
    join

    repeat (TRANSFER_CYCLES) begin
      @(negedge clk);
      l2fill_valid = 1'b0;
      if (fill_ids.size() > 0) begin
        id = fill_ids.pop_front();
        for (int beat = 0; beat < 2; beat++) begin
          l2fill_valid = 1'b1;
          l2fill_id = id;
          l2fill_beat = beat[0];
          l2fill_data = {16{32'(id), 32'(beat)}};
          @(negedge clk);
        end
        l2fill_valid = 1'b0;
      end
    end
    $display("xprop: transfer made %0d register-file writes with %0d enabled lanes, %0d with rf_last, and %0d AXI responses",
             writes, lanes_written, last_writes, axi_responses);
    if (last_writes != 1 || axi_responses != 2 || lanes_written != 8) begin
      $display("xprop: the transfer did not complete");
      failures++;
    end
  endtask

  initial begin
    // Both resets together at their minimum lengths: rst_n for 4 edges of clk, axi_aresetn for 2 of clk_ctl
    fork
      begin
        repeat (2) @(posedge clk_ctl);
        @(negedge clk) axi_aresetn = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    transfer();
    repeat (20) @(posedge clk);
    finish();
  end
`else
  logic          wake;
  logic          fill_valid = 1'b0;
  logic [5:0]    fill_slot = '0;
  logic          fill_beat = 1'b0;
  logic [511:0]  fill_data = '0;
  logic          rq_valid = 1'b0;
  logic [3:0]    rq_idx = '0;
  logic [31:0]   rq_word = '0;
  logic [39:0]   rq_row = '0;
  logic          gnt_valid = 1'b0;
  logic [3:0]    gnt_idx = '0;
  logic [5:0]    gnt_slot = '0;
  logic [7:0]    gnt_lanes = '0;
  logic [3:0]    gnt_ram = '0;
  logic          gnt_poison = 1'b0;
  logic [575:0]  ret_data;
  logic [39:0]   ret_row;
  wire  [3:0]    scan_out;

  assign wake = fill_valid | rq_valid | gnt_valid;

  lbank dut (
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out),
    .*
  );

  int results = 0;

  always @(negedge clk)
    if (checking) begin
      checked++;
      check("ret_data", ret_data, 576);
      check("ret_row", ret_row, 40);
      if (ret_data != '0) results++;
    end

  task automatic transfer();
    // Both beats of slot 5, a payload entry, then one grant of all lanes and SRAMs
    @(negedge clk);
    for (int beat = 0; beat < 2; beat++) begin
      fill_valid = 1'b1;
      fill_slot = 6'd5;
      fill_beat = beat[0];
      for (int word = 0; word < 16; word++) fill_data[32 * word +: 32] = 32'h1000 * (beat + 1) + word;
      @(negedge clk);
    end
    fill_valid = 1'b0;
    rq_valid = 1'b1;
    rq_idx = 4'd2;
    for (int lane = 0; lane < 8; lane++) begin
      rq_word[4 * lane +: 4] = 4'(2 * lane + 1);
      rq_row[5 * lane +: 5] = 5'(lane + 3);
    end
    @(negedge clk);
    rq_valid = 1'b0;
    gnt_valid = 1'b1;
    gnt_idx = 4'd2;
    gnt_slot = 6'd5;
    gnt_lanes = 8'hff;
    gnt_ram = 4'hf;
    @(negedge clk);
    gnt_valid = 1'b0;
    repeat (TRANSFER_CYCLES) @(negedge clk);
    $display("xprop: transfer gave %0d cycles of data on ret_data", results);
    if (results != 1) begin
      $display("xprop: expected exactly one cycle of data");
      failures++;
    end
  endtask

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    transfer();
    finish();
  end
`endif

  task automatic finish();
    $display("xprop: reset for %0d edges, control outputs checked in %0d cycles from the first edge after reset",
             RESET_EDGES, checked);
    $display("xprop: %0d clock gate edges checked from edge %0d", gate_edges, GATE_EDGE);
    if (gate_edges == 0) begin
      $display("xprop: no clock gate was checked");
      failures++;
    end
    if (failures) $display("XPROP FAIL (%0d unknown bits or errors)", failures);
    else $display("XPROP PASS");
    $finish;
  endtask

endmodule
