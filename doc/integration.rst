=======================
DENC integration notes
=======================

1 Block
=======

``denc`` is a flat hard block of 308.18 × 237.06 µm (73,057 µm²), with its
core 1.08 µm inside the outline on every side (DENC specification, section
11.1). Eight copies sit in the accelerator, one beside each DDR5-8000 channel
reader. Each copy is the same layout, and every figure in these notes holds
for each of them. The views describe the block in its R0 orientation. A
mirrored copy swaps its pin edges, and its supply analysis must be repeated
with the bump map that it lands on (section 6).

``make views`` builds the hand-off views from the routed database that the
sign-off configuration names, into ``build/views``:

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``denc.gds``
     - layout, merged with the layouts of the kit's SRAM macros. The
       two-port ``fakeregfile_128x64`` has no layout in the kit, so its four
       instances are empty cells in the GDS, and chip-level DRC and LVS see
       empty cells there.
   * - ``denc.lef``
     - abstract written by ``write_abstract_lef -bloat_occupied_layers``,
       with the outline, the pins and their layers, an obstruction over each
       layer that the block's layout uses, and supply pins on M9. The parent
       must not route on M8 or M9 over the block, which carry its grid.
   * - ``denc_slow.lib``, ``denc_slow_early.lib``, ``denc_fast.lib``,
       ``denc_fast_early.lib``
     - timing models at SS and FF in the func mode, with the end-of-life
       derates in their arcs: the late model of each corner for setup
       (``read_liberty -max``), the early one for hold (``read_liberty
       -min``), section 3. No shift-mode model is provided.
   * - ``denc.v``, ``denc_physical.v``
     - final netlist without and with the physical cells and supplies
   * - ``denc.spef``
     - parasitics of the final layout
   * - ``denc_func.sdc``, ``denc_shift.sdc``
     - constraints of each mode as applied to the final layout

2 Pins
======

Pins are placed by edge as listed below. The north edge has no signal pins.
East and west pins are on M4, south pins on M5.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 58 14 14

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - West
     - ``s_row_*``
     - 515
     - M4
   * - East
     - ``m_line_*`` (586) and ``m_dict_*`` (274)
     - 860
     - M4
   * - South
     - clocks and resets (4), ``s_axil_*`` (98), scan (25)
     - 127
     - M5
   * - Total
     -
     - 1,502
     -

The east edge is the densest, with one pin every 0.27 µm. The parent routes
no signal over the block: M1 to M7 carry the block's signals and M8 and M9
its supply mesh. The block needs no keep-out beyond its outline, since its
rows, taps and supply rails end inside the core margin.

The ASAP7 kit has no antenna rules and no diode cell, so the block's pins
carry no diodes and the block's sign-off does not check antennas (not
applicable in run record 018). The parent must check antennas on its own nets
to the M4 and M5 pins with the rules of its process.

3 Port timing and the timing model
==================================

Port budgets count from the mean clock arrival at the block's registers
(DENC specification, section 10).
Each port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.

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
     - ``core_clk``
     - 2.0 ns
     - 2.0 ns
     - shift
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 100 ps (token)
     - 100 ps (token)
     - func
   * - ``scan_en``
     -
     - held at 0
     -
     - func
   * - ``core_rst_n``, ``cfg_rst_n``
     - own clock
     - 0, at most 1.0 ns to the synchronizers
     -
     - both

In shift the functional ports keep their functional budgets. The row source
adjoins the west edge. The dictionary consumer lies across the die, which is
why its budget outside is the largest. The budgets assume the 5 fF load, so a
consumer farther than the neighbouring cells must be reached through the
parent's own repeaters, whose delay counts against the budget outside.

The Liberty models are written from the final layout with its extracted
parasitics, one corner a session, without the port driver, which the parent's
netlist supplies. Their arcs count from the block's clock pins and carry the
block's clock insertion, so the parent times its own side of each port
against the model with propagated clocks. The models do not recheck the paths
inside the block, between ``core_clk`` and ``cfg_clk`` among them. The
block's own sign-off covers those, with the pin skew of section 4 in its
uncertainty.

``write_timing_model`` leaves the constraints' timing derates out of the
arcs that it writes, and it writes one clock-to-output delay per arc, the
late one. Against the flat block its models were optimistic by up to 89 ps in
setup and 272 ps in output hold (run record 018). ``make views`` therefore
writes each corner's model twice from the tool's model. Every port's timing
is read in the same session with the end-of-life derates and without them,
the inputs from their clock's edge at the clock pin. The late model
(``denc_slow.lib``, ``denc_fast.lib``) shifts each clock-to-output arc by the
derated late arrival less the tool's value, and each setup and hold
constraint by the slack that the derates take. The early model
(``denc_slow_early.lib``, ``denc_fast_early.lib``) does the same with the
derated early arrival, so that the parent reads hold at the outputs from the
block's shortest path. The parent reads the late model with
``read_liberty -max`` and the early one with ``read_liberty -min``.

A shift is one figure per arc and edge, measured at the specification's
5 fF load and the ports' own transitions. Away from that load the arcs keep
the slope that the tool wrote, which carries no derates. The models were not
compared with the flat block at other loads or input transitions.

``make model-check`` compares the models with the flat block at both corners
for 14 ports of the four interfaces, with the same port delays counted from
the clock pins on both sides and a 5 fF load. Since the shifts are measured
at those conditions, it shows that the shifted models read back as the flat
block's timing, not how they behave at other loads. The ports are the first
and last bit of each data bus and each valid: ``s_row_tdata[0]``,
``s_row_tdata[453]``, ``s_row_tvalid``, ``m_line_tdata[0]``,
``m_line_tdata[511]``, ``m_line_tvalid``, ``m_dict_data[0]``,
``m_dict_data[271]``, ``m_dict_valid``, ``s_axil_awaddr[2]``,
``s_axil_araddr[2]``, ``s_axil_rdata[0]``, ``s_axil_rdata[31]`` and
``s_axil_rvalid``. On run 018's layout, with the tool's own models, no port
agreed within the 10 ps tolerance. The shifted models of the judged layout,
as the release runs built them (run records 032 and 036), agree as follows.

.. list-table:: Model against flat timing, run records 032 and 036 (model minus flat, ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``s_row_*`` inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``m_line_*`` outputs
     - +0.3 to +0.4
     - -0.3 to -0.2
     - +0.2 to +0.4
     - -0.4 to -0.2
   * - ``m_dict_*`` outputs
     - +0.4
     - -0.4 to -0.3
     - +0.4
     - -0.4 to -0.3
   * - ``s_axil_*`` inputs and outputs
     - 0.0 to +0.4
     - -0.3 to 0.0
     - 0.0 to +0.4
     - -0.3 to 0.0

4 Clocks
========

``cfg_clk`` must be divided by two from the source of ``core_clk`` and rise
with every other rising edge of ``core_clk``, so that both clocks rise
together at the block's pins. The skew between the two clock pins must not
exceed 10 ps at any corner. The block's clock trees were built and signed
off with a ``BUFx2_ASAP7_75t_L`` driving each clock pin, as every other
input, so the parent must drive ``core_clk`` and ``cfg_clk`` with an edge at
least as fast as that cell gives into the pin's load. The block times all
paths between the two clocks as a synchronous path, with this skew in its
uncertainty, and has no synchronizer between them.

Inside the block the ``cfg_clk`` tree is much shorter than the
``core_clk`` tree and is delayed at its pin by a chain of buffers. The tree
stage picks the chain's links on their measured delays at SS and FF and
stops unless the mean arrivals of the two trees agree within 15 ps at both
corners. The links scale more with the corner than the larger tree does, so
the worse corner keeps about 10 ps. In the tree stage of candidate run C1
(run record 047) ``cfg_clk`` trailed ``core_clk`` by -2.2 ps at SS and
-11.4 ps at FF. The bound holds on the tree stage's own estimate only: in
run 049's layout B the stage left the two within +9.3 ps at SS and -12.9 ps
at FF, and after routing the sign-off command's mean arrivals put
``cfg_clk`` 34.6 ps after ``core_clk`` at SS and 13.3 ps after it at FF
(table below; release 1.0: 2.5 ps and -28.2 ps). The paths between the two
clocks are timed and met in sign-off at every corner. The parent sees none
of this: both clock pins take the same edge.

The clock arrivals at the flip-flops from the clock pins, as the sign-off
command measured them on run 049's layout B (run record 049, section 6),
are given below. The port budgets count from the register nearest
each mean (DENC specification, section 10), and every port register of
``core_clk`` must take its clock within 50 ps of the mean.

.. list-table:: Clock arrival at the flip-flops, run record 049, layout B (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival
     - 475.7
     - 364.4
     - 301.0
   * - ``cfg_clk`` mean arrival
     - 510.3
     - 384.7
     - 314.3
   * - worst ``core_clk`` port register from the mean
     - 44.6
     - 34.2
     - 28.4
   * - worst ``cfg_clk`` port register from the mean
     - 4.3
     - 3.6
     - 3.4

The sign-off command gives a clock skew of 123.5 ps at SS over the block's
registers. The worst clock slew is 36.6 ps at TT, where sign-off judges it,
and 48.3 ps at SS and 46.1 ps at FF in the block's own check, within the
50 ps limit (DENC specification, section 9).

5 Resets
========

Each reset pin can fall at any time and must stay low for at least four
rising edges of its clock, so for longer than 4 ns on ``core_rst_n`` and
longer than 8 ns on ``cfg_rst_n`` (DENC specification, section 8.2). Release is synchronized
inside the block, and the two pins may be released in either order. After
``core_rst_n`` rises the core sweeps its tag table for 256 cycles with
``s_row_tready`` low. What each reset does alone is given in the DENC
specification, section 8.3. A core reset alone loses the rows and lines in
flight and empties the dictionary, while the configuration domain keeps
answering. A configuration reset alone resets the AXI4-Lite slave, where an
access in progress gets no response, and leaves the pipeline, its counters
and any clear running.

The neighbours on each clock must be reset by the same reset pin as the block.
The row source, the line consumer and the dictionary consumer share
``core_rst_n``, and the AXI4-Lite manager shares ``cfg_rst_n``. The block
forces its handshake outputs low as soon as a reset pin falls, between clock
edges if need be, so that no transfer completes during reset. Only logic that
is itself being reset may see a valid output fall without a transfer. The
delay from a reset pin to the handshake outputs is not characterised, because
the path runs through the set and clear arcs of the synchronizer flip-flops,
which are not timed.

6 Power
=======

The M9 straps are the supply pins of the block. For static IR analysis the
block is fed at the parent's bumps. The bump columns lie at x = 22.5 + 25i µm
from the west edge and alternate between VDD and VSS, starting with VDD, so
that each rail has a bump column every 50 µm. Each column has bumps at
y = 13.5 + 50j µm from the south edge. A bump is taken as a 16 µm square pad
on M9, which feeds every M9 strap of its net that runs under it, at the pad's
centre and at its two edges. The sign-off configuration holds these points,
``make feed-points`` fails when they differ from the final layout's straps, and
``make feed-points-update`` writes them from the layout.

The block draws 141.9 mW at TT on the workload in the sign-off command's
power analysis of run 049's layout B (run record 049), about 203 mA on each
rail at 0.7 V. The figure is an estimate, since the macros' part rests on
their typical-only views and stated powers.

The limit of 2% static drop on each rail is the block's share of the supply
budget, counted from these feed points. On run 049's layout B the drop is 1.89%
on VDD and 1.55% on VSS, worst among the east strip's cells beside the
partition buffers (release 1.0, run record 025: 1.85% and 1.74%). The partition buffers draw the most power for their area
and have their own straps (M5 at 0.675 µm, M6 and M7 at 2.7 µm), without
which the drop at them was 2.52% (run record 015). The drop in the parent's
grid up to the bumps belongs to the parent's budget. A parent
whose bumps do not fall on this pattern must repeat the analysis with its
bump map.

7 Scan
======

The block has 12 scan chains, from ``scan_in[11:0]`` to ``scan_out[11:0]``.
Shift runs at 100 MHz on both clocks with ``scan_en`` high. The tester must
drive both clock pins from one edge in shift, because the shift mode times
both clocks from the same edge. ``scan_en`` must be low in functional
operation, because it holds all clock gates open. In functional operation the
scan ports are idle, and they are timed against a token 100 ps outside at the
functional period.

The scan flip-flops are stitched by location into chains of equal length,
with the ``cfg_clk`` flip-flops first in the scan order. At most one chain
passes from ``cfg_clk`` to ``core_clk``, and it does so through a lockup latch
(``scan_lockup_*``) on the clock net of the ``cfg_clk`` flip-flop ahead of it.
The chains are stitched again after placement has moved the port buffers to
their pins: each group of flip-flops then takes the scan port pair whose
pins lie nearest its ends (the pairing that makes the longest port wire
shortest), a group on one clock may run either way, and every scan port has
a buffer at its pin (``scan_in_buffer_N``, ``scan_out_buffer_N``). So
``scan_in[i]`` and ``scan_out[i]`` always end the same chain, but which
flip-flops chain ``i`` holds is the layout's. The chains of run 049's
layout B, as its stitching reported them, are given below; 11 were
reversed and 12 moved to other port pairs, and the longest port wire is
209.5 um. The ECO stages change no connection. The scan simulation of its
final netlist passed (run record 049, section 6).

.. list-table:: Scan chains, run record 049, layout B
   :header-rows: 1
   :widths: 34 33 33

   * - Chains
     - Scan flip-flops
     - Flip-flops per chain
   * - 12
     - 12,219
     - 1,018 (9 chains) and 1,019 (3 chains)

``scan_en`` reaches the scan flip-flops' SE pins through a network that is
held constant in both modes, so it is not timed. It should change only while
the clocks are stopped. No capture-mode constraints are provided, and the
fault coverage has not been measured (the sign-off command's faults group is
not applicable to this configuration). The chain order is the one in the
final netlist; no scan DEF is written.
