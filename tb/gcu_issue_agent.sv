`timescale 1ns/1ps
// Gather issue driver: offers queued gathers on issue_* and holds each until taken
module gcu_issue_agent
  import gcu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         issue_valid,
  input  logic         issue_ready,
  output logic [47:3]  issue_base,
  output logic [255:0] issue_mask,
  output logic [5:0]   issue_tag
);

  gather_t queue [$];
  int      gap_min        = 0;
  int      gap_max        = 0;
  bit      offer_in_reset = 0;
  bit      flush_request  = 0;

  logic valid_q;
  int   wait_cycles = 0;

  assign issue_valid = valid_q & rst_n;

  // Fields hold their values while issue_valid is low
  initial begin
    valid_q    = 1'b0;
    issue_base = '0;
    issue_mask = '0;
    issue_tag  = '0;
  end

  always @(posedge clk) begin
    bit taken;
    taken = valid_q && issue_ready && rst_n;
    if (taken) begin
      if (queue.size() > 0) void'(queue.pop_front());
      wait_cycles = gap_min + ((gap_max > gap_min) ? int'($urandom % (gap_max - gap_min + 1)) : 0);
    end

    // drop every gather not yet taken
    if (flush_request) begin
      queue.delete();
      flush_request = 0;
      valid_q <= 1'b0;
    end else if (!rst_n && !offer_in_reset) begin
      valid_q <= 1'b0;
    end else if (taken || !valid_q) begin
      if (queue.size() > 0 && wait_cycles == 0) begin
        valid_q    <= 1'b1;
        issue_base <= queue[0].base;
        issue_mask <= queue[0].mask;
        issue_tag  <= queue[0].tag;
      end else begin
        valid_q <= 1'b0;
        if (wait_cycles > 0) wait_cycles--;
      end
    end
  end

  function automatic bit quiet();
    return queue.size() == 0 && !valid_q && !flush_request;
  endfunction

endmodule
