// Core of the gather unit: coalescer, L2 request and fill paths, slot state, queue mirrors and
// arbiter, each on its own root clock gate
module gcu_core
  import gcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [44:0]          gather_base [2],
  input  logic                 gather_start_valid,
  input  logic                 gather_start_gid,
  input  logic [8:0]           gather_start_count,
  input  logic [5:0]           gather_start_tag,
  output logic                 gather_done_valid,
  output logic                 gather_done_gid,

  input  logic [4:0]           daq_count,
  input  logic [31:0]          daq_index [8],
  input  logic [7:0]           daq_elem  [8],
  input  logic                 daq_gid   [8],
  input  logic                 daq_last  [8],
  output logic [3:0]           daq_pop,

  output logic                 l2req_valid,
  input  logic                 l2req_ready,
  output logic [40:0]          l2req_addr,
  output logic [8:0]           l2req_id,
  input  logic                 l2fill_valid,
  output logic                 l2fill_ready,
  input  logic [8:0]           l2fill_id,
  input  logic                 l2fill_beat,
  input  logic                 l2fill_err,
  input  logic [511:0]         l2fill_data,

  output logic [7:0]           wake,
  output logic [7:0]           fill_valid,
  output logic [5:0]           fill_slot,
  output logic                 fill_beat,
  output logic [511:0]         fill_data,
  output logic [7:0]           rq_valid,
  output logic [RQ_IDX_W-1:0]  rq_idx  [8],
  output logic [31:0]          rq_word [8],
  output logic [39:0]          rq_row  [8],
  output logic [7:0]           gnt_valid,
  output logic [RQ_IDX_W-1:0]  gnt_idx   [8],
  output logic [5:0]           gnt_slot  [8],
  output logic [7:0]           gnt_lanes [8],
  output logic [3:0]           gnt_ram   [8],
  output logic [7:0]           gnt_poison,

  output logic                 ret_info_valid,
  output logic [7:0]           ret_info_lanes,
  output logic [5:0]           ret_info_tag,
  output logic                 ret_info_last,
  input  logic                 rf_accept,

  output logic                 event_l2req,
  output logic                 event_fill_drop,
  output logic                 event_fill_err,
  output logic [3:0]           event_replays,
  output logic                 core_busy
);

  // ---------------------------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------------------------

  logic coalesce_clk;
  logic l2req_clk;
  logic fill_clk;
  logic slots_clk;
  logic queue_clk;

  logic coalesce_active;
  logic l2req_active;
  logic fill_held;
  logic slots_active;
  logic queue_active;

  gcu_clock_gate u_coalesce_gate (
    .clk         (clk),
    .enable      (rst || coalesce_active || daq_count != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (coalesce_clk)
  );

  gcu_clock_gate u_l2req_gate (
    .clk         (clk),
    .enable      (rst || l2req_active),
    .test_enable (scan_en),
    .gated_clk   (l2req_clk)
  );

  gcu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst || l2fill_valid || fill_held),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // Allocations come only from an active coalescer, and beats are written only into slots in use.
  gcu_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (rst || slots_active || coalesce_active),
    .test_enable (scan_en),
    .gated_clk   (slots_clk)
  );

  gcu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst || queue_active || coalesce_active || gather_start_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Coalescer
  // ---------------------------------------------------------------------------------------------

  logic [7:0]  bank_slot_free;
  logic [7:0]  bank_entry_free;
  logic [5:0]  bank_next_slot [8];
  logic        l2_room;
  logic        beat_valid;
  logic [2:0]  beat_bank;
  logic [5:0]  beat_slot;
  logic        beat_err;
  logic        beat_completes;
  logic [5:0]  release_slot [8];
  logic [7:0]  coalescer_held;
  logic        group_valid [2];
  logic [2:0]  group_bank [2];
  logic [5:0]  group_slot [2];
  logic        group_miss [2];
  logic        group_filled [2];
  logic        group_poison [2];
  logic [7:0]  group_lanes [2];
  logic [3:0]  group_ram [2];
  logic [31:0] group_word [2];
  logic [39:0] group_row [2];
  logic        group_gid;
  logic        request_valid [2];
  logic [40:0] request_line [2];
  logic [8:0]  request_id [2];

  gcu_coalesce u_coalesce (
    .clk             (coalesce_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .gather_base     (gather_base),
    .daq_count       (daq_count),
    .daq_index       (daq_index),
    .daq_elem        (daq_elem),
    .daq_gid         (daq_gid),
    .daq_last        (daq_last),
    .daq_pop         (daq_pop),
    .bank_slot_free  (bank_slot_free),
    .bank_entry_free (bank_entry_free),
    .bank_next_slot  (bank_next_slot),
    .l2_room         (l2_room),
    .beat_valid      (beat_valid),
    .beat_bank       (beat_bank),
    .beat_slot       (beat_slot),
    .beat_err        (beat_err),
    .beat_completes  (beat_completes),
    .release_slot    (release_slot),
    .release_held    (coalescer_held),
    .group_valid     (group_valid),
    .group_bank      (group_bank),
    .group_slot      (group_slot),
    .group_miss      (group_miss),
    .group_filled    (group_filled),
    .group_poison    (group_poison),
    .group_lanes     (group_lanes),
    .group_ram       (group_ram),
    .group_word      (group_word),
    .group_row       (group_row),
    .group_gid       (group_gid),
    .request_valid   (request_valid),
    .request_line    (request_line),
    .request_id      (request_id),
    .active          (coalesce_active)
  );

  // ---------------------------------------------------------------------------------------------
  // L2 request and fill paths
  // ---------------------------------------------------------------------------------------------

  gcu_l2req u_l2req (
    .clk         (l2req_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (request_valid),
    .push_line   (request_line),
    .push_id     (request_id),
    .room        (l2_room),
    .l2req_valid (l2req_valid),
    .l2req_ready (l2req_ready),
    .l2req_addr  (l2req_addr),
    .l2req_id    (l2req_id),
    .event_l2req (event_l2req),
    .active      (l2req_active)
  );

  logic [1:0] slot_received [8];
  logic [3:0] held_ram [8];
  logic [7:0] bank_held;
  logic [5:0] bank_slot [8];
  logic [7:0] bank_number;
  logic [7:0] bank_completes;

  gcu_fill u_fill (
    .clk             (fill_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .l2fill_valid    (l2fill_valid),
    .l2fill_ready    (l2fill_ready),
    .l2fill_id       (l2fill_id),
    .l2fill_beat     (l2fill_beat),
    .l2fill_err      (l2fill_err),
    .l2fill_data     (l2fill_data),
    .beat_bank       (beat_bank),
    .beat_slot       (beat_slot),
    .slot_received   (slot_received),
    .beat_valid      (beat_valid),
    .beat_err        (beat_err),
    .beat_completes  (beat_completes),
    .held_valid      (fill_held),
    .held_ram        (held_ram),
    .bank_held       (bank_held),
    .bank_slot       (bank_slot),
    .bank_number     (bank_number),
    .bank_completes  (bank_completes),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .event_fill_drop (event_fill_drop),
    .event_fill_err  (event_fill_err)
  );

  // ---------------------------------------------------------------------------------------------
  // Slot state and queue mirrors, per bank
  // ---------------------------------------------------------------------------------------------

  logic [7:0] slot_in_use;
  logic [7:0] mirror_active;
  logic [7:0] candidate_lanes [8];
  logic [7:0] won_lanes [8];
  logic       oldest_gid;
  logic       oldest_changed;

  // The slot state takes every held beat of its bank without the identifier check, because a beat
  // that is not waited for finds its bit already set. This keeps the check off the update path.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic here [2];
    logic write_valid;
    logic source;
    logic mirror_held;

    always_comb
      for (int g = 0; g < 2; g++)
        here[g] = group_valid[g] && group_bank[g] == 3'(b);

    assign write_valid = here[0] || here[1];
    assign source      = here[1];

    gcu_slots u_slots (
      .clk             (slots_clk),
      .rst             (rst),
      .allocate        (write_valid && group_miss[source]),
      .beat_valid      (bank_held[b]),
      .beat_slot       (bank_slot[b]),
      .beat_number     (bank_number[b]),
      .lookup_slot     (bank_slot[b]),
      .lookup_received (slot_received[b]),
      .coalescer_held  (coalescer_held[b]),
      .mirror_held     (mirror_held),
      .next_slot       (bank_next_slot[b]),
      .slot_free       (bank_slot_free[b]),
      .release_slot    (release_slot[b]),
      .in_use          (slot_in_use[b])
    );

    gcu_mirror u_mirror (
      .clk             (queue_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .write_valid     (write_valid),
      .write_gid       (group_gid),
      .write_slot      (group_slot[source]),
      .write_lanes     (group_lanes[source]),
      .write_ram       (group_ram[source]),
      .write_filled    (group_filled[source]),
      .write_poison    (group_poison[source]),
      .write_word      (group_word[source]),
      .write_row       (group_row[source]),
      .entry_free      (bank_entry_free[b]),
      .beat_valid      (fill_valid[b]),
      .beat_slot       (bank_slot[b]),
      .beat_err        (beat_err),
      .beat_completes  (bank_completes[b]),
      .excluded_ram    (held_ram[b]),
      .release_slot    (release_slot[b]),
      .release_held    (mirror_held),
      .oldest_gid      (oldest_gid),
      .oldest_changed  (oldest_changed),
      .candidate_lanes (candidate_lanes[b]),
      .won_lanes       (won_lanes[b]),
      .rq_valid        (rq_valid[b]),
      .rq_idx          (rq_idx[b]),
      .rq_word         (rq_word[b]),
      .rq_row          (rq_row[b]),
      .gnt_valid       (gnt_valid[b]),
      .gnt_idx         (gnt_idx[b]),
      .gnt_slot        (gnt_slot[b]),
      .gnt_lanes       (gnt_lanes[b]),
      .gnt_ram         (gnt_ram[b]),
      .gnt_poison      (gnt_poison[b]),
      .active          (mirror_active[b])
    );
  end

  assign slots_active = slot_in_use != 8'd0;

  // a mirror's own completes bit equals the shared one whenever its bank holds the beat
  for (genvar b = 0; b < 8; b++) begin : g_completes
    assert property (@(posedge clk) disable iff (rst) !fill_valid[b] || bank_completes[b] == beat_completes);
  end

  // ---------------------------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------------------------

  logic arbiter_active;

  gcu_arbiter u_arbiter (
    .clk                (queue_clk),
    .rst                (rst),
    .candidate_lanes    (candidate_lanes),
    .won_lanes          (won_lanes),
    .oldest_gid         (oldest_gid),
    .oldest_changed     (oldest_changed),
    .gather_start_valid (gather_start_valid),
    .gather_start_gid   (gather_start_gid),
    .gather_start_count (gather_start_count),
    .gather_start_tag   (gather_start_tag),
    .gather_done_valid  (gather_done_valid),
    .gather_done_gid    (gather_done_gid),
    .ret_info_valid     (ret_info_valid),
    .ret_info_lanes     (ret_info_lanes),
    .ret_info_tag       (ret_info_tag),
    .ret_info_last      (ret_info_last),
    .rf_accept          (rf_accept),
    .event_replays      (event_replays),
    .active             (arbiter_active)
  );

  assign queue_active = mirror_active != 8'd0 || arbiter_active;

  // ---------------------------------------------------------------------------------------------
  // Partition wake and busy
  // ---------------------------------------------------------------------------------------------

  // wake[b] is high in every cycle in which bank b sees a fill beat, a queue write or a grant. The
  // fill term uses the beat at the port before its identifier check, so a dropped beat also wakes.
  always_ff @(posedge clk)
    if (rst)
      wake <= '0;
    else
      for (int b = 0; b < 8; b++)
        wake[b] <= (l2fill_valid && l2fill_ready && l2fill_id[8:6] == 3'(b)) ||
                   (group_valid[0] && group_bank[0] == 3'(b)) ||
                   (group_valid[1] && group_bank[1] == 3'(b)) ||
                   won_lanes[b] != 8'd0;

  assign core_busy = coalesce_active || l2req_active || fill_held || slots_active || queue_active;

endmodule
