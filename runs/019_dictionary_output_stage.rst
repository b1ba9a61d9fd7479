==========================================================
Run 019: copied read pointer, output stage beside the pins
==========================================================

Run 018 left the ``m_dict_data`` outputs 56.8 ps short of their 420 ps
inside the block. Its record splits the worst path into 75 ps of register,
about 190 ps of buffer tree from the one read pointer ``read_slot`` to the
selects of 272 multiplexers, 50 ps of multiplexer and 110 ps of repeated
wire to the east pins. This run tried the two causes in turn, and judged
each at placement or at the tree stage.

Copied read pointer (RTL, 47f0556)
==================================

The read pointer is now held in eight equal registers, each selecting one
34-bit slice of ``m_dict_data``, with ``keep`` on each, since synthesis merges equal registers: a short
Yosys check on a four-bit register vector merged the bits even with
``keep`` on the vector, and kept separate registers that carry it. The
change is in the design review's row C13 and in section 4.2 of the
specification. Before the flow ran:

- ``make bench``: the 12 runs of design.json passed.
- ``signoff run --only lock,design,bench,coverage,mutants``: every group
  passed. The mutants kept the survivors 7 and 104 of run 018.
- Synthesis kept the eight registers ``dict_output.select[0..7].read_slot``.

``make signoff`` then ran in a fresh clone of 47f0556 as far as the clock
tree. It was stopped there, because the outputs were no better:

.. code-block:: text

   stage                          WNS SS (ps)  worst endpoint
   placement, run 018 (8183be5)      -92.5     m_dict_data[159]
   placement, 47f0556               -170.3     m_dict_data[239]
   tree stage repair, run 018        -47.9
   tree stage repair, 47f0556        -59.2     m_dict_data[27]

The placement report shows why. The select tree was faster (157 ps to the
multiplexer, 4 stages for 34 loads), but the multiplexers of the upper bits
stood at x = 191 um, 115 um from their pins at x = 308 um. The output
registers were spread from x = 95 to 223 um, between the window, which
writes them, and the pins, and the 115 um wire took 12 repeaters of
placement repair, 340 ps.

Output stage beside the pins (flow, fcb6c20)
============================================

The path from the window into the output registers has the whole cycle, and
the path out of them 420 ps, so the stage belongs at the pins. A hook before
placement repair (``dict_output_stage.tcl``, called from
``port_buffers.tcl``) walks each output's cone back to its registers. A cell
in one cone goes to that pin's height just west of the partition-buffer
macros (stage edge x = 280.42 um), and a cell shared by several cones (the
pointer copies and their select buffers) to the centre of its loads in the
cones. Each register takes along its own input gates. The placement step
was repeated on the global placement of the stopped run, four times:

.. code-block:: text

   trial                                   WNS SS    TNS SS     worst endpoint
   no move (47f0556)                       -170.3   -12,854.8   m_dict_data[239]
   cones moved                              -63.8    -1,086.1   slot1[260] QN -> D
   + registers' input gates                 -32.2      -463.4   m_dict_data[37]
   + pointer copies at their cone loads     +11.0         0.0   m_dict_ready -> count[1]

In the second trial each output register's enable gate stayed in the middle
of the die, and the path from the register's output back to its input
crossed it twice. In the third, a pointer copy stood at the centre of its
loads, which included its own toggle gate in the middle, 40 um from its
multiplexers. The fourth moved 2,400 cells (544 registers, 1,109 of their
input gates) and 62 shared cells, with no overflow in the placement stage's
global-route estimate and utilization 55.3%. Figures are placement
estimates at SS with the grade's derates and ideal clocks, from the
placement report of each trial.

ECO trial on run 018's layout
=============================

Run 018's ECO stage inserted 230 buffers on 205 slow nets and left 303 pins
over the data slew limit at sign-off, the worst at the inputs of wire
repeaters (148.0 ps at ``wire74623/A``). The stage reads sign-off's
extraction, so a net that the resizer edits has no parasitics
(EST-0027) and is timed as if it had no wire. ``repair_design`` put its
buffer on a net that crosses the pair of key-store macros 2 and 1 at a point
over the macros, and legalization moved it next to the driver: the BUFx2
``wire86320`` at x = 142.6 um drove 71 um of wire to ``wire74623`` at
x = 214.0 um. An estimate made before the extraction is read, so that the
resizer would estimate the nets it edits, stops the stage: OpenROAD refuses
to mix the two (EST-0104, inconsistent parasitics state).

The stage now sizes up the buffer or inverter that drives a slow net first,
one step of its ladder a round, for four rounds. The net keeps its wires, so
the extraction still holds for it. ``repair_design`` takes what is left. The
new stage ran on run 018's flow layout and its extraction:

.. code-block:: text

   FLW-0723  round 0: 204 drivers of slow nets, 187 sized up
   FLW-0723  round 1:  79 drivers, 61 sized up
   FLW-0723  round 2:  53 drivers, 35 sized up
   FLW-0723  round 3:  43 drivers, 25 sized up
   repair_design   40 nets, 19 buffers (run 018's ECO: 205 nets, 230 buffers)
   hold            11 hold buffers
   detailed route  82,707 nets

``signoff run --only electrical,slack,clocks`` on the trial's layout (its own
folder, variant ``eco`` of the trial clone):

.. code-block:: text

   data slew pins over 75 ps     run 018 (ecovt)     trial
   SS                                  303              96
   TT                                   68              12
   FF                                   20               4
   worst at SS (ps)                  148.0           113.4 (wire84840/A)

   slack (RTL and placement of run 018): output setup -60.0 ps, setup inside
   -7.9 ps, hold at FF -1.4 ps, as in run 018

The pins left are mostly the inputs of wire repeaters at the east end of a
71 to 74 um span across a pair of key-store macros (from x = 141 to 143 um
to x = 214 um, at the height of the banks' pins), where no repeater can
stand. Some drivers of those spans are already BUFx16f, and ``wire85656/A``
still reads 91.8 ps behind one: the wire's resistance, not the driver, sets
the slew there. Those nets carry the key banks' shared inputs (address and
write data go to all eight banks), and their Steiner trees run along the
pins' height over the macros from one channel to the next. The sizing was
kept, and run 020 is its first full pass.

Key-bank inputs split by channel (flow, 45fbb06)
================================================

The placement of the fourth trial above showed the cause: timing-driven
global placement had already buffered each shared bank net as a chain from
bank to bank (``place*`` BUFx5 cells, one bank pin and the next buffer on
each net). A second hook before placement repair (``bank_inputs.tcl``)
removes those chain buffers and gives each shared net one BUFx4f per channel
and row, at the channel's mouth on the edge of the logic band, driving that
group's bank pins; placement repair then buffers each branch in its own
channel. A fifth placement trial, on the same global placement:

.. code-block:: text

   figure                          fourth trial    with the split
   chain buffers removed                 -             3,373
   nets split, buffers added             -             265, 1,060
   repair_design buffers              (not read)       7,274 in 2,839 nets
   WNS / TNS SS (ps)                 +11.0 / 0       +11.0 / 0
   cell area (um2)                     10,631          10,863
   utilization                         55.3%           55.6%
   global-route demand (M2-M7)      1,340,935       1,519,735 (+13%), 0 overflow

Run 021 is the full pass with both hooks.

Timing models with the derates (e898ff0)
========================================

``write_timing_model`` writes its arcs without the constraints' derates: in a
session on run 018's layout, the model written with the derates set and the
one written after ``set_timing_derate -late 1.0 -early 1.0`` were the same
file, and the flat arrival at ``m_dict_data[0]`` moved from 827.7 to 911.0 ps
with the late cell derate alone. ``views.tcl`` now shifts the tool's arcs by
each port's derated timing, read in the same session, into a late and an
early model per corner (integration notes, section 3). ``make views`` and
``make model-check`` on run 018's layout and its extraction:

.. code-block:: text

   port               corner setup flat     model     diff  hold flat     model     diff  verdict
   s_row_tdata[0]     slow        696.0     696.0     +0.0     -349.2    -349.2     +0.0  ok
   m_line_tdata[0]    slow       -381.5    -381.3     +0.2      527.0     526.8     -0.2  ok
   m_dict_data[0]     slow       -496.0    -495.7     +0.3      588.4     588.1     -0.3  ok
   s_axil_rdata[0]    slow        281.2     282.3     +1.2      552.8     552.2     -0.6  ok
   m_dict_data[271]   fast       -150.4    -150.1     +0.3      426.0     425.7     -0.3  ok
   s_axil_rdata[0]    fast        583.1     584.0     +0.9      311.8     311.2     -0.7  ok
   MODEL CHECK PASS: 28 rows within 10 ps

The first version measured the inputs with the block's own input budgets,
which count from a register's clock pin; the derates move that pin's arrival
too, and the inputs came out 48.8 to 53.6 ps pessimistic in setup and 22.0 to
23.1 ps in hold. The inputs are now measured from their clock's edge at the
clock pin. The same check on the tool's models had failed all 28 rows (run
record 018). Writing the two models takes about 18 minutes a corner, most of
it in the per-port path searches.
