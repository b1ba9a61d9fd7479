=======================================================
Run 038: clock trunks routed first, on f8f0efb (trial)
=======================================================

Run 034 tried the trunk step (clock trunks detail-routed alone and fixed
before the other nets) on run 025's global-routed database and took the
result through the ECO and clock-driver stages in a second clone, and
sign-off ran only its slack, clocks and electrical groups on it. This run
builds the same change from a clean tree with the release commit's flow, so
that the whole sign-off run and the clock checks judge it. It ran beside
the release run 036 in a scratch clone of f8f0efb with the two trial
commits of branch ``trial/clock-trunk-first`` (647232e, 74ab5dc) picked on
top, as branch ``trial/trunk-first-main`` (1cdbaa9). ``make flow
SIGNOFF_JOBS=4`` at ``nice 10``, then the own clock checks and ``signoff
run signoff/denc.toml -j 4``. It is not the judged layout.

Flow
====

The flow took 14,521 s, from 01:41 to 05:43 UTC, on 4 threads (8 in the
trunk step and in detailed routing). The trunk step routed the 968 trunk
nets in 785 s, and detailed routing went from 30,635 violations at pass 0
and 3,705 at pass 1 to 0 in 3,774 s. Every stage up to global route is the
release run's, since the trunk step runs after it.

.. code-block:: text

   stage            setup SS   TNS SS    hold SS   hold FF   run 036
   5_1_grt           -21.9      -65.1     +12.4      +7.9    the same
   6_final (base)    -27.6     -260.2      +1.7      +1.6    -43.7 / -0.4 / -4.7
   eco                +0.2        0.0      +1.7      +0.5    -7.1 / -0.4 / -4.7
   ecovt              +0.2        0.0      +1.7      +2.6    +1.6 / +4.4 / -0.1

   ECO stage         238 drivers of slow nets to SLVT, 168 slew pins at SS
                     after it (run 036: 257 and 194)
   clock-driver      6 slow clock drivers to SLVT, 7 port-register drivers
                     slowed, worst offset 43.8 ps (run 036: 11, 48.0 ps)

These are run 034's figures at every stage that both ran, at 8 routing
threads here and 6 there.

Own clock checks
================

.. code-block:: text

                                   run 036 (judged)      run 038
   clock-layers, trunk below M6    589.1 um              43.5 um (M3 12.7,
   away from pins                                        M4 19.0, M5 11.8)
   clock-trunk-wires               -                     PASS, trunks as the
                                                         step fixed them
   check-clock-slew, SS            54.2 ps on 7 pins     52.5 ps on 1 pin
                                                         (clkslew_buf80526/A)
   check-clock-slew, FF            52.9 ps on 3 pins     48.7 ps, none over

Both checks still fail, on fewer and smaller misses.

Sign-off
========

The whole sign-off run (``-j 4``, 3,707 s, from 06:10 beside the release
run's own) ended in SIGNOFF FAIL with 25 groups passed, routing and drc
failed and electrical open:

.. code-block:: text

   routing     rules/Corner_Spacing/M3: net73149 and
               window.entry[3].slice[0].gate.gated_clk at 122.535 133.857 um
               rules/Corner_Spacing/M4: clknet_0_repacker.link[18].entry_clock
               and net67729 at 185.300 88.932 um
   drc         M3.S.6, min. corner-to-corner spacing between two M3 (20 nm),
               1 at (122.53, 133.86); stock blocks have none
   electrical  slew SS 168 pins over, worst load_slew87996/A 128.4 ps; TT 30
               pins, FF 19 (run 036: 194, 31, 20)
   clocks      PASS; port skew core_clk 46.0 / 35.9 / 30.9 ps at SS / TT /
               FF (run 036: 49.0 / 38.7 / 33.5), clock slew TT 41.2 ps
   slack       PASS, setup +0.196 ps, hold +1.685 ps (run 036: +1.6, +2.0)
   ir          VDD 1.85%, VSS 1.74%, as run 036
   power       141.71 mW (run 036: 141.78)
   others      PASS size, placement, structure, design, grid, crossings,
               equiv, lvs, parasitics, corners, coverage, bench, macros,
               exceptions, constrained, sdc, gatesim, mutants, rtl, goals,
               record

Both routing violations lie between a clock net and a signal net that the
detailed router routed beside it, and the M3 one is also the DRC deck's
marker. The detailed router counted 0 violations at its end, which points
to corner spacing between a signal wire and a FIXED trunk wire going
unjudged there; the router's source was not read on this. Run 036, the same
flow without the trunk step, passed the routing and drc groups, so the
trunk step brought these two in. Both clock nets are trunk nets of the step's shape list
(``5_1_trunk_wires.txt`` holds 7 shapes of
``window.entry[3].slice[0].gate.gated_clk`` and 36 of
``clknet_0_repacker.link[18].entry_clock``), so their wires were FIXED
when the signal nets were routed.

The trunk-first layout is therefore not a drop-in for the judged one. It
leaves one clock-slew miss at SS instead of seven, takes the trunk wire below M6 from 589.1 to
43.5 um and the slew pins from 194 to 168, and keeps setup and hold met,
but it fails routing and DRC on two corners. A repair of the two signal
nets (``net73149``, ``net67729``) with the trunks left fixed, for example
an incremental detailed route of those nets alone after their wires are
removed, is the next step before the trunk step can enter the flow.

What failed or went unchecked
=============================

- The clock-layer check and the clock-slew check at SS still fail, and
  electrical is open.
- The lock check did not apply, since the scratch clone lay where the
  locked limits are not found.
- The views, the model check, power by unit, lint, x-propagation, scan
  simulation and the floorplan checks were not run on this layout.
- The run shared the machine with the release run, at a lower priority, so
  its times are indicative.
