===========================
006 Outline at RTL freeze
===========================

The outline is sized from the standard-cell area measured on the first
database that carried scan and a clock tree, at ``WINDOW_DEPTH`` 8 with the
early window compare. That database held 11,135 um2 of cells and taps before
timing repair, made up as follows.

=====================  ==========
Group                  Area (um2)
=====================  ==========
Scan flops (SDFH)      4,424
Buffers, tree too      2,787
Other logic            3,652
Taps                   272
=====================  ==========

Setup repair added 0.1%. Hold repair stopped at its buffer limit after
16,244 BUFx2 (1,184 um2), so its full cost was not measured. The allowance is
therefore that count plus 5% of the measured area for repair at global route
and for ECO buffers, which gives ``DENC_CELL_AREA_UM2`` = 12,900.

The outline that follows at 56% and 1.3:1 is given below.

=======================  ==================
Figure                   Value
=======================  ==================
Core                     312.17 x 240.03 um
Core area                74,930 um2
Die                      314.33 x 242.19 um
Die area                 76,128 um2
Key-store channels       23.58 um
Band between the rows    72.0 um
Planned utilization      56.0%
=======================  ==================

Both macro rows fit with 72 um between them, against 59 um on the plan's
outline, and the channels stay well above 12 um. The west and east strips
keep their 35 and 40 um.

Not checked
===========

The hold repair figure rests on the location-ordered chains. With chains
kept within one clock gate, the real count should be lower, which leaves the
outline some margin rather than too little.

The first outline shaped the core at 1.3:1 and added the 1.08 um margins,
which left the die, the block's outline, at 1.2979. The core width now
follows from a die of 1.3:1, so the outline became:

=======================  ==================
Figure                   Value
=======================  ==================
Die                      314.82 x 242.19 um
Die area                 76,246 um2
Die aspect               1.2999
Core                     312.66 x 240.03 um
Core area                75,047 um2
=======================  ==================
