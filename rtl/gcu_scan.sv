// Mask scan and index beat requests
//
// Gathers are scanned in acceptance order. For the gather being scanned we keep the set of
// mask slices with an active element and request the lowest remaining one each cycle, so a
// gather with an empty mask requests nothing. Each request leaves a record (beat, slice, gather
// id, last) in an 8-entry FIFO that the returning beat pops, which also caps the outstanding
// requests at 8. The beat itself is compacted into the dense address queue by gcu_daq.
module gcu_scan (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         gather_new_valid,
  input  logic         gather_new_gid,
  input  logic [255:0] gather_mask [2],
  input  logic [31:0]  gather_slices [2],
  input  logic [5:0]   gather_tag  [2],

  output logic         idx_req_valid,
  input  logic         idx_req_ready,
  output logic [4:0]   idx_req_beat,
  output logic [5:0]   idx_req_tag,
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,

  output logic [4:0]   daq_count,
  output logic [31:0]  daq_index [8],
  output logic [7:0]   daq_elem  [8],
  output logic         daq_gid   [8],
  output logic         daq_last  [8],
  input  logic [3:0]   daq_pop
);

  localparam int REQUESTS = 8;

  logic        unit_clk;
  logic        daq_busy;
  logic [3:0]  request_count;
  logic        scan_valid;
  logic        scan_gid;
  logic        next_pending;
  logic        request_valid_q;

  // Root gate
  gcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (rst | gather_new_valid | scan_valid | (request_count != 0) | daq_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Slices of the next gather
  logic        next_gid;
  logic [31:0] next_slices;
  logic        start;

  assign next_gid = !scan_gid;
  assign next_slices = gather_slices[next_gid];

  // Beat selection
  // The lowest slice is found one cycle ahead and kept one-hot in beat_select, so the request
  // and the decision to start the next gather need no priority logic of their own.
  logic [31:0] beat_select;
  logic [31:0] later_slices;
  logic [4:0]  beat;
  logic [7:0]  slice;
  logic        last_beat;

  function automatic logic [31:0] lowest_set(input logic [31:0] bits);
    logic [31:0] set_at_or_below;
    set_at_or_below = bits;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      set_at_or_below = set_at_or_below | (set_at_or_below << shift);
    end
    return bits & ~(set_at_or_below << 1);
  endfunction

  always_comb begin
    beat = '0;
    slice = '0;
    for (int b = 0; b < 32; b++) begin
      beat = beat | ({5{beat_select[b]}} & 5'(b));
      slice = slice | ({8{beat_select[b]}} & gather_mask[scan_gid][8 * b +: 8]);
    end
  end

  assign last_beat = later_slices == '0;

  // Request issue
  logic request_load;
  logic issue_now;

  assign request_load = !request_valid_q | idx_req_ready;
  assign issue_now = scan_valid & request_load & (request_count != 4'(REQUESTS));
  assign start = (!scan_valid | (issue_now & last_beat)) & (next_pending | gather_new_valid);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
      scan_gid <= 1'b1;
      next_pending <= 1'b0;
    end else begin
      if (start) begin
        scan_valid <= |next_slices;
        scan_gid <= next_gid;
        next_pending <= 1'b0;
      end else begin
        if (issue_now & last_beat) begin
          scan_valid <= 1'b0;
        end
        if (gather_new_valid) begin
          next_pending <= 1'b1;
        end
      end
    end
  end

  // Both candidates are prepared from registers, so the late start only drives the final mux.
  logic [31:0] select_next;
  logic [31:0] select_source;
  logic        slices_clk;

  assign select_source = start ? next_slices : later_slices;
  assign select_next = start ? lowest_set(next_slices) : lowest_set(later_slices);

  gcu_clock_gate u_slices_gate (
    .clk         (unit_clk),
    .enable      (rst | start | issue_now),
    .test_enable (scan_en),
    .gated_clk   (slices_clk)
  );

  always_ff @(posedge slices_clk) begin
    beat_select <= select_next;
    later_slices <= select_source & ~select_next;
  end

  // Request port register
  logic request_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else if (request_load) begin
      request_valid_q <= issue_now;
    end
  end

  gcu_clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (rst | issue_now),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      idx_req_beat <= '0;
      idx_req_tag <= '0;
    end else begin
      idx_req_beat <= beat;
      idx_req_tag <= gather_tag[scan_gid];
    end
  end

  assign idx_req_valid = request_valid_q & !(rst | scan_en);

  // Outstanding request records
  logic [4:0] record_beat  [REQUESTS];
  logic [7:0] record_slice [REQUESTS];
  logic       record_gid   [REQUESTS];
  logic       record_last  [REQUESTS];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       take;
  logic [3:0] request_count_next;

  for (genvar e = 0; e < REQUESTS; e++) begin : record
    logic       record_clk;
    logic [4:0] beat_q;
    logic [7:0] slice_q;
    logic       gid_q;
    logic       last_q;

    gcu_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (rst | (issue_now & (write_pointer == 3'(e)))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      beat_q <= beat;
      slice_q <= slice;
      gid_q <= scan_gid;
      last_q <= last_beat;
    end

    assign record_beat[e] = beat_q;
    assign record_slice[e] = slice_q;
    assign record_gid[e] = gid_q;
    assign record_last[e] = last_q;
  end

  assign request_count_next = request_count + 4'(issue_now) - 4'(take);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      request_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(issue_now);
      read_pointer <= read_pointer + 3'(take);
      request_count <= request_count_next;
    end
  end

  // Beat entry, compaction and queue
  gcu_daq u_daq (
    .clk                 (unit_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .idx_valid           (idx_valid),
    .idx_ready           (idx_ready),
    .idx_data            (idx_data),
    .take                (take),
    .outstanding_next    (request_count_next != 0),
    .record_beat         (record_beat[read_pointer]),
    .record_slice        (record_slice[read_pointer]),
    .record_gid          (record_gid[read_pointer]),
    .record_last         (record_last[read_pointer]),
    .busy                (daq_busy),
    .daq_count           (daq_count),
    .daq_index           (daq_index),
    .daq_elem            (daq_elem),
    .daq_gid             (daq_gid),
    .daq_last            (daq_last),
    .daq_pop             (daq_pop)
  );

  // Gathers arrive one at a time in id order
  assert property (@(posedge clk) disable iff (rst) !gather_new_valid || (gather_new_gid == next_gid && !next_pending));
  assert property (@(posedge clk) disable iff (rst) !take || request_count != 0);

endmodule
