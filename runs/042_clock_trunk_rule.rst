===================================================
Run 042: spacing beside fixed clock trunks (trial)
===================================================

Run 038 built the trunk step (the 968 clock trunk nets detail-routed alone
after global routing and fixed before the other nets) from a clean tree on
the release commit. Sign-off failed its routing and drc groups on two
corner-spacing markers between a trunk and a signal net, though the
detailed router had counted 0 violations, and the clock-layer check still
read 43.5 um of trunk wire below M6 away from pins. This run finds why the
router missed the two markers, adds a check and repair after detailed
routing, and traces the wire below M6 and tries two guide changes against
it. It ran on branch ``work/trunk-rule`` in a worktree of main with the
trunk step of branch ``trial/trunk-first-main`` brought over, on at most 4
threads in all. It is not the judged layout.

Cause of the two markers
========================

The router's own checker sees the rule against a FIXED wire.
``drt::check_drc`` on run 038's ``5_2_route.odb``, in a 2 x 2 um box around
each sign-off marker, reported each of them with the same nets and box as
sign-off, both with the two trunk nets FIXED and with their wire type set to
ROUTED:

.. code-block:: text

   Corner Spacing  window.entry\[3\].slice\[0\].gate.gated_clk  net73149
                   (122.5260, 133.8530) - (122.5440, 133.8610) on M3
   Corner Spacing  clknet_0_repacker.link\[18\].entry_clock  net67729
                   (185.2820, 88.9200) - (185.3170, 88.9440) on M4

Both markers lie between a shape that the router put at the end of a signal
wire and a via of the trunk's climb between a pin and M6. On M3 the VIA23
enclosure of ``net73149`` and the trunk's VIA23 enclosure face each other
corner to corner 18 nm apart in x and 8 nm in y, where the larger of the two
must reach 20 nm. On M4 a 33 x 24 nm patch of ``net67729`` and the trunk's
VIA45 enclosure lie 35 nm apart in x and 24 nm in y, where 40 nm is needed.

The router's count does not judge the finished layout. A copy of the
database cut down to the 839 nets whose wires cross a 6 x 6 um window at
either marker (2,007 instances) was given to ``detailed_route`` for one
pass: it counted 0 violations, with the trunks FIXED and with them ROUTED,
while ``drt::check_drc`` in the same session counted both markers. So a
pass does not count a marker between wires that it did not route. In run
038 neither site is among the 177 markers of the report after pass 5 or the
4 after pass 10, and the last pass worked on those four near x = 275 um, so
both markers stood uncounted from pass 5 or earlier to the end. Why the pass that made them did not count them was not
traced in the router's source. Since the router's checker sees the rule,
this is not a case for a ``tool:`` row: sign-off is right, and the flow must
not take the router's count as the last word beside fixed wires.

The checker on the whole database reports more than sign-off does: 367
markers on run 038's ``5_2_route.odb`` in 192 s (138 of them end-of-line
keep-out on M3, 57 corner spacing on M2 to M6), where sign-off's routing
group, which reads the wires back from DEF and checks them tile by tile,
found the two above. Eight of the 367 name a trunk net, and five of those
pair a trunk with a signal net (``net73149``, ``net67729`` and three on
``net59602`` beside ``clknet_0_window.entry\[5\].slice\[1\].gate.gated_clk``
on M5 and M6). The other markers were not traced.

Change
======

A hook after detailed routing (``flow/lib/clock_trunk_spacing.tcl``,
``POST_DETAIL_ROUTE_TCL``) runs ``drt::check_drc`` on the whole layout,
takes the markers in which a FIXED net meets a routed signal net, rips up
those signal nets and calls ``detailed_route`` again. The trunks stay FIXED,
so every rip-up-all pass is incremental and only the ripped nets are routed.
The rerouted nets' box is checked again, for up to three rounds, and the
step stops (FLW 786) if a signal net still meets a trunk. Markers between
signal nets are left to the router, as in the flow without the trunk step.

The NDR option (double width and spacing for the trunks on M6 and M7) was
not tried. Both markers lie on M3 and M4 at a trunk's climb to a pin, where
a rule on M6 and M7 does not reach.

Trial on run 038's route
========================

The hook ran on run 038's ``5_2_route.odb`` with the arguments of run 038's
detailed routing (``-droute_end_iter 64``), and the flow's fill, final stage
and stream followed in the trial's own variant:

.. code-block:: text

   FLW-0780 Layout check after detailed routing: 367 markers, 3 signal nets
            against a clock trunk.
   FLW-0784 Round 1: signal nets ripped up: net59602 net67729 net73149.
            pass 0: 23 violations, pass 1: 0
   FLW-0785 Round 1: 81 markers in the box of the rerouted nets, 0 signal
            nets against a clock trunk.
   ANT      0 net violations, 0 pin violations
   hook     2,493 s at 4 threads (pin access about 14 min, passes 0 and 1
            12.5 min each)

Sign-off's routing and drc groups then judged the trial's final database
and stream (``signoff run signoff/denc.toml --only routing,drc -D
flow=<trial variant> -D layout=<trial variant> -j 2``), and the own clock
checks read the same database:

.. code-block:: text

   routing            PASS, 6 of 6 items, 1,246 s
   drc                PASS, 3 of 3 items, 4,082 s, 149 of 744 windows
                      (run 038: M3.S.6 failed at 122.53 133.86 um);
                      121,403 markers in the 17 rules not judged
                      (run 038: 121,409)
   clock-trunk-wires  CLOCK TRUNK WIRES 968 trunk nets, 32100 shapes,
                      0 changed, 0 missing (PASS)
   clock-layers       968 trunk nets, 14457.9 um of trunk wire, 1486.3 um
                      of it pin access, 50 trunk segments below M6 away from
                      pins (FAIL, as run 038)

The repair moved three signal nets and left every trunk as the trunk step
fixed it. The table sets the trial beside run 038:

.. code-block:: text

                                        run 038              run 042
   router's count at the end            0                    0
   whole-layout check, markers          5 on 3 signal nets   0
     between a trunk and a signal net
   sign-off routing                     FAIL, 2 corner       PASS
                                        spacing (M3, M4)
   sign-off drc                         FAIL, M3.S.6         PASS
   trunk wire below M6, off pins        43.5 um              43.5 um
   trunk wires after detailed routing   as fixed             as fixed

The hook's time is mostly the second call's pin access and its two full
incremental passes, which every tile runs even with three nets to route.

Trunk wire below M6
===================

Run 038 left 43.5 um of trunk wire below M6 away from pins, in 50 segments
on 23 nets, exactly as the trunk route alone left it (run 034). The
segments were set against the trunk guides and the straps of run 038's
``5_1_grt.odb`` (the trunk step's output):

.. code-block:: text

   segments                       length    guides over the segment
   M4 run, clknet_1_1__leaf_      16.5 um   M6 and M7, none on M4
     ingest.head_clk
   M3 run, clknet_1_0__leaf_      12.7 um   M6 and M7, none on M3
     repacker.write_clock
   40 M5 steps of 0.004 to       14.3 um   M6 alone on 42 of the 48,
   1.2 um, 8 M4 jogs under                  M6 and M7 on 5, M7 alone on 1
   0.6 um

The two long runs start at a trunk pin that lies under a power strap.
``clkslew_buf80535/A`` (24.80 to 24.86, 109.65 to 109.86 um) lies under the
M6 VSS strap at 109.449 to 109.737 um, whose pair with the VDD strap above
covers the M6 row of the pin's gcell. The pin's stack of guides is that
one gcell, so the climb to M6 has no track inside it. The router left the
gcell into the row below and then ran 16.5 um east on M4, outside every
guide below M6, to x = 41.3 um, where the net's M7 column let it climb. In
the trunk route that row held one other trunk on M6 (``clkslew_net80491`` at
y = 109.26 um from x = 25.6 to 28.0 um) and left the other M6 tracks free.
In the same way ``clkslew_buf80591/A`` (231.25 to 231.30 um) lies under the
M7 VDD strap at 230.95 to 231.50 um, in the middle gcell of the net's M7
column, and the net ran 12.7 um up that column on M3 to the M6 span at
y = 97.2 um instead of stepping a gcell aside on M6.

The short segments are track changes of trunks whose guide is M6 alone:
M6 runs east and west, so a trunk that must move to another M6 track, to
pass a strap pair or another trunk, needs a vertical layer, and with M7
outside its guide the router takes M5. 35 of the 48 lie within 0.3 um of
an M6 strap and 13 within 0.5 um of an M7 strap. The cluster at y = 114.5 to
115.9 um (``clknet_leaf_35_core_clk``, ``delaynet_19_core_clk``,
``clkslew_net80576``) crosses the strap pair at 114.849 to 115.521 um.

Two guide changes were tried in the trunk step, each with a trunk route of
its own from the release run's global-routed database. The first widened
every trunk pin stack by a gcell on each side on M2 to M6 (3,096 stacks),
so that a pin under a strap could climb in the next gcell inside its guide,
and copied every M6 span of a trunk to M7 and every M7 span to M6 (10,608
guides), so that a track change could go through M7. Its trunk route took
2,335 s at 2 threads, and the clock-layer check read its ``5_1_grt.odb``,
which holds the trunks as detailed routing keeps them:

.. code-block:: text

                              run 038              stacks and copy
   below M6, away from pins   43.5 um              39.3 um
     M3 / M4 / M5             12.7 / 19.0 / 11.8   0 / 31.3 / 8.0
   segments                   50                   17
   pin access                 1,486.3 um           2,861.2 um
   trunk on M6 / M7           6,800.0 / 6,128.1    6,127.4 / 5,428.3 um
   summed wire resistance     211.2 kohm           242.3 kohm
   trunk route violations     0                    0 (650 at pass 0)

The summed resistance adds each trunk layer's length times the platform's
resistance per micron of that layer. It compares layer mixes, not the delay
of any net.

The widened stacks removed the M3 run and most steps, but the router then
ran 1,375 um more of the trunks on M2 to M5 within 3 um of their pins,
where the check counts it as pin access, and took as much off M6 and M7.
``clknet_1_1__leaf_ingest.head_clk`` still ran on M4 from
``clkslew_buf80535/A``, now 17.3 um at y = 109.452 um, inside the widened
stack's row and under the same M6 strap, so the strap over the pin's gcell
does not explain that run alone. The first change was therefore dropped.

The second change makes only the copy to the other trunk layer (7,512
guides). Its first trunk route (2,386 s of detailed routing at 2 threads,
581 violations at pass 0 and 0 at the end) was lost before the database was
written, because the step's script was edited while it ran, and the route
was started again. Its figures are not in this record, and the branch keeps
the trunk step of run 038 unchanged. The trunk wire below M6 is therefore
not removed by this run.

What failed or went unchecked
=============================

- The flow's own detailed routing was not run with the new hook. The hook
  was tried on run 038's routed database (the same code and inputs as that
  run's detailed routing). ``make route`` as a whole and the stages after
  it remain to be run with the hook in place.
- The clock-layer check still fails on every layout of this run, and the
  trunk route with the copied guides alone was not measured.
- The router's reason for leaving the two markers uncounted, and for the
  M4 run of ``clknet_1_1__leaf_ingest.head_clk`` with M6 free, was not
  traced in its source.
- The whole-layout checker reports 365 markers that sign-off's routing group
  does not. The hook leaves them alone, and they were not traced.
- The hook adds about 42 minutes at 4 threads to the route step (a second
  pin access and two incremental passes over every tile), measured on one
  run. Its stop was seen once: a copy of the hook allowed no rounds, on run
  038's routed database, ended in FLW-0786 naming ``net59602``,
  ``net67729`` and ``net73149``. The repair rounds after the first were not
  reached.
- Only sign-off's routing and drc groups ran. The ECO and clock-driver
  stages, the other groups and the views were not run on any layout of this
  run.
- The NDR option was not tried, so the trunks' resistance at double width
  is not measured.
- The runs shared the machine with other work, so the times are
  indicative.
