// Slot state of one bank: circular allocation, received beats and in-order release.
// Slots are allocated at the allocation pointer and released at the release pointer, at most one of
// each per cycle. A free slot reads as having both beats, so a fill beat for it is dropped, and
// allocation clears both beats. A beat sets its bit whether or not it was waited for. The slot at
// the release pointer goes once both beats are in and neither the coalescer nor a queue entry
// names it.
module gcu_slots (
  input  logic       clk,
  input  logic       rst,

  input  logic       allocate,
  input  logic       beat_valid,
  input  logic [5:0] beat_slot,
  input  logic       beat_number,
  input  logic [5:0] lookup_slot,
  output logic [1:0] lookup_received,

  input  logic       coalescer_held,
  input  logic       mirror_held,

  output logic [5:0] next_slot,
  output logic       slot_free,
  output logic [5:0] release_slot,
  output logic       in_use
);

  logic [1:0] received [64];
  logic [5:0] alloc_ptr;
  logic [5:0] release_ptr;
  logic [6:0] count;
  logic       release_now;

  assign release_now = count != 7'd0 && received[release_ptr] == 2'b11 && !coalescer_held &&
                       !mirror_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr   <= '0;
      release_ptr <= '0;
      count       <= '0;
    end else begin
      alloc_ptr   <= alloc_ptr + 6'(allocate);
      release_ptr <= release_ptr + 6'(release_now);
      count       <= count + 7'(allocate) - 7'(release_now);
    end

    for (int s = 0; s < 64; s++)
      if (rst)
        received[s] <= 2'b11;
      else if (allocate && alloc_ptr == 6'(s))
        received[s] <= 2'b00;
      else if (beat_valid && beat_slot == 6'(s))
        received[s][beat_number] <= 1'b1;
  end

  assign lookup_received = received[lookup_slot];
  assign next_slot       = alloc_ptr;
  assign slot_free       = count != 7'd64;
  assign release_slot    = release_ptr;
  assign in_use          = count != 7'd0;

  // a slot is allocated only when free
  logic [1:0] alloc_received;

  assign alloc_received = received[alloc_ptr];

  assert property (@(posedge clk) disable iff (rst)
    !(allocate && (count == 7'd64 || alloc_received != 2'b11)));

endmodule
