// Gather acceptance, the two gather contexts and the start message to the core
//
// We hold up to two gathers, one per gather id, from acceptance until the register file takes
// the write that completes them. Ids are handed out alternately and freed in the same order,
// so the context to free is always the older one. The active element count is a three-stage
// popcount of the registered mask and reaches the core four cycles after acceptance.
module gcu_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [44:0]  issue_base,
  input  logic [255:0] issue_mask,
  input  logic [5:0]   issue_tag,

  input  logic         ctrl_enable,
  input  logic         gather_release,
  input  logic         gather_done_valid,
  input  logic         gather_done_gid,

  output logic [44:0]  gather_base [2],
  output logic [255:0] gather_mask [2],
  output logic [31:0]  gather_slices [2],
  output logic [5:0]   gather_tag  [2],
  output logic         gather_new_valid,
  output logic         gather_new_gid,

  output logic         gather_start_valid,
  output logic         gather_start_gid,
  output logic [8:0]   gather_start_count,
  output logic [5:0]   gather_start_tag,

  output logic [2:0]   status
);

  logic       unit_clk;
  logic       root_enable;
  logic [1:0] held;
  logic [1:0] held_next;
  logic       alloc_gid;
  logic       release_gid;
  logic       issue_ready_q;
  logic       accept;

  // Port handshake
  assign issue_ready = issue_ready_q & !(rst | scan_en);
  assign accept = issue_valid & issue_ready;

  // Root gate
  // The ready term keeps the clock running until issue_ready follows a change of CTRL.enable.
  assign root_enable = rst | issue_valid | held[0] | held[1] | (issue_ready_q ^ ctrl_enable);

  gcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Context occupancy
  always_comb begin
    held_next = held;
    if (accept) begin
      held_next[alloc_gid] = 1'b1;
    end
    if (gather_release) begin
      held_next[release_gid] = 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      held <= '0;
      alloc_gid <= 1'b0;
      release_gid <= 1'b0;
      issue_ready_q <= ctrl_enable;
    end else begin
      held <= held_next;
      alloc_gid <= alloc_gid ^ accept;
      release_gid <= release_gid ^ gather_release;
      issue_ready_q <= ctrl_enable & !(held_next[0] & held_next[1]);
    end
  end

  assign status = {held[0] & held[1], held[0] ^ held[1], held[0] | held[1]};

  // Context registers
  for (genvar g = 0; g < 2; g++) begin : gather_context
    logic         context_clk;
    logic [44:0]  base_q;
    logic [255:0] mask_q;
    logic [5:0]   tag_q;
    logic [31:0]  slices_q;

    gcu_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (rst | (accept & (alloc_gid == 1'(g)))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      base_q <= issue_base;
      mask_q <= issue_mask;
      tag_q <= issue_tag;
      for (int b = 0; b < 32; b++) begin
        slices_q[b] <= |issue_mask[8 * b +: 8];
      end
    end

    assign gather_base[g] = base_q;
    assign gather_mask[g] = mask_q;
    assign gather_tag[g] = tag_q;
    assign gather_slices[g] = slices_q;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      gather_new_valid <= 1'b0;
    end else begin
      gather_new_valid <= accept;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      gather_new_gid <= alloc_gid;
    end
  end

  // Popcount stage 1: 8-bit slice counts
  logic [255:0] new_mask;
  logic [3:0]   slice_count [32];
  logic [3:0]   slice_count_q [32];
  logic         slice_valid;
  logic         slice_gid;
  logic         slice_clk;

  assign new_mask = gather_mask[gather_new_gid];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [1:0] sum2 [4];
      logic [2:0] sum4 [2];
      for (int i = 0; i < 4; i++) begin
        sum2[i] = 2'(new_mask[8 * b + 2 * i]) + 2'(new_mask[8 * b + 2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum4[i] = 3'(sum2[2 * i]) + 3'(sum2[2 * i + 1]);
      end
      slice_count[b] = 4'(sum4[0]) + 4'(sum4[1]);
    end
  end

  gcu_clock_gate u_slice_gate (
    .clk         (unit_clk),
    .enable      (rst | gather_new_valid),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    for (int b = 0; b < 32; b++) begin
      slice_count_q[b] <= slice_count[b];
    end
    slice_gid <= gather_new_gid;
  end

  // Popcount stage 2: counts of 64 elements
  logic [6:0] group_count [4];
  logic [6:0] group_count_q [4];
  logic       group_valid;
  logic       group_gid;
  logic       group_clk;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [4:0] sum16 [4];
      logic [5:0] sum32 [2];
      for (int i = 0; i < 4; i++) begin
        sum16[i] = 5'(slice_count_q[8 * g + 2 * i]) + 5'(slice_count_q[8 * g + 2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum32[i] = 6'(sum16[2 * i]) + 6'(sum16[2 * i + 1]);
      end
      group_count[g] = 7'(sum32[0]) + 7'(sum32[1]);
    end
  end

  gcu_clock_gate u_group_gate (
    .clk         (unit_clk),
    .enable      (rst | slice_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_count_q[g] <= group_count[g];
    end
    group_gid <= slice_gid;
  end

  // Popcount stage 3: total and start message
  logic [7:0] sum128 [2];
  logic       start_clk;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sum128[i] = 8'(group_count_q[2 * i]) + 8'(group_count_q[2 * i + 1]);
    end
  end

  gcu_clock_gate u_start_gate (
    .clk         (unit_clk),
    .enable      (rst | group_valid),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    gather_start_count <= 9'(sum128[0]) + 9'(sum128[1]);
    gather_start_gid <= group_gid;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      group_valid <= 1'b0;
      gather_start_valid <= 1'b0;
    end else begin
      slice_valid <= gather_new_valid;
      group_valid <= slice_valid;
      gather_start_valid <= group_valid;
    end
  end

  assign gather_start_tag = gather_tag[gather_start_gid];

  // Core completes only gathers that are held
  assert property (@(posedge clk) disable iff (rst) !gather_done_valid || held[gather_done_gid]);

endmodule
