=====================================================
Run 035: layer model fitted to the extraction (trial)
=====================================================

A trial of the flow's global-route stage on run 025's ``4_cts.odb``, with the
layer parasitics of ``flow/lib/setup.tcl`` replaced by a fit of sign-off's
extraction, in a scratch clone at 5589651. It was judged at global route
only and is not part of the judged flow. The change was not committed.

Cause
=====

Run 033 found that the slow nets of the judged layout carry about 0.22 fF
a micron of routed wire on sign-off's extraction, where the flow's model
gives 0.15 to 0.19. A least-squares fit of the extraction of run 025's
routed layout against each net's routed length per layer and its via
count (22,272 signal nets of 5 um or more, median error of the fitted
capacitance 22%) gave the values below. The fitted via capacitance (0.068
fF a via) has no place in the layer model, so it was left out.

.. code-block:: text

   layer   platform (ohm/um, fF/um)   fit (ohm/um, fF/um)
   M2      46.2   0.185               35.7   0.177
   M3      36.3   0.154               37.4   0.180
   M4      20.3   0.189               22.0   0.229
   M5      19.3   0.172               22.5   0.235
   M6      11.9   0.176               12.0   0.191
   M7      12.5   0.147               13.7   0.211
   via     8.2 to 17.2 ohm            24.6 ohm
   signal  32.3   0.173               30.0   0.290 (set_wire_rc)

Result
======

``make do-grt`` at 4 threads, 7,095 s, beside other runs:

.. code-block:: text

                                      run 025            run 035
   setup before repair                -114.5 ps          -123.6 ps
   hold before repair                 -20.1 ps           -61.3 ps
   first repair_design                967 violations,    1,705 violations,
                                      1,895 buffers      3,297 buffers
   second repair_design               147 / 270          386 / 697
   hold endpoints before hold repair  590                1,296
   end of the stage, setup WNS / TNS  -21.9 / -65.1 ps   -121.3 / -2,490.8 ps
   hold WNS                           +7.9 ps            +3.8 ps
   worst slew at the end of the stage 187.3 ps           326.1 ps
                                      (load_slew87996/A) (hold85442/A)

The two columns are each read on their own model, so the fitted model's
slower wires account for part of the difference. Even so, the repair added
about 1,800 more buffers, and setup at the end of the stage was 99 ps
worse. The stage was not taken through detailed routing, so whether
sign-off's slew would have closed is not known.

Not done
========

Detailed routing, the ECO stages and sign-off were not run. A fit that
includes the via capacitance, or one applied only to the repair's model,
was not tried.
