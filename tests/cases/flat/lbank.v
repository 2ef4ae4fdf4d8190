// Small partition for the flat timing cases: input buffer, one register, output buffer
module lbank (clk, fill_valid, ret_valid);
  input clk;
  input fill_valid;
  output ret_valid;
  wire fill_buffered;
  wire held;

  BUFx2_ASAP7_75t_R input1 (.A(fill_valid), .Y(fill_buffered));
  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clk), .D(fill_buffered), .QN(held));
  BUFx2_ASAP7_75t_R output1 (.A(held), .Y(ret_valid));
endmodule
