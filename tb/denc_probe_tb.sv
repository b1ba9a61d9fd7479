// ============================================================================
// denc_probe_tb.sv  Testbench with partition buffer write probe
// ============================================================================

`timescale 1ns/1ps

// Used by make bench only. Sign-off runs denc_tb alone, which must not
// reach into the design, and gate-level netlists keep no such hierarchy.
module denc_probe_tb;

  denc_tb bench ();

  // Set after the bench's own initial values at time 0
  initial begin
    #0.1;
    bench.probe_attached = 1;
  end

  // Macro write ports
  always @* begin
    bench.probe_write       = bench.dut.repacker.buffer[0].macro.macro.wen_in;
    bench.probe_slot        = bench.dut.repacker.buffer[0].macro.macro.waddr_in;
    bench.probe_data        = {bench.dut.repacker.buffer[3].macro.macro.wdata_in,
                               bench.dut.repacker.buffer[2].macro.macro.wdata_in,
                               bench.dut.repacker.buffer[1].macro.macro.wdata_in,
                               bench.dut.repacker.buffer[0].macro.macro.wdata_in};
    bench.probe_lanes_agree = {3{bench.dut.repacker.buffer[0].macro.macro.wen_in,
                                 bench.dut.repacker.buffer[0].macro.macro.waddr_in}}
                              === {bench.dut.repacker.buffer[1].macro.macro.wen_in,
                                   bench.dut.repacker.buffer[1].macro.macro.waddr_in,
                                   bench.dut.repacker.buffer[2].macro.macro.wen_in,
                                   bench.dut.repacker.buffer[2].macro.macro.waddr_in,
                                   bench.dut.repacker.buffer[3].macro.macro.wen_in,
                                   bench.dut.repacker.buffer[3].macro.macro.waddr_in};
  end

  // INIT_BUSY, CLEAR_PENDING and CLEAR_BUSY in the core domain, as STATUS
  // shows them two edges later
  always @*
    bench.probe_sweep = bench.dut.resolve.init_busy | bench.dut.resolve.clear_busy | bench.dut.clear_request;

endmodule
