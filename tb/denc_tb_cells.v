// ============================================================================
// denc_tb_cells.v  Behavioural models of the kit cells in the RTL
// ============================================================================

// The kit's models are built from user-defined primitives, which Verilator
// evaluates without nonblocking order: the reset synchronizer then releases
// one edge early. Local bench runs use these models instead.

`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);

  reg state;

  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
