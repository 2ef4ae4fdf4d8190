`timescale 1ns/1ps
// Register-file sink: drives rf_ready with the pattern a test asks for
module gcu_rf_agent
  import gcu_ref_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rf_ready
);

  int ready_percent = 100;
  bit ready_toggle  = 0;
  int stall_from    = -1;
  int stall_until   = -1;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (!rst_n)                                       rf_ready <= chance(50);
    else if (cycle + 1 >= stall_from && cycle + 1 < stall_until) rf_ready <= 1'b0;
    else if (ready_toggle)                            rf_ready <= !rf_ready;
    else                                              rf_ready <= chance(ready_percent);
  end

endmodule
