==============================================================
Runs 020 and 021: output stage beside the pins, stopped passes
==============================================================

Run 020
=======

``make signoff`` in a fresh clone of fcb6c20 (copied read pointer, output
stage beside the pins, ECO driver sizing), 4 threads, 8 in detailed routing.
The clone was brought to ca38974 during the clock tree stage; that changed
the ECO script only (port registers found from the ports, clock drivers
sized, hold margin 10 ps), which had not run yet. The run was stopped after
the flow's final stage, before the ECO, once its cause of loss was found.

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   utilization
   3_place      +11.0          0.0       -         -       55.3%  (ideal clocks)
   4_cts         -3.9         -7.8      -1.7      +6.7     57.0%  (56.28% without hold buffers)
   5_1_grt      -73.5       -460.7     +10.1      +5.8     57.3%
   6_final      -96.4       -968.9     -13.0      +2.7     57.3%

Run 018 for comparison: -47.9 ps at the tree stage, -42.1 at global route,
-48.5 at the end of the flow. The tree stage had met timing within 3.9 ps,
and global route lost it on the dictionary outputs:

.. code-block:: text

   -73.5  dict_output.slot0[54] -> m_dict_data[54]
   -63.3  m_dict_ready -> dict_output.count[1]
   -45.8  dict_output.select[1].read_slot -> m_dict_data[37]

``dict_output.slot0[54]`` stood at x = 275.6 um, 5 um from its multiplexer
and 29 um from its pin, and still its path took five buffers (270 ps) before
the multiplexer, zig-zagging within 20 um. The register's output net also
reached its scan neighbour: the chains had been stitched after the first
global placement, before the stage moved, so each moved register's neighbour
was in the middle of the die, and the repair at global route buffered that
long net with the multiplexer behind the buffers. The fix, in be04d8d,
stitches the chains again after the moves (run 022).

``m_dict_ready`` reaches the count, valid and accept registers of the output
stage, which had stayed in the middle of the die, 130 um from the pin. The
input budget counts from the register nearest the mean clock arrival with
the late derate, and the capture clock takes the early one, so about 120 ps
of the 450 ps inside go to the clock's derates before the path starts. A
placement trial that also moved the 36 cells behind ``m_dict_ready`` to its
pin put ``dict_output.dict_valid`` there, away from the reset gating of
``m_dict_valid``, and that output then missed by 326.9 ps at placement; the
change was not committed. Moving the valid register's output gates with it
is the next step.

Run 021
=======

``make signoff`` in a fresh clone of 45fbb06, which adds the split of the key
banks' shared inputs by channel (run record 019) to run 020's flow. It was
stopped at the clock tree stage, after the cause above was found, since its
outputs would lose in the same way; the scan fix and the split go together in
run 022. At the tree stage it had setup -9.6 ps (TNS -45.9), hold -1.2 ps at
SS, and utilization 56.61% without hold buffers (57.27% with them), inside the
56% +- 1 band that ``check-utilization`` judges.
