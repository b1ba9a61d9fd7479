=========================================
Run 036: release run at one commit
=========================================

``make signoff SIGNOFF_JOBS=6`` in a fresh clone of f8f0efb with build/
empty, started at 01:41 UTC, and ``signoff run signoff/denc.toml --release
--out build/signoff/release -j 5`` on the same build, started by a script at
05:39, once the first had begun its sign-off run. Nothing was pulled into
the clone while it ran, so every stage, check and view was built by
f8f0efb. The clone lay where the lock check finds the locked limits, and
its build/ was a link to an empty folder. The machine had been replaced
since run 032, so no earlier build was on it.

Flow
====

The flow took 14,213 s on 4 threads (8 in detailed routing), sharing the
machine with a trial flow (run record 038), two CI runs and the builds of
run record 037. Every stage gave the figures of runs 025, 028 and 030:

.. code-block:: text

   stage            setup SS   TNS SS    hold SS   hold FF   as in
   4_cts              +1.7       0.0      +2.8      +7.4     run 025
   5_1_grt           -21.9     -65.1     +12.4      +7.9     run 025
   6_final (base)    -43.7    -498.0      -0.4      -4.7     run 025
   eco                -7.1     -12.8      -0.4      -4.7     run 028
   ecovt              +1.6       0.0      +4.4      -0.1     run 030

   detailed routing  29,376 violations at pass 0, 5,951 at pass 1, 0 at the
                     end (run 025: the same), 4,375 s
   ECO stage         257 drivers of slow nets to SLVT, 527 -> 194 slew pins
                     at SS (run 028: the same)
   clock-driver      6 slow clock drivers to SLVT, 11 port-register drivers
                     slowed, worst offset 48.0 ps (run 030: the same)

Run 032's build did not survive the change of machine, so the final
netlist and DEF could not be compared byte for byte with it. Every stage
figure above, the own checks and the sign-off figures below equal run 030's
and run 032's. For later comparisons, the ``ecovt`` variant's final netlist
and DEF have these SHA-256 sums:

.. code-block:: text

   6_final.v    6b7c092bdb4ba4cb5f6c18bbad38bce0793e9d695c13546518ba0cc4917089dc
   6_final.def  692efab56dc7f8f61137cb75e533bbf1151a9f069ffe3656f904b43f04c24cc5

The flow's final picture, scaled as in the README, is pixel for pixel
``032_final.png`` (``compare -metric AE`` gives 0), so no new picture is
committed.

Sign-off and own checks
=======================

The sign-off run inside ``make signoff`` (``-j 6``, 2,963 s) and the
release run beside it (``--release -j 5``, 3,131 s):

.. code-block:: text

   make signoff's run   SIGNOFF OPEN denc (not signed off): 28 passed;
                        open: electrical; not applicable: frozen,
                        antenna, rebuilt, levels, faults
   --release            SIGNOFF FAIL denc (not signed off): 28 passed;
                        failed: electrical; the same not applicable

   both: PASS lock, size, placement, structure, design, grid, lvs,
         crossings, equiv, parasitics, slack, corners, coverage, power,
         bench, ir, routing, macros, exceptions, clocks, constrained, sdc,
         gatesim, mutants, drc, rtl, goals, record (20 of 20 items
         against run 030's record)
   figures: setup_slack_ns=0.001628 hold_slack_ns=0.002031
            power_mw=141.78 wire_length_um=8.5275e+05 synth_cells=49677

Electrical (194 slew pins at SS) is the only group open, and the release
bars turn it into a failure, as they must while anything is pending. The
lock check ran this time and passed (run 032's clone had no locked limits
beside it).

The own checks of the same ``make signoff``, each group side by side:

.. code-block:: text

   views              PASS   1,599 s, each view in a session of its own
   model-check        PASS   28 rows within 10 ps
   power-units        PASS   93.78 mW over the units, none unattributed
   lint, xcheck       PASS   XCHECK PASS after 398 cycles
   scan-sim           PASS   12 chains of 1,015 and 1,016 flops
   check-slvt         PASS   5,281 of 82,184 standard cells, 6.4%, 11 RVT
   check-outline      PASS
   check-utilization  PASS   56.42% at the tree stage without hold buffers,
                             57.48% final with 553 um2 of them
   timing-report      PASS   setup +1.6 ps SS; hold +4.4 SS, +2.0 FF
   check-clock-slew   FAIL   54.2 ps SS on 7 pins, 52.9 ps FF on 3
   clock-layers       FAIL   589.1 um of trunk wire on M2 to M5 away from
                             pins (M2 8.9, M3 23.1, M4 218.3, M5 338.8)
   feed-points        PASS   150 VDD and 135 VSS points, committed file
                             unchanged (git status clean after the run)

``make signoff`` ended at 06:28 with exit 2 (``signoff: flow 0, command 1,
views 0, own checks 1, power by unit 0``) after 17,245 s in all. The
command's verdict is SIGNOFF OPEN, which the target counts as a failure,
and two own checks fail. Both stand in the pending list with the data
slew.

These checks are those of f8f0efb. The commits after it (run record 037)
widen the x-propagation check's control vector, make feed-points compare the
committed file instead of writing it, add the pin-layer test to
check-outline and bound the one-row page latency at 13 cycles. None of them
changes a flow stage, so the layout is the same, but the release run did not
run the new checks. They passed on ci-flow's placed database and in CI.

Figures of the release run
==========================

The release run's report (``build/signoff/release/report.json``) gives
the figures below, which the README quotes.

.. code-block:: text

   electrical  slew SS 194 pins over, worst load_slew87996/A 129.4 ps,
               wire87994/A 128.2 ps; TT 31 pins, worst wire86185/A 102.8 ps;
               FF 20 pins, 98.0 ps; capacitance 0 pins over at every corner
   clocks      clock slew TT 41.2 ps, 0 of 12,192 pins over 50 ps
               port skew core_clk 49.0 / 38.7 / 33.5 ps at SS / TT / FF,
               cfg_clk 3.7 / 2.0 / 2.1 ps; 0 of 3,097 and 0 of 54 port
               registers over
   ir          VDD 1.85% (13.0 mV), VSS 1.74% (12.2 mV)
   drc         0 violations; the deck ran 258 rules on 149 of the 744
               windows, and 124,172 markers in 17 rules that stock blocks
               break too are not judged
   lvs         no deck: metal and vias traced to the cells' pins, 0 shorts,
               0 of 85,111 nets open
   power (TT)  141.8 mW on test=workload, of which the instances' 93.78 mW
               (clock 9.79 mW by power-units) and the stated macro powers
   mutants     29 of 30 caught (all), 19 of 20 (control); survivors 7 and 104
   coverage    722 of 722 lines, 301 of 301 branches
   bench       12,506 cycles for 11,601 rows and 907 new keys, excess -2
               cycles (at most 0)
   n/a         frozen (nothing frozen), antenna (the kit has no antenna
               rules), rebuilt (no rebuilt view listed), levels (no hardened
               block), faults (no fault run listed)

Every figure that run 032's record also gives is the same. Release 1.0 is
therefore made at f8f0efb and is not signed off: electrical is open in the
command, and clock slew at SS and the clock trunk layers in the own checks.
