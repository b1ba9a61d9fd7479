=========================================
005 Scan stitching and the first trees
=========================================

Scan
====

The base variant was synthesized again at ``WINDOW_DEPTH`` 8 and placed on the
plan's outline (core 295.00 x 226.80 um). ``scan.tcl`` stopped at its first
call because the row height was computed from a braced ``expr`` that held a
command word, so the chains were never stitched before. With that corrected,
the swap and the stitching ran as hooks of the floorplan and of the first
global placement::

  scan: 12111 flops swapped to SDFH
  scan: chain 0 has 1009 flops and 1 lockup latches
  scan: chain 3 has 1010 flops and 0 lockup latches

The cfg_clk flops open the sequence, so only chain 0 changes clock, through
one ``DLLx1``. Chains differ by one flop. The reset synchronizer stages
(``DFFASRHQNx1``) stay out of every chain.

Placement at depth 8 with scan missed setup with ideal clocks::

  logic cells           45899  (flops 12115)
  cell area             10819 um2
  utilization            59.6 %
  WNS                  -220.4 ps
  -220.4   28  resolve_key[186]$_DFF_P_/QN -> record_data[7]$_DFF_P_/D

The path is the RESOLVE window compare and pick, now over eight entries. It
runs through 13 placement buffers, because the compare tree is spread along
the 59 um band.

Clock tree attempts
===================

Each attempt below ran clock tree synthesis on the same placement.

1. The completion hook stopped on an empty arrival. The signoff helper returns
   no arrival for a pin until a full timing update has run, so every query is
   now preceded by one.
2. The stock tree with ``-repair_clock_nets`` had a mean register arrival of
   621 ps at SS. Eleven weak SLVT repeaters between the ``core_clk`` pin and
   the root buffer took 290 ps of it, and the clock gates were clustered four
   at a time over up to 168 um. The clock-gate enable of ``window.entry[6]``
   missed by 444 ps. The SRAM taps were chosen without the wire to the macro
   edge and landed 80 to 150 ps late. The balancing loop stopped at once on a
   wrong start value.
3. A BUFx24 placed at each clock pin before the tree made the builder skip the
   whole net (``CTS-0105 Net "core_clk" already has clock buffer``), so the
   registers saw 3.1 ns. The driver is now added after the tree.
4. Without ``-repair_clock_nets``, with clock gates clustered eight at a time
   within 30 um and BUFx12f leaf buffers, the mean fell to 467 ps. The SRAM
   buffers were moved to corrected taps and 22 BUFx4f at the ``cfg_clk`` pin
   brought the two means within 1 ps::

     [INFO FLW-0712] cfg_clk trails core_clk by -372.9 ps at the registers
     [INFO FLW-0712] cfg_clk trails core_clk by -0.8 ps after 22 buffers

The following table compares the attempts at SS.

=========================  ==========  ==========  ==========
Figure                     Attempt 2   Attempt 3   Attempt 4
=========================  ==========  ==========  ==========
core_clk mean (ps)         621         3107        467
cfg_clk behind core (ps)   534         n/a         0.8
SRAM clock pins (ps)       660 to 740  n/a         460 to 490
Worst setup before repair  -444        n/a         -205 (early)
=========================  ==========  ==========  ==========

Open
====

The clock-gate enables in RESOLVE stay the worst setup paths, because the
gates are clocked one gated subtree ahead of the registers that launch their
enables. The 467 ps insertion is still high, and the 22 buffers at the
``cfg_clk`` pin are a patch for it rather than a designed balance.

Repair on the new window compare
================================

The RTL then moved the window's 256-bit compares a cycle ahead of RESOLVE,
and the flow ran again from synthesis with attempt 4's tree (mean 412 ps,
cfg_clk within 2.6 ps after 19 buffers). Setup repair, bounded to 200
iterations, ended at -68.5 ps on six clock-gate enables::

  final | 35 | 1012 | 24 | 0 | 7 | +0.0% | -68.536 | ... | 6 | window.dict_gate.gate/ENA
  [INFO RSZ-0051] Resized 1012 instances: 54 up, 0 up match, 0 down, 958 VT

Hold repair then found 11,772 endpoints, nearly all scan inputs, and stopped
the stage::

  [INFO RSZ-0046] Found 11772 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 16244 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The chains were ordered by place alone, so most shift paths ran between two
gated subtrees that part at the root. The derates then open up to 93 ps of
hold between neighbours. The stitching now keeps the flops of one clock gate
together, and hold repair may use up to 40% new buffers.
