module gcu (clk);
 input clk;

 lbank u_bank0 (.clk(clk));
 lbank u_bank1 (.clk(clk));
 lbank u_bank2 (.clk(clk));
 lbank u_bank3 (.clk(clk));
 lbank u_bank4 (.clk(clk));
 lbank u_bank5 (.clk(clk));
 lbank u_bank6 (.clk(clk));
 lbank u_bank7 (.clk(clk));
 BUFx4_ASAP7_75t_R u_spine_buf (.A(clk));
endmodule
