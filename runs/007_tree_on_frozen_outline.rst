=================================
007 Clock tree on frozen outline
=================================

The flow ran again from the floorplan on the outline of run 006 (core
312.17 x 240.03 um), with the current RTL and chains that keep the flops of
one clock gate together. Synthesis ran again on the way because the repacker
RTL had changed.

Hold repair, which had stopped at its buffer limit in run 005, now closed::

  [INFO RSZ-0046] Found 4166 endpoints with hold violations.
  final | 11 | 9556 | 0 | +1.7% | 10.000 | 0.000 | window.entry[6].tag[3]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 9556 hold buffers.

Setup repair left one clock-gate enable::

  final | 19 | 200 | 16 | 0 | 1 | -0.0% | -82.270 | ... | 1 | window.dict_gate.gate/ENA

The stage report (``4_cts_summary.rpt``) gives these figures.

===============================  =================  =================
Figure                           Run 005 (plan)     This run
===============================  =================  =================
Core (um)                        295.00 x 226.80    312.17 x 240.03
Cell area with taps (um2)        11,135 (no repair) 11,695
Utilization                      59.6% (placed)     54.4%
Hold endpoints to repair         11,772             4,166
Hold buffers                     16,244 (stopped)   9,556
Setup WNS, SS (ps)               -68.5              -131.4
Setup TNS, SS (ps)               n/a                -859.2
Hold WNS, FF (ps)                n/a                6.7
core_clk mean, SS / FF (ps)      412 / n/a          437.5 / 291.3
cfg_clk mean, SS / FF (ps)       balanced           450.0 / 258.1
core_clk spread at sinks (ps)    n/a                59.3
Worst clock slew, SS (ps)        n/a                181.6
===============================  =================  =================

The setup figure is the stage report's, read with the constraints sourced
again on the finished tree. It differs from repair's -82 ps because the port
budgets take their reference register afresh.

In shift mode (``denc_shift.sdc`` on this database) setup has 834 ps and hold
9 ps of slack at both corners. OpenSTA leaves 21,031 endpoints untimed there,
the registers behind clock gates whose test enable is held at 1.

Open
====

- One leaf net, ``clkbuf_leaf_11_key_read_clk``, has a 181.6 ps input slew at
  SS against the 50 ps limit; every other clock pin is below it.
- The SRAM clock pins arrive 393 to 487 ps (latest arrival), against a
  target of 397 ps at the mean: bank 4 of the key store and bank 1 of the
  tags are late, and the partition buffers' buffer drives 47 to 53 ps edges.
- cfg_clk ends 12.5 ps after core_clk at SS and 33 ps before it at FF. The
  balance is made at SS only.
