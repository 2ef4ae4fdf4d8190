// Grant stage: the grant and its payload entry, held for the word select. Each lane's word is decoded to
// a one-hot pick ahead of the register, with the lane enable folded in, so that the select gates beside
// the SRAMs are driven straight from flops. The picks are held twice, one copy for the low word halves
// in the west stack and one for the high halves in the east stack, each behind its own clock gate. Both
// copies load zero in the cycle after a grant, because the output register takes the select's result in
// that cycle too and must clear.
module lbank_grant (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         gnt_valid,
  input  logic [7:0]   gnt_lanes,
  input  logic         gnt_poison,
  input  logic [31:0]  entry_word,
  input  logic [39:0]  entry_row,

  output logic         valid,
  output logic [7:0]   lane_enable,
  output logic         poison,
  output logic [127:0] pick_west,
  output logic [127:0] pick_east,
  output logic [39:0]  row
);

  logic         grant_clk;
  logic         west_clk;
  logic         east_clk;
  logic         pick_enable;
  logic [7:0]   lanes;
  logic [127:0] pick;

  always_ff @(posedge clk) begin
    valid <= gnt_valid & ~reset;
  end

  gcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gnt_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    lanes  <= gnt_lanes;
    poison <= gnt_poison;
    row    <= entry_row;
  end

  assign lane_enable = lanes & {8{valid}};

  // word decode, lane k's pick of word w at bit 16k+w
  for (genvar k = 0; k < 8; k++) begin : g_lane
    for (genvar w = 0; w < 16; w++) begin : g_pick
      assign pick[16*k + w] = gnt_valid & ~reset & gnt_lanes[k] & (entry_word[4*k +: 4] == 4'(w));
    end
  end

  // pick copies per SRAM stack
  assign pick_enable = gnt_valid | valid | reset;

  gcu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  gcu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // The two copies hold the same bits. keep stops synthesis from merging them into one register.
  (* keep *)
  always_ff @(posedge west_clk) begin
    pick_west <= pick;
  end

  (* keep *)
  always_ff @(posedge east_clk) begin
    pick_east <= pick;
  end

endmodule
