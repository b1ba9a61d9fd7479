// ============================================================================
// fakeregfile_128x64.v  Two-port model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:127];

  // The kit ships a one-port model under this name. Writes replace the
  // masked bits, and a read of the word written on the same edge is unknown.
  integer index;
  always @(posedge wclk) begin
    if (wen_in) begin
      if (^waddr_in === 1'bx) begin
        for (index = 0; index < 128; index = index + 1)
          mem[index] <= {64{1'bx}};
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
