// ============================================================================
// denc_tag_table.v  Tag banks, way compare, write port
// ============================================================================

module denc_tag_table (
  input  wire         clk,
  input  wire         reset,

  input  wire         read,
  input  wire [9:0]   read_bucket,

  input  wire         write,
  input  wire [9:0]   write_bucket,
  input  wire [127:0] write_word,
  input  wire         sweep,
  input  wire [7:0]   sweep_address,

  input  wire [13:0]  fingerprint,
  input  wire [5:0]   length,
  output reg          candidate,
  output reg  [10:0]  candidate_code,
  output reg  [127:0] word
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Reads and table writes never share a cycle, since admission is closed
  // in the table-write cycle and during the sweep.
  wire [7:0]   address;
  wire [127:0] data;
  wire [511:0] read_data;
  reg  [3:0]   enable;
  reg  [3:0]   write_enable;
  integer      b;

  assign address = sweep ? sweep_address : write ? write_bucket[9:2] : read_bucket[9:2];
  assign data    = sweep ? 128'd0 : write_word;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      write_enable[b] = sweep | (write & (write_bucket[1:0] == b[1:0]));
      enable[b]       = write_enable[b] | (read & (read_bucket[1:0] == b[1:0]));
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      denc_sram_tag sram (
        .clk        (clk),
        .enable     (enable[g]),
        .write      (write_enable[g]),
        .address    (address),
        .write_data (data),
        .read_data  (read_data[128*g +: 128])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Way compare
  // --------------------------------------------------------------------------

  reg [1:0] compare_bank;
  reg       compare_read;

  always @(posedge clk) begin
    if (reset)
      compare_read <= 1'b0;
    else
      compare_read <= read;
  end

  always @(posedge clk) begin
    if (read)
      compare_bank <= read_bucket[1:0];
  end

  // At most one way can match, because an insert that would give a bucket a
  // second way with the same fingerprint and length is refused as an alias.
  reg [3:0] way_match;
  integer   w;

  always @(*) begin
    word = read_data[128*compare_bank +: 128];
    for (w = 0; w < 4; w = w + 1)
      way_match[w] = compare_read & word[32*w] & (word[32*w+1 +: 14] == fingerprint) & (word[32*w+15 +: 6] == length);
    candidate      = |way_match;
    candidate_code = 11'd0;
    for (w = 0; w < 4; w = w + 1)
      candidate_code = candidate_code | (word[32*w+21 +: 11] & {11{way_match[w]}});
  end

endmodule
