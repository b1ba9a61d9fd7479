=====================================================
Run 003: window compare at depth 8, and its move
=====================================================

After ``WINDOW_DEPTH`` went to 8 (run 001), the flow placed the depth-8
netlist with scan flops on the planned outline. Setup with ideal clocks
failed on the RESOLVE stage:

.. code-block:: text

   logic cells           45899  (flops 12115)
   cell area             10819 um2
   utilization            59.6 %
   WNS                  -220.4 ps
   TNS                 -8946.1 ps
   -220.4   28  resolve_key[186]$_DFF_P_/QN -> record_data[7]$_DFF_P_/D

The path reduced 256-bit equalities against eight entries through OR4 and
OR5 chains (about 700 ps with 13 placement buffers along the 59 um band),
then picked the youngest match and selected the code. The compare is fixed
at one cycle by visibility, but only the entry inserted at the end of the
cycle before RESOLVE is new there. The compare therefore moved to KEY_CMP,
against every entry and against the row at RESOLVE, and RESOLVE now aligns
the registered vectors with the entries (commit after c95836c, "Window
compare moved to KEY_CMP"). A lockstep run of old and new RTL over all 12
bench runs gave no port difference.

The placement of the new RTL (``FLOW_VARIANT=pipe``) gave:

.. list-table:: RESOLVE paths before and after the move
   :header-rows: 1
   :widths: 52 24 24

   * - Endpoint group
     - Before (ps)
     - After (ps)
   * - ``record_data``
     - -220.4
     - +164.4
   * - ``record_uncoded``
     - -177.4
     - +237.1
   * - ``record_page_flags``
     - -147.3
     - +306.0
   * - new KEY_CMP compare (``window.early_key_equal``)
     - -
     - +80.6
   * - design WNS
     - -220.4
     - -128.0

The synthesized count rose from 45,898 to 46,193 logic cells. The worst path
is now the repacker's free-slot pick (``repacker.fix_address``, -128.0 ps,
25 stages), which is the next RTL change.

Not checked: hold, and timing after the clock tree. With parts of the new
logic forced off in a copy, all 12 bench runs still passed, so the bench did
not create an alias against the entry inserted one cycle earlier, nor a row
that matches stale content of an invalid entry after a clear. Tests for both
were added after this run.
