==============================================
Run 034: clock trunks routed first (trial)
==============================================

A trial of the third attempt on the clock-layer item, on run 025's
global-routed database, in a scratch clone with branch
``trial/clock-trunk-first`` (74ab5dc). It is not part of the judged flow.
The branch's commit messages number this run 033, which run record 033
(the slew repair trial) took first.

Cause
=====

Run 031 moved the trunk guides up to M6 and M7, and its detailed routing
still left 102.8 um of trunk wire below M6 away from pins, 85.6 um of it on
23 nets whose guides were already on M6 and M7. That left open whether the
trunks were pushed down by the other nets' wires, which take most of the M6
and M7 tracks between the strap pairs, or by the straps themselves. Routing
the trunks alone, with the whole M6 and M7 track supply free, separates the
two.

Change
======

A trunk step (``flow/lib/clock_trunks.tcl``) runs between global routing
and detailed routing in ``make route``. It applies run 031's guide
correction, widens every trunk span on M6 and M7 that is one gcell across
(added after the first trunk route, below), sets aside the guides of the
84,033 other nets (785,691 guides, kept in memory) and clears them, and
detail-routes the 968 trunk nets alone. Their wires are then rewritten as
FIXED, the other guides are put back, and ``5_1_grt.odb`` is written in
place, so the flow's detailed routing routes every other net around the
trunks. Run 031's hook before
detailed routing is removed, since the step applies its correction.

The detailed router reads a net whose wire is FIXED as fixed. It never rips
such a net up, and with one fixed net in the design every rip-up-all pass
runs incremental, which skips nets that already have wires. The wire type
sits in each path of a wire, so the step writes every path again from the
router's own points, vias and patches and stops (FLW 776) unless the new
wire matches the old one opcode for opcode, the type aside. The router's
source shows one exception: its near-violation passes (iterations 23 and 30
of the default schedule) rip up nets around a marker without that test.
Detailed routing ends before them when it converges as in runs 025 and 031.

The step writes the trunks' shapes to ``5_1_trunk_wires.txt`` (31,783
shapes in the first trunk route, 32,100 in the second). ``make
clock-trunk-wires`` compares the trunk nets of a routed database with that
list, independent of the order in which the router wrote them. Against the
trunk database itself it passed, and against the first trunk route's
database it failed on 330 nets, so the comparison tells two routes apart.

Trunk route alone
=================

The trunk step's detailed routing takes about 25 minutes at 6 threads
(1,495 s in the second trunk route, 12 minutes of it pin access). The first
trunk route, with run 031's guides as they were, left more wire below M6
than run 031 did with every net routed:

.. code-block:: text

                              run 031, all nets    run 034, trunks alone
   trunk below M6, off pins   102.8 um             126.8 um
   segments / nets            78 / 32              59 / 27
   pin access                 1,658.6 um           1,567.7 um
   trunk on M6 / M7           6,708.4 / 6,076.0    6,688.1 / 6,092.4 um
   violations at the end      0                    0 (579 after pass 0)

So the other nets were not what pushed the trunks down. The other nets'
785,691 guides in that database were compared with those of run 025's
``5_1_grt.odb`` (layer, box and flags) and were all back unchanged. Each
segment below M6 was set against the power straps (a horizontal segment
against the M6 strap pairs over its length, within 0.3 um, a vertical one
against the M7 straps, within 0.5 um):

.. code-block:: text

                                  first trunk route   second trunk route
   runs under M6 strap pairs      13 segs  65.8 um    0
   runs beside M7 straps           3 segs  21.7 um    1 seg   12.7 um
   runs clear of the straps        4 segs  29.8 um    5 segs  21.0 um
   jogs under 1 um                39 segs   9.6 um   44 segs   9.7 um
   total                          59 segs 126.8 um   50 segs  43.5 um

The runs under the straps lie on trunk spans whose guide is one gcell
across and sits in a gcell row under an M6 strap pair or in a gcell column
under an M7 strap. ``clkslew_net80651`` runs 8.0 um on M4 at y = 88.09 um,
where the pair at 87.85 to 88.52 um covers all but 0.07 um of the 0.57 um
row, and ``clknet_1_1_0_tag_compare_clk`` runs 8.2 um on M5 at x = 90.64 um
under the M7 VDD strap at 90.55 to 91.10 um. Run 031 widened only the spans it
moved. The step now widens every trunk span on M6 and M7 that is one gcell
across by a gcell on each side (3,744 spans), and the second trunk route
above ran with that.

What the second trunk route left below M6:

- 16.5 um on M4 of ``clknet_1_1__leaf_ingest.head_clk`` at y = 108.92 um,
  x = 24.8 to 41.3 um, inside an M6 guide three gcells high. No macro or
  other trunk lies on M6 beside the run, and the nearest M6 strap is 0.55 um
  above it. Why the router chose M4 there was not traced.
- 12.7 um on M3 of ``clknet_1_0__leaf_repacker.write_clock`` at x = 231.92 um,
  y = 84.5 to 97.2 um, 0.4 um beside the M7 VDD strap at 230.95 to 231.50 um,
  from the pin of ``clkslew_buf80591`` up the guide column.
- 4.5 um in four M5 runs of 1.1 to 1.2 um on three nets.
- 9.7 um in 44 jogs under 1 um. 21 of them are M5 steps between two M6
  tracks (an M6 via at both ends, most 0.13 or 0.19 um long), taken through
  M5 rather than M7, and the other 23 are short steps down to M4 and back.
  10 of the 44 lie under or beside an M7 strap.

Detailed routing
================

The flow's detailed routing at 6 threads, on the second trunk route, ended
with 0 violations after 13 passes (0 to 12, the last three at 4, 4 and 0):

.. code-block:: text

                            run 025          run 031          run 034
   threads                  8                6                6
   violations, pass 0       29,376           29,568           30,635
   pass 1                   -                6,357            3,705
   last pass                0                0 (pass 9)       0 (pass 12)
   wire                     852,745 um       852,793 um       850,314 um
   trunk step               -                -                0:26:02
   route step               1:35:21          1:57:09          1:47:08
   trunk below M6, off pins 589.1 um         102.8 um         43.5 um
                            M2 8.9, M3 23.1  M2 0.4, M3 4.7   M2 0.0, M3 12.7
                            M4 218.3         M4 50.8          M4 19.0
                            M5 338.8         M5 46.9          M5 11.8
   segments / nets          159 / 59         78 / 32          50 / 23
   pin access               2,174.4 um       1,658.6 um       1,486.3 um
   trunk on M6 (um)         6,394.6          6,708.4          6,800.0
   trunk on M7 (um)         5,361.2          6,076.0          6,128.1

Run 031's pin access was measured for this record on its routed database
with the clock-layer check, which gave its other figures again. Run 034's
clock-layer figures on ``5_2_route.odb`` equal those of the second trunk
route exactly, and the comparison of trunk wires passed:

.. code-block:: text

   CLOCK TRUNK WIRES 968 trunk nets, 32100 shapes, 0 changed, 0 missing
   CLOCK TRUNK WIRES PASS
   CLOCK LAYERS 968 trunk nets, 14457.9 um of trunk wire, 1486.3 um of it
   pin access, 50 trunk segments below M6 away from pins
   CLOCK LAYERS FAIL

All 1,177 leaf nets were routed. Every path of the 968 trunk wires in
``5_2_route.odb`` is still FIXED, as the router did not write them again,
so a later detailed routing of this database treats them as fixed as well.
The trunk step and the route step together took 2:13:10, against 1:57:09
for run 031's route step, and each of the two detailed-route calls spends
12 minutes on pin access.

Final report
============

The routed database then went through the flow's fill and final report in
the same clone (``do-finish`` at 6 threads, 8:04, then the stage report,
2:35):

.. code-block:: text

                                 run 025          run 034
   setup WNS / TNS SS            -43.7 / -498.0   -27.6 / -260.2 ps
   setup WNS FF                  +201.8           +202.7
   hold WNS SS / FF              -0.4 / -4.7      +1.7 / +1.6
   core_clk mean SS / spread     468.8 / 114.2    462.6 / 100.2
   cfg_clk mean SS / spread      472.2 / 2.5      470.9 / 1.3

Run 025's column was read again with the same stage report on its own
``6_final.odb`` and extraction, and it gave its recorded figures. Setup at
SS improved by 16.1 ps and hold met at both corners. The mean arrival of
core_clk at SS moved 6.2 ps earlier than in run 025. Run 031 showed that a
moved tree can reopen the port-register skew, which was not measured
here.

Through the ECO stages
======================

The routed layout then went through the judged flow's last stages in
another scratch clone at 151c347, whose ECO and clock-driver stages are
those of run 030 (``make eco-parasitics``, ``make eco``, ``make eco-vt``,
4 threads), and sign-off's slack, clocks and electrical groups judged the
result (``signoff run --only slack,clocks,electrical -j 6``):

.. code-block:: text

                                      run 030 (judged)   run 034
   ECO stage input, setup SS          -43.7 ps           -27.6 ps
   slew pins at SS, input / after     535 / 194          451 / 168
   after the clock-driver stage       +1.6 / +2.0 ps     +0.2 / +1.7 ps
   (setup / hold, stage's timing)
   clock drivers slowed for ports     11                 7
   sign-off slack                     PASS               PASS, setup +0.196 ps,
                                                         hold +1.685 ps
   sign-off clocks                    PASS               PASS, 16 of 16
   port skew SS / TT / FF             49.0 / 38.7 / 33.5 46.0 / 35.9 / 30.9 ps
   clock slew TT                      41.2 ps            41.2 ps
   sign-off electrical                OPEN, 194 pins     OPEN, 168 pins at SS
                                                         (worst 128.4 ps),
                                                         30 at TT, 19 at FF

On the three groups that were run, the trunk-first layout is as good as
the judged one or better, except for the setup margin, which fell from
1.6 to 0.2 ps. The other sign-off groups and the own checks (clock slew at
SS and FF, clock layers on the ECO stages' layout, views) were not run on
it, so it is not the judged layout.

What failed or went unchecked
=============================

- The clock-layer check still fails on run 034: 43.5 um of trunk wire
  below M6 away from pins, 50 segments on 23 nets.
- The brief's sketch, the trunks routed alone on run 031's guides as they
  were, left 126.8 um and was not taken through detailed routing. The
  widening of every one-gcell trunk span was added after that first trunk
  route, and only the second trunk route went on through the flow.
- Why the router took M4 for ``clknet_1_1__leaf_ingest.head_clk`` with M6
  clear, and M5 rather than M7 for the track steps, was not traced.
- The near-violation passes (23 and 30), which rip up nets around a marker
  whether fixed or not, were not reached, and their effect on fixed trunks
  was not tried. ``make clock-trunk-wires`` shows it on any routed
  database.
- The behaviour of the router with fixed nets was read from a stored copy
  of the upstream OpenROAD source (the net reader, the main loop's choice
  of rip-up mode and the worker's rip-up test), not from the installed 26Q2
  build, and confirmed on this run only, by the shape comparison. No
  separate small experiment was run.
- The ECO stage, the clock-driver stage and the sign-off groups (port skew,
  slew pins, lvs, drc) were not run on this layout, and no GDS was written.
  The router's own count (0) and the antenna check (0 nets, 0 pins) are the
  only checks of the routed layout here.
- The trunk step writes ``5_1_grt.odb`` in place, after the timing report at
  global route. ``make route`` was not run as a whole, since the trunk step
  and the ORFS steps were called one by one.
- Two 4-thread runs of other clones shared the machine during the trunk
  routes and detailed routing, so the times are indicative.
