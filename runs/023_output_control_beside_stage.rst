=====================================================
Run 023: output stage control beside the stage
=====================================================

The flow of d947d77: run 022's flow without the split of the key banks'
shared inputs, and with the dictionary output stage's control registers
moved beside the stage. Built in a clone of d947d77 with build/ empty,
4 threads, 8 in detailed routing, stage by stage with ``make cts``, ``make
route``, ``make final``, ``make eco-parasitics``, ``make eco`` and ``make
eco-vt`` after the placement trials below (``make flow`` is the same list
behind ``make clean`` and ``make place``).

Why the bank split was dropped
==============================

Global route of the four passes, from the routers' logs:

.. code-block:: text

   run  bank split  wire (um)   global route time  worst group at global route
   018  no            921,234        1 min 00 s     m_dict_data outputs
   020  no            961,582        1 min 50 s     m_dict_data[54] (scan neighbour)
   021  yes         1,090,171        6 min 25 s     (stopped at the tree stage)
   022  yes         1,102,592        6 min 49 s     m_dict_ready, key_compare_key

In run 022 the repair at global route buffered ``key_compare_key[244]``'s net
along a detour: its repeaters stood at (192.4, 150.4), (213.9, 205.5) and
(130.2, 202.8) um, 55 um north of both ends, and the path to
``window.early_code[8]`` lost 119 ps. The split's buffers in the channels
added 13% of wire demand at placement and made the router detour, so the
split went out in d947d77. The data slews that it addressed (spans over
pairs of abutted key banks) stand in ``signoff/pending`` again.

Placement trials
================

Each trial re-ran the placement repair step (``3_4_place_resized``) and
detailed placement on the same global placement; setup at SS with the grade
derates and ideal clocks, from ``3_place_summary.rpt`` and
``report_checks`` on the placed database.

.. code-block:: text

   trial  change                                          WNS       worst path
   1      registers, m_dict_ready cone, own gates         -321.0    dict_valid -> m_dict_valid
   2      ... and the placer's buffers they drive removed  -461.6    dict_valid -> m_dict_valid
          (none found: the buffer test read supply pins)
   3      ... buffer test fixed (13 removed), write gate   -850.1    count[1] -> slot1[29]
          found behind the placer's buffers, and those
          buffers removed too (82)
   4      ... only the 13 buffers removed, the write gate   -2.0     key_store.compare_bank[0] ->
          moved with its buffer tree                                 key_store.match[3]
                                                                    (count[1] -> slot1[49] +64.5)
   5      ... a gate with any load beside the stage moves   +1.2     key_store.compare_bank[0] ->
          (the inverter of count[1])                                 key_store.match[3]

Trial 1 left the valid register's output gate and the placer's buffer behind
it at the old place (x = 110 um), so ``m_dict_valid`` crossed the die twice.
Trial 3 shows that placement repair does not rebuild a 544-load tree for
timing (53 stages). In trial 4 the inverter of ``count[1]``, which drives
both the window's ready and the write logic, stayed in the middle, and
``count[1]`` reached the output registers' enables through 380 ps of wire
to it and back. Trial 5 is committed. Its figures for the stage's own ports
at placement, ideal clocks:

.. code-block:: text

   m_dict_ready -> dict_output.count[1]              +190.9
   dict_output.dict_valid -> m_dict_valid             +50.9
   m_dict_data, worst                                 +49.5
   control registers -> window.accepted[6]           +244.4
   window -> dict_output registers                   +265.1

Stages
======

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   cells    utilization
   3_place       +1.2          0.0       -         -       81,843   55.4%  (ideal clocks)
   4_cts         -3.8         -5.4      +2.3      +7.3     89,156   57.1%
   5_1_grt      -57.7       -403.7     +10.8      +7.1     91,902   57.5%
   6_final      -65.1       -671.0      +1.1      -5.4     91,902   57.5%

Run 018 at the same stages: -47.9 ps (tree), -42.1 ps (TNS -2502.2) at
global route and -48.5 ps (TNS -3459.4) at the flow's final stage; run 022:
-7.9, -143.8 (TNS -3533.7) and -167.5 (TNS -4002.9). The tree stage placed
2,402 hold buffers (4,995 endpoints). Global route: 971,807 um, 0 overflow,
2 min 14 s.

The worst paths at global route, after its repair:

.. code-block:: text

   -57.7  key_read_code[5] -> key_store.bank[3] addr_in[2]
   -27.5  row_index[10] -> row_index[43]
   -26.5  key_read_code[7] -> key_store.bank[3]
   -21.4  key_read_code[5] -> key_store.bank[2]
   -20.6  dict_output.select[1].read_slot -> m_dict_data[37]

The dictionary outputs are now at -20.6 ps (run 018: -56.8 ps at sign-off,
-42.1 at global route) and ``m_dict_ready`` is off the list. The worst group
is the key banks' shared read address: ``key_read_code[5]`` passes a hold
buffer pair from the tree stage (BUFx2 and HB4xp67, 137 ps together) and then
the placer's chain of buffers from bank to bank (about 650 ps) to bank 3.
Run 020 had the same path at -41.8 ps. The hold buffers sit ahead of the
fan-out, where they delay every bank, since the nearest bank's pin alone
needs the delay (the macros' 50 ps hold).

Detailed routing took 1,946 s on 8 threads (run 022: 5,289 s) and ended with
0 violations and 849,658 um of wire. The flow's final stage, on its own
extraction:

.. code-block:: text

   -65.1  key_read_code[5] -> key_store.bank[3]
   -40.8  key_compare_key[17] -> window.early_aliased
   -35.2  row_index[10] -> row_index[43]
   -34.1  key_compare_key[146] -> window.early_code[8]

   hold FF  -5.4  row_index[28] -> tag_compare_index[28]

The hold buffers ahead of the key banks' address fork led to an ECO step,
committed in c15fe3d before this run's ECO stage started: hold buffers on
paths that miss setup are removed ahead of setup repair, and hold repair puts
back what the extracted wires still need. On this run's global-route
database it took setup from -57.7 to -20.6 ps (TNS -403.7 to -230.9) with 9
buffers removed, and hold repair then put 11 buffers at 8 register
endpoints, hold +10.0 ps, setup unchanged.

ECO stage
=========

The first ECO (the clone at c15fe3d) stopped at the new step: removing a
buffer on a routed net under the incremental global route made the router
look for a wire at a pin that the net no longer had (GRT-0703). Destroying
the two nets' wires first did not help, since the router keeps its own copy
of the routes from the start of the incremental route. The step was changed
to swap those hold buffers to BUFx4f instead (87bcca8); a scratch session
on this run's routed database with sign-off's SS extraction showed 8 hold
buffers swapped, WNS -65.2 to -40.8 ps, the key bank 3 address paths at
+24.7 ps, and the incremental route ending without error. The ECO stage was
then run again from the clone at 87bcca8 (``make eco``, ``make eco-vt``).

Its log: 2 slow clock drivers sized up, 83 leaf nets of early port registers
delayed, 279 drivers of slow nets sized up in six rounds, 8 hold buffers on
32 failing endpoints swapped, setup repair to +5.3 ps on the ECO's own
timing (157 cells resized), hold repair at 307 endpoints with 298 hold
buffers, then 85,033 nets routed again with 0 violations. For comparison the
same ECO without the swap (9191651's ECO script) ran in a copy of the build
on 6 threads.

.. code-block:: text

   variant           setup WNS SS  TNS SS     hold SS   hold FF   cells
   base (6_final)       -65.1       -671.0      +1.1      -5.4     91,902
   eco, no swap        -216.8      -2580.2     +12.3      +1.6     92,338  (comparison copy)
   eco                  -58.7       -570.1     +12.3      +1.3
   ecovt                -58.7       -501.3     +12.3      +1.3     92,342

Without the swap, ``row_index[10]`` reached ``row_index[43]`` through two
HB4xp67 hold buffers, the second driving 9.8 fF at 145.9 ps of slew on the
rerouted wires (-216.8 ps). With it, the worst path is

.. code-block:: text

   -58.7  row_index[11] -> row_index[43]
          HB4xp67 hold88741 (new, 120.2 ps), then hold88068, hold83168 and
          hold88069 (swapped to BUFx4f, 140.5 ps together)

The ECO's hold repair put a new HB4xp67 at the register's output, ahead of
the fork between its short path to ``tag_compare_index`` (the hold misses of
the base layout, -5.4 ps at FF) and the incrementer (setup). Hold delay that
stands at the endpoint's pin instead of at the driver is the next step
(``insert_buffer -load_pins`` with a delay cell on the hold endpoints whose
driver also starts a setup-critical path); it was not tried in this run.

The SLVT swap of slow clock drivers (``make eco-vt``) swapped 27 drivers and
left 10 clock nets with a pin over 45 ps at SS.

Scan outputs
============

The ECO's first slew report (sign-off's extraction of the base layout) puts
five scan outputs first: ``scan_out[5]`` at 476.0 ps, ``scan_out[2]`` 345.4,
``scan_out[7]`` 318.3, ``scan_out[1]`` 272.8 and ``scan_out[11]`` 231.1 ps. The
scan chains are stitched again after the placement moves (be04d8d, run
022), and that second stitching joins each chain's last flop straight to its
``scan_out`` pin: the first stitching's port buffers went with the old scan
wires, and the pins had been placed for the first chains' ends. In the base
layout ``scan_out[5]`` is driven by a BUFx24 at (127.1, 78.0) um, 220 um from
its pin at (269.7, 0.0); placement repair does not buffer a net that reaches a
port. A placement trial that put a buffer at each scan output's pin after
the stitching removed those wires, but the chain ends stand far from their
pins, and ``scan_out[2]``'s functional-mode path (the token 100 ps outside)
then missed by 139.3 ps at placement (41 stages from ``ingest.head[92]``). That
change was not committed. The fix belongs to the stitching: end each chain at
a flop near its ``scan_out`` pin, or place the scan pins after the second
stitching.

Sign-off
========

``signoff run signoff/denc.toml -j 8 --record`` on the ``ecovt`` layout, from
the clone at 87bcca8 (1,139 s), then the own checks. The record renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL denc (not signed off): 23 passed; failed: structure, clocks;
   open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

   OPEN  slack       setup/func/SS -58.7 ps, row_index[11] to row_index[43],
                     23 of 27,649 endpoints, -426.2 ps in all;
                     output_setup/func/SS -31.2 ps, dict_output.select[2].read_slot
                     to m_dict_data[85], 5 of 878 endpoints; hold met (+2.2 ps)
   OPEN  electrical  slew at SS 323 pins over, worst scan_out[5] 476.7 ps;
                     TT 79, FF 50 (the SS report lists 324 rows, 7 of them
                     scan outputs)
   FAIL  structure   12 nets with drivers that can fight: scan_out[0..11]
   FAIL  clocks      16 of 17 items passed; the failing item is the pending
                     row denc:clocks, under which nothing fails any more
   PASS  ir          VDD 1.86%, VSS 1.90%

Against run 018's sign-off: output setup went from -56.8 ps on 139 endpoints
to -31.2 ps on 5, hold from -1.1 ps at FF to met, and port skew and clock slew
at TT closed; setup inside went from -9.5 to -58.7 ps, the slew misses from
303 to 323 pins (now with scan outputs among them), and structure failed.

Own checks (``scripts/run_checks.sh``): lint, xcheck, check-slvt (6.0%),
check-outline, check-utilization (56.43% at the tree stage without hold
buffers; final 56.77% without them, 57.56% with their 573 um2) and
timing-report passed. check-clock-slew failed (61.8 ps
at SS on 7 pins, 58.0 ps at FF on 6), clock-layers failed (759.6 um of trunk
below M6 away from pins, 203 segments) and scan-sim failed (14,814 errors:
chains of 64 to 997 flops found, 5,522 of 12,187 flops, X at six outputs).

The structure and scan failures have one cause. The second stitching
(``denc_scan_unstitch``) swept the buffers that drive nothing before it let
the scan outputs go, so each old port buffer still drove a net when the sweep
ran, and stayed. The net kept its port's name (``scan_out[5]``, driven by
``wire53048`` in the final database, with no port), and the written netlist
joins it to the port: two drivers on every scan output in the Verilog, while
the layout connects each pin to the new chain's end only. The fix (5149700)
lets the scan outputs go first. Placement from a fresh clone with it: 328
buffers swept against 304, one driver on each scan output, and the scan
simulation of the placed netlist (``write_verilog`` without taps, the same
testbench and models) passed with 12 chains of 1,015 and 1,016 flops. It is
not in a full pass.

``make views`` (1,623 s) and ``make model-check`` passed: the shifted models
agree with the flat block within 0.8 ps on all 28 rows. ``make power-units``
failed: its netlist reader stopped at ``assign scan_out[0] =
\scan_out[0]78425`` in the views netlist, the same scan-output defect (each
port joined to a net of another name). The placed netlist of run 023 has 12
such statements and the one with 5149700 has none.

Times on 4 threads (8 in detailed routing, 8 in the ECO's): global placement
262 s, placement repair 37 s, detailed placement 48 s, clock tree 791 s,
global route with its repair 2,041 s, detailed route 1,946 s, final report
247 s, ECO stage 40 min, SLVT swap 8 min; sign-off run 1,139 s.

.. image:: 023_final.png

``runs/023_final.png`` is the final layout picture of the ``ecovt`` variant,
scaled to 700 pixels wide with 64 colours by ImageMagick's ``convert``.
