#!/usr/bin/env python3
# =============================================================================
# power_units.py  Block power by unit from the sign-off table
# =============================================================================
import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = ["ingest", "window", "dict_output", "tag_table", "key_store", "resolve", "repacker", "regs", "top"]
CLOCK_PORTS = ["core_clk", "cfg_clk"]
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E", "ENA", "SE", "SI",
              "RESETN", "SETN", "addr_in", "ce_in", "we_in", "wd_in", "raddr_in", "ren_in", "waddr_in",
              "wdata_in", "wen_in", "wmask_in"} | CLOCK_PINS

MACRO = re.compile(r"fakeram|fakeregfile")
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP|TIEHI|TIELO")
CLOCK_BUFFER = re.compile(r"BUF|INV|CKINV|HB")
CLOCK_NAME = re.compile(r"clkbuf_|clkslew_|delaybuf_|sram_clkbuf_|clkload|.*_root|.*_balance_")

NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*)\s*\)\s*,?\s*")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)")


def fail(message):
    sys.exit(f"power_units: FAIL {message}")


# Top-level stage registers, the reset synchronizers and the stage clock
# gates make up the unit top.
def unit_of(name):
    token = name.split(".")[0] if "." in name else "top"
    if token in ("core_reset_sync", "cfg_reset_sync") or token.endswith("_gate"):
        token = "top"
    if token not in UNITS:
        fail(f"instance {name} belongs to no known unit")
    return token


def read_table(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path} line {number}: cut short, no line end")
            fields = line[:-1].split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} columns, {len(COLUMNS)} expected")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} appears twice")
            try:
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path} line {number}: power is not a number")
    return rows


def read_pins(body, where):
    body, pins, position = body.strip(), [], 0
    while position < len(body):
        match = PIN.match(body, position)
        if not match or match.group(1) not in OUTPUT_PINS | INPUT_PINS:
            fail(f"unparsed connection in {where} at '{body[position:position + 40]}'")
        for net in filter(None, map(str.strip, match.group(2).strip("{} \n").split(","))):
            if not NET.fullmatch(net):
                fail(f"unparsed net {net} in {where}")
            pins.append((match.group(1), net.lstrip("\\")))
        position = match.end()
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", handle.read())
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: no endmodule after the last statement")

    cells, output_ports = {}, set()
    for statement in map(str.strip, statements[:-1]):
        if statement.startswith("module "):
            continue
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "output":
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
                output_ports |= {name if bit is None else f"{name}[{bit}]" for bit in bits}
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            fail(f"{path}: unparsed statement '{statement[:60]}'")
        cell, name, body = instance.groups()
        cells[name.lstrip("\\")] = (cell, read_pins(body, name))
    return cells, output_ports


# First registers, macros or clock gates reached in one direction, as a bit
# set. The result is kept for every logic cell on the way.
def walk(start, step, memo, kind, bit):
    stack, opened = [start], set()
    while stack:
        name = stack[-1]
        if name in memo:
            stack.pop()
        elif name not in opened:
            opened.add(name)
            stack += [other for other in step(name)
                      if kind.get(other) == "logic" and other not in memo and other not in opened]
        else:
            stack.pop()
            memo[name] = 0
            for other in step(name):
                memo[name] |= bit.get(other, 0) | memo.get(other, 0)
    return memo[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="output path without .csv or .rst")
    parser.add_argument("--run", default="", help="run number for the table title")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        cells, output_ports = read_netlist(args.netlist)
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))

    # Table against netlist
    for name, (cell, *_) in rows.items():
        if name not in cells and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) is in the table but not in the netlist")
    for name, (cell, _) in cells.items():
        if rows.get(name, [None])[0] != cell:
            fail(f"{name} ({cell}) is missing from the table or has another cell there")

    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network
    # The owner is None on the shared tree. A clock gate hands its own unit
    # to every buffer and dummy load below it.
    owner, nets, stray = {}, [(port, None) for port in CLOCK_PORTS], []
    while nets:
        net, above = nets.pop()
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if cell.startswith("ICG") and pin == "CLK":
                below = unit_of(name)
            elif CLOCK_BUFFER.match(cell) and pin == "A":
                below = above
            else:
                if pin not in CLOCK_PINS:
                    stray.append(f"{name}/{pin}")
                continue
            if name not in owner:
                owner[name] = below
                nets += [(out, below) for out_pin, out in pins if out_pin in OUTPUT_PINS]
    if stray:
        fail(f"clock nets reach data pins: {' '.join(stray[:5])}")
    missed = [name for name in cells if CLOCK_NAME.match(name) and name not in owner]
    if missed:
        fail(f"clock cells by name off the clock network: {' '.join(missed[:5])}")

    # Classes
    kind, unit = {}, {}
    for name, (cell, *_) in rows.items():
        if MACRO.match(cell):
            kind[name], unit[name] = "macro", unit_of(name)
        elif PHYSICAL.match(cell):
            kind[name], unit[name] = "physical", None
        elif name in owner:
            kind[name], unit[name] = "clock", owner[name]
        elif any(pin == "CLK" for pin, _ in cells[name][1]) and ("$" in name or "." in name):
            kind[name], unit[name] = "register", unit_of(name)
        else:
            kind[name], unit[name] = "logic", None

    # Logic by connectivity
    # Clock gates end the forward walk like registers, so that enable logic
    # goes to the gate's unit and not into the clock tree.
    ends = [name for name in rows if kind[name] in ("register", "macro")
            or (kind[name] == "clock" and cells[name][0].startswith("ICG"))]
    bit = {name: 1 << index for index, name in enumerate(["output port"] + ends)}
    masks = defaultdict(int)
    for name in ends:
        masks[unit_of(name)] |= bit[name]

    def fanout(name):
        nets = [net for pin, net in cells[name][1] if pin in OUTPUT_PINS]
        return [load for net in nets for load, _ in loads[net]] + ["output port"] * bool(output_ports & set(nets))

    def fanin(name):
        return [driver[net] for pin, net in cells[name][1] if pin not in OUTPUT_PINS and net in driver]

    memos = {"forward": {}, "backward": {}}
    rules = defaultdict(int)
    for name in rows:
        if kind[name] != "logic":
            rules[kind[name]] += 1
            continue
        reached = walk(name, fanout, memos["forward"], kind, bit)
        rule = "forward" if reached > 1 else "backward" if reached else "neither"
        if rule == "backward":
            reached = walk(name, fanin, memos["backward"], kind, bit)
            rule = "backward" if reached else "neither"
        if rule != "neither":
            counts = [((reached & masks[other]).bit_count(), -index) for index, other in enumerate(UNITS)]
            unit[name] = UNITS[-max(counts)[1]]
        rules[rule] += 1

    # Sums
    power = defaultdict(float)
    for name, (cell, *_, total) in rows.items():
        label = unit[name] or {"clock": "clock tree", "physical": "physical cells"}.get(kind[name], "unattributed")
        power[label, kind[name] if kind[name] in ("clock", "macro") else "logic"] += total

    table_total = sum(row[4] for row in rows.values())
    parts_total = sum(sum(row[1:4]) for row in rows.values())
    logic_total = sum(rows[name][4] for name in rows if kind[name] == "logic")
    unattributed = power["unattributed", "logic"]
    if table_total <= 0 or logic_total <= 0:
        fail("table total or logic total is not positive")
    for label, value in (("sum of classes", sum(power.values())), ("sum of parts", parts_total)):
        if abs(value - table_total) > 0.001 * table_total:
            fail(f"{label} {value * 1e3:.3f} mW against table total {table_total * 1e3:.3f} mW")

    # Tables
    labels = UNITS + ["clock tree", "physical cells", "unattributed"]
    lines = []
    for label in labels + ["total"]:
        chosen = labels if label == "total" else [label]
        values = [sum(power[one, column] for one in chosen) * 1e3 for column in ("logic", "macro", "clock")]
        lines.append([label] + values + [sum(values), 100 * sum(values) / (table_total * 1e3)])

    for label, *values, share in lines:
        print(f"{label:<16}" + "".join(f"{value:10.3f}" for value in values) + f"{share:8.1f}")
    print("instances: " + ", ".join(f"{rule} {rules[rule]}" for rule in
                                    ("register", "macro", "clock", "physical", "forward", "backward", "neither")))
    print(f"unattributed: {unattributed * 1e3:.4f} mW of {logic_total * 1e3:.3f} mW logic "
          f"({100 * unattributed / logic_total:.3f}%)")
    if unattributed > 0.01 * logic_total:
        fail("more than 1% of the logic power is unattributed")

    with open(args.out + ".csv", "w") as handle:
        handle.write("unit,register_logic_mw,macro_mw,clock_gate_mw,total_mw,share_pct\n")
        for label, *values, share in lines:
            handle.write(",".join([label] + [f"{value:.3f}" for value in values] + [f"{share:.1f}"]) + "\n")

    header = ["Unit", "Registers and logic (mW)", "Macros (mW)", "Clock gates (mW)", "Total (mW)", "Share (%)"]
    with open(args.out + ".rst", "w") as handle:
        handle.write(f".. list-table:: Power by unit{f' (run {args.run})' if args.run else ''}\n"
                     "   :header-rows: 1\n   :widths: 25 20 15 15 15 10\n\n")
        for fields in [header] + [[label] + [f"{value:.3f}" if value else "" for value in values]
                                  + [f"{share:.1f}"] for label, *values, share in lines]:
            handle.write("\n".join(f"   {'* -' if index == 0 else '  -'} {text}".rstrip()
                                   for index, text in enumerate(fields)) + "\n")


if __name__ == "__main__":
    main()
