// Simulation model of the kit macro fakeram7_64x256 (64 x 256, one port), written from its Liberty and LEF
// Assumed: a rising clk edge with ce_in high writes (we_in high) or reads into rd_out, rd_out holds otherwise, and a write leaves rd_out unknown because the Liberty defines no write-through.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
