#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
from window import MERGE_CYCLES, SYMBOL_CYCLES  # noqa: E402

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
UNITS = ["u_ctrl", "u_collector", "u_cfg", "u_merge", "u_weights"] + [f"g_lane[{k}].u_lane" for k in range(6)] + \
    ["u_output", "u_raw0", "u_raw1", "u_cinv", "top"]
CLASSES = [("scan", "scan link (ends at SI)"), ("merge_weights", "merge to weights write"),
           ("sram", "SRAM input (ends at a macro pin)"), ("other", "other functional")]
TREE_KINDS = [("buffer", "tree buffers and inverters"), ("load", "dummy loads"), ("gate", "clock gates (ICGx1)")]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    if not os.path.exists(path):
        raise Unreadable(f"no file {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Unreadable(f"{path}: '{row[key]}' in column {key} is not a number")


# full-load power of each instance in mW, the merge window weighted by its share of a symbol
def read_power(folder):
    duty = MERGE_CYCLES / SYMBOL_CYCLES
    windows = {}
    for window in ("steady", "merge"):
        path = os.path.join(folder, f"full.{window}.tsv")
        if not os.path.exists(path):
            raise Unreadable(f"no instance power file {path}")
        figures = {}
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                try:
                    figures[fields[0]] = float(fields[4]) * 1e3
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
                if len(fields) != 5:
                    raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
        if not figures:
            raise Unreadable(f"{path} has no instances")
        windows[window] = figures
    if windows["steady"].keys() != windows["merge"].keys():
        raise Unreadable("the steady and merge windows list different instances")
    power = {name: (1.0 - duty) * windows["steady"][name] + duty * windows["merge"][name]
             for name in windows["steady"]}
    return power, duty


def statistics(values):
    low = min(values)
    high = max(values)
    return {"count": len(values), "earliest": low, "latest": high, "spread": high - low,
            "mean": sum(values) / len(values)}


def text_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def ps(value):
    return f"{value:.1f}"


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_lane"):
        return ".".join(parts[:2])
    return parts[0] if parts[0] in UNITS else "top"


def chain(tree, cell):
    cells = []
    while cell != "-":
        cells.append(cell)
        cell = tree[cell]["parent"]
    return cells[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    tree_columns = ["cell", "master", "kind", "area_um2", "parent", "depth", "gates", "arrival_in_ps", "arrival_out_ps"]
    pin_columns = ["pin", "kind", "unit", "gate", "driver", "depth", "gates", "early_ps", "late_ps", "arrival_ps"]
    hold_columns = ["buffer", "master", "area_um2", "end", "end_kind", "launch", "slack_ps", "ends"]
    trees = {}
    pins = {}
    for corner, _ in CORNERS:
        path = os.path.join(options.figures, f"tree_{corner}.tsv")
        trees[corner] = {row["cell"]: row for row in read_table(path, tree_columns)}
        path = os.path.join(options.figures, f"clock_pins_{corner}.tsv")
        pins[corner] = read_table(path, pin_columns)
        for row in pins[corner]:
            row["arrival"] = number(row, "arrival_ps", path)
        for row in trees[corner].values():
            row["area"] = number(row, "area_um2", path)
            row["out"] = number(row, "arrival_out_ps", path) if row["arrival_out_ps"] else None
            row["in"] = number(row, "arrival_in_ps", path)
    reference = CORNERS[0][0]
    for corner, _ in CORNERS[1:]:
        if [row["pin"] for row in pins[corner]] != [row["pin"] for row in pins[reference]] or \
                trees[corner].keys() != trees[reference].keys():
            raise Unreadable(f"the {corner} corner's clock network differs from the {reference} corner's")
    hold_path = os.path.join(options.figures, "hold_buffers_fast.tsv")
    holds = read_table(hold_path, hold_columns)
    power, duty = read_power(options.power)
    listed = sum(name.startswith("hold") for name in power)
    if listed != len(holds):
        raise Unreadable(f"{hold_path} lists {len(holds)} hold buffers, the power tables {listed}")
    full_load = sum(power.values())

    lines_out = {}

    # arrivals at the clock pins, insertion past the root buffer's input
    lines = [f"Clock arrival at the clock pins, func constraints, propagated, with the routed parasitics of "
             f"{options.database}. Arrivals are ps after the edge at the clk pin, midway between early and "
             "late (rising edge), as the port budgets count them. Insertion is the arrival less the arrival at "
             "the root buffer's input, which holds the SDC's driving cell and the pin's wire.", ""]
    rows = []
    summary = {}
    for corner, tag in CORNERS:
        roots = [row for row in trees[corner].values() if row["parent"] == "-"]
        if len(roots) != 1:
            raise Unreadable(f"the clk net drives {len(roots)} tree cells at the {corner} corner, expected one")
        root = roots[0]["in"]
        for kind in ("register", "macro"):
            values = [row["arrival"] for row in pins[corner] if row["kind"] == kind]
            if not values:
                raise Unreadable(f"no {kind} clock pin at the {corner} corner")
            figures = statistics(values)
            summary[(corner, kind)] = figures | {"root": root}
            rows.append([tag, kind + "s", figures["count"], ps(root), ps(figures["earliest"]), ps(figures["latest"]),
                         ps(figures["spread"]), ps(figures["mean"]), ps(figures["mean"] - root),
                         ps(figures["earliest"] - root), ps(figures["latest"] - root)])
    lines += text_table(["corner", "pins", "count", "root input", "earliest", "latest", "spread", "mean",
                         "insertion mean", "insertion min", "insertion max"], rows)
    lines += ["", "Tree depth (buffers, inverters and gates from the clk pin) and clock gates passed, registers:", ""]
    depths = {}
    for row in pins[reference]:
        if row["kind"] == "register":
            key = (int(row["depth"]), int(row["gates"]))
            depths[key] = depths.get(key, 0) + 1
    lines += text_table(["depth", "gates", "registers"], [[depth, gates, count] for (depth, gates), count
                                                        in sorted(depths.items())])
    lines_out["arrivals.txt"] = lines

    # units and macros
    lines = ["Mean clock arrival and spread of each unit's registers and of each macro, ps (insertion past the "
             "root buffer's input in parentheses). u_raw0, u_raw1 and u_cinv hold the request registers of the raw "
             "and coupling stores, and top the registers outside every unit.", ""]
    header = ["unit", "registers"] + [f"{tag} {name}" for _, tag in CORNERS for name in ("mean", "spread")]
    rows = []
    for unit in UNITS:
        row = [unit, None]
        for corner, tag in CORNERS:
            values = [pin["arrival"] for pin in pins[corner] if pin["kind"] == "register" and pin["unit"] == unit]
            if not values:
                if unit == "top":
                    break
                raise Unreadable(f"no register of {unit} at the {corner} corner")
            figures = statistics(values)
            root = summary[(corner, "register")]["root"]
            row[1] = figures["count"]
            row += [f"{ps(figures['mean'])} ({ps(figures['mean'] - root)})", ps(figures["spread"])]
        else:
            rows.append(row)
    for pin in pins[reference]:
        if pin["kind"] != "macro":
            continue
        row = [pin["pin"], "macro"]
        for corner, tag in CORNERS:
            match = [other for other in pins[corner] if other["pin"] == pin["pin"]][0]
            root = summary[(corner, "register")]["root"]
            row += [f"{ps(match['arrival'])} ({ps(match['arrival'] - root)})", "-"]
        rows.append(row)
    lines += text_table(header, rows)
    lines_out["units.txt"] = lines

    # clock-gate groups
    gate_members = {}
    for index, pin in enumerate(pins[reference]):
        gate_members.setdefault(pin["gate"], []).append(index)
    if "-" not in gate_members:
        raise Unreadable("no ungated clock pin, so the trunk's registers are missing")
    lines = ["Clock pins behind each clock gate (the nearest ICGx1 above them; '-' is the free-running trunk), "
             "with the gate's depth from the clk pin, the gates above it, and the pins' mean arrival and spread, ps.",
             ""]
    header = ["gate", "parent gate", "depth", "registers", "macros"] + \
        [f"{tag} {name}" for _, tag in CORNERS for name in ("mean", "spread")]
    rows = []
    gate_figures = {}
    for gate in sorted(gate_members):
        members = gate_members[gate]
        kinds = [pins[reference][index]["kind"] for index in members]
        if gate == "-":
            parent, depth = "-", "-"
        else:
            parent = trees[reference][trees[reference][gate]["parent"]]
            while parent["kind"] != "gate" and parent["parent"] != "-":
                parent = trees[reference][parent["parent"]]
            parent = parent["cell"] if parent["kind"] == "gate" else "-"
            depth = trees[reference][gate]["depth"]
        row = [gate, parent, depth, kinds.count("register"), kinds.count("macro")]
        for corner, tag in CORNERS:
            figures = statistics([pins[corner][index]["arrival"] for index in members])
            gate_figures[(corner, gate)] = figures
            row += [ps(figures["mean"]), ps(figures["spread"])]
        rows.append(row)
    lines += text_table(header, rows)
    lines_out["gates.txt"] = lines

    # hold buffers by class, and the tree's own cells, with full-load power
    by_pin = {pin["pin"]: pin for pin in pins["fast"]}
    for row in holds:
        row["area"] = number(row, "area_um2", hold_path)
        if row["buffer"] not in power:
            raise Unreadable(f"{row['buffer']} is not in the power tables of {options.power}")
        row["power"] = power[row["buffer"]]
        launch = row["launch"].rsplit("/", 1)[0] + "/CLK"
        row["launch_clock"] = launch
        end_cell = row["end"].rsplit("/", 1)[0]
        if row["end_kind"] == "SI":
            row["class"] = "scan"
        elif row["end_kind"] == "macro":
            row["class"] = "sram"
        elif unit_of(end_cell) == "u_weights" and launch in by_pin and by_pin[launch]["unit"] == "u_merge":
            row["class"] = "merge_weights"
        else:
            row["class"] = "other"
    for row in trees[reference].values():
        if row["cell"] not in power:
            raise Unreadable(f"{row['cell']} is not in the power tables of {options.power}")
    lines = [f"Hold buffers of {options.database} by the worst hold path at FF through them, and the clock "
             "tree's own cells. Power is make power's full load at TT (estimate, typical-only SRAM views): "
             f"the steady window weighted {100.0 * (1.0 - duty):.2f}% and the merge window {100.0 * duty:.2f}% "
             f"({MERGE_CYCLES} / {SYMBOL_CYCLES:,} cycles), {full_load:.3f} mW in all.", ""]
    header = ["class", "cells", "area um2", "power uW", "share of full load"]
    rows = []
    class_figures = {}
    for name, title in CLASSES:
        members = [row for row in holds if row["class"] == name]
        figures = (len(members), sum(row["area"] for row in members), sum(row["power"] for row in members))
        class_figures[name] = figures
        rows.append([title, figures[0], f"{figures[1]:.2f}", f"{1e3 * figures[2]:.1f}",
                     f"{100.0 * figures[2] / full_load:.2f}%"])
    total = (len(holds), sum(row["area"] for row in holds), sum(row["power"] for row in holds))
    class_figures["all"] = total
    rows.append(["hold buffers", total[0], f"{total[1]:.2f}", f"{1e3 * total[2]:.1f}", f"{100.0 * total[2] / full_load:.2f}%"])
    tree_total = [0, 0.0, 0.0]
    for kind, title in TREE_KINDS:
        members = [row for row in trees[reference].values() if row["kind"] == kind or
                   (kind == "buffer" and row["kind"] == "inverter")]
        figures = (len(members), sum(row["area"] for row in members), sum(power[row["cell"]] for row in members))
        class_figures[kind] = figures
        tree_total = [total_value + value for total_value, value in zip(tree_total, figures)]
        rows.append([title, figures[0], f"{figures[1]:.2f}", f"{1e3 * figures[2]:.1f}",
                     f"{100.0 * figures[2] / full_load:.2f}%"])
    class_figures["tree"] = tree_total
    rows.append(["clock tree", tree_total[0], f"{tree_total[1]:.2f}", f"{1e3 * tree_total[2]:.1f}",
                 f"{100.0 * tree_total[2] / full_load:.2f}%"])
    lines += text_table(header, rows)

    lines += ["", "The clock tree's cells by the name the flow gave them:", ""]
    names = {}
    for row in trees[reference].values():
        prefix = row["cell"].split(".")[0].rstrip("0123456789_")
        for known in ("clkbuf", "delaybuf", "clkload", "clkleaf", "clkmacro", "clkport", "wire"):
            if prefix.startswith(known):
                prefix = known
        key = (prefix if row["kind"] != "gate" else "clock gates", row["kind"])
        entry = names.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row["area"]
        entry[2] += power[row["cell"]]
    lines += text_table(["name", "kind", "cells", "area um2", "power uW"],
                        [[name, kind, count, f"{area:.2f}", f"{1e3 * watts:.1f}"]
                         for (name, kind), (count, area, watts) in sorted(names.items(), key=lambda item: -item[1][0])])
    lines += ["", "Hold buffers by class, the capturing unit and the end pin:", ""]
    breakdown = {}
    for row in holds:
        end_cell = row["end"].rsplit("/", 1)[0]
        key = (row["class"], unit_of(end_cell) if row["end_kind"] != "macro" else end_cell, row["end_kind"])
        breakdown[key] = breakdown.get(key, 0) + 1
    order = [name for name, _ in CLASSES]
    lines += text_table(["class", "capture", "end pin", "buffers"],
                        [list(key) + [count] for key, count in
                         sorted(breakdown.items(), key=lambda item: (order.index(item[0][0]), -item[1]))])
    lines += ["", "Hold buffers outside the scan links by the launching unit:", ""]
    launches = {}
    for row in holds:
        if row["class"] == "scan":
            continue
        launch = row["launch"]
        launch = "-" if launch == "-" else "port" if "/" not in launch else unit_of(launch.rsplit("/", 1)[0])
        key = (row["class"], launch)
        launches[key] = launches.get(key, 0) + 1
    lines += text_table(["class", "launch", "buffers"],
                        [list(key) + [count] for key, count in
                         sorted(launches.items(), key=lambda item: (order.index(item[0][0]), -item[1]))])
    lines += ["", "Masters of the hold buffers:", ""]
    masters = {}
    for row in holds:
        masters[row["master"]] = masters.get(row["master"], 0) + 1
    lines += text_table(["master", "buffers"], sorted(masters.items()))
    lines_out["hold_buffers.txt"] = lines

    # merge registers against the write gates of u_weights
    fast = {pin["pin"]: pin for pin in pins["fast"]}
    pairs = {}
    for row in holds:
        if row["class"] != "merge_weights":
            continue
        end_pin = row["end"].rsplit("/", 1)[0] + "/CLK"
        if end_pin not in fast:
            raise Unreadable(f"{row['end']} has no register clock pin")
        key = (fast[row["launch_clock"]]["gate"], fast[end_pin]["gate"])
        pair = pairs.setdefault(key, {"buffers": 0, "launch": set(), "capture": set(), "late": [], "skew": []})
        pair["buffers"] += 1
        pair["launch"].add(row["launch_clock"])
        pair["capture"].add(end_pin)
        pair["late"].append(fast[end_pin]["arrival"] - fast[row["launch_clock"]]["arrival"])
        pair["skew"].append(number(fast[end_pin], "late_ps", "clock pins") -
                            number(fast[row["launch_clock"]], "early_ps", "clock pins"))
    tree = trees["fast"]
    lines = ["Hold buffers on the merge engine's writes into u_weights at FF, by the clock gate of the launching "
             "u_merge registers and of the capturing u_weights registers. Arrivals are means over the registers "
             "that the buffered paths launch from and end at, ps. Late is the capture's arrival less the "
             "launch's, mean and largest over the buffers. Hold skew is the capture's late arrival less the "
             "launch's early arrival, as the hold check sees them with the derates.", ""]
    header = ["launch gate", "capture gate", "buffers", "launches", "captures", "launch mean", "capture mean",
              "late", "late max", "hold skew"]
    rows = []
    ordered = sorted(pairs.items(), key=lambda item: -item[1]["buffers"])
    for (launch_gate, capture_gate), pair in ordered:
        pair["launch_mean"] = statistics([fast[pin]["arrival"] for pin in pair["launch"]])["mean"]
        pair["capture_mean"] = statistics([fast[pin]["arrival"] for pin in pair["capture"]])["mean"]
        rows.append([launch_gate, capture_gate, pair["buffers"], len(pair["launch"]), len(pair["capture"]),
                     ps(pair["launch_mean"]), ps(pair["capture_mean"]), ps(sum(pair["late"]) / len(pair["late"])),
                     ps(max(pair["late"])), ps(sum(pair["skew"]) / len(pair["skew"]))])
    lines += text_table(header, rows)
    buffers = sum(pair["buffers"] for pair in pairs.values())
    merge_line = "merge to weights at FF: no hold buffer"
    if buffers:
        mean_late = sum(sum(pair["late"]) for pair in pairs.values()) / buffers
        mean_skew = sum(sum(pair["skew"]) for pair in pairs.values()) / buffers
        largest_late = max(max(pair["late"]) for pair in pairs.values())
        merge_line = (f"merge to weights at FF: {buffers} buffers, capture clocked {ps(mean_late)} ps after launch "
                      f"on average (largest {ps(largest_late)} ps), hold skew with the derates {ps(mean_skew)} ps "
                      "on average")

    # where each pair's clock paths part, taken at the registers nearest each side's mean
    lines += ["", "Where the clock paths part: the last cell the launch and capture paths share, its output "
              "arrival, and for each side the cells and clock gates below it and the delay they add to the "
              "register nearest the side's mean, ps.", ""]
    header = ["launch gate", "capture gate", "split at", "arrival", "launch cells", "gates", "adds",
              "capture cells", "gates", "adds"]
    rows = []
    shown = {}
    for (launch_gate, capture_gate), pair in ordered:
        paths = {}
        for side, gate, members, mean in (("launch", launch_gate, pair["launch"], pair["launch_mean"]),
                                          ("capture", capture_gate, pair["capture"], pair["capture_mean"])):
            pin = min(sorted(members), key=lambda name: abs(fast[name]["arrival"] - mean))
            paths[side] = (pin, chain(tree, fast[pin]["driver"]))
            shown.setdefault(gate, paths[side])
        common = 0
        for first, second in zip(paths["launch"][1], paths["capture"][1]):
            if first != second:
                break
            common += 1
        if common == 0:
            raise Unreadable(f"the clock paths of {paths['launch'][0]} and {paths['capture'][0]} share no cell")
        split = paths["launch"][1][common - 1]
        row = [launch_gate, capture_gate, split, ps(tree[split]["out"])]
        for side in ("launch", "capture"):
            pin, cells = paths[side]
            below = cells[common:]
            row += [len(below), sum(tree[cell]["kind"] == "gate" for cell in below),
                    ps(fast[pin]["arrival"] - tree[split]["out"])]
        rows.append(row)
    lines += text_table(header, rows)

    # each group's clock path from the clk pin, once
    lines += ["", "Clock paths at FF from the clk pin to the register nearest each group's mean: each cell's output "
              "arrival and the delay it adds with the wire before it, ps.", ""]
    for gate, (pin, cells) in shown.items():
        gates = sum(tree[cell]["kind"] == "gate" for cell in cells)
        lines += [f"{gate}: {pin}, depth {len(cells)}, {gates} gates, arrival {ps(fast[pin]['arrival'])}"]
        previous = tree[cells[0]]["in"]
        rows = []
        for cell in cells:
            rows.append([cell, tree[cell]["master"], ps(tree[cell]["out"]), ps(tree[cell]["out"] - previous)])
            previous = tree[cell]["out"]
        rows.append([pin, "", ps(fast[pin]["arrival"]), ps(fast[pin]["arrival"] - previous)])
        lines += text_table(["cell", "master", "arrival", "adds"], rows) + [""]
    lines_out["merge_weights.txt"] = lines

    # summary
    lines = [f"Clock tree and hold buffers of {options.database}, func constraints, routed parasitics, "
             "each corner in a session of its own.", ""]
    rows = []
    for corner, tag in CORNERS:
        registers = summary[(corner, "register")]
        macros = summary[(corner, "macro")]
        rows.append([tag, registers["count"], ps(registers["root"]), ps(registers["earliest"]), ps(registers["latest"]),
                     ps(registers["spread"]), ps(registers["mean"]), ps(registers["mean"] - registers["root"]),
                     ps(macros["mean"]), ps(macros["earliest"]), ps(macros["latest"])])
    lines += text_table(["corner", "registers", "root input", "earliest", "latest", "spread", "mean",
                         "insertion", "macro mean", "macro earliest", "macro latest"], rows)
    lines += [""]
    rows = []
    for name, title in CLASSES + [("all", "hold buffers")] + [(kind, title) for kind, title in TREE_KINDS] + \
            [("tree", "clock tree")]:
        count, area, watts = class_figures[name]
        rows.append([title, count, f"{area:.2f}", f"{1e3 * watts:.1f}", f"{100.0 * watts / full_load:.2f}%"])
    lines += text_table(["cells", "count", "area um2", "power uW", "share of full load"], rows)
    lines += ["", f"full load (make power, TT, estimate) {full_load:.3f} mW", merge_line]
    lines_out["summary.txt"] = lines

    os.makedirs(options.out, exist_ok=True)
    for name, lines in lines_out.items():
        with open(os.path.join(options.out, name), "w") as file:
            file.write("\n".join(lines) + "\n")
    print("\n".join(lines_out["summary.txt"]))


try:
    main()
except (OSError, Unreadable) as problem:
    print(f"clock report: {problem}")
    print("CLOCK REPORT FAIL")
    sys.exit(1)
