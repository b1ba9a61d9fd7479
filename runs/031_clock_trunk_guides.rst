=================================================
Run 031: clock trunk guides on M6 and M7 (trial)
=================================================

A trial of the second attempt on the clock-layer item, on run 025's
global-routed database, in a scratch clone with the hook of branch
``trial/clock-guides`` (647232e). It is not part of the judged flow.

Cause
=====

The guides of all 968 trunk nets in run 025's ``5_1_grt.odb`` equal its
``route.guide``, which is written before the repair's incremental routes, so
the guides below M6 come from the first global route. The block stores the
clock layers M6 to M7, every trunk net is a clock net, and the global
router counts each of them as a non-leaf clock. 93 trunk nets still had 726
guides below M6 outside their pin gcells (1,165 um of span: M5 816, M4 314,
M3 22, M2 14). 305 of their 437 spans leave a pin gcell on M4 or M5 instead
of climbing to M6, 53 run between two pin gcells and 79 lie between Steiner
points. In the global router's layer assignment, an edge that finds no free
track on the net's layers lowers that net's bottom layer for the rest of
the net. The M6 strap pairs (every 5.4 um) and the M7 straps leave some
gcell rows and columns with almost no free track. This was read from the
router's source and the guides, and was not traced edge by edge. A fresh
global route of ``4_cts.odb`` gave the same, and a capacity adjustment of 0
on M6 and M7 only shrank it.

Change
======

``flow/lib/clock_guides.tcl`` runs before detailed routing
(``PRE_DETAIL_ROUTE_TCL``). It takes the trunk nets as the clock-layer check
classifies them, keeps the pin guides, moves every other guide below M6 to
M6 (horizontal) or M7 (vertical), widens each moved span by a gcell on both
sides, since its row may lie under a strap pair, and gives each pin gcell a
guide on every layer from its pin up to M6. It stops (FLW 761) if a trunk
guide below M6 is left away from a pin.

.. code-block:: text

   93 of 968 trunk nets changed, 751 guides moved, 586 pin-stack guides added
   guide check: no trunk guide below M6 outside a pin gcell, all 968 nets connected

Result
======

Detailed routing at 6 threads (run 025: 8):

.. code-block:: text

                             run 025           run 031
   violations, pass 0        29,376            29,568
   last pass                 0                 0 (14, 14, 0 at the end)
   wire                      852,745 um        852,793 um
   route step                1:35:21           1:57:09
   trunk below M6, off pins  589.1 um          102.8 um
                             M2 8.9, M3 23.1   M2 0.4, M3 4.7
                             M4 218.3          M4 50.8
                             M5 338.8          M5 46.9
   segments / nets           159 / 59          78 / 32
   trunk on M6 / M7          6,394.6 / 5,361.2  6,708.4 / 6,076.0 um

The 93 nets whose guides moved fell from 489.2 um to 17.3 um below M6. The
other 85.6 um lies on 23 nets whose guides were already on M6 and M7, where
the detailed router left them (the same nets carried 100.0 um in run 025).
71 um of what is left lies under or beside an M6 or M7 strap. The check
still fails.

The routed database then went through the flow's last stages in the same
clone (fill, final report, the ECO stage and the clock-driver stage of
abd0d7f, 4 threads), to see what the reroute costs elsewhere:

.. code-block:: text

                               run 030 (judged)   run 031
   ECO stage input, setup SS      -43.7 ps          -34.4 ps
   after the ECO stage             -7.1              -3.8
   after the clock-driver stage    +1.6              +0.8
   hold SS / FF (flow's report)    +4.4 / -0.1       +4.7 / -0.6
   slew pins at SS (ECO stage)     194               205
   port-register offset (stage)    48.0 ps           52.3 ps

A sign-off run of seven groups on that layout (``--only slack, clocks,
electrical, lvs, drc, routing, parasitics``) passed slack (42 of 42 items),
lvs, drc, routing and parasitics, and failed port skew at SS (52.3 ps,
``dict_output.slot1[128]`` at 412.3 ps against the mean of 464.6 ps, 176 of
3,097 port registers over) with 205 slew pins at SS. The clock-layer check
on it read 102.8 um below M6 away from pins, as after detailed routing.

The rerouted trunks moved the clock arrivals (core_clk's mean 464.5 ps at
SS in the stage, 467.8 in run 029), and the port-register step left 52.3 ps
where run 030 reached 48.0, with more slew pins. The trial was not taken
into the flow: it leaves the clock-layer check failing and would reopen
port skew.
