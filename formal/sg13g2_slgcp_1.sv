// ============================================================================
// sg13g2_slgcp_1.sv : empty clock gate cell for the proof
// ============================================================================
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
