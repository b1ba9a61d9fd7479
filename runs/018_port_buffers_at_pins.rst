==================================================
Run 018: port buffers at their pins, release run
==================================================

Run 016 left 488 pins over the 75 ps data slew at SS, most of them output
ports (``m_dict_data``, ``scan_out``, ``s_axil_rdata``). Each port's buffer,
which the flow inserts before global placement, had been drawn back to the
logic it serves, and ``repair_design`` does not repair a net that reaches a
port, so up to 124 um of bare wire ran to the pin. Two flow changes went in
at 8183be5:

- A hook before placement repair (``port_buffers.tcl``) moves every port
  buffer to its pin, so that the long wire lies inside the block, where
  ``repair_design`` buffers it.
- A hook before pin placement (``pin_exclude.tcl``) leaves out of pin
  placement each stretch of edge that a macro covers. ``s_axil_rdata[27]``
  had its pin under key bank 4 and its buffer 33 um away on the far side of
  the macro's keep-out.

A placement trial on run 017's global placement gave the counts below
(placement parasitics, SS, after detailed placement).

.. code-block:: text

   figure                         run 016 flow   trial at 8183be5
   slew pins over 75 ps                312             1
   of them ports                       217             0
   worst slew (ps)                   206.8          82.0 (an inner wire)

Two further trials held the dictionary output registers in an inclusive
region along the east edge, beside the ``m_dict`` pins (10 by 67 um). The
detailed placer failed its region check both times (DPL-0008, 13 and then 9
registers outside the region), so the region was dropped and is not part of
the flow.

Flow
====

``make signoff`` ran in a fresh clone of 8183be5 with build/ empty (4
threads, 8 in detailed routing). The clone was brought to 4096806 while
``eco-vt`` ran. That changed documents, comments, the wrapping of port lists
in the constraints and the judged variant in signoff/denc.toml (``ecovt``),
which the sign-off run and the own checks after it read. The flow took
8,720 s, ECO stages included.

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   hold buffers  cells
   4_cts        -47.9       -4086.8     -2.4     -10.5         23         88,124
   5_1_grt      -42.1       -2502.2    +10.2      +9.4        322         89,560
   6_final      -48.5       -3459.4     +8.0      -2.7                    89,560
   6_final eco  -54.1       -2881.3     +8.7      -2.4                    89,852
   6_final ecovt -54.1      -2881.5     +8.7      -2.4                    89,852

Run 016 (the same RTL) for comparison: -10.1 ps at the tree stage with 1,553
hold buffers, -19.3 ps at the end of the flow. On sign-off's extraction of
the flow's layout, one pin was over the slew limit (``place73192/A``,
346.6 ps, in the select fanout of ``dict_output.read_slot``), where run 016
had 488.

The setup misses are the ``m_dict_data`` outputs (154 of the endpoints at
global route). The path from ``dict_output.read_slot`` takes 75 ps in the
register, about 190 ps in the buffer tree to the selects of 272 muxes,
50 ps in the mux and 110 ps in the repeaters of the wire to the east edge,
where the budget inside the block is 420 ps. Run 016 met it within 3 ps only
because its bare wire was faster than a repeated one, at 192 ps of slew.

ECO stage
=========

The ECO stage read sign-off's extraction of the flow's layout.

.. code-block:: text

   FLW-0721  0 output ports buffered with 0 repeaters.
   FLW-0722  42 leaf nets of early port registers delayed, register mean 470.6 ps
   repair_design   205 nets, 230 buffers
   repair_timing   261 endpoints; 125 left at -43.7 ps (estimate)
   hold            11 hold buffers
   detailed route  82,707 nets, 0 violations; every net wired
   eco-vt          13 clock drivers swapped to SLVT, 5 nets still with a pin
                   over 45 ps at SS

Sign-off
========

The ``make signoff`` in the clone ran the whole sign-off command on the
judged layout (``ecovt``). The clone has no lock folder beside it, so lock
was not applicable there. The record was then renewed by
``signoff run signoff/denc.toml --record`` from the working copy at 5546e3e,
whose build/ links to the clone's results, in which lock passed as well:

.. code-block:: text

   SIGNOFF OPEN denc (not signed off): 25 passed; open: slack, clocks, electrical

   slack       output setup -56.8 ps at SS (read_slot -> m_dict_data[214], 139 of 878)
               setup -9.5 ps inside (resolve_valid -> ingest.spare_gate enable, 5 endpoints)
               hold +8.7 ps SS, -1.1 ps FF on one scan path (record[2].data[141] -> data[137]/SI)
   clocks      port skew 54.6 ps at SS on 2 of 3092 registers (key_compare_columns[120]),
               39.3 ps TT, 30.5 ps FF; clock slew 54.3 ps at TT on resolve_key[101]/CLK
   electrical  303 pins over 75 ps at SS, worst 148.0 ps at wire74623/A; 68 at TT, 20 at FF
   ir          VDD 1.82 %, VSS 1.72 %
   drc         passed on 149 of 744 windows; 117,094 markers in 16 stock rules
   power       141.2 mW (macros counted by Liberty and by their stated power)

No port is among the slew misses (the max_slew report of func at SS), and 214
of the 304 pins in it belong to wire repeaters. A separate
``signoff run --only parasitics,slack,clocks,electrical`` on the flow's own
layout (``base``) gave output setup -51.4 ps (214 endpoints), -42.9 ps inside
(27 endpoints, key_read_code to the key store's addresses), 350 slew pins
at SS and port skew of 80.0 ps on 256 registers (the line queue's records),
so the ECO stage improved every figure except the worst output, by 5 ps, and
hold at FF, by 1.1 ps on one scan path.

.. code-block:: text

   figure                        run 016 base   run 018 base   run 018 ecovt
   output setup SS (ps)              -3.0          -51.4          -56.8
   setup inside SS (ps)             -19.3          -42.9           -9.5
   hold FF (ps)                      +0.9           met            -1.1
   slew pins over, SS                 488            350            303
   worst data slew SS (ps)          192.1          116.6          148.0
   port skew SS (ps)                 54.8           80.0           54.6
   port registers over                375            256              2
   clock slew TT (ps)                52.3           54.7           54.3

Release run
===========

``signoff run signoff/denc.toml --release`` on the same layout, started from
the working copy at 5546e3e with the renewed ``runs/signoff.csv`` in place
(committed in dd4d962, together with document changes made while it ran):

.. code-block:: text

   SIGNOFF FAIL denc (not signed off): 26 passed; failed: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars turn the three open groups into failures, as they must while
anything is pending.

Own checks
==========

From the same ``make signoff``:

.. code-block:: text

   views              PASS   GDS, LEF, models at SS and FF, netlists, SPEF, SDC of both modes
   model-check        FAIL   28 of 28 port rows outside 10 ps (model optimistic by 24 to 89 ps
                             in setup, up to 272 ps in output hold)
   power-units        PASS   93.24 mW over the units, 0.0 mW of logic unattributed
   lint, xcheck       PASS
   scan-sim           PASS   12 chains of 1,015 flops
   check-slvt         PASS   7.1 %
   check-outline      PASS
   check-utilization  PASS   56.17 % at the tree stage without hold buffers, 57.37 % final
   check-clock-slew   FAIL   60.1 ps at SS on 3 pins of one leaf net (resolve_key[101]/CLK),
                             52.0 ps at FF on 1 (run 016: 99.6 ps on 19)
   timing-report      PASS   4 reports
   clock-layers       FAIL   714 um of trunk wire on M2 to M5 away from pins, 241 segments

The summary of the end-of-life timing report (``make timing-report``, ps):

.. code-block:: text

   mode     corner      setup WNS    setup TNS     hold WNS     hold TNS
   func     slow            -56.8      -3240.2          8.7          0.0
   func     fast            100.8          0.0         -1.1         -1.1
   shift    slow            921.0          0.0          8.7          0.0
   shift    fast            953.9          0.0         -1.1         -1.1

The ``make signoff`` therefore ended in FAIL, on the sign-off run (its record
check, before the renewal) and on the four own checks above.

Next steps
==========

The dictionary outputs cannot meet their 420 ps inside with legal slew while
one ``read_slot`` register selects all 272 muxes. The fix is in the RTL: a
copy of the select register for each group of about 34 outputs, kept apart in
synthesis, with the output registers and muxes held beside the east pins.
The inner slew misses are wire repeaters whose nets the ECO's reroute made
longer than its repair saw, so a second repair round on the routed result is
the next flow change.
