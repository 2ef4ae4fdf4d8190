// One bank of the line buffer. A fill beat is registered and written to two of the four SRAMs in the
// next cycle, and each request-queue entry's payload (word and row per lane) is kept in registers here
// while its control state lives at the top. A grant reads the named SRAMs at its slot and registers its
// payload entry, and one cycle later the eight lanes are selected from the line, SECDED encoded and
// registered on ret_*, which return to zero in the cycle after each result.
module lbank
  import gcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic                   wake,

  input  logic                   fill_valid,
  input  logic [5:0]             fill_slot,
  input  logic                   fill_beat,
  input  logic [511:0]           fill_data,

  input  logic                   rq_valid,
  input  logic [RQ_IDX_W-1:0]    rq_idx,
  input  logic [31:0]            rq_word,
  input  logic [39:0]            rq_row,

  input  logic                   gnt_valid,
  input  logic [RQ_IDX_W-1:0]    gnt_idx,
  input  logic [5:0]             gnt_slot,
  input  logic [7:0]             gnt_lanes,
  input  logic [3:0]             gnt_ram,
  input  logic                   gnt_poison,

  output logic [575:0]           ret_data,
  output logic [39:0]            ret_row
);

  logic          reset;
  logic          bank_clk;

  logic          write_valid;
  logic [5:0]    write_slot;
  logic          write_beat;
  logic [511:0]  write_data;
  logic [1023:0] line;

  logic [31:0]   entry_word;
  logic [39:0]   entry_row;

  logic          grant_valid;
  logic [7:0]    lane_enable;
  logic          grant_poison;
  logic [127:0]  pick_west;
  logic [127:0]  pick_east;
  logic [39:0]   grant_row;
  logic [575:0]  lane_data;
  logic          output_busy;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset, registered again here
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // root gate
  gcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wake | reset | write_valid | grant_valid | output_busy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // fill register and line buffer
  lbank_fill u_fill (
    .clk         (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_beat  (write_beat),
    .write_data  (write_data)
  );

  lbank_sram u_sram (
    .clk         (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .read_valid  (gnt_valid),
    .read_ram    (gnt_ram),
    .read_slot   (gnt_slot),
    .line        (line)
  );

  // request payload
  lbank_payload u_payload (
    .clk         (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (rq_valid),
    .write_index (rq_idx),
    .write_word  (rq_word),
    .write_row   (rq_row),
    .read_index  (gnt_idx),
    .read_word   (entry_word),
    .read_row    (entry_row)
  );

  // grant
  lbank_grant u_grant (
    .clk         (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .gnt_valid   (gnt_valid),
    .gnt_lanes   (gnt_lanes),
    .gnt_poison  (gnt_poison),
    .entry_word  (entry_word),
    .entry_row   (entry_row),
    .valid       (grant_valid),
    .lane_enable (lane_enable),
    .poison      (grant_poison),
    .pick_west   (pick_west),
    .pick_east   (pick_east),
    .row         (grant_row)
  );

  lbank_select u_select (
    .line        (line),
    .lane_enable (lane_enable),
    .poison      (grant_poison),
    .pick_west   (pick_west),
    .pick_east   (pick_east),
    .data        (lane_data)
  );

  // result
  lbank_output u_output (
    .clk         (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (grant_valid),
    .lane_enable (lane_enable),
    .data        (lane_data),
    .row         (grant_row),
    .busy        (output_busy),
    .ret_data    (ret_data),
    .ret_row     (ret_row)
  );

endmodule
