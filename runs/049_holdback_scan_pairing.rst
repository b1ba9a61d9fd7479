=====================================================================
Run 049: the repacker's hold-back, scan ports paired with their chains
=====================================================================

The layout of the defect fixes of this round: the repacker keeps back only
the line that completed last in the open page (8e1291f), the placed design
is held to its scan chains in CI (b5ec9c6), and the end-of-life timing
report gives the paths at the macros apart from the rest (9b837d4). Each
build is ``make signoff`` or a flow stage from a fresh clone at 4 threads
(8 in detailed routing).

1 Repacker hold-back
====================

While the output page was open, every partition that held a complete line
requested as soon as another partition held one (``count_two &
(count_four | others_two)``), and the round robin chose which line stayed.
The line left behind was the one the pointer passed over, not the most
recent. On the page of twelve rows that the short_pages run now sends
first (pairs to partitions 5, 7, 2, 9, 1 and 8, 30 cycles apart) the line
of partition 2 waited until the page ended.

The repacker now keeps a parity of each partition's records in the input
page and a one-hot register of the partition whose append completed the
last pair. Only that partition stays out of the open-page request, unless
it holds four records. Both clear on reset and on the page's last record.

.. code-block:: text

   repacker          short_pages, line order    dict_bucket_full, hold-back check
   before 8e1291f    5 7 9 1 2 8   FAIL         FAIL, 3 lines on page 50 (cycle 4312 on)
   8e1291f           5 7 2 9 1 8   pass         pass

``make bench`` passed 12 of 12 runs on 8e1291f with the workload figures
unchanged (12,506 cycles, 11,601 rows, 907 new keys), and the sign-off
bench group 16 of 16. Run again at 1e2d944 (31 s), it passed 12 of 12 and
measured the record latency at 8 cycles for all 87,265 rows admitted
without a hold and 9 to 13 cycles for the 7,819 behind table writes
(8,227 under contention, not judged). The check takes a line as complete at the partition
buffer write of its second record (the probe top of ``make bench``) or 8
cycles after that record's acceptance without the probe, and judges only
lines freed while no other freed line waits, with both outputs ready,
within 8 cycles (13 without the probe).

2 Scan ports paired with their chains
=====================================

Run 049's first placement (8e1291f) stitched chain 5 in the line buffer's
column at the east edge (x 280 to 305 um), both its ends 320 um from the
``scan_out[5]`` pin, behind 38 repeaters. The flow's constraints gave the
scan ports 0 ps outside, while func mode gives them 100 ps, so the flow
would have closed these paths 100 ps short of sign-off's budget.

The second stitching (962e109) now pairs the 12 groups of flops with the 12
scan port pairs by a bottleneck matching of the longer of the two port
wires, and a group on one clock may run either way. The flow's constraints
give ``scan_in`` and ``scan_out`` func mode's 100 ps. The probe below is on
the placed database at SS with placement parasitics and func mode's budget.

.. code-block:: text

                               8e1291f          962e109
   longest port wire           320 um           209.5 um
   worst scan_out slack        -179.1 ps [5]    +219.0 ps [11]
   second worst scan_out       -117.9 ps [6]    +219.5 ps [8]
   worst scan_in slack         +468.4 ps        +640.4 ps
   placement WNS (flow)        -79.1 ps         -49.2 ps

The first build at 8e1291f was stopped in its tree stage and built again
from a fresh clone at 962e109.

3 Tree stage
============

At 962e109 the tree stage ended at -84.0 ps (TNS -6,266.8) with 3,682 hold
buffers. Its worst paths ran from ``s_row_tdata`` to ``ingest.head``,
behind up to four HB4xp67 that hold repair had put on the input nets.
Those nets also feed ``ingest.spare``, whose gate lay on the die's west
edge, 58 um from the nearest tree buffer, on a tap behind four delay
buffers. The gate moves found no tap within their 50 um reach, and its port
registers stood 85.5 ps after the mean at SS:

.. code-block:: text

   [INFO FLW-0718] ingest.spare_gate.gate: registers at 577.0 ps, mean 491.5 ps
   [INFO RSZ-0046] Found 4805 endpoints with hold violations.
           0 |  0 |  0 |  0 |  +0.0% | -185.239 | -122979.914 | ingest.spare[323]$_DFF_P_/D

A first change let every gate that missed its window take a tap up to 120
um away, ranked on its arrival plus 0.5 ps/um of wire. It moved 122 gates
in each of the last two rounds and left the repacker's link gates later
than before (+76 ps against +53), so it was dropped after its gate table.
In 955c528 only a gate still over 50 ps late after the moves is tried on
the six taps within 120 um that rank nearest its wanted arrival, each one
measured, and keeps the best:

.. code-block:: text

   [INFO FLW-0743] ingest.spare_gate.gate: registers +85.5 ps, best of 6 measured taps +0.4 ps on delaynet_30_core_clk
   [INFO FLW-0743] repacker.link\[18\].gate.gate: registers +51.3 ps, best of 6 measured taps +6.6 ps on clknet_leaf_15_core_clk

Both builds started from the same placement (962e109's, which a fresh
clone of 955c528 reproduces, since the change is in the tree stage).

.. code-block:: text

                                   962e109              955c528
   setup WNS / TNS at SS (ps)      -84.0 / -6,266.8     -12.6 / -111.2
   hold SS / FF (ps)               +16.2 / +4.5         +16.2 / +4.7
   hold endpoints before repair    4,805 (-185.2 ps)    4,743 (-104.6 ps)
   hold buffers                    3,682                1,191
   core_clk spread (ps)            75.9                 75.9
   domain gap SS / FF (ps)         +9.6 / -12.8         +9.3 / -12.9

4 Scan chains in CI
===================

The scan section of the floorplan check, which CI runs on the placed
database, compared only the chain-count setting with 12 and the widths of
``scan_in`` and ``scan_out``. It now traces each chain back from
``scan_out[i]`` through the SI pins of the scan flops, the D pin of the
lockup latch and the buffers and inverters on the scan wires to
``scan_in[i]``, counts the flops from the kit's Liberty, and fails unless
there are 12 chains whose lengths differ by at most one, every scan flop
lies on exactly one chain and every SE pin is driven from ``scan_en``. The
four reset synchronizer stages are the only flops left out. On a placed
database of fe28cc6 (``make ci-flow``, 1,000 s):

.. code-block:: text

   check_floorplan: scan 12 chains of 1015 to 1016 flops, 12187 of 12191 flops on them, 4 reset synchronizer stages out, 1 lockup latches and 3053 repeaters on the chains

The same database with chain 5 cut at its middle, and with a flop bypassed,
fails (two new rows of ``make bad-inputs``), and so does the floorplan
database before stitching (13 failures):

.. code-block:: text

   check_floorplan: FAIL scan: chain 5 cannot be traced, repacker.list\[5\].slot1\[5\]$_DFF_P_/SI has no net, 509 flops back from scan_out[5]
   check_floorplan: FAIL scan: 1016 scan flops on no chain, first ingest.row_columns\[0\]$_DFF_P_, ...
   check_floorplan: FAIL scan: 1 scan flops on no chain, first repacker.list\[5\].slot1\[5\]$_DFF_P_

CI passed on 962e109 (1,034 s), whose placement has the paired chains. The
two bad-input rows were run on fe28cc6's placement only, and the full
``make bad-inputs`` was not run in this round.

5 Timing at the macros
======================

The three macro kinds have one timing view, at 0.7 V and 25 C, scaled at SS
and FF by the grade's flat factors, with their setup and hold constraints at
the typical values. The end-of-life timing report (``make
timing-report``) now gives, for each corner and mode, the worst setup and
hold slack of paths that start at a macro, of paths that end at one, and of
the rest, and marks the macro rows as estimates. It fails unless the least
of the three equals the design's worst slack. The classes are exact sets of
OpenSTA startpoints and endpoints: the 16 macro clock pins that launch
(``clk``, and ``rclk`` of the partition buffers), the 3,000 endpoints on the
macros, and the other register clock pins, input ports and endpoints (clock
gate enables included). On the placed database of fe28cc6 with the
placement estimate the split matched in all four sessions, and the verdict
failed on a report with the section removed, a mangled number, a changed
number and a class with no path.

6 The two layouts and their sign-off
====================================

Layout A is ``make signoff`` from a fresh clone of 962e109 (12,126 s, exit
2). Layout B is the layout of record: the same placement (a fresh clone of
955c528 builds the same one, since 955c528 changes only the tree stage),
and the tree stage onward run with 955c528's tree stage in a worktree of
962e109 whose ``flow/lib/post_cts.tcl`` is 955c528's, file for file.
Its sign-off steps (the command, the views with their model check, the own
checks and power by unit) ran in a fresh clone of 589d8b9, whose flow is
955c528's, on that build. ``make signoff`` from a fresh clone of 562cb98
with build/ empty then rebuilt layout B in one go (11,900 s, end of this
section).

Stage figures are setup at SS on the flow's own estimate (placement,
tree, global route) or extraction (final), and the ECO stage's figure on
its extraction.

.. code-block:: text

                                     layout A (962e109)     layout B (955c528)
   placement WNS (ps)                -49.2                  -49.2 (same placement)
   tree stage WNS / TNS (ps)         -84.0 / -6,266.8       -12.6 / -111.2
   hold buffers at the tree stage    3,682                  1,191
   global route WNS / TNS (ps)       -31.0 / -134.5         +0.9 / 0, no overflow
   detailed route                    0 violations, 37 min   0 violations, 44 min
   final stage WNS (ps)              -37.8                  -6.0
   ECO stage setup (ps)              +0.5                   +0.9
   slew pins after the ECO stage     7                      4 (56 at its input)

Sign-off of layout A failed, 26 groups passed. The clocks group failed on
port skew at SS: ``ingest.spare[316]`` 91.5 ps from the mean, 455 of 3,099
``core_clk`` port registers over 50 ps (69.2 ps at TT, 56.4 ps at FF),
which is the ``ingest.spare`` gate left on its far tap (section 3).
Electrical was open on 7 pins at SS, worst ``_56945_/E`` 79.6 ps, and the
record failed on the old wire length (829,220 um against 852,746). The
first sign-off run of layout A stopped on a stale ``build/signoff/denc``
left by a stopped earlier build and was run again by hand after it was
removed. Of the own checks, clock slew passed (47.8 ps SS, 45.1 ps FF) and
clock-layers failed at 96.3 um (M3 34.2, M4 17.0, M5 45.1 um).

Sign-off of layout B, from ``build/checks/signoff_run.log`` and the
command's report of its ``--record`` run:

.. code-block:: text

   SIGNOFF OPEN denc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass port_skew/func/SS/core_clk | 0.044562 ns (at most 0.05), repacker.lines.record[3].data[73]$_DFF_P_/CLK at 0.4312, mean 0.4757; 0 of 3099 port registers over
   pass setup/func/SS | 0.000497 ns (at least 0), s_row_tdata[113] to ingest.head[113]$_DFF_P_/D
   pass hold/func/FF | 0.001289 ns (at least 0), scan_in[9] to ingest.spare[128]$_DFF_P_/SI
   fail slew/func/SS | 4 pins over; worst place60409/A 0.08139 ns (at most 0.075), _56159_/Y 0.08101 ns (at most 0.075)
   pass slew/func/TT | 0 pins over; worst _67105_/A2 0.0668 ns (at most 0.075)
   pass drop/VDD | 1.8874 % (at most 2), 13.2 mV at sram_feed_buf_106 (294.354, 107.73)
   pass drop/VSS | 1.5533 % (at most 2), 10.9 mV at sram_clkbuf_8 (280.098, 79.92)

The sign-off run inside the sign-off steps (before ``--record``) ended
SIGNOFF FAIL with the same 27 passed, electrical open and the record
failed on wire length (822,698 um against the 852,746 of release 1.0's
figures); the ``--record`` run then wrote ``runs/signoff.csv`` from this
layout. The four slew pins lie on three nets, each driven by an SLVT OR
gate of size 1 or 2 over 18 to 38 um (``signoff/pending``).

Own checks on layout B (``build/checks/*summary.txt`` at 589d8b9): lint,
x-propagation, scan simulation (12 chains of 1,018 and 1,019 flops),
SLVT (5,302 of 84,005 standard cells, 6.3%), outline with the scan trace
(12 chains of 1,018 to 1,019 flops, 12,219 of 12,223 flops on them),
utilization (56.87% without hold buffers at the tree stage, 56.92% final),
check-clock-slew (48.3 ps SS, 46.1 ps FF), timing-report, feed-points,
spef, views, model-check (28 rows within 0.7 ps) and power by unit passed;
clock-layers failed at 110.8 um (48 segments: M2 0.2, M3 46.6, M4 17.1, M5
46.9 um). The timing report's split at func mode:

.. code-block:: text

   corner  check  macro-start      macro-end        rest
   SS      setup  +87.7 estimate   +82.7 estimate   +0.5
   SS      hold   +112.2 estimate  +65.7 estimate   +18.8
   FF      setup  +369.6 estimate  +442.9 estimate  +205.2
   FF      hold   +146.1 estimate  +8.6 estimate    +1.3

The worst setup and hold of the block are on the rest, which rests on the
corners' own Liberty; the closest macro path is the FF hold of a
partition-buffer write at +8.6 ps, an estimate. Shift mode gives the same
hold figures; its worst setup row of the rest is the reset recovery path
from ``core_rst_n`` to ``core_reset_sync.stage1/SETN``, 834.2 ps (SS) and
906.1 ps (FF), and sign-off's worst shift setup is 4,468 ps at SS.

The layout picture ``runs/049_final.png`` is layout B's final picture
(``ecovt/6_final.png``), scaled with ``convert -resize 700x -colors 256``.

``make signoff`` from a fresh clone of 562cb98 (the flow of 955c528 with
this round's documents), build/ empty, 4 threads (8 in detailed routing),
ran 11,900 s and ended in exit 2. Its stages gave the same figures as
layout B's build (tree stage with the same FLW-0743 lines and 1,191 hold
buffers, global route +0.9 ps and hold +26.9/+10.0 ps). Its sign-off run
gave the same 99 figures as layout B's ``--record`` run, the RTL
simulation time (2.0 against 2.8 s) aside, and the record group passed:

.. code-block:: text

   SIGNOFF OPEN denc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: flow 0, command 1, views 0, own checks 1, power by unit 0

The own checks gave the same figures (clock-layers FAIL at 110.8 um in
48 segments, clock slew 48.3 and 46.1 ps, the same timing split, model
check 28 rows within 10 ps); every other own check, the views and power by
unit passed.
