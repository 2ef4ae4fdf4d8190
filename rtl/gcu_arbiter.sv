// Bank arbiter: lane arbitration across the banks' candidates, return credits and gather completion.
// Each lane goes to one requesting bank with a rotating priority per lane, and lanes that lose stay
// in their entries for the next cycle. The oldest gather returns first: it is granted only after its
// gather_start and while a return credit is held, and its remaining count falls by the lanes granted.
// A gather completes with the grant that brings the count to zero, or with the null write of an
// empty gather.
module gcu_arbiter
  import gcu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] candidate_lanes [8],
  output logic [7:0] won_lanes [8],
  output logic       oldest_gid,
  output logic       oldest_changed,

  input  logic       gather_start_valid,
  input  logic       gather_start_gid,
  input  logic [8:0] gather_start_count,
  input  logic [5:0] gather_start_tag,
  output logic       gather_done_valid,
  output logic       gather_done_gid,

  output logic       ret_info_valid,
  output logic [7:0] ret_info_lanes,
  output logic [5:0] ret_info_tag,
  output logic       ret_info_last,
  input  logic       rf_accept,

  output logic [3:0] event_replays,
  output logic       active
);

  logic       started [2];
  logic [8:0] remaining [2];
  logic [5:0] tag [2];
  logic [2:0] credits;
  logic [2:0] priority_bank [8];
  logic [3:0] last_count;
  logic       granted_lanes;
  logic [8:0] left;
  logic       finished;

  logic       may_grant;
  logic [7:0] requested;
  logic [3:0] lane_count;
  logic       null_write;
  logic       granting;
  logic       changes;

  // The lanes granted in a cycle are taken off the count in the next cycle, and a gather whose count
  // reaches zero that way is finished then, from registers only. Its last write was granted in the
  // previous cycle, whose return information is on the outputs now, so the last flag and the done
  // pulse are still aligned with that write. Nothing is granted in the finishing cycle.
  assign left     = remaining[oldest_gid] - 9'(last_count);
  assign finished = granted_lanes && left == 9'd0;

  assign may_grant = started[oldest_gid] && credits != 3'd0 && !finished;

  // every requested lane is granted to some bank
  always_comb begin
    requested = '0;
    for (int b = 0; b < 8; b++)
      requested = requested | candidate_lanes[b];
    lane_count = '0;
    for (int k = 0; k < 8; k++)
      lane_count = lane_count + 4'(requested[k]);
  end

  // A count of zero without lanes granted in the previous cycle is an empty gather.
  assign null_write = may_grant && left == 9'd0;
  assign granting   = null_write || (may_grant && requested != 8'd0);
  assign changes    = null_write || finished;

  // lane arbitration
  logic [7:0] winner [8];
  logic [7:0] clash;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [7:0] request;
      logic [7:0] from_pointer;
      for (int b = 0; b < 8; b++)
        request[b] = candidate_lanes[b][k];
      from_pointer = request & ~((8'd1 << priority_bank[k]) - 8'd1);
      if (from_pointer != 8'd0)
        winner[k] = from_pointer & ~(from_pointer - 8'd1);
      else
        winner[k] = request & ~(request - 8'd1);
      if (!may_grant)
        winner[k] = '0;
      clash[k] = (request & (request - 8'd1)) != 8'd0 && may_grant;
    end
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 8; k++)
        won_lanes[b][k] = winner[k][b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_gid     <= 1'b0;
      oldest_changed <= 1'b0;
      started        <= '{1'b0, 1'b0};
      last_count     <= '0;
      granted_lanes  <= 1'b0;
      credits        <= 3'(RET_CREDITS);
      for (int k = 0; k < 8; k++)
        priority_bank[k] <= '0;
    end else begin
      credits <= credits - 3'(granting) + 3'(rf_accept);

      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 8; b++)
          if (winner[k][b])
            priority_bank[k] <= 3'(b + 1);

      remaining[oldest_gid] <= left;
      last_count            <= (granting && !null_write) ? lane_count : 4'd0;
      granted_lanes         <= granting && !null_write;
      oldest_changed        <= changes;
      if (changes) begin
        started[oldest_gid] <= 1'b0;
        oldest_gid          <= !oldest_gid;
      end

      if (gather_start_valid) begin
        started[gather_start_gid]   <= 1'b1;
        remaining[gather_start_gid] <= gather_start_count;
        tag[gather_start_gid]       <= gather_start_tag;
      end
    end
  end

  // return information, in the cycle the partitions see the grants
  logic       null_written;
  logic       done_gid;
  logic [7:0] clash_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_info_valid <= 1'b0;
      null_written   <= 1'b0;
      clash_q        <= '0;
    end else begin
      ret_info_valid <= granting;
      null_written   <= null_write;
      clash_q        <= clash;
    end
    ret_info_lanes <= may_grant ? requested : 8'd0;
    ret_info_tag   <= tag[oldest_gid];
    done_gid       <= oldest_gid;
  end

  assign ret_info_last     = null_written || finished;
  assign gather_done_valid = null_written || finished;
  assign gather_done_gid   = done_gid;

  // replays are counted one cycle after the grant
  always_comb begin
    event_replays = '0;
    for (int k = 0; k < 8; k++)
      event_replays = event_replays + 4'(clash_q[k]);
  end

  assign active = started[0] || started[1] || credits != 3'(RET_CREDITS) || ret_info_valid ||
                  null_written || clash_q != 8'd0;

  // one bank per lane, credits never below zero or above the buffer, and a start only for a free gid
  for (genvar k = 0; k < 8; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) (winner[k] & (winner[k] - 8'd1)) == 8'd0);
  end
  assert property (@(posedge clk) disable iff (rst) !(granting && credits == 3'd0));
  assert property (@(posedge clk) disable iff (rst)
    !(rf_accept && !granting && credits == 3'(RET_CREDITS)));
  assert property (@(posedge clk) disable iff (rst)
    !(gather_start_valid && started[gather_start_gid]));
  assert property (@(posedge clk) disable iff (rst)
    !(granting && !null_write && 9'(lane_count) > left));

endmodule
