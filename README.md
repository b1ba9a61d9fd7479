# DENC: dictionary-encoding partitioner

DENC takes one 64-byte row per 1.0 GHz cycle, gives each distinct key a dense
11-bit code, and writes a 32-byte record for every row into one of 16
partitions, which leave as 64-byte lines. New keys leave on a dictionary
stream; registers sit on AXI4-Lite at 500 MHz. One flat block, `denc`, on
ASAP7 with 16 kit SRAM macros, 308.18 x 237.06 um. The RTL is frozen at
commit 2780467 (run record 010).

![DENC routed layout, run 015](runs/015_final.png)

Release 1.0 is **not signed off**. The full `signoff run` on the routed
layout of run 015 (`make signoff` from a fresh clone of 357d7a8) passes 23
checks and leaves slack, clocks, electrical and ir open; they stand in
`signoff/pending` with their figures, beside the own checks that miss, the
Liberty models and the ECO stage, whose route did not end clean.

## Targets and measured results

Figures are from run 015 (layout built at commit 357d7a8, flow variant
`base`) unless the row names another run.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Setup at SS, end-of-life derate, func | >= 0 ps | -91.2 ps (m_dict_data outputs), -65.5 ps inside (m_dict_ready to window.head) | no | 015 |
| Setup at SS, end-of-life derate, shift | >= 0 ps | met | yes | 015 |
| Hold at SS, func and shift | >= 0 ps | -8.1 ps, 5 endpoints | no | 015 |
| Hold at FF, func and shift | >= 0 ps | -1.6 ps, 3 endpoints | no | 015 |
| Data slew at SS | <= 75 ps | 172.3 ps, 393 pins over (1161 in run 013) | no | 015 |
| Clock slew at SS | <= 50 ps | 61.8 ps on 11 pins, at the inputs of leaf buffers (64.1 ps in run 013) | no | 015 |
| Port registers near the mean arrival | <= 50 ps | 79.1 ps at SS, 59.8 ps at TT | no | 015 |
| Clock trunk layers | M6, M7 | 13,335 of 16,536 um on M6 and M7, 2,381 um pin access, 820 um on M2 to M5 away from pins | no | 015 |
| Port budgets (sdc check) | the specification's | as specified | yes | 015 |
| SLVT share | <= 35% | 6.4%, check-slvt passed | yes | 015 |
| Scan chains | 12, every scan flop | 12 chains, 11,904 flops, scan-sim passed | yes | 015 |
| Outline | <= 76,246 um2 | 73,057 um2 | yes | 015 |
| Aspect | 1.295 to 1.305 | 1.300 | yes | 015 |
| Utilization at the tree stage, no hold buffers | 56% +- 1 | 56.04% (final 57.22% with hold buffers) | yes | 015 |
| Pin sides | rows west, lines and dictionary east, rest south | as specified | yes | 015 |
| Signal layers | M1 to M7, supply M9 | routing check passed | yes | 015 |
| IR drop, each rail | <= 2% | VDD 2.52%, VSS 2.09% | no | 015 |
| DRC | no class beyond a stock block's | passed | yes | 015 |
| LVS | every pin on its net | passed | yes | 015 |
| Throughput excess | <= 0 cycles | -2 | yes | 015 |
| Record latency, one-row page | <= 13 cycles | 12 | yes | test=short_pages, 2780467 |
| Coverage, mutants | 90%, 85% / 70% | passed | yes | 015 |
| Power, typical, workload | stated | 140.5 mW by the command, which adds the stated macro powers to the macros' Liberty power (estimate) | - | 015 |

## Closed and open

Closed: RTL (frozen), testbench (12 runs), coverage, mutants, gate-level
simulation, equivalence, RTL against netlist, crossings, structure, size,
placement, macros, grid, routing, DRC, LVS, corners, parasitics, constraints
(sdc, constrained, exceptions), goals, early sign-off and CI.

Open (`signoff/pending`): setup on the dictionary outputs and on the
`m_dict_ready` input path, a few ps of hold, data slew on 393 pins,
port-register skew of the window entries, static IR drop at the partition
buffers (2.52% against 2%), clock slew at 11 leaf-buffer inputs and clock
wire below M6 (own checks), the ECO stage, and the Liberty models, which
`write_timing_model` writes without derates (`make model-check`). The causes and next steps are
in run records 013 to 015.

## Test command

    make ci

`make signoff` rebuilds the block from a clean tree to GDS, runs the sign-off
command in full, builds the hand-off views (`make views`) and runs the own
checks; it takes about four hours on 8 cores.

## Tools

The machine's `signoff` command (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and GNU make.

## Release 1.0

Release 1.0 hands over the frozen RTL, its testbench, the constraints of
both modes, the flow with its floorplan, clock, power, repair and ECO
scripts, and the views that `make views` builds from the judged layout. The
release run is `make signoff` from a fresh clone (run 015) followed by
`signoff run signoff/denc.toml --release`, which fails while anything is
pending. On the run 015 layout it ended in SIGNOFF FAIL with 25 checks
passed and ir, slack, clocks and electrical failed, the four open groups of
`signoff/pending` (run record 015).
