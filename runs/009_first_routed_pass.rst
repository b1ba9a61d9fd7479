=================================
Run 009: first routed pass to GDS
=================================

The flow at commit 9d5bac6 (die at 1.3:1, core 312.66 x 240.03 um) ran
``make place cts route final FLOW_VARIANT=final SKIP_INCREMENTAL_REPAIR=1``.
Repair at global route was skipped, because in run 008 it dropped ten
repeaters over the macro rows that could not be legalized (DPL-0036).
Detailed routing then ran to the end and the GDS was written.

Lines from ``6_final_summary.rpt``:

.. code-block:: text

   cells                 91336  (taps 9816, buffers 34652, scan flops 12138, lockups 1)
   SLVT share              2.9 %
   cell area           11800.3 um2  (cells and taps)
   utilization            54.5 %
   slow  setup WNS   -139.3  TNS     -193.3   hold WNS    -48.4  TNS     -272.4
   fast  setup WNS     73.6  TNS        0.0   hold WNS    -23.2  TNS    -3255.3
   core_clk mean slow  433.5  fast  281.1   spread  69.0   slew max 185.7 at clkbuf_leaf_11_key_read_clk/A

The worst setup paths, from ``6_final_setup_paths.rpt``:

.. code-block:: text

   m_dict_ready             -> window.dict_gate.gate            -139.3
   resolve.tag_write        -> window.entry[0].gate.gate         -14.0
   core_reset               -> tag_table.bank[0].sram.macro      -10.6

The worst miss is a clock-gate enable. The gate is clocked at the top of its
gated subtree, so a path from the ``m_dict_ready`` pin, which already spends
550 ps outside, loses the subtree's insertion as well. The fix is in the RTL:
derive the dictionary register enable from a registered signal, or clock
those registers without a gate. Hold misses start at ``scan_en``, which the
flow leaves free so that shift paths get repaired.

This database was not judged by the sign-off command, and DRC, LVS, antenna,
IR and power were not run on it. The database and GDS stay in the build
folder and are not committed.

.. image:: 009_final.png
   :width: 480
