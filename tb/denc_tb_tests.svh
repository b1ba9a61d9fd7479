// ============================================================================
// denc_tb_tests.svh  Test sequences of the DENC testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [7:0]  REG_ID          = 8'h00;
localparam logic [7:0]  REG_CTRL        = 8'h04;
localparam logic [7:0]  REG_STATUS      = 8'h08;
localparam logic [7:0]  REG_ROWS        = 8'h0C;
localparam logic [7:0]  REG_NEW_KEYS    = 8'h10;
localparam logic [7:0]  REG_UNCODED     = 8'h14;
localparam logic [7:0]  REG_PAGES       = 8'h18;
localparam logic [7:0]  REG_FLAGGED     = 8'h1C;
localparam logic [7:0]  REG_LINES       = 8'h20;
localparam logic [7:0]  REG_CLEAR_PAGES = 8'h24;
localparam logic [7:0]  REG_PARAMS      = 8'h28;

localparam logic [31:0] ID_VALUE        = 32'h4445_4E43;
localparam int          LATENCY_LIMIT   = 13;
localparam int          INGEST_ROWS     = 3;

int  design_depth = 6;

// ----------------------------------------------------------------------------
// Model queries
// ----------------------------------------------------------------------------

// Model state at the time of the call, with no side effect
function automatic bit key_is_coded(key_t key);
  logic [255:0] padded = hasher.pad(key.key, key.length);
  logic [31:0]  hash   = hasher.hash(padded);
  for (int way = 0; way < WAYS; way++)
    if (tag_valid[hash[9:0]][way] && tag_length[hash[9:0]][way] == key.length &&
        dict_key[tag_code[hash[9:0]][way]] == padded)
      return 1;
  return 0;
endfunction

function automatic int bucket_ways_used(logic [9:0] bucket);
  int used = 0;
  for (int way = 0; way < WAYS; way++)
    used += int'(tag_valid[bucket][way]);
  return used;
endfunction

function automatic int code_of(key_t key);
  logic [255:0] padded = hasher.pad(key.key, key.length);
  logic [31:0]  hash   = hasher.hash(padded);
  for (int way = 0; way < WAYS; way++)
    if (tag_valid[hash[9:0]][way] && tag_length[hash[9:0]][way] == key.length &&
        dict_key[tag_code[hash[9:0]][way]] == padded)
      return int'(tag_code[hash[9:0]][way]);
  return -1;
endfunction

// ----------------------------------------------------------------------------
// Waiting and end checks
// ----------------------------------------------------------------------------

task automatic wait_cycles(int cycles);
  repeat (cycles)
    @(posedge core_clk);
endtask

task automatic wait_rows_taken(int timeout = 40000);
  int waited = 0;
  while (traffic.rows.size() != 0) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      fail($sformatf("%0d rows still not taken after %0d cycles", traffic.rows.size(), timeout));
      return;
    end
  end
endtask

task automatic wait_drained(int timeout = 40000);
  int waited = 0;
  wait_rows_taken(timeout);
  while (outputs_outstanding()) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      if (expected_records.size() != 0)
        fail($sformatf("%0d records outstanding, oldest page %0d partition %0d %s",
                       expected_records.size(), expected_records[0].page,
                       expected_records[0].partition, describe_record(expected_records[0].record)));
      else if (expected_pages.size() != 0)
        fail($sformatf("page %0d never ended with a tlast line", expected_pages[0].page));
      if (expected_dict.size() != 0)
        fail($sformatf("%0d dictionary entries outstanding, next code %0d",
                       expected_dict.size(), expected_dict[0][266:256]));
      return;
    end
  end
  wait_cycles(8);
endtask

function automatic logic [31:0] expected_status();
  return {4'b0, 12'(codes_issued), 12'b0, codes_issued == CODES, 3'b000};
endfunction

task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
  logic [31:0] value;
  read_register(address, value);
  if (value !== expected)
    fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
endtask

// Waits for any sweep to end first, since STATUS shows it.
task automatic check_counters();
  logic [31:0]  status;
  int           polls = 0;
  logic [7:0]   address  [9] = '{REG_ROWS, REG_NEW_KEYS, REG_UNCODED, REG_PAGES, REG_FLAGGED,
                                 REG_LINES, REG_CLEAR_PAGES, REG_STATUS, REG_CTRL};
  string        name     [9] = '{"ROWS", "NEW_KEYS", "UNCODED", "PAGES", "FLAGGED",
                                 "LINES", "CLEAR_PAGES", "STATUS", "CTRL"};
  logic [31:0]  expected [9];
  do begin
    read_register(REG_STATUS, status);
    polls++;
  end while (status[2:0] !== 3'b000 && polls < 200);
  expected = '{count_rows, count_new_keys, count_uncoded, count_pages, count_flagged,
               count_lines, count_clear_pages, 32'h0, 32'h0};
  expected[7] = expected_status();
  foreach (address[i])
    expect_register(address[i], expected[i], name[i]);
endtask

task automatic check_rows_live();
  logic [31:0] value;
  wait_cycles(random_range(1, 8));
  read_register(REG_ROWS, value);
  if (value !== read_accept_rows)
    fail($sformatf("ROWS read %0d while rows flowed, expected %0d from two edges before the address",
                   value, read_accept_rows));
endtask

// The model takes the request only once the write has completed, so a
// write cut by a reset leaves it alone.
task automatic write_clear();
  logic [1:0] response;
  bit         accepted;
  bit         completed;
  axil_write(REG_CTRL, 32'h1, 4'hF, random_range(0, response_delay_max),
             random_range(0, response_delay_max), response, accepted, completed);
  if (completed && response !== RESP_OKAY)
    fail($sformatf("CLEAR write: BRESP %b", response));
  if (completed)
    request_clear();
endtask

task automatic wait_dict_drained(int timeout = 4000);
  int waited = 0;
  while (expected_dict.size() != 0) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      fail($sformatf("%0d dictionary entries outstanding after %0d cycles", expected_dict.size(), timeout));
      return;
    end
  end
  wait_cycles(8);
endtask

// ----------------------------------------------------------------------------
// Planned rows
// ----------------------------------------------------------------------------

// A joined row must be accepted in the cycle after the planned row before it.
typedef struct {
  string     label;
  outcome_t  outcome;
  int        code;
  bit        joined;
} plan_t;

plan_t  plans[$];

function automatic void push_planned(key_t key, bit last, string label, outcome_t outcome,
                                     int code, bit joined);
  traffic.push(key, last, label);
  plans.push_back('{label, outcome, code, joined});
endfunction

// The line output has already compared every record and page flag with the
// model. This confirms that the stimulus met its plan and that every planned
// record was compared.
function automatic void check_plans(string block);
  watched_row_t  row;
  int            errors = error_count;
  if (watched_rows.size() != plans.size())
    fail($sformatf("%s: %0d planned rows, %0d accepted", block, plans.size(), watched_rows.size()));
  foreach (plans[i]) begin
    if (i >= watched_rows.size())
      break;
    row = watched_rows[i];
    if (row.label != plans[i].label)
      fail($sformatf("%s: row [%s] accepted where [%s] was planned", block, row.label, plans[i].label));
    else if (row.outcome != plans[i].outcome || int'(row.code) != plans[i].code)
      fail($sformatf("%s: [%s] planned as %s code %0d, the model gives %s code %0d", block,
                     row.label, plans[i].outcome.name(), plans[i].code, row.outcome.name(), row.code));
    if (plans[i].joined && (i == 0 || row.cycle != watched_rows[i - 1].cycle + 1))
      fail($sformatf("%s: [%s] accepted in cycle %0d, not right after the row before it",
                     block, row.label, row.cycle));
  end
  if (watched_records != plans.size())
    fail($sformatf("%s: %0d of %0d planned records checked at the line output",
                   block, watched_records, plans.size()));
  if (error_count == errors)
    note($sformatf("%s: %0d planned rows, every record as planned", block, plans.size()));
  plans.delete();
  watched_rows.delete();
  watched_records = 0;
endfunction

// A new key in a bucket that is empty in the model and differs from the
// buckets of the keys taken so far
function automatic key_t lone_key(ref key_t taken[$]);
  key_t  key;
  bit    clash;
  do begin
    key   = hasher.random_key(traffic.pick_length(4));
    clash = bucket_ways_used(hasher.key_hash(key)) != 0;
    foreach (taken[i])
      if (10'(hasher.key_hash(taken[i])) == 10'(hasher.key_hash(key)))
        clash = 1;
  end while (clash);
  taken.push_back(key);
  traffic.known.push_back(key);
  return key;
endfunction

// ----------------------------------------------------------------------------
// Stale window entries
// ----------------------------------------------------------------------------

// Entries keep their content once invalid. Every entry is filled with a new
// key of a bucket of its own, and after a clear or a core reset that key,
// another key of its fingerprint and length, or another key of its bucket
// is sent. Each follows a row that does not insert, so it is compared with
// the stale entry still in place. Entry i is sent after i inserts, which
// have overwritten entries 0 to i-1 only.
function automatic void fill_window(ref key_t stale[$]);
  key_t  taken[$];
  stale.delete();
  for (int entry = 0; entry < design_depth; entry++) begin
    stale.push_back(lone_key(taken));
    traffic.push(stale[$], entry == design_depth - 1);
  end
endfunction

task automatic resend_stale(ref key_t stale[$], input string block);
  key_t   sent[$];
  key_t   entry;
  key_t   other;
  string  kind [3] = '{"same key", "same fingerprint", "same bucket"};
  string  name;
  int     code = 0;
  int     count = stale.size();

  // Against the stale entries
  for (int i = 0; i < count; i++) begin
    entry = stale[count - 1 - i];
    name  = $sformatf("%s, entry %0d, %s", block, i, kind[i % 3]);
    if (i % 2 == 1)
      push_planned(traffic.invalid(), 0, {name, ", invalid row before"}, OUTCOME_INVALID, 0, 0);
    else if (i > 0)
      push_planned(sent[0], 0, {name, ", hit before"}, OUTCOME_HIT, 0, 0);
    case (i % 3)
      0:       other = entry;
      1:       other = traffic.colliding(entry, 32'h00FF_FFFF, entry.length);
      default: begin
        do
          other = traffic.colliding(entry, 32'h0000_03FF, traffic.pick_length(4));
        while (other.length == entry.length &&
               ((hasher.key_hash(other) ^ hasher.key_hash(entry)) & 32'h00FF_FC00) == 0);
      end
    endcase
    sent.push_back(other);
    push_planned(other, i == count - 1, name, OUTCOME_NEW, code, 0);
    code++;
  end
  wait_drained();

  // From the tables
  for (int i = 0; i < count; i++) begin
    entry = stale[count - 1 - i];
    name  = $sformatf("%s, entry %0d again", block, i);
    case (i % 3)
      0: push_planned(entry, i == count - 1, name, OUTCOME_HIT, i, 0);
      1: begin
        push_planned(sent[i], 0, {name, ", same fingerprint"}, OUTCOME_HIT, i, 0);
        push_planned(entry, i == count - 1, name, OUTCOME_ALIAS, 0, 0);
      end
      default: begin
        push_planned(sent[i], 0, {name, ", same bucket"}, OUTCOME_HIT, i, 0);
        push_planned(entry, i == count - 1, name, OUTCOME_NEW, code, 0);
        code++;
      end
    endcase
  end
  wait_drained();
  check_plans(block);
endtask

// ----------------------------------------------------------------------------
// Throughput accounting
// ----------------------------------------------------------------------------

// Rows first..last of the measurement, counted from 0
function automatic void check_segment(string name, longint first, longint last, int extra_per_new_key);
  longint cycles = measure_accept_cycle[last] - measure_accept_cycle[first] + 1;
  longint rows   = last - first + 1;
  longint fresh  = measure_new_keys[last] - (first == 0 ? 0 : measure_new_keys[first - 1]);
  note($sformatf("%s: %0d rows, %0d new keys in %0d cycles", name, rows, fresh, cycles));
  if (cycles > rows + extra_per_new_key * fresh)
    fail($sformatf("%s took %0d cycles for %0d rows and %0d new keys, limit %0d",
                   name, cycles, rows, fresh, rows + extra_per_new_key * fresh));
endfunction

// ----------------------------------------------------------------------------
// workload
// ----------------------------------------------------------------------------

task automatic test_workload();
  longint  run_first;
  longint  burst_first;
  longint  partition_first;
  longint  cycles;
  int      extra = design_depth >= 6 ? 1 : 2;
  key_t    run_key;

  cycle_limit = core_cycle + 40000;
  measure_accept_cycle.delete();
  measure_new_keys.delete();
  measured_rows     = 0;
  measured_new_keys = 0;
  traffic.pushed       = 0;
  first_accept_cycle = -1;
  measuring         = 1;

  // Warm-up
  traffic.learn_partitions(3);
  traffic.mixed_page(320, 50, 2, 4);

  // Ordinary pages
  for (int page = 0; page < 6; page++)
    traffic.mixed_page(random_range(200, 2000), 6, 3, 2);

  // Back-to-back new keys after a run of hits
  for (int row = 0; row < 16; row++)
    traffic.push(traffic.by_partition[row][0], 0);
  burst_first = traffic.pushed;
  for (int row = 0; row < 64; row++)
    traffic.push(traffic.fresh(4), row == 63);

  // One-key run
  traffic.mixed_page(100, 10, 0, 0);
  run_key = traffic.known[random_range(0, 47)];
  run_first = traffic.pushed;
  for (int row = 0; row < 1000; row++)
    traffic.push(run_key, 0);
  traffic.mixed_page(100, 10, 0, 0);

  // Page end, then one partition
  traffic.odd_page();
  partition_first = traffic.pushed;
  traffic.partition_run(random_range(0, 15), 500, 0);
  traffic.mixed_page(200, 10, 0, 0);

  // Closing pages
  for (int page = 0; page < 3; page++)
    traffic.mixed_page(random_range(200, 2000), 4, 3, 1);

  wait_rows_taken();
  wait_cycles(2);
  measuring = 0;

  cycles = last_accept_cycle - first_accept_cycle + 1;
  $display("FIGURE cycles %0d", cycles);
  $display("FIGURE rows %0d", measured_rows);
  $display("FIGURE new_keys %0d", measured_new_keys);
  note($sformatf("window depth %0d, %0d cycles over rows plus new keys",
                 design_depth, cycles - measured_rows - measured_new_keys));

  if (cycles > measured_rows + extra * measured_new_keys)
    fail($sformatf("%0d cycles for %0d rows and %0d new keys, limit %0d at depth %0d",
                   cycles, measured_rows, measured_new_keys,
                   measured_rows + extra * measured_new_keys, design_depth));
  check_segment("new-key burst",       burst_first,         burst_first + 63,       extra);
  check_segment("one-key run",         run_first + 8,       run_first + 999,        extra);
  check_segment("one-partition run",   partition_first + 8, partition_first + 499,  extra);

  wait_drained();
endtask

// ----------------------------------------------------------------------------
// dict_full
// ----------------------------------------------------------------------------

task automatic dict_full();
  key_t         coded;
  logic [31:0]  hash;

  cycle_limit = core_cycle + 30000;

  // Fill past 2048 codes within one page
  for (int row = 0; row < 2900; row++) begin
    if (row % 6 == 5)
      traffic.push(traffic.known_key(), 0);
    else
      traffic.push(traffic.fresh(4), row == 2899);
  end
  wait_rows_taken();
  if (codes_issued != CODES)
    fail($sformatf("only %0d codes issued, the dictionary never filled", codes_issued));

  // Hits, misses and invalid rows once full
  traffic.mixed_page(300, 20, 10, 0);

  // Precedence: alias over full
  wait_rows_taken();
  do
    coded = traffic.known[random_range(0, traffic.known.size() - 1)];
  while (!key_is_coded(coded));
  for (int row = 0; row < 4; row++)
    traffic.push(coded, 0);
  traffic.push(traffic.colliding(coded, 32'h00FF_FFFF, coded.length), 0);
  traffic.push(coded, 1);

  // Full over bucket full
  foreach (traffic.known[i]) begin
    if (bucket_ways_used(hasher.key_hash(traffic.known[i])) == WAYS) begin
      hash = hasher.key_hash(traffic.known[i]);
      traffic.push(traffic.with_hash(hash, 32'h0000_03FF, traffic.pick_length(4)), 1);
      break;
    end
  end

  // Single rows
  traffic.push(traffic.fresh(4), 1);
  traffic.push(coded, 1);
  traffic.push(traffic.invalid(), 1);

  wait_drained();
  if (outcome_count[OUTCOME_DICT_FULL] < 100)
    fail($sformatf("only %0d rows met a full dictionary", outcome_count[OUTCOME_DICT_FULL]));
endtask

// ----------------------------------------------------------------------------
// bucket_full
// ----------------------------------------------------------------------------

// Keys of one bucket with distinct fingerprint and length pairs, in a
// bucket that holds nothing yet.
function automatic void bucket_keys(int count, ref key_t keys[$]);
  key_t         base;
  key_t         key;
  bit           clash;
  keys.delete();
  do
    base = hasher.random_key(traffic.pick_length(4));
  while (bucket_ways_used(hasher.key_hash(base)) != 0);
  keys.push_back(base);
  while (keys.size() < count) begin
    key   = traffic.colliding(base, 32'h0000_03FF, traffic.pick_length(4));
    clash = 0;
    foreach (keys[i])
      if (((hasher.key_hash(keys[i]) ^ hasher.key_hash(key)) & 32'h00FF_FC00) == 0 && keys[i].length == key.length)
        clash = 1;
    if (!clash)
      keys.push_back(key);
  end
endfunction

task automatic bucket_full();
  key_t  keys[$];
  key_t  twin;

  cycle_limit = core_cycle + 30000;
  traffic.mixed_page(200, 30, 0, 0);
  wait_rows_taken();

  // Back to back
  for (int group = 0; group < 3; group++) begin
    bucket_keys(group == 2 ? 8 : 5, keys);
    foreach (keys[i])
      traffic.push(keys[i], 0);
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < keys.size(); i++)
        traffic.push(keys[random_range(0, keys.size() - 1)], 0);
    traffic.mixed_page(20, 10, 0, 0);
    wait_rows_taken();
  end

  // Spaced out
  bucket_keys(6, keys);
  foreach (keys[i]) begin
    traffic.push(keys[i], 0);
    for (int gap = random_range(1, 9); gap > 0; gap--)
      traffic.push(traffic.known_key(), 0);
  end
  foreach (keys[i])
    traffic.push(keys[i], i == keys.size() - 1);
  wait_rows_taken();

  // Same fingerprint, other length: both take a way
  bucket_keys(3, keys);
  twin = traffic.colliding(keys[0], 32'h00FF_FFFF, keys[0].length == 32 ? 31 : keys[0].length + 1);
  keys.push_back(twin);
  keys.push_back(traffic.colliding(keys[0], 32'h0000_03FF, traffic.pick_length(4)));
  foreach (keys[i])
    traffic.push(keys[i], 0);
  foreach (keys[i])
    traffic.push(keys[i], i == keys.size() - 1);
  wait_rows_taken();

  // With the dictionary stream stalled
  set_dict_ready(0);
  bucket_keys(5, keys);
  foreach (keys[i])
    traffic.push(keys[i], 0);
  traffic.push(keys[0], 1);
  wait_cycles(200);
  set_dict_ready(1);
  wait_rows_taken();

  traffic.mixed_page(200, 20, 0, 0);
  wait_drained();
  if (outcome_count[OUTCOME_BUCKET_FULL] < 12)
    fail($sformatf("only %0d rows met a full bucket", outcome_count[OUTCOME_BUCKET_FULL]));
endtask

// ----------------------------------------------------------------------------
// Bucket merge from the window
// ----------------------------------------------------------------------------

// A new key takes way w of a bucket that holds ways 0 to w-1, and a second
// new key of the bucket follows one to four rows behind it. The second reads
// the tag word before the first's table write, so only the window shows way
// w as taken. Rows between are hits (h) or new keys of other buckets (n).
// Each n ahead of the last row between moves the first key up one entry
// before the second is compared, which covers entries 0 to 2. Five rows
// behind (hhhh, nnnh), the first key is in entry 0 or 3 and its table
// write lands before the second's read, so the way comes from the table.
// With way 3 taken the second finds the bucket full. A lost way shows when
// both keys are looked up again from the table.
task automatic window_bucket_merge();
  key_t         taken[$];
  key_t         coded[$];
  key_t         keys[$];
  key_t         filled[$];
  key_t         first[$];
  key_t         second[$];
  logic [9:0]   buckets[$];
  logic [9:0]   bucket;
  bit           clash;
  string        between [10] = '{"", "h", "n", "hh", "nh", "hhh", "hnh", "nnh", "hhhh", "nnnh"};
  string        name;
  int           code;
  int           group;

  cycle_limit = core_cycle + 30000;

  // Keys, a bucket for each group
  for (int n = 0; n < 4; n++)
    coded.push_back(lone_key(taken));
  for (int ways = 0; ways < WAYS; ways++) begin
    foreach (between[pattern]) begin
      do begin
        bucket_keys(ways + 2, keys);
        bucket = 10'(hasher.key_hash(keys[0]));
        clash  = 0;
        foreach (buckets[i])
          if (buckets[i] == bucket)
            clash = 1;
        foreach (taken[i])
          if (10'(hasher.key_hash(taken[i])) == bucket)
            clash = 1;
      end while (clash);
      buckets.push_back(bucket);
      foreach (keys[i])
        taken.push_back(keys[i]);
      for (int i = 0; i < ways; i++)
        filled.push_back(keys[i]);
      first.push_back(keys[ways]);
      second.push_back(keys[ways + 1]);
    end
  end

  // Ways 0 to w-1 into the table
  foreach (coded[i])
    traffic.push(coded[i], 0);
  foreach (filled[i])
    traffic.push(filled[i], 0);
  traffic.push(coded[0], 1);
  wait_drained();

  // Groups, each on an idle pipeline and accepted back to back
  group = 0;
  for (int ways = 0; ways < WAYS; ways++) begin
    foreach (between[pattern]) begin
      name = $sformatf("way %0d taken, rows between \"%s\"", ways, between[pattern]);
      code = codes_issued;
      push_planned(first[group], 0, {name, ", first"}, OUTCOME_NEW, code, 0);
      code++;
      for (int position = 0; position < between[pattern].len(); position++) begin
        if (between[pattern][position] == "n") begin
          push_planned(lone_key(taken), 0, {name, ", new between"}, OUTCOME_NEW, code, 1);
          code++;
        end else begin
          push_planned(coded[position], 0, {name, ", hit between"}, OUTCOME_HIT, code_of(coded[position]), 1);
        end
      end
      if (ways == WAYS - 1)
        push_planned(second[group], 1, {name, ", second"}, OUTCOME_BUCKET_FULL, 0, 1);
      else
        push_planned(second[group], 1, {name, ", second"}, OUTCOME_NEW, code, 1);
      wait_drained();
      group++;
    end
  end

  // From the table
  foreach (first[i]) begin
    name = $sformatf("group %0d again", i);
    push_planned(first[i], 0, {name, ", first"}, OUTCOME_HIT, code_of(first[i]), 0);
    if (i / $size(between) == WAYS - 1)
      push_planned(second[i], i == first.size() - 1, {name, ", second"}, OUTCOME_BUCKET_FULL, 0, 0);
    else
      push_planned(second[i], i == first.size() - 1, {name, ", second"}, OUTCOME_HIT, code_of(second[i]), 0);
  end
  wait_drained();
  check_plans("bucket merge from the window");
  check_counters();
endtask

// ----------------------------------------------------------------------------
// dict_bucket_full
// ----------------------------------------------------------------------------

// Buckets are filled first, because no key inserts once the dictionary is
// full.
task automatic test_dict_bucket_full();
  holdback_arm();
  window_bucket_merge();
  bucket_full();
  dict_full();
endtask

// ----------------------------------------------------------------------------
// alias
// ----------------------------------------------------------------------------

// The second row of a pair reads its bucket before the first row's table
// write, so it finds the first only in the window, inserted one to four
// cycles before it resolves. Each pair starts on an idle pipeline and is
// accepted back to back, which fixes those distances.
task automatic alias_window_pairs();
  key_t   taken[$];
  key_t   coded[$];
  key_t   first;
  key_t   second;
  key_t   between;
  string  name;
  string  pair_kind [2] = '{"alias pair", "same key twice"};
  string  gap_kind [2]  = '{"coded", "new"};
  int     code;
  bit     twice;
  bit     new_between;

  // Coded keys for the gaps
  for (int n = 0; n < 4; n++) begin
    coded.push_back(lone_key(taken));
    traffic.push(coded[$], n == 3);
  end
  wait_drained();

  for (int distance = 0; distance <= 3; distance++) begin
    for (int variant = 0; variant < (distance == 0 ? 2 : 4); variant++) begin
      twice       = variant % 2 == 1;
      new_between = variant >= 2;
      name   = $sformatf("%s, %0d %s rows between", pair_kind[twice], distance, gap_kind[new_between]);
      code   = codes_issued;
      first  = lone_key(taken);
      second = twice ? first : traffic.colliding(first, 32'h00FF_FFFF, first.length);
      push_planned(first, 0, {name, ", first"}, OUTCOME_NEW, code, 0);
      for (int gap = 1; gap <= distance; gap++) begin
        if (new_between) begin
          push_planned(lone_key(taken), 0, {name, ", between"}, OUTCOME_NEW, code + gap, 1);
        end else begin
          between = coded[random_range(0, coded.size() - 1)];
          push_planned(between, 0, {name, ", between"}, OUTCOME_HIT, code_of(between), 1);
        end
      end
      if (twice)
        push_planned(second, 1, {name, ", second"}, OUTCOME_HIT, code, 1);
      else
        push_planned(second, 1, {name, ", second"}, OUTCOME_ALIAS, 0, 1);
      wait_drained();
    end
  end
  check_plans("back-to-back pairs");
endtask

task automatic test_alias();
  key_t  first;
  key_t  second;
  key_t  third;
  key_t  pairs[$];

  cycle_limit = core_cycle + 30000;
  alias_window_pairs();
  traffic.mixed_page(200, 30, 0, 0);

  // Second key at every distance from the first
  for (int distance = 0; distance <= 9; distance++) begin
    first  = traffic.fresh(4);
    second = traffic.colliding(first, 32'h00FF_FFFF, first.length);
    pairs.push_back(first);
    pairs.push_back(second);
    traffic.push(first, 0);
    for (int gap = 0; gap < distance; gap++)
      traffic.push(traffic.known_key(), 0);
    traffic.push(second, distance % 3 == 2);
  end
  traffic.mixed_page(30, 10, 0, 0);

  // Both again, from the tables
  for (int i = 0; i < pairs.size(); i++)
    traffic.push(pairs[random_range(0, pairs.size() - 1)], 0);
  traffic.push(pairs[0], 1);

  // Three keys, one fingerprint
  first  = traffic.fresh(4);
  second = traffic.colliding(first, 32'h00FF_FFFF, first.length);
  third  = traffic.colliding(first, 32'h00FF_FFFF, first.length);
  traffic.push(first, 0);
  traffic.push(second, 0);
  traffic.push(third, 0);
  traffic.push(first, 1);

  // Same fingerprint, other length
  first  = traffic.fresh(4);
  second = traffic.colliding(first, 32'h00FF_FFFF, first.length == 32 ? 4 : first.length + 1);
  traffic.push(first, 0);
  traffic.push(second, 0);
  traffic.push(second, 0);
  traffic.push(first, 1);
  wait_rows_taken();

  // Alias against entries held by a stalled dictionary stream
  set_dict_ready(0);
  first  = traffic.fresh(4);
  second = traffic.colliding(first, 32'h00FF_FFFF, first.length);
  traffic.push(first, 0);
  traffic.push(traffic.known_key(), 0);
  traffic.push(second, 0);
  traffic.push(first, 1);
  wait_cycles(150);
  set_dict_ready(1);

  traffic.mixed_page(200, 20, 0, 2);
  wait_drained();
  if (outcome_count[OUTCOME_ALIAS] < 15)
    fail($sformatf("only %0d rows aliased", outcome_count[OUTCOME_ALIAS]));
endtask

// ----------------------------------------------------------------------------
// invalid_length
// ----------------------------------------------------------------------------

task automatic test_invalid_length();
  key_t  key;
  key_t  base;

  cycle_limit = core_cycle + 30000;
  traffic.mixed_page(200, 40, 0, 0);

  // Every length value
  for (int length = 0; length < 64; length++) begin
    key = hasher.random_key(length);
    if (length >= 1 && length <= 32)
      traffic.known.push_back(key);
    traffic.push(key, 0);
    traffic.push(traffic.known_key(), 0);
    traffic.push(key, length % 8 == 7);
  end

  // Known keys under a bad length
  for (int row = 0; row < 40; row++) begin
    base = traffic.known_key();
    key  = base;
    key.length = chance(50) ? 6'd0 : 6'(random_range(33, 63));
    traffic.push(base, 0);
    traffic.push(key, row == 39);
  end

  // Only invalid rows, one row pages and a flag mix
  for (int row = 0; row < 20; row++)
    traffic.push(traffic.invalid(), row == 19);
  for (int row = 0; row < 8; row++)
    traffic.push(traffic.invalid(), 1);
  base = traffic.fresh(4);
  traffic.push(base, 0);
  traffic.push(traffic.colliding(base, 32'h00FF_FFFF, base.length), 0);
  traffic.push(traffic.invalid(), 1);

  traffic.mixed_page(300, 20, 100, 0);
  wait_drained();
  if (outcome_count[OUTCOME_INVALID] < 150)
    fail($sformatf("only %0d invalid rows", outcome_count[OUTCOME_INVALID]));
endtask

// ----------------------------------------------------------------------------
// window_oldest
// ----------------------------------------------------------------------------

task automatic expect_oldest_entry(int code, string when);
  if (expected_dict.size() == 0 || int'(expected_dict[0][266:256]) != code)
    fail($sformatf("%s: the model holds no entry with code %0d first", when, code));
  else if (m_dict_valid !== 1'b1)
    fail($sformatf("%s: m_dict_valid low", when));
  else if (m_dict_data !== expected_dict[0])
    fail($sformatf("%s: m_dict_data offers code %0d length %0d key %h, expected the oldest, code %0d length %0d key %h",
                   when, m_dict_data[266:256], m_dict_data[271:267] + 1, m_dict_data[255:0],
                   expected_dict[0][266:256], expected_dict[0][271:267] + 1, expected_dict[0][255:0]));
endtask

task automatic window_oldest();
  key_t         taken[$];
  key_t         keys[$];
  logic [31:0]  keys_before;
  logic [31:0]  pages_before;
  logic [31:0]  rows_before;
  int           first_code;

  cycle_limit = core_cycle + 30000;
  traffic.mixed_page(100, 40, 0, 0);
  wait_drained();

  // Window filled with the dictionary stream stalled
  set_dict_ready(0);
  wait_cycles(2);
  read_register(REG_NEW_KEYS, keys_before);
  read_register(REG_PAGES, pages_before);
  rows_before = count_rows;
  first_code  = codes_issued;
  for (int entry = 0; entry < design_depth; entry++) begin
    keys.push_back(lone_key(taken));
    push_planned(keys[$], 0, $sformatf("window entry %0d", entry), OUTCOME_NEW,
                 first_code + entry, entry > 0);
  end
  wait_rows_taken();
  wait_cycles(40);
  expect_register(REG_NEW_KEYS, keys_before + design_depth, "NEW_KEYS with the window full");
  expect_oldest_entry(first_code, "window full");

  // One more new key and the oldest key again
  push_planned(lone_key(taken), 0, "new key behind a full window", OUTCOME_NEW,
               first_code + design_depth, 0);
  push_planned(keys[0], 1, "oldest key behind a full window", OUTCOME_HIT, first_code, 1);
  wait_rows_taken();
  wait_cycles(60);
  if (count_rows - rows_before != design_depth + 2)
    fail($sformatf("%0d rows taken with m_dict_ready low, expected %0d", count_rows - rows_before,
                   design_depth + 2));
  expect_register(REG_NEW_KEYS, keys_before + design_depth, "NEW_KEYS with a new key waiting");
  expect_register(REG_PAGES, pages_before, "PAGES with the last row waiting");
  expect_oldest_entry(first_code, "rows waiting");

  // Drain in code order
  set_dict_ready(1);
  wait_drained();
  expect_register(REG_NEW_KEYS, keys_before + design_depth + 1, "NEW_KEYS after the drain");
  expect_register(REG_PAGES, pages_before + 1, "PAGES after the drain");
  check_plans("window_oldest");
endtask

// ----------------------------------------------------------------------------
// stalls
// ----------------------------------------------------------------------------

// The window check runs first, from the state that the power-on reset
// leaves, because its rows must be accepted back to back.
task automatic test_stalls();
  key_t         batch[$];
  key_t         key;
  logic [9:0]   bucket;
  bit           clash;
  logic [31:0]  rows_before;
  logic [31:0]  keys_before;

  window_oldest();

  cycle_limit = core_cycle + 40000;
  response_delay_max = 3;
  row_gap_percent    = 15;
  set_line_ready(-1, 70, 4, 60);
  set_dict_ready(-1, 60, 4, 120);

  traffic.learn_partitions(1);
  for (int page = 0; page < 16; page++) begin
    traffic.mixed_page(random_range(10, 300), 30, 10, 4);
    if (page % 4 == 3)
      check_rows_live();
  end
  wait_rows_taken();

  // Partition buffers full
  set_line_ready(0);
  traffic.mixed_page(400, 5, 0, 0);
  wait_cycles(400);
  set_line_ready(-1, 50, 0, 0);
  wait_rows_taken();

  // Window full of new keys, each in a bucket of its own
  wait_drained();
  set_dict_ready(0);
  rows_before = count_rows;
  read_register(REG_NEW_KEYS, keys_before);
  batch.delete();
  while (batch.size() < design_depth + 6) begin
    key    = traffic.fresh(4);
    bucket = 10'(hasher.key_hash(key));
    clash  = bucket_ways_used(bucket) != 0;
    foreach (batch[i])
      if (10'(hasher.key_hash(batch[i])) == bucket)
        clash = 1;
    if (!clash)
      batch.push_back(key);
  end
  foreach (batch[i])
    traffic.push(batch[i], 0);
  foreach (batch[i])
    traffic.push(batch[i], i == batch.size() - 1);
  wait_cycles(200);
  if (count_rows - rows_before != design_depth + INGEST_ROWS)
    fail($sformatf("%0d rows taken with m_dict_ready low, expected %0d new keys and %0d more",
                   count_rows - rows_before, design_depth, INGEST_ROWS));
  expect_register(REG_NEW_KEYS, keys_before + design_depth, "NEW_KEYS with the window full");
  if (m_dict_valid !== 1'b1)
    fail("m_dict_valid low with the window full");
  set_dict_ready(-1, 30, 0, 0);
  wait_rows_taken();

  // Window full
  set_dict_ready(0);
  traffic.mixed_page(100, 60, 0, 0);
  wait_cycles(300);
  set_dict_ready(-1, 30, 0, 0);
  wait_rows_taken();

  set_line_ready(-1, 70, 4, 60);
  set_dict_ready(-1, 60, 4, 120);
  for (int page = 0; page < 8; page++)
    traffic.mixed_page(random_range(1, 200), 30, 10, 4);
  check_rows_live();
  wait_drained();
  set_line_ready(1);
  set_dict_ready(1);
endtask

// ----------------------------------------------------------------------------
// short_pages
// ----------------------------------------------------------------------------

task automatic probe_latency(key_t key, ref int worst);
  wait_drained();
  wait_cycles(4);
  line_latency_accept = -1;
  line_latency_result = -1;
  line_latency_armed  = 1;
  traffic.push(key, 1);
  wait_drained();
  line_latency_armed = 0;
  if (line_latency_result < 0 || line_latency_result > LATENCY_LIMIT)
    fail($sformatf("one-row page: m_line_tvalid in cycle %0d after acceptance, limit %0d",
                   line_latency_result, LATENCY_LIMIT));
  if (line_latency_result > worst)
    worst = line_latency_result;
endtask

task automatic test_short_pages();
  int          worst = 0;
  int          first;
  int          second;
  logic [31:0] lines_before;

  line_holdback_page();

  cycle_limit = core_cycle + 30000;
  traffic.learn_partitions(2);

  // Record latency, hits and one new key
  for (int partition = 0; partition < 16; partition++)
    probe_latency(traffic.of_partition(partition), worst);
  probe_latency(traffic.fresh(4), worst);
  note($sformatf("one-row page latency at most %0d cycles", worst));

  // One-row pages back to back
  for (int page = 0; page < 120; page++)
    traffic.push(traffic.of_partition(random_range(0, 15)), 1);
  wait_rows_taken();
  set_line_ready(-1, 50, 5, 30);
  for (int page = 0; page < 120; page++) begin
    case (random_range(0, 9))
      0:       traffic.push(traffic.fresh(4), 1);
      1:       traffic.push(traffic.invalid(), 1);
      default: traffic.push(traffic.of_partition(random_range(0, 15)), 1);
    endcase
  end
  wait_rows_taken();

  // Odd page ends, back to back
  for (int page = 0; page < 6; page++)
    traffic.odd_page();
  wait_drained();
  set_line_ready(1);
  for (int page = 0; page < 6; page++)
    traffic.odd_page();
  wait_drained();

  // A, B and C behind a stalled output
  first  = random_range(0, 15);
  second = (first + random_range(1, 15)) % 16;
  lines_before = count_lines;
  set_line_ready(0);
  traffic.push(traffic.of_partition(first), 1);
  traffic.push(traffic.of_partition(second), 1);
  traffic.push(traffic.of_partition(first), 1);
  wait_rows_taken();
  wait_cycles(40);
  if (m_line_tvalid !== 1'b1)
    fail("no line offered 40 cycles after three one-row pages");
  set_line_ready(1);
  wait_drained();
  if (count_lines - lines_before != 3)
    fail($sformatf("three one-row pages left as %0d lines", count_lines - lines_before));

  // More one-row pages than page-end entries, behind a stalled output
  // 48 pages overrun the 31 entries even with the rows in the ingest and the
  // lines queued after the repacker counted, so admission must stop.
  set_line_ready(0);
  for (int page = 0; page < 48; page++)
    traffic.push(traffic.of_partition(random_range(0, 15)), 1);
  wait_cycles(200);
  if (traffic.rows.size() == 0)
    fail("48 one-row pages taken with m_line_tready low, no page-end hold");
  set_line_ready(1);
  wait_drained();
endtask

// ----------------------------------------------------------------------------
// clear
// ----------------------------------------------------------------------------

task automatic test_clear();
  key_t         stale[$];
  key_t         page_keys[$];
  key_t         last_key;
  logic [31:0]  value;
  logic [31:0]  rows_before;
  logic [31:0]  pages_before;
  logic [31:0]  status;
  bit           busy_seen = 0;
  int           polls = 0;

  cycle_limit = core_cycle + 40000;

  // Stale window after a clear
  fill_window(stale);
  wait_drained();
  write_clear();
  wait_cycles(300);
  resend_stale(stale, "after a clear");

  // First dictionary
  traffic.mixed_page(300, 40, 0, 4);
  wait_drained();

  // Clear requested mid-page with the dictionary stream stalled
  for (int row = 0; row < 40; row++)
    traffic.push_fresh_or_known(30, 0);
  foreach (traffic.rows[i])
    page_keys.push_back(traffic.rows[i].key);
  wait_rows_taken();
  wait_dict_drained();
  set_dict_ready(0);
  for (int row = 0; row < 3; row++) begin
    page_keys.push_back(traffic.fresh(4));
    traffic.push(page_keys[$], 0);
  end
  wait_rows_taken();
  write_clear();
  expect_register(REG_CTRL, 32'h1, "CTRL with a clear pending");
  read_register(REG_STATUS, value);
  if (value[1] !== 1'b1 || value[2] !== 1'b0)
    fail($sformatf("STATUS %08h with a clear pending in an open page", value));
  write_register(REG_CTRL, 32'h1);

  // Page end, then the same keys again
  last_key = traffic.fresh(4);
  page_keys.push_back(last_key);
  traffic.push(last_key, 1);
  wait_rows_taken();
  rows_before = count_rows;
  foreach (page_keys[i])
    traffic.push(page_keys[i], i == page_keys.size() - 1);
  wait_cycles(300);
  if (count_rows - rows_before != INGEST_ROWS)
    fail($sformatf("%0d rows of the next page taken while the clear waited on m_dict_ready, expected %0d",
                   count_rows - rows_before, INGEST_ROWS));
  expect_register(REG_CTRL, 32'h1, "CTRL while the clear waits on the dictionary stream");
  set_dict_ready(1);
  while (polls < 200) begin
    read_register(REG_STATUS, value);
    polls++;
    if (value[2])
      busy_seen = 1;
    if (value[2:1] == 2'b00)
      break;
  end
  if (!busy_seen)
    fail("STATUS never showed CLEAR_BUSY during a clear");
  wait_drained();
  check_counters();

  // Clear between pages
  write_clear();
  wait_cycles(300);
  foreach (page_keys[i])
    traffic.push(page_keys[i], i == page_keys.size() - 1);
  wait_drained();

  // Clear waiting on one dictionary entry, one-row pages behind it
  for (int row = 0; row < 20; row++)
    traffic.push(traffic.known_key(), 0);
  wait_rows_taken();
  wait_dict_drained();
  set_dict_ready(0);
  write_clear();
  do
    last_key = traffic.fresh(4);
  while (bucket_ways_used(hasher.key_hash(last_key)) != 0);
  status = {4'b0, 12'(codes_issued + 1), 16'h0002};
  traffic.push(last_key, 1);
  wait_rows_taken();
  pages_before = count_pages;
  rows_before  = count_rows;
  for (int page = 0; page < 5; page++)
    traffic.push(traffic.known_key(), 1);
  wait_cycles(300);
  if (count_rows - rows_before != INGEST_ROWS)
    fail($sformatf("%0d one-row pages taken while the clear waited on one entry, expected %0d",
                   count_rows - rows_before, INGEST_ROWS));
  expect_register(REG_CTRL, 32'h1, "CTRL while the clear waits on one dictionary entry");
  expect_register(REG_STATUS, status, "STATUS while the clear waits on one entry");
  expect_register(REG_PAGES, pages_before, "PAGES with one-row pages waiting for admission");
  set_dict_ready(1);
  wait_drained();
  check_counters();

  // Clear ignored without byte 0
  write_register(REG_CTRL, 32'h1, RESP_OKAY, 4'b1110);
  write_register(REG_CTRL, 32'hFFFF_FFFE);
  wait_cycles(300);
  check_counters();

  // Clear on a page boundary with the next page queued behind
  traffic.mixed_page(60, 30, 0, 0);
  for (int row = 0; row < 30; row++)
    traffic.push(traffic.known_key(), 0);
  wait_rows_taken();
  write_clear();
  expect_register(REG_CTRL, 32'h1, "CTRL with a clear pending");
  traffic.push(traffic.known_key(), 1);
  traffic.mixed_page(100, 30, 0, 0);
  wait_drained();

  // Refill, then hit the reissued codes
  for (int page = 0; page < 3; page++)
    traffic.mixed_page(600, 70, 0, 10);
  traffic.mixed_page(600, 0, 0, 0);
  wait_drained();
endtask

// ----------------------------------------------------------------------------
// registers
// ----------------------------------------------------------------------------

task automatic test_registers();
  logic [31:0]  value;
  logic [1:0]   write_response;
  logic [1:0]   read_response;
  bit           accepted;
  bit           completed;
  bit           read_done;
  logic [7:0]   unmapped [6] = '{8'h2C, 8'h30, 8'h40, 8'h7C, 8'h80, 8'hFC};
  logic [7:0]   read_only [9] = '{REG_ID, REG_STATUS, REG_ROWS, REG_NEW_KEYS, REG_UNCODED,
                                  REG_PAGES, REG_FLAGGED, REG_LINES, REG_CLEAR_PAGES};

  cycle_limit = core_cycle + 30000;

  // Values after reset
  expect_register(REG_ID, ID_VALUE, "ID");
  check_counters();

  // Traffic for the counters
  traffic.mixed_page(150, 40, 20, 0);
  traffic.mixed_page(80, 10, 0, 0);
  wait_drained();
  check_counters();

  // Read-only registers ignore writes
  response_delay_max = 3;
  foreach (read_only[i])
    write_register(read_only[i], random32());
  write_register(REG_PARAMS, 32'hFFFF_FFFF);
  expect_register(REG_ID, ID_VALUE, "ID after a write");
  expect_register(REG_PARAMS, 32'(design_depth), "PARAMS after a write");
  check_counters();

  // Unmapped addresses
  foreach (unmapped[i]) begin
    read_register(unmapped[i], value, RESP_SLVERR);
    if (value !== 32'h0)
      fail($sformatf("unmapped 0x%02h reads %08h", unmapped[i], value));
    write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
  end
  wait_cycles(300);
  check_counters();

  // Address bits 1:0 not decoded
  for (int offset = 1; offset < 4; offset++) begin
    expect_register(REG_ID | 8'(offset), ID_VALUE, "ID at an unaligned address");
    expect_register(REG_PARAMS | 8'(offset), 32'(design_depth), "PARAMS at an unaligned address");
    read_register(8'h2C | 8'(offset), value, RESP_SLVERR);
    if (value !== 32'h0)
      fail($sformatf("unmapped 0x%02h reads %08h", 8'h2C | 8'(offset), value));
    write_register(REG_ROWS | 8'(offset), 32'hFFFF_FFFF);
    write_register(8'hFC | 8'(offset), 32'hFFFF_FFFF, RESP_SLVERR);
  end
  if (codes_issued == 0)
    fail("no code issued before a CLEAR write at 0x07, so its effect cannot be seen");
  write_register(REG_CTRL | 8'h3, 32'h1);
  request_clear();
  wait_cycles(300);
  check_counters();

  // Address and data apart, in either order
  for (int delay = 1; delay <= 4; delay++) begin
    axil_write(REG_ROWS, 32'h0, 4'hF, delay, 0, write_response, accepted, completed);
    if (!completed || write_response !== RESP_OKAY)
      fail($sformatf("write with data %0d cycles ahead of its address: %b", delay, write_response));
    axil_write(REG_ROWS, 32'h0, 4'hF, 0, delay, write_response, accepted, completed);
    if (!completed || write_response !== RESP_OKAY)
      fail($sformatf("write with address %0d cycles ahead of its data: %b", delay, write_response));
  end

  // A read and a write of one register at once
  fork
    axil_read(REG_ROWS, value, read_response, read_done);
    axil_write(REG_ROWS, 32'h0, 4'hF, 0, 0, write_response, accepted, completed);
  join
  if (value !== count_rows || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
    fail($sformatf("ROWS read %08h %b beside a write %b", value, read_response, write_response));

  // A CTRL read is taken on the edge that accepts a CLEAR write, on the next
  // edge, which raises BVALID, or on the one after. Only the last sees 1.
  for (int lag = 0; lag < 3; lag++) begin
    traffic.mixed_page(20, 50, 0, 0);
    wait_drained();
    fork
      axil_write(REG_CTRL, 32'h1, 4'hF, 0, 0, write_response, accepted, completed);
      begin
        repeat (lag + 1)
          @(posedge cfg_clk);
        axil_read(REG_CTRL, value, read_response, read_done, 1);
      end
    join
    request_clear();
    if (read_response !== RESP_OKAY || write_response !== RESP_OKAY || value !== 32'(lag == 2))
      fail($sformatf("CTRL read %0d cycles behind a write of CLEAR: %08h %b, write %b, expected %08h",
                     lag, value, read_response, write_response, 32'(lag == 2)));
    wait_cycles(300);
    check_counters();
  end

  // Unmapped read beside a write
  fork
    axil_read(8'h3C, value, read_response, read_done);
    axil_write(REG_CTRL, 32'h0, 4'hF, 0, 0, write_response, accepted, completed);
  join
  if (value !== 32'h0 || read_response !== RESP_SLVERR || write_response !== RESP_OKAY)
    fail($sformatf("unmapped read %08h %b beside a CTRL write %b", value, read_response, write_response));

  // Back-to-back reads while rows flow
  response_delay_max = 0;
  traffic.mixed_page(400, 30, 5, 0);
  for (int i = 0; i < 6; i++)
    check_rows_live();
  for (int i = 0; i < 8; i++)
    expect_register(REG_ID, ID_VALUE, "ID");
  wait_drained();

  // Every register
  expect_register(REG_ID, ID_VALUE, "ID");
  if (BENCH_DEPTH != 0)
    expect_register(REG_PARAMS, 32'(BENCH_DEPTH), "PARAMS");
  check_counters();
endtask

// ----------------------------------------------------------------------------
// reset_core
// ----------------------------------------------------------------------------

// STATUS is polled until the sweep ends. A read taken up to the edge that
// ends the sweep sees INIT_BUSY, and STATUS is exactly 1 then.
task automatic check_init_busy();
  logic [31:0] value;
  longint      edge_number;
  int          polls = 0;
  do begin
    read_register(REG_STATUS, value);
    polls++;
    edge_number = read_accept_cycle - core_release_cycle;
    if (edge_number <= INIT_LAST_EDGE && value !== 32'h1)
      fail($sformatf("STATUS %08h read on edge %0d after core_rst_n rose, expected 00000001",
                     value, edge_number));
    if (edge_number > INIT_LAST_EDGE && value[0] !== 1'b0)
      fail($sformatf("STATUS %08h read on edge %0d after core_rst_n rose, INIT_BUSY still set",
                     value, edge_number));
  end while (value[0] === 1'b1 && polls < 200);
endtask

task automatic test_reset_core();
  logic [31:0] value;
  key_t        stale[$];

  cycle_limit = core_cycle + 40000;

  // Stale window after a reset, entries still valid at the reset
  set_dict_ready(0);
  fill_window(stale);
  wait_rows_taken();
  wait_cycles(12);
  pulse_core_reset(MIN_RESET_EDGES);
  set_dict_ready(1);
  resend_stale(stale, "after a core reset");
  set_line_ready(-1, 80, 2, 30);
  set_dict_ready(-1, 80, 2, 30);

  // Minimum pulse mid-traffic, register read during it
  traffic.mixed_page(200, 30, 5, 2);
  traffic.mixed_page(600, 30, 5, 2);
  wait_cycles(random_range(250, 500));
  fork
    pulse_core_reset(MIN_RESET_EDGES);
    begin
      wait_cycles(1);
      expect_register(REG_ID, ID_VALUE, "ID during the core reset");
    end
  join
  check_init_busy();
  wait_drained();
  check_counters();

  // Longer pulse with a clear pending and the dictionary stream stalled
  traffic.mixed_page(100, 30, 0, 0);
  for (int row = 0; row < 30; row++)
    traffic.push(traffic.known_key(), 0);
  wait_rows_taken();
  wait_dict_drained();
  set_dict_ready(0);
  for (int row = 0; row < 3; row++)
    traffic.push(traffic.fresh(4), 0);
  wait_rows_taken();
  write_clear();
  traffic.push(traffic.known_key(), 1);
  traffic.mixed_page(100, 30, 0, 0);
  wait_cycles(random_range(20, 60));
  pulse_core_reset(10);
  set_dict_ready(-1, 80, 2, 30);
  wait_drained();
  check_counters();

  // Again during the reset sweep, rows offered from the first cycle after
  traffic.mixed_page(300, 30, 5, 2);
  wait_cycles(random_range(100, 300));
  pulse_core_reset(MIN_RESET_EDGES);
  wait_cycles(random_range(10, 200));
  pulse_core_reset(MIN_RESET_EDGES);
  wait_drained();

  // Rows offered only after the pin rises
  row_pause = 1;
  traffic.mixed_page(100, 30, 0, 0);
  pulse_core_reset(MIN_RESET_EDGES);
  row_pause = 0;
  wait_drained();
  check_counters();
  read_register(REG_CLEAR_PAGES, value);
  if (value !== 32'h0)
    fail($sformatf("CLEAR_PAGES %0d after a core reset", value));
  set_line_ready(1);
  set_dict_ready(1);
endtask

// ----------------------------------------------------------------------------
// reset_cfg
// ----------------------------------------------------------------------------

// Reads run back to back, and after one cut by the reset the next starts
// in the first cycle after the pin rises.
bit  pulse_done;

task automatic read_through_reset(bit check_rows);
  logic [31:0]  value;
  logic [31:0]  rows_low;
  logic [1:0]   response;
  bit           completed;
  while (!pulse_done) begin
    rows_low = count_rows;
    axil_read(REG_ROWS, value, response, completed);
    if (!completed) begin
      read_register(REG_ID, value, RESP_OKAY, 1);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %08h in the first cycle after cfg_rst_n rose", value));
    end else if (check_rows && (value + 8 < rows_low || value > count_rows)) begin
      fail($sformatf("ROWS read %0d, expected %0d to %0d", value, rows_low, count_rows));
    end
  end
endtask

task automatic test_reset_cfg();
  logic [31:0]  value;
  logic [31:0]  rows_low;
  logic [1:0]   response;
  bit           accepted;
  bit           completed;
  bit           cleared;
  int           outcomes [2];

  cycle_limit = core_cycle + 40000;
  set_line_ready(-1, 80, 2, 30);
  set_dict_ready(-1, 80, 2, 30);
  outcomes = '{0, 0};

  // Mid-traffic, reads in flight
  traffic.mixed_page(400, 30, 5, 2);
  traffic.mixed_page(400, 30, 5, 2);
  for (int pulse = 0; pulse < 3; pulse++) begin
    pulse_done = 0;
    fork
      begin
        wait_cycles(random_range(5, 60));
        pulse_cfg_reset(MIN_RESET_EDGES + 4 * pulse);
        pulse_done = 1;
      end
      read_through_reset(1);
    join
  end
  wait_drained();
  check_counters();

  // A CLEAR write cut at every cycle of its transfer
  set_line_ready(1);
  set_dict_ready(1);
  for (int position = 0; position < 10; position++) begin
    traffic.mixed_page(20, 50, 0, 0);
    traffic.push(traffic.fresh(4), 1);
    wait_drained();
    if (codes_issued == 0)
      fail("no code issued before a cut CLEAR write, so its outcome cannot be seen");
    fork
      axil_write(REG_CTRL, 32'h1, 4'hF, 0, 0, response, accepted, completed);
      begin
        @(posedge cfg_clk);
        wait_cycles(position);
        #(period_ns * random_phase());
        cfg_rst_n = 1'b0;
        cfg_abort = 1;
        repeat (MIN_RESET_EDGES)
          @(posedge cfg_clk);
        #(period_ns * random_phase());
        cfg_rst_n = 1'b1;
      end
    join
    read_register(REG_ID, value, RESP_OKAY, 1);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after cfg_rst_n rose", value));
    wait_cycles(400);
    read_register(REG_STATUS, value);
    cleared = value[27:16] == 0;
    if (accepted && !cleared)
      fail($sformatf("CLEAR write taken before cfg_rst_n fell in cycle %0d, but no clear followed", position));
    if (!accepted && cleared)
      fail($sformatf("CLEAR write not taken before cfg_rst_n fell in cycle %0d, yet a clear followed", position));
    if (accepted)
      request_clear();
    outcomes[accepted]++;
    check_counters();
  end
  note($sformatf("CLEAR writes cut by cfg_rst_n: %0d taken, %0d not taken", outcomes[1], outcomes[0]));
  if (outcomes[0] == 0 || outcomes[1] == 0)
    fail("the cut CLEAR writes did not cover both outcomes");

  // A counter read cut at every cycle, rows flowing
  traffic.mixed_page(600, 20, 0, 0);
  for (int position = 0; position < 10; position++) begin
    rows_low = count_rows;
    fork
      axil_read(REG_ROWS, value, response, completed);
      begin
        @(posedge cfg_clk);
        wait_cycles(position);
        pulse_cfg_reset(MIN_RESET_EDGES);
      end
    join
    if (completed && (value + 8 < rows_low || value > count_rows))
      fail($sformatf("ROWS read %0d across a cfg reset, expected %0d to %0d", value, rows_low, count_rows));
    read_register(REG_ID, value, RESP_OKAY, 1);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after cfg_rst_n rose", value));
  end
  wait_drained();
  check_counters();
endtask

// ----------------------------------------------------------------------------
// reset_both
// ----------------------------------------------------------------------------

task automatic test_reset_both();
  cycle_limit = core_cycle + 40000;
  for (int round = 0; round < 3; round++) begin
    set_line_ready(-1, random_range(30, 100), 3, 40);
    set_dict_ready(-1, random_range(30, 100), 3, 40);
    row_gap_percent    = random_range(0, 30);
    response_delay_max = random_range(0, 3);

    // Random state, in one round with a clear pending
    if (round == 1) begin
      for (int row = 0; row < 20; row++)
        traffic.push(traffic.known_key(), 0);
      wait_rows_taken();
      write_clear();
    end
    for (int page = random_range(1, 4); page > 0; page--)
      traffic.mixed_page(random_range(1, 300), random_range(10, 60), 10, 5);

    pulse_done = 0;
    fork
      begin
        wait_cycles(random_range(50, 700));
        pulse_both_resets();
        pulse_done = 1;
      end
      read_through_reset(0);
    join
    check_init_busy();
    row_gap_percent = 0;
    set_line_ready(1);
    set_dict_ready(1);
    wait_drained();
    check_counters();
  end
  traffic.mixed_page(300, 30, 10, 4);
  wait_drained();
endtask

// ----------------------------------------------------------------------------
// page_rate
// ----------------------------------------------------------------------------

// Known keys in partitions picked at random, three rows in each of the first
// triples of them and one in the others, so that every partition used ends
// the page with a half line.
function automatic void spread_page(int partitions, int triples);
  int    order[16];
  int    other;
  int    swap;
  key_t  keys[$];

  for (int partition = 0; partition < 16; partition++)
    order[partition] = partition;
  for (int i = 15; i > 0; i--) begin
    other        = random_range(0, i);
    swap         = order[i];
    order[i]     = order[other];
    order[other] = swap;
  end

  for (int i = 0; i < partitions; i++)
    repeat (i < triples ? 3 : 1)
      keys.push_back(traffic.of_partition(order[i]));
  foreach (keys[i])
    traffic.push(keys[i], i == keys.size() - 1);
endfunction

task automatic measure_page_rate(int page_rows, int pages);
  longint  cycles;
  longint  rows;

  cycle_limit = core_cycle + 40000;
  set_line_ready(1);
  set_dict_ready(1);

  // Warm-up
  traffic.learn_partitions(2);
  traffic.mixed_page(300, 60, 0, 0);
  wait_drained();

  // Short pages, mostly hits
  // Each stretch of 40 follows, with no gap, a page that leaves 15 or 16 half
  // lines. The page ends of the stretch then wait behind that backlog at the
  // partition buffer read port.
  measure_accept_cycle.delete();
  measure_new_keys.delete();
  measured_rows     = 0;
  measured_new_keys = 0;
  measuring         = 1;
  for (int page = 0; page < pages; page++) begin
    if (page % 40 == 0) begin
      case (page / 40 % 3)
        0:       spread_page(16, 0);
        1:       spread_page(15, 1);
        default: spread_page(16, 1);
      endcase
    end
    for (int row = 0; row < page_rows; row++)
      traffic.push_fresh_or_known(5, row == page_rows - 1);
  end
  rows = traffic.rows.size();
  wait_rows_taken();
  wait_cycles(2);
  measuring = 0;

  if (measured_rows != rows) begin
    fail($sformatf("%0d of %0d rows measured", measured_rows, rows));
  end else begin
    cycles = measure_accept_cycle[rows - 1] - measure_accept_cycle[0] + 1;
    note($sformatf("%0d-row pages, window depth %0d, %0d cycles over rows plus new keys",
                   page_rows, design_depth, cycles - measured_rows - measured_new_keys));
    check_segment($sformatf("%0d-row pages", page_rows), 0, rows - 1, 1);
  end

  wait_drained();
endtask

// Row index bit 16 is first set in row 65,536 of a page, so the page runs
// on for 512 rows past it to carry such records through every line queue
// entry.
localparam int LONG_PAGE_ROWS = 65536 + 512;

task automatic long_page();
  cycle_limit = core_cycle + LONG_PAGE_ROWS + 20000;
  measure_accept_cycle.delete();
  measure_new_keys.delete();
  measured_rows     = 0;
  measured_new_keys = 0;
  measuring         = 1;
  for (int row = 0; row < LONG_PAGE_ROWS; row++)
    traffic.push(traffic.of_partition(random_range(0, 15)), row == LONG_PAGE_ROWS - 1);
  wait_rows_taken(LONG_PAGE_ROWS + 10000);
  wait_cycles(2);
  measuring = 0;
  if (measured_rows != LONG_PAGE_ROWS)
    fail($sformatf("%0d of %0d rows of the long page measured", measured_rows, LONG_PAGE_ROWS));
  else
    check_segment("long page", 0, LONG_PAGE_ROWS - 1, 1);
  wait_drained();
endtask

task automatic test_page_rate();
  measure_page_rate(1, 2400);
  measure_page_rate(2, 1200);
  long_page();
endtask

// ----------------------------------------------------------------------------
// Line hold-back check
// ----------------------------------------------------------------------------

// A full line is complete on the edge that writes the second record of its
// pair into the partition buffer, and a half line on the write of the last
// record of its page. The held line of the open page is freed by the next
// completion in that page or by the page end. A line freed while no other
// freed line waits, with both outputs ready from then on, must leave before
// any line of its page that completes HOLDBACK_TOLERANCE or more cycles
// after it was freed. Lines freed behind others are not judged, because
// the order between partitions is free.
//
// A line freed with nothing else waiting is chosen within the 4 cycles
// after the freeing write (DENC specification, section 5.3), or 2 cycles
// later if the newly held line is sent first. The check allows 8, since
// that bound is given for a page end rather than a hold-back, and it
// assumes that newer lines do not pass a waiting line for longer. Without
// the partition buffer probe a record is taken as written 8 cycles after
// its acceptance, and the tolerance grows by the 5 cycles that table-write
// holds can add. Arm the check with the block drained and no clear ahead.
localparam int HOLDBACK_TOLERANCE = 8;

typedef struct {
  longint      accept;
  int          page;
  logic [3:0]  partition;
  bit          last;
} holdback_row_t;

typedef struct {
  int          page;
  logic [3:0]  partition;
  longint      complete;
  longint      freed;
  bit          alone;
  bit          reported;
} holdback_line_t;

typedef struct {
  longint      cycle;
  logic [3:0]  partition;
  bit          full;
  bit          last;
  logic [2:0]  flags;
} holdback_exit_t;

bit              holdback_armed = 0;
int              holdback_freed = 0;
holdback_row_t   holdback_rows[$];
holdback_line_t  holdback_lines[$];
holdback_exit_t  holdback_exits[$];
bit              holdback_unpaired[16];

function automatic void holdback_arm();
  if (outputs_outstanding()) begin
    fail("line hold-back check armed with outputs outstanding");
    return;
  end
  holdback_rows.delete();
  holdback_lines.delete();
  holdback_exits.delete();
  foreach (holdback_unpaired[partition])
    holdback_unpaired[partition] = 0;
  holdback_freed = 0;
  holdback_armed = 1;
endfunction

function automatic int holdback_tolerance();
  if (probe_attached)
    return HOLDBACK_TOLERANCE;
  return HOLDBACK_TOLERANCE + RECORD_HELD_LIMIT - RECORD_DERIVED;
endfunction

function automatic void holdback_free();
  int  held  = -1;
  bit  alone = m_line_tready === 1'b1 && m_dict_ready === 1'b1;
  foreach (holdback_lines[i]) begin
    if (holdback_lines[i].freed < 0)
      held = i;
    else
      alone = 0;
  end
  if (held >= 0) begin
    holdback_lines[held].freed = core_cycle;
    holdback_lines[held].alone = alone;
    holdback_freed += int'(alone);
  end
endfunction

function automatic void holdback_write(holdback_row_t row);
  if (holdback_unpaired[row.partition]) begin
    holdback_free();
    holdback_lines.push_back('{row.page, row.partition, core_cycle, -1, 1'b0, 1'b0});
  end
  holdback_unpaired[row.partition] = !holdback_unpaired[row.partition];

  // Page end
  if (row.last) begin
    holdback_free();
    foreach (holdback_unpaired[partition]) begin
      if (holdback_unpaired[partition])
        holdback_lines.push_back('{row.page, 4'(partition), core_cycle, core_cycle, 1'b0, 1'b0});
      holdback_unpaired[partition] = 0;
    end
  end
endfunction

// Called on every core_clk edge before the transfers of that edge
function automatic void holdback_edge();
  if (!holdback_armed)
    return;
  if (!core_rst_n) begin
    holdback_armed = 0;
    return;
  end

  // Ready outputs
  if (m_line_tready !== 1'b1 || m_dict_ready !== 1'b1)
    foreach (holdback_lines[i])
      holdback_lines[i].alone = 0;

  // Partition buffer writes
  if (probe_attached) begin
    if (probe_write === 1'b1 && holdback_rows.size() != 0)
      holdback_write(holdback_rows.pop_front());
  end else begin
    while (holdback_rows.size() != 0 && holdback_rows[0].accept + RECORD_DERIVED <= core_cycle)
      holdback_write(holdback_rows.pop_front());
  end
endfunction

// Called after the model has taken an accepted row
function automatic void holdback_accept(bit last);
  if (!holdback_armed)
    return;
  holdback_rows.push_back('{core_cycle, expected_records[$].page, expected_records[$].partition, last});
endfunction

function automatic void holdback_line(input logic [63:0] keep, input logic [3:0] dest,
                                      input logic [2:0] user, input logic last);
  int              index = -1;
  holdback_line_t  line;

  if (!holdback_armed)
    return;
  holdback_exits.push_back('{core_cycle, dest, keep === 64'hFFFF_FFFF_FFFF_FFFF, last === 1'b1, user});

  // Oldest line of the partition
  foreach (holdback_lines[i])
    if (index < 0 && holdback_lines[i].partition == dest)
      index = i;
  if (index < 0) begin
    fail($sformatf("line of partition %0d left before the hold-back check saw it complete", dest));
    return;
  end
  line = holdback_lines[index];
  holdback_lines.delete(index);

  // Lines freed well before it completed
  foreach (holdback_lines[i]) begin
    if (holdback_lines[i].page == line.page && holdback_lines[i].alone && !holdback_lines[i].reported &&
        holdback_lines[i].freed >= 0 && holdback_lines[i].freed + holdback_tolerance() <= line.complete) begin
      holdback_lines[i].reported = 1;
      fail($sformatf("page %0d: the line of partition %0d, complete in cycle %0d and free from cycle %0d, still waits while the line of partition %0d, complete in cycle %0d, leaves",
                     line.page, holdback_lines[i].partition, holdback_lines[i].complete, holdback_lines[i].freed,
                     dest, line.complete));
    end
  end
endfunction

// ----------------------------------------------------------------------------
// Line hold-back page, run first in short_pages
// ----------------------------------------------------------------------------

// One page of invalid rows, sent as two rows of one partition back to back
// with the pairs 30 cycles apart. Each pair completes a line, which frees
// the line of the pair before it, and the last pair ends the page.
localparam int HOLDBACK_PAIR_GAP = 30;

task automatic line_holdback_page();
  int      partitions [6] = '{5, 7, 2, 9, 1, 8};
  key_t    key;
  longint  start = 0;
  longint  planned;
  string   order    = "";
  string   expected = "";
  string   times    = "";

  cycle_limit = core_cycle + 3000;
  holdback_arm();

  // Pairs
  // core_cycle is read on the falling edge, where it has settled. A row
  // pushed there is driven on the next rising edge and taken on the one
  // after.
  foreach (partitions[pair]) begin
    while (pair > 0 && core_cycle < start + HOLDBACK_PAIR_GAP * pair - 2)
      @(negedge core_clk);
    // Built at length 32 and sent at 40, which hashes the same 32 bytes
    for (int row = 0; row < 2; row++) begin
      key        = traffic.with_hash({4'(partitions[pair]), 28'b0}, 32'hF000_0000, 32);
      key.length = 6'd40;
      push_planned(key, pair == $size(partitions) - 1 && row == 1,
                   $sformatf("partition %0d, row %0d", partitions[pair], row), OUTCOME_INVALID, 0, row == 1);
    end
    wait_rows_taken();
    @(negedge core_clk);
    if (pair == 0)
      start = watched_rows[0].cycle;
  end
  wait_drained();

  // Stimulus
  foreach (partitions[pair]) begin
    planned = start + HOLDBACK_PAIR_GAP * pair;
    if (2 * pair < watched_rows.size() && watched_rows[2 * pair].cycle != planned)
      fail($sformatf("pair of partition %0d accepted in cycle t+%0d, planned t+%0d",
                     partitions[pair], watched_rows[2 * pair].cycle - start, planned - start));
  end

  // Order at the port
  foreach (holdback_exits[i]) begin
    order = {order, $sformatf(" %0d", holdback_exits[i].partition)};
    times = {times, $sformatf(" %0d at t+%0d", holdback_exits[i].partition, holdback_exits[i].cycle - start)};
  end
  foreach (partitions[i])
    expected = {expected, $sformatf(" %0d", partitions[i])};
  note($sformatf("lines left in order%s, partitions%s", order, times));
  if (order != expected)
    fail($sformatf("lines left for partitions%s, expected%s", order, expected));
  foreach (holdback_exits[i]) begin
    if (!holdback_exits[i].full)
      fail($sformatf("line %0d, partition %0d, is a half line", i, holdback_exits[i].partition));
    if (holdback_exits[i].last != (i == holdback_exits.size() - 1))
      fail($sformatf("line %0d, partition %0d, has tlast %0d", i, holdback_exits[i].partition,
                     holdback_exits[i].last));
    if (holdback_exits[i].flags != (i == holdback_exits.size() - 1 ? 3'b100 : 3'b000))
      fail($sformatf("line %0d, partition %0d, has tuser %03b", i, holdback_exits[i].partition,
                     holdback_exits[i].flags));
  end

  // Coverage of the check
  if (holdback_rows.size() != 0 || holdback_lines.size() != 0)
    fail($sformatf("hold-back check: %0d rows never written, %0d lines never left",
                   holdback_rows.size(), holdback_lines.size()));
  if (holdback_freed == 0)
    fail("no line was held back and then freed, so the hold-back check judged none");
  else
    note($sformatf("hold-back check: %0d lines freed with nothing waiting, tolerance %0d cycles",
                   holdback_freed, holdback_tolerance()));
  holdback_armed = 0;
  check_plans("line_holdback");
endtask

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

localparam int TEST_COUNT = 12;

string  test_names [TEST_COUNT] = '{"workload", "dict_bucket_full", "alias", "invalid_length", "stalls",
                                   "short_pages", "clear", "registers", "reset_core", "reset_cfg",
                                   "reset_both", "page_rate"};
bit     test_running = 0;

// Each test runs in a process of its own, which keeps the generated
// functions small enough to compile quickly.
initial begin wait (test_running); if (test_name == "workload")         begin test_workload();         test_running = 0; end end
initial begin wait (test_running); if (test_name == "dict_bucket_full") begin test_dict_bucket_full(); test_running = 0; end end
initial begin wait (test_running); if (test_name == "alias")            begin test_alias();            test_running = 0; end end
initial begin wait (test_running); if (test_name == "invalid_length")   begin test_invalid_length();   test_running = 0; end end
initial begin wait (test_running); if (test_name == "stalls")           begin test_stalls();           test_running = 0; end end
initial begin wait (test_running); if (test_name == "short_pages")      begin test_short_pages();      test_running = 0; end end
initial begin wait (test_running); if (test_name == "clear")            begin test_clear();            test_running = 0; end end
initial begin wait (test_running); if (test_name == "registers")        begin test_registers();        test_running = 0; end end
initial begin wait (test_running); if (test_name == "reset_core")       begin test_reset_core();       test_running = 0; end end
initial begin wait (test_running); if (test_name == "reset_cfg")        begin test_reset_cfg();        test_running = 0; end end
initial begin wait (test_running); if (test_name == "reset_both")       begin test_reset_both();       test_running = 0; end end
initial begin wait (test_running); if (test_name == "page_rate")        begin test_page_rate();        test_running = 0; end end

initial begin
  bit           known_test;
  logic [31:0]  value;

  core_rst_n     = 1'b1;
  cfg_rst_n      = 1'b1;
  s_row_tvalid   = 1'b0;
  s_row_tdata    = '0;
  s_row_tlast    = 1'b0;
  m_line_tready  = 1'b0;
  m_dict_ready   = 1'b0;
  s_axil_awvalid = 1'b0;
  s_axil_awaddr  = '0;
  s_axil_wvalid  = 1'b0;
  s_axil_wdata   = '0;
  s_axil_wstrb   = '0;
  s_axil_bready  = 1'b0;
  s_axil_arvalid = 1'b0;
  s_axil_araddr  = '0;
  s_axil_rready  = 1'b0;
  scan_en        = 1'b0;
  scan_in        = '0;
  measuring      = 0;
  foreach (outcome_count[i])
    outcome_count[i] = 0;

  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  known_test = 0;
  foreach (test_names[i])
    if (test_names[i] == test_name)
      known_test = 1;
  if (!known_test) begin
    fail($sformatf("unknown test %s", test_name));
    bench_finish();
  end
  random_seed(seed);
  hasher_setup();
  model_reset();

  // Power-on reset
  #(period_ns * 0.3);
  cfg_rst_n = 1'b0;
  assert_core_reset();
  repeat (2 * MIN_RESET_EDGES + 2)
    @(posedge core_clk);
  #(period_ns * 0.4);
  cfg_rst_n = 1'b1;
  release_core_reset();

  read_register(REG_PARAMS, value);
  design_depth = int'(value[3:0]);
  if (value[31:4] !== 28'b0 || design_depth < 4 || design_depth > 8 ||
      (BENCH_DEPTH != 0 && design_depth != BENCH_DEPTH))
    fail($sformatf("PARAMS reads %08h", value));
  check_init_busy();

  // Test
  test_running = 1;
  wait (!test_running);

  // Closing checks
  wait_drained();
  check_counters();
  if (traffic.misses != 0)
    fail($sformatf("%0d keys could not be built with the hash asked for", traffic.misses));
  wait_cycles(20);
  if (outputs_outstanding())
    fail("outputs outstanding at the end");
  note($sformatf("%0d rows, %0d new keys, %0d lines, %0d pages since the last core reset",
                 count_rows, count_new_keys, count_lines, count_pages));
  note($sformatf("outcomes: %0d hit, %0d new, %0d invalid, %0d alias, %0d dictionary full, %0d bucket full",
                 outcome_count[OUTCOME_HIT], outcome_count[OUTCOME_NEW], outcome_count[OUTCOME_INVALID],
                 outcome_count[OUTCOME_ALIAS], outcome_count[OUTCOME_DICT_FULL],
                 outcome_count[OUTCOME_BUCKET_FULL]));
  latency_report();
  bench_finish();
end
