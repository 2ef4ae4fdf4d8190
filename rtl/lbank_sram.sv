// Line buffer of one bank: four 64x256 SRAMs. Beat b of a line goes to SRAMs 2b and 2b+1, the even SRAM
// taking the low 32 bits and the odd one the high 32 bits of each of its eight words. The even SRAMs
// stand in the west stack and the odd ones in the east stack, so each half of the word select reads
// only the stack beside it.
module lbank_sram (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic          write_beat,
  input  logic [5:0]    write_slot,
  input  logic [511:0]  write_data,

  input  logic          read_valid,
  input  logic [3:0]    read_ram,
  input  logic [5:0]    read_slot,

  output logic [1023:0] line
);

  logic [3:0]   write_ram;
  logic [1:0]   read_pair;
  logic [3:0]   enable;
  logic [5:0]   address     [4];
  logic [255:0] write_half  [4];
  logic [255:0] read_data   [4];

  // beat 0 fills SRAMs 0 and 1, beat 1 fills SRAMs 2 and 3
  assign write_ram = write_valid ? (write_beat ? 4'b1100 : 4'b0011) : 4'b0000;

  // gnt_ram names the quarter of the line (words 4q to 4q+3); both SRAMs of that beat hold it
  assign read_pair[0] = read_valid & (read_ram[0] | read_ram[1]);
  assign read_pair[1] = read_valid & (read_ram[2] | read_ram[3]);

  for (genvar q = 0; q < 4; q++) begin : g_ram
    // Reset blocks the write that the inverting chains can leave at the first capture edge after a
    // shift; the macro ignores we_in while ce_in is low.
    assign enable[q]  = ~scan_en & ~reset & (write_ram[q] | read_pair[q/2]);
    assign address[q] = write_ram[q] ? write_slot : read_slot;
  end

  // word halves
  for (genvar i = 0; i < 8; i++) begin : g_word
    assign write_half[0][32*i +: 32] = write_data[64*i +: 32];
    assign write_half[1][32*i +: 32] = write_data[64*i+32 +: 32];
    assign write_half[2][32*i +: 32] = write_data[64*i +: 32];
    assign write_half[3][32*i +: 32] = write_data[64*i+32 +: 32];

    assign line[64*i +: 64]     = {read_data[1][32*i +: 32], read_data[0][32*i +: 32]};
    assign line[512+64*i +: 64] = {read_data[3][32*i +: 32], read_data[2][32*i +: 32]};
  end

  fakeram7_64x256 u_ram0 (
    .clk     (clk),
    .ce_in   (enable[0]),
    .we_in   (write_ram[0]),
    .addr_in (address[0]),
    .wd_in   (write_half[0]),
    .rd_out  (read_data[0])
  );

  fakeram7_64x256 u_ram1 (
    .clk     (clk),
    .ce_in   (enable[1]),
    .we_in   (write_ram[1]),
    .addr_in (address[1]),
    .wd_in   (write_half[1]),
    .rd_out  (read_data[1])
  );

  fakeram7_64x256 u_ram2 (
    .clk     (clk),
    .ce_in   (enable[2]),
    .we_in   (write_ram[2]),
    .addr_in (address[2]),
    .wd_in   (write_half[2]),
    .rd_out  (read_data[2])
  );

  fakeram7_64x256 u_ram3 (
    .clk     (clk),
    .ce_in   (enable[3]),
    .we_in   (write_ram[3]),
    .addr_in (address[3]),
    .wd_in   (write_half[3]),
    .rd_out  (read_data[3])
  );

  // The arbiter keeps reads off an SRAM while a fill writes it. The check starts once the bank has been
  // through a reset: before it, the registers that drive these inputs hold their power-up values (the
  // top's gate-level simulation from random starts tripped it at the first edge). The flag has no reader
  // outside the check, so synthesis drops it.
  logic checked = 1'b0;
  always_ff @(posedge clk) if (reset) checked <= 1'b1;

  for (genvar q = 0; q < 4; q++) begin : g_check
    read_while_written: assert property (@(posedge clk) disable iff (scan_en || reset || !checked)
      !(write_ram[q] && read_pair[q/2]));
  end

endmodule
