// Word select and SECDED encode of the eight lanes from the 1,024-bit line
module lbank_select (
  input  logic [1023:0] line,
  input  logic [7:0]    lane_enable,
  input  logic          poison,
  input  logic [127:0]  pick_west,
  input  logic [127:0]  pick_east,
  output logic [575:0]  data
);

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [63:0] element;

    // The low half of each word comes from the west stack and the high half from the east stack, and
    // each half takes the pick copy registered beside its stack. A lane without a grant has no pick
    // set, so it reads zero data, and zero encodes to a zero check byte.
    always_comb begin
      element = '0;
      for (int w = 0; w < 16; w++) begin
        element[31:0]  |= line[64*w +: 32]    & {32{pick_west[16*k + w]}};
        element[63:32] |= line[64*w+32 +: 32] & {32{pick_east[16*k + w]}};
      end
    end

    gcu_secded u_secded (
      .data     (element),
      .poison   (poison & lane_enable[k]),
      .codeword (data[72*k +: 72])
    );
  end

endmodule
