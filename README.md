# DENC: dictionary-encoding partitioner

DENC takes one 64-byte row per 1.0 GHz cycle, gives each distinct key a dense
11-bit code, and writes a 32-byte record for every row into one of 16
partitions, which leave as 64-byte lines. New keys leave on a dictionary
stream, and the registers sit on AXI4-Lite at 500 MHz. It is one flat block,
`denc`, on ASAP7 with 16 kit SRAM macros, 308.18 x 237.06 um. The RTL was
frozen at commit 2780467 (run record 010) and changed three times after
that: twice for the dictionary outputs of design-review item C13, the
output registers (commits e119414 and 804bb10, run record 016) and the read
pointer held in eight copies (commit 47f0556, run record 019), and once for
the repacker's line hold-back of the DENC specification, section 6.4
(commit 8e1291f, run record 049).

![DENC routed layout, run 049](runs/049_final.png)

The layout picture is the flow's final picture (`ecovt/6_final.png`) of
run 049's layout of record, scaled to 700 pixels wide with ImageMagick
(`convert -resize 700x -colors 256`). Release 1.0's layout (runs 030, 032
and 036) is `runs/032_final.png`. Runs 031, 033 to 035, 038 and 041 to 048
are trials and are not part of a judged layout.

## Status

The layout of record is run 049's layout B (run record 049, section 6):
the flow of 955c528, the flow of this commit, from placement to the
clock-driver stage, judged by the sign-off command, the views and the own
checks at 589d8b9 (which changes documents only). It is **not signed off**.
The sign-off command ended in SIGNOFF OPEN with electrical open (28
groups passed in the fresh-clone run of 562cb98 below, 27 in the
`--record` run, which writes the record instead of comparing it): 4 pins
over the 75 ps data slew at SS (worst 81.4 ps at `place60409/A`), none at
TT or FF. Of the own checks only clock-layers
fails, with 110.8 um of trunk wire on M2 to M5 away from pins. Setup and
hold are met at every corner in both modes (+0.5 ps and +1.3 ps), port
skew is 44.6 ps at SS, and clock slew is 48.3 ps at SS and 46.1 ps at FF.
Slacks of paths that start or end at an SRAM macro are estimates
(specification, section 9.1) and are given apart in the table. The misses
stand in `signoff/pending` with their figures, causes and attempts.

Layout B was first assembled from a fresh clone's placement, a worktree
with 955c528's tree stage and a fresh clone of 589d8b9 for its sign-off
steps. `make signoff` from a fresh clone of 562cb98, with build/ empty,
then rebuilt it in 11,900 s: every one of the sign-off command's 99
figures equal to the first build's (the RTL simulation time aside), the
same four slew pins, the same own-check figures, and SIGNOFF OPEN with 28
groups passed (the record now among them) and electrical open; the target
ended in exit 2, since the verdict is not SIGNOFF PASS and clock-layers
fails (run record 049, section 6). Run 049's layout A, one `make signoff`
from a fresh clone of 962e109, failed port skew (91.5 ps at SS on the
`ingest.spare` registers), which 955c528's tree stage mends.

Release 1.0 (run 036, f8f0efb) is still the last release, handed over not
signed off with 194 slew pins, clock slew of 54.2 ps at SS and 589.1 um of
trunk below M6. Release 1.1 has not been built: its release run is `make
signoff` from a fresh clone of one commit and `signoff run
signoff/denc.toml --release` (run 049's `make signoff` took 11,900 s).
The electrical miss would fail the command's verdict, and the clock-layers
miss would fail `make signoff` as well.

Since release 1.0 the flow has changed at the causes that runs 039 to 049
found:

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
  a clock gate whose registers stand over 50 ps late after the gate moves
  is tried on six taps within 120 um, each measured (run 049);
- the global-route stage routes the whole block again after its first two
  repairs and incrementally after the last, derates M6 and M7 by 10%
  instead of 25%, and repairs slew before setup in its later repairs
  (run 048);
- the dictionary output stage stands in three columns 4, 11 and 18 um west
  of the partition-buffer macros (run 048);
- the clock trunks are routed first and fixed, and after detailed routing
  the signal nets that touch a trunk in a marker of the router's own checker
  are routed again (run 042);
- scan stitching pairs each chain with the scan ports nearest its ends, and
  the flow's constraints give the scan ports func mode's 100 ps (run 049).

The testbench measures the record latency (run 044) and checks the line
hold-back (run 049); the shift constraints and the views stop where they
were silent (run 045); the floorplan check that CI runs on the placed
design traces the 12 scan chains (run 049); the timing report gives the
paths at the macros apart, marked as estimates (run 049).

Layout B is a new run of the flow from placement, not an ECO: no ECO
script, patch or metal change was made for run 049's changes, so none
stands outside the build. The ECO stage and the clock-driver stage that
layout B ran are the flow's own (`make eco`, `make eco-vt`).

## Targets and measured results

Figures are from run 049's layout B (run record 049, section 6): the
sign-off command's report of its `--record` run and the own checks'
reports, at 589d8b9 on the layout that the flow of 955c528 built, unless
the row names another run. Rows marked estimate rest on the SRAM macros'
single typical timing view.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | worst +0.5 ps (`s_row_tdata[113]` to `ingest.head[113]`), outputs included; paths from a macro +87.7 ps and into a macro +82.7 ps, estimates | yes | 049 | 955c528 |
| Setup at SS, end-of-life derate, shift | >= 0 ps | worst 4,468 ps | yes | 049 | 955c528 |
| Hold at SS and FF, func and shift | >= 0 ps | met at SS, TT and FF, worst +1.3 ps at FF (`scan_in[9]`); paths into a macro +8.6 ps at FF and +65.7 ps at SS, from a macro +146.1 and +112.2 ps, estimates | yes | 049 | 955c528 |
| Data slew at SS | <= 75 ps | 4 pins over, worst 81.4 ps at `place60409/A`; none at TT (worst 66.8 ps) or FF (66.7 ps) | no | 049 | 955c528 |
| Clock slew at TT (sign-off) | <= 50 ps | 36.6 ps, 0 of 12,224 clock pins over | yes | 049 | 955c528 |
| Clock slew at SS and FF (own check) | <= 50 ps | 48.3 ps at SS, 46.1 ps at FF, 0 pins over | yes | 049 | 955c528 |
| Port registers near the mean arrival | <= 50 ps | 44.6 ps at SS, 34.2 at TT, 28.4 at FF, 0 of 3,099 `core_clk` port registers over | yes | 049 | 955c528 |
| Clock trunk layers | M6, M7 | 13,737 um of trunk on M6 and M7, 1,520 um of pin access, 110.8 um on M2 to M5 away from pins (48 segments) | no | 049 | 955c528 |
| Netlist structure (sign-off) | no fighting drivers | structure group passed | yes | 049 | 955c528 |
| Scan chains (own scan-sim, CI trace) | 12, every scan flop | 12 chains of 1,018 and 1,019 flops on the final netlist; the floorplan check's scan trace, which CI runs on the placed design, finds the same on the final layout, 12,219 of 12,223 flops (4 reset synchronizer stages out) | yes | 049 | 955c528 |
| Port budgets (sdc check) | DENC specification, section 10 | sdc group passed | yes | 049 | 955c528 |
| Liberty models against the flat block (own check) | 10 ps, 14 ports, both corners | 28 of 28 rows within 0.7 ps | yes | 049 | 955c528 |
| SLVT share | <= 35% | 6.3% (5,302 of 84,005 standard cells, 2 RVT) | yes | 049 | 955c528 |
| Outline | <= 73,058 um2 (the frozen outline) | 73,057 um2 | yes | 049 | 955c528 |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 049 | 955c528 |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.87% (57.69% with 594 um2 of hold buffers; final 56.92% without, 57.81% with 638 um2) | yes | 049 | 955c528 |
| Pin sides | rows west, lines and dictionary east, rest south | check-outline passed, all sections | yes | 049 | 955c528 |
| Signal layers | M1 to M7, supply M9 | routing group passed, 0 nets above M7 | yes | 049 | 955c528 |
| IR drop, each rail | <= 2% | VDD 1.89% (13.2 mV), VSS 1.55% (10.9 mV) | yes | 049 | 955c528 |
| DRC | no class beyond a stock block's | partial: 0 violations on the 149 of 744 windows that the deck ran on; 120,307 markers in 16 rules that stock blocks break too are not judged | partial | 049 | 955c528 |
| LVS | every pin on its net | partial: the kit has no LVS deck, so metal and vias were traced to the cells' pins (0 shorts, 0 opens of 86,936 nets) and no device was extracted | partial | 049 | 955c528 |
| Throughput excess | <= 0 cycles | -2 cycles (12,506 cycles for 11,601 rows and 907 new keys) | yes | 049 | 955c528 |
| Record latency | 9 cycles without a hold (specification, section 5.1), 13 behind table-write cycles (section 5.2) | 8 cycles for each of the 87,265 rows admitted without a hold and 9 to 13 for the 7,819 rows behind table-write cycles, each judged row at its derived figure, measured at the partition buffer write in the 12 runs of `make bench`; 8,227 rows under contention counted apart and not judged | yes | 049 (`make bench`, 31 s) | 1e2d944 |
| Coverage, mutants | 90%, 85% / 70% | lines 731 of 731, branches 307 of 307; mutants 29 of 30 and 19 of 20 caught, survivors 7 and 104 (see Mutant survivors) | yes | 049 | 955c528 |
| Power, typical, workload | stated | 141.9 mW by the command, with the stated macro powers (48.0 mW), an estimate; power by unit passed (specification, section 12) | - | 049 | 955c528 |

## Closed and open

Closed on layout B by its sign-off run: setup and hold in both modes at
every corner, port skew and the rest of the clocks group, the testbench (12
runs), coverage, gate-level simulation, equivalence, crossings, size,
placement, macros, grid, routing, IR drop, power, corners, parasitics,
constraints (sdc, constrained, exceptions), netlist structure, mutants, RTL
against netlist, goals and the lock. DRC and LVS passed as the command
judges them, which is partial (see the table). The record was written by
the `--record` run (`runs/signoff.csv`) and passed in the fresh-clone run
of 562cb98. Passed by the own checks on the
same layout: lint, x-propagation, scan simulation, SLVT, outline and pins
(with the scan trace), utilization, clock slew at SS and FF, the timing
report, the model check, feed points, extraction and power by unit. The
own timing report checks that the reports are complete and extracted and
splits the macro paths; it does not judge slack, which sign-off does.

Not applied: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), rebuilt (no rebuilt view is listed), levels (no
hardened block) and faults (no fault run is listed, so fault coverage is
not measured).

Open (`signoff/pending`, each row with its cause and attempts):

- Data slew on 4 pins at SS, worst 81.4 ps (release 1.0: 194, worst
  129.4 ps). They lie on three nets, each driven by an SLVT OR gate of
  size 1 or 2 over 18 to 38 um, which the repair at global route passed on
  its estimate; the ECO stage swaps flavours only.
- The own check on clock wire below M6: 110.8 um (release 1.0: 589.1 um),
  from pins under power straps and steps between M6 tracks that the
  trunk-first route leaves (run 042).
- Release 1.1, the release run from one fresh clone, has not been built.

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
  and judged layout (run record 048). The two scan rows that run 049
  added (a chain cut, a flop bypassed) ran on fe28cc6's placement only
  (run record 049, section 4), and the full target was not run on run
  049's layout. It is not part of CI, since it needs a tree stage, the
  views and a routed layout.
- Hold at FF is met by +1.3 ps, on the input path from `scan_in[9]` to
  `ingest.spare[128]`; the worst hold paths of the block start at input
  ports. Timing of this block inside a flat top may read hold a few ps
  worse than the block's own timing, and no margin is kept for that.
- The tree stage's rescue of a late clock gate (run record 049, section 3)
  chooses among six measured taps on the placement at hand. On run 049's
  placement it brought the `ingest.spare` gate from +85.5 to +0.4 ps; on
  another placement a gate may find no tap that serves, which the stage
  reports (FLW-0743) but does not stop on, and the clocks group of
  sign-off then judges port skew. The `core_clk` register arrivals spread
  over 75.9 ps at the tree stage.
- The tree stage balances `cfg_clk` against `core_clk` within 15 ps on its
  own estimate (+9.3 ps at SS, -12.9 ps at FF on layout B), but after
  routing sign-off's mean arrivals put `cfg_clk` 34.6 ps after `core_clk`
  at SS and 13.3 ps after it at FF. The crossings between the clocks are
  timed and met; the cause of the shift at SS was not traced.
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

The causes, the attempts and the next steps are in run records 013 to 049.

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
In run 049 the whole target took 12,126 s (layout A, a fresh clone of
962e109) and 11,900 s (layout B, a fresh clone of 562cb98) at 4 threads
(8 in detailed routing); in the release run 036 the
flow to the clock-driver stage took 14,213 s, the sign-off command 2,963 s
at six jobs, and the whole target 17,245 s. Once the flow and the own extraction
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
of 01aa4f3 in 1,242 s, of 44c953c in 1,322 s (the flow with the changes of runs 040 to 046, whose `ci-signoff` now runs `make bench` first), of 3f84e13 in 1,369 s, of 2365249 in 887 s (the wire limit left empty), of 9bbf57d in 846 s, of 569043f in 974 s, of fe28cc6 in 958 s and of 962e109 in 1,034 s, and CI passed on the landing of 589d8b9 in 766 s, on 562cb98 in 937 s and on 1d851a9 in 955 s.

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

The commits after f8f0efb change the RTL (8e1291f, the repacker's line
hold-back), the testbench, the flow and the checks, so release 1.0's
figures are not those of main's layout; main's layout and its figures are
in Status and in the table above.
