`timescale 1ns/1ps
// L2 model: takes line requests and returns both fill beats of each, with errors and injected drops
module gcu_l2_agent
  import gcu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2req_valid,
  output logic         l2req_ready,
  input  logic [40:0]  l2req_addr,
  input  logic [8:0]   l2req_id,
  output logic         l2fill_valid,
  input  logic         l2fill_ready,
  output logic [8:0]   l2fill_id,
  output logic         l2fill_beat,
  output logic         l2fill_err,
  output logic [511:0] l2fill_data
);

  int latency_min     = 10;
  int latency_max     = 10;
  int ready_percent   = 100;
  bit ready_toggle    = 0;
  int gap_percent     = 0;
  bit shuffle         = 0;
  int swap_percent    = 0;
  int repeat_percent  = 0;
  int stale_pending   = 0;
  int target_requests = 0;

  typedef struct packed {
    logic [40:0] line;
    logic [8:0]  id;
    int          due;
    logic [1:0]  left;
    logic        swap;
    int unsigned version;
  } request_t;

  request_t requests [$];
  logic     valid_q;
  logic     repeat_valid;
  logic [8:0] repeat_id;
  logic       repeat_beat;

  assign l2fill_valid = valid_q & rst_n;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // a stale beat: random fields with l2fill_valid high
  task automatic drive_stale();
    l2fill_id   <= 9'($urandom);
    l2fill_beat <= 1'($urandom);
    l2fill_err  <= 1'($urandom);
    l2fill_data <= noise();
  endtask

  // Fields hold their values while l2fill_valid is low
  initial begin
    valid_q     = 1'b0;
    l2fill_id   = '0;
    l2fill_beat = 1'b0;
    l2fill_err  = 1'b0;
    l2fill_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      requests.delete();
      repeat_valid = 1'b0;
      valid_q     <= 1'b0;
      l2req_ready <= chance(50);
    end else if (valid_q && !l2fill_ready) begin
      // hold the beat until taken
      if (l2req_valid && l2req_ready) push_request();
      if (ready_toggle) l2req_ready <= !l2req_ready;
      else              l2req_ready <= chance(ready_percent);
    end else begin
      if (l2req_valid && l2req_ready) push_request();

      if (repeat_valid) begin
        // a repeated beat, sent while the other beat of its request is still due
        valid_q     <= 1'b1;
        l2fill_id   <= repeat_id;
        l2fill_beat <= repeat_beat;
        l2fill_err  <= 1'($urandom);
        l2fill_data <= noise();
        repeat_valid = 1'b0;
      end else if (stale_pending > 0) begin
        valid_q     <= 1'b1;
        drive_stale();
        stale_pending--;
      end else begin
        int pick;
        pick = -1;
        if (!chance(gap_percent)) begin
          if (shuffle) begin
            automatic int ready_list [$];
            foreach (requests[i]) if (requests[i].due <= cycle + 1) ready_list.push_back(i);
            if (ready_list.size() > 0) pick = ready_list[$urandom % ready_list.size()];
          end else if (requests.size() > 0 && requests[0].due <= cycle + 1) begin
            pick = 0;
          end
        end
        if (pick >= 0) begin
          request_t request;
          logic beat;
          request = requests[pick];
          if (request.left == 2'b11) beat = shuffle ? 1'($urandom) : request.swap;
          else                       beat = request.left[1];
          valid_q     <= 1'b1;
          l2fill_id   <= request.id;
          l2fill_beat <= beat;
          l2fill_err  <= fill_err(request.line, beat);
          l2fill_data <= fill_data(request.line, beat, request.version);
          request.left[beat] = 1'b0;
          if (request.left != 2'b00 && chance(repeat_percent)) begin
            repeat_valid = 1'b1;
            repeat_id    = request.id;
            repeat_beat  = beat;
          end
          if (request.left == 2'b00) requests.delete(pick);
          else                       requests[pick] = request;
        end else begin
          valid_q <= 1'b0;
        end
      end

      if (ready_toggle) l2req_ready <= !l2req_ready;
      else              l2req_ready <= chance(ready_percent);
    end
  end

  task automatic push_request();
    request_t request;
    int latency;
    latency = latency_min + ((latency_max > latency_min) ? int'($urandom % (latency_max - latency_min + 1)) : 0);
    request.line = l2req_addr;
    request.id   = l2req_id;
    request.due  = cycle + latency;
    request.left = 2'b11;
    request.swap = chance(swap_percent);
    if (l2req_addr == store_target) target_requests++;
    request.version = request_version(l2req_addr, target_requests);
    requests.push_back(request);
  endtask

  function automatic bit quiet();
    return requests.size() == 0 && !valid_q && !repeat_valid && stale_pending == 0;
  endfunction

endmodule
