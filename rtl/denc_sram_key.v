// ============================================================================
// denc_sram_key.v  Key store bank wrapper, one 256x256 macro
// ============================================================================

module denc_sram_key (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  fakeram7_256x256 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
