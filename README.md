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

![DENC routed layout, run 018](runs/018_final.png)

Release 1.0 is **not signed off**. The judged layout is run 018's, built by
`make signoff` in a fresh clone of 8183be5 with the ECO stage and the SLVT
clock-driver swap (variant `ecovt`). The whole sign-off run on it that
renewed `runs/signoff.csv` passes 25 checks and leaves slack, clocks and
electrical open. Those misses stand in
`signoff/pending` with their figures, beside the own checks that miss.

**The flow at HEAD is not the one that built the judged layout.** Runs 019 to
022 changed the RTL (copied read pointer), placement (the dictionary output
stage beside its pins, the key banks' shared inputs split by channel, the
scan chains stitched again after those moves), the ECO stage (driver sizing
on the extraction, port registers found from the ports, hold margin 10 ps)
and the views (Liberty models with the derates). Run 022, the first full pass
of that flow, is recorded in run record 022 with its stage figures. It
routed without violations and was stopped in its ECO stage, so it has not
been signed off, and it was worse than run 018: at global route -143.8 ps
(`m_dict_ready` to `dict_output.count[1]`), at the end of the flow -167.5 ps
(TNS -4002.9 ps, `key_compare_key` to `window.early_code`) against run 018's
-48.5 ps. `make signoff` at
HEAD builds run 022's flow, so its figures, not this table's, are what a
fresh clone gives today.

## Targets and measured results

Figures are from run 018 (layout built from 8183be5, judged variant `ecovt`,
sign-off run with `--record` from commit 5546e3e) unless the row names another
run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | -56.8 ps on 139 `m_dict_data` outputs, -9.5 ps inside (5 endpoints) | no | 018 |
| Setup at SS, end-of-life derate, shift | >= 0 ps | +921 ps | yes | 018 |
| Hold at SS, func and shift | >= 0 ps | +8.7 ps | yes | 018 |
| Hold at FF, func and shift | >= 0 ps | -1.1 ps, 1 scan path | no | 018 |
| Data slew at SS | <= 75 ps | 148.0 ps, 303 pins over (488 in run 016) | no | 018 |
| Clock slew at TT (sign-off) | <= 50 ps | 54.3 ps, 1 of 12,185 pins | no | 018 |
| Clock slew at SS (own check) | <= 50 ps | 60.1 ps on 3 pins of one leaf net, 52.0 ps at FF (99.6 ps on 19 pins in run 016) | no | 018 |
| Port registers near the mean arrival | <= 50 ps | 54.6 ps at SS, 2 of 3,092 registers; 39.3 ps TT, 30.5 ps FF | no | 018 |
| Clock trunk layers | M6, M7 | 12,055 um on M6 and M7, 2,289 um pin access, 714 um on M2 to M5 away from pins (241 segments) | no | 018 |
| Port budgets (sdc check) | DENC specification, section 10 | as specified | yes | 018 |
| Liberty models against the flat block (own check) | 10 ps, 14 ports, both corners | 28 of 28 rows within 1.2 ps, models written by e898ff0 from run 018's layout | yes | 018 layout, run record 019 |
| SLVT share | <= 35% | 7.1%, check-slvt passed | yes | 018 |
| Scan chains | 12, every scan flop | 12 chains of 1,015 flops, 12,180 flops, scan-sim passed | yes | 018 |
| Outline | <= 76,246 um2 | 73,057 um2 | yes | 018 |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 018 |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.17% (final 57.37% with hold buffers) | yes | 018 |
| Pin sides | rows west, lines and dictionary east, rest south | as specified | yes | 018 |
| Signal layers | M1 to M7, supply M9 | routing check passed | yes | 018 |
| IR drop, each rail | <= 2% | VDD 1.82%, VSS 1.72% | yes | 018 |
| DRC | no class beyond a stock block's | passed (149 of 744 windows) | yes | 018 |
| LVS | every pin on its net | passed (metal traced to cell pins, no deck) | yes | 018 |
| Throughput excess | <= 0 cycles | -2 (12,506 cycles for 11,601 rows and 907 new keys) | yes | 018 |
| Record latency, one-row page | <= 13 cycles | 12 | yes | 018 |
| Coverage, mutants | 90%, 85% / 70% | lines 100%, branches 100%, mutants 96.7% (control 95.0%) | yes | 018 |
| Power, typical, workload | stated | 141.2 mW by the command, which adds the stated macro powers to the macros' Liberty power (estimate) | - | 018 |

## Closed and open

Closed: RTL, testbench (12 runs), coverage, mutants, gate-level simulation,
equivalence, RTL against netlist, crossings, structure, size, placement,
macros, grid, routing, DRC, LVS, IR drop, power, corners, parasitics,
constraints (sdc, constrained, exceptions), goals, early sign-off and CI.

Open (`signoff/pending`, each row with its cause and attempts):

- Setup on the `m_dict_data` outputs (-56.8 ps in run 018). The copied read
  pointer and the output stage beside the pins closed them at placement and
  at the tree stage (runs 019 and 020), but at global route the outputs lost
  again, first through the moved registers' scan wires (run 020), then, with
  the chains stitched again, through `m_dict_ready` to the output stage's
  count register, which still stands 130 um from its pin (run 022). Moving
  that control logic with its valid output's gates is the next step.
- Setup of 9.5 ps inside and 1.1 ps of hold at FF on one scan path.
- Data slew on 303 pins in run 018. The ECO's driver sizing took a trial on
  run 018's layout to 96 pins (run 019); the shared bank inputs split by
  channel are in run 022, not signed off.
- Port-register skew on 2 registers and clock slew on 1 pin at TT, and the
  own checks on clock slew at SS and clock wire below M6.

Closed in this round: the Liberty models now agree with the flat block
(`make model-check` on run 018's layout, run record 019). The models' shifts
are measured at the check's 5 fF load, so agreement at those conditions is by
construction; other loads were not compared (integration notes, section 3).

Run 022 also brought a new loss inside, `key_compare_key` to
`window.early_code` at -167.5 ps after the flow; whether the bank-input split
or the new scan stitching caused it was not separated.

The causes, the attempts and the next steps are in run records 013 to 022.

## Test command

    make ci

`make signoff` rebuilds the block from a clean tree to GDS, the ECO stage
and the SLVT swap included, runs the sign-off command in full, builds the
hand-off views (`make views`) and runs the own checks. On 4 threads (8 in
detailed routing) the flow took 8,720 s in run 018 and the sign-off run
1,494 s. Its step `make feed-points` writes `signoff/denc.feed.toml` from the
layout's straps, and in run 018 it wrote the committed file unchanged. Since
e898ff0 `make views` writes a late and an early Liberty model per corner,
about 18 minutes a corner on run 018's layout.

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
