======================================================
Run 016: dictionary output registers and the ECO stage
======================================================

Run 015 left the dictionary stream as the cause of most open items: the
one-hot window head selected ``m_dict_data`` from the middle of the die,
``m_dict_ready`` reached the head, and the gated window entries were port
registers. Change C13 (commits e119414 and 804bb10, design review) added two
272-bit output registers written in turn from registered state, so that
``m_dict_ready`` reaches only their pointers and flags. The window keeps an
entry until the port accepts it, so the stalled-stream behaviour of the
interface is unchanged, and the top entry, whose key has then always been
sent, keeps no key. The partition buffers got their own macro grid (M5 at
0.675 um, M6 and M7 at 2.7 um). The bench, lint and xcheck of the
new RTL passed before the flow started. CI passed later at 680ce15 (bench,
coverage and mutants, survivors 7 and 104 as before).

``make signoff`` ran in a fresh clone of 804bb10 with build/ empty, 4
threads and 8 in detailed routing. The clone was brought to e0a737b during
the tree stage. That changed comments in the flow's configuration and hook
scripts and the ECO script's route check, and ORFS, which follows the
configuration file's date, ran detailed placement and the tree stage a
second time; both gave the same database (1,553 hold buffers, the same
slack). The ECO stage of that ``make signoff`` was stopped, and the stage
was run on its own later (section ECO stage).

Flow
====

Stage figures are from the stage report as corrected in 809b0bf, which reads
the parasitics before the constraints. The report in the clone still read
the constraints first and showed -33.3 ps at global route. The table gives
the corrected report's figures.

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   hold buffers  cells    util.
   4_cts        -10.1 (a)   -62.2 (a)  -27.0 (a) -8.4 (a)   1,553        86,229   56.7 %
   5_1_grt       -1.2         -2.0     +14.5     +9.6         245        87,520   56.9 %
   6_final      -19.3       -181.2      +3.1     -3.9                    87,520   56.9 %

   (a) the clone's report, constraints read before the parasitics

Run 015 for comparison: -81.0 ps and 6,049 hold buffers at the tree stage,
-102.7 ps at the end of the flow. The flat synthesis has 46,802 logic cells
(45,202 in run 015), 12,184 flip-flops and 276 clock gates.

Sign-off on the flow's layout
=============================

``signoff run signoff/denc.toml -D flow=r16 -D layout=r16``, started from
the working copy at 09a4026, where ``build/flow/results/asap7/denc/r16``
links to the clone's ``base`` results:

.. code-block:: text

   SIGNOFF FAIL denc (not signed off): 24 passed; failed: ir, record;
   open: slack, clocks, electrical

   slack       setup -19.3 ps at SS inside (key_compare_key -> window.early_code, 12 endpoints)
               output setup -3.0 ps (dict_output.read_slot -> m_dict_data[157], 1 of 878)
               hold +3.1 ps SS, +0.9 ps FF: met
   clocks      port skew 54.8 ps at SS (dictionary output and line records 48 to 55 ps early,
               375 of 3092 port registers); clock slew 52.3 ps at TT on resolve_key[0]/CLK
   electrical  488 pins over 75 ps at SS, worst 192.1 ps at m_dict_data[199]
   ir          VDD 1.85 %, VSS 1.75 %: met; fails only because the pending row is still there
   record      setup, cells and wire length differ from the figures of run 015

.. code-block:: text

   figure                     run 015     run 016
   output setup SS (ps)        -91.2        -3.0
   internal setup SS (ps)      -65.5       -19.3
   hold SS / FF (ps)           -8.1/-1.6   +3.1/+0.9
   slew pins over, SS           393         488
   worst data slew SS (ps)     172.3       192.1
   port skew SS (ps)            79.1        54.8
   IR drop VDD / VSS (%)        2.52/2.09   1.85/1.75

The output registers closed the dictionary paths, the hold buffers fell to
a quarter, and the denser straps over the partition buffers brought both
rails under 2%. Data slew did not improve. Its pins are the ``m_dict_data``,
``scan_out`` and ``s_axil_rdata`` ports, each driven from a buffer that
global placement had drawn back towards the logic: ``m_dict_data[199]`` is
driven from x = 183.8 um over 124 um of bare wire to its pin. On this layout
with sign-off's parasitics, ``repair_design`` repaired 367 nets and left
every port over, so it does not repair the nets of output ports.

.. image:: 016_final.png
   :width: 480

Own checks on the flow's layout
===============================

From the working copy of b9fc9e6 with ``FINAL_ODB`` and ``TREE_ODB`` set to
the run's results and ``SIGNOFF_OUT`` to the sign-off run above:

.. code-block:: text

   views              PASS   GDS, LEF, models at SS and FF, netlists, SPEF, SDC of both modes
   model-check        FAIL   28 of 28 port rows outside 10 ps (model optimistic by 26 to 92 ps
                             in setup, up to 312 ps in output hold)
   power-units        PASS   92.00 mW over the units, 0.0 mW of logic unattributed (after
                             power_units.py learnt the unit dict_output; it had failed on it)
   lint, xcheck       PASS
   scan-sim           PASS   12 chains, 12,180 flops
   check-slvt         PASS   5.0 %
   check-outline      PASS
   check-utilization  PASS   55.87 % at the tree stage without hold buffers, 56.90 % final
   check-clock-slew   FAIL   99.6 ps at SS on 19 pins, the worst at the inputs of slew-repair
                             buffers at the end of long branch wires (clkslew_buf75706/A);
                             98.9 ps at FF on 5
   timing-report      PASS   4 reports; func SS setup -19.3 ps, hold +3.1 ps SS, +0.9 ps FF
   clock-layers       FAIL   630 um of trunk wire on M2 to M5 away from pins, 232 segments
                             (820 um in run 015)

The clock slew at SS is worse than in run 015 (61.8 ps). The tree stage's
slew repair takes every clock pin under 40 ps on placement estimates. With
extracted wires, the inputs of four of its buffers read 72 to 100 ps. The
other pins over 50 ps and the gap between estimate and extraction were not
analysed in this run.

ECO stage
=========

The ECO stage ran on the flow's routed database with sign-off's own
extraction of it (``DENC_ECO_SPEF_DIR`` set to the parasitics of the sign-off
run above), as variant ``eco``. It buffered the far output ports with a chain
of repeaters every 35 um, delayed the leaf nets of the early port registers
by one buffer, and repaired slew, setup and hold. Its detailed route ended
with 0 violations. ``signoff run --only`` on the result showed that it was
worse than the flow's own layout and could not be judged:

.. code-block:: text

   parasitics  FAIL  123 nets without wires: 110 port_net_* (repeater chains)
                     and 13 port_clock_delay_net_* (clock delay stage)
   slack             output setup -94.7 ps (192 endpoints), setup -27.5 ps
   electrical        282 pins over 75 ps, worst 164 ps (wire82336/A)

The new nets were made before ``global_route -start_incremental``, so the
incremental route never knew them and the detailed router had no guides for
them. The unrouted repeater chains and clock nets also explain the output
misses. The fix (commit 8183be5) starts the incremental route before the
edits, and the stage now fails when a net with two or more pins has no wire
after routing. The ``eco-vt`` stage (11 clock drivers swapped to SLVT) ran
on this database too and inherited the unrouted nets. The layout judged
stays the flow's own (``base``).
