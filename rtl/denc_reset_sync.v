// ============================================================================
// denc_reset_sync.v  Reset synchronizer, asynchronous assert
// ============================================================================

module denc_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  output wire reset
);

  wire stage1_qn;

  // Two non-scan stages with asynchronous set and reset, since no ASAP7 scan
  // flop has one. The output is active high and asserts as soon as the pin
  // falls, then releases on the second rising edge after the pin rises.
  DFFASRHQNx1_ASAP7_75t_L stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_pin_n),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (1'b1),
    .RESETN (reset_pin_n),
    .QN     (reset)
  );

endmodule
