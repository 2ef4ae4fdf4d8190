`timescale 1ns/1ps
// Index source: answers idx_req_* in request order from the bench's gather table
module gcu_index_agent
  import gcu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idx_req_valid,
  output logic         idx_req_ready,
  input  logic [4:0]   idx_req_beat,
  input  logic [5:0]   idx_req_tag,
  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [255:0] idx_data
);

  int latency_min   = 2;
  int latency_max   = 2;
  int ready_percent = 100;
  bit ready_toggle  = 0;
  int gap_percent   = 0;
  int hold_beat     = -1;
  int hold_tag      = -1;
  int hold_cycles   = 0;

  typedef struct packed {
    logic [255:0] data;
    int           due;
  } pending_t;

  pending_t pending [$];
  logic     valid_q;

  assign idx_valid = valid_q & rst_n;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // idx_data holds its value while idx_valid is low
  initial begin
    valid_q  = 1'b0;
    idx_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      valid_q       <= 1'b0;
      idx_req_ready <= chance(50);
    end else begin
      bit taken;
      taken = valid_q && idx_ready;

      // accept a request
      if (idx_req_valid && idx_req_ready) begin
        pending_t entry;
        int latency;
        latency = latency_min + ((latency_max > latency_min) ? int'($urandom % (latency_max - latency_min + 1)) : 0);
        if (int'(idx_req_beat) == hold_beat && (hold_tag < 0 || int'(idx_req_tag) == hold_tag)) latency += hold_cycles;
        entry.data = tag_table[idx_req_tag].index[8*idx_req_beat +: 8];
        entry.due  = cycle + latency;
        pending.push_back(entry);
      end

      // offer the next beat
      if (taken || !valid_q) begin
        if (pending.size() > 0 && pending[0].due <= cycle + 1 && !chance(gap_percent)) begin
          idx_data <= pending[0].data;
          valid_q  <= 1'b1;
          void'(pending.pop_front());
        end else begin
          valid_q <= 1'b0;
        end
      end

      if (ready_toggle) idx_req_ready <= !idx_req_ready;
      else              idx_req_ready <= chance(ready_percent);
    end
  end

  function automatic bit quiet();
    return pending.size() == 0 && !valid_q;
  endfunction

endmodule
