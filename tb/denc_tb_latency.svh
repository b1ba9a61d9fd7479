// ============================================================================
// denc_tb_latency.svh  Record latency to the partition buffer write
// ============================================================================

// ----------------------------------------------------------------------------
// Probe
// ----------------------------------------------------------------------------

// The partition buffer write and the sweep flags are inside the design, so
// only a wrapper top drives these (tb/denc_probe_tb.sv in make bench). The
// sign-off bench leaves them alone and measures no latency.
bit            probe_attached    = 0;
logic          probe_write       = 1'b0;
logic          probe_lanes_agree = 1'b1;
logic [6:0]    probe_slot        = 7'd0;
logic [255:0]  probe_data        = 256'd0;
logic          probe_sweep       = 1'b0;

// ----------------------------------------------------------------------------
// Limits
// ----------------------------------------------------------------------------

// A row admitted in its cycle 2 is judged against the 9-cycle limit. A row
// that waits only on table-write cycles, its own or those of a row ahead of
// it, is not under contention but is bounded by the 13-cycle worst case.
// Contention is a stalled output stream, a clear or the reset sweep, and
// those rows are counted apart and not judged.
localparam int RECORD_DERIVED    = 8;
localparam int RECORD_LIMIT      = 9;
localparam int RECORD_HELD_LIMIT = 13;

// ----------------------------------------------------------------------------
// Rows in flight
// ----------------------------------------------------------------------------

// Admission is derived from the accepting edges and the model's new keys
// alone: a row is admitted in its cycle 2 or one cycle after the row ahead
// of it, whichever is later, and never in a table-write cycle, which comes
// five cycles after the admission of a new key. Cycles are numbered by the
// rising edge that ends them.
typedef struct {
  longint        accept;
  longint        admit;
  int            page;
  logic [255:0]  record;
} latency_row_t;

latency_row_t  latency_rows[$];
longint        table_write_cycles[$];
longint        derived_last_admit = -1;

// Contention marks every edge until the design has drained after it: no
// row outstanding at the partition buffer and no record, page or
// dictionary entry outstanding at the ports. Only then does no slot, page
// entry or window entry remain from it. A row with a marked edge between
// its acceptance and its write is contended.
bit            contention_after = 1;
longint        contention_edge  = -1;

int            latency_free[int];
int            latency_held[int];
int            latency_contended[int];
int            latency_dropped = 0;
int            latency_judged  = 0;
int            latency_late    = 0;

// ----------------------------------------------------------------------------
// Monitor steps
// ----------------------------------------------------------------------------

// Rows still in flight at a core reset never reach the buffer.
function automatic void latency_drop();
  latency_dropped += latency_rows.size();
  latency_rows.delete();
  table_write_cycles.delete();
  derived_last_admit = -1;
endfunction

// Called on every core_clk edge before the transfers of that edge
function automatic void latency_edge();
  latency_row_t  row;
  int            latency;
  int            held;
  string         where;

  if (!probe_attached)
    return;

  // Contention
  if (!core_rst_n || probe_sweep !== 1'b0 || m_line_tready !== 1'b1 || m_dict_ready !== 1'b1) begin
    contention_after = 1;
  end else if (contention_after && latency_rows.size() == 0 && !outputs_outstanding()) begin
    contention_after = 0;
    table_write_cycles.delete();
    derived_last_admit = -1;
  end
  if (contention_after)
    contention_edge = core_cycle;

  // The pipeline runs on for two edges after the pin falls, for rows
  // already dropped.
  if (!core_rst_n || !ready_seen)
    return;
  if (probe_lanes_agree !== 1'b1) begin
    fail("the four partition buffer macros differ in write enable or slot");
    return;
  end
  if (probe_write === 1'b0)
    return;
  if (probe_write !== 1'b1) begin
    fail("partition buffer write enable unknown");
    return;
  end

  // Match
  // Rows are admitted in acceptance order and never stall after admission,
  // so every write is the oldest outstanding row's record.
  if (latency_rows.size() == 0) begin
    fail($sformatf("partition buffer slot %0d written with no accepted row outstanding (%s)",
                   probe_slot, describe_record(probe_data)));
    return;
  end
  row     = latency_rows.pop_front();
  latency = int'(core_cycle - row.accept);
  where   = $sformatf("row %0d of page %0d accepted in cycle %0d", row.record[255:208], row.page, row.accept);
  if (probe_data !== row.record) begin
    fail($sformatf("partition buffer slot %0d written with %s, expected %s: %s", probe_slot,
                   describe_record(probe_data), where, describe_record(row.record)));
    return;
  end

  // Judgement
  if (contention_edge >= row.accept) begin
    latency_contended[latency]++;
    return;
  end
  held = int'(row.admit - row.accept - 2);
  latency_judged++;
  if (latency < RECORD_DERIVED + held)
    fail($sformatf("record latency %0d cycles for %s, below the derived %0d with %0d hold cycles",
                   latency, where, RECORD_DERIVED + held, held));
  else if (latency > RECORD_DERIVED + held)
    latency_late++;
  if (held == 0) begin
    latency_free[latency]++;
    if (latency > RECORD_LIMIT)
      fail($sformatf("record latency %0d cycles for %s, admitted without a hold, limit %0d",
                     latency, where, RECORD_LIMIT));
  end else begin
    latency_held[latency]++;
    if (latency > RECORD_HELD_LIMIT)
      fail($sformatf("record latency %0d cycles for %s, %0d table-write hold cycles, limit %0d",
                     latency, where, held, RECORD_HELD_LIMIT));
  end
endfunction

// Called after the model has taken an accepted row
function automatic void latency_accept(bit new_key);
  longint admit = core_cycle + 2;

  if (!probe_attached)
    return;
  if (admit <= derived_last_admit)
    admit = derived_last_admit + 1;
  while (table_write_cycles.size() != 0 && table_write_cycles[0] <= admit) begin
    if (table_write_cycles[0] == admit)
      admit++;
    void'(table_write_cycles.pop_front());
  end
  derived_last_admit = admit;
  if (new_key)
    table_write_cycles.push_back(admit + 5);
  latency_rows.push_back('{core_cycle, admit, expected_records[$].page, expected_records[$].record});
endfunction

// ----------------------------------------------------------------------------
// Report
// ----------------------------------------------------------------------------

function automatic string latency_line(string name, int counts[int], int limit);
  int     rows  = 0;
  int     worst = -1;
  string  spread = "";
  foreach (counts[latency]) begin
    rows += counts[latency];
    worst = latency;
    spread = {spread, $sformatf(" %0d:%0d", latency, counts[latency])};
  end
  if (rows == 0)
    return $sformatf("record latency %s: 0 rows", name);
  return $sformatf("record latency %s: %0d rows, worst %0d cycles%s, by cycles%s", name, rows, worst,
                   limit > 0 ? $sformatf(" (limit %0d)", limit) : "", spread);
endfunction

function automatic void latency_report();
  if (!probe_attached) begin
    note("record latency not measured, no partition buffer probe");
    return;
  end
  if (latency_rows.size() != 0)
    fail($sformatf("%0d accepted rows never written into the partition buffer, oldest accepted in cycle %0d",
                   latency_rows.size(), latency_rows[0].accept));
  note(latency_line("without a hold", latency_free, RECORD_LIMIT));
  note(latency_line("behind table writes", latency_held, RECORD_HELD_LIMIT));
  note(latency_line("under contention, not judged", latency_contended, 0));
  note($sformatf("record latency: %0d of %0d judged rows at the derived figure, %0d above it, %0d rows dropped by a core reset",
                 latency_judged - latency_late, latency_judged, latency_late, latency_dropped));
endfunction
