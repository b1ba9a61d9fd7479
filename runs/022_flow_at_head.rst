============================================
Run 022: first full pass of the flow at HEAD
============================================

``make signoff`` in a fresh clone of be04d8d with build/ empty, 4 threads, 8
in detailed routing. The flow has every change of runs 019 to 021: the read
pointer in eight copies, the dictionary output stage beside its pins, the
key banks' shared inputs split by channel, and the scan chains stitched again
after those moves. The clone was brought to e898ff0 during the clock tree
stage, which changed the views script (models with the derates) and not the
flow. Its ECO stage runs the ECO script of ca38974 (driver sizing, port
registers from the ports, clock driver sizing, hold margin 10 ps); eb8528f
and 081a8c2 change only comments and a shared procedure with the same
behaviour.

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   cells    utilization
   3_place       -1.0         -1.0       -         -       82,214   55.7%  (ideal clocks)
   4_cts         -7.9        -45.2      +3.8      +7.2             57.5%
   5_1_grt     -143.8      -3533.7     +12.5      +9.6     93,653   58.1%

Run 018 at the same stages: -47.9 ps at the tree stage, -42.1 ps at global
route with 89,560 cells.

The worst paths at global route:

.. code-block:: text

   -143.8  m_dict_ready -> dict_output.count[1]
   -119.0  key_compare_key[244] -> window.early_code[8]
   -116.4  key_compare_key[244] -> window.early_code[2]

The first is the input path that run 020 had at -63.3 ps: the output
stage's count, valid and accept registers stay in the middle of the die,
130 um from the ``m_dict_ready`` pin, and about 120 ps of the budget inside go
to the clock's derates between the budget's reference register and the
capture register. A placement trial that moved the 36 cells behind
``m_dict_ready`` to the pin made ``m_dict_valid`` miss by 326.9 ps, since the
valid register then stood away from the reset gating of its output (run
record 020); the stage's control logic has to move with the gates of
``m_dict_valid`` and of the write signal that mixes the window's entry valid
into the count.

The second group is new. ``key_compare_key[244]`` reaches its compare gates
through 260 ps of buffers and wire, and its capture clock arrives 116 ps
before the launch at the derated corners, with 8.1 ps of reconvergence
credit. The split of the bank inputs added 1,060 buffers and 13% of wire
demand at placement, and the scan stitching after the moves changed the
placement repair's buffers (25,751 against 24,039 in the fourth trial of run
019); which of the two moved these paths was not separated, since that needs
a further pass.

Later stages
============

Detailed routing ended with 0 violations after 984,239 um of wire. The
flow's final stage, on its own extraction:

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   cells    utilization
   6_final     -167.5      -4002.9      +6.3      -1.7     93,653   58.1%

   -167.5  key_compare_key[254] -> window.early_code[8]
   -162.8  key_compare_key[254] -> window.early_code[10]

Run 018's flow ended at -48.5 ps (TNS -3459.4). The run was stopped
in its ECO stage (the sign-off command's extraction had finished, the ECO
script was running), at 5 h 35 min into the session, so that the session
could land; the ECO, the SLVT swap, the sign-off run, the views and the own
checks of this layout were not run. ``runs/022_final.png`` is the flow's
final layout picture of this run, scaled to 700 pixels wide with
ImageMagick's ``convert``.

.. image:: 022_final.png
