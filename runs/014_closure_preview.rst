=================================================
Run 014: closure changes on the run 013 placement
=================================================

The tree, global route, detailed route and ECO stages ran again on the placed
database of run 013, with the flow of commit 49bb869 and 8 threads (4 in the
ECO stage). The run judges the closure changes before a full pass pays for
them. It is not a sign-off run: the placement predates the 10% slew margin
of commit 49bb869, so no single commit rebuilds it.

Causes found in run 013
=======================

Three causes came out of the run 013 reports.

* The worst output, ``m_dict_data[261]``, had 212 um of wire between
  ``place61895`` (x = 94 um) and ``wire2667`` at the east pins. Its repeater
  ``place61892`` was still in the tree-stage database and gone after global
  route: the setup repair's buffer removal took it out, and the stage's own
  report then read 609 ps of slew at ``wire2667/A``.
* ``sram_clkbuf_4`` stayed on a tap at 191.5 ps, because no tap within 50 um
  of key bank 4 came near the 407 ps wanted, so bank 4 was clocked 195 ps
  ahead of its target. The partition buffers' BUFx12f gave 47 to 52 ps of
  clock slew.
* The gated branches of the window entries were 88 ps after the register
  mean, because the tree builder balances a gate's input, not its registers.

Changes judged
==============

.. list-table:: Changes of commit 49bb869
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Where
   * - no buffer removal in the setup repair at global route, slew repaired
       once more after it, slew margin 10%
     - ``post_grt.tcl``, ``config.mk``
   * - SRAM clock buffers BUFx24, tap reach widened to 100 and 150 um when
       none within 50 um comes within 15 ps
     - ``post_cts.tcl``
   * - clock gates whose registers arrive over 15 ps after the mean move to
       an earlier tap
     - ``post_cts.tcl``
   * - ECO stage reads its parasitics before the constraints, reroutes
     - ``eco.tcl``

Results
=======

.. code-block:: text

   stage      setup WNS SS  TNS SS     hold SS   hold FF   hold buffers
   4_cts        -47.7       -1326.3    -19.0      -6.4      4,273
   5_1_grt      -48.2       -1616.3    +10.2      +9.9        513 more
   5_route      0 violations
   6_final      -45.6       -1833.6    -16.3     -10.2

Against run 013 the setup at the final stage went from -100.8 to -45.6 ps and
the tree-stage TNS from -2883 to -1326 ps. The gate moves (66, 37 and 19 in
three rounds) took 4,273 hold buffers at the tree stage, where run 013 took
231. Bank 4 now sees its clock at 431.8 ps for a target of 424.4 ps, and the
partition buffers' clock pins 33 to 38 ps of slew.

The worst path at global route was ``m_dict_ready`` to ``window.head[0]``,
with its budget counted from a register 54 ps after the mean. The port
budgets' reference register is chosen when the constraints are read after
the tree, and it drifted with the global-route parasitics. Commit 947e815
reads the constraints again at global route and in the ECO stage.

The ECO stage read the extracted parasitics (-40.7 ps), repaired 269 slew
nets with 226 buffers, resized 566 cells for setup (-36.9 ps left on
``m_dict_data[199]``) and placed 46 hold buffers. Its detailed route of the
7,193 touched nets then crashed (``checkConnectivity break, net
m_dict_data[247]``, exit 139). Commit 419404a routes every signal net again
on its guides instead. Its trial on this database rerouted 79,290 nets and
was down to 10 violations in the stubborn-tile iterations when it was stopped
to free the cores for run 015, so it did not finish here.

Left
====

Clock slew at the final stage rose to 65.5 ps at a window entry's clock pin,
which this run did not trace. The window entry branches at 649 ps in run 015
show that the gate moves do not reach every gate.
