// ============================================================================
// denc_xcheck_tb.v  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module denc_xcheck_tb;

  reg          core_clk   = 1'b0;
  reg          cfg_clk    = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_rst_n  = 1'b0;

  reg          s_row_tvalid = 1'b0;
  wire         s_row_tready;
  reg  [511:0] s_row_tdata  = 512'd0;
  reg          s_row_tlast  = 1'b0;

  wire         m_line_tvalid;
  reg          m_line_tready = 1'b1;
  wire [511:0] m_line_tdata;
  wire [63:0]  m_line_tkeep;
  wire [3:0]   m_line_tdest;
  wire [2:0]   m_line_tuser;
  wire         m_line_tlast;

  wire         m_dict_valid;
  reg          m_dict_ready = 1'b1;
  wire [271:0] m_dict_data;

  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [7:0]   s_axil_awaddr  = 8'd0;
  reg          s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata   = 32'd0;
  reg  [3:0]   s_axil_wstrb   = 4'hf;
  wire         s_axil_bvalid;
  reg          s_axil_bready  = 1'b1;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  reg  [7:0]   s_axil_araddr  = 8'd0;
  wire         s_axil_rvalid;
  reg          s_axil_rready  = 1'b1;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  reg          scan_en = 1'b0;
  reg  [11:0]  scan_in = 12'd0;
  wire [11:0]  scan_out;

  denc dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_row_tvalid   (s_row_tvalid),
    .s_row_tready   (s_row_tready),
    .s_row_tdata    (s_row_tdata),
    .s_row_tlast    (s_row_tlast),
    .m_line_tvalid  (m_line_tvalid),
    .m_line_tready  (m_line_tready),
    .m_line_tdata   (m_line_tdata),
    .m_line_tkeep   (m_line_tkeep),
    .m_line_tdest   (m_line_tdest),
    .m_line_tuser   (m_line_tuser),
    .m_line_tlast   (m_line_tlast),
    .m_dict_valid   (m_dict_valid),
    .m_dict_ready   (m_dict_ready),
    .m_dict_data    (m_dict_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk rises on every other core_clk rising edge
  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk  = ~cfg_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Sideband fields count only while their valid is high
  wire [32:0] control = {
    s_row_tready,
    m_line_tvalid,
    m_dict_valid,
    s_axil_awready,
    s_axil_wready,
    s_axil_bvalid,
    s_axil_arready,
    s_axil_rvalid,
    scan_out,
    m_line_tlast & m_line_tvalid,
    |(m_line_tkeep & {64{m_line_tvalid}}),
    m_line_tdest & {4{m_line_tvalid}},
    m_line_tuser & {3{m_line_tvalid}},
    s_axil_bresp & {2{s_axil_bvalid}},
    s_axil_rresp & {2{s_axil_rvalid}}
  };

  integer errors      = 0;
  integer cycle       = 0;
  integer lines       = 0;
  integer page_ends   = 0;
  integer entries     = 0;
  integer responses   = 0;

  // Sampled on the falling edge, half a cycle clear of every update. The
  // check runs from the first edge with the reset pins low, since the
  // handshake outputs are masked asynchronously by the pins.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK unknown control output in cycle %0d: %b", cycle, control);
    end
    if (m_line_tvalid === 1'b1 && m_line_tready)
      lines = lines + 1;
    if (m_line_tvalid === 1'b1 && m_line_tready && m_line_tlast === 1'b1)
      page_ends = page_ends + 1;
    if (m_dict_valid === 1'b1 && m_dict_ready)
      entries = entries + 1;
  end

  always @(negedge cfg_clk) begin
    if ((s_axil_rvalid === 1'b1 && s_axil_rready) || (s_axil_bvalid === 1'b1 && s_axil_bready))
      responses = responses + 1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Eight distinct two-byte keys, each seen three times
  task send_row(input [7:0] seed, input last);
    begin
      s_row_tdata          = {512{1'b0}};
      s_row_tdata[7:0]     = seed;
      s_row_tdata[15:8]    = seed ^ 8'h5a;
      s_row_tdata[453:448] = 6'd2;
      s_row_tlast          = last;
      s_row_tvalid         = 1'b1;
      @(posedge core_clk);
      while (s_row_tready !== 1'b1)
        @(posedge core_clk);
      #0.1;
      s_row_tvalid = 1'b0;
      s_row_tlast  = 1'b0;
    end
  endtask

  task read_register(input [7:0] address);
    begin
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      @(posedge cfg_clk);
      while (s_axil_arready !== 1'b1)
        @(posedge cfg_clk);
      #0.1;
      s_axil_arvalid = 1'b0;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    begin
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      @(posedge cfg_clk);
      while (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
        @(posedge cfg_clk);
      #0.1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
    end
  endtask

  integer index;
  initial begin
    // Each reset held for its minimum of four rising edges of its clock
    fork
      begin
        repeat (4) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 1'b1;
      end
    join

    // Rows once the tag sweep has ended
    for (index = 0; index < 24; index = index + 1)
      send_row(index[7:0] & 8'h07, index == 23);

    // Register read and a write to a read-only register
    read_register(8'h0c);
    write_register(8'h00, 32'h0);
    repeat (100) @(posedge core_clk);

    if (lines == 0 || page_ends != 1 || entries != 8 || responses != 2) begin
      $display("XCHECK FAIL: traffic incomplete, %0d lines, %0d page ends, %0d entries, %0d responses",
               lines, page_ends, entries, responses);
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end else begin
      $display("XCHECK %0d lines, %0d dictionary entries, %0d register responses", lines, entries, responses);
      $display("XCHECK PASS after %0d cycles", cycle);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
