// Grant stage: the grant and its payload entry, held for the word select
module lbank_grant (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        gnt_valid,
  input  logic [7:0]  gnt_lanes,
  input  logic        gnt_poison,
  input  logic [31:0] entry_word,
  input  logic [39:0] entry_row,

  output logic        valid,
  output logic [7:0]  lane_enable,
  output logic        poison,
  output logic [31:0] word,
  output logic [39:0] row
);

  logic       grant_clk;
  logic [7:0] lanes;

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
    word   <= entry_word;
    row    <= entry_row;
  end

  assign lane_enable = lanes & {8{valid}};

endmodule
