// ============================================================================
// denc_clock_gate.v  Integrated clock gate with test and reset opening
// ============================================================================

module denc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire test_enable,
  output wire gated_clk
);

  // The gate opens while its domain is in reset, so registers behind it see
  // the reset edge.
  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
