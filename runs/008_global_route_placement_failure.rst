=========================================
008 Global route stops in legalization
=========================================

Global routing of run 007's database finished in one minute with no
overflow on any layer::

  M6             1260513        200337           15.89%             0 /  0 /  0
  M7             1249735         26699            2.14%             0 /  0 /  0
  Total          8093647       1426287           17.62%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 960032 um

The repair that follows in the stage fixed 420 slew violations with 432
buffers. The detailed placer then failed to legalize ten of them::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0035]  wire87233
  [ERROR DPL-0036] Detailed placement failed.

Every failed cell is a wire repeater. The search reaches about 27 um in each
direction, less than half the width of an abutted key-store pair (66.5 um) or
the height of a macro row (84 um), so a repeater dropped on a net's route over
a macro can find no row. No database was written, so their places were not
read.

The fix to try next keeps repeaters off the macros: a placement blockage over
each macro row during repair at global route, or a second legalization with a
wider ``-max_displacement`` in a hook. Detailed routing was not started,
because setup at SS stood at -131 ps after the tree.
