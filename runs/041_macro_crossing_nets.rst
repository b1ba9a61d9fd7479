==========================================================
Run 041: repeater sites between the key pairs (trial)
==========================================================

A trial of the floorplan and placement against the nets whose driver and
load lie on opposite sides of a macro. Run 033 traced many of the judged
layout's slow pins to wires between repeaters about 71 um apart across the
abutted key banks. The classes were taken from the release run 036's
databases, the change was built in a worktree of branch
``work/buffer-sites`` from run 036's synthesis results (``1_*`` copied and
touched newer than the sources), and it was judged with ``make place`` and
``make cts`` at 4 threads. It is not part of the judged flow.

Crossing nets
=============

``scripts/crossing_nets.tcl`` reads a database and takes every pair of a
net's driver and one of its loads. A pair crosses when the shortest
rectilinear path between the two pins that keeps off every macro and its row
keep-out (1.5 um by 1.08 um) is more than 20 um longer than their Manhattan
distance. Keep-outs that touch count as one obstacle, and a macro pin starts
at the edge of its keep-out. The path is searched over the corners of the
obstacles, with L-shaped legs between them. For each
crossing pair the script gives the Manhattan span and the length over
macros of the better L-shaped path, which is the stretch where no repeater
can stand. The driving unit is found by tracing back through buffers and
inverters to the first logic cell, and the loading units by tracing forward.
It fails on an unreadable database, an unparsed line of the slew report and
a pin count other than the one expected, and ``crossing_picture.py`` fails
on a line of its points file that it cannot read.

The 1,106 crossing nets of the routed layout are not run 033's 836, whose
test is not in the repository.

Classes before the change
=========================

The table below gives the four classes on run 036's placed database
(``3_place.odb``) and, in the last column, the same count on the routed
database (``6_final.odb``). The span is the longest Manhattan distance from
a driver or repeater to its load, and the stretch is the longest length
over macros.

.. list-table:: Crossing classes of run 036
   :header-rows: 1
   :widths: 14 24 12 26 8 8 8 8

   * - Class
     - Driving unit to loading units
     - Macro crossed
     - Why the ends lie on opposite sides
     - Nets
     - Span (um)
     - Stretch (um)
     - Nets routed
   * - A, key pair
     - ``key_read_key`` to the key banks' write data and the compare key
       registers, ``key_read_code`` to the bank addresses
     - KS1 and KS2, KS5 and KS6
     - All eight banks take the same key and address, and the two key
       channels of a row face away from each other across an abutted pair.
       The Steiner tree joins them at the pins' height, and the repair's
       repeaters stand at the two channel edges.
     - 518
     - 89.5
     - 69.5
     - 498
   * - B, last key bank
     - ``record_data`` and ``resolve_columns`` to the repacker's write
       registers
     - KS7
     - Record-stage cells spread into the lower end of the south channel
       between KS6 and KS7, whose way east is over KS7.
     - 55
     - 58.3
     - 36.2
     - 55
   * - C, tag-key pair
     - ``regs`` to ``s_axil_rdata``, ``scan_in`` pins to the ingest
     - T3 and KS4
     - The register unit sits in the south tag channel and its pins in the
       first south key channel.
     - 15
     - 86.5
     - 53.0
     - 15
   * - D, partition buffers
     - partition buffer read data to the line records, the output select
       to the ``m_line_tdata`` port buffers
     - PB0 to PB3
     - The buffers face west to the repacker (DENC specification, section
       11.2), while the line records and the east pins lie east of the
       column.
     - 511
     - 70.9
     - 11.4
     - 538

Counted by stretch, 533 nets cross more than 40 um of macro at placement
(513 routed), 54 cross 12 to 40 um and 512 up to 12 um. The longest span is
89.5 um (``net79764``, from ``scan_in[6]`` over KS5 and KS6). On the routed
database the class A nets have a median of 72.4 um of routed wire and at
most 94.6 um (``report_wire_length -detailed_route`` on the 894 crossing
nets whose names the command took).

Of the 194 slew pins of run 036 at SS (``max_slew.rpt`` of sign-off,
counted 194 by the script), 72 are on class A nets, 14 on class D nets and
108 on nets that cross no macro.

Change
======

Each class got the fix that its cause allows, or none.

Class A cannot be removed by the macro order. Every key-store channel serves
the two banks that face it, so each row has two key channels, and with the
outline, the rows and the strips fixed there is always a pair of banks back
to back between them. Carrying the nets down one channel and up the other
was the split of run 019 (a buffer per channel at its mouth), which added
13% of wire and made the router detour (run record 023). The floorplan now
leaves a 6 um gap between the two key pairs of each row
(``DENC_KEY_SITE_GAP_UM``), which keeps 3 um of rows between the keep-outs
and narrows the three channels from 21.53 to 19.53 um. Detailed placement
then moves the repair's repeaters over the pair into the gap, the nearest
free row, and a hook after it gives a repeater in the gap to every net that
still runs from one key channel to the other. Each half of the old span
crosses one bank, 36.2 um with keep-outs.

Left open, the gap filled with logic from the edge of the band in a first
placement (trial 1 below: 239 flops, 24 of them compare key registers, and
976 placer buffers), which takes the rows that the repeaters need. The gap
is therefore blocked from before the first global placement until
the end of the second (``pre_place.tcl``, ``post_global_place.tcl``).
Global placement's bins are wider than the gap, so some cells still land
there (trial 2: 192 flops and 458 placer buffers, beside 555 repair
repeaters and 16 added ones).

Class B would need the record stage held out of the key channels, for
example by a placement region. Regions were not tried, since the class
carries no slew pin of run 036 and the placer's handling of regions in
timing-driven mode was not checked. Class C follows from the pin order of
the register interface, which this change does not touch. Class D crosses
at most 11.4 um of macro, and the partition buffers' facing is part of the
specification. Its 14 slew pins of run 036 hang on weak drivers (the QN of
SDFHx1 registers, an INVx1, BUFx2 cells), the layout's worst pin among
them (``load_slew87996/A``, 129.4 ps, behind ``dict_output.slot0[46]``), so
a driver size and not a repeater site serves them. These three classes are
unchanged.

The files are ``flow/lib/floorplan.tcl`` (the gap), the new
``flow/lib/buffer_sites.tcl`` (sites, blockage, repeaters) with its hooks
``pre_place.tcl``, ``post_global_place.tcl`` and ``post_detail_place.tcl``,
and ``flow/config.mk``.

Result
======

The classes after the change are given below for trial 2, the committed
change, on its placed database.

.. list-table:: Crossing classes before and after, at placement
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Class
     - Nets, run 036
     - Nets, trial 2
     - Stretch, run 036 (um)
     - Stretch, trial 2 (um)
     - Span, run 036 (um)
     - Span, trial 2 (um)
   * - A, key pair
     - 518
     - 1,108
     - 69.5
     - 36.2
     - 89.5
     - 69.4
   * - B, last key bank
     - 55
     - 62
     - 36.2
     - 37.8
     - 58.3
     - 66.1
   * - C, tag-key pair
     - 15
     - 16
     - 53.0
     - 53.0
     - 86.5
     - 75.8
   * - D, partition buffers
     - 511
     - 511
     - 11.4
     - 11.4
     - 70.9
     - 62.5

Both trials ran ``make place`` from the same synthesis. Figures are from
the stage's own report (``3_report.log``) and from the analysis script.

.. code-block:: text

                                    run 036      trial 1      trial 2
                                                 (gap open)   (gap blocked)
   crossing nets                    1,099        1,901        1,697
   nets over 40 um of macro           533           15           16
   nets 12 to 40 um                    54        1,323        1,170
   longest stretch over a macro      69.5 um      53.0 um      53.0 um
   longest span                      89.5 um      77.4 um      75.8 um
   class A nets                       518        1,258        1,108
   class A longest stretch           69.5 um      36.2 um      36.2 um
   repeaters added in the gaps          -            9           16
   setup WNS / TNS at SS, ideal      -1.9 / -1.9  -88.2 / -616.1  -10.5 / -10.5
   cell area                        10,729 um2   10,663 um2   10,802 um2
   utilization                       55.4%        55.3%        55.5%
   buffers                          25,305       24,554       25,771
   global-route estimate usage      17.75%       18.11%       18.30%
   overflow                          0            0            0
   check_placement                   clean        clean        clean

The crossing count rises because every net that crossed a key pair now
crosses one bank on each side of its repeater, and both halves count. What
the change removes is the stretch: in trial 2 no key-store net crosses more
than 36.2 um of macro, and the 16 nets over 40 um all cross the tag-key
pair (class C). Trial 2 is the committed change. Its worst path,
``core_reset`` to ``m_dict_valid`` (12 stages), is the only failing
endpoint. Trial 1's worst paths were a scan output chain of 38 repeaters
(``scan_out[4]``, -88.2 ps) and ``key_compare_key[175]`` to the window
(-51.2 ps, its register in the first north key channel, not in the gap).
Neither cause was traced further.

.. code-block:: text

   trial 2   [INFO FLW-0761] 2 repeater sites blocked for global placement.
             [INFO FLW-0766] 2 repeater sites freed.
             [INFO RSZ-0038] Inserted 6736 buffers in 2278 nets.
             [INFO FLW-0763] 16 repeaters in the sites between macros, on 16 nets.

``make cts`` on trial 2 (1,558 s) ended near run 036's tree stage:

.. code-block:: text

                                    run 036      trial 2
   setup WNS / TNS at SS            +1.7 / 0.0   -1.0 / -1.0
   hold at SS / FF                  +2.8 / +7.4  +8.7 / +4.6
   setup at FF                      +221.0       +180.1
   cells / buffers                  89,106 / 27,606   90,617 / 28,010
   utilization                      57.1%        57.2%
   core_clk spread at registers     72.5 ps      35.4 ps

The gap's rows add 1,264 end caps, so the tap count rose from 9,665 to
10,929 (about 37 um2 of the cell area). The crossing classes on trial 2's
``4_cts.odb`` are those of its placement (16 nets over 40 um of macro).

The global-route stage was started on trial 2's tree and stopped after its
first global route, ahead of the repair hook. Against the same step of run
036:

.. code-block:: text

                                    run 036      trial 2
   demand (M2 to M7)                1,437,764    1,462,692 (+1.7%)
   usage                            18.91%       19.27%
   overflow                         0            0
   extra iterations                 10           14
   global route runtime             4 min 10 s   5 min 38 s

The message numbers are those of the present code. The trials printed the
same lines as FLW-0751, FLW-0756 and FLW-0753.

Pictures
========

The pictures show the placed databases, 700 pixels wide, drawn by
``scripts/crossing_picture.py`` from the points that
``scripts/crossing_nets.tcl`` writes. Cells are grey by density, macros blue,
and each crossing pair is a line from driver to load, red over 40 um of
macro, amber from 12 to 40 um and violet up to 12 um. The squares are the
194 slew pins of run 036 at SS at their places in the judged layout, blue
on a crossing net and green elsewhere. The same pin places are drawn on
trial 2, whose macros from T1 to KS2 (KS5 to KS6 below) moved by up to
4 um, so that picture shows where the pins were, not new pins.

The points came from these calls, the first on run 036's placed database
with the judged layout's slow pins taken from the routed one:

.. code-block:: text

   CROSSING_ODB=<ecovt>/6_final.odb CROSSING_SLEW_RPT=<sign-off>/timing/func/SS/max_slew.rpt \
     CROSSING_SLEW_COUNT=194 CROSSING_OUT=judged.dat openroad -no_init -exit scripts/crossing_nets.tcl
   CROSSING_ODB=<base>/3_place.odb CROSSING_OUT=before.dat openroad -no_init -exit scripts/crossing_nets.tcl
   python3 scripts/crossing_picture.py before.dat --pins judged.dat --out runs/041_placed_before.png
   python3 scripts/crossing_picture.py after.dat --pins judged.dat --out runs/041_placed_after.png

.. image:: 041_placed_before.png

.. image:: 041_placed_after.png

Not done
========

The repair at global route, detailed routing, the ECO stages and sign-off
were not run, so the effect on the slew pins is not measured. The
stretches of class A are halved, but whether 36 um over a bank meets 75 ps
at SS on sign-off's extraction is open.

The gap breaks two statements that other files hold.
``make check-floorplan DENC_CHECK_ODB=.../3_place.odb`` on trial 2 passed
its outline, utilization (55.49%), keep-out, taps, pins, layers and scan
sections and failed only on the abutment rule:

.. code-block:: text

   check_floorplan: FAIL macros: key_store.bank\[1\].sram.macro and key_store.bank\[2\].sram.macro do not abut
   check_floorplan: FAIL macros: key_store.bank\[5\].sram.macro and key_store.bank\[6\].sram.macro do not abut

The DENC specification, section 11.2, also gives 21.53 um channels and
abutted back edges. Neither file was changed. Without ``DENC_CHECK_ODB`` the
target stops on an unset variable. Pin placement follows the macros, so the
pins beside the moved macros moved, and ``check-outline`` was not run on
the new layout. Class B was not fixed, and region support in the placer was
not tried.
