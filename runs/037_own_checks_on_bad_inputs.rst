===================================
Run 037: own checks on bad inputs
===================================

Six of the own checks (``make lint``, ``make xcheck``, ``make check-slvt``,
``make check-outline``, ``make check-utilization`` and ``make
feed-points``) had not been seen to fail on a bad input. ``make
bad-inputs`` (``make/bad_inputs.mk``, ``tests/bad_inputs/``) now runs each
of them on its good input and then on an input with one deliberate fault,
through the make variables that the targets already take. The first run
changed no check, flow or RTL file. It was made in a scratch clone at
f8f0efb with the files of branch ``bad-inputs``.

Inputs
======

The bad RTL is a copy of ``rtl/`` with one patch of ``tests/bad_inputs/``
applied (``patch -F0``, so that a patch that no longer fits stops the row).
The bad databases are copies of ci-flow's ``3_place.odb`` written by
``tests/bad_inputs/bad_odb.tcl`` through the ORFS ``run`` target. No final
routed database was built, so the database checks read the placed database
in place of ``FINAL_ODB``, and ``4_cts.odb`` from ``make cts`` served as
``TREE_ODB``.

A bad row passes only when the check exits non-zero and its log holds both
the line that names the fault and the check's own closing line, so that a
crash or a missing file reads as a failure of the row. The faults are:

.. code-block:: text

   check              fault
   lint               clear_pages <= pages[15:0] in denc_regs.v (16 bits into 32)
   xcheck             write_response_valid left out of the cfg reset in denc_regs.v
   check-slvt         LVT cells swapped to their SLVT twins until 40% are SLVT
   check-outline      s_row_tdata[0] moved from the west to the east edge, same layer
   check-utilization  logic cells removed until 52.00% of the core is used
   feed-points        the VDD M9 strap at x = 71.48 um removed (bump column x = 72.5 um)

Result
======

``make ci-flow`` took 16 min 32 s and ``make cts`` 25 min 26 s, both at 4
threads beside other runs on the machine. ``make bad-inputs``, started at
02:32, took 98 s with every check at one thread. Every good input passed
and every bad one failed on its own line, as the table shows:

.. code-block:: text

   check              good input                   bad input, line of the log
   lint               LINT PASS                    %Warning-WIDTHEXPAND: .../denc_regs.v:159:21:
                                                   Operator ASSIGNDLY expects 32 bits on the
                                                   Assign RHS, but Assign RHS's SEL generates
                                                   16 bits.
   xcheck             XCHECK PASS after 398        XCHECK FAIL: 2 cycles with an unknown control
                      cycles                       output
   check-slvt         SLVT 4087 of 72103, 5.7 %    SLVT 28842 of 72103 standard cells, 40.0 %
                                                   (limit 35 %)
   check-outline      PASS, CI sections            check_floorplan: FAIL pins: s_row_tdata[0] is
                                                   not on the west edge
   check-utilization  56.42% in 4_cts.odb          check_floorplan: FAIL utilization: 52.00% of
                                                   the core without hold buffers, outside 56% +-
                                                   1 point
   feed-points        150 VDD, 135 VSS points      Error: feed_points.tcl, 63 feed_points: no VDD
                                                   strap under the bump at 72.5 13.5

Each floorplan row also printed ``check_floorplan: 1 failures``, and the
lint row ``%Error: Exiting due to 1 warning(s)``, so no other fault was
found. The feed-point file that the good run wrote from ``3_place.odb`` is
byte for byte ``signoff/denc.feed.toml``, since the straps are laid at the
floorplan. The placed database is 55.39% used, inside the band as well.

The target was itself tried on two wrong set-ups in a copy of its script.
With the good RTL passed as the lint row's bad input it reported ``PASSED
on a bad input`` and exited 1, and with a missing database for check-slvt
it reported ``FAIL (exit 2), other reason`` and exited 1.

Gaps and their fixes
====================

The first run found two weaknesses, which it showed as gap rows that left
its verdict alone.

The control vector of ``tests/xcheck/denc_xcheck_tb.v`` was declared
``[30:0]``, but its concatenation is 33 bits wide, so its two top terms,
``s_row_tready`` and ``m_line_tvalid``, were cut off. An unknown
``m_line_tvalid`` still showed through the sideband terms that it masks
whenever one of those fields was not zero. An unknown ``s_row_tready`` was
never seen: a copy of the RTL that drives it unknown while ``core_reset``
is high (``tests/bad_inputs/xcheck_ready.patch``) passed with ``XCHECK
PASS after 398 cycles``.

``make feed-points`` wrote the feed-point file from the layout and never
read the one it was given. It failed only when a bump had no strap of its
net under it or a supply had no M9 strap. A file with one VDD point moved
10 um was passed as ``FEED_POINTS``, and the target passed and wrote the
right points over it. Run with the default ``FEED_POINTS``, it rewrote the
committed ``signoff/denc.feed.toml`` in place, which sign-off then read.

The vector is now ``[32:0]``. ``make feed-points`` now writes the file from
the layout into ``build/checks/feed_points/`` and fails when the committed
file differs from it, and ``make feed-points-update`` copies the written
file over the committed one after the straps move. Both gap rows became bad
rows, and the second run of ``make bad-inputs`` (98 s) gave the same twelve
rows as before and these two:

.. code-block:: text

   check        bad input                            line of the log
   xcheck       s_row_tready unknown in reset        XCHECK FAIL: 7 cycles with an unknown
                                                     control output
   feed-points  feed file, one VDD point 10 um off   feed-points: FAIL, ...feed_points_wrong.toml
                                                     differs from the layout's straps

Its good rows still passed: ``XCHECK PASS after 398 cycles`` with the wider
vector, and ``feed-points: PASS`` with the committed file against the
placed database's straps.

The pins section of check-outline judged each pin's edge but not its
layer. It now also fails a pin whose layer is not its edge's (M4 on the
west and east edges, M5 on the south), and a third run of ``make
bad-inputs`` gave the good row a pass on the placed database, whose 1,502
pins all lie on their edge's layer, and a new bad row for a pin that keeps
its edge and moves up to M6:

.. code-block:: text

   check          bad input                          line of the log
   check-outline  3_place.odb, s_row_tdata[0] on M6  check_floorplan: FAIL pins: s_row_tdata[0]
                                                     on M6, the west edge takes M4

The testbench's bound on the line latency of a one-row page
(``LATENCY_LIMIT`` in test=short_pages) was 14 cycles, one more than the 13
of the specification, section 5.3. It is now 13. ``make bench`` (12 runs, 61
s) passed with it, and test=short_pages gave ``one-row page latency at most
12 cycles``. A build with the bound set to 11 failed test=short_pages with
``one-row page: m_line_tvalid in cycle 12 after acceptance, limit 11`` and
``BENCH FAIL``.

The release run (run record 036) was made at f8f0efb, before both fixes,
so its xcheck used the narrow vector, its feed-points step wrote the
committed file from the layout rather than comparing it, its
check-outline did not judge pin layers, and its testbench bound the
one-row page latency at 14 cycles.

Not done
========

No check read a final routed database. In particular check-slvt did not
see the clock-driver stage's RVT cells, and the report-only utilization of
the final layout was taken on the placed database. The timing, clock and
sign-off checks were not part of this run.
