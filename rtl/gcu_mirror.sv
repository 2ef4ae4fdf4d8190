// Request-queue mirror of one bank, with its rq and gnt port registers.
// Each coalescer group for this bank takes a free entry, whose index is the partition's payload
// index. An age matrix keeps the entries in write order, and the bank's candidate is the oldest
// entry that is filled, belongs to the oldest gather and does not read the SRAM pair that this
// cycle's fill beat writes. Lanes granted by the arbiter leave the entry, which is freed with its
// last lane. Each entry keeps a flag that it belongs to the oldest gather, so the candidate does not
// wait for a gid compare. A gather completes with no entry left, so in the cycle after a completion
// every entry belongs to the new oldest gather, and the flags are set then.
module gcu_mirror
  import gcu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // group written in this cycle (coalescer stage 3)
  input  logic                write_valid,
  input  logic                write_gid,
  input  logic [5:0]          write_slot,
  input  logic [7:0]          write_lanes,
  input  logic [3:0]          write_ram,
  input  logic                write_filled,
  input  logic                write_poison,
  input  logic [31:0]         write_word,
  input  logic [39:0]         write_row,
  output logic                entry_free,

  // fill beat written into this bank, and the SRAMs that the held beat writes
  input  logic                beat_valid,
  input  logic [5:0]          beat_slot,
  input  logic                beat_err,
  input  logic                beat_completes,
  input  logic [3:0]          excluded_ram,

  input  logic [5:0]          release_slot,
  output logic                release_held,

  // arbitration
  input  logic                oldest_gid,
  input  logic                oldest_changed,
  output logic [7:0]          candidate_lanes,
  input  logic [7:0]          won_lanes,

  output logic                rq_valid,
  output logic [RQ_IDX_W-1:0] rq_idx,
  output logic [31:0]         rq_word,
  output logic [39:0]         rq_row,

  output logic                gnt_valid,
  output logic [RQ_IDX_W-1:0] gnt_idx,
  output logic [5:0]          gnt_slot,
  output logic [7:0]          gnt_lanes,
  output logic [3:0]          gnt_ram,
  output logic                gnt_poison,

  output logic                active
);

  localparam int N = RQ_DEPTH;

  logic [N-1:0] valid;
  logic [5:0]   entry_slot [N];
  logic [3:0]   entry_ram [N];
  logic [7:0]   entry_lanes [N];
  logic [N-1:0] filled;
  logic [N-1:0] poison;
  logic [N-1:0] of_oldest;

  // older[i][j]: entry i was written before entry j (kept for i < j, the rest is implied)
  logic         older_upper [N][N];

  function automatic logic older(int i, int j, logic matrix [N][N]);
    return (i < j) ? matrix[i][j] : !matrix[j][i];
  endfunction

  // free entry
  logic [N-1:0] free_onehot;
  logic [N-1:0] write_select;

  assign free_onehot  = ~valid & ~(~valid - N'(1));
  assign entry_free   = valid != '1;
  assign write_select = write_valid ? free_onehot : '0;

  // candidate: the oldest eligible entry
  logic [N-1:0] eligible;
  logic [N-1:0] pick;

  always_comb begin
    for (int i = 0; i < N; i++)
      eligible[i] = valid[i] && filled[i] && (of_oldest[i] || oldest_changed) &&
                    (entry_ram[i] & excluded_ram) == 4'b0000;
    for (int i = 0; i < N; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < N; j++)
        if (j != i)
          pick[i] = pick[i] && !(eligible[j] && older(j, i, older_upper));
    end
  end

  logic [RQ_IDX_W-1:0] pick_index;
  logic [5:0]          pick_slot;
  logic [3:0]          pick_ram;
  logic                pick_poison;

  always_comb begin
    candidate_lanes = '0;
    pick_index      = '0;
    pick_slot       = '0;
    pick_ram        = '0;
    pick_poison     = 1'b0;
    for (int i = 0; i < N; i++) begin
      candidate_lanes = candidate_lanes | ({8{pick[i]}} & entry_lanes[i]);
      pick_index      = pick_index | ({RQ_IDX_W{pick[i]}} & RQ_IDX_W'(i));
      pick_slot       = pick_slot | ({6{pick[i]}} & entry_slot[i]);
      pick_ram        = pick_ram | ({4{pick[i]}} & entry_ram[i]);
      pick_poison     = pick_poison | (pick[i] & poison[i]);
    end
  end

  // entry fields set once per write
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic       entry_clk;
    logic [5:0] slot;
    logic [3:0] ram;

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= write_slot;
      ram  <= write_ram;
    end

    assign entry_slot[i] = slot;
    assign entry_ram[i]  = ram;
  end

  // lanes, fill state and age
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      logic beat_here;
      beat_here = beat_valid && valid[i] && entry_slot[i] == beat_slot;
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (write_select[i]) begin
        valid[i]       <= 1'b1;
        of_oldest[i]   <= write_gid == oldest_gid;
        entry_lanes[i] <= write_lanes;
        filled[i]      <= write_filled;
        poison[i]      <= write_poison;
      end else begin
        if (pick[i]) begin
          entry_lanes[i] <= entry_lanes[i] & ~won_lanes;
          valid[i]       <= (entry_lanes[i] & ~won_lanes) != 8'd0;
        end
        if (oldest_changed)
          of_oldest[i] <= 1'b1;
        filled[i] <= filled[i] || (beat_here && beat_completes);
        poison[i] <= poison[i] || (beat_here && beat_err);
      end
    end

    for (int i = 0; i < N; i++)
      for (int j = i + 1; j < N; j++)
        if (write_select[i])
          older_upper[i][j] <= 1'b0;
        else if (write_select[j])
          older_upper[i][j] <= 1'b1;
  end

  // rq port registers
  logic rq_clk;

  gcu_clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (rst || write_valid),
    .test_enable (scan_en),
    .gated_clk   (rq_clk)
  );

  logic [RQ_IDX_W-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = 0; i < N; i++)
      free_index = free_index | ({RQ_IDX_W{free_onehot[i]}} & RQ_IDX_W'(i));
  end

  always_ff @(posedge rq_clk) begin
    rq_word <= write_word;
    rq_row  <= write_row;
    rq_idx  <= free_index;
  end

  // gnt port registers
  logic gnt_clk;
  logic candidate;

  assign candidate = pick != '0;

  gcu_clock_gate u_gnt_gate (
    .clk         (clk),
    .enable      (rst || candidate),
    .test_enable (scan_en),
    .gated_clk   (gnt_clk)
  );

  always_ff @(posedge gnt_clk) begin
    gnt_idx    <= pick_index;
    gnt_slot   <= pick_slot;
    gnt_lanes  <= won_lanes;
    gnt_ram    <= pick_ram;
    gnt_poison <= pick_poison;
  end

  always_ff @(posedge clk)
    if (rst) begin
      rq_valid  <= 1'b0;
      gnt_valid <= 1'b0;
    end else begin
      rq_valid  <= write_valid;
      gnt_valid <= won_lanes != 8'd0;
    end

  always_comb begin
    release_held = 1'b0;
    for (int i = 0; i < N; i++)
      release_held = release_held || (valid[i] && entry_slot[i] == release_slot);
  end

  assign active = valid != '0 || rq_valid || gnt_valid;

  // a write needs a free entry, a grant reads a filled line outside the SRAM pair being written,
  // and an entry is picked only if valid
  assert property (@(posedge clk) disable iff (rst) !(write_valid && !entry_free));
  assert property (@(posedge clk) disable iff (rst)
    !(won_lanes != 8'd0 && (pick_ram & excluded_ram) != 4'b0000));
  assert property (@(posedge clk) disable iff (rst) !(won_lanes != 8'd0 && (pick & filled) == '0));
  assert property (@(posedge clk) disable iff (rst) (pick & (pick - N'(1))) == '0);
  assert property (@(posedge clk) disable iff (rst) (won_lanes & ~candidate_lanes) == 8'd0);

endmodule
