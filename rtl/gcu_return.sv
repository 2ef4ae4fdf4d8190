// Return merge, return buffer and the register-file port
//
// The eight partitions drive disjoint lanes and zeros elsewhere, so we OR their output buses,
// first per column of two and then along a chain that ends at the port. The write's enables, tag
// and last flag come from the core two cycles earlier and are delayed to meet the data. A write
// goes straight into the port register when it is free and the buffer is empty, otherwise into
// the 5-entry buffer; the core's credits guarantee the buffer never overflows.
module gcu_return
  import gcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [575:0] ret_data [NBANK],
  input  logic [39:0]  ret_row  [NBANK],

  input  logic         ret_info_valid,
  input  logic [7:0]   ret_info_lanes,
  input  logic [5:0]   ret_info_tag,
  input  logic         ret_info_last,

  output logic         rf_valid,
  input  logic         rf_ready,
  output logic [7:0]   rf_en,
  output logic [575:0] rf_data,
  output logic [39:0]  rf_row,
  output logic [5:0]   rf_tag,
  output logic         rf_last,
  output logic         rf_accept
);

  localparam int BUFFER = RET_CREDITS - 1;
  localparam int COLUMNS = NBANK / 2;

  typedef struct packed {
    logic [7:0]   lanes;
    logic [5:0]   tag;
    logic         last;
    logic [575:0] data;
    logic [39:0]  row;
  } write_t;

  logic unit_clk;
  logic info_valid_q [2];
  logic [7:0] info_lanes_q [2];
  logic [5:0] info_tag_q [2];
  logic info_last_q [2];
  logic [2:0] buffer_count;
  logic rf_valid_q;

  // Root gate
  gcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (rst | ret_info_valid | info_valid_q[0] | info_valid_q[1] | (buffer_count != 0) | rf_valid_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Write information, cycles 6 and 7
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      info_valid_q[0] <= 1'b0;
      info_valid_q[1] <= 1'b0;
    end else begin
      info_valid_q[0] <= ret_info_valid;
      info_valid_q[1] <= info_valid_q[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    info_lanes_q[0] <= ret_info_lanes;
    info_tag_q[0] <= ret_info_tag;
    info_last_q[0] <= ret_info_last;
    info_lanes_q[1] <= info_lanes_q[0];
    info_tag_q[1] <= info_tag_q[0];
    info_last_q[1] <= info_last_q[0];
  end

  // Merge: column pairs, then the chain toward the east end
  logic [575:0] column_data  [COLUMNS];
  logic [39:0]  column_row   [COLUMNS];
  logic [575:0] chain_data   [COLUMNS];
  logic [39:0]  chain_row    [COLUMNS];
  write_t       incoming;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] = ret_data[c] | ret_data[c + COLUMNS];
      column_row[c] = ret_row[c] | ret_row[c + COLUMNS];
    end
    chain_data[0] = column_data[0];
    chain_row[0] = column_row[0];
    for (int c = 1; c < COLUMNS; c++) begin
      chain_data[c] = chain_data[c - 1] | column_data[c];
      chain_row[c] = chain_row[c - 1] | column_row[c];
    end
  end

  assign incoming.lanes = info_lanes_q[1];
  assign incoming.tag = info_tag_q[1];
  assign incoming.last = info_last_q[1];
  assign incoming.data = chain_data[COLUMNS - 1];
  assign incoming.row = chain_row[COLUMNS - 1];

  // Port load and buffer control
  logic       port_load;
  logic       buffer_pop;
  logic       buffer_push;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  write_t     buffer [BUFFER];

  assign port_load = !rf_valid_q | rf_ready;
  assign buffer_pop = port_load & (buffer_count != 0);
  assign buffer_push = info_valid_q[1] & !(port_load & (buffer_count == 0));

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(BUFFER - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      rf_valid_q <= 1'b0;
    end else begin
      if (buffer_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (buffer_pop) begin
        read_pointer <= advance(read_pointer);
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
      if (port_load) begin
        rf_valid_q <= (buffer_count != 0) | info_valid_q[1];
      end
    end
  end

  // Buffer entries
  //
  // Every arriving word is written into the entry at the write pointer, also on a bypass, to keep
  // rf_ready off the entry gate enables. A bypass needs an empty buffer and moves no pointer, so that
  // entry is free and is written again before it is read.
  logic entry_write;

  assign entry_write = info_valid_q[1];

  for (genvar e = 0; e < BUFFER; e++) begin : entry
    logic   entry_clk;
    write_t write_q;

    gcu_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (rst | (entry_write & (write_pointer == 3'(e)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_q <= incoming;
    end

    assign buffer[e] = write_q;
  end

  // Port register
  write_t port_next;
  logic   port_clk;

  assign port_next = (buffer_count != 0) ? buffer[read_pointer] : incoming;

  gcu_clock_gate u_port_gate (
    .clk         (unit_clk),
    .enable      (rst | (port_load & ((buffer_count != 0) | info_valid_q[1]))),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      rf_en <= '0;
      rf_tag <= '0;
      rf_last <= 1'b0;
    end else begin
      rf_en <= port_next.lanes;
      rf_tag <= port_next.tag;
      rf_last <= port_next.last;
    end
  end

  always_ff @(posedge port_clk) begin
    rf_data <= port_next.data;
    rf_row <= port_next.row;
  end

  assign rf_valid = rf_valid_q & !(rst | scan_en);
  assign rf_accept = rf_valid & rf_ready;

  // no push into a full buffer, and an entry write without a push only into an empty buffer
  assert property (@(posedge clk) disable iff (rst) !(buffer_push && buffer_count == 3'(BUFFER) && !buffer_pop));
  assert property (@(posedge clk) disable iff (rst) !(entry_write && !buffer_push && buffer_count != 3'd0));
  assert property (@(posedge clk) disable iff (rst) buffer_count <= 3'(BUFFER));

endmodule
