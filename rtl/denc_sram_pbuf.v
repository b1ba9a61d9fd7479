// ============================================================================
// denc_sram_pbuf.v  Partition buffer slice, one 128x64 two-port macro
// ============================================================================

module denc_sram_pbuf (
  input  wire        clk,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
