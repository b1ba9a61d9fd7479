// ============================================================================
// denc_tb_env.svh  Clocks, resets, drivers and port monitors
// ============================================================================

// ----------------------------------------------------------------------------
// Ports
// ----------------------------------------------------------------------------

logic          core_clk;
logic          cfg_clk;
logic          core_rst_n;
logic          cfg_rst_n;

logic          s_row_tvalid;
wire           s_row_tready;
logic [511:0]  s_row_tdata;
logic          s_row_tlast;

wire           m_line_tvalid;
logic          m_line_tready;
wire  [511:0]  m_line_tdata;
wire  [63:0]   m_line_tkeep;
wire  [3:0]    m_line_tdest;
wire  [2:0]    m_line_tuser;
wire           m_line_tlast;

wire           m_dict_valid;
logic          m_dict_ready;
wire  [271:0]  m_dict_data;

logic          s_axil_awvalid;
wire           s_axil_awready;
logic [7:0]    s_axil_awaddr;
logic          s_axil_wvalid;
wire           s_axil_wready;
logic [31:0]   s_axil_wdata;
logic [3:0]    s_axil_wstrb;
wire           s_axil_bvalid;
logic          s_axil_bready;
wire  [1:0]    s_axil_bresp;
logic          s_axil_arvalid;
wire           s_axil_arready;
logic [7:0]    s_axil_araddr;
wire           s_axil_rvalid;
logic          s_axil_rready;
wire  [31:0]   s_axil_rdata;
wire  [1:0]    s_axil_rresp;

logic          scan_en;
logic [11:0]   scan_in;
wire  [11:0]   scan_out;

// ----------------------------------------------------------------------------
// Run control and reporting
// ----------------------------------------------------------------------------

localparam int ERROR_LIMIT = 12;

string   test_name    = "";
int      seed         = 1;
real     period_ns    = 1.0;
int      error_count  = 0;
bit      bench_done   = 0;
longint  core_cycle   = 0;
longint  cycle_limit  = 400000;

function automatic void bench_finish();
  if (bench_done)
    return;
  bench_done = 1;
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

// Nothing is printed once the verdict is out, because other processes can
// still run in the time step of $finish.
function automatic void fail(string message);
  if (bench_done)
    return;
  error_count++;
  $display("ERROR test %s cycle %0d: %s", test_name, core_cycle, message);
  if (error_count >= ERROR_LIMIT) begin
    $display("stopping after %0d errors", error_count);
    bench_finish();
  end
endfunction

function automatic void note(string message);
  if (bench_done)
    return;
  $display("%s cycle %0d: %s", test_name, core_cycle, message);
endfunction

// Watchdog
always @(posedge core_clk) begin
  if (core_cycle > cycle_limit && !bench_done) begin
    fail($sformatf("watchdog expired at core cycle %0d", cycle_limit));
    bench_finish();
  end
end

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

function automatic void random_seed(int value);
  void'($urandom(value));
endfunction

function automatic logic [31:0] random32();
  return $urandom();
endfunction

function automatic int random_range(int low, int high);
  if (high <= low)
    return low;
  return low + int'(random32() % (high - low + 1));
endfunction

function automatic bit chance(int percent);
  return int'(random32() % 100) < percent;
endfunction

function automatic real random_phase();
  return 0.1 + 0.8 * real'(random32() % 1000) / 1000.0;
endfunction

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// cfg_clk toggles on every core_clk rising edge, so both rise together on
// every other edge.
initial begin
  core_clk = 1'b0;
  cfg_clk  = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 1.0;
  forever begin
    #(period_ns / 2.0);
    core_clk = 1'b1;
    cfg_clk  = ~cfg_clk;
    #(period_ns / 2.0);
    core_clk = 1'b0;
  end
end

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

localparam int MIN_RESET_EDGES = 4;

// Counted in core_clk rising edges after core_rst_n rises: four to leave
// reset, 256 of sweep, then the ready flip-flop
localparam int INIT_LAST_EDGE  = 260;
localparam int READY_EDGE      = 261;

bit      outputs_judged      = 0;
longint  core_release_cycle  = -100000;
bit      ready_seen          = 1;
bit      cfg_abort           = 0;

task automatic assert_core_reset();
  core_rst_n = 1'b0;
  outputs_judged = 1;
  model_reset();
  latency_drop();
endtask

task automatic release_core_reset();
  core_rst_n = 1'b1;
  core_release_cycle = core_cycle;
  ready_seen = 0;
endtask

// Pin falls at a random point of a core cycle and is held for the given
// number of rising edges.
task automatic pulse_core_reset(int edges);
  @(posedge core_clk);
  #(period_ns * random_phase());
  assert_core_reset();
  repeat (edges)
    @(posedge core_clk);
  #(period_ns * random_phase());
  release_core_reset();
endtask

task automatic pulse_cfg_reset(int edges);
  @(posedge core_clk);
  #(period_ns * random_phase());
  cfg_rst_n = 1'b0;
  cfg_abort = 1;
  repeat (edges)
    @(posedge cfg_clk);
  #(period_ns * random_phase());
  cfg_rst_n = 1'b1;
endtask

// Both pins fall together and each is released after its own minimum.
task automatic pulse_both_resets();
  @(posedge core_clk);
  #(period_ns * random_phase());
  cfg_rst_n = 1'b0;
  cfg_abort = 1;
  assert_core_reset();
  fork
    begin
      repeat (MIN_RESET_EDGES)
        @(posedge core_clk);
      #(period_ns * random_phase());
      release_core_reset();
    end
    begin
      repeat (MIN_RESET_EDGES)
        @(posedge cfg_clk);
      #(period_ns * random_phase());
      cfg_rst_n = 1'b1;
    end
  join
endtask

// ----------------------------------------------------------------------------
// Row source
// ----------------------------------------------------------------------------

int    row_gap_percent = 0;
bit    row_pause       = 0;

// ----------------------------------------------------------------------------
// Output readies
// ----------------------------------------------------------------------------

typedef struct {
  int  force_value;       // 0 or 1 holds the ready there, -1 randomizes
  int  ready_percent;
  int  stall_permille;    // chance of starting a long stall in a cycle
  int  stall_max;
  int  stall_left;
} ready_pattern_t;

localparam int LINE_OUTPUT = 0;
localparam int DICT_OUTPUT = 1;

ready_pattern_t ready_patterns [2] = '{'{1, 100, 0, 0, 0}, '{1, 100, 0, 0, 0}};

function automatic bit next_ready(int output_index);
  ready_pattern_t pattern = ready_patterns[output_index];
  bit             ready;
  if (pattern.force_value >= 0) begin
    ready = pattern.force_value[0];
  end else if (pattern.stall_left > 0) begin
    pattern.stall_left--;
    ready = 1'b0;
  end else if (int'(random32() % 1000) < pattern.stall_permille) begin
    pattern.stall_left = random_range(1, pattern.stall_max);
    ready = 1'b0;
  end else begin
    ready = chance(pattern.ready_percent);
  end
  ready_patterns[output_index] = pattern;
  return ready;
endfunction

function automatic void set_line_ready(int force_value, int percent = 100, int stall_permille = 0, int stall_max = 0);
  ready_patterns[LINE_OUTPUT] = '{force_value, percent, stall_permille, stall_max, 0};
endfunction

function automatic void set_dict_ready(int force_value, int percent = 100, int stall_permille = 0, int stall_max = 0);
  ready_patterns[DICT_OUTPUT] = '{force_value, percent, stall_permille, stall_max, 0};
endfunction

// ----------------------------------------------------------------------------
// Core-side monitor and drivers
// ----------------------------------------------------------------------------

// Every sample is the value before the edge, and every drive is
// nonblocking, so the design and the bench see the same cycle.

bit            line_hold_pending = 0;
logic [583:0]  line_hold_value;
bit            dict_hold_pending = 0;
logic [271:0]  dict_hold_value;

bit            line_latency_armed  = 0;
longint        line_latency_accept = -1;
int            line_latency_result = -1;

longint        first_accept_cycle = -1;
longint        last_accept_cycle  = -1;

longint        read_accept_cycle  = -1;
logic [31:0]   read_accept_rows;
logic [31:0]   rows_edge_before;

always @(posedge core_clk) begin
  bit row_handshake;
  bit line_handshake;
  bit dict_handshake;

  core_cycle = core_cycle + 1;

  row_handshake  = s_row_tvalid && s_row_tready;
  line_handshake = m_line_tvalid && m_line_tready;
  dict_handshake = m_dict_valid && m_dict_ready;

  // Reset pins
  if (outputs_judged && !core_rst_n) begin
    if (s_row_tready !== 1'b0 || m_line_tvalid !== 1'b0 || m_dict_valid !== 1'b0)
      fail($sformatf("core_rst_n low, yet s_row_tready=%b m_line_tvalid=%b m_dict_valid=%b",
                     s_row_tready, m_line_tvalid, m_dict_valid));
    row_handshake  = 0;
    line_handshake = 0;
    dict_handshake = 0;
  end
  if (outputs_judged && !cfg_rst_n) begin
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
      fail($sformatf("cfg_rst_n low, yet awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  end

  // Unknown handshake outputs
  if (outputs_judged && core_rst_n && core_cycle - core_release_cycle > 8) begin
    if ($isunknown({s_row_tready, m_line_tvalid, m_dict_valid}))
      fail($sformatf("unknown handshake output: s_row_tready=%b m_line_tvalid=%b m_dict_valid=%b",
                     s_row_tready, m_line_tvalid, m_dict_valid));
  end

  // Reset sweep
  // The sample at edge n is the value that edge n-1 set.
  if (core_rst_n && !ready_seen && s_row_tready === 1'b1) begin
    ready_seen = 1;
    if (core_cycle - core_release_cycle != READY_EDGE + 1)
      fail($sformatf("s_row_tready rose on edge %0d after core_rst_n rose, expected edge %0d",
                     core_cycle - core_release_cycle - 1, READY_EDGE));
  end

  // Register reads
  // cfg_clk rises on the odd core edges. A counter read returns the count
  // from two core edges before its address is taken.
  if (core_cycle % 2 == 1 && cfg_rst_n && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
    read_accept_cycle = core_cycle;
    read_accept_rows  = rows_edge_before;
  end
  rows_edge_before = count_rows;

  // Partition buffer writes
  latency_edge();
  holdback_edge();

  // Transfers
  if (row_handshake) begin
    if (first_accept_cycle < 0)
      first_accept_cycle = core_cycle;
    last_accept_cycle = core_cycle;
    if (line_latency_armed && line_latency_accept < 0)
      line_latency_accept = core_cycle;
    model_accept(s_row_tdata, s_row_tlast, traffic.rows.size() != 0 ? traffic.rows[0].label : "");
    latency_accept(accepted_outcome == OUTCOME_NEW);
    holdback_accept(s_row_tlast);
  end
  if (line_handshake) begin
    holdback_line(m_line_tkeep, m_line_tdest, m_line_tuser, m_line_tlast);
    scoreboard_line(m_line_tdata, m_line_tkeep, m_line_tdest, m_line_tuser, m_line_tlast);
  end
  if (dict_handshake)
    scoreboard_dict(m_dict_data);

  // One-row page latency
  if (line_latency_armed && line_latency_accept >= 0 && line_latency_result < 0 && m_line_tvalid === 1'b1)
    line_latency_result = int'(core_cycle - line_latency_accept);

  // Stalled outputs hold
  if (line_hold_pending && core_rst_n) begin
    if (m_line_tvalid !== 1'b1)
      fail("m_line_tvalid fell while m_line_tready was low");
    else if ({m_line_tdata, m_line_tkeep, m_line_tdest, m_line_tuser, m_line_tlast} !== line_hold_value)
      fail("m_line payload changed while m_line_tready was low");
  end
  line_hold_pending = core_rst_n && m_line_tvalid === 1'b1 && !m_line_tready;
  line_hold_value   = {m_line_tdata, m_line_tkeep, m_line_tdest, m_line_tuser, m_line_tlast};

  if (dict_hold_pending && core_rst_n) begin
    if (m_dict_valid !== 1'b1)
      fail("m_dict_valid fell while m_dict_ready was low");
    else if (m_dict_data !== dict_hold_value)
      fail("m_dict_data changed while m_dict_ready was low");
  end
  dict_hold_pending = core_rst_n && m_dict_valid === 1'b1 && !m_dict_ready;
  dict_hold_value   = m_dict_data;

  // Row source
  if (row_handshake)
    void'(traffic.rows.pop_front());
  if (row_handshake || !s_row_tvalid) begin
    if (traffic.rows.size() > 0 && !row_pause && !chance(row_gap_percent)) begin
      s_row_tvalid <= 1'b1;
      s_row_tdata  <= traffic.row_data(traffic.rows[0].key);
      s_row_tlast  <= traffic.rows[0].last;
    end else begin
      s_row_tvalid <= 1'b0;
    end
  end

  // Output readies
  m_line_tready <= next_ready(LINE_OUTPUT);
  m_dict_ready  <= next_ready(DICT_OUTPUT);
end

// ----------------------------------------------------------------------------
// Register master
// ----------------------------------------------------------------------------

localparam logic [1:0] RESP_OKAY    = 2'b00;
localparam logic [1:0] RESP_SLVERR  = 2'b10;
localparam int         AXIL_TIMEOUT = 400;

int  response_delay_max = 0;

// One process serves all writes and one all reads, so the transfer code
// exists once and a write and a read can overlap. Each samples on cfg_clk
// and drives on the following core_clk falling edge, because Verilator
// runs nonblocking assignments of initial processes as blocking ones. A
// transfer cut by cfg_rst_n keeps its valids up while the pin is low, to
// show that nothing is taken, and is abandoned once the pin rises. With
// at_once the valids rise on the next falling edge without waiting for a
// cfg_clk edge first.

typedef struct {
  logic [7:0]   address;
  logic [31:0]  data;
  logic [3:0]   strobe;
  int           aw_delay;
  int           w_delay;
  bit           at_once;
} write_request_t;

typedef struct {
  logic [1:0]   response;
  bit           accepted;
  bit           completed;
} write_result_t;

typedef struct {
  logic [31:0]  data;
  logic [1:0]   response;
  bit           completed;
} read_result_t;

write_request_t  write_request;
write_result_t   write_result;
bit              write_start = 0;
logic [7:0]      read_address;
bit              read_at_once;
read_result_t    read_result;
bit              read_start = 0;

// Write agent
initial begin
  bit  aw_done;
  bit  w_done;
  bit  aw_taken;
  bit  w_taken;
  bit  b_taken;
  bit  timed_out;
  int  cycles;
  int  b_delay;

  forever begin
    wait (write_start);
    aw_done   = 0;
    w_done    = 0;
    timed_out = 0;
    cycles    = 0;
    write_result = '{2'bxx, 1'b0, 1'b0};
    b_delay = random_range(0, response_delay_max);

    if (!write_request.at_once)
      @(posedge cfg_clk);
    @(negedge core_clk);
    s_axil_awaddr  = write_request.address;
    s_axil_wdata   = write_request.data;
    s_axil_wstrb   = write_request.strobe;
    s_axil_awvalid = (write_request.aw_delay == 0);
    s_axil_wvalid  = (write_request.w_delay == 0);
    s_axil_bready  = (b_delay == 0);

    // Address and data
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      cycles++;
      aw_taken = s_axil_awvalid && s_axil_awready && cfg_rst_n;
      w_taken  = s_axil_wvalid && s_axil_wready && cfg_rst_n;
      @(negedge core_clk);
      if (aw_taken) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
      timed_out = cycles > AXIL_TIMEOUT;
      if ((cfg_abort && cfg_rst_n) || timed_out)
        break;
      if (!aw_done && cycles == write_request.aw_delay)
        s_axil_awvalid = 1'b1;
      if (!w_done && cycles == write_request.w_delay)
        s_axil_wvalid = 1'b1;
    end
    write_result.accepted = aw_done && w_done;

    // Response
    cycles = 0;
    while (write_result.accepted && !(cfg_abort && cfg_rst_n) && !timed_out) begin
      @(posedge cfg_clk);
      cycles++;
      timed_out = cycles > AXIL_TIMEOUT;
      b_taken = s_axil_bvalid && s_axil_bready && cfg_rst_n;
      write_result.response = s_axil_bresp;
      @(negedge core_clk);
      if (b_taken) begin
        write_result.completed = 1;
        break;
      end
      if (s_axil_bvalid && cycles >= b_delay)
        s_axil_bready = 1'b1;
    end

    if (timed_out)
      fail($sformatf("write to 0x%02h got no %s in %0d cfg cycles", write_request.address,
                     write_result.accepted ? "response" : "handshake", AXIL_TIMEOUT));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    write_start    = 0;
  end
end

// Read agent
initial begin
  bit  ar_done;
  bit  ar_taken;
  bit  r_taken;
  int  cycles;
  int  r_delay;

  forever begin
    wait (read_start);
    ar_done = 0;
    cycles  = 0;
    read_result = '{32'hxxxx_xxxx, 2'bxx, 1'b0};
    r_delay = random_range(0, response_delay_max);

    if (!read_at_once)
      @(posedge cfg_clk);
    @(negedge core_clk);
    s_axil_araddr  = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = (r_delay == 0);

    while (!(cfg_abort && cfg_rst_n) && cycles <= AXIL_TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
      ar_taken = s_axil_arvalid && s_axil_arready && cfg_rst_n;
      r_taken  = s_axil_rvalid && s_axil_rready && cfg_rst_n;
      if (r_taken) begin
        read_result.data     = s_axil_rdata;
        read_result.response = s_axil_rresp;
      end
      @(negedge core_clk);
      if (ar_taken) begin
        ar_done = 1;
        s_axil_arvalid = 1'b0;
      end
      if (r_taken) begin
        if (!ar_done)
          fail($sformatf("read data from 0x%02h before its address was taken", read_address));
        read_result.completed = 1;
        break;
      end
      if (s_axil_rvalid && cycles >= r_delay)
        s_axil_rready = 1'b1;
    end

    if (cycles > AXIL_TIMEOUT)
      fail($sformatf("read of 0x%02h got no data in %0d cfg cycles", read_address, AXIL_TIMEOUT));
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    read_start     = 0;
  end
end

task automatic axil_write(input  logic [7:0]  address,
                          input  logic [31:0] data,
                          input  logic [3:0]  strobe,
                          input  int          aw_delay,
                          input  int          w_delay,
                          output logic [1:0]  response,
                          output bit          accepted,
                          output bit          completed,
                          input  bit          at_once = 0);
  write_request = '{address, data, strobe, aw_delay, w_delay, at_once};
  cfg_abort     = 0;
  write_start   = 1;
  wait (!write_start);
  response  = write_result.response;
  accepted  = write_result.accepted;
  completed = write_result.completed;
endtask

task automatic axil_read(input  logic [7:0]  address,
                         output logic [31:0] data,
                         output logic [1:0]  response,
                         output bit          completed,
                         input  bit          at_once = 0);
  read_address = address;
  read_at_once = at_once;
  cfg_abort    = 0;
  read_start   = 1;
  wait (!read_start);
  data      = read_result.data;
  response  = read_result.response;
  completed = read_result.completed;
endtask

task automatic write_register(input logic [7:0]  address,
                              input logic [31:0] data,
                              input logic [1:0]  expected = RESP_OKAY,
                              input logic [3:0]  strobe = 4'hF);
  logic [1:0] response;
  bit         accepted;
  bit         completed;
  axil_write(address, data, strobe, random_range(0, response_delay_max),
             random_range(0, response_delay_max), response, accepted, completed);
  if (completed && response !== expected)
    fail($sformatf("write to 0x%02h: BRESP %b, expected %b", address, response, expected));
endtask

task automatic read_register(input  logic [7:0]  address,
                             output logic [31:0] data,
                             input  logic [1:0]  expected = RESP_OKAY,
                             input  bit          at_once = 0);
  logic [1:0] response;
  bit         completed;
  axil_read(address, data, response, completed, at_once);
  if (completed && response !== expected)
    fail($sformatf("read of 0x%02h: RRESP %b, expected %b", address, response, expected));
endtask

// ----------------------------------------------------------------------------
// Register-side monitor
// ----------------------------------------------------------------------------

bit           b_hold_pending = 0;
logic [1:0]   b_hold_value;
bit           r_hold_pending = 0;
logic [33:0]  r_hold_value;

always @(posedge cfg_clk) begin
  if (b_hold_pending && cfg_rst_n) begin
    if (s_axil_bvalid !== 1'b1)
      fail("s_axil_bvalid fell before s_axil_bready");
    else if (s_axil_bresp !== b_hold_value)
      fail("s_axil_bresp changed while s_axil_bready was low");
  end
  b_hold_pending = cfg_rst_n && s_axil_bvalid === 1'b1 && !s_axil_bready;
  b_hold_value   = s_axil_bresp;

  if (r_hold_pending && cfg_rst_n) begin
    if (s_axil_rvalid !== 1'b1)
      fail("s_axil_rvalid fell before s_axil_rready");
    else if ({s_axil_rdata, s_axil_rresp} !== r_hold_value)
      fail("read data changed while s_axil_rready was low");
  end
  r_hold_pending = cfg_rst_n && s_axil_rvalid === 1'b1 && !s_axil_rready;
  r_hold_value   = {s_axil_rdata, s_axil_rresp};
end
