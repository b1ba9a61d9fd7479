=====================================================
Run 039: data slew pins of the judged layout by class
=====================================================

The 194 pins over the 75 ps data slew limit at SS on the judged layout of
release run 036 (commit f8f0efb, ``ecovt/6_final.odb``) are classified here,
before any change to the flow, by the fix that each needs. The table comes from
``make slew-classes`` (``make/slew_classes.mk``, ``scripts/slew_classes.tcl``,
commit a1ef3fc), which reads the layout, sign-off's SS extraction and slew
report, and the global-route stage's ``base/5_1_grt.odb`` of the same build.
It writes the same table again from the same inputs (two runs, byte for
byte), so it can be run after each change and compared. Nothing in the flow
was changed or run.

Report and count
================

Sign-off's electrical group judged ``timing/func/SS/max_slew.rpt`` (item
``slew/func/SS``, ``194 pins over``). The shift mode's SS report is the same
file byte for byte. The report holds the worst pin alone, then 194 violators,
and has no count line of its own, so the generator takes the count from the
item's text in sign-off's ``report.json`` and stops when the two differ:

.. code-block:: text

   max slew
   Pin                                        Limit        Slew       Slack
   load_slew87996/A                        0.075000    0.129422   -0.054422 (VIOLATED)
   ...
   wire75854/A                             0.075000    0.075022   -0.000022 (VIOLATED)

   slew_classes: 194 pins in .../max_slew.rpt, as judged in slew/func/SS

The 194 pins lie on 122 nets. Of the pins, 29 are driver outputs and 165 are
loads, so one slow net often gives two or three rows (the worst net,
``_09012_``, gives the first three).

Generator
=========

The target runs three OpenROAD sessions at one thread, 85 s in all. The
first lists the judged layout's cells. The second reads the stage's database
with its own SDC and the flow's layer model (``flow/lib/setup.tcl``),
estimates the parasitics from the global route, and reads each pin's slew.
It then swaps every cell to its flavour in the judged layout and reads the
slews again (614 swaps, since the ECO stages only change flavours in place,
and 11 RVT clock drivers left LVT). The third reads the judged layout and
sign-off's SPEF and writes the table and the summary.

The stage's estimate matches its log: ``load_slew87996/A`` at 187.31 ps,
as ``5_1_grt.log`` reports at the end of the stage. The guides are those
stored in the stage's database. ``route.guide`` was written before the
repair hook (02:41 against 03:32 for the database) and lacks the nets that
the hook added. Read with ``read_guides`` it gives GRT-0008 (no parasitics
from a guide file) and over 1,000 EST-0026 missing routes, and 27.8 ps for
the same pin, so it is not used.

Each row gives the driver's master, size and flavour, fanout, routed length
by layer and vias, the length over each macro, the banks that a shortest
path from driver to load would cross, the net's half perimeter, the floorplan
region and unit of driver and load, the extracted and estimated wire
capacitance, and both estimates. A unit is taken from the instance path, or,
for repair cells and cells that synthesis numbered, from the nearest named
cells up the fan-in (driver) or down the fan-out (load), marked "traced".

Classes
=======

A pin takes the first class that applies:

.. code-block:: text

   class          test                                   fix
   clock          net of the clock tree, or a clock-     clock-driver stage or the gate
                  gate enable                            enable's driver
   buffer_sites   no shortest path from the driver to    repeater sites beside or inside the
                  a load avoids the tag and key banks    banks in the way
   weak_driver    scan flop (SDFH) or hold buffer (HB)   scan flops and hold buffers sized,
                  drives the net                         or a buffer at the output
   wire_model     the stage's estimate was within the    repair on a wire model correlated
                  limit                                  with the extraction
   repair_left    the stage's estimate was over the      a last slew repair after the moves
                  limit                                  at the end of global route

The partition buffers (8.4 um wide) do not count as banks in the way, since
a repeater can stand on either side of them. The repair at global route
cannot size scan flops, because every SDF* cell is barred, and the hold
buffers are inserted after the last slew repair of the stage.

The summary of run 036's layout, as the target writes it without the fix
column (length is the median routed length, detour the median ratio of
routed length to the net's half perimeter, and passed the pins whose stage
estimate was within the limit):

.. code-block:: text

   class          pins  nets   worst  length  detour  passed  driver
                                (ps)    (um)           (grt)
   clock             0     -       -       -       -       -  -
   buffer_sites     72    67   112.0    75.0    1.02      55  BUFx4f (58)
   weak_driver      50    17   129.4    26.5    1.21       6  SDFHx1 (42)
   wire_model       45    23    85.8    60.4    1.46      45  BUFx6f (12)
   repair_left      27    16    95.4    80.8    2.14       0  BUFx2 (9)
   all             194   122

Buffer sites
------------

Every one of the 72 pins ends a wire between two repeaters, about 71 um
(median half perimeter 71.6 um) from the channel on one side of an abutted
key-bank pair to the channel on the other: 48 across key5 and key6 in the
south row, 24 across key1 and key2 in the north row. 71 of their loads
trace to the key store, and 65 of their drivers to the top-level key read
registers. 49 of them run on M6 over both banks, and 23 run on M2 or M4
along the edge of key5 and key6, where the slews are worst (median 100.9 ps
against 77.8 ps over the banks). The stage's log shows that 13 of these 23
nets have a repeater that the stage moved off the banks after its last
repair (FLW-0731). Examples:

.. code-block:: text

   pin           slew   net        driver              length  layer  banks      grt   grt, judged cells
   wire86185/A   112.0  net86142   BUFx4f_ASAP7_75t_SL   76.9  M2 71.7  key5+key6  90.97  86.10
   wire85925/A   111.0  net85882   BUFx4f_ASAP7_75t_SL   86.3  M2 70.4  key5+key6 101.08  95.96
   wire75980/A    89.9  net75937   BUFx3_ASAP7_75t_SL    73.1  M6 72.4  key5+key6  64.60  56.69
   wire74468/A    89.9  net74425   BUFx4f_ASAP7_75t_SL   86.8  M6 69.4  key1+key2  66.66  59.79

Weak drivers
------------

42 pins hang on 13 scan flops (SDFHx1, 30 of the pins in the dictionary
output stage, 9 in ``key_compare_index``, 3 in ``tag_compare_index``) and 8
on 4 hold buffers (HB4xp67, on paths from the tag compare to the key read
registers and from those to the key compare registers). Every driver
stands in the east strip, with a median of 26.5 um of wire. Each flop's QN
drives its functional loads and the next flop's scan input (7 of the pins
are SI pins). The stage's estimate was already over the limit for every
flop net (the worst, ``_09012_``, at 187.3 ps, crosses the partition
buffers pbuf2 and pbuf3 in 75.8 um).

Wire model
----------

45 pins that the stage's estimate passed, mostly on BUFx3 to BUFx6f
buffers and OR5x1 and AND2x4 gates with a median of 60 um of wire, in the
band and towards the east strip, between the window, key compare, dictionary
output and key store. With the judged layout's cells the estimate is 0.80
of sign-off's slew and the estimated wire capacitance 0.82 of the extracted
one. Example: ``_63939_/D``,
OR5x1 on 23.3 um, 85.8 ps at sign-off against 73.1 ps estimated.

Left by the repair
------------------

27 pins that the stage's own estimate already left over the limit (76.8
to 120.4 ps), 15 of them on nets from the band into the east strip (window
to dictionary output, key compare index to resolve), on BUFx2, BUFx3 and
INVx1 drivers.
Their routes are 2.1 times their half perimeter (for example ``wire87164/A``:
87.1 um of wire for an 18.7 um net) and the estimate reads slightly above
the extraction (wire capacitance 1.04). Of their cells, only ``wire87760``
(the driver of ``wire85888/A``) was moved off a macro after the last repair
(85.4 um, FLW-0731). Detours in the crowded east strip after the repair are
the likely cause, which was not traced further.

Flow's estimate against sign-off
================================

All 194 pins lie on nets that global route already had with the same driver
and loads. The stage's estimate against sign-off's slew and extraction:

.. code-block:: text

   pins on nets with the same driver and loads at global route   194 of 194
   median estimate / sign-off slew, stage's cells                  0.865
   median estimate / sign-off slew, judged layout's cells          0.806
   median estimate / extracted wire capacitance                    0.806
   pins within the limit on the stage's estimate                   106 of 194
     with the judged layout's cells                                137 of 194
   pins over the limit in the whole block at the end of the stage  142

The flow's model reads the wire about a fifth below sign-off's extraction.
By class, from the table, the median ratio of estimated to extracted wire
capacitance is 0.687 for the buffer-site nets over the banks (0.178 against
0.259 fF a micron of routed wire on M6), 0.845 for those along their edge,
0.817 for the weak drivers, 0.820 for the wire model class and 1.041 for
the nets left by the repair.

Checks seen to fail
===================

The target was run on two cut copies of the report. Cut at 12,000 bytes, it
stopped in its first session on the broken line:

.. code-block:: text

   Error: slew_classes.tcl, 81 slew_classes: line 149 of .../max_slew_cut.rpt not understood: 'place58814/'

Cut after 150 lines, it stopped on the count:

.. code-block:: text

   Error: slew_classes.tcl, 85 slew_classes: .../max_slew_lines.rpt lists 140 pins, sign-off judged 194 (slew/func/SS)

Both left no table behind. A report with its worst pin within the limit and
a ``report.json`` copy with ``0 pins over`` gave an empty table and a summary
of zeros.

Files
=====

``runs/039_slew_pins.csv`` is an excerpt of the generated
``build/slew_classes/slew_pins.csv`` (52 KB) with 13 of its 33 columns, cut
by the command in its header. The whole table and ``summary.txt`` are
written again by ``make slew-classes``. The Makefile does not include
``make/slew_classes.mk`` yet, so the runs gave it to make beside the
Makefile (``make -f Makefile -f make/slew_classes.mk slew-classes`` with
``FINAL_ODB`` and ``SIGNOFF_OUT`` set to run 036's build).

Not checked
===========

The estimate used the kit's SS libraries, not the SEQ libraries that
sign-off rewrote, and the 11 RVT clock drivers of the judged layout stayed
LVT, since the stage read no RVT library. The crossing test uses pin centres
and bank outlines and ignores halos and blockages. Units were traced for 143
drivers and 160 loads, and no unit was found for 9 drivers and 21 loads.
The clock class is empty: no slew pin lies on a net traced from
``core_clk`` or ``cfg_clk`` or feeds a clock gate. The TT and FF reports
were not classified.
