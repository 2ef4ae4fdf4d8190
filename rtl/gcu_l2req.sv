// L2 request queue and line request port
module gcu_l2req (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid [2],
  input  logic [40:0]  push_line [2],
  input  logic [8:0]   push_id [2],
  output logic         room,

  output logic         l2req_valid,
  input  logic         l2req_ready,
  output logic [40:0]  l2req_addr,
  output logic [8:0]   l2req_id,

  output logic         event_l2req,
  output logic         active
);

  logic [40:0] entry_line [4];
  logic [8:0]  entry_id [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        port_valid;
  logic        load;
  logic        pop;
  logic [1:0]  push_count;

  // The coalescer may allocate two lines whenever the queue and the pending pushes hold at most two,
  // because its allocations reach the queue one cycle later.
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign room       = 3'(count) + 3'(push_count) <= 3'd2;

  // l2req_ready loads the port register directly
  assign load = !port_valid || l2req_ready;
  assign pop  = load && count != 3'd0;

  // queue entries: the first push goes to the write pointer, a second one behind it
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        write_first;
    logic        write_second;
    logic        entry_clk;
    logic [40:0] line;
    logic [8:0]  id;

    assign write_first  = (push_valid[0] || push_valid[1]) && write_ptr == 2'(e);
    assign write_second = push_valid[0] && push_valid[1] && write_ptr + 2'd1 == 2'(e);

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (write_second || !push_valid[0]) begin
        line <= push_line[1];
        id   <= push_id[1];
      end else begin
        line <= push_line[0];
        id   <= push_id[0];
      end

    assign entry_line[e] = line;
    assign entry_id[e]   = id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      port_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + push_count;
      read_ptr  <= read_ptr + 2'(pop);
      count     <= count + 3'(push_count) - 3'(pop);
      if (load)
        port_valid <= count != 3'd0;
    end
    if (pop) begin
      l2req_addr <= entry_line[read_ptr];
      l2req_id   <= entry_id[read_ptr];
    end
  end

  assign l2req_valid = port_valid && !rst && !scan_en;
  assign event_l2req = l2req_valid && l2req_ready;
  assign active      = count != 3'd0 || port_valid || push_valid[0] || push_valid[1];

  assert property (@(posedge clk) disable iff (rst)
    !(count + 3'(push_count) > 3'd4 + 3'(pop)));

endmodule
