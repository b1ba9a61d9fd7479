==================
DENC design review
==================

The faults that the plan's design review found before design work are
listed below. Findings R1 to R11 are that review's findings on the plan, S1
to S5 its findings on the corrected plan, C1 to C3
from the reports of the first routed pass (run record 009), and C13 from the
third full pass (run record 015). C4 to C12 changed the flow only, and the
run records that hold them are named in the table after the findings. Each
row gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Tests are testbench runs, named by their ``test=``
argument.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Key K takes code 2000 late in a page while ``m_dict_ready`` is low,
       so its window entry stays. A clear restarts the codes at 0, and a row
       of the next page with K matches the old entry and takes 2000, which
       the new dictionary later gives to another key. A new key in the same
       bucket also merges K's old way back into the swept table.
     - high
     - Admission stops after the last row of the page. The sweep starts only
       when that row's table writes are done and the window has drained to
       the dictionary stream.
     - test=clear
   * - R2
     - Sixteen partitions each hold one record of page N at its end. While
       their half lines are flushed, rows of page N+1 land in the same
       partitions, and the last flush pairs records of both pages. One-row
       pages back to back also had nowhere to keep their trailers.
     - high
     - Each slot carries a page number and records of two pages are never
       paired. Every line of a page leaves before the next page's lines. The
       trailer beat is dropped, and the last line of a page carries
       ``m_line_tlast`` and the flags. A page-end entry is an admission
       credit for a last row.
     - test=short_pages
   * - R3
     - A run of one key sends all rows to one partition. A slot is held for
       at least 9 cycles from admission to the read of its line, and 8 fixed
       slots a partition carry at most 0.89 rows per cycle. A page end with
       15 half lines ahead of such a run costs about 8 more cycles.
     - high
     - The 128 slots form one pool, with a linked list for each partition
       and a free list.
     - test=workload
   * - R4
     - The kit's SRAM models OR the write data into the array. After power-up
       0 OR X stays X, and the first lookup is unknown. After a clear the old
       ways stay valid, and a reissued code's key word becomes the old key OR
       the new one. A read with an unknown address wipes the whole array.
     - high
     - Replace-on-write models of all three macros, named for sign-off. Chip
       enables only for a valid row, a table write or a sweep.
     - ``make xcheck``, test=clear
   * - R5
     - K1 and K2 differ but share bucket, fingerprint and length. K2 reads
       the bucket before K1's tag write and finds no candidate, and the
       window compares whole keys only. K2 becomes a second way with the
       same fingerprint and length, and later lookups can pick the wrong
       way.
     - medium
     - A window entry of the same bucket, fingerprint and length with
       another key counts as an alias.
     - test=alias
   * - R6
     - With an entry reserved for each row in flight, a row at depth 4
       must be sure of a fifth entry. Hits then run at 0.80 rows per cycle
       and new keys at 4 per 9 cycles.
     - medium
     - Entries are reserved only for rows that may insert. The rate at each
       depth is derived in the DENC specification, section 4.3.
     - test=workload, ``make bench-depth4``
   * - R7
     - ``core_rst_n`` falls between edges while ``s_row_tvalid`` and
       ``s_row_tready`` are high. With a synchronous reset alone,
       ``s_row_tready`` stays high until the next edge, and the row is taken
       and lost. The output valids and the AXI4-Lite handshakes fail in the
       same way.
     - medium
     - The synchronizer asserts at once from the pin, and each handshake
       output is gated by it.
     - test=reset_core, test=reset_cfg, test=reset_both
   * - R8
     - A window valid bit sits behind its insert clock gate. In reset the
       enable is 0, the gate passes no edge and the bit keeps its power-up
       value. Simulation can pass on an unknown edge while the silicon
       fails.
     - medium
     - The clock-gate wrapper opens while its domain is in reset.
     - ``make xcheck``, test=reset_core and test=reset_both on the netlist
   * - R9
     - The macros ask 50 ps of hold on each input, 58 ps with uncertainty.
       A short path from an LVT flip-flop gives about 32 ps at the fast
       corner, 26 ps short on some of the 3,256 macro inputs.
     - medium
     - The SRAM clocks are scheduled early (S2), and buffers fix any
       remaining hold.
     - hold at SS, TT and FF in the whole sign-off run of run record 049,
       layout B (worst +1.3 ps; paths into a macro +8.6 ps at FF, an
       estimate on the macros' typical view)
   * - R10
     - Two new keys resolve back to back while a later row waits for
       admission. It meets two table-write cycles and lands in cycle 10,
       and a longer run of new keys pushes it further.
     - medium
     - None needed, because a table-write cycle is contention for the table
       ports. A row without contention lands in cycle 8, each hold adds one,
       and the worst case is derived in the DENC specification, section 5.2.
       The bench measures it at the partition buffer write (run record 044:
       8 cycles without a hold, 9 to 13 behind table writes).
     - test=short_pages
   * - R11
     - The unit estimates summed to 33,000 cells, and ``WINDOW_DEPTH`` from
       4 to 8 moves the count by about 4,600. No legal depth reaches 50,000
       on the estimates. The floorplan widths also rest on the cell
       area.
     - low
     - The size is the synthesized cell count, buffers and ties aside, with
       a bottom-up count by unit from the first synthesis. The planned size
       is corrected if no depth reaches it, and nothing is added. Channels
       and strips are derived again at RTL freeze.
     - run record 001, first synthesis: 45,914 logic cells at depth 8, so
       the planned size is corrected to 46,000 (specification, section 13)
   * - S1
     - Pages A, B and C have one row each, A and C fall in one partition
       and the line output is stalled. With a page parity bit A and C look
       like one page, and the partition sends them as one full line, which
       mixes the pages and ends A out of order.
     - high
     - Each slot carries a 5-bit page number. At most 32 pages are in the
       pool at once (31 page-end entries and the open page).
     - test=short_pages
   * - S2
     - The SRAM clock pins were to be scheduled 40 ps after the flip-flops.
       A later capture clock at each macro input makes the 26 ps hold
       shortfall 66 ps.
     - medium
     - The SRAM clocks are scheduled about 40 ps before the mean flip-flop
       arrival, with the clock tree. Setup into the macros keeps 672 ps of
       slack, and the read paths gain 40 ps.
     - the tree stage of run record 025 (FLW 711 lines, DENC
       specification, section 9.1): 11 of the 16 macros within 10 ps of
       the target, five up to 24.9 ps late, which is left open. Hold as R9
   * - S3
     - With the synchronizer output resetting internal state directly, a
       configuration reset alone clears the clear-pulse flip-flop at any
       phase. The core flip-flop that samples the pulse can then catch it
       changing and start a spurious clear, or lose a real one, in a running
       core. The same asynchronous edge reaches clock gates and reset inputs
       on no timed path.
     - medium
     - Internal state, clock gates and logic between the domains use the
       synchronizer output after two plain flip-flops on the domain's clock,
       so assertion is synchronous inside. The port gating still acts from
       the pin at once, and the neighbours on each clock must share its
       reset (DENC integration notes, section 5).
     - test=reset_core, test=reset_cfg, test=reset_both, ``make xcheck``
   * - S4
     - A clear meets the next page boundary, which depends on when the write
       reaches the core. A reader of the lines cannot tell whether the codes
       of a page belong to the old or the new dictionary.
     - low
     - CLEAR_PAGES latches PAGES when the clear starts. Pages admitted after
       that use the new dictionary.
     - test=clear, test=registers
   * - S5
     - The two clocks reach the pins through the parent's tree. A path from
       ``core_clk`` to ``cfg_clk``, such as a counter read, meets up to
       10 ps of skew that the block's timing does not see, more than its
       8 ps hold uncertainty.
     - medium
     - A skew of at most 10 ps between the clock pins at any corner is an
       integration requirement. It is added to the uncertainty of paths
       between the clocks, 40 ps for setup and 18 ps for hold.
     - paths between the clocks, among the timing checks of the sign-off
       run of run record 018, without a separate figure
   * - C1
     - ``m_dict_ready`` spends 550 ps outside and reached the clock-gate
       enable of the 272-bit dictionary output register, which is checked a
       gated subtree before its registers: setup missed by 139 ps after
       routing. ``s_row_tvalid``, ``m_line_tready`` and ``s_axil_arvalid``
       reached gate enables or wide enables the same way, the late insert
       decision reached the window's entry gates (14 ps short), and the
       core reset reached the tag banks through the sweep enable (11 ps
       short).
     - high
     - No input port reaches a gate enable or a wide select in its arrival
       cycle (specification, section 10). The dictionary and line outputs
       leave from their entries through registered selects, the ingest
       entries load on the registered ready, and AXI4-Lite reads decode a
       registered address. The window's entry gates serve at most 64
       flip-flops each and their enable comes from registered compare
       results. The sweep enable comes from registers only.
     - every bench run, ``make lint`` and setup in the sign-off run's
       timing check. In run record 018 the output misses start at
       ``dict_output.read_slot`` and the worst of the five inside at
       ``resolve_valid``. The other four were not listed.
   * - C2
     - One-row and two-row pages that follow a page end with many half
       lines meet page-end holds, because the read-port backlog delays the
       choice of their last lines while the 8-entry queue fills. The
       throughput of the specification has no page-length condition.
     - medium
     - The page-end queue has 31 entries and page numbers have 5 bits
       (specification, sections 6.2 and 6.3).
     - test=page_rate, test=short_pages
   * - C3
     - At ``WINDOW_DEPTH`` 8 the top window entry could hold a key only while
       no row resolved, and its key had always left on the dictionary
       stream already, so its 299 flip-flops served nothing.
     - medium
     - The dictionary head reads the entries directly, so the oldest entry
       is the one on ``m_dict_data`` when the stream stalls. The top entry
       keeps no tag or way and has no compare. A row that resolved while it
       was valid would miss its key, which the bench sees at the ports: with
       the admission credit loosened by one entry, test=stalls fails on
       NEW_KEYS and on the dictionary stream. Since C13 the two oldest
       waiting keys leave from the output registers, and the top entry keeps
       only its state.
     - test=stalls (its first phase fills the window)
   * - C13
     - After the freeze, ``m_dict_data`` was still selected from the window
       entries by the head, in the middle of the die and 200 µm from the east
       pins: output setup missed by 91.2 ps on 266 outputs, ``m_dict_ready``
       to the head by 65.5 ps, and the gated window entries were port
       registers whose clock arrived 79 ps from the mean.
     - high
     - Two 272-bit output registers at the east edge, written in turn from
       registered state. ``m_dict_ready`` reaches only their read pointer,
       count, valid and a registered accept (specification, section 4.2).
       The window keeps an entry until the port accepts it, so exactly
       ``WINDOW_DEPTH`` keys still wait on a stalled stream, and the top
       entry, whose key has then always been sent, keeps no key.
       After run 018 the read pointer was copied eight times, one copy a
       34-bit slice (commit 47f0556), since its fanout to 272 multiplexers
       took 190 ps of the 420 ps inside.
     - test=stalls, every bench run, and mutants in run records 016 and
       018. Output setup went from -91.2 ps (run 015) to -3.0 ps over bare
       wire (run 016) and -56.8 ps with the slew limit met at the ports
       (run 018), and port skew from 79.1 to 54.6 ps. With the copied
       pointer the bench's 12 runs passed and the command's mutants kept
       the survivors 7 and 104 of run 018. With the output stage and its
       control registers beside the pins (d947d77), run 023's sign-off run
       read -31.2 ps on 5 of 878 output endpoints, with port skew met; on
       run 025's base layout (before the ECO stage) the sign-off run found
       output setup met on all 878, and on the judged layout of run 029
       setup and hold were met everywhere. Port skew was 59.2 ps there, on
       the output stage's early registers; the clock-driver stage of
       abd0d7f slows their clock drivers by a flavour, and run 030 met it
       at every corner (49.0 ps at SS).

The flow-only findings of the first routed pass are recorded in these run
records.

.. list-table:: Flow findings and their run records
   :header-rows: 1
   :widths: 10 40 50

   * - ID
     - Finding
     - Run records
   * - C4
     - outline derived at RTL freeze
     - 006, 010, 011
   * - C5
     - one flow variant built by make signoff
     - 012, 013
   * - C6
     - hold at both corners
     - 011, 013, 015, 028, 029
   * - C7
     - clock slew
     - 015, 018, 023, 028, 029
   * - C8
     - data slew and the repair at global route
     - 008, 016, 018, 028, 033, 035
   * - C9
     - clock trunks on M6 and M7
     - 015, 031, 034
   * - C10
     - IR drop at the parent's feed points
     - 015, 016
   * - C11
     - the rest of the command's groups
     - 013, 015, 030
   * - C12
     - shift mode timing (the case analysis at the scan flops' SE pins,
       with the clock gates' test enable left timed)
     - 007 (the untimed endpoints), 013 onwards (shift mode in every
       sign-off run)
