// (72,64) SECDED encoder with poison
module gcu_secded (
  input  logic [63:0] data,
  input  logic        poison,
  output logic [71:0] codeword
);

  // Data bits covered by each check bit. Data bit i sits at the (i+1)-th Hamming position from 3 up
  // that is not a power of two. Check bit 7 is the overall parity; we fold c0 to c6 into it here
  // (a data bit counts when its position has even weight) so that it does not wait for them.
  function automatic logic [63:0] coverage(int check_index);
    logic [6:0] position;
    int         data_index;
    coverage   = '0;
    data_index = 0;
    for (int value = 3; value < 72; value++) begin
      position = 7'(value);
      if ((position & (position - 7'd1)) != 7'd0) begin
        if (check_index < 7)
          coverage[data_index] = position[check_index];
        else
          coverage[data_index] = ~^position;
        data_index++;
      end
    end
  endfunction

  logic [7:0] check;

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] COVERAGE = coverage(j);
    assign check[j] = ^(data & COVERAGE);
  end

  // poisoned element: c0 and c1 inverted
  assign codeword = {check[7:2], check[1:0] ^ {2{poison}}, data};

endmodule
