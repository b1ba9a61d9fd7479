# DENC: dictionary-encoding partitioner

DENC takes one 64-byte row per 1.0 GHz cycle, gives each distinct key a dense
11-bit code, and writes a 32-byte record for every row into one of 16
partitions, which leave as 64-byte lines. New keys leave on a dictionary
stream, and the registers sit on AXI4-Lite at 500 MHz. It is one flat block,
`denc`, on ASAP7 with 16 kit SRAM macros, 308.18 x 237.06 um. The RTL was
frozen at commit 2780467 (run record 010) and changed twice after that, both
times for the dictionary outputs of design-review item C13: the output
registers (commits e119414 and 804bb10, run record 016) and the read pointer
held in eight copies (commit 47f0556, run record 019).

![DENC routed layout, run 032](runs/032_final.png)

The layout picture is the flow's final picture of the judged variant from
run 032, scaled to 700 pixels wide with ImageMagick (`convert -resize 700x
-colors 256`). The release run 036 rebuilt the same layout, and its picture,
scaled the same way, is pixel for pixel this one. Runs 028 to 030, 032 and
036 change only the threshold-voltage flavour of cells on run 025's routed
database, whose picture is `runs/025_final.png`. Runs 031, 033 to 035, 038
and 041 to 048 are trials and are not part of the judged layout.

## Status

Release 1.0 is **not signed off**. Its judged layout is run 030's, rebuilt
by the release run 036 from a fresh clone of f8f0efb: run 025's routed
database after the ECO stage of ae6b177 and the clock-driver stage of
abd0d7f, which swap cells between their LVT, SLVT and RVT flavours in
place and route nothing (`make eco`, `make eco-vt`, variant `ecovt`, the
layout that the configuration names). Every figure in the table below is
that layout's unless the row names another run.

Release 1.0's `make signoff` ended in SIGNOFF OPEN and `--release` in
SIGNOFF FAIL, each with 28 groups passed (the lock check among them) and
electrical open or failed. Setup and hold are met at every corner in both
modes (+1.6 ps and +2.0 ps), and so is port skew (49.0 ps at SS). Open are
data slew (194 pins over 75 ps at SS) and two own checks, clock slew at SS
(54.2 ps) and trunk wire below M6. The misses stand in `signoff/pending`
with their figures, causes and attempts.

The flow on main is no longer the flow of release 1.0. For release 1.1 it
has changed at the causes that runs 039 to 048 found, and it has not yet
built a routed layout that sign-off judged:

- the layer model and both Steiner models are fitted to sign-off's
  extraction (run 040), with the platform's Steiner values kept only in
  timing-driven global placement (run 046); the 40 um repeater wire limit
  of run 040 is derived but not applied, since it stalled the global-route
  stage (run 047);
- the two key pairs of each row stand a 6 um repeater site apart, and the
  nets from one key channel to the other get a repeater in it (run 041;
  specification, section 11.2);
- the repair at global route may size scan flops and repairs slew once more
  after hold repair (run 046);
- the tree stage hangs the SRAM clocks on the pin side of each macro inside
  a 10 ps band and stops outside it, balances `cfg_clk` against `core_clk`
  at SS and FF within 15 ps and stops beyond, and splits trunk nets whose
  pins span over 108 um (runs 043 and 047); an SRAM clock still off after
  the rounds is tried on its six best-ranked ways, each measured (run 048);
- the global-route stage routes the whole block again after its first two
  repairs and incrementally after the last, derates M6 and M7 by 10%
  instead of 25%, and repairs slew before setup in its later repairs
  (run 048);
- the dictionary output stage stands in three columns 4, 11 and 18 um west
  of the partition-buffer macros instead of 2, 5.5 and 9 um (run 048);
- the clock trunks are routed first and fixed, and after detailed routing
  the signal nets that touch a trunk in a marker of the router's own checker
  are routed again (run 042).

The testbench now measures the record latency (run 044), the shift
constraints and the views stop where they were silent (run 045), and
check-floorplan, clock-layers and `make bad-inputs` follow these changes.

Run 048 took this flow from placement through global route in trials R1
to R6. The tree stage ends at -7.7 ps with every SRAM clock in its band,
the domain gap within 15 ps and the utilization at 56.77% without hold
buffers, inside its band. With the dictionary output stage packed into the
10 um column beside the partition-buffer macros (83% of its area in cells
after global route), the global-route stage of R3 to R5 ended 113 to 175
ps short on the `m_dict_data` outputs, whose repeaters zigzagged and whose
wires detoured there, and R3's detailed routing did not converge in that
strip. Main now spreads the stage over three columns (af072f8); with that,
trial R6 ends the global-route stage at +0.2 ps, TNS 0, hold +23.1 and
+9.6 ps, no overflow, utilization inside its band, and its detailed
routing converged to 0 violations in iteration 8 (R3's stood at 152 after
24). Its final stage, on the flow's own extraction, gives setup -8.7 ps,
hold +5.6 ps at SS and +0.1 ps at FF, and a worst clock slew of 54.1 ps;
no ECO stage or sign-off group has run on it yet. Release 1.1 has not been
built: a release run takes about 5.5 hours from a fresh clone, and the
flow's tree, global-route and placement stages changed five times during
run 048 (9bbf57d, 05bf694, 569043f, a235882, af072f8).

## Targets and measured results

Figures are from the release run 036, whose `make signoff` built the layout,
the views and every own check from a fresh clone of f8f0efb and ran the
sign-off command on them, unless the row names another run. Runs 030 and
032 gave the same figures on the same layout (run records 030 and 032).

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | worst +1.6 ps, outputs included (run 025 before the ECO stage: -43.7 ps) | yes | 036 | f8f0efb |
| Setup at SS, end-of-life derate, shift | >= 0 ps | met | yes | 036 | f8f0efb |
| Hold at SS and FF, func and shift | >= 0 ps | met at SS, TT and FF, worst +2.0 ps | yes | 036 | f8f0efb |
| Data slew at SS | <= 75 ps | 194 pins over, worst 129.4 ps at `load_slew87996/A`; 31 pins at TT (worst 102.8 ps), 20 at FF (98.0 ps); no scan output over | no | 036 | f8f0efb |
| Clock slew at TT (sign-off) | <= 50 ps | 41.2 ps, 0 of 12,192 clock pins over | yes | 036 | f8f0efb |
| Clock slew at SS and FF (own check) | <= 50 ps | 54.2 ps on 7 pins at SS, 52.9 ps on 3 at FF | no | 036 | f8f0efb |
| Port registers near the mean arrival | <= 50 ps | 49.0 ps at SS, 38.7 at TT, 33.5 at FF, 0 of 3,097 `core_clk` port registers over | yes | 036 | f8f0efb |
| Clock trunk layers | M6, M7 | 11,756 um on M6 and M7, 2,174 um of pin access, 589 um on M2 to M5 away from pins (159 segments) | no | 036 | f8f0efb |
| Netlist structure (sign-off) | no fighting drivers | structure group passed | yes | 036 | f8f0efb |
| Scan chains (own scan-sim) | 12, every scan flop | 12 chains of 1,015 and 1,016 flops on the final netlist | yes | 036 | f8f0efb |
| Port budgets (sdc check) | DENC specification, section 10 | sdc group passed | yes | 036 | f8f0efb |
| Liberty models against the flat block (own check) | 10 ps, 14 ports, both corners | 28 of 28 rows within 0.4 ps | yes | 036 | f8f0efb |
| SLVT share | <= 35% | 6.4% (5,281 of 82,184 standard cells, 11 RVT) | yes | 036 | f8f0efb |
| Outline | <= 73,058 um2 (the frozen outline) | 73,057 um2 | yes | 036 | f8f0efb |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 036 | f8f0efb |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.42% (final 57.48% with 553 um2 of hold buffers, 56.71% without) | yes | 036 | f8f0efb |
| Pin sides | rows west, lines and dictionary east, rest south | check-outline passed, all seven sections | yes | 036 | f8f0efb |
| Signal layers | M1 to M7, supply M9 | routing group passed, 0 nets above M7 | yes | 036 | f8f0efb |
| IR drop, each rail | <= 2% | VDD 1.85% (13.0 mV), VSS 1.74% (12.2 mV) | yes | 036 | f8f0efb |
| DRC | no class beyond a stock block's | partial: 0 violations on the 149 of 744 windows that the deck ran on; 124,172 markers in 17 rules that stock blocks break too are not judged | partial | 036 | f8f0efb |
| LVS | every pin on its net | partial: the kit has no LVS deck, so metal and vias were traced to the cells' pins (0 shorts, 0 opens) and no device was extracted | partial | 036 | f8f0efb |
| Throughput excess | <= 0 cycles | -2 cycles (12,506 cycles for 11,601 rows and 907 new keys) | yes | 036 | f8f0efb |
| Record latency | 9 cycles without a hold (specification, section 5.1), 13 behind table-write cycles (section 5.2) | 8 cycles for each of the 87,242 rows admitted without a hold and 9 to 13 for the 7,806 rows behind table-write cycles, each judged row at its derived figure, measured at the partition buffer write in the 12 runs of `make bench`; 8,268 rows under contention counted apart and not judged | yes | 044 | 305de0c |
| Coverage, mutants | 90%, 85% / 70% | coverage and mutants groups passed; survivors 7 and 104 (see Mutant survivors) | yes | 036 | f8f0efb |
| Power, typical, workload | stated | 141.8 mW by the command: the instances' 93.8 mW (leakage 2.25 mW, clock 9.79 mW) and the stated macro powers (48.0 mW), an estimate; power by unit passed (specification, section 12) | - | 036 | f8f0efb |

## Closed and open

Closed on the judged layout by the sign-off run of the release run 036:
setup and hold in both modes at every corner, port skew and the rest of the
clocks group, the testbench (12 runs), coverage, gate-level simulation,
equivalence, crossings, size, placement, macros, grid, routing, IR drop,
power, corners, parasitics, constraints (sdc, constrained, exceptions),
netlist structure, mutants, RTL against netlist, goals, the record and the
lock. DRC and LVS passed as the command judges them, which is partial (see
the table). Passed by the own checks on the same layout: lint,
x-propagation, scan simulation, SLVT, outline and pins, utilization, the
model check and power by unit. The own timing report (timing-report) checks that the reports are complete and
extracted; it does not judge slack, which sign-off does.

Not applied in run 036: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt (no rebuilt view is
listed), levels (no hardened block) and faults (no fault run is listed,
so fault coverage is not measured).

Open (`signoff/pending`, each row with its cause and attempts):

- Data slew on 194 pins at SS, worst 129.4 ps. Run 039 classes them: 72
  on nets across the abutted key pairs, 50 on SDFHx1 scan flops and HB4xp67
  hold buffers, 45 that the repair at global route passed on its estimate
  and 27 that it left over the limit. Run 040 finds the flow's layer model
  within 4% of sign-off's extraction in the median, so the 45 are the
  coupling tail that no layer model sees. Runs 041 and 046 put the fixes
  for the other classes into the flow (repeater sites, scan flop sizing, a
  last slew repair), which have not reached a routed layout yet.
- The own checks on clock slew at SS (54.2 ps on 7 pins) and clock wire
  below M6 (589.1 um). Run 038 routed the trunks first (43.5 um below M6,
  clock slew 52.5 ps on one pin) but failed routing and DRC on two
  corner-spacing violations. Run 042 removes those with a check and reroute
  after detailed routing (sign-off's routing and drc groups passed on run
  038's route) and traces the 43.5 um to two runs from pins under power
  straps and to track steps on M6-only guides, which remain. Run 043 adds a
  trunk-segment rule to the tree stage for clock slew.

Known weaknesses, none of which fails a check today:

- The tree stage stops on a macro outside its band and on a domain gap over
  15 ps. Trial C2 stopped on one partition buffer 11.0 ps early (run record
  047) and trial R1 at aeec6b3 on another 12.2 ps early; since 9bbf57d the
  stage aims its late rounds at the mean as it then stands and tries the six
  best-ranked ways of a macro still off, each measured, and R1 then passed
  with all 16 within -3.3 to +7.3 ps (run record 048). A macro that no
  measured way brings inside the band still ends the run. The domain bound
  is 15 ps and not 10, because the balance chain cannot bring both corners
  nearer than about 10 ps.
- The stage report's SRAM arrival column is derated (OpenSTA's
  `arrival_max_rise`, 1.09 times the underated figure on R1), while its
  register mean and the tree stage's table are not, so the report shows
  the SRAM clocks at the mean where they stand 33 to 40 ps before it (run
  record 048). The report was not changed.
- Timing-driven global placement keeps the platform's Steiner values,
  because with the fitted ones it drew dictionary output logic 165 um from
  its registers (run record 046); why the placer reacts this way was not
  traced.
- The detailed router's pass count misses corner-spacing markers between
  its own wires and FIXED trunk wires, which its checker sees. The check and
  reroute after detailed routing (run record 042) adds about 42 minutes.
- The clock-driver stage reads the flow's own extraction, not sign-off's,
  and does not test the same kind of check under a swapped driver; sign-off
  judges both.
- Every own check was seen to fail on a bad input: model-check, scan-sim,
  power-units, check-clock-slew, clock-layers, signoff-run and the timing
  and clock-slew verdicts in run records 015, 023 and 033, and lint, xcheck,
  check-slvt, check-outline, check-utilization and feed-points in `make
  bad-inputs` (run record 037), and the record latency of `make bench`
  (run record 044), the shift constraints and the views' arc kinds (run
  record 045) there too. `make bad-inputs` ran in full once, all 22 rows
  as expected, on main's placement with release 1.0's tree stage, views
  and judged layout (run record 048). It is not part of CI, since it needs
  a tree stage, the views and a routed layout.
- The line hold-back check of the bench (specification, section 6.4; run
  record 049) judges only lines freed while no other freed line waits and
  both outputs are ready, with a tolerance of 8 cycles (13 without the
  write probe), so it has little power in dense or stalled traffic. It is
  armed in `short_pages` and `dict_bucket_full` only. The line order of its
  directed page at the page end (partition 1 before 8) follows the
  hold-back rule, which the interface leaves free.
- The scan section of the floorplan check traces the chains through scan
  flops, lockup latches, buffers and inverters. It does not check inverter
  parity along a chain, the lockup latch's clock, or that only one chain
  crosses between the clocks. The scan simulation of `make signoff` shifts
  through every chain of the final netlist.
- The timing report's macro split takes its rest class from every
  non-macro register clock pin and input port, and checks its startpoints
  only through the overall worst slack.
- The record latency is measured only by the probe top of `make bench`
  (run record 044). The sign-off bench may not reach inside the block, so
  sign-off, gate-level simulation and the mutants run the bench without it.

The causes, the attempts and the next steps are in run records 013 to 048.

### Mutant survivors

The mutants group passes with two survivors of its draw, both undecided by
the command's proof. The table gives the reason no test catches them.

| Mutant | Change | Why no run fails |
|---|---|---|
| 7 | window entry 3's term of `entries_way_valid[0]` stuck at 0 | An entry reaches position 3 only after three more inserts, five or more rows after its own. Its table write has then landed before the resolving row's tag read, so the tag word already marks the way. `dict_bucket_full` now sends the second key of a bucket five rows behind the first (patterns `hhhh` and `nnnh`), which puts the first in entry 3. A probe build of the bench (a monitor on `window.entry_bucket_equal` and the resolving tag word, not committed) counted the entry-3 term set 9 times over the 12 runs, each time with the way already in the table word. |
| 104 | `list[1].level[2]` stuck at 1 in `was_two` | The mutant also reads counts 0 and 1 as two. Then a third slot and page are written that no logic reads below a count of three, and `second_match` is read only with `count_two`. A count of three is reached only by an append at two, which writes the third slot again. |


## Test command

    make ci

`make signoff` rebuilds the block from a clean tree to GDS, the ECO stage
and the clock-driver stage included, runs the sign-off command in full,
builds the hand-off views (`make views`) and runs the own checks. It fails
unless the command's verdict is SIGNOFF PASS and every own check passes.
In the release run 036 the flow to the clock-driver stage took 14,213 s at
4 threads (8 in detailed routing), the sign-off command 2,963 s at six
jobs, and the whole target 17,245 s. Once the flow and the own extraction
are done, the command, the views with their model check, and the own checks run side by side, and
each view in a session of its own; power by unit comes last, as it reads
the command's table and the views' netlist. In runs 032 and 036 its step
`make feed-points` wrote `signoff/denc.feed.toml` from the layout's straps
and left the committed file unchanged. Since run 037 the step fails when the
committed file differs from the straps, and `make feed-points-update`
writes it.

`make ci` passed on clean clones of 1dae52f (24 min 21 s) and 78d3acc
(27 min 17 s, sharing the machine with two flows), each with an empty HOME
(layout exit 0, sign-off exit 0), and CI passed on 84d0e86 in 1,938 s.
`.ci/run` passed on clean clones with `env -i` and an empty HOME, of
73f2aef in 22 min 30 s, of fb3b505 in 1,402 s, of c1d3328 in 1,366 s and
of 01aa4f3 in 1,242 s, of 44c953c in 1,322 s (the flow with the changes of runs 040 to 046, whose `ci-signoff` now runs `make bench` first), of 3f84e13 in 1,369 s, of 2365249 in 887 s (the wire limit left empty), of 9bbf57d in 846 s and of 569043f in 974 s.

## Tools

The machine's `signoff` command (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and GNU make.

## Release 1.0

Release 1.0 hands over the RTL, its testbench, the constraints of both
modes, the flow with its floorplan, clock, power, repair and ECO scripts,
and the views that `make views` builds from the judged layout. The release
run is `make signoff` from a fresh clone with build/ empty, and `signoff
run signoff/denc.toml --release`, which fails while anything is pending.

It was made as run 036 (run record 036) at commit f8f0efb. `make signoff`
started at 01:41 UTC from a fresh clone with build/ empty, and nothing was
pulled into it while it ran. The `--release` run was started beside it, on
the same build, once its sign-off run had begun. The flow rebuilt run 030's
layout, with every stage figure, sign-off figure and own check the same.
The sign-off run inside `make signoff` ended in SIGNOFF OPEN with 28 groups
passed and electrical open, and the release run in SIGNOFF FAIL with the
same 28 passed and electrical failed. `make signoff` ended in exit 2, since
the verdict is not SIGNOFF PASS and check-clock-slew and clock-layers fail;
every other own check, the views, the model check and power by unit passed.
Release 1.0 is therefore handed over not signed off, with data slew, clock
slew at SS and the clock trunk layers open.

The commits after f8f0efb change only checks and documents: the own checks
that run record 037 tightened (x-propagation outputs, feed points, pin
layers) and the testbench's one-row page latency bound, now 13 cycles. They
passed on a placed database and in CI, and the release run did not run
them.
