==================================================================
Run 048: main's flow from placement through global route (R1 to R6)
==================================================================

Main's flow after run 047, run from the placement of trial C2 (run record
047) in scratch worktrees at 4 threads (8 in detailed routing). C2's
placement inputs are those of main: the commits after C2 (b092ce6) change
only the tree stage, the global-route stage and documents, so its
``3_place.odb`` is the placement that main's flow makes from the release
build's synthesis. Each trial is named by the commit of its flow. None of
them is a release run, and none is the judged layout.

1 Tree stage
============

Trial R1 ran main's tree stage twice on that placement.

At aeec6b3 (early SRAM macros with two clock pins may take a smaller SRAM
buffer too) the stage stopped on the band (FLW-0725): repacker macro
``buffer[0]`` stood 12.2 ps early, hung on a tap 32 um away without
repeaters, and no smaller buffer brought it closer with its two clock pins
under 40 ps of slew. The rounds after the slew repair still aimed at the
target taken before it, while the table measures against the mean after
the last clock edit.

At 9bbf57d the rounds after the slew repair aim at the mean as it then
stands, and a macro still over half the band off is tried on the six ways
that the corrected model ranks nearest, each one measured (FLW-0739). The
stage ran through in 1,635 s:

.. code-block:: text

                                   run 036 (1.0)   R1 at 9bbf57d
   setup WNS / TNS at SS (ps)      +1.7 (log)      -7.7 / -44.0
   hold SS / FF (ps)               +2.8 / +7.4     +7.3 / +4.1
   core_clk mean SS / FF (ps)      477.7 (grt)     496.7 / 322.1
   core_clk spread (ps)            101.1 (grt)     62.6
   worst clock slew, estimate      -               57.7 ps at clkslew_buf83081/A
   domain gap SS / FF (ps)         +14.7 / -14.5   +10.8 / -11.6 (after legalization)
   SRAM clocks, stage table        7 of 16 in band 16 of 16, -3.3 to +7.3 ps (after legalization)
   utilization                     57.1 %          57.5 %
   without hold buffers            56.42 %         56.77 % (band 56 +- 1: inside)

The last row is check-utilization's own figure, run on R1's ``4_cts.odb``
(``make check-utilization`` with that database as FINAL_ODB). Without the
wire limit the tree stage's utilization is inside its band again (C1 with
the limit: 57.11 %).

The stage report's SRAM rows (``4_report.log``: 495.3 to 505.9 ps against a
register mean of 496.7 ps) and the stage's own table (all 16 within 10 ps
of a target 40 ps before the mean) were reconciled on R1's ``4_cts.odb`` in
an OpenROAD session that printed both measures for three SRAM clock pins
and three register clock pins. The report's arrival column is OpenSTA's
``arrival_max_rise``, which carries the grade's late derates (1.09 times
the underated arrival, within 0.4%, on every pin printed: ``key_store.bank[0]`` 457.3
against 499.4 ps, register ``_79553_`` 472.6 against 516.8 ps), while the
mean and the stage's table use the underated arrival. The SRAM clocks do
stand 33 to 40 ps before the register mean; the report compares a derated
column with an underated mean. The report was not changed.

2 Global route
==============

R1 (9bbf57d, the incremental route after each repair). The first repair
took 665 s, inserted 950 buffers in 590 nets and moved 140 cells off the
macros. The incremental global route after it wrote nothing for over 60
minutes; a stack taken with gdb showed it in FastRoute's maze routing
under ``updateDirtyRoutes``, the loop that widens the rerouted set around
overflow. It was stopped.

R2 (a whole global route after each legalization, platform derating). The
whole route after the first repair ran all 30 extra iterations and stopped
the stage with GRT-0116: 591 overflows, 253 on M6 and 290 on M7, the 2D
overflow in 58 gcells at x 270 to 280 um and y 110 to 150 um, the strip
west of the repacker column (x 282.9 to 291.3 um). The router itself
proposed a derating of 9% instead of 25% (GRT-0704). The strip holds the
dictionary output stage beside the east pins, and the wires to the east
pins cross the repacker column on M6, the only horizontal layer free over
its macros. At the tree stage it held 2,533 cells on 512 um2 (397 um2 of
cells), against 2,302 cells (366 um2) in release 1.0's tree stage and 2,502
(383 um2) at the end of 1.0's global-route stage: 198 wire repeaters there
now against 94, from the placement repair on the fitted layer model.

R3 (05bf694: R2 with M6 and M7 derated by 10%, ``flow/lib/pre_grt.tcl``).
The stage ran through in 1,942 s with no overflow after any route (each
whole route took 7 or 8 extra iterations):

.. code-block:: text

   step                               figures
   first route (ORFS)                 92 s, WNS -28.8 ps, hold -18.8 ps
   repair_design                      562 slew violations, 486 buffers, 428 resized, 357 s
   moves off macros                   57 cells
   setup repair                       43 endpoints, ends at +0.9 ps (119 s)
   repair_design, hold                272 buffers; 350 hold endpoints, 90 hold buffers
   moves off macros                   43 cells
   repair_design, hold                174 buffers; 59 hold endpoints, 17 resized
   moves off macros                   65 cells
   end of stage                       WNS -172.1 ps, TNS -3,264.2 ps, hold +6.6 ps,
                                      worst slew pin wire88890/A, 161.6 ps
   stage report                       setup -174.8 / -3,397.7 ps, hold +24.8 / +6.6 ps,
                                      utilization 57.7 %, core_clk spread 54.9 ps

Setup repair had left the worst path at +0.9 ps. The stage's two later
whole routes moved nets that no repair touched: the worst paths now run
from ``dict_output.select[*].read_slot`` to ``m_dict_data[*]`` through six
to ten wire repeaters after the read multiplexer, which the tree stage
passed at -7.7 ps. R3 was taken on to detailed routing as it stands, since
its figures show what the 05bf694 flow gives and nothing else was waiting
for the cores.

R4 (569043f: R3 with setup repaired once more before the last, small
repair, and the last route incremental, so that no later route moves a
repaired wire). The stage ran through in 1,671 s of its hook, with no
overflow, and the last incremental route did not stall. Setup repair on the
second whole route's wires ended at +1.1 ps (30 endpoints); the slew repair
after it found 145 violations and inserted 169 buffers, hold repair 57, 62
cells were moved off the macros, and the stage ended at -113.0 ps (TNS
-1,019.0 ps, hold +8.1 ps; stage report -114.8 / -1,085.5 ps, hold +24.9 /
+8.1 ps). The worst path again ends at ``m_dict_data[193]``: after the read
multiplexer ``_51460_`` the slew repair strung six BUFx2 and BUFx3
(``wire89439`` to ``wire89444``) ahead of three older repeaters, 323 ps of
wire and repeaters to the pin. Read then as the slew repair undoing the
setup repair, this led to R5; R5 shows that reading to be incomplete. R4
was stopped at the start of its routing stage.

R5 (a235882: in both later repairs slew is repaired before setup, and hold
after both). The hook took 1,886 s, again with no overflow:

.. code-block:: text

   step                               figures
   first route, first repair          as R3 (WNS -28.8 ps; 486 buffers; 57 cells moved)
   slew, setup, hold                  210 slew violations, 275 buffers; setup +1.3 ps
                                      (54 endpoints); 352 hold endpoints, 409 buffers
   moves off macros, whole route      41 cells; no overflow
   slew, setup, hold                  154 slew violations, 186 buffers; setup +0.3 ps
                                      (24 endpoints); 54 hold endpoints, 14 resized
   moves off macros, incremental      69 cells; no overflow
   end of stage                       WNS -114.7 ps, TNS -1,235.2 ps, hold +9.3 ps
   stage report                       setup -116.3 / -1,285.5 ps, hold +25.0 / +9.3 ps

The worst path ends at ``m_dict_data[72]``: the read multiplexer
``_51288_`` (AOI21x1) drives 10.7 fF at 137 ps of slew into five
repeaters. None of the path's cells was among the 69 moved off the macros
in the last round. So in R4 and R5 alike the last legalization and
incremental route, after a setup repair that had reached +1.1 and +0.3 ps,
cost about 115 ps on the dictionary data outputs, whatever the order of
the repairs before it. These nets run from the dictionary output stage
west of the repacker column to the east pins, through the strip where R2
overflowed; the routes that the router gives them there change with every
reroute, and the stage ends on whichever it gave last.

An OpenROAD session on R5's ``5_1_grt.odb`` printed each stage of that path
with its net's pin span and the length of its global-route guides:

.. code-block:: text

   driver         at (um)          pin span   guides    layers of the guides
   _51288_ AOI21  276.9, 139.9     23.0 um    ~74 um    M1 to M7, 9 on M5, 8 on M6
   wire88883      277.3, 162.5     13.2 um    ~22 um
   wire88882      270.6, 156.1     20.5 um    ~28 um
   place65302     265.9, 140.1      4.5 um     ~7 um
   wire88804      266.7, 143.9     41.6 um    ~96 um    7 on M6
   wire88803      292.9, 159.3     31.8 um    ~38 um    (east of the repacker column)

The repeaters zigzag: from the multiplexer 23 um north, back south-west to
x 266 um, then east across the repacker column. The legalizer has placed
them where the strip had room, not along the way, and the router detours
two of the nets to two to three times their pin span. Both point at the
strip's density, not at the repair order.

The picture of R5's
global-route stage is ``runs/048_r5_grt.png`` (the flow's picture, scaled
to 700 pixels wide with ImageMagick, ``convert -resize 700x -colors
256``); the strip is the dense band left of the four small macros on the
east side.

R6 (d69bd93 on branch trial/r6, the same flow as main's af072f8: the
dictionary output stage spread to 4, 11 and 18 um west of its edge,
instead of 2, 5.5 and 9 um, so that its gates and its two output registers
of each pin take three columns 7 um apart). It ran from C2's global
placement (``3_3_place_gp.odb``), since the stage is placed in the hook
before placement repair, through the tree stage and global route:

.. code-block:: text

                                   R5 (2, 5.5, 9 um)    R6 (4, 11, 18 um)
   placement WNS / TNS (ps)        -42.5 / -457.3 (C2)  -43.1 / -469.4
   tree stage setup WNS / TNS      -7.7 / -44.0 (R1)    -16.1 / -120.7
   tree stage hold SS / FF         +7.3 / +4.1          +7.3 / +3.5
   SRAM clocks after legalization  -3.3 to +7.3 ps      -4.0 to +7.7 ps
   domain gap SS / FF              +10.8 / -11.6        +10.9 / -11.7
   utilization without hold bufs   56.77 %              56.80 %
   first repair at global route    562 slew, 486 bufs   397 slew, 374 bufs
   cells moved off macros          57, 41, 69           49, 16, 7
   last slew repair                154 slew, 186 bufs   37 slew, 37 bufs
   hold buffers (second repair)    409                  264
   global-route hook               1,886 s              1,170 s
   overflow                        0                    0
   end of stage WNS / TNS (ps)     -114.7 / -1,235.2    +0.2 / 0.0
   stage report setup SS           -116.3 / -1,285.5    +0.2 / 0.0
   stage report hold SS / FF       +25.0 / +9.3         +23.1 / +9.6
   worst slew pin, stage end       182.6 ps (row_index[11] D)  126.2 ps (wire82785/A)
   core_clk spread, clock slew     55.2 ps, 52.6 ps     63.5 ps, 49.5 ps
   column x 272-282, y 130-160 um  83 % cells (R3)      64 %
   column x 262-272, y 130-160 um  56 % (R3)            68 %

With the stage spread the global-route stage closes setup and hold on its
own estimate (its worst slew pin at 126.2 ps; the stage prints only the
worst), and every repair is smaller. Main took the spread
in af072f8. R6's routing stage was started at 21:19 UTC.

3 Detailed route
================

R3's routing stage started at 18:22 UTC. Its trunk step moved the guides of
92 of 962 clock trunk nets up to M6 and M7, routed the 962 trunk nets alone
in 451 s and fixed them. The detailed router then ran on the rest, at 8
threads, beside the other trials. Its violation counts by iteration, with
release run 036's route (no trunk step, platform derating) beside them:

.. code-block:: text

   iteration    0       1      2      3     4     5    6    8    10   15   20   22   24   25
   R3        24,302  3,872  2,351    912   608   487  436  377  355  323  255  198  152  2,033
   run 036   21,717  5,365  5,008    667   352   231  190  146   47    0 (ended after 15)

Iterations count from 0. Run 036 routed clean in its iteration 14. R3
stood at 152 after iteration 24 and 2,033 after iteration 25, where the
router widens its search. Its
report after iteration 5 holds 487 markers, every one at x 260 to 280 um
and y 100 to 180 um, 443 of them at y 120 to 160 um (M2 shorts, end-of-line
keep-out on M2 to M4, M3 spacing, V3 cut spacing); of the 355 after
iteration 10, five touch a clock net and the rest signal and supply nets.
R3 was stopped in detailed routing, so no layout of it reached the final
stage or sign-off.

R6's routing stage ran from 21:19 to 22:17 UTC with the other trials
stopped. The trunk step routed the trunks clean, and the detailed router
then converged in 1,958 s:

.. code-block:: text

   iteration    0       1      2      3     4     5    6    7    8
   R6        22,050  2,837  1,758    160    24    12    2    2    0

The check after detailed routing (run record 042) found one signal net
against a clock trunk among 419 markers of the router's own checker,
rerouted it in 726 s, and found 0 markers in its box afterwards. The
stage report of the routed database (``5_report.log``, which reads the
flow's estimate on the global-route guides, not an extraction) gives setup
-5.3 ps (TNS -11.9 ps) and hold -51.5 ps at SS and -43.0 ps at FF (TNS
-1,027.0 and -2,281.9 ps), with the ``core_clk`` mean at 375.4 ps against
488.4 ps at global route and a spread of 44.8 ps. The worst hold path at
FF printed there, ``tag_compare_columns[189]`` to ``key_read_columns[189]``,
fails on 48.4 ps between its launch and capture clocks. The flow's picture of
R6's routed database is ``runs/048_r6_route.png``, scaled the same way. The
final stage then ran in 505 s. Its report reads the flow's own extraction
of the final database (``6_final.spef``) and gives setup -8.7 ps (TNS
-62.2 ps) and hold +5.6 ps at SS and +0.1 ps at FF, the ``core_clk`` mean
at 470.8 ps and a spread of 48.4 ps, and a worst clock slew of 54.1 ps at
``clkslew_buf83564/A``, over the 50 ps limit on that extraction. The
routed-stage hold misses were the estimate's, not the layout's. The ECO
stages, which read sign-off's extraction, and the sign-off run did not run
on R6.

4 Own checks seen to fail: make bad-inputs in full
==================================================

``make bad-inputs`` ran in full once, on the build of a scratch worktree
(work/bad-inputs at aeec6b3): the placed database of C2 (``BAD_BASE``,
main's placement), the tree-stage database and the views of release run
036, and run 036's judged layout as ``BAD_ROUTED``. All 22 rows came out as
expected (exit 0): lint, xcheck, check-slvt, check-outline, check-utilization,
feed-points, bench, shift-sdc and view-arcs passed on their good inputs,
and every bad input failed its check, clock-layers on a mixed clock net
moved to M4 among them. A first attempt on run 036's own placement failed
check-outline's good row, since that placement still has the abutted key
pairs that check-floorplan now rejects (specification, section 11.2); that
is the check working, and the rows were run again on C2's placement. The
good utilization row reads release 1.0's tree stage (56.42 %).

5 Not done, and next
====================

- No release run was made of 05bf694 or of a later commit. The release run
  of 05bf694 was started beside R3 and stopped once R3's global-route stage
  showed -174.8 ps; a release run from a fresh clone takes about 5.5 hours,
  more than was left after the stage's last change.
- No sign-off group ran on any layout of this run, so data slew, clock
  slew and the trunk layers of main's flow remain unjudged; the figures in
  ``signoff/pending`` stay release 1.0's.
- R4 and R5 were stopped at the start of their routing stages, and R3 in
  its detailed-routing iteration 26 at 21:18 UTC.
- Next: the ECO stages and a sign-off run on R6's final database (setup
  -8.7 ps and clock slew 54.1 ps on the flow's extraction; data slew and
  the trunk layers are judged only there); then the release run of main
  from a fresh clone.
