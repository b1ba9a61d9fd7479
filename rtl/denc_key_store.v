// ============================================================================
// denc_key_store.v  Key banks, channel compares, write port
// ============================================================================

module denc_key_store (
  input  wire         clk,
  input  wire         reset,

  input  wire         read,
  input  wire         write,
  input  wire [10:0]  code,
  input  wire [255:0] write_key,

  input  wire [255:0] compare_key,
  output reg  [3:0]   match
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  wire [2047:0] read_data;
  reg  [7:0]    enable;
  integer       b;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1)
      enable[b] = (read | write) & (code[2:0] == b[2:0]);
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      denc_sram_key sram (
        .clk        (clk),
        .enable     (enable[g]),
        .write      (write),
        .address    (code[10:3]),
        .write_data (write_key),
        .read_data  (read_data[256*g +: 256])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Channel compares
  // --------------------------------------------------------------------------

  // Each channel between two facing macros selects and compares its own
  // pair, so only one result bit per channel leaves the macro rows.
  reg [2:0] compare_bank;
  reg       compare_read;

  always @(posedge clk) begin
    if (reset)
      compare_read <= 1'b0;
    else
      compare_read <= read;
  end

  always @(posedge clk) begin
    if (read)
      compare_bank <= code[2:0];
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : channel
      wire [255:0] stored;
      wire         selected;

      assign stored   = compare_bank[0] ? read_data[256*(2*g+1) +: 256] : read_data[256*(2*g) +: 256];
      assign selected = compare_read & (compare_bank[2:1] == g);

      always @(posedge clk) begin
        match[g] <= selected & (stored == compare_key);
      end
    end
  endgenerate

endmodule
