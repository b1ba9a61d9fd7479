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
  output reg  [271:0] dict_data,
  input  wire         dict_taken
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry 0 is the youngest. An insert moves every occupied entry up by one,
  // so the valid bits stay contiguous from entry 0 and the oldest entry is
  // the highest valid one.
  //
  // Entry DEPTH-1 is valid only while no lookup row resolves, because
  // admission reserves an entry for every row that may still insert. It is
  // never compared, and by then its dictionary entry has gone to the output
  // registers, so it keeps only its state.
  localparam COMPARED = DEPTH - 1;
  localparam FULL     = 299;  // key, length, code, tag, way
  localparam SLICE    = 64;

  reg  [DEPTH-1:0]         valid;
  reg  [4*DEPTH-1:0]       age;
  reg  [DEPTH-1:0]         accepted;

  wire [256*COMPARED-1:0]  keys;
  wire [6*COMPARED-1:0]    lengths;
  wire [11*COMPARED-1:0]   codes;
  wire [24*COMPARED-1:0]   tags;
  wire [2*COMPARED-1:0]    ways;
  wire [FULL*(COMPARED-1)-1:0] contents;
  wire [COMPARED-1:0]          shift;

  assign shift = {valid[COMPARED-2:0], 1'b1} & {COMPARED{insert}};

  // Each entry is clocked through gates of at most SLICE flip-flops, so that
  // every gate is placed among its registers and its enable, the late insert
  // decision, is checked at nearly the clock arrival of those registers.
  genvar k;
  genvar s;
  generate
    for (k = 0; k < COMPARED; k = k + 1) begin : entry
      localparam WIDTH  = FULL;
      localparam SLICES = (WIDTH + SLICE - 1) / SLICE;
      localparam PART   = (WIDTH + SLICES - 1) / SLICES;

      wire [WIDTH-1:0] source;
      wire [WIDTH-1:0] content;

      // Layout {way, tag, code, length, key}
      if (k == 0) begin : load
        assign source = {insert_way, row_tag, insert_code, row_length, row_key};
      end else begin : move
        assign source = contents[FULL*(k-1) +: WIDTH];
      end

      for (s = 0; s < SLICES; s = s + 1) begin : slice
        localparam LOW  = s * PART;
        localparam BITS = (WIDTH - LOW < PART) ? WIDTH - LOW : PART;

        wire            slice_clk;
        reg  [BITS-1:0] stored;

        denc_clock_gate gate (
          .clk         (clk),
          .enable      (shift[k]),
          .reset       (reset),
          .test_enable (scan_enable),
          .gated_clk   (slice_clk)
        );

        always @(posedge slice_clk) begin
          stored <= source[LOW +: BITS];
        end

        assign content[LOW +: BITS] = stored;
      end

      assign keys[256*k +: 256] = content[255:0];
      assign lengths[6*k +: 6]  = content[261:256];
      assign codes[11*k +: 11]  = content[272:262];
      assign tags[24*k +: 24]   = content[296:273];
      assign ways[2*k +: 2]     = content[298:297];

      if (k < COMPARED - 1) begin : passed
        assign contents[FULL*k +: FULL] = content;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  // Age is a thermometer code, 0001 in the first cycle after the insert and
  // 1111 from the fourth on. By then every row that read the tag bank before
  // the table write has resolved, so the entry may retire once accepted.
  wire [DEPTH-1:0]   oldest;
  reg  [DEPTH-1:0]   aged;
  wire [DEPTH-1:0]   retiring;
  wire               retire;
  wire               dict_accept;
  wire [DEPTH-1:0]   waiting;
  wire [DEPTH-1:0]   oldest_waiting;
  reg  [DEPTH-1:0]   kept_valid;
  reg  [DEPTH-1:0]   kept_accepted;
  reg  [4*DEPTH-1:0] kept_age;
  integer i;
  integer w;

  assign oldest      = valid & ~{1'b0, valid[DEPTH-1:1]};
  assign retiring    = oldest & accepted & aged;
  assign retire      = |retiring;
  assign dict_accept = dict_valid & dict_ready;

  // The output registers accept in order, so a transfer on the port marks
  // the oldest entry whose dictionary entry is still waiting.
  assign waiting        = valid & ~accepted;
  assign oldest_waiting = waiting & ~{1'b0, waiting[DEPTH-1:1]};

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      aged[i]            = age[4*i+3];
      kept_valid[i]      = valid[i] & ~retiring[i];
      kept_accepted[i]   = accepted[i] | (dict_taken & oldest_waiting[i]);
      kept_age[4*i +: 4] = {age[4*i +: 3], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      valid     <= {DEPTH{1'b0}};
      accepted  <= {DEPTH{1'b0}};
      age       <= {4*DEPTH{1'b0}};
      occupancy <= 4'd0;
    end else begin
      if (insert) begin
        valid    <= {kept_valid[DEPTH-2:0], 1'b1};
        accepted <= {kept_accepted[DEPTH-2:0], 1'b0};
        age      <= {kept_age[4*DEPTH-5:0], 4'b0001};
      end else begin
        valid    <= kept_valid;
        accepted <= kept_accepted;
        age      <= kept_age;
      end
      occupancy <= occupancy + {3'd0, insert} - {3'd0, retire};
    end
  end

  assign empty = ~valid[0];

  // --------------------------------------------------------------------------
  // Early compare
  // --------------------------------------------------------------------------

  // The next row, at KEY_CMP, is compared with the entries a cycle before it
  // resolves, to keep the 256-bit compares out of the decision. The entries
  // that outlive this cycle's retirement are reduced to a hit, its code, an
  // alias and the ways taken in the row's bucket. Until RESOLVE an entry can
  // only move up on an insert, and the one new entry is the row now
  // resolving, so that row is compared with the next row too.
  reg  [COMPARED-1:0] entry_key_equal;
  reg  [COMPARED-1:0] entry_tag_equal;
  reg  [COMPARED-1:0] entry_bucket_equal;
  reg  [COMPARED-1:0] younger_equal;
  reg  [COMPARED-1:0] youngest;
  reg                 entries_hit;
  reg  [10:0]         entries_code;
  reg                 entries_aliased;
  reg  [3:0]          entries_way_valid;
  wire                row_key_equal;
  wire                row_tag_equal;
  wire                row_bucket_equal;
  reg  [3:0]          row_way_valid;

  always @(*) begin
    for (i = 0; i < COMPARED; i = i + 1) begin
      entry_key_equal[i]    = kept_valid[i] & (keys[256*i +: 256] == next_key) & (lengths[6*i +: 6] == next_length);
      entry_tag_equal[i]    = kept_valid[i] & (tags[24*i +: 24] == next_tag) & (lengths[6*i +: 6] == next_length);
      entry_bucket_equal[i] = kept_valid[i] & (tags[24*i +: 10] == next_tag[9:0]);
    end
  end

  // Youngest match
  always @(*) begin
    younger_equal[0] = 1'b0;
    for (i = 1; i < COMPARED; i = i + 1)
      younger_equal[i] = younger_equal[i-1] | entry_key_equal[i-1];
    youngest = entry_key_equal & ~younger_equal;
  end

  always @(*) begin
    entries_hit     = |entry_key_equal;
    entries_aliased = |(entry_tag_equal & ~entry_key_equal);
    entries_code    = 11'd0;
    for (i = 0; i < COMPARED; i = i + 1)
      entries_code = entries_code | (codes[11*i +: 11] & {11{youngest[i]}});
  end

  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      entries_way_valid[w] = 1'b0;
      for (i = 0; i < COMPARED; i = i + 1)
        entries_way_valid[w] = entries_way_valid[w] | (entry_bucket_equal[i] & (ways[2*i +: 2] == w[1:0]));
    end
  end

  assign row_key_equal    = (row_key == next_key) & (row_length == next_length);
  assign row_tag_equal    = (row_tag == next_tag) & (row_length == next_length);
  assign row_bucket_equal = row_tag[9:0] == next_tag[9:0];

  // Way of the resolving row if it inserts
  always @(*) begin
    for (w = 0; w < 4; w = w + 1)
      row_way_valid[w] = row_bucket_equal & (insert_way == w[1:0]);
  end

  reg                 early_hit;
  reg  [10:0]         early_code;
  reg                 early_aliased;
  reg  [3:0]          early_way_valid;
  reg  [COMPARED-1:0] early_bucket_equal;
  reg                 early_row_key_equal;
  reg                 early_row_tag_equal;
  reg  [3:0]          early_row_way_valid;
  reg                 inserted;

  always @(posedge clk) begin
    early_hit           <= entries_hit;
    early_code          <= entries_code;
    early_aliased       <= entries_aliased;
    early_way_valid     <= entries_way_valid;
    early_bucket_equal  <= entry_bucket_equal;
    early_row_key_equal <= row_key_equal;
    early_row_tag_equal <= row_tag_equal;
    early_row_way_valid <= row_way_valid;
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

  // After an insert, entry 0 is the row that was compared as the resolving
  // row, and it is the youngest entry.
  reg                 row_hit;
  reg  [COMPARED-1:0] bucket_equal;

  always @(*) begin
    row_hit   = inserted & early_row_key_equal;
    hit       = early_hit | row_hit;
    hit_code  = row_hit ? codes[10:0] : early_code;
    aliased   = early_aliased | (inserted & early_row_tag_equal & ~early_row_key_equal);
    way_valid = early_way_valid | (early_row_way_valid & {4{inserted}});
  end

  // Ways held by entries of the row's bucket
  always @(*) begin
    if (inserted)
      bucket_equal = {early_bucket_equal[COMPARED-2:0], |early_row_way_valid};
    else
      bucket_equal = early_bucket_equal;
    way_word = 128'd0;
    for (w = 0; w < 4; w = w + 1) begin
      for (i = 0; i < COMPARED; i = i + 1) begin
        if (bucket_equal[i] && ways[2*i +: 2] == w[1:0])
          way_word[32*w +: 32] = way_word[32*w +: 32] | {codes[11*i +: 11], lengths[6*i +: 6], tags[24*i+10 +: 14], 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key write source
  // --------------------------------------------------------------------------

  // The entry inserted two cycles ago supplies the key write. Its key goes
  // into the KEY_RD registers now and reaches the macro in the next cycle.
  // Only one insert can fall between, so that entry is entry 0 or 1.
  localparam WRITERS = 2;

  reg [WRITERS-1:0] second_cycle;

  always @(*) begin
    for (i = 0; i < WRITERS; i = i + 1)
      second_cycle[i] = valid[i] & age[4*i+1] & ~age[4*i+2];
    key_write      = |second_cycle;
    key_write_key  = 256'd0;
    key_write_code = 11'd0;
    for (i = 0; i < WRITERS; i = i + 1) begin
      key_write_key  = key_write_key | (keys[256*i +: 256] & {256{second_cycle[i]}});
      key_write_code = key_write_code | (codes[11*i +: 11] & {11{second_cycle[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Dictionary head
  // --------------------------------------------------------------------------

  // The head marks the oldest entry not yet sent to the output registers.
  // The entries below it are all unsent, so a send passes the head to the
  // next younger entry, and an insert moves it up with its entry. An entry
  // stays valid until the port has accepted it, which keeps WINDOW_DEPTH the
  // number of new keys that can wait on a stalled stream.
  //
  // The head never passes entry DEPTH-3. It stops only while both output
  // registers are full, and their two entries are older and still valid, so
  // an insert, which needs a free top entry, cannot move it further.
  localparam HEADS = DEPTH - 2;

  reg  [HEADS-1:0] head;
  reg  [HEADS-1:0] passed_head;
  reg              head_free;

  always @(*) begin
    if (dict_accept) begin
      passed_head = {1'b0, head[HEADS-1:1]};
      head_free   = head[0];
    end else begin
      passed_head = head;
      head_free   = ~dict_valid;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head       <= {HEADS{1'b0}};
      dict_valid <= 1'b0;
    end else if (insert) begin
      head       <= {passed_head[HEADS-2:0], head_free};
      dict_valid <= 1'b1;
    end else begin
      head       <= passed_head;
      dict_valid <= ~head_free;
    end
  end

  reg [255:0] head_key;
  reg [10:0]  head_code;
  reg [5:0]   head_length;

  always @(*) begin
    head_key    = 256'd0;
    head_code   = 11'd0;
    head_length = 6'd0;
    for (i = 0; i < HEADS; i = i + 1) begin
      head_key    = head_key | (keys[256*i +: 256] & {256{head[i]}});
      head_code   = head_code | (codes[11*i +: 11] & {11{head[i]}});
      head_length = head_length | (lengths[6*i +: 6] & {6{head[i]}});
    end
    dict_data = {head_length[4:0] - 5'd1, head_code, head_key};
  end

endmodule
