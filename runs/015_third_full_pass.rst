============================================
Run 015: third full pass and the release run
============================================

``make signoff`` ran in a fresh clone of commit 357d7a8 with build/ empty.
During detailed routing, before the ECO stage began, the clone was brought to
419404a, which changes only the ECO script. The flow ran with 4 threads, 8 in
detailed routing. An earlier start of the same pass at 947e815 was stopped at
global route after its tree stage placed 6,028 hold buffers and reached
-69.7 ps, which was taken for an overshoot of the clock gate moves; commit
357d7a8 tightened the rule. The trial below shows that the hold buffers have
another cause.

Flow
====

.. code-block:: text

   stage      setup WNS SS  TNS SS      hold SS   hold FF   cells    util.
   4_cts        -81.0       -14364.8    -13.8     -2.0      86,387   56.9 %
   5_1_grt     -102.8       -14570.4    +11.2     +4.4
   6_final     -102.7       -14800.1     -8.1     -4.4      88,416   57.2 %
   eco          -70.6 (repair's own figure on the extracted parasitics)

The tree stage moved 116, 73 and 52 clock gates to earlier taps in three
rounds and then placed 6,049 hold buffers for 5,499 endpoints. Global route
repaired 685 slew nets with 1,116 buffers, then setup, then 142 slew nets
more and 654 hold endpoints with 112 buffers. Detailed routing ended with no
violation. The ECO stage read the extracted parasitics (-90.7 ps), repaired
290 slew nets with 251 buffers, resized 1,323 cells for setup and placed 45
hold buffers, and then routed all 81,549 signal nets again on their guides.

Hold buffers at the tree stage
==============================

The same tree stage without the gate moves, on this placement (a trial of
the tree stage alone), needed 6,523 hold buffers for 5,273 endpoints and
reached -111.2 ps of setup, so the gate moves are not the cause of the hold
buffers and gain 30 ps. The worst hold endpoint before repair was
``ingest.spare[362]`` at -164 ps. Its clock gate hangs behind three of the
tree builder's delay buffers (``delaybuf_27`` to ``delaybuf_29``), so the
skid buffer's registers are clocked 107 ps after the port budgets' reference
register at FF, and a path from ``s_row_tdata`` with no outside hold margin
cannot meet hold without buffers. The 525 ``ingest.spare`` endpoints and 366
``m_dict_data`` outputs head the repair's list. The tree builder balances a
gate's clock input against the registers and adds delay chains ahead of it,
which the gate moves undo only where a tap within 50 um comes within 10 ps.

Sign-off
========

The ECO stage's route ran its 64 iterations and stopped with 22 violations,
and the filler placement after it failed its check (``DPL-0033``, 242
overlapping and 2 off-row cells), so the stage wrote no database. ``make
signoff`` therefore ended in FAIL after 12,591 s of flow: the configuration
of commit 357d7a8 named the ECO variant, so the sign-off run and every own
check after it found no layout. Commit 388dae1 names the flow's own routed
database (``base``), and that is the one judged below. ``signoff
run signoff/denc.toml -D layout=base`` ran on it in the clone, where the
lock check has no locked copy to compare and reports N/A.

.. code-block:: text

   slack        output_setup/func/SS  -91.2 ps  window.head[5] -> m_dict_data[69]; 266 of 878 outputs
                setup/func/SS         -65.5 ps  m_dict_ready -> window.head[3]; 55 endpoints
                hold  SS -8.1 ps (5 endpoints, regs.flagged -> regs.read_data), FF -1.6 ps (3)
   clocks       port_skew SS 79.1 ps, TT 59.8 ps (limit 50): 820 of 4732 port registers
   electrical   slew SS: 393 pins over 75 ps, worst 172.3 ps at m_dict_data[208]
   ir           VDD 2.52 %, VSS 2.09 % (limit 2 %) at repacker.buffer[1]
   record       cell_area_um2 11766 against 11412 recorded

A second whole run from the working copy of commit 388dae1, where the lock
check compares with the locked limits, with ``--record -D flow=r15 -D
layout=r15`` (the same database through a link), ended in SIGNOFF
OPEN: 24 checks pass (the lock check among them), ir, slack, clocks and
electrical stay open, and ``runs/signoff.csv`` holds its figures.

Passed in the clone: size, structure, placement, design, grid, crossings, equiv, lvs,
bench, parasitics, corners, coverage, power, routing, macros, exceptions,
constrained, sdc, gatesim, mutants, drc, rtl and goals (23 checks).

.. code-block:: text

   figure                     run 013     run 015
   output setup SS (ps)        -88.4       -91.2
   internal setup SS (ps)      -35.8       -65.5
   hold SS / FF (ps)           -4.6/-4.3   -8.1/-1.6
   slew pins over, SS          1161         393
   worst data slew SS (ps)     543.7       172.3
   port skew SS (ps)            75.4        79.1
   IR drop VDD / VSS (%)        9.0/4.8     2.52/2.09
   power, typical (mW)         140.0       140.5

The slew repair and the feed points as pads gained what they were meant to.
The output paths did not: the long wires now have repeaters, but the one-hot
``window.head`` registers drive the select of 272 outputs through about
200 ps of buffer tree, and the select lies in the middle of the die, 200 um
from the east pins. The same registers take ``m_dict_ready``, whose input
path crosses the same distance, so moving ``head`` in time gains one side
only. A register stage for the dictionary stream at the east edge
remains the fix, and it needs the RTL.

.. image:: 015_final.png
   :width: 480

Own checks and views
====================

The own checks ran on the same database from the working copy (commit
388dae1), with ``FINAL_ODB`` and ``TREE_ODB`` set to the run's results.

.. code-block:: text

   views              PASS   GDS, LEF, models at SS and FF, netlists, SPEF, SDC of both modes
   model-check        FAIL   28 of 28 port rows outside 10 ps, model optimistic by 25 to 103 ps in setup
   power-units        PASS   92.52 mW over the units, 0.0 mW of logic unattributed
   lint, xcheck       PASS
   scan-sim           PASS   12 chains, 11,904 flops
   check-slvt         PASS   6.4 %
   check-outline      PASS
   check-utilization  PASS   56.04 % at the tree stage without hold buffers, 57.22 % final
   check-clock-slew   FAIL   61.8 ps at SS on 11 pins (leaf buffer inputs), 59.1 ps at FF on 4
   timing-report      PASS   4 reports
   clock-layers       FAIL   820 um of trunk wire on M2 to M5 away from pins, 235 segments

The partition buffers' clock pins, which failed clock slew in run 013 behind
a BUFx12f, see 33 to 38 ps behind the BUFx24.

Release run
===========

``signoff run signoff/denc.toml --release -D flow=r15 -D layout=r15`` on the
same layout from the working copy of commit 0fd2434, where
``build/flow/results/asap7/denc/r15`` is a link to the clone's ``base``
results, ended as the release bars require while
anything is pending::

   SIGNOFF FAIL denc (not signed off): 25 passed; failed: ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against the figures written just before, so the
four open groups of ``signoff/pending`` are the whole difference between
release 1.0 and sign-off.
