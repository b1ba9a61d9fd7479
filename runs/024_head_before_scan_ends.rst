=========================================================
Run 024: the flow at 65c6c25, stopped in detailed routing
=========================================================

``make flow`` in a fresh clone of 65c6c25 (the flow of run 023 with the scan
outputs let go before the second stitching's sweep, 5149700), build/ empty,
4 threads, 8 in detailed routing. It ran beside run 025 on the same machine
and was stopped 45 minutes into detailed routing, to give run 025 the cores;
it is not judged. Its stage reports (``3_place_summary.rpt``,
``4_cts_summary.rpt``, ``5_1_grt_summary.rpt``) and the placement probe
below are what it left.

Stages
======

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   cells    utilization
   3_place       -0.3         -0.3       -         -       81,768   55.4%  (ideal clocks)
   4_cts         -2.4         -4.6      +1.7      +7.5     89,463   57.2%
   5_1_grt      -26.0       -341.6     +10.4      +3.9     92,279   57.5%

Global route: 972,284 um, 0 overflow, 66 min for the stage with its repair
(two flows sharing 15 cores). The tree stage's hold repair found 5,325
endpoints and inserted 475 hold buffers.

Scan outputs at placement
=========================

A probe on ``3_place.odb`` (func constraints, SS, placement parasitics)
walked each scan output back to its driver. Six of the twelve were driven
from the middle of the die by a BUFx24 with 385 to 428 ps of slew at the
port (``scan_out[11]`` 428.4 ps, ``scan_out[8]`` 407.4, ``scan_out[1]``
407.0, ``scan_out[7]`` 400.0, ``scan_out[2]`` 395.3, ``scan_out[5]``
385.0); the other six ended on a repeater beside their pins at 18 to 21 ps.
With 5149700 the old port buffers go in the sweep, and the second stitching
joined each chain's last flop straight to its port, a net that placement
repair leaves bare. The fix (34eab1f) is run 025's.

Worst paths at global route
===========================

.. code-block:: text

   -26.0  row_index[10] -> row_index[43]
   -25.3  key_compare_key[143] -> window.early_code[5]

The ``row_index`` path starts with two HB4xp67 hold buffers from the tree
stage (hold88985 and hold82131, 210 ps together) at the register's output,
ahead of the fork between the incrementer and ``tag_compare_index``. The
hold path beside it at FF, ``row_index[42] -> tag_compare_index[42]``,
launches at 257.0 ps of clock and captures at 364.4 ps: the capture register
is clocked 107 ps later, and the tree stage's hold repair fills that skew at
the shared driver. The ECO step of run 023 (hold buffers on setup-failing
paths swapped to BUFx4f) undoes part of it on the routed database; the skew
between the two register groups is the cause and is not addressed in this
run.
