// ============================================================================
// sg13g2_slgcp_1.sv : clock gate cell for the gate proofs
// ============================================================================
// The kit cell's function: a latch that is transparent while the clock is
// low and holds the gate enable OR the test enable, and an AND of the clock
// with the latch. The proof's script turns each register behind it into a
// register on the ungated clock with the latch's input as its enable.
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
