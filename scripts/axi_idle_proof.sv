// ---------------------------------------------------------------------------
// axi_idle_proof.sv : clocks, reset and check of the strip miter
// ---------------------------------------------------------------------------
module axi_idle_proof (
  input logic rst_n,
  input logic s_axi_aresetn
);

  // Clocks
  // A formal step is half a clk period. cfg_clk rises with every second
  // rising edge of clk, as the two clocks arrive at the segment pins.
  logic [1:0] phase = 2'd0;
  logic [5:0] startup = 6'd0;
  logic       clk;
  logic       cfg_clk;
  logic       started;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    if (!started) startup <= startup + 6'd1;
  end

  assign clk     = phase[0];
  assign cfg_clk = (phase == 2'd1) || (phase == 2'd2);
  assign started = (startup == 6'd32);

  // Both copies of the strip
  // Both resets are held for eight cfg_clk cycles and are free inputs after
  // that. Every other input is left open, so it takes a new free value in
  // every step, the same in both copies.
  logic trigger;

  miter u_miter (
    .in_clk           (clk),
    .in_cfg_clk       (cfg_clk),
    .in_rst_n         (started && rst_n),
    .in_s_axi_aresetn (started && s_axi_aresetn),
    .trigger          (trigger)
  );

  // Outputs equal from the end of the first reset
  always @* begin
    if (started) assert (!trigger);
  end

endmodule
