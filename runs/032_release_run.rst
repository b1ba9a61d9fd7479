=======================
Run 032: release run
=======================

``make signoff SIGNOFF_JOBS=6`` in a fresh clone of bb2c9fe with build/
empty, started at 12:57, and ``signoff run signoff/denc.toml --release
--out build/signoff/release -j 5`` on the same build, started once the
first had begun its sign-off run. The clone was pulled twice while the flow
ran: to fd95453 during global routing (15:03), and to 6e891c2 during
detailed routing (16:46). The commits between bb2c9fe and 6e891c2 change
the clock-driver stage, the Vt list of the steps that read its layout
(Makefile, ``make/checks.mk``), the pending list, ``runs/signoff.csv`` and
documents. No stage before the clock-driver stage reads any of them, so
the stages that ran before a pull ran as they would from a clone of
6e891c2. The commits after 6e891c2 change documents and one comment.

Flow
====

The flow took 18,202 s on 4 threads (8 in detailed routing), sharing the
machine with runs 030 and 031. Every stage gave run 025's, run 028's and
run 030's figures:

.. code-block:: text

   stage            setup SS   TNS SS    hold SS   hold FF   as in
   5_1_grt           -21.9      -65.1     +12.4     +7.9     run 025
   6_final (base)    -43.7     -498.0      -0.4     -4.7     run 025
   eco                -7.1      -12.8      -0.4     -4.7     run 028
   ecovt              +1.6        0.0      +4.4     -0.1     run 030

   detailed routing  29,376 violations at pass 0, 5,951 at pass 1, 0 at the
                     end (run 025: the same), 6,013 s
   ECO stage         -43.7 -> -7.1 ps, 194 slew pins at SS (run 028)
   clock-driver      6 slow clock drivers and 6 skew drivers to SLVT,
                     11 port-register drivers slowed, worst offset
                     48.0 ps (run 030)

The final netlist and DEF of the ``ecovt`` variant are byte for byte those
of run 030 (``cmp``); the GDS differs in its header's time stamp. The
release build therefore judges run 030's layout. Its final picture, scaled
down, is ``032_final.png``.

.. image:: 032_final.png

Sign-off and own checks
=======================

The sign-off run inside ``make signoff`` (``-j 6``, 3,478 s) and the
release run beside it (``--release -j 5``, 3,937 s):

.. code-block:: text

   make signoff's run   SIGNOFF OPEN denc (not signed off): 27 passed;
                        open: electrical
   --release            SIGNOFF FAIL denc (not signed off): 27 passed;
                        failed: electrical

   both: PASS size, placement, structure, design, grid, crossings, equiv,
         lvs, macros, coverage, bench, power, parasitics, corners, slack,
         ir, routing, gatesim, exceptions, clocks, constrained, sdc,
         mutants, drc, rtl, goals, record (20 of 20 items against run
         030's record); N/A lock, frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.001628 hold_slack_ns=0.002031 power_mw=141.78

Electrical (194 slew pins at SS) is the only group open, and the release
bars turn it into a failure, as they must while anything is pending. The
lock check is not applicable in a clone outside the project's folder.

The own checks of the same ``make signoff``, each group side by side:

.. code-block:: text

   views              PASS   1,960 s, each view in a session of its own
   model-check        PASS   28 rows within 10 ps, the largest 0.4 ps
   power-units        PASS   93.78 mW over the units, none unattributed
   lint, xcheck       PASS
   scan-sim           PASS   12 chains of 1,015 and 1,016 flops
   check-slvt         PASS   6.4%
   check-outline      PASS
   check-utilization  PASS
   timing-report      PASS   setup +1.6 ps SS; hold +4.4 SS, +2.0 FF
   check-clock-slew   FAIL   54.2 ps SS on 7 pins, 52.9 ps FF on 3
   clock-layers       FAIL   159 trunk segments below M6 away from pins

``make signoff`` ended with exit 2 (``signoff: flow 0, command 0, views 0,
own checks 1, power by unit 0``), since two own checks fail. Both stand in
the pending list with the data slew.
The sign-off target then took the command's exit status as its verdict,
so "command 0" stands for SIGNOFF OPEN here. Since c750b26 the target
fails unless the verdict is SIGNOFF PASS. After the run, ``git status``
in the clone showed no change to ``signoff/denc.feed.toml``, which ``make
feed-points`` writes from the layout's straps.

Figures of the release run
==========================

The release run's report (``build/signoff/release/report.json``) gives
the figures below, which the README quotes for run 030's layout.

.. code-block:: text

   electrical  slew SS 194 pins over, worst load_slew87996/A 129.4 ps,
               wire87994/A 128.2 ps; TT 31 pins, worst wire86185/A 102.8 ps;
               FF 20 pins, 98.0 ps; capacitance 0 pins over at every corner
   clocks      clock slew TT 41.2 ps, 0 of 12,192 pins over 50 ps
               port skew core_clk 49.0 / 38.7 / 33.5 ps at SS / TT / FF
               mean arrival core_clk 469.0 / 362.4 / 301.1 ps,
               cfg_clk 471.5 / 346.4 / 272.9 ps; spread 119.5 ps
   ir          VDD 1.85% (13.0 mV), VSS 1.74% (12.2 mV)
   drc         0 violations; the deck ran 258 rules on 149 of the 744
               windows, and 124,172 markers in 17 rules that stock blocks
               break too are not judged
   lvs         no deck: metal and vias traced to the cells' pins, 0 shorts,
               0 of 85,111 nets open
   power (TT)  141.8 mW on test=workload: the instances' 93.8 mW (internal
               75.7, switching 15.9, leakage 2.25, of which clock 9.79)
               and the stated macro powers (48.0 mW)
   bench       12,506 cycles for 11,601 rows and 907 new keys, excess -2
               cycles (at most 0)
   n/a         lock (no locked limits beside the clone), frozen (nothing
               frozen), antenna (the kit has no antenna rules), rebuilt (no
               rebuilt view listed), levels (no hardened block), faults
               (no fault run listed)
