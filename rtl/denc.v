// ============================================================================
// denc.v  Dictionary-encoding partitioner, top level
// ============================================================================

module denc #(
  parameter WINDOW_DEPTH = 8
) (
  input  wire         core_clk,
  input  wire         cfg_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,

  input  wire         s_row_tvalid,
  output wire         s_row_tready,
  input  wire [511:0] s_row_tdata,
  input  wire         s_row_tlast,

  output wire         m_line_tvalid,
  input  wire         m_line_tready,
  output wire [511:0] m_line_tdata,
  output wire [63:0]  m_line_tkeep,
  output wire [3:0]   m_line_tdest,
  output wire [2:0]   m_line_tuser,
  output wire         m_line_tlast,

  output wire         m_dict_valid,
  input  wire         m_dict_ready,
  output wire [271:0] m_dict_data,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,

  input  wire         scan_en,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each synchronizer asserts at once from its pin. Two plain flip-flops
  // follow it, and only their output resets internal state. A handshake is
  // blocked while either the synchronizer or the flip-flops hold reset.
  wire core_sync_reset;
  wire cfg_sync_reset;
  reg  core_reset_delay;
  reg  core_reset;
  reg  cfg_reset_delay;
  reg  cfg_reset;
  wire core_blocked;
  wire cfg_blocked;

  denc_reset_sync core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset       (core_sync_reset)
  );

  denc_reset_sync cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .reset       (cfg_sync_reset)
  );

  always @(posedge core_clk) begin
    core_reset_delay <= core_sync_reset;
    core_reset       <= core_reset_delay;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_delay <= cfg_sync_reset;
    cfg_reset       <= cfg_reset_delay;
  end

  assign core_blocked = core_sync_reset | core_reset;
  assign cfg_blocked  = cfg_sync_reset | cfg_reset;

  // --------------------------------------------------------------------------
  // Port gating
  // --------------------------------------------------------------------------

  wire row_in_valid;
  wire row_in_ready;
  wire line_valid;
  wire line_ready;
  wire dict_valid;
  wire dict_ready;
  wire dict_taken;

  assign row_in_valid  = s_row_tvalid & ~core_blocked;
  assign s_row_tready  = row_in_ready & ~core_blocked;
  assign m_line_tvalid = line_valid & ~core_blocked;
  assign line_ready    = m_line_tready & ~core_blocked;
  assign m_dict_valid  = dict_valid & ~core_blocked;
  assign dict_ready    = m_dict_ready & ~core_blocked;

  assign scan_out = 12'd0;

  wire unused_inputs;

  assign unused_inputs = &{1'b0, scan_in, s_row_tdata[511:454]};

  // --------------------------------------------------------------------------
  // IN and TAG_RD
  // --------------------------------------------------------------------------

  wire         init_busy;
  wire         admit;
  wire         row_valid;
  wire         row_lookup;
  wire [255:0] row_key;
  wire [5:0]   row_length;
  wire [23:0]  row_tag;
  wire [3:0]   row_partition;
  wire [191:0] row_columns;
  wire         row_last;

  denc_ingest ingest (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .init_busy     (init_busy),
    .in_valid      (row_in_valid),
    .in_ready      (row_in_ready),
    .in_data       (s_row_tdata[453:0]),
    .in_last       (s_row_tlast),
    .admit         (admit),
    .row_valid     (row_valid),
    .row_lookup    (row_lookup),
    .row_key       (row_key),
    .row_length    (row_length),
    .row_tag       (row_tag),
    .row_partition (row_partition),
    .row_columns   (row_columns),
    .row_last      (row_last)
  );

  // Row index within the page
  reg [47:0] row_index;

  always @(posedge core_clk) begin
    if (core_reset)
      row_index <= 48'd0;
    else if (admit)
      row_index <= row_last ? 48'd0 : row_index + 48'd1;
  end

  // --------------------------------------------------------------------------
  // TAG_CMP
  // --------------------------------------------------------------------------

  reg          tag_compare_valid;
  reg          tag_compare_lookup;
  reg  [255:0] tag_compare_key;
  reg  [5:0]   tag_compare_length;
  reg  [23:0]  tag_compare_tag;
  reg  [3:0]   tag_compare_partition;
  reg  [191:0] tag_compare_columns;
  reg  [47:0]  tag_compare_index;
  reg          tag_compare_last;
  wire         tag_compare_clk;

  always @(posedge core_clk) begin
    if (core_reset) begin
      tag_compare_valid  <= 1'b0;
      tag_compare_lookup <= 1'b0;
    end else begin
      tag_compare_valid  <= admit;
      tag_compare_lookup <= admit & row_lookup;
    end
  end

  denc_clock_gate tag_compare_gate (
    .clk         (core_clk),
    .enable      (admit),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (tag_compare_clk)
  );

  always @(posedge tag_compare_clk) begin
    tag_compare_key       <= row_key;
    tag_compare_length    <= row_length;
    tag_compare_tag       <= row_tag;
    tag_compare_partition <= row_partition;
    tag_compare_columns   <= row_columns;
    tag_compare_index     <= row_index;
    tag_compare_last      <= row_last;
  end

  // Tag table
  wire         tag_write;
  wire [9:0]   tag_write_bucket;
  wire [127:0] tag_write_word;
  wire         sweep;
  wire [7:0]   sweep_address;
  wire         candidate;
  wire [10:0]  candidate_code;
  wire [127:0] tag_word;

  denc_tag_table tag_table (
    .clk            (core_clk),
    .reset          (core_reset),
    .read           (admit & row_lookup),
    .read_bucket    (row_tag[9:0]),
    .write          (tag_write),
    .write_bucket   (tag_write_bucket),
    .write_word     (tag_write_word),
    .sweep          (sweep),
    .sweep_address  (sweep_address),
    .fingerprint    (tag_compare_tag[23:10]),
    .length         (tag_compare_length),
    .candidate      (candidate),
    .candidate_code (candidate_code),
    .word           (tag_word)
  );

  // --------------------------------------------------------------------------
  // KEY_RD
  // --------------------------------------------------------------------------

  // The table-write cycle leaves TAG_RD empty, and that empty slot reaches
  // KEY_RD two cycles later. The key write of the new entry uses it, so the
  // KEY_RD key and code registers load from the window in that cycle.
  wire         key_write;
  wire [255:0] key_write_key;
  wire [10:0]  key_write_code;

  reg          key_read_valid;
  reg          key_read_lookup;
  reg          key_read_candidate;
  reg          key_read_write;
  reg  [255:0] key_read_key;
  reg  [10:0]  key_read_code;
  reg  [5:0]   key_read_length;
  reg  [23:0]  key_read_tag;
  reg  [3:0]   key_read_partition;
  reg  [191:0] key_read_columns;
  reg  [47:0]  key_read_index;
  reg          key_read_last;
  reg  [127:0] key_read_word;
  wire         key_read_open;
  wire         key_read_address_clk;
  wire         key_read_clk;

  always @(posedge core_clk) begin
    if (core_reset) begin
      key_read_valid     <= 1'b0;
      key_read_lookup    <= 1'b0;
      key_read_candidate <= 1'b0;
      key_read_write     <= 1'b0;
    end else begin
      key_read_valid     <= tag_compare_valid;
      key_read_lookup    <= tag_compare_lookup;
      key_read_candidate <= candidate;
      key_read_write     <= key_write;
    end
  end

  denc_clock_gate key_read_address_gate (
    .clk         (core_clk),
    .enable      (tag_compare_valid | key_write),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_read_address_clk)
  );

  always @(posedge key_read_address_clk) begin
    key_read_key  <= tag_compare_valid ? tag_compare_key : key_write_key;
    key_read_code <= tag_compare_valid ? candidate_code : key_write_code;
  end

  denc_clock_gate key_read_gate (
    .clk         (core_clk),
    .enable      (tag_compare_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_read_clk)
  );

  always @(posedge key_read_clk) begin
    key_read_length    <= tag_compare_length;
    key_read_tag       <= tag_compare_tag;
    key_read_partition <= tag_compare_partition;
    key_read_columns   <= tag_compare_columns;
    key_read_index     <= tag_compare_index;
    key_read_last      <= tag_compare_last;
    key_read_word      <= tag_word;
  end

  assign key_read_open = key_read_lookup & ~key_read_candidate;

  // --------------------------------------------------------------------------
  // KEY_CMP
  // --------------------------------------------------------------------------

  reg          key_compare_valid;
  reg          key_compare_lookup;
  reg          key_compare_candidate;
  reg  [255:0] key_compare_key;
  reg  [10:0]  key_compare_code;
  reg  [5:0]   key_compare_length;
  reg  [23:0]  key_compare_tag;
  reg  [3:0]   key_compare_partition;
  reg  [191:0] key_compare_columns;
  reg  [47:0]  key_compare_index;
  reg          key_compare_last;
  reg  [127:0] key_compare_word;
  wire         key_compare_open;
  wire         key_compare_clk;
  wire [3:0]   key_match;

  always @(posedge core_clk) begin
    if (core_reset) begin
      key_compare_valid     <= 1'b0;
      key_compare_lookup    <= 1'b0;
      key_compare_candidate <= 1'b0;
    end else begin
      key_compare_valid     <= key_read_valid;
      key_compare_lookup    <= key_read_lookup;
      key_compare_candidate <= key_read_candidate;
    end
  end

  denc_clock_gate key_compare_gate (
    .clk         (core_clk),
    .enable      (key_read_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_compare_clk)
  );

  always @(posedge key_compare_clk) begin
    key_compare_key       <= key_read_key;
    key_compare_code      <= key_read_code;
    key_compare_length    <= key_read_length;
    key_compare_tag       <= key_read_tag;
    key_compare_partition <= key_read_partition;
    key_compare_columns   <= key_read_columns;
    key_compare_index     <= key_read_index;
    key_compare_last      <= key_read_last;
    key_compare_word      <= key_read_word;
  end

  assign key_compare_open = key_compare_lookup & ~key_compare_candidate;

  denc_key_store key_store (
    .clk         (core_clk),
    .reset       (core_reset),
    .read        (key_read_candidate),
    .write       (key_read_write),
    .code        (key_read_code),
    .write_key   (key_read_key),
    .compare_key (key_compare_key),
    .match       (key_match)
  );

  // --------------------------------------------------------------------------
  // RESOLVE
  // --------------------------------------------------------------------------

  reg          resolve_valid;
  reg          resolve_lookup;
  reg          resolve_candidate;
  reg  [255:0] resolve_key;
  reg  [10:0]  resolve_code;
  reg  [5:0]   resolve_length;
  reg  [23:0]  resolve_tag;
  reg  [3:0]   resolve_partition;
  reg  [191:0] resolve_columns;
  reg  [47:0]  resolve_index;
  reg          resolve_last;
  reg  [127:0] resolve_word;
  wire         resolve_clk;

  always @(posedge core_clk) begin
    if (core_reset) begin
      resolve_valid     <= 1'b0;
      resolve_lookup    <= 1'b0;
      resolve_candidate <= 1'b0;
    end else begin
      resolve_valid     <= key_compare_valid;
      resolve_lookup    <= key_compare_lookup;
      resolve_candidate <= key_compare_candidate;
    end
  end

  denc_clock_gate resolve_gate (
    .clk         (core_clk),
    .enable      (key_compare_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always @(posedge resolve_clk) begin
    resolve_key       <= key_compare_key;
    resolve_code      <= key_compare_code;
    resolve_length    <= key_compare_length;
    resolve_tag       <= key_compare_tag;
    resolve_partition <= key_compare_partition;
    resolve_columns   <= key_compare_columns;
    resolve_index     <= key_compare_index;
    resolve_last      <= key_compare_last;
    resolve_word      <= key_compare_word;
  end

  // Window
  wire         window_hit;
  wire [10:0]  window_code;
  wire         window_aliased;
  wire [3:0]   window_way_valid;
  wire [127:0] window_way_word;
  wire [3:0]   window_occupancy;
  wire         window_empty;
  wire         insert;
  wire [10:0]  insert_code;
  wire [1:0]   insert_way;
  wire         entry_valid;
  wire         entry_ready;
  wire [271:0] entry_data;

  denc_window #(
    .DEPTH (WINDOW_DEPTH)
  ) window (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .next_key       (key_compare_key),
    .next_length    (key_compare_length),
    .next_tag       (key_compare_tag),
    .row_key        (resolve_key),
    .row_length     (resolve_length),
    .row_tag        (resolve_tag),
    .hit            (window_hit),
    .hit_code       (window_code),
    .aliased        (window_aliased),
    .way_valid      (window_way_valid),
    .way_word       (window_way_word),
    .insert         (insert),
    .insert_code    (insert_code),
    .insert_way     (insert_way),
    .occupancy      (window_occupancy),
    .empty          (window_empty),
    .key_write      (key_write),
    .key_write_key  (key_write_key),
    .key_write_code (key_write_code),
    .dict_valid     (entry_valid),
    .dict_ready     (entry_ready),
    .dict_data      (entry_data),
    .dict_taken     (dict_taken)
  );

  denc_dict_output dict_output (
    .clk         (core_clk),
    .reset       (core_reset),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_data  (entry_data),
    .dict_valid  (dict_valid),
    .dict_ready  (dict_ready),
    .dict_data   (m_dict_data),
    .taken       (dict_taken)
  );

  // Decision, admission and clear
  wire         slot_credit;
  wire         page_credit;
  wire [10:0]  code;
  wire         uncoded;
  wire [2:0]   page_flags;
  wire         clear_request;
  wire         clear_start;
  wire         clear_busy;
  wire [11:0]  codes_issued;

  denc_resolve #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) resolve (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_enable            (scan_en),
    .row_valid              (row_valid),
    .row_lookup             (row_lookup),
    .row_last               (row_last),
    .slot_credit            (slot_credit),
    .page_credit            (page_credit),
    .admit                  (admit),
    .tag_compare_valid      (tag_compare_valid),
    .tag_compare_lookup     (tag_compare_lookup),
    .key_read_valid         (key_read_valid),
    .key_read_open          (key_read_open),
    .key_compare_valid      (key_compare_valid),
    .key_compare_open       (key_compare_open),
    .window_occupancy       (window_occupancy),
    .window_empty           (window_empty),
    .resolve_valid          (resolve_valid),
    .resolve_lookup         (resolve_lookup),
    .resolve_last           (resolve_last),
    .resolve_candidate      (resolve_candidate),
    .resolve_candidate_code (resolve_code),
    .resolve_key_match      (key_match),
    .resolve_tag_word       (resolve_word),
    .resolve_tag            (resolve_tag),
    .resolve_length         (resolve_length),
    .window_hit             (window_hit),
    .window_code            (window_code),
    .window_aliased         (window_aliased),
    .window_way_valid       (window_way_valid),
    .window_way_word        (window_way_word),
    .insert                 (insert),
    .insert_code            (insert_code),
    .insert_way             (insert_way),
    .code                   (code),
    .uncoded                (uncoded),
    .page_flags             (page_flags),
    .tag_write              (tag_write),
    .tag_write_bucket       (tag_write_bucket),
    .tag_write_word         (tag_write_word),
    .sweep                  (sweep),
    .sweep_address          (sweep_address),
    .clear_request          (clear_request),
    .clear_start            (clear_start),
    .clear_busy             (clear_busy),
    .init_busy              (init_busy),
    .codes_issued           (codes_issued)
  );

  // --------------------------------------------------------------------------
  // RECORD
  // --------------------------------------------------------------------------

  reg          record_valid;
  reg          record_new_key;
  reg          record_uncoded;
  reg  [3:0]   record_partition;
  reg  [255:0] record_data;
  reg          record_last;
  reg  [2:0]   record_page_flags;
  wire         record_clk;

  always @(posedge core_clk) begin
    if (core_reset) begin
      record_valid   <= 1'b0;
      record_new_key <= 1'b0;
      record_uncoded <= 1'b0;
    end else begin
      record_valid   <= resolve_valid;
      record_new_key <= insert;
      record_uncoded <= resolve_valid & uncoded;
    end
  end

  denc_clock_gate record_gate (
    .clk         (core_clk),
    .enable      (resolve_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    record_partition  <= resolve_partition;
    record_data       <= {resolve_index, resolve_columns, 4'd0, uncoded, code};
    record_last       <= resolve_last;
    record_page_flags <= page_flags;
  end

  // --------------------------------------------------------------------------
  // Partition buffers and lines
  // --------------------------------------------------------------------------

  wire [2:0] line_user;
  wire       line_last;

  denc_repacker repacker (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .admit             (admit),
    .admit_last        (admit & row_last),
    .slot_credit       (slot_credit),
    .page_credit       (page_credit),
    .record_valid      (record_valid),
    .record_partition  (record_partition),
    .record_data       (record_data),
    .record_last       (record_last),
    .record_page_flags (record_page_flags),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (m_line_tdata),
    .line_keep         (m_line_tkeep),
    .line_dest         (m_line_tdest),
    .line_user         (line_user),
    .line_last         (line_last)
  );

  assign m_line_tuser = line_user;
  assign m_line_tlast = line_last;

  // --------------------------------------------------------------------------
  // Events and registers
  // --------------------------------------------------------------------------

  reg count_row;
  reg count_page;
  reg count_line;
  reg count_flagged_page;

  always @(posedge core_clk) begin
    if (core_reset) begin
      count_row          <= 1'b0;
      count_page         <= 1'b0;
      count_line         <= 1'b0;
      count_flagged_page <= 1'b0;
    end else begin
      count_row          <= row_in_valid & s_row_tready;
      count_page         <= admit & row_last;
      count_line         <= m_line_tvalid & line_ready;
      count_flagged_page <= m_line_tvalid & line_ready & line_last & (|line_user);
    end
  end

  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire axil_arready;
  wire axil_rvalid;

  denc_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) regs (
    .cfg_clk            (cfg_clk),
    .cfg_reset          (cfg_reset),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .s_axil_awvalid     (s_axil_awvalid & ~cfg_blocked),
    .s_axil_awready     (axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid & ~cfg_blocked),
    .s_axil_wready      (axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (axil_bvalid),
    .s_axil_bready      (s_axil_bready & ~cfg_blocked),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid & ~cfg_blocked),
    .s_axil_arready     (axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (axil_rvalid),
    .s_axil_rready      (s_axil_rready & ~cfg_blocked),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .count_row          (count_row),
    .count_new_key      (record_new_key),
    .count_uncoded      (record_uncoded),
    .count_page         (count_page),
    .count_flagged_page (count_flagged_page),
    .count_line         (count_line),
    .clear_request      (clear_request),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .init_busy          (init_busy),
    .codes_issued       (codes_issued)
  );

  assign s_axil_awready = axil_awready & ~cfg_blocked;
  assign s_axil_wready  = axil_wready & ~cfg_blocked;
  assign s_axil_bvalid  = axil_bvalid & ~cfg_blocked;
  assign s_axil_arready = axil_arready & ~cfg_blocked;
  assign s_axil_rvalid  = axil_rvalid & ~cfg_blocked;

endmodule
