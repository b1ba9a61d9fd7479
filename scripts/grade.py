#!/usr/bin/env python3
# =============================================================================
# grade.py  Long-life timing grade from the installed kit
# =============================================================================
import argparse
import glob
import gzip
import os
import re
import sys
import tomllib

# Grade definition (DENC specification, section 10)
SLOW_VOLTS = 0.63
SLOW_CELSIUS = 100.0
OCV = 0.05
TYPICAL_ONLY_OCV = 0.10
AGING = 0.06
DATA_TRANSITION_PS = 75.0
CLOCK_TRANSITION_PS = 50.0
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 8.0
PIN_SKEW_PS = 10.0

failures = []


def fail(message):
    failures.append(message)
    print(f"grade: FAIL {message}")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
    return found.group(1).strip() if found else None


def min_max_transition(text):
    values = [float(v) for v in re.findall(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)", text, re.M)]
    default = attribute(text, "default_max_transition")
    if default is not None:
        values.append(float(default))
    return min(values) if values else None


def time_scale_ps(text):
    unit = attribute(text, "time_unit")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        fail(f"unknown time_unit {unit}")
    return scale or 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    # Slow corner of the kit
    slow = sorted(glob.glob(os.path.join(args.kit, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not slow:
        fail(f"no SS Liberty under {args.kit}/lib/NLDM")
    kit_transition = []
    for path in slow:
        text = read_liberty(path)
        volts = attribute(text, "nom_voltage")
        celsius = attribute(text, "nom_temperature")
        if volts is None or abs(float(volts) - SLOW_VOLTS) > 1e-6:
            fail(f"{os.path.basename(path)} is at {volts} V, not {SLOW_VOLTS} V")
        if celsius is None or abs(float(celsius) - SLOW_CELSIUS) > 1e-6:
            fail(f"{os.path.basename(path)} is at {celsius} C, not {SLOW_CELSIUS:g} C")
        # The constraints are written in the cells' units
        if attribute(text, "time_unit") != "1ps":
            fail(f"{os.path.basename(path)} times are not in ps")
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text):
            fail(f"{os.path.basename(path)} loads are not in fF")
        limit = min_max_transition(text)
        if limit is not None:
            kit_transition.append(limit * time_scale_ps(text))

    # Macros with a typical view only
    typical_only = []
    for name in args.macros:
        path = os.path.join(args.kit, "lib", "NLDM", f"{name}.lib")
        if not os.path.exists(path):
            fail(f"no Liberty for macro {name}")
            continue
        text = read_liberty(path)
        volts = float(attribute(text, "nom_voltage") or 0)
        celsius = float(attribute(text, "nom_temperature") or 0)
        if abs(volts - SLOW_VOLTS) > 1e-6 or abs(celsius - SLOW_CELSIUS) > 1e-6:
            typical_only.append(name)
        limit = min_max_transition(text)
        if limit is not None:
            kit_transition.append(limit * time_scale_ps(text))

    # Specification limits
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    spec_data_transition = timing.get("max_slew_ns", 0) * 1000.0 or None
    spec_clock_transition = limits.get("limits", {}).get("clock_slew_ps")
    spec_hold = max((c["uncertainty_ns"][0] for c in timing.get("clock", [])), default=0) * 1000.0
    spec_setup = max((c["uncertainty_ns"][1] for c in timing.get("clock", [])), default=0) * 1000.0

    # Grade
    cell_late = (1 + OCV) * (1 + AGING)
    cell_early = 1 - OCV
    net_late = 1 + OCV
    net_early = 1 - OCV
    macro_late = (1 + TYPICAL_ONLY_OCV) * (1 + AGING)
    macro_early = 1 - TYPICAL_ONLY_OCV
    data_transition = DATA_TRANSITION_PS
    clock_transition = CLOCK_TRANSITION_PS

    # Only tighter than the kit and the specification
    kit_derate = os.path.join(args.kit, "derate.tcl")
    if os.path.exists(kit_derate):
        with open(kit_derate) as handle:
            lines = [line for line in handle.read().splitlines() if "set_timing_derate" in line]
        for line in lines:
            match = re.match(r"\s*set_timing_derate\s+(-early|-late)\s+.*?([0-9.]+)\s*$", line)
            if not match:
                fail(f"unparsed kit derate line: {line.strip()}")
                continue
            side, value = match.group(1), float(match.group(2))
            if side == "-late" and cell_late < value:
                fail(f"late cell derate {cell_late:.4f} is below the kit's {value}")
            if side == "-early" and cell_early > value:
                fail(f"early cell derate {cell_early:.4f} is above the kit's {value}")
    else:
        print("grade: the kit has no derate.tcl, so no kit derate is compared")
    if not kit_transition:
        fail("no max_transition in the SS libraries to compare the limits with")
    if cell_late < 1 + OCV or net_late < 1 + OCV:
        fail("a late derate is below the 5% OCV")
    if cell_early > 1 - OCV or net_early > 1 - OCV:
        fail("an early derate is above the 5% OCV")
    if macro_late < 1 + TYPICAL_ONLY_OCV or macro_early > 1 - TYPICAL_ONLY_OCV:
        fail("a typical-only derate is looser than 10%")
    if kit_transition and max(data_transition, clock_transition) > min(kit_transition):
        fail(f"transition limit above the kit's {min(kit_transition):g} ps")
    if spec_data_transition is None or data_transition > spec_data_transition + 1e-9:
        fail(f"data transition {data_transition:g} ps is not within the specification's {spec_data_transition}")
    if spec_clock_transition is None or clock_transition > spec_clock_transition:
        fail(f"clock transition {clock_transition:g} ps is not within the specification's {spec_clock_transition}")
    if SETUP_UNCERTAINTY_PS + 1e-9 < spec_setup or HOLD_UNCERTAINTY_PS + 1e-9 < spec_hold:
        fail(f"uncertainty {SETUP_UNCERTAINTY_PS:g}/{HOLD_UNCERTAINTY_PS:g} ps is below the specification's {spec_setup:g}/{spec_hold:g}")

    if failures:
        sys.exit(1)

    # Output
    typical_patterns = " ".join(f"*/{name}" for name in typical_only)
    lines = [
        "# " + "=" * 77,
        "# grade.tcl  Long-life timing grade of the DENC block",
        "# " + "=" * 77,
        f"# Generated by scripts/grade.py from {os.path.basename(args.kit)} Liberty (SS, {SLOW_VOLTS} V, {SLOW_CELSIUS:g} C).",
        "",
        "# Derates",
        f"set grade_cell_late          {cell_late:.4f}",
        f"set grade_cell_early         {cell_early:.4f}",
        f"set grade_net_late           {net_late:.4f}",
        f"set grade_net_early          {net_early:.4f}",
        f"set grade_macro_late         {macro_late:.4f}",
        f"set grade_macro_early        {macro_early:.4f}",
        f"set grade_typical_only       {{{typical_patterns}}}",
        "",
        "# Slew limits (ps)",
        f"set grade_data_transition    {data_transition:g}",
        f"set grade_clock_transition   {clock_transition:g}",
        "",
        "# Uncertainty (ps)",
        f"set grade_setup_uncertainty  {SETUP_UNCERTAINTY_PS:g}",
        f"set grade_hold_uncertainty   {HOLD_UNCERTAINTY_PS:g}",
        f"set grade_pin_skew           {PIN_SKEW_PS:g}",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"grade: {len(slow)} SS libraries at {SLOW_VOLTS} V and {SLOW_CELSIUS:g} C, "
          f"cells {cell_late:.4f}/{cell_early:.4f}, typical-only {macro_late:.4f}/{macro_early:.4f} "
          f"({', '.join(typical_only) or 'none'}), wrote {args.out}")


if __name__ == "__main__":
    main()
