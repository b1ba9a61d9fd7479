=========================================
Run 044: record latency measured
=========================================

The record latency is the time from a row's acceptance on ``s_row`` to the
write of its record into the partition buffer. The DENC specification,
section 5.1, derives 8 cycles for a row admitted in its cycle 2 against a
limit of 9, and section 5.2 derives a worst case of 13 cycles behind five
table-write cycles. Until this run both figures were derived only. The
testbench now measures every row of every ``make bench`` run. The RTL is
that of f8f0efb and was not changed.

Method
======

The latency runs from the rising ``core_clk`` edge on which ``s_row_tvalid``
and ``s_row_tready`` are both high to the edge on which the partition buffer
macros take the record (``wen_in`` high on all four ``fakeregfile_128x64``
macros of the repacker). A row admitted in its cycle 2 is written on edge 8.

The write is inside the design, and no port shows it: the line that carries
a record leaves on ``m_line`` at a time set by its partner, the held-back
line and the read port. The sign-off rules forbid a bench that reaches
inside the design, and the gate-level runs have no RTL hierarchy. The
sign-off bench ``denc_tb`` therefore only holds the measurement and its
probe inputs, and ``make bench`` builds a wrapper top, ``denc_probe_tb``,
that instantiates ``denc_tb`` and drives those inputs from the macros'
write ports and from the core-domain flags that STATUS shows (INIT_BUSY,
CLEAR_PENDING and CLEAR_BUSY). Without the wrapper the bench prints
``record latency not measured, no partition buffer probe`` and judges
nothing. ``make bench`` fails a run whose log lacks the latency lines.

Rows are admitted in acceptance order and never stall after admission, so
each write belongs to the oldest accepted row that has not been written.
The bench keeps those rows in a queue and compares every written record
bit for bit with the model's record of the oldest one (row index, columns,
uncoded bit and code). A write with no row outstanding, a record that
differs, or a row still unwritten at the end fails the run. Rows in flight
when ``core_rst_n`` falls are dropped and counted.

Rows judged
-----------

Section 5.2 names the holds that are contention: a stalled output stream,
a clear and the reset sweep. The 9-cycle limit does not apply to them.
Table-write cycles are not contention, yet section 5.2 derives 13 cycles
for a row behind five of them, so the 9-cycle limit of section 5.1 can
only apply to a row that is admitted in its cycle 2. The bench judges the
rows as listed below.

.. list-table:: Classes of rows
   :header-rows: 1
   :widths: 24 48 28

   * - Class
     - Rows
     - Limit
   * - Without a hold
     - admitted in cycle 2 by the derivation below, no contention
     - 9 cycles (section 5.1)
   * - Behind table writes
     - admitted later only because of table-write cycles, their own or
       those of a row ahead, no contention
     - 13 cycles (section 5.2)
   * - Under contention
     - any ``core_clk`` edge from acceptance to write with ``m_line_tready``
       or ``m_dict_ready`` low, ``core_rst_n`` low, or a clear or sweep
       flag set, or one that follows such an edge before the design has
       drained
     - counted apart, not judged

The admission cycle is derived from the ports and the model alone. A row
is admitted in its cycle 2 or one cycle after the row ahead of it,
whichever is later, and never in a table-write cycle, which falls five
cycles after the admission of a row that the model codes as a new key. The
derived latency is 8 plus the cycles waited. A judged row that lands
earlier than this fails the run, since the derivation would then not
describe the design and the class of the row could not be trusted.

Contention lasts until the design has drained: no row outstanding at the
partition buffer, and no record, page or dictionary entry outstanding at
the ports. A stall leaves slots, page-end entries and window entries
behind, which can hold later rows after the ready rises. The rule is
conservative, so some rows that met no hold are counted as contended.

Results
=======

``make bench`` on 305de0c built the wrapper in 39.5 s and ran the 12 runs
of ``design.json`` in 3.3 s of CPU time, 43.6 s in all. Every run passed.
Each run's distribution is given below as latency:rows.

.. code-block:: text

   run                        without a hold   behind table writes            contended
                              worst  rows      worst  rows by latency          rows  worst
   test=workload,seed=1         8    9,846      13   9:1353 10:164 11:57        0     -
                                                      12:39 13:142
   test=dict_bucket_full,seed=2 8    2,491      13   9:160 10:104 11:94       211    12
                                                      12:237 13:819
   test=alias,seed=4            8      227      12   9:103 10:28 11:12        211    13
                                                      12:3
   test=invalid_length,seed=5   8      465      13   9:236 10:57 11:35          0     -
                                                      12:7 13:3
   test=stalls,seed=6           8       41      12   9:32 10:14 11:11       4,033   298
                                                      12:2
   test=short_pages,seed=7      8      429      13   13:17                    458   171
   test=clear,seed=8            8    1,074      13   9:625 10:224 11:421      156   590
                                                      12:392 13:193
   test=registers,seed=9        8      301      13   9:171 10:74 11:52          0     -
                                                      12:38 13:54
   test=reset_core,seed=10      8       15      11   9:8 10:4 11:1          1,425    22
   test=reset_cfg,seed=11       8      318      13   9:190 10:85 11:97        800    15
                                                      12:42 13:78
   test=reset_both,seed=12      8      127      13   9:86 10:44 11:35         974    32
                                                      12:16 13:13
   test=page_rate,seed=13       8   71,908      13   9:738 10:134 11:151        0     -
                                                      12:66 13:45

Every row without a hold landed in 8 cycles, 87,242 rows in all. The 7,806
rows behind table writes landed in 9 to 13 cycles, and nine runs reached
the 13 of section 5.2. Every one of the 95,048 judged rows landed exactly
at its derived latency. The 8,268 contended rows ranged from 8 to 590
cycles, the longest behind a clear in test=clear. test=reset_core dropped
17 rows and test=reset_both 12 at a core reset. A line from the log of
test=workload reads:

.. code-block:: text

   workload cycle 12928: record latency without a hold: 9846 rows, worst 8
   cycles (limit 9), by cycles 8:9846

The sign-off command ran on the same sources (``signoff run
signoff/denc.toml --only design,bench``) and gave ``PASS design 14 of 14
items passed`` with ``bench/inside: 0 places where the bench reaches inside
the design``, ``PASS bench 16 of 16 items passed, 43 s`` and
``bench_cycles=12506``, as before. Its runs print the note that no probe is
attached. ``make bench-depth4`` passed with 12,614 cycles and measures no
latency.

Bad input
=========

``make bad-inputs`` gained a record latency kind. It runs ``make bench``
with test=workload on the RTL and on a copy patched by
``tests/bad_inputs/record_latency_stage.patch``, which puts one more
register stage between the RECORD registers and the repacker. The bad row
passes only when the run's first error is the latency check's own line.
The whole target ran in 187 s with the release build's placed database
as ``BAD_BASE``, and all 16 rows were as expected:

.. code-block:: text

   role check  input                                       result
   good bench  rtl/, test=workload,seed=1                  PASS   record latency without a hold:
                                                                  9846 rows, worst 8 cycles (limit 9)
   bad  bench  one more stage before the partition buffer  FAIL as expected
        test=workload,seed=1: FAIL at ERROR test workload cycle 300: record latency 14 cycles
        for row 5 of page 0 accepted in cycle 286, 5 table-write hold cycles, limit 13

With one more stage a row without a hold lands in 9 cycles, which the
limit of section 5.1 allows, so the copy fails on the 13-cycle bound of
rows behind five table-write cycles. On all 12 runs the copy failed 9 and
passed test=alias, test=stalls and test=reset_core, whose judged rows met
at most four table-write cycles. Those three reported none of their judged
rows at the derived figure (0 of 372 in test=alias), since every row landed
one cycle late. A copy with two more stages, built by hand and not
committed, failed test=workload on the 9-cycle limit itself:

.. code-block:: text

   ERROR test workload cycle 291: record latency 10 cycles for row 0 of page 0
   accepted in cycle 281, admitted without a hold, limit 9

Not done
========

The latency is measured in RTL simulation only. The sign-off runs, the
gate-level runs and the mutants use ``denc_tb`` without the wrapper and
measure nothing, and CI runs the sign-off bench, not ``make bench``. The
window depth 4 bench has no probe, since its window holds are neither
contention nor covered by the bound of section 5.2. The contended rows
have no limit. The DENC design review, item R10, still calls a table-write
cycle contention for the table ports, which section 5.2 of the
specification did not when this run was made. Section 5.2 now names
table-write cycles and credit holds contention, as item R10 and the plan's
latency line do, and gives this run's measured figures.
