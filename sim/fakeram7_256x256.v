// ============================================================================
// fakeram7_256x256.v  Replace-on-write model of the 256x256 SRAM
// ============================================================================

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];

  // The kit model ORs write data into the word. This one replaces it, and an
  // access with an unknown address or write enable spoils the whole array.
  integer index;
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
