// Kit clock gate (latch_posedge_precontrol): the latch follows ENA | SE while CLK is low
module asap7_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
