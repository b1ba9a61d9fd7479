=================================================
Run 047: candidate flow of the second round (C1)
=================================================

The flow of 44c953c, with every change of runs 040 to 046 in it, run from
the release build's synthesis in a scratch worktree at 4 threads (candidate
C1), and a second trial beside it without the 40 um wire limit (C2). The
placement of C1 started at ef27a01, whose placement inputs are those of
44c953c. Neither is the judged layout.

1 Stages
========

The table gives each stage's own report (``3_report.log``, ``4_report.log``,
``5_1_report.log``) beside release run 036:

.. code-block:: text

                                   run 036        C1             C2 (no limit)
   placement  WNS / TNS (ps)        -1.9 / -1.9   -108.0 / -4,402.5  -42.5 / -457.3
              buffers              25,305         29,771         27,262
              utilization          55.4 %         56.0 %         55.7 %
   tree       setup WNS / TNS      +1.7 (log)     -82.6 / -2,558.2   stopped
              hold SS / FF (ps)    +2.8 / +7.4    +7.8 / +6.8
              utilization          57.1 %         58.0 %
              without hold buffers 56.42 %        57.11 % (limit 57)
              core_clk mean SS     477.7 (grt)    583.5
              core_clk spread      101.1 (grt)    149.8
              SRAM clocks in band  7 of 16        16 of 16 (stage table)
              domain gap SS / FF   +14.7 / -14.5  -2.2 / -11.4

C1 first stopped in the tree stage on the domain gap (FLW-0726, -11.4 ps at
FF against the 10 ps bound of run 043). The bound was set to 15 ps
(44c953c), since the chain's links cannot bring the worse corner nearer
than about 10 ps, and the stage ran again. C2 stopped in its tree stage on
one SRAM clock outside the band (FLW-0725, partition buffer 2 at -11.0 ps),
so it gives placement figures only.

2 Worst path at the tree stage
==============================

C1's worst path at the tree stage runs from ``key_compare_key[44]`` to
``window.early_code[10]``. Its data path takes 876.7 ps, with nine repeaters
before the compare, but the launch clock arrives at 654.0 ps and the capture
clock at 489.2 ps:

.. code-block:: text

   clock network delay (propagated)   654.0   launch  key_compare_key[44]
   data arrival time                 1530.7
   clock network delay (propagated)   489.2   capture window.early_code[10]
   slack                              -82.6

The 165 ps between the two clocks is the cause. The register tree's spread
grew from 101.1 ps (run 036 at global route) to 149.8 ps and its mean from
477.7 to 583.5 ps with the tree stage of run 043 (trunk-segment rule, SRAM
feeds and the balance chain). With equal launch and capture clocks the
slack of this path would be about +82 ps. The wire limit adds repeaters and area (placement WNS
-108.0 ps against C2's -42.5 ps) and takes the tree stage's utilization
over its band.

3 Tree stage variants on C1's placement
=======================================

The tree stage was run twice more on C1's ``3_place.odb``, to tell the
placement's share from the tree's: V1 with the tree stage of release 1.0
(``clock.tcl``, ``post_cts.tcl`` and ``clock_slew.tcl`` of 5572ffb), and V2
with C1's tree stage but without the trunk-segment rule of run 043, and V3
with the rule's span set to 108 um, the M6 reach that run 043 derived:

.. code-block:: text

                                   C1             V1 (1.0 tree)   V2 (no rule)     V3 (108 um)
   setup WNS / TNS at SS (ps)      -82.6 / -2,558  -39.8 / -848.0  -17.0 / -163.6   -23.5 / -295.3
   hold SS / FF (ps)               +7.8 / +6.8     -3.0 / +5.8     +7.9 / +5.0      +7.9 / +1.8
   core_clk mean SS / FF (ps)      583.5 / 371.1   510.5 / 329.9   496.4 / 322.4    496.8 / 322.6
   core_clk spread (ps)            149.8           108.1           60.8             63.7
   worst clock slew, estimate      52.3 ps         53.5 ps         57.6 ps          57.6 ps
   domain gap SS / FF (ps)         -2.2 / -11.4    +28.2 / -21.1   +8.9 / -13.5     +8.5 / -13.7
   SRAM clocks, stage table        -9.7 to +3.2    -               -7.4 to +8.0     -7.0 to +7.6
   utilization without hold bufs   57.11 %         57.06 %         57.08 %          57.08 %

Before its balance chain, C1's ``cfg_clk`` trailed ``core_clk`` by 485 ps
at SS, V2's by 396 ps: the rule alone made the register tree about 90 ps
deeper. It splits every net into a tree cell whose pins span over 55 um,
a figure taken from run 035's signal values (0.290 fF a micron), which run
040 replaced with 0.190. Without it the tree stage of run 043 gives the
smallest spread and 22.8 ps better setup than release 1.0's tree on the
same placement. V3 comes within 6.5 ps of V2, and its span is the one main
keeps (c4ee3b7). V1 does not apply the domain bound, which is why its gap is
larger. Every tree leaves the utilization over its band on this placement, which holds 1,264 more tap cells in the repeater
sites' rows and the wire limit's buffers.

4 Global route
==============

C1's global-route stage did not finish. Its first repair (``repair_design``
with the 40 um limit) took 1,986 s, inserted 2,291 buffers in 1,832 nets
and found 1,581 long wires, and 927 cells were then moved off the macros.
The incremental global route that follows wrote nothing to the log for 85
minutes at 131% CPU, and the run was stopped at 14:06. The setup estimate
before the repair was -122.6 ps on the fitted layer model.

V2's tree went into its own global-route stage. Its first repair took
1,870 s and moved 930 cells off the macros, and its setup repair ended at
-57.7 ps (TNS -617.4 ps, 13 endpoints) on the fitted layer model, with
``window.early_code[2]`` at the top. The second repair took 1,284 s
(1,153 buffers in 954 nets) and moved 686 cells off the macros, and the
incremental global route after it took about 47 minutes. The last slew
repair was running when the session ended, so the stage's end figures are
not known. V3's tree was not taken further.

The wire limit puts repeaters over the macros at every repair, the moves
off the macros take hundreds of cells to the bank edges, and the
incremental global route after them stalls. Trial T1 of run 046, without
the limit, took the same stage through in 3,765 s. Main leaves the limit
empty from 23d7fa9 on, and keeps its derivation.

5 Not done
==========

- C1 was not taken past global route, and no sign-off group ran on it.
- C2 stopped in its tree stage. A C2 tree with a wider band or a corrected
  partition buffer feed was not tried.
- The SRAM arrivals in ``4_report.log`` (582.9 to 600.3 ps against a
  register mean of 583.5 ps) disagree with the stage's own table (all 16
  within 9.7 ps of a target 40 ps before the mean). The two were not
  reconciled.
