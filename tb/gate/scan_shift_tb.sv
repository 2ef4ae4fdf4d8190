// Scan shift through every chain of a stitched gate netlist, against the chain table traced from it
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 44;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int WALK = 32;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs idle and resets released, so that only the test enable opens the clock gates
`ifdef SCAN_TOP
  // Valid and ready outputs, which shift mode holds low
  wire [10:0] handshake;

  // The control clock runs a quarter period late, so that a chain passing from clk to clk_ctl without a
  // lockup latch loses a bit, as it would with that much skew on silicon.
  wire clk_ctl;

  assign #(PERIOD / 4) clk_ctl = clk;

  gcu dut (
    .clk           (clk),
    .clk_ctl       (clk_ctl),
    .rst_n         (1'b1),
    .axi_aresetn   (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .issue_valid   (1'b0),
    .issue_ready   (handshake[0]),
    .issue_base    (45'd0),
    .issue_mask    (256'd0),
    .issue_tag     (6'd0),
    .idx_req_valid (handshake[1]),
    .idx_req_ready (1'b0),
    .idx_req_beat  (),
    .idx_req_tag   (),
    .idx_valid     (1'b0),
    .idx_ready     (handshake[2]),
    .idx_data      (256'd0),
    .rf_valid      (handshake[3]),
    .rf_ready      (1'b0),
    .rf_en         (),
    .rf_data       (),
    .rf_row        (),
    .rf_tag        (),
    .rf_last       (),
    .l2req_valid   (handshake[4]),
    .l2req_ready   (1'b0),
    .l2req_addr    (),
    .l2req_id      (),
    .l2fill_valid  (1'b0),
    .l2fill_ready  (handshake[5]),
    .l2fill_id     (9'd0),
    .l2fill_beat   (1'b0),
    .l2fill_err    (1'b0),
    .l2fill_data   (512'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (handshake[6]),
    .axi_awaddr    (8'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (handshake[7]),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (handshake[8]),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (handshake[9]),
    .axi_araddr    (8'd0),
    .axi_rvalid    (handshake[10]),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     ()
  );
`else
  wire handshake = 1'b0;

  lbank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wake       (1'b0),
    .fill_valid (1'b0),
    .fill_slot  (6'd0),
    .fill_beat  (1'b0),
    .fill_data  (512'd0),
    .rq_valid   (1'b0),
    .rq_idx     (4'd0),
    .rq_word    (32'd0),
    .rq_row     (40'd0),
    .gnt_valid  (1'b0),
    .gnt_idx    (4'd0),
    .gnt_slot   (6'd0),
    .gnt_lanes  (8'd0),
    .gnt_ram    (4'd0),
    .gnt_poison (1'b0),
    .ret_data   (),
    .ret_row    ()
  );
`endif

  // Chain table: one line per chain, "chain length inversions"
  int length [CHAINS];
  int inversions [CHAINS];
  bit checked [CHAINS];

  logic [CHAINS-1:0] stream [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  string table_path;
  int table_file;
  int chain;
  int chain_length;
  int chain_inversions;
  int longest;
  int random_bits;
  int cycles;
  int seed;
  int failures;
  int handshakes = 0;
  int handshakes_unknown = 0;
  int mismatches;
  int unknown;
  int first;
  int found_length;
  int quiet;
  bit found_inverted;
  string found;
  logic expected;

  initial begin
    if (!$value$plusargs("table=%s", table_path)) $fatal(1, "scan: no +table=");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    table_file = $fopen(table_path, "r");
    if (table_file == 0) $fatal(1, "scan: cannot open %s", table_path);
    longest = 0;
    while ($fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) $fatal(1, "scan: bad table line for chain %0d", chain);
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      checked[chain] = 1'b1;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(table_file);
    if (longest == 0) $fatal(1, "scan: empty chain table %s", table_path);

    // Pattern: random bits for longer than the longest chain, a walking one in zeros, then random
    // bits again while the last of it flushes out
    random_bits = longest + WALK;
    cycles = random_bits + 2 * WALK + 1 + longest;
    if (cycles > MAX_CYCLES) $fatal(1, "scan: %0d cycles exceed MAX_CYCLES", cycles);
    seed = $urandom(seed);
    for (int t = 0; t < cycles; t++)
      for (int c = 0; c < CHAINS; c++)
        stream[t][c] = (t >= random_bits && t <= random_bits + 2 * WALK) ? (t == random_bits + WALK) : $urandom_range(1);

    // Drive at the falling edge and sample the output just before the rising edge, which is the
    // chain after t rising edges
    for (int t = 0; t < cycles; t++) begin
      observed[t] = scan_out;
      if (t > 0 && handshake !== '0) handshakes++;
      if (t > 0 && $isunknown(handshake)) handshakes_unknown++;
      scan_in = stream[t];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!checked[c]) continue;
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int t = length[c]; t < cycles; t++) begin
        expected = stream[t - length[c]][c] ^ inversions[c][0];
        if (observed[t][c] !== 1'b0 && observed[t][c] !== 1'b1) unknown++;
        else if (observed[t][c] !== expected) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end

      // Length seen at the port: where the walking one comes out, in either polarity
      found_length = -1;
      for (int t = random_bits + WALK; t < cycles - WALK && found_length < 0; t++)
        if (observed[t][c] === 1'b0 || observed[t][c] === 1'b1) begin
          quiet = 1;
          for (int d = 1; d <= WALK; d++)
            if (observed[t - d][c] !== ~observed[t][c] || observed[t + d][c] !== ~observed[t][c]) quiet = 0;
          if (quiet) begin
            found_length = t - (random_bits + WALK);
            found_inverted = observed[t][c] == 1'b0;
          end
        end

      if (found_length < 0) found = "walking one lost";
      else $sformat(found, "walking one out after %0d cycles, %0sinverted", found_length, found_inverted ? "" : "not ");
      if (mismatches || unknown || found_length != length[c] || found_inverted != inversions[c][0]) begin
        failures++;
        $display("scan: chain %0d FAIL length %0d inversions %0d: %0d mismatches (first at cycle %0d), %0d unknown, %s",
                 c, length[c], inversions[c], mismatches, first, unknown, found);
      end else
        $display("scan: chain %0d ok, length %0d, inversions %0d, %0d bits checked", c, length[c], inversions[c],
                 cycles - length[c]);
    end
    $display("scan: %0d cycles of %0.0f ns, %0d chains failed", cycles, PERIOD, failures);
    if (handshakes) begin
      failures++;
      $display("scan: a valid or ready output was not low in %0d cycles of shift, unknown in %0d", handshakes,
               handshakes_unknown);
    end
    if (failures) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
