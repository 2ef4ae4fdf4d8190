// Index beat entry register, compaction and the 16-entry dense address queue
//
// A beat taken at the port is registered together with the compaction offsets of its active
// lanes, and in the next cycle all its active indices are written in element order behind the
// tail of a circular queue. The core sees the eight oldest entries and pops any number of them
// in the same cycle. idx_ready is registered and is high only if the queue and the beat register
// together hold at most 16 entries, so the beat register is always free for the next beat.
module gcu_daq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,
  output logic         take,
  input  logic         outstanding_next,
  input  logic [4:0]   record_beat,
  input  logic [7:0]   record_slice,
  input  logic         record_gid,
  input  logic         record_last,

  output logic         busy,
  output logic [4:0]   daq_count,
  output logic [31:0]  daq_index [8],
  output logic [7:0]   daq_elem  [8],
  output logic         daq_gid   [8],
  output logic         daq_last  [8],
  input  logic [3:0]   daq_pop
);

  localparam int ENTRIES = 16;

  logic idx_ready_q;

  assign idx_ready = idx_ready_q & !(rst | scan_en);
  assign take = idx_valid & idx_ready;

  // Offsets of the active lanes of the record at the FIFO head
  logic [2:0] lane_offset [8];
  logic [3:0] lane_count;
  logic [7:0] last_lane;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int i = 0; i < 8; i++) begin
      lane_offset[i] = running[2:0];
      running = running + 4'(record_slice[i]);
    end
    lane_count = running;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      last_lane[i] = record_last & record_slice[i] & ((record_slice >> (i + 1)) == 8'd0);
    end
  end

  // Beat register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_number;
  logic         beat_gid;
  logic [7:0]   beat_active;
  logic [2:0]   beat_offset [8];
  logic [3:0]   beat_count;
  logic [7:0]   beat_last;
  logic         beat_clk;

  gcu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= idx_data;
    beat_number <= record_beat;
    beat_gid <= record_gid;
    beat_active <= record_slice;
    for (int i = 0; i < 8; i++) begin
      beat_offset[i] <= lane_offset[i];
    end
    beat_count <= lane_count;
    beat_last <= last_lane;
  end

  // Queue pointers
  logic [2:0] head;
  logic [7:0] head_column;
  logic [7:0] read_row;
  logic [3:0] tail;
  logic [4:0] count;
  logic       push;
  logic [4:0] push_count;
  logic [4:0] count_pushed;
  logic [5:0] held_without_take;
  logic [5:0] held_with_take;
  logic [5:0] held_next;

  assign push = beat_valid & (5'(count) + 5'(beat_count) <= 5'(ENTRIES));
  assign push_count = push ? 5'(beat_count) : 5'd0;
  assign count_pushed = count + push_count;

  // Entries held by the queue and the beat register after this cycle, before the pop.
  // daq_pop arrives late, so it is only compared at the end: the next cycle has room for a
  // beat when held_next - daq_pop is at most 16.
  assign held_without_take = 6'(count_pushed) + ((beat_valid & !push) ? 6'(beat_count) : 6'd0);
  assign held_with_take = 6'(count_pushed) + 6'(lane_count);
  assign held_next = take ? held_with_take : held_without_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      beat_valid <= 1'b0;
      idx_ready_q <= 1'b0;
    end else begin
      head <= head + daq_pop[2:0];
      tail <= tail + push_count[3:0];
      count <= count_pushed - 5'(daq_pop);
      beat_valid <= take | (beat_valid & !push);
      idx_ready_q <= outstanding_next & (held_next <= 6'(ENTRIES) + 6'(daq_pop));
    end
  end

  assign busy = beat_valid | (count != 0);
  assign daq_count = count;

  // Queue storage: eight columns of two rows, entry k at column k % 8 and row k / 8.
  // A push of up to eight entries writes each column at most once, so the lane select is
  // built once per column and only the row's clock gate depends on the row.
  typedef struct packed {
    logic [31:0] index;
    logic [7:0]  elem;
    logic        gid;
    logic        last;
  } entry_t;

  entry_t column_read [8];

  for (genvar c = 0; c < 8; c++) begin : column
    logic [7:0] lane_select;
    entry_t     write_entry;
    logic       write_row;
    entry_t     row_q [2];

    always_comb begin
      write_entry.index = '0;
      write_entry.last = 1'b0;
      write_entry.elem = {beat_number, 3'd0};
      write_entry.gid = beat_gid;
      for (int i = 0; i < 8; i++) begin
        lane_select[i] = beat_active[i] & ((tail[2:0] + beat_offset[i]) == 3'(c));
        write_entry.index = write_entry.index | ({32{lane_select[i]}} & beat_data[32 * i +: 32]);
        write_entry.elem[2:0] = write_entry.elem[2:0] | ({3{lane_select[i]}} & 3'(i));
        write_entry.last = write_entry.last | (lane_select[i] & beat_last[i]);
      end
    end

    // Row of column c within the eight positions from the tail
    logic [2:0] write_distance;

    assign write_distance = 3'(c) - tail[2:0];
    assign write_row = 1'((tail + 4'(write_distance)) >> 3);

    for (genvar r = 0; r < 2; r++) begin : row
      logic   entry_clk;
      entry_t entry_q;

      gcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (push & (lane_select != 0) & (write_row == 1'(r)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_entry;
      end

      assign row_q[r] = entry_q;
    end

    assign column_read[c] = row_q[read_row[c]];
  end

  // Eight oldest entries
  // The head column (one-hot) and the row to read in each column are kept in registers, so the
  // outputs to the coalescer pass only a row select and an 8-to-1 AND-OR. A pop rotates the head
  // column and flips the row of each column that it passed.
  logic [7:0] head_column_next;
  logic [7:0] read_row_next;

  always_comb begin
    head_column_next = (head_column << daq_pop[2:0]) | (head_column >> (4'd8 - 4'(daq_pop[2:0])));
    for (int c = 0; c < 8; c++) begin
      logic [2:0] distance;
      distance = 3'(c) - head;
      read_row_next[c] = read_row[c] ^ (4'(distance) < daq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_column <= 8'd1;
      read_row <= '0;
    end else begin
      head_column <= head_column_next;
      read_row <= read_row_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_t head_entry;
      head_entry = '0;
      for (int c = 0; c < 8; c++) begin
        head_entry = head_entry | ({$bits(entry_t){head_column[(c + 8 - i) % 8]}} & column_read[c]);
      end
      daq_index[i] = head_entry.index;
      daq_elem[i] = head_entry.elem;
      daq_gid[i] = head_entry.gid;
      daq_last[i] = head_entry.last;
    end
  end

  assert property (@(posedge clk) disable iff (rst) 5'(daq_pop) <= count);
  assert property (@(posedge clk) disable iff (rst) !take || !beat_valid || push);

endmodule
