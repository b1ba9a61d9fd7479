// ============================================================================
// denc_line_buffer.v  Record queue and line output registers
// ============================================================================

module denc_line_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         reserve,
  input  wire         reserve_full,
  input  wire [3:0]   reserve_dest,
  input  wire         mark,
  input  wire         mark_previous,
  input  wire         mark_last,
  input  wire [2:0]   mark_user,
  input  wire         land,
  input  wire [255:0] land_data,
  output wire         can_half,
  output wire         can_full,
  output wire         line_valid,
  input  wire         line_ready,
  output wire [511:0] line_data,
  output wire [63:0]  line_keep,
  output wire [3:0]   line_dest,
  output wire [2:0]   line_user,
  output wire         line_last
);

  // A record holds its entry for four cycles, from the decision until the
  // output register takes its line, so four entries carry one record a
  // cycle. The fifth lets a full line follow a run of half lines at once.
  localparam ENTRIES = 5;

  function [4:0] rotate_one;
    input [4:0] pointer;
    begin
      rotate_one = {pointer[3:0], pointer[4]};
    end
  endfunction

  function [4:0] rotate_two;
    input [4:0] pointer;
    begin
      rotate_two = {pointer[2:0], pointer[4:3]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  reg  [4:0]             reserve_pointer;
  reg  [4:0]             previous_pointer;
  reg  [4:0]             land_pointer;
  reg  [4:0]             head_pointer;
  reg  [2:0]             reserved;
  reg  [4:0]             landed;
  reg                    out_valid;

  reg  [4:0]             entry_full;
  reg  [4:0]             entry_last;
  reg  [14:0]            entry_user;
  reg  [19:0]            entry_dest;
  wire [ENTRIES*256-1:0] entry_data;

  wire [4:0] head_next     = rotate_one(head_pointer);
  wire       head_full     = |(head_pointer & entry_full);
  wire       head_landed   = |(head_pointer & landed);
  wire       next_landed   = |(head_next & landed);
  wire       head_complete = head_landed & (~head_full | next_landed);
  wire       load          = head_complete & (~out_valid | line_ready);

  wire [2:0] release_count = load ? (head_full ? 3'd2 : 3'd1) : 3'd0;
  wire [2:0] after_release = reserved - release_count;
  wire [2:0] after_one     = after_release + 3'd1;
  wire [2:0] after_two     = after_release + 3'd2;
  wire [4:0] mark_pointer  = mark_previous ? previous_pointer : reserve_pointer;
  wire [4:0] land_mark     = land ? land_pointer : 5'd0;
  wire [4:0] release_mark  = load ? (head_pointer | (head_full ? head_next : 5'd0)) : 5'd0;

  // Next-cycle state, for the registered credits
  wire [4:0] head_after          = load ? (head_full ? rotate_two(head_pointer) : head_next) : head_pointer;
  wire [4:0] landed_after        = (landed | land_mark) & ~release_mark;
  wire       head_full_after     = |(head_after & entry_full);
  wire       head_landed_after   = |(head_after & landed_after);
  wire       next_landed_after   = |(rotate_one(head_after) & landed_after);
  wire       head_complete_after = head_landed_after & (~head_full_after | next_landed_after);
  wire       out_valid_after     = load | (out_valid & ~line_ready);
  wire [2:0] reserved_after      = ~reserve ? after_release : (reserve_full ? after_two : after_one);

  // A complete head line behind an empty output register is sure to move
  // out at the next edge, so its entries can already be offered. Each
  // reservation case is worked out before the late reserve selects one.
  wire       leaving_after       = head_complete_after & ~out_valid_after;
  wire [2:0] half_room;
  wire [2:0] full_room;

  assign half_room[0] = ~(after_release[2] & after_release[0]) | leaving_after;
  assign half_room[1] = ~(after_one[2] & after_one[0]) | leaving_after;
  assign half_room[2] = ~(after_two[2] & after_two[0]) | leaving_after;
  assign full_room[0] = ~after_release[2] | (leaving_after & (~after_release[0] | head_full_after));
  assign full_room[1] = ~after_one[2] | (leaving_after & (~after_one[0] | head_full_after));
  assign full_room[2] = ~after_two[2] | (leaving_after & (~after_two[0] | head_full_after));

  wire       can_half_after      = ~reserve ? half_room[0] : (reserve_full ? half_room[2] : half_room[1]);
  wire       can_full_after      = ~reserve ? full_room[0] : (reserve_full ? full_room[2] : full_room[1]);

  reg        can_half_q;
  reg        can_full_q;

  always @(posedge clk) begin
    if (reset) begin
      can_half_q <= 1'b1;
      can_full_q <= 1'b1;
    end else begin
      can_half_q <= can_half_after;
      can_full_q <= can_full_after;
    end
  end

  assign can_half = can_half_q;
  assign can_full = can_full_q;

  always @(posedge clk) begin
    if (reset) begin
      reserve_pointer  <= 5'd1;
      previous_pointer <= 5'd1;
      land_pointer     <= 5'd1;
      head_pointer     <= 5'd1;
      reserved         <= 3'd0;
      landed           <= 5'd0;
    end else begin
      if (reserve)
        reserve_pointer <= reserve_full ? rotate_two(reserve_pointer) : rotate_one(reserve_pointer);
      if (reserve)
        previous_pointer <= reserve_pointer;
      if (land)
        land_pointer <= rotate_one(land_pointer);
      head_pointer <= head_after;
      reserved     <= reserved_after;
      landed       <= landed_after;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : record
      reg  [255:0] data;
      wire         data_clock;

      // Line fields go with the first record of each line. A full line is
      // marked one cycle after its reservation.
      always @(posedge clk) begin
        if (reserve & reserve_pointer[entry]) begin
          entry_full[entry] <= reserve_full;
          entry_dest[4*entry +: 4] <= reserve_dest;
        end
      end

      always @(posedge clk) begin
        if (mark & mark_pointer[entry]) begin
          entry_last[entry] <= mark_last;
          entry_user[3*entry +: 3] <= mark_user;
        end
      end

      // Read data lands straight from the macros
      denc_clock_gate gate (
        .clk         (clk),
        .enable      (land_mark[entry]),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (data_clock)
      );

      always @(posedge data_clock)
        data <= land_data;

      assign entry_data[256*entry +: 256] = data;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Line output registers
  // --------------------------------------------------------------------------

  reg  [255:0] head_data;
  reg  [255:0] next_data;
  reg  [2:0]   head_user;
  reg  [3:0]   head_dest;
  reg          head_last;
  integer      entry_index;

  always @(*) begin
    head_data = 256'd0;
    next_data = 256'd0;
    head_user = 3'd0;
    head_dest = 4'd0;
    head_last = 1'b0;
    for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
      head_data = head_data | (entry_data[256*entry_index +: 256] & {256{head_pointer[entry_index]}});
      next_data = next_data | (entry_data[256*entry_index +: 256] & {256{head_next[entry_index]}});
      head_user = head_user | (entry_user[3*entry_index +: 3] & {3{head_pointer[entry_index]}});
      head_dest = head_dest | (entry_dest[4*entry_index +: 4] & {4{head_pointer[entry_index]}});
      head_last = head_last | (entry_last[entry_index] & head_pointer[entry_index]);
    end
  end

  reg  [255:0] out_low;
  reg  [255:0] out_high;
  reg          out_full;
  reg          out_last;
  reg  [2:0]   out_user;
  reg  [3:0]   out_dest;
  wire         out_low_clock;
  wire         out_high_clock;

  // One gate for each half line
  denc_clock_gate out_low_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (reset),
    .test_enable (scan_enable),
    .gated_clk   (out_low_clock)
  );

  denc_clock_gate out_high_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (reset),
    .test_enable (scan_enable),
    .gated_clk   (out_high_clock)
  );

  always @(posedge out_low_clock) begin
    out_low <= head_data;
    if (reset) begin
      out_full <= 1'b0;
      out_last <= 1'b0;
      out_user <= 3'd0;
      out_dest <= 4'd0;
    end else begin
      out_full <= head_full;
      out_last <= head_last;
      out_user <= head_user;
      out_dest <= head_dest;
    end
  end

  // A half line carries zeros in its upper record
  always @(posedge out_high_clock)
    out_high <= next_data & {256{head_full}};

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= load | (out_valid & ~line_ready);
  end

  assign line_valid = out_valid;
  assign line_data  = {out_high, out_low};
  assign line_keep  = {{32{out_full}}, {32{1'b1}}};
  assign line_dest  = out_dest;
  assign line_user  = out_user;
  assign line_last  = out_last;

endmodule
