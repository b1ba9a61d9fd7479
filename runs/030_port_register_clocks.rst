=================================================================
Run 030: port-register clocks slowed by a flavour (judged layout)
=================================================================

``make eco-vt`` at abd0d7f on run 028's ``eco`` database (the same input as
run 029), 4 threads, in a scratch clone whose ``eco`` and ``base`` results
were links to run 028's and run 025's. The earlier steps of the stage gave
the same swaps and the same slack as run 029 (setup +1.6 ps, hold +0.1 ps),
so run 030 is run 029's layout plus the new step below.

Cause and change
================

Run 029 left port skew at 59.2 ps at SS, limit 50 ps: 350 of 3,097
``core_clk`` port registers were more than 50 ps before the mean arrival,
most of them in the dictionary output stage and the line queue's fifth
record. A flavour swap to SLVT can only make a clock earlier, and the flow
read no RVT library. The clock-driver stage now reads the RVT Liberty views
and LEF, and takes the clock drivers of port registers more than 45 ps from
the mean, leaf first and then one level nearer the root at a time. Each
driver goes one flavour slower (LVT to RVT, SLVT to LVT), which keeps its
footprint and pins, so no wire changes. A swap is kept only if the summed
excess over 45 ps falls, the worst offset does not grow, the block's worst
setup and hold slack stay at or above zero (or no worse, where already
negative), and no clock pin of the driver's net goes over 45 ps at SS. The
stage measures SS only. The stage's log:

.. code-block:: text

   3082 port registers of core_clk, mean 467.8 ps, worst offset 59.2 ps
   clkbuf_leaf_44_core_clk_regs  BUFx12f L -> R   worst 59.2 -> 58.6 ps
   clkbuf_leaf_29_core_clk_regs  BUFx12f L -> R         58.6 -> 57.3
   ... 5 more leaf drivers of core_clk_regs                   -> 54.8
   clkslew_buf80652              BUFx12f L -> R         54.8 -> 54.2
   clkbuf_0_repacker.lines.record[5].data_clock  BUFx24 L -> R  -> 53.6
   clkbuf_3_7_0_core_clk_regs    BUFx24 L -> R          53.6 -> 52.1
   clkbuf_2_2_0_core_clk_regs    BUFx24 L -> R          52.1 -> 48.0
   11 clock drivers slowed; setup 1.6 ps, hold 1.8 ps

An RVT leaf driver moves its registers by 0.4 to 1.3 ps only; the branch
drivers two and three levels up gave most of the change. The stage's walk
from the ports finds 3,082 port registers where the command counts 3,097,
and its worst offset (48.0 ps) is on the flow's constraints; the command's
figure is below.

Sign-off
========

``signoff run signoff/denc.toml --only slack,clocks,electrical,lvs,drc,
gatesim,equiv,parasitics,power,structure,macros,routing -j 6``, 3,280 s,
with the pending list of abd0d7f (which still held the port-skew row):

.. code-block:: text

   PASS  structure, equiv, parasitics, slack (42 of 42), lvs, power,
         macros, gatesim, routing, drc
   FAIL  clocks      16 of 17 items: port skew met at every corner
                     (func SS 49.0 ps, TT 38.7, FF 33.5); the one failing
                     item is the pending row denc:clocks, under which
                     nothing fails (removed in fd95453)
   OPEN  electrical  194 pins at SS, 31 at TT, 20 at FF (as run 029)

   port_skew/func/SS/core_clk  49.04 ps, window.entry[6].slice[3].stored[28]
                               at 518.0 ps, mean 469.0; 0 of 3097 over
   figures: setup_slack_ns=0.001628 hold_slack_ns=0.002031 power_mw=141.78

The worst port register is now a late one, 0.96 ps inside the limit, as
the slowed branches raised the mean by 1.2 ps. Hold rose from +0.08 to
+2.0 ps, since the slowed leaves capture later from earlier launches.
Setup stayed at +1.6 ps.

The whole sign-off run followed with the pending list of fd95453
(``signoff run signoff/denc.toml --record -j 5``, 4,012 s, sharing the
machine with two flows):

.. code-block:: text

   PASS  size, placement, structure, design, grid, equiv, crossings, lvs,
         coverage, macros, parasitics, slack, corners, bench, power, ir,
         gatesim, routing, exceptions, constrained, clocks, sdc, mutants,
         drc, rtl, goals
   OPEN  electrical  194 pins at SS, 31 at TT, 20 at FF
   N/A   record (18 figures written to runs/signoff.csv), lock, frozen,
         antenna, rebuilt, levels, faults

   SIGNOFF OPEN denc (not signed off): 26 passed; open: electrical

``runs/signoff.csv`` is renewed from this run: against run 029's record only
the hold slack (0.000082 to 0.002031 ns) and the power (141.789 to
141.784 mW) changed.

Own checks
==========

``make checks`` in the clone, on this layout with the own extraction:
lint, xcheck, scan-sim (12 chains of 1,015 and 1,016 flops, the RVT cells
among the models), check-slvt (5,281 of 82,184 standard cells SLVT, 6.4%,
and 11 RVT), check-outline, check-utilization and timing-report passed.
timing-report read setup +1.6 ps and hold +4.4 ps at SS and +2.0 ps at FF
in func. check-clock-slew failed as in run 029 (54.2 ps at SS on 7 pins,
52.9 ps at FF on 3), since no slowed driver feeds those pins, and
clock-layers failed with run 025's figures, since no wire changed.

``make spef``, then ``make views`` (each view in a session of its own, side
by side: 23 min, where run 029 took 3,870 s one after the other) and
``make model-check``, which passed with every one of its 28 rows within
0.4 ps (the models read with the RVT views loaded). ``make power-units``
on this run's instance table attributed all 93.78 mW, none left over. The
flow's final report of the stage gives core_clk's mean arrival as 469.0 ps
at SS and 291.1 ps at FF (cfg_clk 471.5 and 264.0 ps, unchanged).
