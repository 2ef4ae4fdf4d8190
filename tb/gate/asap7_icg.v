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

`ifdef XPROP_GATES
  // Icarus takes a rise to x as a rising edge, so the flops behind a gate whose enable is unknown load as
  // if it were open. The four-state check reports such an edge instead.
  always @(posedge CLK)
    if (xprop_tb.gates_checked) begin
      xprop_tb.gate_edges++;
      if (open !== 1'b0 && open !== 1'b1) begin
        if (xprop_tb.failures < 20) $display("xprop: cycle %0d clock gate %m has an unknown enable", xprop_tb.cycle);
        xprop_tb.failures++;
      end
    end
`endif

endmodule
