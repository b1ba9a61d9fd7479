==================================================================
Run 046: fitted model at placement, and a last slew repair (trials)
==================================================================

Trials of the placement and global-route stages with the layer model of
run 040 and the repair changes that run 039 points to. Each ran in a scratch
worktree from the release build's synthesis (run 036, f8f0efb) at 4 threads,
beside other runs. None of them is the judged layout.

1 Placement with the fitted Steiner model
=========================================

The placement stage was run twice with a fitted Steiner model: trial T0 with
run 035's values (30.0 ohm and 0.290 fF a micron), trial T2 with run 040's
(38.65 ohm and 0.190 fF a micron) and the 40 um wire limit. Both ended far
behind the release run at placement, with dictionary output paths at the top:

.. code-block:: text

   trial   Steiner model (signal)     buffers   utilization   WNS at placement
   036     platform 32.3 / 0.173       25,305      55.4 %          -1.9 ps
   T0      run 035  30.0 / 0.290       37,011      57.5 %        -242.8 ps
   T2      run 040  38.65 / 0.190      30,816      56.2 %        -273.7 ps

   T2 worst: dict_output.count[1] -> dict_output.slot0[109], 40 stages,
             19 buffers about 9 um apart on a 166 um wire across the band

The cause is global placement, not the repair. In T2's global placement the
inverter ``_64792_`` behind ``dict_output.count[1]`` (x = 265 um) stands at
x = 100 um, where release run 036 has it at x = 262 um beside the register.
The placement repair was then run alone on T2's global placement with four
wire limits and three Steiner models (one thread each, no legalization):

.. code-block:: text

   on T2's global placement     buffers   WNS
   fitted, no limit               8,136   -240.7 ps
   fitted, 40 um                 10,346   -247.0 ps
   fitted, 80 um / 130 um         8,138   -240.7 ps
   platform values, no limit      7,002   -177.6 ps
   platform R, fitted C           7,834   -235.8 ps
   fitted R, platform C           7,265   -161.9 ps

The 9 um chain stays with every limit and with the platform's values, so the
wire limit does not make it. Trial P1 then ran the placement stage with the
platform's Steiner values and run 040's layers and wire limit: -4.2 ps at
placement, 28,179 buffers, 55.7 %. The repair alone on P1's global placement
gave -33.2 ps with the fitted Steiner values and -10.1 ps with the
platform's (before legalization). Timing-driven global placement therefore
keeps the platform's Steiner values (``flow/lib/pre_global_place.tcl``), and
the placement repair and every later stage read the fitted ones. Why the
placer's net weighting reacts this strongly to a 10% to 20% change of the
values was not traced.

2 Last slew repair at global route
==================================

Run 039 found 50 slew pins on SDFHx1 scan flops and HB4xp67 hold buffers,
which the repair at global route can neither size (SDF* is barred) nor see
(the hold buffers come after it), and 27 pins that the stage's own estimate
left over the limit after the moves off the macros. ``flow/lib/post_grt.tcl``
now frees SDFHx2 to SDFHx4 for the stage's repairs, and repairs slew once
more after hold repair and the moves, with hold repaired again behind it.
Trial T1 ran the stage alone on run 036's ``4_cts.odb`` with the platform's
layer model:

.. code-block:: text

                                       run 036            T1
   setup WNS / TNS at SS (ps)         -21.9 / -65.1      -19.4 / -50.9
   hold WNS at SS / FF (ps)           +12.4 / +7.9       +12.4 / +7.2
   worst slew on the stage's model    187.3 ps           92.2 ps
                                      load_slew87996/A   wire87091/A
   pins over 75 ps on that model      142 (run 039)      23
   cells / utilization                91,849 / 57.5 %    91,121 / 57.4 %
   last repair                        -                  65 slew violations,
                                                         80 buffers in 44 nets,
                                                         19 hold endpoints
   stage time                         4,065 s            3,765 s

The change was merged (ffd4fb8). T1 was not routed, so its effect on
sign-off's slew is not known from this run.

3 Not done
==========

- T0, T2 and P1 were stopped at or after placement, and T1 after global
  route. No trial was routed or judged by sign-off.
- The count of 23 pins comes from ``report_check_types -max_slew
  -violators`` on T1's database with the stage's model. Run 036's 142 is
  run 039's count from the same model.
