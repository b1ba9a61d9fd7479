// ============================================================================
// denc_tb_model.svh  Reference model and output scoreboard
// ============================================================================

// ----------------------------------------------------------------------------
// Hash check
// ----------------------------------------------------------------------------

// Known answers: the customary check string, and two 32-byte vectors of
// iSCSI (RFC 3720), appendix B.4, there printed lowest byte first.
function automatic void hasher_setup();
  logic [255:0] ascending;
  logic [31:0]  value;

  hasher  = new();
  traffic = new(hasher);
  for (int i = 0; i < 32; i++)
    ascending[8*i +: 8] = 8'(i);

  value = hasher.crc32c(256'h39_38_37_36_35_34_33_32_31, 9);
  if (value !== 32'hE306_9283)
    fail($sformatf("CRC32C of \"123456789\" is %08h, expected e3069283", value));
  value = hasher.hash(256'b0);
  if (value !== 32'h8A91_36AA)
    fail($sformatf("CRC32C of 32 zero bytes is %08h, expected 8a9136aa", value));
  value = hasher.hash(ascending);
  if (value !== 32'h46DD_794E)
    fail($sformatf("CRC32C of bytes 00 to 1f is %08h, expected 46dd794e", value));
endfunction

// ----------------------------------------------------------------------------
// Dictionary model
// ----------------------------------------------------------------------------

localparam int BUCKETS = 1024;
localparam int WAYS    = 4;
localparam int CODES   = 2048;

typedef enum int {
  OUTCOME_HIT,
  OUTCOME_NEW,
  OUTCOME_INVALID,
  OUTCOME_ALIAS,
  OUTCOME_DICT_FULL,
  OUTCOME_BUCKET_FULL
} outcome_t;

bit           tag_valid       [BUCKETS][WAYS];
logic [13:0]  tag_fingerprint [BUCKETS][WAYS];
logic [5:0]   tag_length      [BUCKETS][WAYS];
logic [10:0]  tag_code        [BUCKETS][WAYS];
logic [255:0] dict_key        [CODES];
int           codes_issued;

// Register counters
logic [31:0]  count_rows;
logic [31:0]  count_new_keys;
logic [31:0]  count_uncoded;
logic [31:0]  count_pages;
logic [31:0]  count_flagged;
logic [31:0]  count_lines;
logic [31:0]  count_clear_pages;

// Open page
bit           page_open;
longint       page_row;
logic [2:0]   page_flags;
int           page_serial = 0;
bit           clear_waiting;

// Statistics for the tests
int           outcome_count [6];
outcome_t     accepted_outcome;
bit           measuring;
longint       measured_rows;
longint       measured_new_keys;
longint       measure_accept_cycle[$];
longint       measure_new_keys[$];

// ----------------------------------------------------------------------------
// Expected outputs
// ----------------------------------------------------------------------------

typedef struct {
  int           page;
  logic [3:0]   partition;
  logic [255:0] record;
} expected_record_t;

typedef struct {
  int           page;
  bit           closed;
  logic [2:0]   flags;
} expected_page_t;

expected_record_t  expected_records[$];
expected_page_t    expected_pages[$];
logic [271:0]      expected_dict[$];
string             expected_dict_labels[$];

// ----------------------------------------------------------------------------
// Watched rows
// ----------------------------------------------------------------------------

// A row pushed with a label is logged at acceptance, and its record and
// page flags are reported under that label.
typedef struct {
  string        label;
  longint       cycle;
  int           page;
  longint       row;
  outcome_t     outcome;
  logic [10:0]  code;
} watched_row_t;

watched_row_t  watched_rows[$];
string         watch_labels[longint];
string         watch_page_labels[int];
int            watched_records = 0;

function automatic longint watch_place(input int page, input longint row);
  return (longint'(page) << 32) | row;
endfunction

// ----------------------------------------------------------------------------
// Row processing
// ----------------------------------------------------------------------------

function automatic void clear_tables();
  for (int bucket = 0; bucket < BUCKETS; bucket++)
    for (int way = 0; way < WAYS; way++)
      tag_valid[bucket][way] = 0;
  codes_issued = 0;
endfunction

function automatic void model_reset();
  clear_tables();
  count_rows        = 0;
  count_new_keys    = 0;
  count_uncoded     = 0;
  count_pages       = 0;
  count_flagged     = 0;
  count_lines       = 0;
  count_clear_pages = 0;
  page_open         = 0;
  page_row          = 0;
  page_flags        = 0;
  clear_waiting     = 0;
  expected_records.delete();
  expected_pages.delete();
  expected_dict.delete();
  expected_dict_labels.delete();
endfunction

function automatic void model_clear();
  clear_tables();
  count_clear_pages = count_pages;
  clear_waiting     = 0;
endfunction

// A clear takes effect after the page that is open when the request lands,
// or at once between pages.
function automatic void request_clear();
  if (page_open)
    clear_waiting = 1;
  else
    model_clear();
endfunction

function automatic outcome_t lookup(input logic [255:0] padded, input logic [5:0] length,
                                    input logic [31:0] hash, output logic [10:0] code);
  int           candidate = -1;
  int           free_way  = -1;
  logic [9:0]   bucket      = hash[9:0];
  logic [13:0]  fingerprint = hash[23:10];

  code = 11'd0;
  if (length == 0 || length > 32)
    return OUTCOME_INVALID;

  for (int way = WAYS - 1; way >= 0; way--) begin
    if (tag_valid[bucket][way]) begin
      if (tag_fingerprint[bucket][way] == fingerprint && tag_length[bucket][way] == length)
        candidate = way;
    end else begin
      free_way = way;
    end
  end

  if (candidate >= 0) begin
    if (dict_key[tag_code[bucket][candidate]] == padded) begin
      code = tag_code[bucket][candidate];
      return OUTCOME_HIT;
    end
    return OUTCOME_ALIAS;
  end
  if (codes_issued == CODES)
    return OUTCOME_DICT_FULL;
  if (free_way < 0)
    return OUTCOME_BUCKET_FULL;

  code = 11'(codes_issued);
  tag_valid[bucket][free_way]       = 1;
  tag_fingerprint[bucket][free_way] = fingerprint;
  tag_length[bucket][free_way]      = length;
  tag_code[bucket][free_way]        = code;
  dict_key[code]                    = padded;
  codes_issued++;
  return OUTCOME_NEW;
endfunction

// Rows are modelled one at a time in acceptance order.
function automatic void model_accept(input logic [511:0] data, input bit last, input string label = "");
  logic [5:0]   length  = data[453:448];
  logic [255:0] padded  = hasher.pad(data[255:0], data[453:448]);
  logic [31:0]  hash    = hasher.hash(padded);
  logic [10:0]  code;
  logic [2:0]   flags   = 3'b000;
  bit           uncoded = 1;
  outcome_t     outcome;

  outcome = lookup(padded, length, hash, code);
  outcome_count[outcome]++;
  accepted_outcome = outcome;
  case (outcome)
    OUTCOME_HIT:         uncoded = 0;
    OUTCOME_NEW:         uncoded = 0;
    OUTCOME_INVALID:     flags = 3'b100;
    OUTCOME_ALIAS:       flags = 3'b010;
    OUTCOME_BUCKET_FULL: flags = 3'b010;
    OUTCOME_DICT_FULL:   flags = 3'b001;
    default:             flags = 3'b000;
  endcase

  if (outcome == OUTCOME_NEW) begin
    expected_dict.push_back({5'(length - 1), code, padded});
    expected_dict_labels.push_back(label == "" ? "" : {" [", label, "]"});
    count_new_keys++;
  end

  if (!page_open) begin
    expected_pages.push_back('{page_serial, 1'b0, 3'b000});
    page_open  = 1;
    page_row   = 0;
    page_flags = 3'b000;
  end
  if (label != "") begin
    watched_rows.push_back('{label, core_cycle, page_serial, page_row, outcome, code});
    watch_labels[watch_place(page_serial, page_row)] = label;
    watch_page_labels[page_serial] = label;
  end
  expected_records.push_back('{page_serial, hash[31:28],
                               {48'(page_row), data[447:256], 4'b0000, uncoded, code}});
  page_flags = page_flags | flags;
  page_row++;
  count_rows++;
  if (uncoded)
    count_uncoded++;
  if (measuring) begin
    measured_rows++;
    if (outcome == OUTCOME_NEW)
      measured_new_keys++;
    measure_accept_cycle.push_back(core_cycle);
    measure_new_keys.push_back(measured_new_keys);
  end

  if (last) begin
    expected_pages[expected_pages.size() - 1].closed = 1;
    expected_pages[expected_pages.size() - 1].flags  = page_flags;
    page_open = 0;
    page_serial++;
    count_pages++;
    if (clear_waiting)
      model_clear();
  end
endfunction

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------

function automatic string describe_record(input logic [255:0] record);
  return $sformatf("row %0d code %0d uncoded %0d columns ..%08h zeros %h",
                   record[255:208], record[10:0], record[11], record[47:16], record[15:12]);
endfunction

function automatic int find_record(input int page, input logic [3:0] partition);
  foreach (expected_records[i])
    if (expected_records[i].page == page && expected_records[i].partition == partition)
      return i;
  return -1;
endfunction

function automatic bit page_has_records(input int page);
  foreach (expected_records[i])
    if (expected_records[i].page == page)
      return 1;
  return 0;
endfunction

function automatic void check_record(input int index, input logic [255:0] actual, input string where);
  longint  place = watch_place(expected_records[index].page, expected_records[index].record[255:208]);
  string   label = watch_labels.exists(place) ? {" [", watch_labels[place], "]"} : "";
  if (actual !== expected_records[index].record)
    fail($sformatf("%s%s: expected %s, got %s", where, label,
                   describe_record(expected_records[index].record), describe_record(actual)));
  else if (label != "")
    watched_records++;
endfunction

function automatic void scoreboard_line(input logic [511:0] data, input logic [63:0] keep,
                                        input logic [3:0] dest, input logic [2:0] user,
                                        input logic last);
  expected_page_t page;
  int             index;
  bit             full = (keep === 64'hFFFF_FFFF_FFFF_FFFF);
  bit             half = (keep === 64'h0000_0000_FFFF_FFFF);
  string          where;

  count_lines++;
  if (expected_pages.size() == 0) begin
    fail($sformatf("line for partition %0d with no row outstanding (%s)", dest, describe_record(data[255:0])));
    return;
  end
  page  = expected_pages[0];
  where = $sformatf("line of page %0d partition %0d", page.page, dest);
  if (!full && !half) begin
    fail($sformatf("%s: tkeep %016h", where, keep));
    return;
  end

  // Older record
  index = find_record(page.page, dest);
  if (index < 0) begin
    fail($sformatf("%s: no record of this page is outstanding there (%s)", where,
                   describe_record(data[255:0])));
    return;
  end
  check_record(index, data[255:0], {where, " lower half"});
  expected_records.delete(index);

  // Younger record or padding
  if (full) begin
    index = find_record(page.page, dest);
    if (index < 0) begin
      fail($sformatf("%s: full line but one record was outstanding", where));
    end else begin
      check_record(index, data[511:256], {where, " upper half"});
      expected_records.delete(index);
    end
  end else begin
    if (data[511:256] !== 256'b0)
      fail($sformatf("%s: half line with nonzero upper data", where));
    if (!page.closed)
      fail($sformatf("%s: half line before the page ended", where));
    else if (find_record(page.page, dest) >= 0)
      fail($sformatf("%s: half line while more records of the partition were outstanding", where));
  end

  // Page end
  if (last === 1'b1) begin
    if (!page.closed)
      fail($sformatf("%s: tlast before the page's last row was accepted", where));
    else if (page_has_records(page.page))
      fail($sformatf("%s: tlast with records of the page outstanding", where));
    if (user !== page.flags)
      fail($sformatf("%s%s: tuser %03b, expected page flags %03b", where,
                     watch_page_labels.exists(page.page) ? {" [", watch_page_labels[page.page], "]"} : "",
                     user, page.flags));
    if (user !== 3'b000)
      count_flagged++;
    expected_pages.delete(0);
  end else begin
    if (user !== 3'b000)
      fail($sformatf("%s: tuser %03b without tlast", where, user));
    if (page.closed && !page_has_records(page.page)) begin
      fail($sformatf("%s: the page's last line left without tlast", where));
      expected_pages.delete(0);
    end
  end
endfunction

function automatic void scoreboard_dict(input logic [271:0] data);
  logic [271:0] expected;
  string        label;
  if (expected_dict.size() == 0) begin
    fail($sformatf("dictionary entry code %0d with no new key outstanding", data[266:256]));
    return;
  end
  expected = expected_dict.pop_front();
  label    = expected_dict_labels.pop_front();
  if (data !== expected)
    fail($sformatf("dictionary entry%s: expected code %0d length %0d key %h, got code %0d length %0d key %h",
                   label, expected[266:256], expected[271:267] + 1, expected[255:0],
                   data[266:256], data[271:267] + 1, data[255:0]));
endfunction

function automatic bit outputs_outstanding();
  return expected_records.size() != 0 || expected_pages.size() != 0 || expected_dict.size() != 0;
endfunction
