// ============================================================================
// denc_window.v  In-flight window of new keys, dictionary head
// ============================================================================

module denc_window #(
  parameter DEPTH = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_enable,

  input  wire [255:0] next_key,
  input  wire [5:0]   next_length,
  input  wire [23:0]  next_tag,
  input  wire [255:0] row_key,
  input  wire [5:0]   row_length,
  input  wire [23:0]  row_tag,
  output reg          hit,
  output reg  [10:0]  hit_code,
  output reg          aliased,
  output reg  [3:0]   way_valid,
  output reg  [127:0] way_word,

  input  wire         insert,
  input  wire [10:0]  insert_code,
  input  wire [1:0]   insert_way,

  output reg  [3:0]   occupancy,
  output wire         empty,

  output reg          key_write,
  output reg  [255:0] key_write_key,
  output reg  [10:0]  key_write_code,

  output reg          dict_valid,
  input  wire         dict_ready,
  output reg  [271:0] dict_data
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry 0 is the youngest. An insert moves every occupied entry up by one,
  // so the valid bits stay contiguous from entry 0 and the oldest entry is
  // the highest valid one.
  reg  [DEPTH-1:0]     valid;
  reg  [4*DEPTH-1:0]   age;
  reg  [DEPTH-1:0]     sent;
  reg  [DEPTH-1:0]     accepted;

  wire [256*DEPTH-1:0] keys;
  wire [6*DEPTH-1:0]   lengths;
  wire [11*DEPTH-1:0]  codes;
  wire [24*DEPTH-1:0]  tags;
  wire [2*DEPTH-1:0]   ways;
  wire [DEPTH-1:0]     shift;

  assign shift = {valid[DEPTH-2:0], 1'b1} & {DEPTH{insert}};

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : entry
      wire        entry_clk;
      reg [255:0] key;
      reg [5:0]   length;
      reg [10:0]  code;
      reg [23:0]  tag;
      reg [1:0]   way;

      denc_clock_gate gate (
        .clk         (clk),
        .enable      (shift[k]),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      if (k == 0) begin : load
        always @(posedge entry_clk) begin
          key    <= row_key;
          length <= row_length;
          code   <= insert_code;
          tag    <= row_tag;
          way    <= insert_way;
        end
      end else begin : move
        always @(posedge entry_clk) begin
          key    <= keys[256*(k-1) +: 256];
          length <= lengths[6*(k-1) +: 6];
          code   <= codes[11*(k-1) +: 11];
          tag    <= tags[24*(k-1) +: 24];
          way    <= ways[2*(k-1) +: 2];
        end
      end

      assign keys[256*k +: 256] = key;
      assign lengths[6*k +: 6]  = length;
      assign codes[11*k +: 11]  = code;
      assign tags[24*k +: 24]   = tag;
      assign ways[2*k +: 2]     = way;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Early compare
  // --------------------------------------------------------------------------

  // The next row, at KEY_CMP, is compared with the entries a cycle before it
  // resolves, to keep the 256-bit compares out of the decision. Until then an
  // entry can only move up on an insert or retire, and the one new entry is
  // the row now resolving, so that row is compared with the next row too.
  reg  [DEPTH-1:0] next_key_equal;
  reg  [DEPTH-1:0] next_tag_equal;
  reg  [DEPTH-1:0] next_bucket_equal;
  wire             row_key_equal;
  wire             row_tag_equal;
  wire             row_bucket_equal;
  integer i;
  integer w;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      next_key_equal[i]    = (keys[256*i +: 256] == next_key) & (lengths[6*i +: 6] == next_length);
      next_tag_equal[i]    = (tags[24*i +: 24] == next_tag) & (lengths[6*i +: 6] == next_length);
      next_bucket_equal[i] = tags[24*i +: 10] == next_tag[9:0];
    end
  end

  assign row_key_equal    = (row_key == next_key) & (row_length == next_length);
  assign row_tag_equal    = (row_tag == next_tag) & (row_length == next_length);
  assign row_bucket_equal = row_tag[9:0] == next_tag[9:0];

  // Bit 0 stands for the entry that an insert now would add, bits DEPTH:1
  // for the present entries. The valid bits are applied a cycle later, after
  // any retirement.
  reg [DEPTH:0] early_key_equal;
  reg [DEPTH:0] early_tag_equal;
  reg [DEPTH:0] early_bucket_equal;
  reg           inserted;

  always @(posedge clk) begin
    early_key_equal    <= {next_key_equal, row_key_equal};
    early_tag_equal    <= {next_tag_equal, row_tag_equal};
    early_bucket_equal <= {next_bucket_equal, row_bucket_equal};
  end

  always @(posedge clk) begin
    if (reset)
      inserted <= 1'b0;
    else
      inserted <= insert;
  end

  // --------------------------------------------------------------------------
  // Row match
  // --------------------------------------------------------------------------

  reg [DEPTH-1:0] key_equal;
  reg [DEPTH-1:0] tag_equal;
  reg [DEPTH-1:0] bucket_equal;
  reg [DEPTH-1:0] younger_equal;
  reg [DEPTH-1:0] youngest;

  // Entry alignment
  always @(*) begin
    if (inserted) begin
      key_equal    = valid & early_key_equal[DEPTH-1:0];
      tag_equal    = valid & early_tag_equal[DEPTH-1:0];
      bucket_equal = valid & early_bucket_equal[DEPTH-1:0];
    end else begin
      key_equal    = valid & early_key_equal[DEPTH:1];
      tag_equal    = valid & early_tag_equal[DEPTH:1];
      bucket_equal = valid & early_bucket_equal[DEPTH:1];
    end
  end

  // Youngest match
  always @(*) begin
    younger_equal[0] = 1'b0;
    for (i = 1; i < DEPTH; i = i + 1)
      younger_equal[i] = younger_equal[i-1] | key_equal[i-1];
    youngest = key_equal & ~younger_equal;
  end

  always @(*) begin
    hit      = |key_equal;
    hit_code = 11'd0;
    for (i = 0; i < DEPTH; i = i + 1)
      hit_code = hit_code | (codes[11*i +: 11] & {11{youngest[i]}});
    aliased    = |(tag_equal & ~key_equal);
  end

  // Ways held by entries of the row's bucket
  always @(*) begin
    way_valid = 4'd0;
    way_word  = 128'd0;
    for (w = 0; w < 4; w = w + 1) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (bucket_equal[i] && ways[2*i +: 2] == w[1:0]) begin
          way_valid[w]         = 1'b1;
          way_word[32*w +: 32] = way_word[32*w +: 32] | {codes[11*i +: 11], lengths[6*i +: 6], tags[24*i+10 +: 14], 1'b1};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key write source
  // --------------------------------------------------------------------------

  // The entry inserted two cycles ago supplies the key write. Its key goes
  // into the KEY_RD registers now and reaches the macro in the next cycle.
  reg [DEPTH-1:0] second_cycle;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1)
      second_cycle[i] = valid[i] & age[4*i+1] & ~age[4*i+2];
    key_write      = |second_cycle;
    key_write_key  = 256'd0;
    key_write_code = 11'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      key_write_key  = key_write_key | (keys[256*i +: 256] & {256{second_cycle[i]}});
      key_write_code = key_write_code | (codes[11*i +: 11] & {11{second_cycle[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Dictionary head
  // --------------------------------------------------------------------------

  wire [DEPTH-1:0] pending;
  wire [DEPTH-1:0] next_send;
  wire             dict_load;
  wire             dict_accept;

  assign pending     = valid & ~sent;
  assign next_send   = pending & ~{1'b0, pending[DEPTH-1:1]};
  assign dict_load   = (~dict_valid | dict_ready) & (|pending);
  assign dict_accept = dict_valid & dict_ready;

  reg [255:0] send_key;
  reg [10:0]  send_code;
  reg [5:0]   send_length;
  reg [4:0]   send_length_less;

  always @(*) begin
    send_key    = 256'd0;
    send_code   = 11'd0;
    send_length = 6'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      send_key    = send_key | (keys[256*i +: 256] & {256{next_send[i]}});
      send_code   = send_code | (codes[11*i +: 11] & {11{next_send[i]}});
      send_length = send_length | (lengths[6*i +: 6] & {6{next_send[i]}});
    end
    send_length_less = send_length[4:0] - 5'd1;
  end

  wire dict_clk;

  denc_clock_gate dict_gate (
    .clk         (clk),
    .enable      (dict_load),
    .reset       (reset),
    .test_enable (scan_enable),
    .gated_clk   (dict_clk)
  );

  always @(posedge dict_clk) begin
    dict_data <= {send_length_less, send_code, send_key};
  end

  always @(posedge clk) begin
    if (reset)
      dict_valid <= 1'b0;
    else if (dict_load)
      dict_valid <= 1'b1;
    else if (dict_ready)
      dict_valid <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  // Age is a thermometer code, 0001 in the first cycle after the insert and
  // 1111 from the fourth on. By then every row that read the tag bank before
  // the table write has resolved, so the entry may retire once accepted.
  wire [DEPTH-1:0]  oldest;
  reg  [DEPTH-1:0]  aged;
  wire [DEPTH-1:0]  retiring;
  wire              retire;
  reg  [DEPTH-1:0]  kept_valid;
  reg  [DEPTH-1:0]  kept_sent;
  reg  [DEPTH-1:0]  kept_accepted;
  reg  [4*DEPTH-1:0] kept_age;

  assign oldest   = valid & ~{1'b0, valid[DEPTH-1:1]};
  assign retiring = oldest & accepted & aged;
  assign retire   = |retiring;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      aged[i]            = age[4*i+3];
      kept_valid[i]      = valid[i] & ~retiring[i];
      kept_sent[i]       = sent[i] | (dict_load & next_send[i]);
      kept_accepted[i]   = accepted[i] | (dict_accept & sent[i]);
      kept_age[4*i +: 4] = {age[4*i +: 3], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      valid     <= {DEPTH{1'b0}};
      sent      <= {DEPTH{1'b0}};
      accepted  <= {DEPTH{1'b0}};
      age       <= {4*DEPTH{1'b0}};
      occupancy <= 4'd0;
    end else begin
      if (insert) begin
        valid    <= {kept_valid[DEPTH-2:0], 1'b1};
        sent     <= {kept_sent[DEPTH-2:0], 1'b0};
        accepted <= {kept_accepted[DEPTH-2:0], 1'b0};
        age      <= {kept_age[4*DEPTH-5:0], 4'b0001};
      end else begin
        valid    <= kept_valid;
        sent     <= kept_sent;
        accepted <= kept_accepted;
        age      <= kept_age;
      end
      occupancy <= occupancy + {3'd0, insert} - {3'd0, retire};
    end
  end

  assign empty = ~valid[0];

endmodule
