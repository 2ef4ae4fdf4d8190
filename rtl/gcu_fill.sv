// L2 fill input register, identifier check and fill bus to the banks
module gcu_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         l2fill_valid,
  output logic         l2fill_ready,
  input  logic [8:0]   l2fill_id,
  input  logic         l2fill_beat,
  input  logic         l2fill_err,
  input  logic [511:0] l2fill_data,

  // slot state of the beat held in the input register
  output logic [2:0]   beat_bank,
  output logic [5:0]   beat_slot,
  input  logic [1:0]   slot_received [8],

  // a beat that is written, to the slot state, the coalescer and the mirrors
  output logic         beat_valid,
  output logic         beat_err,
  output logic         beat_completes,

  // SRAMs that the held beat writes, per bank, for the arbiter's exclusion (written or not)
  output logic         held_valid,
  output logic [3:0]   held_ram [8],

  // Held beat for each bank, from the bank's own registers (for its slot state and queue mirror)
  output logic [7:0]   bank_held,
  output logic [5:0]   bank_slot [8],
  output logic [7:0]   bank_number,
  output logic [7:0]   bank_completes,

  output logic [7:0]   fill_valid,
  output logic [5:0]   fill_slot,
  output logic         fill_beat,
  output logic [511:0] fill_data,

  output logic         event_fill_drop,
  output logic         event_fill_err
);

  logic         p1_valid;
  logic [8:0]   p1_id;
  logic         p1_beat;
  logic         p1_err;
  logic [511:0] p1_data;
  logic         take;
  logic         data_clk;

  assign l2fill_ready = !rst && !scan_en;
  assign take         = l2fill_valid && l2fill_ready;

  gcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst || take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    p1_id   <= l2fill_id;
    p1_beat <= l2fill_beat;
    p1_err  <= l2fill_err;
    p1_data <= l2fill_data;
  end

  // Per-bank copies of the slot and beat number
  // Each bank's slot lookup starts from a register of its own. From the one register that fanned out to
  // all eight banks, it took about 250 ps of the 1.1 ns cycle to reach the lookups on the top's layout.
  // From the first edge of reset on, the copies equal p1_id[5:0] and p1_beat, and the synthesis script
  // keeps them apart.
  logic [6:0] p1_copy [8];

  always_ff @(posedge data_clk)
    for (int b = 0; b < 8; b++)
      p1_copy[b] <= {l2fill_beat, l2fill_id[5:0]};

  // Bank of the beat, decoded at the port (p1_here[b] equals p1_valid && p1_id[8:6] == b after reset)
  logic [7:0] p1_here;

  always_ff @(posedge clk)
    if (rst)
      p1_here <= '0;
    else
      for (int b = 0; b < 8; b++)
        p1_here[b] <= take && l2fill_id[8:6] == 3'(b);

  assign bank_held = p1_here;

  // A mirror reads completes only with its own bank's beat, so its bank's lookup serves.
  always_comb
    for (int b = 0; b < 8; b++) begin
      bank_slot[b]      = p1_copy[b][5:0];
      bank_number[b]    = p1_copy[b][6];
      bank_completes[b] = slot_received[b][!p1_copy[b][6]];
    end

  // The exclusion mask is decoded at the port and registered with the beat, so the arbiter reads
  // it straight from a register.
  always_ff @(posedge clk)
    if (rst) begin
      p1_valid <= 1'b0;
      for (int b = 0; b < 8; b++)
        held_ram[b] <= '0;
    end else begin
      p1_valid <= take;
      for (int b = 0; b < 8; b++)
        held_ram[b] <= (take && l2fill_id[8:6] == 3'(b)) ? (l2fill_beat ? 4'b1100 : 4'b0011) : 4'b0000;
    end

  // A beat is written only while its slot waits for it. A free slot reads as fully received, so a
  // stale or repeated beat is dropped here.
  logic [1:0] received;

  assign beat_bank   = p1_id[8:6];
  assign beat_slot   = p1_id[5:0];
  assign received    = slot_received[p1_id[8:6]];

  assign beat_valid     = p1_valid && !received[p1_beat];
  assign beat_err       = p1_err;
  assign beat_completes = received[!p1_beat];
  assign held_valid     = p1_valid;

  // Each fill valid reads only its own bank's slot state and registers, and equals beat_valid for that
  // bank. This keeps the 8:1 select and the wires from the other banks off the path to the partition's
  // input and to the bank's mirror.
  always_comb
    for (int b = 0; b < 8; b++)
      fill_valid[b] = p1_here[b] && !slot_received[b][p1_copy[b][6]];

  assign fill_slot = p1_id[5:0];
  assign fill_beat = p1_beat;
  assign fill_data = p1_data;

  assign event_fill_drop = p1_valid && received[p1_beat];
  assign event_fill_err  = beat_valid && p1_err;

endmodule
