=============
DENC run log
=============

Every run that decided something has a row in the table below and a short
record of its own. Slacks are at the slow corner (SS, 0.63 V, 100 C) with the
end-of-life derates and 5% OCV, in the ``func`` mode. Hold is at the fast
corner unless the row names both. WNS is the sign-off figure where a sign-off
run judged the layout, and TNS is the flow's own. A dash marks a figure that
the stage does not give.

.. list-table:: Runs of the DENC flow
   :header-rows: 1
   :widths: 8 18 14 10 10 10 10 8 12

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - synthesis
     - d975b52
     - -
     - -
     - -
     - -
     - -
     - 6,267
   * - 002
     - detailed placement
     - d975b52
     - +10.7
     - 0.0
     - -
     - 0 (estimate)
     - -
     - 8,486
   * - 003
     - detailed placement, depth 8 with scan
     - c95836c
     - -220.4
     - -8946.1
     - -
     - -
     - -
     - 10,819
   * - 004
     - detailed placement, new outline
     - 9703c96
     - -29.5
     - -188.2
     - -
     - -
     - -
     - 10,435
   * - 005
     - clock tree attempts, old outline
     - 9703c96
     - -131.4 to -444
     - -
     - -
     - -
     - -
     - -
   * - 006
     - outline derived at RTL freeze
     - 9703c96
     - -
     - -
     - -
     - -
     - -
     - 11,135
   * - 007
     - clock tree and repair, new outline
     - 9703c96
     - -131.4
     - -859.2
     - +6.7
     - -
     - -
     - 11,695
   * - 008
     - global route (stopped in legalization)
     - 9703c96
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 009
     - routed and streamed, not judged
     - 9d5bac6
     - -139.3
     - -193.3
     - -23.2
     - -
     - not run
     - 11,800
   * - 010
     - RTL freeze: synthesis and bench
     - 2780467
     - -
     - -
     - -
     - -
     - -
     - 6,618
   * - 011
     - clock tree of the frozen netlist, old outline
     - 8ca381b
     - -
     - -
     - -
     - -
     - -
     - 11,088
   * - 012
     - full pass from a fresh clone, stopped at global route
     - 8ca381b
     - -52.5 (tree)
     - -9296.9 (tree)
     - +6.6 (tree)
     - -
     - -
     - 11,398
   * - 013
     - full pass to GDS, full sign-off run
     - d626cda
     - -88.4
     - -3666.8
     - -4.6 (SS), -4.3 (FF)
     - 0
     - 0 judged
     - 11,412
   * - 014
     - tree to ECO on the run 013 placement (preview)
     - 49bb869
     - -45.6 (flow)
     - -1833.6 (flow)
     - -16.3 (SS), -10.2 (FF), flow
     - 0
     - 0
     - 11,846
   * - 015
     - full pass from a fresh clone, full sign-off run
     - 357d7a8
     - -91.2
     - -14800.1 (flow)
     - -8.1 (SS), -1.6 (FF)
     - 0
     - 0 judged
     - 11,766
   * - 016
     - full pass with the dictionary output registers (C13), full sign-off
       run on the flow's layout
     - 804bb10
     - -19.3
     - -181.2 (flow)
     - +3.1 (SS), +0.9 (FF)
     - 0
     - 0 judged
     - 11,537
   * - 017
     - run 016's flow again on a new machine, ECO repeater chains (not
       judged)
     - 2bc5f9a
     - -86.8 (flow)
     - -5415.7 (flow)
     - +10.0 (SS), -0.9 (FF), flow
     - 0
     - 0
     - 11,975 (flow, with taps)
   * - 018
     - port buffers at their pins, ECO stage and SLVT clock drivers,
       make signoff from a fresh clone, full sign-off run (release run)
     - 8183be5
     - -56.8
     - -2881.5 (flow)
     - +8.7 (SS), -1.1 (FF)
     - 0
     - 0 judged
     - 11,874
   * - 019
     - copied read pointer (47f0556) to the tree stage; placement trials of
       the output stage and the bank-input split; ECO trial on run 018's
       layout; models with the derates on run 018's layout
     - 47f0556 to e898ff0
     - -59.2 (tree stage, flow); +11.0 (placement trial)
     - 0.0 (placement trial)
     - -1.4 (FF, ECO trial)
     - 0 (placement)
     - -
     - 10,631 (placement trial)
   * - 020
     - output stage beside the pins, stopped after the flow's final stage
     - fcb6c20
     - -96.4 (flow)
     - -968.9 (flow)
     - -13.0 (SS), +2.7 (FF), flow
     - -
     - -
     - 12,105 (flow, with taps)
   * - 021
     - bank inputs split by channel, stopped at the tree stage
     - 45fbb06
     - -9.6 (tree stage, flow)
     - -45.9 (flow)
     - -1.2 (SS), flow
     - -
     - -
     - -
   * - 022
     - the flow at HEAD (scan chains stitched again), make signoff from a
       fresh clone, stopped in the ECO stage (not judged)
     - be04d8d
     - -167.5 (flow)
     - -4002.9 (flow)
     - +6.3 (SS), -1.7 (FF), flow
     - 0
     - 0 (router)
     - 12,657 (flow, with taps)
   * - 023
     - output stage control beside the stage, bank split dropped, hold
       buffers swapped in the ECO; full flow, ECO and SLVT swap, full
       sign-off run with --record (judged layout)
     - d947d77 to 87bcca8
     - -58.7
     - -501.3 (flow)
     - +2.2 (sign-off, both corners)
     - 0
     - 0 judged
     - 12,012
   * - 024
     - the flow at 65c6c25 (scan outputs let go before the sweep), stopped
       in detailed routing to free the cores (not judged)
     - 65c6c25
     - -26.0 (global route, flow)
     - -341.6 (flow)
     - +10.4 (SS), +3.9 (FF), flow
     - 0
     - -
     - 12,276 (flow, with taps)
   * - 025
     - scan chains ended at their pins; full flow to the final stage,
       sign-off run on the base layout; ECO stage not finished
     - 34eab1f
     - -43.7
     - -498.0 (flow)
     - -0.4 (SS), -4.4 (FF), sign-off
     - 0
     - 0 (router)
     - 12,231 (flow, with taps)
   * - 026
     - run 025's ECO stage with buffers and a full reroute, SLVT clock
       swap, full sign-off run with --record (worse than its input)
     - 34eab1f
     - -158.2
     - -3,908.2 (flow)
     - -4.3 (SS), -28.2 (FF), sign-off
     - 0
     - 0 (router), drc passed
     - 12,310 (flow, with taps)
   * - 027
     - leaf-net delay at the tree stage on run 025's placement, to
       global route only (not committed)
     - 0e08fe3 (scratch branch of ca33ef7)
     - -31.8 (global route, flow)
     - -325.9 (flow)
     - +24.0 (SS), +3.0 (FF), flow
     - 0
     - -
     - -
   * - 028
     - threshold-voltage ECO in place on run 025's layout (no routing),
       SLVT clock swap, full sign-off run with --record
     - 3992118
     - -1.2
     - -1.2 (flow)
     - -0.4 (SS), -3.3 (FF), sign-off
     - 0
     - 0 (no routing), drc passed
     - 12,231 (flow, with taps)
   * - 029
     - clock drivers of the last misses to SLVT on run 028's ECO layout,
       full sign-off run with --record (judged layout)
     - ae6b177
     - met
     - 0.0 (flow)
     - met (sign-off, SS, TT and FF)
     - 0
     - 0 (no routing), drc passed
     - 12,231 (flow, with taps)
   * - 030
     - clock drivers of early port registers slowed by a flavour on run
       029's inputs, then the whole sign-off run with --record: 26 groups
       passed, electrical open
     - abd0d7f
     - +1.6
     - 0.0 (flow)
     - +2.0 (sign-off, SS, TT and FF)
     - 0
     - 0 (no routing), drc passed
     - 12,231 (flow, with taps)
   * - 031
     - clock trunk guides moved to M6 and M7 before detailed routing, on
       run 025's global route, through the ECO stages (trial, branch
       trial/clock-guides)
     - 647232e
     - +0.8 (flow)
     - 0.0 (flow)
     - -0.6 (FF, flow)
     - 0
     - 0
     - -
   * - 032
     - release run: make signoff from a fresh clone and signoff --release
       (run 030's layout rebuilt)
     - bb2c9fe, pulled to 6e891c2
     - +1.6
     - 0.0 (flow)
     - +2.0 (sign-off, SS, TT and FF)
     - 0
     - 0, drc passed
     - 12,231 (flow, with taps)
   * - 033
     - slew repair on run 025's routed layout, routed again, to the ECO
       stage's input (trial, branch trial/eco-slew)
     - d895629
     - -229.9 (flow); -116.3 after the ECO stage
     - -5,089.7 (flow)
     - -6.3 (FF, flow)
     - congestion left (GRT-0115)
     - 0
     - 12,315 (flow, with taps)
   * - 034
     - clock trunks detail-routed alone and fixed before the other nets,
       on run 025's global route, through the ECO stages, sign-off's
       slack and clocks passed, electrical 168 pins (trial, branch
       trial/clock-trunk-first)
     - 74ab5dc
     - -27.6 (flow)
     - -260.2 (flow)
     - +1.6 (FF, flow)
     - 0
     - 0
     - -
   * - 035
     - layer model fitted to sign-off's extraction, run 025's tree stage
       to global route (trial, not committed)
     - 5589651 with a changed setup.tcl
     - -121.3 (global route)
     - -2,490.8 (global route)
     - +3.8 (global route)
     - -
     - -
     - -
   * - 036
     - release run: make signoff from a fresh clone at one commit and
       signoff --release (SIGNOFF OPEN and FAIL on electrical, 28 passed)
     - f8f0efb
     - +1.6
     - 0.0 (flow)
     - +2.0 (sign-off, SS, TT and FF)
     - 0
     - 0, drc passed
     - 12,231 (flow, with taps)
   * - 037
     - own checks on good and bad inputs (make bad-inputs), placed and
       tree-stage databases of a ci-flow and make cts run
     - fa6536b, fb3b505, 49cdfa6 and c1d3328
     - -
     - -
     - -
     - -
     - -
     - -
   * - 038
     - clock trunks routed first, on the release commit from a clean
       tree, whole sign-off run (trial): SIGNOFF FAIL, routing and drc on
       two corner-spacing violations, electrical open
     - 1cdbaa9 (f8f0efb with 647232e and 74ab5dc)
     - +0.2
     - 0.0 (flow)
     - +1.7 (sign-off)
     - 0
     - 2 routing, 1 drc
     - -
   * - 039
     - data slew pins of run 036's layout by class (make slew-classes):
       72 buffer sites, 50 weak drivers, 45 wire model, 27 left by the
       repair, 0 clock
     - a1ef3fc
     - -
     - -
     - -
     - -
     - -
     - -
   * - 040
     - layer model fitted to sign-off's extraction of the release layout
       (correlation and fit, no flow stage run), 40 um repeater wire limit
     - fbd41a2
     - -
     - -
     - -
     - -
     - -
     - -
   * - 041
     - placement and clock tree with repeater sites between the key pairs
       (trial, from the release build's synthesis): nets over 40 um of
       macro 533 -> 16, longest stretch over a macro 69.5 -> 53.0 um
     - 2f5e0b2
     - -10.5 (place), -1.0 (tree)
     - -
     - +4.6 (tree, FF)
     - 0 (first global route)
     - -
     - -
   * - 042
     - clock trunks: check and reroute after detailed routing, on run 038's
       route (trial); sign-off routing and drc only
     - 270b311, f31728a
     - -
     - -
     - -
     - -
     - 0, drc passed
     - -
   * - 043
     - clock tree stage (trial): 16 of 16 SRAM clocks inside the 10 ps
       band, domain gap +2.0 ps at SS and -3.8 ps at FF, trunk-segment rule
       (register clocks about 74 ps later), clock-layers judges mixed nets
       (596.6 um on run 036's layout); not routed
     - 82d0f38
     - -
     - -
     - -
     - -
     - -
     - -
   * - 044
     - record latency measured at the partition buffer write (make bench,
       12 runs), and the bad-input row with one more stage
     - 305de0c
     - -
     - -
     - -
     - -
     - -
     - -
   * - 045
     - shift SDC stops without scan flops, views stop on an arc kind they
       do not shift; release layout views and constraint groups unchanged
       (make bad-inputs, 20 rows)
     - 1f67d0f, e9b13f2 and 4c7e4c2
     - -
     - -
     - -
     - -
     - -
     - -
   * - 046
     - fitted Steiner model at placement (T0, T2: -243 and -274 ps), platform
       values at global placement (P1: -4.2 ps), and a last slew repair at
       global route (T1: 23 slew pins on the stage's model, run 036 142)
     - ef27a01
     - -19.4 (T1, flow)
     - -50.9 (T1, flow)
     - +7.2 (T1, flow)
     - 0
     - -
     - 12,189 (T1, flow)
   * - 047
     - candidate flow C1 and tree variants V1 to V3 (trials): C1 tree stage
       -82.6 ps (register spread 149.8 ps), V3 with a 108 um trunk span
       -23.5 ps; utilization 57.06 to 57.11%; no global-route stage
       finished (incremental global route stalled with the 40 um limit)
     - 44c953c
     - -82.6 (C1, tree)
     - -2,558.2 (C1, tree)
     - +6.8 (C1, tree, FF)
     - -
     - -
     - 12,580 (C1, tree)
   * - 048
     - main's flow from C2's placement (trials R1 to R6): tree stage -7.7
       ps, utilization 56.77% without hold buffers, 16 SRAM clocks in band;
       global route overflowed (R2) or ended 113 to 175 ps short on the
       m_dict_data outputs (R3 to R5); R3's detailed routing did not
       converge in the strip west of the repacker column; R6 with the
       dictionary output stage spread closes global route and routes clean
       (detailed route 0 violations; final stage on the flow's extraction
       setup -8.7 ps, hold +0.1 ps at FF)
     - af072f8
     - -8.7 (R6, final)
     - -62.2 (R6, final)
     - +0.1 (R6, final, FF)
     - 0 (R3 to R6)
     - 0 (R6); R3 152 after 25 iterations
     - 12,419 (R6, grt)
   * - 049
     - repacker hold-back (8e1291f), scan ports paired with their chains,
       tree-stage gate rescue; layout A (962e109, make signoff) failed
       port skew (91.5 ps); layout B (955c528 flow) sign-off OPEN, 27
       groups passed, electrical open on 4 pins at SS (worst 81.4 ps),
       clock-layers 110.8 um; rebuilt the same by make signoff from a
       fresh clone of 562cb98 (11,900 s)
     - 955c528
     - +0.5 (B, sign-off)
     - 0 (B, sign-off)
     - +1.3 (B, sign-off, FF)
     - 0 (A, B)
     - 0 (B, sign-off routing and drc)
     - 12,151 (B, sign-off)
