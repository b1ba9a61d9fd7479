=======================
DENC integration notes
=======================

1 Block
=======

``denc`` is a flat hard block, 295 × 227 µm in its initial outline, with the
outline fixed at RTL freeze (DENC specification, section 11). It is delivered
as GDS, LEF, a Liberty timing model, a netlist, SPEF and SDC. Signals use M1
to M7, and M8 and M9 are used for power. Eight copies sit in the accelerator,
one beside each DDR5-8000 channel reader.

2 Pins and port timing
======================

Pins are placed by edge as listed below. The north edge has no signal pins.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 58 14 14

   * - Edge
     - Interfaces
     - Pins
     - Pitch (µm)
   * - West
     - ``s_row_*``
     - 515
     - 0.44
   * - East
     - ``m_line_*`` (586) and ``m_dict_*`` (274)
     - 860
     - 0.26
   * - South
     - clocks and resets (4), ``s_axil_*`` (98), scan (25)
     - 127
     - 2.3
   * - Total
     -
     - 1,502
     -

The east edge is the densest, with one pin every 0.26 µm, which is 5.5 tracks
of the 48 nm M4 pitch.

Port timing is budgeted as follows. Delays count from the mean clock arrival
at the port registers, and each port is timed with a ``BUFx2_ASAP7_75t_L``
driver and a 5 fF load.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``s_row_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - func
   * - ``m_line_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
     - func
   * - ``m_dict_*``
     - ``core_clk``
     - 550 ps
     - 550 ps
     - func
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1.0 ns
     - 1.0 ns
     - func
   * - ``scan_*``
     - both
     - 2.0 ns
     - 2.0 ns
     - shift

The row source adjoins the west edge. The dictionary consumer lies across the
die, which is why its budget outside is the largest.

3 Clocks and resets
===================

``cfg_clk`` must be divided by two from the source of ``core_clk`` and rise
with every other rising edge of ``core_clk``. The skew between the two clock
pins must not exceed 10 ps at any corner. The block times all paths between
the two clocks as a synchronous path, with this skew in its uncertainty, and
has no synchronizer between them.

The reset pins can fall at any time, and each must stay low for at least four
rising edges of its clock (DENC specification, section 8.2). Release is
synchronized inside the block.

The neighbours on each clock must be reset by the same reset pin as the block.
The row source, the line consumer and the dictionary consumer share
``core_rst_n``, and the AXI4-Lite manager shares ``cfg_rst_n``. The block
forces its handshake outputs low as soon as a reset pin falls, between clock
edges if need be, so that no transfer completes during reset. Only logic that
is itself being reset may see a valid output fall without a transfer.

4 Power
=======

The M9 straps are the supply pins of the block. For static IR analysis the
block is fed at the parent's bumps, which sit on a 50 µm pitch. The bump
columns lie at x = 22.5 + 50i µm (i = 0 to 5) from the west edge and
alternate between VDD and VSS, starting with VDD. Each column has bumps at
y = 13.5 + 50j µm (j = 0 to 4) from the south edge. Each bump lands on the
nearest M9 strap of its net, which gives 15 feed points for each net.

The limit of 2% static drop on each rail is the block's share of the supply
budget, counted from these feed points. The drop in the parent's grid up to
the bumps belongs to the parent's budget. A parent whose bumps do not fall on
this pattern must repeat the analysis with its bump map.

5 Scan
======

The block has 12 scan chains, from ``scan_in[11:0]`` to ``scan_out[11:0]``.
Shift runs at 100 MHz on both clocks with ``scan_en`` high. ``scan_en`` must
be low in functional operation, because it holds all clock gates open.
