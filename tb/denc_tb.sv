// ============================================================================
// denc_tb.sv  DENC top-level testbench
// ============================================================================

`timescale 1ns/1ps

module denc_tb;

  // PARAMS may read any legal depth
  localparam int BENCH_DEPTH = 0;

  `include "tb/denc_tb_keys.svh"
  `include "tb/denc_tb_env.svh"
  `include "tb/denc_tb_model.svh"
  `include "tb/denc_tb_latency.svh"
  `include "tb/denc_tb_tests.svh"

  denc dut (.*);

endmodule
