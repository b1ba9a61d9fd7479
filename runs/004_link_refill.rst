==================================================
Run 004: partition-list refill and the new outline
==================================================

The placement of run 003 left the repacker as the worst path:

.. code-block:: text

   -128.0   25  repacker.fix_address[1]$_DFF_P_/QN -> repacker.fix_address[5]$_DFF_P_/D
    -75.3   27  repacker.fix_address[0]$_DFF_P_/QN -> repacker.list[14].second_on_page$_DFF_P_/D

``fix_address`` addresses a 128:1 read of the link table, whose result went
to all 16 lists and came back through the 16-way pop select into
``fix_address`` again. The loop is used whenever one list is popped two
cycles in a row, which is every full line. A list popped again right after
its refill now takes the link read through one 2:1 mux, and the page compare
of the refilled slot is made once for all lists. Ports and cycle timing are
unchanged, and bench, coverage and mutants pass.

This placement (``FLOW_VARIANT=free``) also used the outline derived again
from the measured cell area (core 312.17 x 240.03 um), so its utilization is
not comparable with run 003.

.. list-table:: Placement before and after the refill change
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 003
     - Run 004
   * - WNS (ps)
     - -128.0
     - -29.5
   * - TNS (ps)
     - -2357.2
     - -188.2
   * - worst register path (ps)
     - -128.0
     - +61.4
   * - logic cells
     - 46,194
     - 46,210
   * - buffers
     - 23,441
     - 22,270
   * - cell area (um2)
     - 10,538
     - 10,435
   * - SLVT share
     - 3.8%
     - 3.2%

The remaining misses are seven paths from the ``m_dict_ready`` pin, after its
550 ps outside budget, to the window's ``sent`` flags (13 stages, -29.5 ps).
They are left to timing repair after the clock tree, which this placement
does not run. The placement target of -50 ps for the trial netlist holds.

Not run here: clock tree, hold, routing.
