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

The layout picture is the flow's final picture of the release run's
judged variant (run 032, the layout of run 030), scaled to 700 pixels wide
with ImageMagick (`convert -resize 700x -colors 256`). Runs 028 to 032 change
only the threshold-voltage flavour of cells on run 025's routed database,
whose picture is `runs/025_final.png`.

Release 1.0 is **not signed off**. The judged layout is run 030's: run 025's
routed database (the flow of 34eab1f from a clean tree) after the ECO stage
of ae6b177 and the clock-driver stage of abd0d7f, which swap cells between
their LVT, SLVT and RVT flavours in place and route nothing (`make eco`,
`make eco-vt`, variant `ecovt`, the layout that the configuration names).
Run 030's whole sign-off run with `--record` ended in SIGNOFF OPEN with 26
groups passed and electrical open, and the release run (run 032) rebuilt
the same layout from a fresh clone and ended in SIGNOFF FAIL on electrical
alone, with 27 groups passed. Port skew is met at every corner (49.0 ps
at SS, was 59.2 in run 029), and so are setup (+1.6 ps) and hold (+2.0 ps) at every
corner in both modes. Open are data slew (194 pins over 75 ps at SS) and the
own checks on clock slew at SS (54.2 ps) and trunk wire below M6. The misses
stand in `signoff/pending` with their figures, beside the own checks that
miss.

The ECO stage of 34eab1f inserted buffers and routed all nets again; on run
025's layout it made setup, hold, slew and clock slew worse (run 026), so it
was replaced by the in-place stage of run 028.

## Targets and measured results

Figures are from run 030 (the configuration's layout `ecovt`: run 025's
routed database after the ECO stage of ae6b177 and the clock-driver stage of
abd0d7f, whole sign-off run with `--record`, and the own checks) unless the
row names another run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | met on all 27,649 endpoints, outputs included, worst +1.6 ps (run 025 before the ECO stage: -43.7 ps) | yes | 030 |
| Setup at SS, end-of-life derate, shift | >= 0 ps | met | yes | 030 |
| Hold at SS and FF, func and shift | >= 0 ps | met at SS, TT and FF, worst +2.0 ps (run 029: +0.08 ps; run 028: -0.4 ps at SS, -3.3 ps at FF) | yes | 030 |
| Data slew at SS | <= 75 ps | 194 pins over, worst 129.4 ps at `load_slew87996/A`; 31 pins at TT, 20 at FF; no scan output over (run 025: 535 pins, worst 149.7 ps) | no | 030 |
| Clock slew at TT (sign-off) | <= 50 ps | 41.2 ps (the clocks group's clock slew items passed) | yes | 030 |
| Clock slew at SS (own check) | <= 50 ps | 54.2 ps on 7 pins, 52.9 ps at FF on 3 | no | 030 |
| Port registers near the mean arrival | <= 50 ps | 49.0 ps at SS, 38.7 at TT, 33.5 at FF, 0 of 3,097 `core_clk` port registers over; worst `window.entry[6].slice[3].stored[28]` at 518.0 ps against the mean of 469.0 ps (run 029: 59.2 ps on 350 registers) | yes | 030 |
| Clock trunk layers | M6, M7 | 11,756 um on M6 and M7, 2,174 um pin access, 589 um on M2 to M5 away from pins (159 segments; the ECO stages route nothing) | no | 030 |
| Netlist structure (sign-off) | no fighting drivers | one driver on every net (structure group passed) | yes | 030 |
| Scan chains (own scan-sim) | 12, every scan flop | passed on the final netlist: 12 chains of 1,015 and 1,016 flops | yes | 030 |
| Port budgets (sdc check) | DENC specification, section 10 | as specified (sdc group passed) | yes | 030 |
| Liberty models against the flat block (own check) | 10 ps, 14 ports, both corners | 28 of 28 rows within 0.4 ps (model-check passed on run 030's views) | yes | 030 |
| SLVT share | <= 35% | 6.4% (5,281 of 82,184 standard cells, 11 RVT), check-slvt passed | yes | 030 |
| Outline | <= 76,246 um2 | 73,057 um2 | yes | 030 |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 030 |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.42% (final 57.48% with 553 um2 of hold buffers, 56.71% without) | yes | 025 |
| Pin sides | rows west, lines and dictionary east, rest south | as specified (check-outline passed) | yes | 030 |
| Signal layers | M1 to M7, supply M9 | routing check passed | yes | 030 |
| IR drop, each rail | <= 2% | VDD 1.85%, VSS 1.74% | yes | 030 |
| DRC | no class beyond a stock block's | passed (the deck on 149 of 744 windows; 124,172 markers in 17 rules that stock blocks break too, not judged by the command) | yes | 030 |
| LVS | every pin on its net | passed (metal traced to cell pins, no deck) | yes | 030 |
| Throughput excess | <= 0 cycles | bench group passed (16 of 16 items) | yes | 030 |
| Coverage, mutants | 90%, 85% / 70% | coverage and mutants groups passed; survivors 7 and 104 (see Mutant survivors) | yes | 030 |
| Power, typical, workload | stated | 141.8 mW by the command, which adds the stated macro powers (48.0 mW) to the 93.8 mW of all instances, macros by their Liberty views (estimate; run 029: 141.8 mW); leakage 2.3 mW (run 029). Power by unit passed (specification, section 12) | - | 030 |

## Closed and open

Closed on run 030's layout, by its whole sign-off run: setup and hold in
both modes at every corner, port skew and the rest of the clocks group,
testbench (12 runs), coverage, gate-level simulation, equivalence,
crossings, size, placement, macros, grid, routing, LVS, DRC, IR drop,
power, corners, parasitics, constraints (sdc, constrained, exceptions),
netlist structure, mutants, RTL against netlist and goals; the record is
renewed from it. Closed by the own checks on the same layout: lint,
x-propagation, scan simulation, SLVT, outline, utilization, timing-report,
model and power-by-unit, with the views built from run 030's layout.

Open (`signoff/pending`, each row with its cause and attempts):

- Data slew on 194 pins at SS, worst 129.4 ps: long nets that the flow
  repairs at global route on estimates. The ECO stage no longer inserts
  buffers (run 026).
- The own checks on clock slew at SS (54.2 ps on 7 pins) and clock wire
  below M6.

The causes, the attempts and the next steps are in run records 013 to 032.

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
builds the hand-off views (`make views`) and runs the own checks. In run
025, on 4 threads (8 in detailed routing), the flow's stages to the final
report took about 4 h with a second flow sharing the machine for the first
2 h 40 min (detailed routing alone 5,721 s). In runs 028 and 029 the ECO
stage took 18 min and the clock-driver stage 19 min, each with its final
report and GDS, and run 029's sign-off run 2,359 s at ten jobs. Its
step `make feed-points` writes `signoff/denc.feed.toml` from the layout's
straps; it was not run on runs 025 to 029, whose sign-off runs read the
committed file (the floorplan and grid scripts are unchanged since run 023,
where it wrote the file unchanged, and the ECO stages move no cell).
Once the flow and the own extraction are done, `make signoff` runs the
sign-off command, the views with their model check, and the own checks side
by side, and each view in a session of its own (run 029 spent about 30 min
on each timing model, one after the other); power by unit comes last, as it
reads the command's table and the views' netlist.

`make ci` passed on clean clones of 1dae52f (24 min 21 s) and 78d3acc
(27 min 17 s, sharing the machine with two flows), each with an empty HOME
(layout exit 0, sign-off exit 0). The commits after 78d3acc change
documents and one comment of the clock-driver stage only.

## Tools

The machine's `signoff` command (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and GNU make.

## Release 1.0

Release 1.0 hands over the RTL, its testbench, the constraints of both
modes, the flow with its floorplan, clock, power, repair and ECO scripts,
and the views that `make views` builds from the judged layout. The release
run is `make signoff` from a fresh clone followed by `signoff run
signoff/denc.toml --release`, which fails while anything is pending. It was
last made on run 018's layout (SIGNOFF FAIL with 26 checks passed, the
renewed record among them, and slack, clocks and electrical failed, run
record 018). It was made again as run 032: `make signoff` from a fresh
clone of bb2c9fe with build/ empty, pulled to 6e891c2 during its routing
(the commits between change the clock-driver stage, the Vt list of the
steps that read its layout, the pending list, the record and documents,
none of which an earlier stage reads), and `signoff run signoff/denc.toml
--release` on the same build. The flow rebuilt run 030's layout (the final
netlist and DEF byte for byte) in 18,202 s. The sign-off run inside `make
signoff` ended in SIGNOFF OPEN with 27 groups passed and electrical open,
the release run in SIGNOFF FAIL with the same 27 passed and electrical
failed, and `make signoff` in exit 2, since check-clock-slew and
clock-layers fail. Every other own check, the views, the model check and
power by unit passed. Release 1.0 is therefore handed over not signed off,
with data slew, clock slew at SS and the clock trunk layers open.
