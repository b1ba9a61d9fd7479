==================================================
Run 012: first ``make signoff`` from a fresh clone
==================================================

``make signoff`` ran as a new user would, in a fresh clone of commit 8ca381b
with no build folder. The flow reached global routing and stopped in its
hook, so the sign-off command found no final database.

.. code-block:: text

   flow          FAIL   2732 s
   feed-points   FAIL      0 s
   signoff-run   FAIL     57 s  SIGNOFF FAIL: failed design, mutants, sdc, constrained, exceptions
   lint          PASS
   xcheck        PASS   after 398 cycles
   (the layout checks found no final database)

The global-route hook stopped after its first repair::

   [INFO RSZ-0034] Found 492 slew violations.
   [INFO RSZ-0038] Inserted 882 buffers in 492 nets.
   Error: global_route.tcl, 121 can't read "::env(MACRO_ROWS_HALO_X)": no such variable

The flow erases its own floorplan variables before the later stages, so the
hook now reads copies under DENC names (commit d626cda). The command's
design check refused the bench at this commit: 15 runs where at most 12 are
allowed, and five references into the design's hierarchy, which cannot
work on the final netlist. The bench was folded into 12 runs and the
references removed (commit fc55294), after which ``signoff --only
lock,design,bench,coverage,mutants`` passed.

The tree stage of this run also showed two faults that the next pass
corrects (commit 6e41094):

.. code-block:: text

   core_clk mean slow 460.9   spread 33.3   slew max 101.9 at sram_clkbuf_12/A
   cfg_clk  mean slow 488.0                 slew max 186.2 at cfg_clk_balance_1283255/A
   slow  setup WNS -52.5   window.entry[1] -> m_dict_data[210], through three HB1xp67

* Freed for every stage, HB1xp67 was taken as a wire repeater at placement
  and cost 120 ps on the dictionary output. The hold buffers are now freed
  only around each hold repair.
* Each buffer of the ``cfg_clk`` balance chain is inserted ahead of the ones
  before it. Placed 12 um apart along the edge, the chain ran back from its
  far end, and that wire gave 186 ps of slew. The chain now stands at the
  pin.
* An SRAM clock buffer took a tap 60 um away (102 ps). Taps are now sought
  within 50 um first, and the clock slew repair runs again after the SRAM
  and balance buffers.
