// Output register: one result per grant, cleared to zero at the next edge
module lbank_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic [7:0]   lane_enable,
  input  logic [575:0] data,
  input  logic [39:0]  row,

  output logic         busy,
  output logic [575:0] ret_data,
  output logic [39:0]  ret_row
);

  logic        output_clk;
  logic [39:0] row_masked;

  // No reset term: load is cleared at the first reset edge, so busy follows at the second.
  always_ff @(posedge clk) begin
    busy <= load;
  end

  // Reset must open this gate so that the register is cleared at power-up whatever busy holds.
  gcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign row_masked[5*k +: 5] = row[5*k +: 5] & {5{lane_enable[k]}};
  end

  // data and row are zero whenever load is low, which clears the register after each result
  always_ff @(posedge output_clk) begin
    ret_data <= data;
    ret_row  <= row_masked;
  end

endmodule
