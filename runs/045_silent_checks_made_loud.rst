=====================================
Run 045: silent checks made loud
=====================================

Two own checks passed quietly over a case that they did not handle. The
shift constraints skipped their case analysis when the design held no scan
flop, and the hand-off views passed every arc kind other than rising-edge
delays and setup and hold constraints unshifted. Both now stop. The changes
were made on branch ``work/silent-checks`` from 5572ffb, later rebased onto
4199a14, and judged on copies of the release run 036's layout, placed and
tree-stage databases and extraction. No flow stage was rerun.

Shift constraints
=================

``denc_shift.sdc`` holds the SE pins of every ``SDFH`` flop at 1. When it
found none, it set no case analysis and the session went on to time shift
mode without it. It now stops with an error.

The file is read by sign-off's shift mode (the whole run on the judged
layout, and ``--early`` on the placed database in CI), by the ``sdc_shift``
view and by the shift sessions of ``timing-report`` and
``check-clock-slew``, on the final layout or, with ``DENC_ESTIMATE=1``, on
an unrouted database. The flow itself reads only ``denc_flow.sdc``. Every
``DFFHQN`` flop is swapped for its ``SDFH`` twin at the floorplan, so each
of these databases holds scan flops. Only the synthesized netlist has none,
and none of the readers times shift on it. An early sign-off run on the
synthesized netlist would now fail in shift mode, which is the intended
verdict.

A shift session of ``timing-report`` on placement estimates was run on the
release run's databases with the file before and after the change:

.. code-block:: text

   database      before (5572ffb)                   after
   1_synth.odb   report written, exit 0             Error: denc_shift.sdc, 37 no scan flop
                 (setup +1,022.5 ps, hold           (SDFH*) in the design, so scan_en
                 -4,964.4 ps, no case analysis)     cannot be held at the SE pins
   3_place.odb   -                                  report written, exit 0

The ``sdc_shift`` view of the judged layout is byte for byte run 036's,
with 12,187 SE pins held at 1, one for each ``SDFH`` flop of the final
netlist.

View arcs
=========

``scripts/views.tcl`` shifts each arc of the tool's timing model by the
block's derated timing. It named the arcs that it shifts and passed any
other table unchanged. Each table must now be of a listed arc kind, and any
other kind stops the view. The real models hold five kinds:

.. code-block:: text

   kind                        tables                   treatment
   rising_edge                 cell_rise, cell_fall     shifted by the output's arrival
   rising_edge                 rise_, fall_transition   kept, the derates move delays alone
   setup_rising                rise_, fall_constraint   shifted by the setup slack taken
   hold_rising                 rise_, fall_constraint   shifted by the hold slack taken
   min_, max_clock_tree_path   cell_rise, cell_fall     kept

The clock tree paths are kept because they give the block's insertion to a
parent with ideal clocks. The parent times these models with propagated
clocks (DENC integration notes, section 3), and the clock-to-output arcs
already carry the derated insertion. A table with no ``timing_type`` (a
latch D to Q arc, or a combinational default) and any falling-edge,
combinational or other kind now fails.

``make views`` on the judged layout, each model session alone at one
thread (1,250 s slow and 1,304 s fast), wrote all four models byte for byte
as run 036 did, with this log line in each:

.. code-block:: text

   views: .../denc_slow.lib, 3714 tables shifted (late), 1764 kept as written

The 1,764 kept tables are 878 arcs times two transitions and the eight
clock tree tables of ``core_clk`` and ``cfg_clk``. A copy of the slow model
with the ``m_line_tvalid`` arc on the falling edge was shifted with the old
and the new procedure:

.. code-block:: text

   procedure   result
   5572ffb     passes, 3712 tables shifted, the falling-edge arc written unshifted
   this run    views: 4 tables of an arc kind that is not shifted, first
               {m_line_tvalid falling_edge cell_rise} ...

Bad inputs
==========

``make bad-inputs`` gains four rows. ``shift-sdc`` runs one shift session
of ``timing-report`` on placement estimates. ``view-arcs`` runs the shift
procedure of ``scripts/views.tcl`` (``tests/bad_inputs/view_arcs.tcl``
evaluates its procs alone) on a model file with every port's offset zero,
so that only the arc kinds are judged. At 5572ffb the run took 211 s at
one thread, and all 18 rows came out as expected. After the rebase, with
the two record latency rows of run 044, it gave 20 of 20 in 334 s. The new
rows are:

.. code-block:: text

   role  check      input                               line of the log
   good  shift-sdc  3_place.odb                         timing_report: wrote .../shift_slow.rpt
   bad   shift-sdc  1_synth.odb, no scan flop           Error: denc_shift.sdc, 37 no scan flop
                                                        (SDFH*) in the design, ...
   good  view-arcs  denc_slow.lib                       ... 3714 tables shifted (late), 1764
                                                        kept as written
   bad   view-arcs  m_line_tvalid on the falling edge   views: 4 tables of an arc kind that is
                                                        not shifted, first {m_line_tvalid
                                                        falling_edge cell_rise}

The databases were the release run's ``3_place.odb``, ``1_synth.odb`` and
``4_cts.odb``, the stages that ci-flow and ``make cts`` build, and the
earlier rows gave the same figures on them as on run 037's.

Sign-off
========

The groups that read the shift constraints and judge them were run on the
judged layout, ``signoff run signoff/denc.toml --only
sdc,constrained,exceptions,slack -j 1`` with an output folder outside the
repository (2,508 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1043 s
   PASS  exceptions   3 of 3 items passed, 2505 s
   PASS  constrained  19 of 19 items passed, 2505 s
   PASS  sdc          23 of 23 items passed, 2507 s
   SIGNOFF PARTIAL denc (not signed off): 4 passed; not run: ...

Every figure equals run 036's: setup +1.628 ps and hold +2.031 ps, shift
setup +895.9 ps and hold +4.4 ps at SS, 57,338 timed endpoints, 4
exceptions over 16 endpoints. The error text was shortened after this run
(it then began with the file's name), on a branch that the layout does not
take.

Not done
========

``make model-check`` was not rerun, since the models are run 036's byte
for byte. The shift sessions of ``timing-report`` and ``check-clock-slew``
and the early sign-off run were not rerun on the judged layout or the
placed database beyond the rows above. The views' new failure was shown on
an edited model through the shift procedure alone, not in a whole model
session, because no layout of the block gives such an arc.

The ``view-arcs`` rows read the slow model of ``make views`` (or
``VIEW_MODEL``), so on a build without views the good row fails as a broken
baseline and the bad row as an input not built. The ``shift-sdc`` good row
shows only that the constraints are read. Its timing on the placed
database, with no tree and placement estimates, means nothing.
