===================================================
Run 013: second full pass and the full sign-off run
===================================================

``make signoff`` ran in a fresh clone of commit 6e41094, with the clone
brought to d626cda before global routing, whose hook it fixes (run 012); the
stages before it are the same at both commits. The flow reached GDS in the
``base`` variant and then stopped in the ECO stage. The sign-off command was
run in full on the ``base`` database from the working copy (configuration and
constraints of commit 799a1ba, the flow's files unchanged since d626cda).

Flow
====

.. code-block:: text

   flow          FAIL   6453 s   (ECO stage: GRT-0116, congestion after rip-up)
   stage         setup WNS SS   TNS SS     hold WNS SS   hold WNS FF   cells    util.
   4_cts           -57.8        -2883.1      -30.7         -12.5       83,959   56.6 %
   5_1_grt        -136.3        -4009.7      +11.5          +2.3       85,058   56.7 %
   6_final        -100.8        -3666.8       -4.6         -10.5       85,058   56.7 %

The tree stage inserted 231 hold buffers (run 009: 10,976), global route 611
and 94 more were placed by the ECO attempt. The repair at global route ran
with its legalization: 226 cells moved off the macros and the detailed placer
legalized every one (no DPL-0036). The nets that wanted repeaters over the
macros span 50 to 80 um upright, from the SRAM pins along a macro's edge to
the logic in the central band. Detailed routing ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The clock tree kept every pin within 40 ps at placement estimates after the
repair (``FLW-0751 ... 0 nets still over 40 ps``), and ``cfg_clk`` was
balanced to +9.5 ps at SS and -14.5 ps at FF with 21 buffers at the pin.

Sign-off
========

``signoff run signoff/denc.toml`` on the ``base`` database ended in SIGNOFF
FAIL only for stale rows of the pending list, which are removed. The checks
that miss are these:

.. code-block:: text

   slack       setup/func/SS  -88.4 ps  window.head[2] -> m_dict_data[261]; 94 of 878 outputs
               setup/func/SS  -35.8 ps  key_compare_key[11] -> window.early_code[1]; 30 endpoints
               hold  SS -4.6 ps (8 endpoints), FF -4.3 ps (6 endpoints)
   clocks      port_skew SS 75.4 ps, TT 57.9 ps (limit 50): window entries 88 ps after the mean
   electrical  slew SS: 1161 pins over 75 ps, worst 543.7 ps at wire2667/A
   ir          VDD 9.0 %, VSS 4.8 % (limit 2 %) at the partition buffers, east strip
   structure   34 constant outputs and 96 unread inputs, since listed under [[allow]]
   record      runs/signoff.csv not yet written, since written with --record

Passed: lock, design, bench, coverage, mutants (29 of 30 and 19 of 20),
gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing,
antenna (the kit has none), power, drc (no class beyond a stock block's),
lvs (metal traced to the pins; the kit has no LVS deck), corners, parasitics,
sdc, constrained, exceptions, goals. A second whole run with ``--record``,
with the pending list and the ``[[allow]]`` entries brought up to date,
passed 24 checks, left ir, slack, clocks and electrical open and wrote
``runs/signoff.csv``. Figures::

   die_area_um2=73057 aspect_ratio=1.3 cell_area_um2=11412 power_mw=139.98
   setup_slack_ns=-0.088402 hold_slack_ns=-0.004619 excess_cycles=-2

Causes
======

The dictionary output now leaves from the window entries through a select
(run 010). The entries fill the middle of the die, so the select's output
bits travel about 280 um to the east pins, and one of them,
``m_dict_data[261]``, has an unbuffered 280 um wire with 258 ps of delay and
544 ps of slew. The entries' clocks also arrive late: each entry is clocked
by five gated slices, and the gated subtrees land up to 88 ps after the mean
register arrival, which both costs the output path and breaks the 50 ps
port-register skew. Moving the gated subtrees to earlier taps (the ``cts3``
trial of run 011's method on this placement) brought the tree-stage setup
from -57.8 to -32.2 ps but took 4,512 hold buffers where the flow needed
231, so it is not in the flow. The next step is to place the select and a
register stage for the dictionary stream at the east edge, which the RTL
freeze leaves to an ECO with a patch.

The partition buffers stand at x = 287 um, between the VSS bump column at
272.5 um and the die edge, and 65 um east of the nearest VDD column, so their
4 x 1.5 mW and the repacker around them drop 63 mV on VDD. A macro grid with
M7 straps over the east strip, or bump columns that reach it, are the
candidates; neither was tried.

Power
=====

At the typical corner on test=workload, the final netlist draws 139.98 mW:
56.25 mW in the macros by Liberty and 48.0 mW more from the stated macro
powers, 26.2 mW in logic, 9.5 mW in the clock tree and its gates, and
2.3 mW of leakage. The macro figures rest on typical-only views and the
stated powers and are estimates. The flat netlist keeps module names on
registers only, so a share for each unit was not worked out.

.. image:: 013_final.png
   :width: 480
