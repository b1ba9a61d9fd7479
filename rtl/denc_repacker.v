// ============================================================================
// denc_repacker.v  Partition buffer pool, flush arbitration, line output
// ============================================================================

module denc_repacker (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         admit,
  input  wire         admit_last,
  output wire         slot_credit,
  output wire         page_credit,
  input  wire         record_valid,
  input  wire [3:0]   record_partition,
  input  wire [255:0] record_data,
  input  wire         record_last,
  input  wire [2:0]   record_page_flags,
  output wire         line_valid,
  input  wire         line_ready,
  output wire [511:0] line_data,
  output wire [63:0]  line_keep,
  output wire [3:0]   line_dest,
  output wire [2:0]   line_user,
  output wire         line_last
);

  localparam SLOTS        = 128;
  localparam PARTITIONS   = 16;
  localparam PAGE_ENTRIES = 31;
  localparam PAGE_BITS    = $clog2(PAGE_ENTRIES + 1);
  localparam LINK_BITS    = 7 + PAGE_BITS;

  // The pool holds every queued page and the open page, so page numbers need
  // PAGE_ENTRIES + 1 values, as does the count of free queue entries. A depth
  // one below a power of two uses every page number.

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Two or more bits set
  function at_least_two;
    input [15:0] bits;
    reg   [7:0]  any_a;
    reg   [7:0]  two_a;
    reg   [3:0]  any_b;
    reg   [3:0]  two_b;
    reg   [1:0]  any_c;
    reg   [1:0]  two_c;
    integer      k;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        any_a[k] = bits[2*k] | bits[2*k+1];
        two_a[k] = bits[2*k] & bits[2*k+1];
      end
      for (k = 0; k < 4; k = k + 1) begin
        any_b[k] = any_a[2*k] | any_a[2*k+1];
        two_b[k] = two_a[2*k] | two_a[2*k+1] | (any_a[2*k] & any_a[2*k+1]);
      end
      for (k = 0; k < 2; k = k + 1) begin
        any_c[k] = any_b[2*k] | any_b[2*k+1];
        two_c[k] = two_b[2*k] | two_b[2*k+1] | (any_b[2*k] & any_b[2*k+1]);
      end
      at_least_two = two_c[0] | two_c[1] | (any_c[0] & any_c[1]);
    end
  endfunction

  // Lowest set bit, one-hot
  function [15:0] first_set;
    input [15:0] bits;
    reg   [3:0]  group_any;
    integer      k;
    begin
      for (k = 0; k < 4; k = k + 1)
        group_any[k] = |bits[4*k +: 4];
      for (k = 0; k < 16; k = k + 1)
        first_set[k] = bits[k] & ~|(bits[4*(k/4) +: 4] & ((4'd1 << (k%4)) - 4'd1)) & ~|(group_any & ((4'd1 << (k/4)) - 4'd1));
    end
  endfunction

  // Lowest set bit of 128 as a tree of seven mux levels
  function [6:0] lowest_free;
    input [127:0] bits;
    reg   [127:0] any;
    reg   [895:0] index;
    integer       level;
    integer       node;
    begin
      any   = bits;
      index = 896'd0;
      for (level = 0; level < 7; level = level + 1) begin
        for (node = 0; node < 64; node = node + 1) begin
          if (node < (64 >> level)) begin
            index[7*node +: 7] = any[2*node] ? index[14*node +: 7] : (index[14*node+7 +: 7] | (7'd1 << level));
            any[node]          = any[2*node] | any[2*node+1];
          end
        end
      end
      lowest_free = index[6:0];
    end
  endfunction

  // Positions above a one-hot bit
  function [15:0] above;
    input [15:0] bits;
    integer      k;
    begin
      for (k = 0; k < 16; k = k + 1)
        above[k] = |(bits & ((16'd1 << k) - 16'd1));
    end
  endfunction

  // One-hot slot select
  function [6:0] select_slot;
    input [15:0]  select;
    input [111:0] slots;
    integer       k;
    begin
      select_slot = 7'd0;
      for (k = 0; k < 16; k = k + 1)
        select_slot = select_slot | (slots[7*k +: 7] & {7{select[k]}});
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shared nets
  // --------------------------------------------------------------------------

  reg          read_valid;
  reg  [6:0]   read_slot;
  wire [255:0] read_data;
  reg          land_valid;
  wire         page_retire;

  reg          write_valid;
  reg  [6:0]   write_slot;
  reg  [3:0]   write_partition;
  reg          write_last;
  reg  [2:0]   write_flags;
  reg  [255:0] write_data;

  reg  [PAGE_BITS-1:0] in_page;
  reg  [PAGE_BITS-1:0] out_page;
  reg                  page_open;
  wire [PAGE_BITS-1:0] out_page_next;
  wire                 in_next_match;

  reg                  fix_valid;
  reg  [15:0]          fix_partition;
  reg  [6:0]           fix_address;
  wire [LINK_BITS-1:0] link_read;
  wire [15:0]          fix_select;
  wire                 link_on_page;
  wire                 link_on_next;
  wire                 link_match;

  wire [15:0]  pop_select;

  wire [15:0]  count_any;
  wire [15:0]  count_two;
  wire [15:0]  count_four;
  wire [111:0] head_slots;
  wire [111:0] third_slots;
  wire [111:0] tail_slots;
  wire [15:0]  head_match;
  wire [15:0]  second_match;

  // --------------------------------------------------------------------------
  // Admission credits
  // --------------------------------------------------------------------------

  reg  [7:0]           slots_unreserved;
  reg                  slot_credit_q;
  reg  [PAGE_BITS-1:0] pages_behind;
  reg                  page_admitted;
  reg                  page_retired;
  reg                  page_credit_q;

  wire                 page_admit         = admit & admit_last;
  wire                 slots_at_least_one = |slots_unreserved;
  wire                 slots_at_least_two = |slots_unreserved[7:1];

  // The page count runs one cycle behind, since retirement is decided late
  // in the cycle. The credit adds back the last cycle's step.
  wire [PAGE_BITS-1:0] pages_step         = {{(PAGE_BITS-1){1'b0}}, page_retired} - {{(PAGE_BITS-1){1'b0}}, page_admitted};
  wire [PAGE_BITS-1:0] pages_unreserved   = pages_behind + pages_step;
  wire                 pages_at_least_one = |pages_unreserved;
  wire                 pages_at_least_two = |pages_unreserved[PAGE_BITS-1:1];

  // The credit flops look one cycle ahead, so the reservation made by this
  // cycle's admit is already counted when the next row asks.
  wire       slot_credit_next = read_valid | (admit ? slots_at_least_two : slots_at_least_one);
  wire       page_credit_next = page_retire | (page_admit ? pages_at_least_two : pages_at_least_one);

  wire [7:0] slots_more = slots_unreserved + 8'd1;
  wire [7:0] slots_less = slots_unreserved - 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      slots_unreserved <= SLOTS[7:0];
      slot_credit_q    <= 1'b1;
      pages_behind     <= PAGE_ENTRIES[PAGE_BITS-1:0];
      page_admitted    <= 1'b0;
      page_retired     <= 1'b0;
      page_credit_q    <= 1'b1;
    end else begin
      if (admit & ~read_valid)
        slots_unreserved <= slots_less;
      else if (read_valid & ~admit)
        slots_unreserved <= slots_more;
      pages_behind  <= pages_unreserved;
      page_admitted <= page_admit;
      page_retired  <= page_retire;
      slot_credit_q <= slot_credit_next;
      page_credit_q <= page_credit_next;
    end
  end

  assign slot_credit = slot_credit_q;
  assign page_credit = page_credit_q;

  // --------------------------------------------------------------------------
  // Slot allocation at RECORD
  // --------------------------------------------------------------------------

  reg  [127:0] slot_free;
  wire [6:0]   slot_pick_index = lowest_free(slot_free);
  wire [127:0] slot_taken;
  wire [127:0] slot_released;

  assign slot_taken    = record_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << slot_pick_index) : {SLOTS{1'b0}};
  assign slot_released = read_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << read_slot) : {SLOTS{1'b0}};

  always @(posedge clk) begin
    if (reset)
      slot_free <= {SLOTS{1'b1}};
    else
      slot_free <= (slot_free & ~slot_taken) | slot_released;
  end

  // Write registers
  wire write_clock;

  denc_clock_gate write_gate (
    .clk         (clk),
    .enable      (record_valid),
    .reset       (reset),
    .test_enable (scan_enable),
    .gated_clk   (write_clock)
  );

  always @(posedge write_clock) begin
    write_slot      <= slot_pick_index;
    write_partition <= record_partition;
    write_last      <= record_last;
    write_flags     <= record_page_flags;
    write_data      <= record_data;
  end

  always @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= record_valid;
  end

  // --------------------------------------------------------------------------
  // Partition buffer
  // --------------------------------------------------------------------------

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : buffer
      denc_sram_pbuf macro (
        .clk           (clk),
        .read          (read_valid),
        .read_address  (read_slot),
        .read_data     (read_data[64*lane +: 64]),
        .write         (write_valid),
        .write_address (write_slot),
        .write_data    (write_data[64*lane +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Slot links
  // --------------------------------------------------------------------------

  // Each entry holds the successor of a slot in its partition list and the
  // successor's page number. An empty list has a stale tail, which may be
  // another list's slot by now, so its entry is left alone.
  wire                       link_write  = write_valid & count_any[write_partition];
  wire [6:0]                 link_target = tail_slots[7*write_partition +: 7];
  wire [LINK_BITS-1:0]       link_value  = {in_page, write_slot};
  wire [SLOTS*LINK_BITS-1:0] link_table;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : link
      reg  [LINK_BITS-1:0] entry;
      wire                 entry_clock;

      denc_clock_gate gate (
        .clk         (clk),
        .enable      (link_write & (link_target == slot)),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= link_value;

      assign link_table[LINK_BITS*slot +: LINK_BITS] = entry;
    end
  endgenerate

  assign link_read = link_table[LINK_BITS*fix_address +: LINK_BITS];

  // Page match of the refill, worked out once for every list
  assign link_on_page = (link_read[LINK_BITS-1:7] == out_page);
  assign link_on_next = (link_read[LINK_BITS-1:7] == out_page_next);
  assign link_match   = page_retire ? link_on_next : link_on_page;

  // --------------------------------------------------------------------------
  // Partition lists
  // --------------------------------------------------------------------------

  // A list caches its first three slots and their pages. A pop shifts the
  // cache, and the third entry of the popped list is refilled from the link
  // table in the next cycle (fix), so no link read sits behind arbitration.
  genvar part;
  generate
    for (part = 0; part < PARTITIONS; part = part + 1) begin : list
      reg  [7:0]           count;
      reg  [4:1]           level;
      reg  [6:0]           slot0;
      reg  [6:0]           slot1;
      reg  [6:0]           slot2;
      reg  [6:0]           tail;
      reg  [PAGE_BITS-1:0] page0;
      reg  [PAGE_BITS-1:0] page1;
      reg  [PAGE_BITS-1:0] page2;

      wire       popped   = pop_select[part];
      wire       appended = write_valid & (write_partition == part);
      wire       fixed    = fix_select[part];
      wire       grow     = appended & ~popped;
      wire       shrink   = popped & ~appended;

      // level[k] is count >= k, kept as flops so that arbitration starts
      // from registers. The full count runs one cycle behind and is only
      // needed to refill level[4].
      reg        grew;
      reg        shrank;
      wire       was_over_five = |count[7:3] | (count[2] & count[1]);
      wire       was_five      = (count == 8'd5);
      wire       was_four      = (count == 8'd4);
      wire       at_least_five = was_over_five | (was_five & ~shrank) | (was_four & grew);
      wire [5:0] level_all     = {at_least_five, level, 1'b1};

      wire       was_empty   = ~level[1];
      wire       was_one     = level[1] & ~level[2];
      wire       was_two     = level[2] & ~level[3];
      wire       was_three   = level[3] & ~level[4];
      wire       into_third  = appended & (popped ? was_three : was_two);

      wire [6:0]           slot2_now = fixed ? link_read[6:0] : slot2;
      wire [PAGE_BITS-1:0] page2_now = fixed ? link_read[LINK_BITS-1:7] : page2;

      // Page matches against the output page, for both of its next values
      reg        head_on_page;
      reg        second_on_page;
      wire       head_on_next   = (page0 == out_page_next);
      wire       second_on_next = (page1 == out_page_next);
      wire       third_on_page  = (page2 == out_page);
      wire       third_on_next  = (page2 == out_page_next);
      wire       new_on_page    = page_retire ? in_next_match : page_open;
      wire       third_up       = popped & fixed & ~(appended & was_two);
      wire       head_if_pop    = (appended & was_one) ? new_on_page : (page_retire ? second_on_next : second_on_page);
      wire       head_if_stay   = (appended & was_empty) ? new_on_page : (page_retire ? head_on_next : head_on_page);
      wire       second_if_pop  = (appended & was_two) ? new_on_page : (page_retire ? third_on_next : third_on_page);
      wire       second_if_stay = (appended & was_one) ? new_on_page : (page_retire ? second_on_next : second_on_page);
      wire       second_held    = popped ? second_if_pop : second_if_stay;

      // A refilled third slot that moves up takes the shared link compare in
      // the last select, because that compare arrives behind the link read.
      always @(posedge clk) begin
        head_on_page   <= popped ? head_if_pop : head_if_stay;
        second_on_page <= third_up ? link_match : second_held;
      end

      wire       head_clock;
      wire       second_clock;
      wire       third_clock;
      wire       tail_clock;
      wire       level_clock;
      wire       count_clock;

      // One gate for each field, so that no field needs a hold path
      denc_clock_gate head_gate (
        .clk         (clk),
        .enable      (popped | (appended & was_empty)),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (head_clock)
      );

      denc_clock_gate second_gate (
        .clk         (clk),
        .enable      (popped | (appended & was_one)),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (second_clock)
      );

      denc_clock_gate third_gate (
        .clk         (clk),
        .enable      (into_third | fixed),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (third_clock)
      );

      denc_clock_gate tail_gate (
        .clk         (clk),
        .enable      (appended),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (tail_clock)
      );

      denc_clock_gate level_gate (
        .clk         (clk),
        .enable      (grow | shrink),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (level_clock)
      );

      denc_clock_gate count_gate (
        .clk         (clk),
        .enable      (grew | shrank),
        .reset       (reset),
        .test_enable (scan_enable),
        .gated_clk   (count_clock)
      );

      // Count
      always @(posedge clk) begin
        if (reset) begin
          grew   <= 1'b0;
          shrank <= 1'b0;
        end else begin
          grew   <= grow;
          shrank <= shrink;
        end
      end

      always @(posedge level_clock) begin
        if (reset)
          level <= 4'd0;
        else if (grow)
          level <= level_all[3:0];
        else
          level <= level_all[5:2];
      end

      always @(posedge count_clock) begin
        if (reset)
          count <= 8'd0;
        else if (grew)
          count <= count + 8'd1;
        else
          count <= count - 8'd1;
      end

      // Head, from an append that lands first or shifted by a pop
      always @(posedge head_clock) begin
        if (~popped | (appended & was_one)) begin
          slot0 <= write_slot;
          page0 <= in_page;
        end else begin
          slot0 <= slot1;
          page0 <= page1;
        end
      end

      // Second, likewise
      always @(posedge second_clock) begin
        if (~popped | (appended & was_two)) begin
          slot1 <= write_slot;
          page1 <= in_page;
        end else begin
          slot1 <= slot2_now;
          page1 <= page2_now;
        end
      end

      // Third, from an append or refilled from the link table
      always @(posedge third_clock) begin
        if (into_third) begin
          slot2 <= write_slot;
          page2 <= in_page;
        end else begin
          slot2 <= link_read[6:0];
          page2 <= link_read[LINK_BITS-1:7];
        end
      end

      // Tail
      always @(posedge tail_clock)
        tail <= write_slot;

      assign count_any[part]          = level[1];
      assign count_two[part]          = level[2];
      assign count_four[part]         = level[4];
      assign head_slots[7*part +: 7]  = slot0;
      assign third_slots[7*part +: 7] = slot2;
      assign tail_slots[7*part +: 7]  = tail;
      assign head_match[part]         = head_on_page;
      assign second_match[part]       = second_on_page;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pages
  // --------------------------------------------------------------------------

  // Flags by page number
  reg  [2:0]           page_flags [0:(1<<PAGE_BITS)-1];
  wire                 page_close   = write_valid & write_last;
  wire [PAGE_BITS-1:0] in_page_next = in_page + {{(PAGE_BITS-1){1'b0}}, 1'b1};

  assign out_page_next = out_page + {{(PAGE_BITS-1){1'b0}}, 1'b1};
  assign in_next_match = (in_page == out_page_next);

  // Output page still open in the next cycle, for each retire case
  wire       open_if_stay   = page_close ? (out_page == in_page_next) : page_open;
  wire       open_if_retire = page_close ? (out_page_next == in_page_next) : (out_page_next == in_page);

  always @(posedge clk) begin
    if (reset) begin
      in_page   <= {PAGE_BITS{1'b0}};
      out_page  <= {PAGE_BITS{1'b0}};
      page_open <= 1'b1;
    end else begin
      if (page_close)
        in_page <= in_page_next;
      if (page_retire)
        out_page <= out_page_next;
      page_open <= page_retire ? open_if_retire : open_if_stay;
    end
  end

  always @(posedge clk) begin
    if (page_close)
      page_flags[in_page] <= write_flags;
  end

  // --------------------------------------------------------------------------
  // Flush arbitration
  // --------------------------------------------------------------------------

  wire        can_half;
  wire        can_full;
  reg         second_pending;
  reg         second_closed;
  reg  [15:0] second_partition;
  reg  [15:0] grant_mask;

  wire [15:0] head_in_page;
  wire [15:0] pair_in_page;
  wire [15:0] request_open;
  wire [15:0] request_closed;

  wire        two_heads = at_least_two(head_in_page);

  // Most recent complete line of the input page
  reg  [15:0] page_odd;
  reg  [15:0] last_complete;
  wire [15:0] write_select = write_valid ? (16'd1 << write_partition) : 16'd0;
  wire        pair_done    = |(write_select & page_odd);

  always @(posedge clk) begin
    if (reset | page_close) begin
      page_odd      <= 16'd0;
      last_complete <= 16'd0;
    end else begin
      page_odd <= page_odd ^ write_select;
      if (pair_done)
        last_complete <= write_select;
    end
  end

  // While the output page is open, every listed record belongs to it, and
  // the list of the partition whose pair completed last keeps that pair
  // back until another pair of the page completes or the page ends. Its
  // older pair may go once it holds four records.
  generate
    for (part = 0; part < PARTITIONS; part = part + 1) begin : qualify
      assign head_in_page[part]   = count_any[part] & head_match[part];
      assign pair_in_page[part]   = count_two[part] & head_match[part] & second_match[part];
      assign request_open[part]   = count_two[part] & (count_four[part] | ~last_complete[part]) & can_full;
      assign request_closed[part] = head_in_page[part] & (pair_in_page[part] ? can_full : can_half);
    end
  endgenerate

  wire [15:0] request = (page_open ? request_open : request_closed) & {16{~second_pending}};

  // Round robin
  wire [15:0] request_after = request & grant_mask;
  wire [15:0] grant         = (|request_after) ? first_set(request_after) : first_set(request);

  wire        decision      = |grant;
  wire        decision_full = decision & (page_open | |(grant & pair_in_page));
  wire        decision_half = decision & ~decision_full;
  reg  [3:0]  decision_dest;

  integer part_index;
  always @(*) begin
    decision_dest = 4'd0;
    for (part_index = 0; part_index < PARTITIONS; part_index = part_index + 1)
      decision_dest = decision_dest | (part_index[3:0] & {4{grant[part_index]}});
  end

  // Page end. A half line is the last of its page when it is the only
  // record of the page left, which needs no grant: a single listed record
  // of a closed page is always taken when the queue has room. A full line is
  // judged in its second read cycle, once the record behind the pair has
  // reached the list head registers, which keeps the link table read out
  // of this path.
  wire        one_head   = |head_in_page & ~two_heads;
  wire        half_last  = ~page_open & ~second_pending & one_head & ~|pair_in_page & can_half;
  wire        full_last  = second_pending & second_closed & ~two_heads & ~|(second_partition & pair_in_page);
  wire        mark       = decision_half | second_pending;
  wire [2:0]  mark_user  = page_retire ? page_flags[out_page] : 3'd0;

  assign page_retire = half_last | full_last;

  // Second read of a full line
  assign pop_select = second_pending ? second_partition : grant;

  always @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      grant_mask     <= 16'hFFFF;
    end else begin
      second_pending <= decision_full;
      if (decision)
        grant_mask <= above(grant);
    end
  end

  always @(posedge clk) begin
    second_partition <= grant;
    second_closed    <= ~page_open;
  end

  // --------------------------------------------------------------------------
  // Buffer read
  // --------------------------------------------------------------------------

  wire pop_valid = |pop_select;

  // A list popped again straight after a pop takes its new third slot from
  // the link read. The other lists have theirs in registers, so the 16-way
  // select stays out of the link table loop.
  wire       pop_refilled = |(pop_select & fix_select);
  wire [6:0] pop_third    = pop_refilled ? link_read[6:0] : select_slot(pop_select, third_slots);

  assign fix_select = fix_partition & {PARTITIONS{fix_valid}};

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fix_valid  <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      read_valid <= pop_valid;
      fix_valid  <= pop_valid;
      land_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_slot     <= select_slot(pop_select, head_slots);
    fix_partition <= pop_select;
    fix_address   <= pop_third;
  end

  // --------------------------------------------------------------------------
  // Line assembly and output
  // --------------------------------------------------------------------------

  denc_line_buffer lines (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .reserve       (decision),
    .reserve_full  (decision_full),
    .reserve_dest  (decision_dest),
    .mark          (mark),
    .mark_previous (second_pending),
    .mark_last     (page_retire),
    .mark_user     (mark_user),
    .land         (land_valid),
    .land_data    (read_data),
    .can_half     (can_half),
    .can_full     (can_full),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_keep    (line_keep),
    .line_dest    (line_dest),
    .line_user    (line_user),
    .line_last    (line_last)
  );

endmodule
