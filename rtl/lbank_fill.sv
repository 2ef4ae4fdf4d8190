// Fill input register, written to the SRAMs one cycle after the beat is taken
module lbank_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic         fill_beat,
  input  logic [511:0] fill_data,

  output logic         write_valid,
  output logic [5:0]   write_slot,
  output logic         write_beat,
  output logic [511:0] write_data
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    write_valid <= fill_valid & ~reset;
  end

  gcu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_slot <= fill_slot;
    write_beat <= fill_beat;
    write_data <= fill_data;
  end

endmodule
