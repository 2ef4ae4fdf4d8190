// Request-queue payload: word and row of each lane, one entry per queue slot at the top
module lbank_payload
  import gcu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                write_valid,
  input  logic [RQ_IDX_W-1:0] write_index,
  input  logic [31:0]         write_word,
  input  logic [39:0]         write_row,

  input  logic [RQ_IDX_W-1:0] read_index,
  output logic [31:0]         read_word,
  output logic [39:0]         read_row
);

  logic [31:0] word [RQ_DEPTH];
  logic [39:0] row  [RQ_DEPTH];

  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_word;
    logic [39:0] entry_row;

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & (write_index == RQ_IDX_W'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_word;
      entry_row  <= write_row;
    end

    assign word[i] = entry_word;
    assign row[i]  = entry_row;
  end

  // A grant may read an entry at the edge that rewrites it for a new request. The grant stage then
  // takes the old contents, which belong to the grant.
  assign read_word = word[read_index];
  assign read_row  = row[read_index];

endmodule
