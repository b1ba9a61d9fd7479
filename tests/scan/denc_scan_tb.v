// ============================================================================
// denc_scan_tb.v  Shift simulation through every scan chain
// ============================================================================

`timescale 1ns/1ps

module denc_scan_tb;

  localparam CHAINS      = 12;
  localparam MAX_LENGTH  = 2048;
  localparam PATTERN     = 2048;

  reg               core_clk = 1'b0;
  reg               cfg_clk  = 1'b0;
  reg               scan_en  = 1'b1;
  reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Functional inputs idle, resets released
  denc dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_row_tvalid   (1'b0),
    .s_row_tready   (),
    .s_row_tdata    (512'd0),
    .s_row_tlast    (1'b0),
    .m_line_tvalid  (),
    .m_line_tready  (1'b1),
    .m_line_tdata   (),
    .m_line_tkeep   (),
    .m_line_tdest   (),
    .m_line_tuser   (),
    .m_line_tlast   (),
    .m_dict_valid   (),
    .m_dict_ready   (1'b1),
    .m_dict_data    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks, both at 10 ns and aligned
  always #5.0 core_clk = ~core_clk;
  always #5.0 cfg_clk  = ~cfg_clk;

  integer chain;
  integer cycle;
  integer length   [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer errors;
  integer found;
  integer longest;
  integer flops;
  integer total;
  reg     pattern  [0:CHAINS-1][0:PATTERN-1];

  // Each chain is measured with one marker bit after a flush of zeros, then
  // a random pattern must come out delayed by that length. SDFH flops give
  // QN, so an odd chain inverts. The lengths must add up to the scan flops
  // of the netlist (+flops), so that no flop is left out of every chain.
  initial begin
    errors = 0;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: +flops=N not given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain]   = -1;
      inverted[chain] = 0;
    end

    // Flush
    for (cycle = 0; cycle < MAX_LENGTH; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_in = {CHAINS{1'b0}};
    end
    @(negedge core_clk);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
        $display("SCAN chain %0d output unknown after the flush", chain);
        errors = errors + 1;
      end
      inverted[chain] = scan_out[chain];
    end

    // Marker
    scan_in = {CHAINS{1'b1}};
    @(negedge core_clk);
    scan_in = {CHAINS{1'b0}};
    found   = 0;
    longest = 0;
    for (cycle = 1; cycle <= MAX_LENGTH && found < CHAINS; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 0 && scan_out[chain] !== inverted[chain][0]) begin
          length[chain] = cycle;
          longest       = cycle;
          found         = found + 1;
        end
      end
      @(negedge core_clk);
    end

    // Random pattern
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < PATTERN; cycle = cycle + 1)
        pattern[chain][cycle] = $random;
    end
    for (cycle = 0; cycle < PATTERN + longest; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
        if (length[chain] > 0 && cycle >= length[chain] && cycle - length[chain] < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            if (errors < 20)
              $display("SCAN chain %0d bit %0d wrong", chain, cycle - length[chain]);
            errors = errors + 1;
          end
        end
      end
      @(negedge core_clk);
    end

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("SCAN chain %0d carries no marker", chain);
        errors = errors + 1;
      end else begin
        $display("SCAN chain %0d length %0d inverting %0d", chain, length[chain], inverted[chain]);
        total = total + length[chain];
      end
    end
    if (total != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d", total, flops);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
