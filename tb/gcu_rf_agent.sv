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
  int burst_percent = 0;
  int burst_max     = 10;
  int burst_left    = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // bursts hold rf_ready low for 1 to burst_max cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      rf_ready <= chance(50);
    end else if (cycle + 1 >= stall_from && cycle + 1 < stall_until) begin
      rf_ready <= 1'b0;
    end else if (burst_left > 0) begin
      burst_left--;
      rf_ready <= 1'b0;
    end else if (chance(burst_percent)) begin
      burst_left = int'($urandom % burst_max);
      rf_ready <= 1'b0;
    end else if (ready_toggle) begin
      rf_ready <= !rf_ready;
    end else begin
      rf_ready <= chance(ready_percent);
    end
  end

endmodule
