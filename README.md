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

![DENC routed layout, run 023](runs/023_final.png)

Release 1.0 is **not signed off**. The judged layout is run 023's, built
stage by stage from a clone of d947d77 that was brought to 87bcca8 before its
ECO stage, with the ECO stage and the SLVT clock-driver swap (variant
`ecovt`). `make signoff` at 87bcca8 runs the same flow. The whole sign-off
run on it, with `--record` (it renewed `runs/signoff.csv`), ended in SIGNOFF
FAIL with 23 checks passed: slack and electrical are open, structure failed
(a defect of the second scan stitching in the written netlist, new in this
run), and clocks failed only because its pending row had nothing left under
it (port skew and clock slew at TT now pass; the row was removed). The
misses stand in `signoff/pending` with their figures, beside the own checks
that miss.

**HEAD's flow differs from run 023's in one place**: the scan outputs are let
go before the second stitching's sweep (5149700), which removes
the structure failure and the scan-simulation failure at their cause. It was
checked on a placement from a fresh clone (scan simulation of the placed
netlist passed, one driver per scan output), not in a full pass, so a fresh
`make signoff` at HEAD builds a layout that differs from the judged one in
those 24 swept buffers and whatever the placer does differently after them.

## Targets and measured results

Figures are from run 023 (judged variant `ecovt`, sign-off run with
`--record` from the clone at 87bcca8) unless the row names another run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | -58.7 ps inside (23 endpoints, `row_index`), -31.2 ps on 5 `m_dict_data` outputs (run 018: -56.8 ps on 139) | no | 023 |
| Setup at SS, end-of-life derate, shift | >= 0 ps | met (the sign-off slack check passes shift) | yes | 023 |
| Hold at SS and FF, func and shift | >= 0 ps | +2.2 ps worst (run 018: -1.1 ps at FF) | yes | 023 |
| Data slew at SS | <= 75 ps | 324 pins over, worst 476.7 ps at `scan_out[5]` (7 scan outputs), 380.8 ps inside; 80 pins at TT, 51 at FF | no | 023 |
| Clock slew at TT (sign-off) | <= 50 ps | met | yes | 023 |
| Clock slew at SS (own check) | <= 50 ps | 61.8 ps on 7 pins, 58.0 ps at FF on 6 | no | 023 |
| Port registers near the mean arrival | <= 50 ps | met, the sign-off clocks check (run 018: 54.6 ps on 2 registers) | yes | 023 |
| Clock trunk layers | M6, M7 | 11,926 um on M6 and M7, 2,349 um pin access, 760 um on M2 to M5 away from pins (203 segments) | no | 023 |
| Netlist structure (sign-off) | no fighting drivers | 12 scan outputs with two drivers in the written netlist | no | 023 |
| Scan chains (own scan-sim) | 12, every scan flop | failed on run 023's netlist (14,814 errors, same cause); passed on a placed netlist with the fix | no | 023 |
| Port budgets (sdc check) | DENC specification, section 10 | as specified | yes | 023 |
| Liberty models against the flat block (own check) | 10 ps, 14 ports, both corners | 28 of 28 rows within 0.8 ps (model-check passed) | yes | 023 |
| SLVT share | <= 35% | 6.0% (4,959 of 82,677 standard cells), check-slvt passed | yes | 023 |
| Outline | <= 76,246 um2 | 73,057 um2 | yes | 023 |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 023 |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.43% (final 57.56% with 573 um2 of hold buffers, 56.77% without) | yes | 023 |
| Pin sides | rows west, lines and dictionary east, rest south | as specified | yes | 023 |
| Signal layers | M1 to M7, supply M9 | routing check passed | yes | 023 |
| IR drop, each rail | <= 2% | VDD 1.86%, VSS 1.90% | yes | 023 |
| DRC | no class beyond a stock block's | passed | yes | 023 |
| LVS | every pin on its net | passed (metal traced to cell pins, no deck) | yes | 023 |
| Throughput excess | <= 0 cycles | -2 (12,506 cycles for 11,601 rows and 907 new keys) | yes | 023 |
| Coverage, mutants | 90%, 85% / 70% | passed; mutant survivors 7 and 104 as before | yes | 023 |
| Power, typical, workload | stated | 142.0 mW by the command, which adds the stated macro powers to the macros' Liberty power (estimate); power by unit failed on run 023's netlist (own power-units, see pending) | - | 023 |

## Closed and open

Closed: RTL, testbench (12 runs), coverage, mutants, gate-level simulation,
equivalence, RTL against netlist, crossings, size, placement, macros, grid,
routing, DRC, LVS, IR drop, power, corners, parasitics, clocks (port skew and
clock slew at TT, closed in run 023), hold at both corners (run 023),
constraints (sdc, constrained, exceptions), goals, early sign-off and CI.

Open (`signoff/pending`, each row with its cause and attempts):

- Setup inside, -58.7 ps on 23 `row_index` endpoints: the ECO's hold repair
  put a new HB4xp67 at the output of `row_index[11]`, ahead of the fork
  between its short path to `tag_compare_index` and the incrementer. Next:
  hold delay at the hold endpoint's pin, not at the shared driver.
- Setup on 5 `m_dict_data` outputs, -31.2 ps. Moving the output stage's
  control registers beside it (d947d77) took `m_dict_ready` off the list and
  the outputs from 139 to 5 endpoints.
- Data slew on 324 pins at SS: 7 scan outputs whose pins the second scan
  stitching leaves far from the chain ends, and pins of the ECO's new
  buffers and rerouted nets, which the ECO times without parasitics.
- Structure, the own scan simulation and the own power-by-unit check: the
  second stitching's leftover port buffers give every scan output two
  drivers in the written netlist, and the `assign` statements that this
  writes stop the power-by-unit netlist reader. The fix is at HEAD and
  checked on a placement only (no `assign` is left in the placed netlist).
- The own checks on clock slew at SS (61.8 ps) and clock wire below M6.

The key banks' input split of run 022 was dropped (d947d77): it added 13 to
20% of wire and made the global router detour, which is what cost run 022
its `key_compare_key` paths. The causes, the attempts and the next steps are
in run records 013 to 023.

## Test command

    make ci

`make signoff` rebuilds the block from a clean tree to GDS, the ECO stage
and the SLVT swap included, runs the sign-off command in full, builds the
hand-off views (`make views`) and runs the own checks. In run 023, on 4
threads (8 in detailed routing and the ECO), the flow's stages took about
2 h 20 min, the sign-off run 1,139 s and the views 1,623 s. Its step
`make feed-points` writes `signoff/denc.feed.toml` from the layout's straps,
and in run 023 it wrote the committed file unchanged.

`make ci` passed on a clean clone of 19835c8 with an empty HOME in about
16 minutes (layout exit 0, sign-off exit 0; mutant survivors 7 and 104 as
before).

## Tools

The machine's `signoff` command (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and GNU make.

## Release 1.0

Release 1.0 hands over the RTL, its testbench, the constraints of both
modes, the flow with its floorplan, clock, power, repair and ECO scripts,
and the views that `make views` builds from the judged layout. The release
run is `make signoff` from a fresh clone (run 018) followed by
`signoff run signoff/denc.toml --release`, which fails while anything is
pending. On the run 018 layout it ended in SIGNOFF FAIL
with 26 checks passed (the renewed record among them) and slack, clocks and
electrical failed, the three open groups of `signoff/pending` (run record
018).
