===================================================
Run 033: slew repair on the routed layout (trial)
===================================================

A trial of a slew repair stage ahead of the ECO stage, on run 025's routed
database (``base/6_final.odb``) and sign-off's extraction of it, in scratch
clones with the stage of branch ``trial/eco-slew`` (d895629). It is not part
of the judged flow, and the judged layout stays run 030's.

Cause
=====

Run 025's layout has 535 pins over the 75 ps data slew limit at SS on
sign-off's extraction, and the ECO stage's flavour swaps leave 194 (run
028). Most of them end a wire between two repeaters that the repair at
global route spaced about 71 um apart, under or across the abutted key-bank
macros, or hang on a weak driver (a scan flip-flop's QN, an INVx1, a hold
buffer) with 15 to 30 um of wire. On sign-off's extraction the 194 slow
nets of run 030 carry a median of 22 ohm and 0.223 fF a micron of routed
wire, and the 71 um M2 runs below the bottom key banks 32 ohm and 0.27 fF,
against 32.3 ohm and 0.173 fF in the platform's signal model. The
repair at global route judges the nets on that model, so it leaves them
slow.

Change
======

``flow/lib/eco_slew.tcl`` reads sign-off's extraction, runs
``repair_design`` with the flow's 10% slew margin and a wire model of 0.25
fF a micron, moves cells off the macros, places the new and resized cells
with every other cell locked, and runs the incremental global route.
``flow/lib/eco_route.tcl`` then routes in a process of its own and starts
again on DRT-1231. The first version left 442 of its 1,388 new buffers over
macros, which then stood in pairs at both edges of the key banks. The
second holds the 836 nets whose driver-to-load path must cross a macro back
from ``repair_design`` and sizes their buffer and inverter drivers on the
extraction instead.

.. code-block:: text

   input (sign-off extraction)   535 pins over at SS, setup -43.7 ps, hold -0.4 / -4.4 ps
   nets across a macro           836, 263 drivers sized up in 5 rounds,
                                 8 slow without a larger driver (worst _09012_, 149.7 ps)
   repair_design                 603 violations, 97 cells resized, 990 buffers in 562 nets
   moved off the macros          66 cells (first version: 442)
   incremental global route      5,180 nets without wires, GRT-0115 (congestion left)

The detailed route took 56 min at 8 threads (pin access 10 min, routing
46 min) and ended with 0 violations. Track assignment took 650,000 wires,
as many as the flow's own route: the router routes every net that has
guides, and every net keeps its guides, so all nets were routed again.

Result
======

.. code-block:: text

                                  run 025 (base)   run 033 (ecoslew)
   wire                           852,745 um       880,099 um
   vias                           901,641          922,534
   flow's final report, setup SS  -43.7 ps         -229.9 ps (TNS -5,089.7)
   setup FF                       +201.8 ps        +40.8 ps
   hold SS / FF                   -0.4 / -4.7 ps   -0.0 / -6.3 ps
   clock slew, worst pin          55.4 ps          55.6 ps
   ECO stage input (sign-off
   extraction), slew pins at SS   535              919
   setup SS                       -43.7 ps         -231.3 ps
   after the ECO stage's swaps    194, -7.1 ps     769, -116.3 ps (run 028 / run 033)

The stage made both slew and setup worse. A comparison of the two DEFs
found 92 nets whose wire grew more than twofold and by over 20 um, in two
spots: the east strip between the dictionary output stage and the
partition buffers (x 266 to 293 um, y 138 to 170 um), among the dictionary
output and key index registers, and the middle row below key bank 1 (x 144
to 167 um, y 130 to 143 um). The worst setup path starts at
``dict_output.slot0[55]``, whose QN net ``_09021_`` grew from 19.6 um to
240.1 um (175 um on M3) and now loads the SDFHx1 with 35 fF, a 462 ps edge.
The incremental global route left congestion where the new buffers joined
crowded rows, and it rerouted the nets through there with long detours,
which the detailed router followed.

A route that keeps the old wires was also tried: the guides of the 80,811
nets that still had wires were cleared before the detailed route, so that
only the 5,180 others were routed. Track assignment then took 65,000
wires, but iteration 0 took 33 min at 4 threads and left 26,299
violations, and the run was stopped in iteration 1.

Checks seen to fail
===================

Alongside this run the own verdicts were given bad inputs. The timing
verdict failed on a report cut after its setup section ("has the sections
'Conditions|Summary|Setup, worst paths'"), the clock-slew verdict on a
report without its summary line, and ``make signoff-run`` on a stand-in
command that printed SIGNOFF OPEN (it passed on one that printed SIGNOFF
PASS). The count-line test of ``check_clock_slew.tcl`` stopped on an
annotation report without its count line.

Not done
========

The clock-driver stage and sign-off were not run on this layout, since the
ECO stage's input already failed. Whether a repair without the congestion
(fewer buffers in the crowded rows, or the global route told to keep
guides) would close slew is open. A calibration of the flow's layer model
to sign-off's extraction was started after this run (run record 035).
