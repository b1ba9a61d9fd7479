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
