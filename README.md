# DENC: dictionary-encoding partitioner

DENC takes one 64-byte row per 1.0 GHz cycle, gives each distinct key a dense
11-bit code, and writes a 32-byte record for every row into one of 16
partitions, which leave as 64-byte lines. New keys leave on a dictionary
stream; registers sit on AXI4-Lite at 500 MHz. One flat block, `denc`, on
ASAP7 with 16 kit SRAM macros. It is not signed off.

![DENC routed layout, first pass](runs/009_final.png)

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, end-of-life derate | >= 0 ps | -139.3 ps | run 009, 9d5bac6 |
| Hold at FF | >= 0 ps | -23.2 ps | run 009, 9d5bac6 |
| Clock slew at SS | <= 50 ps | 185.7 ps | run 009, 9d5bac6 |
| Utilization | 56% | 54.5% | run 009, 9d5bac6 |
| Outline | 1.3:1 | die 314.82 x 242.19 um | run 006, 9d5bac6 |
| SLVT share | <= 35% | 2.9% | run 009, 9d5bac6 |
| Throughput excess (cycles - rows - new keys) | <= 0 | -1 | bench, c95836c |
| Coverage, mutants | 90%, bars | 100%, 29/30 and 19/20 | signoff --only coverage,mutants, 9022139 |

Closed: RTL, testbench, coverage, mutants, constraints, early sign-off, CI.
Open: every layout check; see `signoff/pending`. The full `signoff run` has
not been made.

## Test command

    make ci

Tools needed: the machine's `signoff` command (only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with ASAP7 (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3. `make signoff` rebuilds to GDS
and runs the command and the own checks.
