// ============================================================================
// sg13g2_slgcp_1.sv : clock gate cell model for the proof
// ============================================================================
// The function of the kit's latch-based clock gate: a latch that is open
// while CLK is low holds GATE or SCE, and GCLK is CLK and the latch. The
// proof folds each instance into the registers that it clocks, which then
// load on the ungated clock in the cycles in which GATE or SCE is high.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
