// ============================================================================
// denc_depth4_tb.sv  DENC testbench at window depth 4
// ============================================================================

`timescale 1ns/1ps

module denc_depth4_tb;

  localparam int BENCH_DEPTH = 4;

  `include "tb/denc_tb_keys.svh"
  `include "tb/denc_tb_env.svh"
  `include "tb/denc_tb_model.svh"
  `include "tb/denc_tb_latency.svh"
  `include "tb/denc_tb_tests.svh"

  denc #(.WINDOW_DEPTH(4)) dut (.*);

endmodule
