==================================
Run 001: first synthesis and depth
==================================

The full RTL at commit d975b52 (``WINDOW_DEPTH`` = 6) was synthesized flat by
``make synth`` with LVT first and SLVT allowed, the stock adder map off and
``-noabc``. A second synthesis with ``WINDOW_DEPTH`` = 8
(``make synth FLOW_VARIANT=depth8``) and a hierarchical one at depth 8
(``FLOW_VARIANT=units``, ``SYNTH_HIERARCHICAL=1``) gave the count by unit in
section 13 of the specification.

Lines from ``synth_stat.txt`` of the two flat runs:

.. code-block:: text

   base    45993 3.54E+04 cells     Chip area for module '\denc': 35352.973920
   depth8  49142 3.58E+04 cells     Chip area for module '\denc': 35796.891180

The counts below leave out buffers and tie cells, as the size check counts
cells.

.. list-table:: Cell counts of the first synthesis
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``WINDOW_DEPTH``
     - Logic cells
     - Flip-flops
     - SLVT share
     - Buffers and ties
   * - 6
     - 43,040
     - 11,511
     - 10.8%
     - 2,953
   * - 8
     - 45,914
     - 12,115
     - 9.8%
     - 3,228

A window entry costs about 1,440 cells, so no legal depth reaches the planned
50,000. Depth 8 comes nearest and became the design's depth in commit c95836c.
The planned size was corrected to 46,000 in the specification, and nothing
was added to reach a size. The standard-cell area before scan, tree and
repair is 6,267 um2 at depth 6, against the plan's 8,400 um2 after them.

Not checked here: timing (see run 002), and the size check of the sign-off
command, which reads the final synthesis.
