// Small top for the flat timing cases: one register fanning out to eight partition copies
module gcu (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output [7:0] out_valid;
  wire launched;
  wire fill;

  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(in_valid), .QN(launched));
  BUFx4_ASAP7_75t_R fill_buffer (.A(launched), .Y(fill));
  lbank u_bank0 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[0]));
  lbank u_bank1 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[1]));
  lbank u_bank2 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[2]));
  lbank u_bank3 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[3]));
  lbank u_bank4 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[4]));
  lbank u_bank5 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[5]));
  lbank u_bank6 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[6]));
  lbank u_bank7 (.clk(clk), .fill_valid(fill), .ret_valid(out_valid[7]));
endmodule
