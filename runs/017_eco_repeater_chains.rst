====================================================
Run 017: ECO repeater chains on the run 016 layout
====================================================

The machine had been replaced, so run 016's layout was built again. The flow
of 2bc5f9a ran in a fresh clone with build/ empty (``make clean place cts
route final``, 4 threads, 8 in detailed routing) and gave run 016's database
exactly: the same cell count (87,520), setup -19.3 ps, TNS -181.2 ps and hold
+3.1 ps at SS in the stage report. The ECO script of 8183be5, which starts
the incremental route before its edits, was copied into the clone and run on
that database with sign-off's extraction (``make eco-parasitics eco``).

ECO stage
=========

The stage read the extracted parasitics and found what sign-off had found in
run 016, then buffered the far output ports, delayed the early port
registers and repaired:

.. code-block:: text

   worst slack max -19.25 / min 0.85            (sign-off: -19.3, +0.9 FF)
   max slew: 488 pins over 75 ps, 182 of them ports (m_dict_data[199] 192.1 ps)
   FLW-0721  276 output ports buffered with 888 repeaters.
   FLW-0722  56 leaf nets of early port registers delayed, register mean 462.4 ps
   repair_design   191 nets, 195 buffers
   repair_timing   105 endpoints, WNS -37.6 -> +5.2 ps (estimated wires on new nets)
   hold            16 endpoints, 17 hold buffers
   detailed route  80,671 nets, 0 violations; no net without wires

The route was clean and every new net had its wires, so the fix of 8183be5
works. The timing was not what the repair had estimated. The stage report on
the routed result, with the flow's own extraction:

.. code-block:: text

   figure                       run 017 flow   run 017 ECO
   setup WNS SS (ps)               -19.3          -86.8
   setup TNS SS (ps)              -181.2        -5415.7
   hold WNS SS / FF (ps)         +3.1/-3.9      +10.0/-0.9
   data slew pins over 75 ps         488            292
   clock slew max SS (ps)           99.6          100.4
   cells                          87,520         88,679

184 of the failing endpoints are ``m_dict_data`` outputs from
``dict_output.read_slot``. A typical one (``m_dict_data[199]``, -31.5 ps)
spends 75 ps in the register, 193 ps in the select fanout of 272 muxes, 55 ps
in the mux and 137 ps in the chain of four BUFx6f repeaters to the pin. The
bare 124 um wire of run 016 was faster than the chain, which met the slew
limit at the cost of about 40 to 80 ps. The output budget of 420 ps inside
leaves no room for the wire once the select takes 190 ps, so the repeater
chain is not the fix, and the layout of this ECO is not judged.

Not done: no sign-off run on this ECO's layout, and ``eco-vt`` was not run on
it.
