// Word select and SECDED encode of the eight lanes from the 1,024-bit line
module lbank_select (
  input  logic [1023:0] line,
  input  logic [7:0]    lane_enable,
  input  logic          poison,
  input  logic [31:0]   word,
  output logic [575:0]  data
);

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [15:0] pick;
    logic [63:0] element;

    // The lane enable is folded into the one-hot select, so a lane without a grant reads zero data,
    // and zero encodes to a zero check byte. The decode runs in parallel with the SRAM access.
    for (genvar w = 0; w < 16; w++) begin : g_pick
      assign pick[w] = lane_enable[k] & (word[4*k +: 4] == 4'(w));
    end

    always_comb begin
      element = '0;
      for (int w = 0; w < 16; w++)
        element |= line[64*w +: 64] & {64{pick[w]}};
    end

    gcu_secded u_secded (
      .data     (element),
      .poison   (poison & lane_enable[k]),
      .codeword (data[72*k +: 72])
    );
  end

endmodule
