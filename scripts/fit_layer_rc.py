#!/usr/bin/env python3
# =============================================================================
# fit_layer_rc.py  Layer model fitted to sign-off's extraction
# =============================================================================
import argparse
import heapq
import multiprocessing
import os
import pickle
import sys
import textwrap

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
FITTED_LAYERS = LAYERS[1:]
LENGTH_CLASSES = [("under 10 um", 0, 10), ("10 to 30 um", 10, 30),
                  ("30 to 70 um", 30, 70), ("over 70 um", 70, 1e9)]

# Units of the SPEF header, to fF and ohm
C_SCALE = {"FF": 1.0, "PF": 1e3}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def read_spef(path):
    """Per net: total capacitance (fF), driver and resistance to each load (ohm)."""
    nets = {}
    names = {}
    c_scale = r_scale = None
    section = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            head, _, pin = token[1:].partition(":")
            token = names[head] + (":" + pin if pin else "")
        return plain(token)

    def finish():
        if net is None:
            return
        name, total, conns, edges = net
        drivers = [raw for raw, direction in conns if direction == "O"]
        loads = [raw for raw, direction in conns if direction == "I"]
        resistance = {}
        if len(drivers) == 1 and edges:
            distance = shortest_paths(edges, drivers[0])
            for raw in loads:
                if raw in distance:
                    resistance[resolve(raw)] = distance[raw] * r_scale
        nets[name] = {
            "cap": total * c_scale,
            "driver": resolve(drivers[0]) if len(drivers) == 1 else None,
            "loads": sorted(resolve(raw) for raw in loads),
            "res": resistance,
        }

    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            head = line.split(None, 1)[0]
            if head == "*C_UNIT":
                c_scale = float(line.split()[1]) * C_SCALE[line.split()[2]]
            elif head == "*R_UNIT":
                r_scale = float(line.split()[1]) * R_SCALE[line.split()[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = None
            elif head == "*D_NET":
                finish()
                fields = line.split()
                net = (resolve(fields[1]), float(fields[2]), [], [])
                section = None
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                finish()
                net = None
                section = None
            elif section == "map":
                key, value = line.split()
                names[key[1:]] = value
            elif section == "conn":
                fields = line.split()
                # Ports drive the nets they name as inputs
                direction = fields[2]
                if fields[0] == "*P":
                    direction = {"I": "O", "O": "I"}.get(direction, direction)
                net[2].append((fields[1], direction))
            elif section == "res":
                fields = line.split()
                net[3].append((fields[1], fields[2], float(fields[3])))
    finish()
    if c_scale is None or r_scale is None:
        sys.exit(f"fit_layer_rc: {path} has no unit lines")
    return nets


def shortest_paths(edges, source):
    graph = {}
    for node_a, node_b, value in edges:
        graph.setdefault(node_a, []).append((node_b, value))
        graph.setdefault(node_b, []).append((node_a, value))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for neighbour, value in graph.get(node, ()):
            candidate = length + value
            if candidate < distance.get(neighbour, float("inf")):
                distance[neighbour] = candidate
                heapq.heappush(queue, (candidate, neighbour))
    return distance


def read_pins(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            net, pin, direction, kind = line.rstrip("\n").split("\t")
            entry = nets.setdefault(plain(net), {"pins": set(), "kind": kind})
            entry["pins"].add((plain(pin), direction))
    return nets


def read_slews(path):
    slews = {}
    found = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and fields[-1] == "(VIOLATED)":
                pin = fields[0]
                if "/" in pin:
                    head, _, tail = pin.rpartition("/")
                    pin = head + ":" + tail
                slews[pin] = float(fields[2])
                found = True
    if not found:
        sys.exit(f"fit_layer_rc: {path} lists no slew")
    return slews


def cached(path, store_dir):
    # Parsed copies go to the data folder, never beside the extraction
    store = os.path.join(store_dir, os.path.basename(path) + ".pickle")
    if os.path.exists(store) and os.path.getmtime(store) > os.path.getmtime(path):
        with open(store, "rb") as stream:
            return pickle.load(stream)
    nets = read_spef(path)
    with open(store, "wb") as stream:
        pickle.dump(nets, stream, protocol=pickle.HIGHEST_PROTOCOL)
    return nets


def load_all(paths, store_dir, jobs):
    with multiprocessing.Pool(jobs) as pool:
        return dict(zip(paths, pool.starmap(cached, [(path, store_dir) for path in paths])))


# -----------------------------------------------------------------------------
# Nets that stayed the same from global route to the routed database
# -----------------------------------------------------------------------------

def same_nets(grt_pins, final_pins, signoff):
    kept = []
    counts = {"global-routed nets": len(grt_pins), "routed nets": len(final_pins),
              "missing in the routed database": 0, "pins differ": 0,
              "not one driver and a load": 0, "missing in the extraction": 0,
              "extraction pins differ": 0}
    for net, entry in grt_pins.items():
        other = final_pins.get(net)
        if other is None:
            counts["missing in the routed database"] += 1
            continue
        if other["pins"] != entry["pins"]:
            counts["pins differ"] += 1
            continue
        extracted = signoff.get(net)
        if extracted is None:
            counts["missing in the extraction"] += 1
            continue
        if extracted["driver"] is None or not extracted["loads"]:
            counts["not one driver and a load"] += 1
            continue
        loads = sorted(pin for pin, direction in entry["pins"] if direction == "INPUT" and ":" in pin)
        ports = sorted(pin for pin, direction in entry["pins"] if ":" not in pin and direction == "OUTPUT")
        if sorted(loads + ports) != extracted["loads"]:
            counts["extraction pins differ"] += 1
            continue
        kept.append(net)
    counts["kept"] = len(kept)
    return kept, counts


# -----------------------------------------------------------------------------
# Features of the estimates
# -----------------------------------------------------------------------------

def features(nets, units, signoff):
    """Rows of net capacitance and of driver-to-load resistance."""
    cap_rows = np.array([[units[layer][net]["cap"] for layer in LAYERS] for net in nets])
    cap_target = np.array([signoff[net]["cap"] for net in nets])
    pairs = [(index, load) for index, net in enumerate(nets) for load in signoff[net]["res"]]
    # Unit estimates are 1 kohm/um or 1 kohm a cut, so a path resistance in
    # ohm is 1000 times a length or a cut count
    res_rows = np.array([[units[name][nets[index]]["res"].get(load, np.nan) / 1e3
                          for name in LAYERS + CUTS] for index, load in pairs])
    res_target = np.array([signoff[nets[index]]["res"][load] for index, load in pairs])
    return cap_rows, cap_target, pairs, res_rows, res_target


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def median_fit(rows, target, weight, rounds=60):
    """Non-negative values with the least weighted sum of |log(estimate / extraction)|.

    Gauss-Newton steps on reweighted least squares; with one value and equal
    weights this is the median ratio itself."""
    solution = np.linalg.lstsq(rows / target[:, None], np.ones(target.size), rcond=None)[0]
    solution = np.maximum(solution, 1e-6 * np.abs(solution).max())

    def cost(values):
        return (weight * np.abs(np.log((rows @ values) / target))).sum()

    for _ in range(rounds):
        estimate = rows @ solution
        residual = np.log(estimate / target)
        jacobian = rows / estimate[:, None]
        root = np.sqrt(weight / np.maximum(np.abs(residual), 1e-4))
        step = np.linalg.lstsq(jacobian * root[:, None], -residual * root, rcond=None)[0]

        # Halve the step until the sum falls, keeping every value positive
        before = cost(solution)
        scale = 1.0
        while scale > 1e-3:
            trial = np.maximum(solution + scale * step, 1e-9)
            if cost(trial) < before:
                solution = trial
                break
            scale /= 2
        else:
            break
    return solution


def class_weight(length):
    """Each length class weighs the same, so that the many short nets do not set the fit alone."""
    weight = np.zeros(length.size)
    for _, low, high in LENGTH_CLASSES:
        members = (length >= low) & (length < high)
        if members.any():
            weight[members] = 1.0 / members.sum()
    return weight


def read_platform(path):
    """Layer and cut values of the platform's setRC.tcl (ohm/um, fF/um, ohm)."""
    layers, cuts, wires = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            kind = [field.lstrip("-") for field in fields[1:] if field in ("-signal", "-clock")]
            values = [field for field in fields[1:] if field not in ("-signal", "-clock")]
            options = dict(zip(values[0::2], values[1::2]))
            resistance = float(options["-resistance"]) * 1e3
            if "-via" in options:
                cuts[options["-via"]] = resistance
            elif "-layer" in options:
                layers[options["-layer"]] = (resistance, float(options["-capacitance"]))
            else:
                wires[kind[0]] = (resistance, float(options["-capacitance"]))
    return layers, cuts, wires


def fit_models(nets, units, signoff, platform, non_leaf_clock, min_length):
    cap_rows, cap_target, pairs, res_rows, res_target = features(nets, units, signoff)
    layers, cuts, _ = platform
    length = cap_rows.sum(axis=1)
    pair_net = np.array([index for index, _ in pairs])
    fitted = {}

    # Layer capacitance. The estimate has no via capacitance, so the layer
    # values carry it.
    chosen = (length >= min_length) & (cap_target > 0)
    columns = [LAYERS.index(layer) for layer in FITTED_LAYERS]
    capacitance = median_fit(cap_rows[chosen][:, columns], cap_target[chosen], class_weight(length[chosen]))

    # Layer resistance and one scale on the extraction's cut resistances
    cut_ohms = np.array([cuts[cut] for cut in CUTS])
    res_columns = np.column_stack([res_rows[:, columns], res_rows[:, len(LAYERS):] @ cut_ohms])
    chosen = (length[pair_net] >= min_length) & (res_target > 0)
    resistance = median_fit(res_columns[chosen], res_target[chosen], class_weight(length[pair_net][chosen]))
    for index, layer in enumerate(FITTED_LAYERS):
        fitted[layer] = (resistance[index], capacitance[index])
    cut_scale = resistance[-1]
    for cut in CUTS:
        fitted[cut] = cuts[cut] * cut_scale

    # Steiner models. Every pin joins the tree through the mean cut
    # resistance of M2 to M7 (V2 to V6), two on a driver-to-load path.
    mean_cut = np.mean([fitted[cut] for cut in ("V2", "V3", "V4", "V5", "V6")])
    steiner = np.array([units["steiner"][net]["cap"] for net in nets])
    steiner_path = np.array([units["steiner"][nets[index]]["res"].get(load, np.nan) / 1e3
                             for index, load in pairs])
    for kind, members in (("signal", ~non_leaf_clock), ("clock", non_leaf_clock)):
        chosen = members & (steiner >= min_length) & (cap_target > 0)
        wire_cap = median_fit(steiner[chosen, None], cap_target[chosen], class_weight(steiner[chosen]))[0]
        target = res_target - 2 * mean_cut
        chosen = (members[pair_net] & (steiner[pair_net] >= min_length) & (target > 0)
                  & np.isfinite(steiner_path) & (steiner_path > 0))
        wire_res = median_fit(steiner_path[chosen, None], target[chosen],
                              class_weight(steiner[pair_net][chosen]))[0]
        fitted[kind] = (wire_res, wire_cap)
    fitted["cut scale"] = cut_scale
    return fitted


def write_model(path, fitted, platform, source, counts, min_length):
    layers, cuts, _ = platform
    lines = [
        "# " + "=" * 77,
        "# layer_rc.tcl  Layer parasitics fitted to sign-off's extraction",
        "# " + "=" * 77,
        "",
        "# Generated by scripts/fit_layer_rc.py from the estimates that",
        "# scripts/fit_layer_rc.tcl writes (make layer-fit). Edits are lost at the",
        "# next fit.",
    ]
    notes = (f"Source: {source}. Fitted on {counts['layer nets']} nets of {min_length:g} um and more of "
             f"global route and their {counts['layer pairs']} driver-to-load paths, to the medians of "
             "estimate over extraction. The global-route estimate has no via capacitance, so the "
             "layer values carry it.")
    lines += ["# " + line for line in textwrap.wrap(notes, 77)]
    lines += [
        "",
        "# Layers (kohm/um, fF/um)",
        f"set_layer_rc -layer M1 -resistance {layers['M1'][0] / 1e3:.5E} -capacitance {layers['M1'][1]:.0e}",
    ]
    for layer in FITTED_LAYERS:
        resistance, capacitance = fitted[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.5E} -capacitance {capacitance:.5E}")
    lines += ["", f"# Cuts (kohm), the extraction's values times {fitted['cut scale']:.3f}"]
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {fitted[cut] / 1e3:.5E}")
    lines += ["", "# Steiner estimates before global route (kohm/um, fF/um)"]
    for kind in ("signal", "clock"):
        resistance, capacitance = fitted[kind]
        lines.append(f"set_wire_rc -{kind:6s} -resistance {resistance / 1e3:.5E} -capacitance {capacitance:.5E}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Agreement
# -----------------------------------------------------------------------------

def ratio_summary(ratio):
    ratio = ratio[np.isfinite(ratio)]
    if ratio.size == 0:
        return ["-", "-"]
    return [f"{np.median(ratio):.2f}", f"{np.percentile(np.abs(ratio - 1.0), 90) * 100:.0f}%"]


def row_groups(length, dominant, non_leaf_clock, min_length):
    yield "every net", np.ones(length.size, bool)
    for label, low, high in LENGTH_CLASSES:
        yield label, (length >= low) & (length < high)
    for layer in FITTED_LAYERS:
        yield f"mostly {layer}, {min_length:g} um and more", (dominant == layer) & (length >= min_length)
    yield "clock trunks", non_leaf_clock


def rst_table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [title, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for row in rows:
        text.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    text += [rule, ""]
    return "\n".join(text)


def agreement(nets, units, signoff, estimates, slews, non_leaf_clock, min_length):
    cap_rows = np.array([[units[layer][net]["cap"] for layer in LAYERS] for net in nets])
    length = cap_rows.sum(axis=1)
    dominant = np.array(LAYERS)[np.argmax(cap_rows, axis=1)]
    cap_target = np.array([signoff[net]["cap"] for net in nets])

    # Net resistance: driver to the load farthest on the extraction
    farthest = [max(signoff[net]["res"], key=signoff[net]["res"].get) for net in nets]
    res_target = np.array([signoff[net]["res"][load] for net, load in zip(nets, farthest)])
    loads = [(index, load) for index, net in enumerate(nets) for load in signoff[net]["loads"]]
    load_net = np.array([index for index, _ in loads])
    slew_target = np.array([slews["signoff"].get(load, np.nan) for _, load in loads])

    text = []
    metrics = {}
    for stage, label in (("grt", "global-route estimate"), ("placement", "placement estimate")):
        for metric in ("capacitance", "resistance", "slew"):
            ratios = {}
            for model in ("platform", "fit"):
                spef = estimates[f"{stage}_{model}"]
                if metric == "capacitance":
                    ratios[model] = np.array([spef[net]["cap"] if net in spef else np.nan for net in nets]) / cap_target
                elif metric == "resistance":
                    ratios[model] = np.array([spef[net]["res"].get(load, np.nan) if net in spef else np.nan
                                              for net, load in zip(nets, farthest)]) / res_target
                else:
                    ratios[model] = np.array([slews[f"{stage}_{model}"].get(load, np.nan) for _, load in loads]) / slew_target
            member_index = load_net if metric == "slew" else np.arange(len(nets))
            rows = []
            for group, members in row_groups(length, dominant, non_leaf_clock, min_length):
                selected = members[member_index]
                rows.append([group, int(selected.sum())]
                            + ratio_summary(ratios["platform"][selected]) + ratio_summary(ratios["fit"][selected]))
                metrics[(stage, metric, group)] = rows[-1]
            unit = "sinks" if metric == "slew" else "nets"
            text.append(rst_table(
                f"{label.capitalize()}, {metric}" + (" at the sink (SS)" if metric == "slew" else ""),
                ["Nets (global-route length)", unit, "platform median", "platform P90 error",
                 "fit median", "fit P90 error"], rows))
    return "\n".join(text), metrics


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--model", required=True)
    parser.add_argument("--source", required=True, help="layout and extraction named in the model file")
    parser.add_argument("--table", help="agreement tables, once the fitted estimates exist")
    parser.add_argument("--min-length", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    data = args.data

    unit_names = LAYERS + CUTS + ["steiner", "steiner_clock"]
    unit_paths = {name: os.path.join(data, f"unit_{name}.spef") for name in unit_names}
    estimate_names = [f"{stage}_{model}" for stage in ("grt", "placement") for model in ("platform", "fit")]
    estimate_paths = {name: os.path.join(data, f"{name}.spef") for name in estimate_names}
    needed = [args.signoff_spef] + list(unit_paths.values())
    if args.table:
        needed += list(estimate_paths.values())
    for path in needed:
        if not os.path.exists(path):
            sys.exit(f"fit_layer_rc: {path} is missing")
    loaded = load_all(needed, data, args.jobs)
    signoff = loaded[args.signoff_spef]
    units = {name: loaded[path] for name, path in unit_paths.items()}

    grt_pins = read_pins(os.path.join(data, "grt.pins"))
    final_pins = read_pins(os.path.join(data, "final.pins"))
    nets, counts = same_nets(grt_pins, final_pins, signoff)
    nets = [net for net in nets if all(net in units[name] for name in unit_names)]
    counts["with every unit estimate"] = len(nets)
    for label, count in counts.items():
        print(f"nets: {label:34s} {count}")

    steiner = np.array([units["steiner"][net]["cap"] for net in nets])
    doubled = np.array([units["steiner_clock"][net]["cap"] for net in nets])
    non_leaf_clock = doubled > 1.5 * steiner
    print(f"nets: {'clock nets without register pins':34s} {int(non_leaf_clock.sum())}")

    platform = read_platform(args.platform)
    fitted = fit_models(nets, units, signoff, platform, non_leaf_clock, args.min_length)
    cap_rows = np.array([[units[layer][net]["cap"] for layer in LAYERS] for net in nets])
    length = cap_rows.sum(axis=1)
    counts["layer nets"] = int(((length >= args.min_length)).sum())
    counts["layer pairs"] = sum(len(signoff[net]["res"]) for net, size in zip(nets, length) if size >= args.min_length)

    layers, cuts, wires = platform
    print(f"{'':8s}{'platform':>24s}{'fit':>24s}")
    for layer in FITTED_LAYERS:
        print(f"{layer:8s}{layers[layer][0]:12.2f}{layers[layer][1]:12.4f}{fitted[layer][0]:12.2f}{fitted[layer][1]:12.4f}")
    for cut in CUTS:
        print(f"{cut:8s}{cuts[cut]:12.2f}{'':12s}{fitted[cut]:12.2f}")
    for kind in ("signal", "clock"):
        print(f"{kind:8s}{wires[kind][0]:12.2f}{wires[kind][1]:12.4f}{fitted[kind][0]:12.2f}{fitted[kind][1]:12.4f}")
    write_model(args.model, fitted, platform, args.source, counts, args.min_length)

    if args.table:
        estimates = {name: loaded[path] for name, path in estimate_paths.items()}
        slews = {name: read_slews(os.path.join(data, f"{name}.slew")) for name in estimate_names + ["signoff"]}
        text, _ = agreement(nets, units, signoff, estimates, slews, non_leaf_clock, args.min_length)
        with open(args.table, "w") as stream:
            stream.write(text)
        print(text)


if __name__ == "__main__":
    main()
