===========================
Run 002: first placement
===========================

The depth-6 netlist of run 001 was placed by ``make ci-flow`` and
``make place`` on the planned outline: a 295.00 x 226.80 um core sized from
8,400 um2 of cells at 56% utilization and 1.3:1, the 16 macros in two rows of
facing pairs with three 17.85 um channels in each row, a 35 um west strip and
a 40 um east strip. Clocks were ideal, so this run judges the logic and the
floorplan, not the tree.

.. code-block:: text

   logic cells           43024  (flops 11511)
   buffers               16938
   SLVT share              4.2 %  (2954 of 69594 cells, limit 35 %)
   cell area              8486 um2
   utilization            56.2 %
   WNS                    10.7 ps
   TNS                     0.0 ps

The worst path runs from the ``m_dict_ready`` pin on the east edge, after its
550 ps outside budget, through four repeaters to the dictionary head in the
window (13 stages, +10.7 ps). The worst register path is the window compare,
``resolve_key`` to ``window.occupancy`` in 25 stages (+91.5 ps), and the key
store channel compare follows with +107.5 ps. The global-route estimate showed
no overflow and 15.9% usage (M2 29.8%, M3 22.6%, M4 18.9%).

Of the 16,938 buffers, about 12,500 come from repair of the 75 ps transition
limit, 1,412 sit on ports and 2,951 come from synthesis. They bring the cell
area to 8,486 um2 before scan and the clock tree, so the planned 8,400 um2 is
already used up and the floorplan check fails on utilization (56.2% against
56%). The outline is derived again at RTL freeze from the measured area after
scan, tree and repair.

A stock clock tree on this database put ``core_clk`` at 770 ps mean insertion
and ``cfg_clk`` at 78 ps, which gave -454 ps at a clock-gate enable and
-329 ps between the clocks. The designed tree of the next run addresses this.

Not run: hold, routing, power and IR.

.. image:: 002_place.png
   :width: 640

The picture shows the placed cells (grey) in the logic band and channels, the
tag and key macros in the two rows and the four partition buffers at the east
edge.
