=====================================================================
Run 043: SRAM clocks, domain balance and trunk segments (tree stage)
=====================================================================

Trials of the tree stage on the release run's placement. The results of
run 036 up to ``3_place`` were copied into a build of branch
``work/clock-stage`` and ``make cts`` was run there at 4 threads, twice,
judged on the stage's own log (``4_1_cts.log``) and report
(``4_report.log``). The stage was not routed. The clock-layer check was
judged on the release run's routed layout (``ecovt/6_final.odb``).

SRAM clocks
===========

The stage's table of run 036 showed five macros 14.6 to 24.9 ps late, but
it was taken before the domain balance and the second clock-slew repair.
That repair put slew buffers between four of the taps and their SRAM
buffers, and the mean register arrival rose from 450.3 to 456.3 ps. Read on
run 036's ``4_cts.odb`` in the same way as the new table (SS, midway
between early and late, target 40 ps before the mean), 9 of the 16 macros
lie outside the 10 ps band:

.. code-block:: text

   macro                 run 036 (4_cts.odb)   trial 2 (FLW-0711)
   key_store.bank[0]       454.3   +38.0        486.2   -3.8
   key_store.bank[1]       453.4   +37.2        487.9   -2.0
   key_store.bank[2]       418.0    +1.8        488.1   -1.9
   key_store.bank[3]       422.9    +6.7        491.3   +1.4
   key_store.bank[4]       438.9   +22.7        490.0   +0.1
   key_store.bank[5]       438.1   +21.8        489.5   -0.5
   key_store.bank[6]       457.3   +41.1        491.1   +1.2
   key_store.bank[7]       424.1    +7.9        491.1   +1.2
   repacker.buffer[0]      421.0    +4.8        481.9   -8.0
   repacker.buffer[1]      417.4    +1.2        485.2   -4.8
   repacker.buffer[2]      423.3    +7.0        488.7   -1.2
   repacker.buffer[3]      433.2   +16.9        484.5   -5.4
   tag_table.bank[0]       428.7   +12.5        492.0   +2.1
   tag_table.bank[1]       427.8   +11.6        491.9   +2.0
   tag_table.bank[2]       450.5   +34.2        490.9   +1.0
   tag_table.bank[3]       447.2   +31.0        491.0   +1.1
   target                  416.3                489.9

Three causes were found. The target was set on a mean that later moved.
Slew buffers were added after the SRAM buffers had been aimed. And near
the macros on the north edge no tap is early enough: the nearest taps of
key banks 0 and 1 arrive at 389 to 391 ps some 60 um away, so a buffer hung
on them lands about 20 ps late, and an earlier tap 100 um away broke the
clock slew limit on the tap's own wire, which is what the slew repair then
fixed with another buffer. The rounds also ended on their last move, not on
the best one. Each SRAM buffer stood 2 um east of the pin, which for the
macros whose pins face west is inside the macro.

The stage (``flow/lib/post_cts.tcl``) now hangs the macros last, after the
domain balance and the second slew repair, and:

- places one BUFx24 for each macro across the macro edge that holds its
  clock pins, outside the row halo (FLW-0724 names the side), and stops
  (FLW-0728) if legalization leaves it on the macro;
- feeds it either straight from a tap within 40 um or from an earlier tap
  up to 200 um away through BUFx24 repeaters, one for every 50 um, which
  stays under the slew repair's trunk segment;
- chooses the tap and repeater count on a path model corrected by the
  arrival measured at the macro pins, for at most 8 rounds, keeps the best
  way found, runs the slew repair again and then 3 more rounds;
- sizes the SRAM buffer of a macro still more than 2 ps off (BUFx12f for a
  late one, BUFx10 or BUFx8 for an early one with a single clock pin);
- prints the table against the mean after the last clock edit (FLW-0711)
  and stops (FLW-0725) when a macro is outside the band, and prints it
  again after legalization (FLW-0727).

The pre-tree hook (``flow/lib/clock.tcl``) stops (FLW-0719) unless each of
the 16 macros gives a clock pin. On run 036's placement it takes 20 pins of
16 macros. With the clock pin of key bank 6 taken off its net beforehand it
stops:

.. code-block:: text

   [INFO FLW-0710] 19 SRAM clock pins of 16 macros taken off the tree.
   [ERROR FLW-0719] 19 SRAM clock pins found on 16 macros, 16 macros each
   with a clock expected; no clock on: key_store.bank\[6\].sram.macro

Trial 1 stopped on the new check with 14 macros inside the band and key
banks 0 and 1 early, the first through 3 repeaters over 148 um:

.. code-block:: text

   [INFO FLW-0711] key_store.bank\[0\].sram.macro  477.3 ps, target  489.9 ps,
                   -12.6 ps, sram_clkbuf_0 on clknet_leaf_4_core_clk through 3 repeaters, 148 um
   [ERROR FLW-0725] 2 SRAM clocks outside the 10.0 ps band:
                    key_store.bank\[0\].sram.macro, key_store.bank\[1\].sram.macro

The sizing step was added for trial 2. It changed 9 buffers (BUFx12f for
three late macros, BUFx10 for six early ones and then BUFx8 for five of
them, key bank 0 from -12.6 to -3.8 ps), and every macro came inside the
band, the worst at -8.0 ps (partition buffer 0, whose two clock pins take
no buffer smaller than a BUFx24 here). Twelve of the 16 macros are fed
through 1 to 4 repeaters over 46 to 197 um, 37 BUFx24 in all.

.. code-block:: text

   [INFO FLW-0738] sram_clkbuf_0 BUFx10_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, -9.5 -> -3.8 ps
   [INFO FLW-0711] repacker.buffer\[0\].macro.macro  481.9 ps, target  489.9 ps,
                   -8.0 ps, sram_clkbuf_8 on clkslew_net80683 through 0 repeaters, 23 um
   [INFO FLW-0712] cfg_clk trails core_clk by 2.0 ps at SS and -3.8 ps at FF, bound 10 ps The table after
legalization (FLW-0727) had not been written when this record was closed.

Domain balance
==============

The chain at the ``cfg_clk`` port was made of BUFx4f only. One BUFx4f adds
16.9 ps at SS and 9.6 ps at FF, a ratio of 1.77, where the gap to close was
-357.2 ps at SS and -226.1 ps at FF, a ratio of 1.58. No count of BUFx4f
closes both, and run 036 settled at +14.7 and -14.5 ps. The stage now
measures a link of four kinds at both corners and builds the chain from the
best mix of two on those steps, then adds single links while the worse
corner improves. It stops (FLW-0726) when either gap is over 10 ps after
the last clock edit.

.. code-block:: text

   link                        SS (ps)   FF (ps)   ratio
   BUFx4f                       16.90      9.57    1.77
   BUFx12f                      17.21     10.41    1.65
   BUFx24                       25.72     15.73    1.64
   BUFx24, 25 um apart          37.63     21.85    1.72

A BUFx24 beside the pin scales least, so the chain is made of them. The
wire of spaced links loads the driver more than it adds delay that does not
scale, so spacing did not help.

.. code-block:: text

                          before      after the chain          last clock edit
   run 036                -357.2 / -226.1   +14.7 / -14.5 (22 BUFx4f)   not measured
   trial 1                -433.4 / -271.2    +3.7 /  -2.6 (18 BUFx24)   (stopped before)
   trial 2                -433.4 / -271.2    +3.7 /  -2.6 (18 BUFx24)   +2.0 / -3.8

   cfg_clk less core_clk, mean arrival at SS / FF (ps), tree stage

After routing, run 036's gap moved by -12.2 ps at SS and -13.7 ps at FF
(sign-off's means, +2.5 and -28.2 ps), so the routed layout is expected to
stand about 13 ps below the tree stage's figure at both corners. That was
not measured here.

Clock slew on the trunk
=======================

Sign-off's extraction of run 036 has the worst SS clock slew at the inputs
of first-level branch buffers of the gated trees (``clkbuf_1_0_0_resolve_clk``
54.2 ps, ``clkbuf_1_x_0_tag_compare_clk`` 50.9 ps) and of slew buffers
(``clkslew_buf80638`` 53.1 ps). Their nets were 40 ps or less on the stage's
estimate. The net into ``clkbuf_1_0_0_resolve_clk`` is a BUFx24 with two
loads 35 um to either side (70 um on the estimate), routed in 122 um: M4
0.2 and M5 12.9 um, the rest on M6 and M7. With the M6 values of run 035's
fit (12.0 ohm/um, 0.191 fF/um), a BUFx24 into a BUFx24 gives about 50 ps at
SS at 108 um of wire, and with its signal values (30.0 ohm/um, 0.290
fF/um), taken as the worst case for a trunk below M6, at about 56 um. These
lengths come from a quadratic fit of the slew of a BUFx24 pair on the
flow's M6 model at 30 to 150 um, scaled by the fitted resistance and
capacitance (the probe of the fitted models themselves was stopped early).
The trials ran on 5572ffb, before the fitted clock model of run record 040
reached main, and did not use it.

The stage's clock-slew repair (``flow/lib/clock_slew.tcl``) now estimates
clock wires with the fitted M6 values and treats a net that feeds a tree
buffer or gate as slow when its pins span more than 55 um, whatever its
estimated slew. ``CTS_ARGS`` was left as it was. Its
``-distance_between_buffers`` makes the builder use a simplified algorithm,
and changing the builder would have moved the tree under the two other
items in a single trial.

.. code-block:: text

                          first repair           second repair     register mean SS
   run 036                8 sized, 187 added     6 sized, 81 added   456.3 ps
   trial 1                16 sized, 308 added    6 sized, 4 added    529.9 ps
   trial 2                16 sized, 308 added    6 sized, 4 added    529.9 ps

   after the SRAM clocks, trial 2: 0 sized, 0 added

The 121 more buffers of the first repair put the registers about 74 ps
later. Whether the routed trunks now pass ``check-clock-slew`` at SS and FF
is not known, since the trials were not routed.

Clock-layer check
=================

``scripts/clock_layers.tcl`` took a net that reaches any register for a
leaf and did not judge its wire. It now judges a net that drives both a
sink and a tree cell which passes the clock on as a trunk, of kind
``mixed``: its wire below M6 is pin access where both ends of a segment lie
within 3 um of a pin of the net, as for a trunk, and every other segment is
listed and fails. The tree builder's dummy loads (``clkload*``, inverters
with nothing on their output) are sinks, as they pass no clock on.
Counting them as tree cells made 457 nets mixed.

On the judged layout the check fails, as before, with the new figure:

.. code-block:: text

   CLOCK LAYERS 968 trunk nets and 1 mixed, 14541.6 um of trunk wire,
   2189.2 um of it pin access, 164 segments below M6 away from pins
   (596.6 um, 5 of them in mixed nets)

   before   589.1 um below M6 away from pins, 159 segments, 2,174.4 um access
   after    596.6 um, 164 segments: 589.1 um of trunk nets as before and
            7.5 um of the mixed net clkslew_net80486 (which drives
            clkbuf_leaf_18_core_clk_regs and registers), 2,189.2 um access

The bad input (kind ``clock_wire`` of ``tests/bad_inputs/bad_odb.tcl``,
from the judged layout) replaces the wire of that mixed net by one M4 path
from its driver to its farthest load with corners 10 um off the pins. The
new check fails on it and names the net, and the check of main did not
list the net at all:

.. code-block:: text

   new   CLOCK LAYERS 968 trunk nets and 1 mixed, ... 162 segments below M6
         away from pins (620.1 um, 3 of them in mixed nets)
           M4 clkslew_net80486 (mixed)
         CLOCK LAYERS FAIL
   main  CLOCK LAYERS 968 trunk nets, ... 159 trunk segments below M6 away
         from pins (clkslew_net80486 not in its report)

``make bad-inputs`` runs the bad case when ``BAD_ROUTED`` names a routed
database and says in its table that it did not run otherwise. The whole
``make bad-inputs`` was not run.

Not done
========

Neither trial was routed, so the routed clock slew, the routed domain gap,
the clock-layer figure of a new tree and the setup and hold after routing
are not known. Trial 2 was still in the stage's setup and hold repair when
this record was closed, so its legalized SRAM table, its ``4_report.log``,
its slack and its cell area are not part of it. The 74 ps of added register
latency is the main cost of the trunk-segment rule and was not weighed
against setup and hold. The hooks were tried first on run 036's snapshot
before timing repair (``4_1_pre_repair_hold_setup.odb``) with the SRAM
buffers and the balance chain taken out, which is how the sizing of the
balance links and a name clash of the repeaters were found.
