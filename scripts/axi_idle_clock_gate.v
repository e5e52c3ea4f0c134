// ---------------------------------------------------------------------------
// axi_idle_clock_gate.v : latch model of the kit clock gate
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
