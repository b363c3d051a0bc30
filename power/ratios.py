#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

from window import MERGE_CYCLES, MERGE_FROM, MERGE_TO, SYMBOL_CYCLES, markers, read_meta, windows

PERIOD_NS = 0.9042

# one-beam runs with beam 0, 1 and 2 alone, the worst of which is held to the limit
ONE_BEAM = ["one_beam", "one_beam1", "one_beam2"]
RUNS = {"full": "workload", "idle": "idle", "one_beam": "one_beam", "one_beam1": "one_beam1", "one_beam2": "one_beam2"}
TITLES = {"full": "full load", "idle": "idle", "one_beam": "beam 0 alone", "one_beam1": "beam 1 alone",
          "one_beam2": "beam 2 alone"}
WINDOWS = [("full", "steady"), ("full", "merge"), ("idle", "steady")]
WINDOWS += [(workload, window) for workload in ONE_BEAM for window in ("steady", "merge")]
IDLE_LIMIT = 15.0
ONE_BEAM_LIMIT = 60.0
GATED_LIMIT = 90.0
ANNOTATED_LIMIT = 90.0

# instances sum to the report's total within this, and the clock tree to its clock group
SUM_TOLERANCE = 0.1
CLOCK_TOLERANCE = 1.0

UNITS = [
    ("collector", "u_collector."),
    ("lanes", "g_lane["),
    ("merge engine", "u_merge."),
    ("weights", "u_weights."),
    ("configuration", "u_cfg."),
    ("control", "u_ctrl."),
    ("output", "u_output."),
]
CATEGORIES = ["clock tree", "macros"] + [unit for unit, _ in UNITS] + ["shared"]
KINDS = ["internal", "switching", "leakage"]


class Unreadable(Exception):
    pass


def find(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Unreadable(f"no {what}")
    return match


def share(match):
    done = int(match.group(1))
    total = int(match.group(2))
    if total == 0:
        raise Unreadable(f"nothing counted in '{match.group(0)}'")
    return 100.0 * done / total


def read_report(text):
    report = {
        "netlist": find(r"^netlist (.+)$", text, "netlist line").group(1),
        "parasitics": find(r"^parasitics (.+)$", text, "parasitics line").group(1),
        "gated": share(find(r"^gated flops (\d+) of (\d+)$", text, "gated flop count")),
        "gated_line": find(r"^gated flops (\d+ of \d+)$", text, "gated flop count").group(1),
        "macros": find(r"^macros behind a clock gate (\d+ of \d+)$", text, "macro count").group(1),
        "windows": {},
    }
    sections = re.split(r"^workload (\S+ window \S+)$", text, flags=re.MULTILINE)
    found = dict(zip(sections[1::2], sections[2::2]))
    for workload, window in WINDOWS:
        name = f"{workload} window {window}"
        if name not in found:
            raise Unreadable(f"no section for workload {workload}, window {window}")
        section = found[name]
        total = find(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$", section, f"total power of {name}")
        clock = find(r"^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", section, f"clock group of {name}")
        watts = float(total.group(4))
        if not watts > 0.0:
            raise Unreadable(f"total power of {name} is {watts}")
        report["windows"][(workload, window)] = {
            "total": watts * 1e3,
            "clock": float(clock.group(4)) * 1e3,
            "activity": find(r"^activity (\S+)$", section, f"activity file of {name}").group(1),
            "pins": share(find(r"^pins annotated (\d+) of (\d+)$", section, f"pin annotation of {name}")),
            "flops": share(find(r"^flop outputs annotated (\d+) of (\d+)$", section,
                                f"flop output annotation of {name}")),
        }
    return report


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_connections(path):
    cells = {}
    masters = {}
    drivers = {}
    loads = {}
    outputs = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 4:
                cells[fields[1]] = fields[3]
                masters[fields[1]] = fields[2]
            elif fields[0] == "port" and len(fields) == 4:
                _, name, direction, net = fields
                if direction == "input":
                    drivers[net] = ("port", name)
                else:
                    loads.setdefault(net, []).append(("port", name, ""))
            elif fields[0] == "pin" and len(fields) == 4:
                _, pin, direction, net = fields
                instance, _, pin_name = pin.rpartition("/")
                if direction == "output":
                    drivers[net] = ("cell", instance)
                    outputs.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append(("cell", instance, pin_name))
            else:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
    if not cells:
        raise Unreadable(f"{path} lists no cells")
    if not any(driver == ("port", "clk") for driver in drivers.values()):
        raise Unreadable(f"{path} has no clk port")
    return cells, masters, loads, outputs, drivers


# the clock tree is every buffer, inverter and clock gate reached from clk through the same
def clock_tree(cells, loads, outputs, drivers):
    tree = set()
    nets = [net for net, driver in drivers.items() if driver == ("port", "clk")]
    while nets:
        net = nets.pop()
        for kind, instance, pin in loads.get(net, []):
            if kind != "cell" or instance in tree:
                continue
            if cells[instance] in ("buffer", "inverter") or (cells[instance] == "clock_gate" and pin == "CLK"):
                tree.add(instance)
                nets.extend(outputs.get(instance, []))
    return tree


# an unnamed cell belongs to a unit when every named cell that its output reaches
# through unnamed logic is that unit's; anything else, ports included, is shared
def categories(cells, loads, outputs, drivers):
    tree = clock_tree(cells, loads, outputs, drivers)
    bits = {unit: 1 << index for index, (unit, _) in enumerate(UNITS)}
    shared_bit = 1 << len(UNITS)
    sinks = {}
    for instance, kind in cells.items():
        if kind in ("register", "memory") or instance in tree or unit_of(instance):
            unit = unit_of(instance)
            sinks[instance] = bits[unit] if unit else shared_bit

    reach = {}
    for start in cells:
        if start in sinks or start in reach:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in reach:
                continue
            followers = [load[1] for net in outputs.get(instance, []) for load in loads.get(net, [])
                         if load[0] == "cell" and load[1] not in sinks]
            if not expanded:
                if instance in visiting:
                    raise Unreadable(f"a loop of unnamed logic passes {instance}")
                visiting.add(instance)
                stack.append((instance, True))
                stack.extend((follower, False) for follower in followers if follower not in reach)
                continue
            visiting.discard(instance)
            mask = 0
            for net in outputs.get(instance, []):
                for kind, load, _ in loads.get(net, []):
                    if kind == "port":
                        mask |= shared_bit
                    elif load in sinks:
                        mask |= sinks[load]
                    else:
                        mask |= reach[load]
            reach[instance] = mask

    names = {bit: unit for unit, bit in bits.items()}
    result = {}
    for instance, kind in cells.items():
        if kind == "memory":
            result[instance] = "macros"
        elif instance in tree:
            result[instance] = "clock tree"
        elif instance in sinks:
            result[instance] = unit_of(instance) or "shared"
        else:
            result[instance] = names.get(reach[instance], "shared")
    return result


# each macro is also kept under its own name
def read_instances(path, category):
    if not os.path.exists(path):
        raise Unreadable(f"no instance power file {path}")
    figures = {name: 0.0 for name in KINDS + ["total"] + CATEGORIES}
    figures.update({name: 0.0 for name, unit in category.items() if unit == "macros"})
    seen = set()
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in category:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[1:])
            figures["internal"] += internal
            figures["switching"] += switching
            figures["leakage"] += leakage
            figures["total"] += total
            figures[category[fields[0]]] += total
            if category[fields[0]] == "macros":
                figures[fields[0]] += total
            seen.add(fields[0])
    if len(seen) != len(category):
        raise Unreadable(f"{path} gives {len(seen)} of {len(category)} instances")
    return figures


def weighted(steady, merge, duty):
    if merge is None:
        return dict(steady)
    return {name: (1.0 - duty) * steady[name] + duty * merge[name] for name in steady}


# the sign-off adds macro_mw of its locked limits to each macro
def read_signoff(path, limits_path, cells, masters):
    notes = {"path": path}
    with open(limits_path, "rb") as file:
        allowance = tomllib.load(file).get("power", {}).get("macro_mw", {})
    notes["allowance_mw"] = sum(allowance.get(masters[instance], 0.0)
                                for instance, kind in cells.items() if kind == "memory")
    if path and os.path.exists(path):
        with open(path) as file:
            figures = json.load(file).get("figures", {})
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
            if name not in figures:
                raise Unreadable(f"{path} has no figure {name}")
            notes[name] = figures[name]
    return notes


def row(label, values):
    lines = [f"   * - {label}"]
    lines += [f"     - {value}" for value in values]
    return lines


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    lines += row(header[0], header[1:])
    for line in rows:
        lines += row(line[0], line[1:])
    return lines + [""]


def write_table(path, report, figures, columns, window_cycles, duty, results, signoff, run):
    lines = [".. generated by power/ratios.py", "", "Power at TT 0.7 V 25 C", "=" * 22, ""]
    lines += [f"Netlist {report['netlist']}, parasitics {report['parasitics']}. Figures rest on the "
              "typical-only SRAM views, so they are estimates.", ""]
    lines += [f"Each workload is measured in a steady window and, where the run has one, in a merge "
              f"window that holds the {MERGE_CYCLES} cycles from the cycle that takes a marker to the "
              f"load of the row-8 register after the swap. The merge window is weighted "
              f"{MERGE_CYCLES} / {SYMBOL_CYCLES:,} = {100.0 * duty:.2f}% and the steady window the rest, "
              "as in a symbol of real length. The idle run has no samples and so no marker or merge.", ""]
    lines += ["Beam 0 alone reads only macro ``_a`` of the active weight bank, beam 1 alone only macro ``_b`` and "
              "beam 2 alone both, so the highest of the three one-beam figures is held to the limit.", ""]
    lines += ["An unnamed cell belongs to a unit when every named cell (register, clock gate, macro) that "
              "its output reaches through unnamed logic belongs to that unit, and is shared otherwise. "
              "Registers outside the units, the raw and coupling stores' request registers and cells "
              "that reach a port are shared. The clock tree is every buffer, inverter and clock gate "
              "driven from clk through the same.", ""]

    def cell(values, name, total):
        value = values[name]
        return f"{value:.3f} ({100.0 * value / total:.1f}%)" if name != "total" else f"{value:.3f}"

    names = ["total"] + KINDS + CATEGORIES
    header = ["mW (share of total)"] + [TITLES[workload] for workload in RUNS]
    body = [[name] + [cell(figures[workload], name, figures[workload]["total"]) for workload in RUNS]
            for name in names]
    lines += table(header, body)

    header = ["mW, macro"] + [TITLES[workload] for workload in RUNS]
    macros = sorted(name for name in figures["full"] if name not in names)
    body = [[f"``{name}``"] + [f"{figures[workload][name]:.3f}" for workload in RUNS] for name in macros]
    lines += table(header, body)

    header = ["mW, by window"] + [f"{TITLES[workload]}, {window}" for workload, window in WINDOWS]
    body = [["cycles"] + [f"{first} to {last}" for first, last in (window_cycles[key] for key in WINDOWS)]]
    weights = {key: duty if key[1] == "merge" else 1.0 - duty if (key[0], "merge") in columns else 1.0
               for key in WINDOWS}
    body += [["weight"] + [f"{100.0 * weights[key]:.2f}%" for key in WINDOWS]]
    body += [[name] + [f"{columns[key][name]:.3f}" for key in WINDOWS] for name in names]
    lines += table(header, body)

    lines += table(["target", "limit", "measured", "result"], results, [40, 12, 34, 14])

    lines += ["Difference from the sign-off", "-" * 28, ""]
    macro_total = signoff["allowance_mw"]
    if "power_mw" in signoff:
        liberty = signoff["internal_power_mw"] + signoff["switching_power_mw"] + signoff["leakage_power_mw"]
        cycles = signoff["workload_ns"] / PERIOD_NS
        lines += [f"The sign-off's power check gives {signoff['power_mw']:.3f} mW (read from {signoff['path']}). "
                  f"That is {liberty:.3f} mW of Liberty power and {signoff['power_mw'] - liberty:.3f} mW for the "
                  f"macros, which its locked limits add without measuring them (macro_mw, {macro_total:.1f} mW "
                  f"for the seven macros). Its activity covers the whole test=workload run, "
                  f"{signoff['workload_ns']:,.1f} ns or {cycles:,.0f} cycles, from reset on.", ""]
    else:
        lines += [f"No sign-off report was read ({signoff['path'] or 'none given'}). The sign-off's power check "
                  f"adds {macro_total:.1f} mW for the seven macros from macro_mw of its locked limits to Liberty "
                  "power, and its activity covers the whole test=workload run from reset on.", ""]
    before = run["before"]
    after = run["cycles"] - before
    merge_share = run["merge"] / after
    rough = (before * figures["idle"]["total"]
             + after * (merge_share * columns[("full", "merge")]["total"]
                        + (1.0 - merge_share) * columns[("full", "steady")]["total"])) / run["cycles"]
    lines += [f"Of the {run['cycles']:,} cycles of that run, {before:,} "
              f"({100.0 * before / run['cycles']:.1f}%) come before the first frame with beams on, while "
              f"the configuration loads. Of the {after:,} after it, {run['merge']:,} "
              f"({100.0 * merge_share:.1f}%) lie in {run['merges']} merge windows, against "
              f"{100.0 * duty:.2f}% of a real symbol. Weighting the windows above by these shares, with the idle "
              f"window standing in for the configuration load, gives about {rough:.1f} mW of Liberty power for "
              "that run. This is a rough check only, since the configuration load also runs the collector, "
              "the decoder and the first merge.", ""]
    lines += [f"Full load here is {figures['full']['total']:.3f} mW of Liberty power, or "
              f"{figures['full']['total'] + macro_total:.3f} mW with the sign-off's macro allowance.", ""]

    with open(path, "w") as file:
        file.write("\n".join(lines))


# the bench's window_start is the first cycle whose frames have every beam on
def run_share(case):
    found, cycles = markers(case)
    before = read_meta(f"{case}.meta").get("window_start")
    if before is None:
        raise Unreadable(f"{case}.meta has no window_start")
    later = [marker for marker in found if marker + MERGE_FROM >= before]
    merge = sum(min(marker + MERGE_TO, cycles) - min(marker + MERGE_FROM, cycles) for marker in later)
    return {"cycles": cycles, "merge": merge, "merges": len(later), "before": before}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    try:
        with open(options.report) as file:
            report = read_report(file.read())
        cells, masters, loads, outputs, drivers = read_connections(os.path.join(options.instances, "pins.tsv"))
        category = categories(cells, loads, outputs, drivers)
        window_cycles = {}
        for workload, window in WINDOWS:
            window_cycles[(workload, window)] = windows(os.path.join(options.cases, RUNS[workload]))[window]
            if window_cycles[(workload, window)] is None:
                raise Unreadable(f"the {RUNS[workload]} run has no {window} window")
        columns = {}
        for workload, window in WINDOWS:
            columns[(workload, window)] = read_instances(
                os.path.join(options.instances, f"{workload}.{window}.tsv"), category)
        signoff = read_signoff(options.signoff, options.limits, cells, masters)
        run = run_share(os.path.join(options.cases, "workload"))
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, Unreadable) as problem:
        print(f"power: {problem}")
        print("POWER FAIL")
        sys.exit(1)

    failures = []
    for key, values in columns.items():
        measured = report["windows"][key]
        name = f"{key[0]}, {key[1]} window"
        if abs(values["total"] - measured["total"]) > SUM_TOLERANCE / 100.0 * measured["total"]:
            failures.append(f"{name}: instances sum to {values['total']:.4f} mW, the report gives "
                            f"{measured['total']:.4f} mW")
        if abs(values["clock tree"] - measured["clock"]) > CLOCK_TOLERANCE / 100.0 * measured["total"]:
            failures.append(f"{name}: the clock tree sums to {values['clock tree']:.4f} mW, the report's "
                            f"clock group is {measured['clock']:.4f} mW")
        if measured["flops"] < ANNOTATED_LIMIT:
            failures.append(f"{name} annotates only {measured['flops']:.1f}% of flop outputs")

    duty = MERGE_CYCLES / SYMBOL_CYCLES
    figures = {workload: weighted(columns[(workload, "steady")], columns.get((workload, "merge")), duty)
               for workload in RUNS}
    full = figures["full"]["total"]
    results = []
    print(f"power at TT 0.7 V 25 C on {report['netlist']}, parasitics {report['parasitics']} (estimates)")
    print(f"merge window weight {100.0 * duty:.2f}% ({MERGE_CYCLES} of {SYMBOL_CYCLES} cycles)")
    print(f"{'window':22} {'cycles':>13} {'mW':>8} {'pins':>7} {'flop Q':>7}")
    for key in WINDOWS:
        first, last = window_cycles[key]
        measured = report["windows"][key]
        print(f"{key[0] + ', ' + key[1]:22} {first:>6}-{last:<6} {columns[key]['total']:8.3f} "
              f"{measured['pins']:6.1f}% {measured['flops']:6.1f}%")
    ratios = {workload: 100.0 * figures[workload]["total"] / full for workload in RUNS}
    for workload in RUNS:
        text = f"{workload:10} {figures[workload]['total']:8.3f} mW"
        if workload != "full":
            limit = IDLE_LIMIT if workload == "idle" else ONE_BEAM_LIMIT
            text += f"  {ratios[workload]:.1f}% of full load, limit {limit:.0f}%"
        print(text)

    def ratio_row(label, workload, limit):
        values = figures[workload]
        passed = ratios[workload] <= limit
        results.append([label, f"{limit:.0f}%", f"{ratios[workload]:.1f}% ({values['total']:.3f} of {full:.3f} mW)",
                        "pass" if passed else "FAIL"])
        return passed

    if not ratio_row("idle / full load", "idle", IDLE_LIMIT):
        failures.append(f"idle power is {ratios['idle']:.1f}% of full load, above {IDLE_LIMIT:.0f}%")
    for workload in ONE_BEAM:
        ratio_row(f"{TITLES[workload]} / full load", workload, ONE_BEAM_LIMIT)
    worst = max(ONE_BEAM, key=lambda workload: ratios[workload])
    print(f"worst one beam: {TITLES[worst]}, {ratios[worst]:.1f}% of full load, limit {ONE_BEAM_LIMIT:.0f}%")
    if not ratio_row(f"worst one beam ({TITLES[worst]}) / full load", worst, ONE_BEAM_LIMIT):
        failures.append(f"{TITLES[worst]} draws {ratios[worst]:.1f}% of full load, above {ONE_BEAM_LIMIT:.0f}%")
    passed = report["gated"] >= GATED_LIMIT
    results.append(["flops behind a clock gate", f"{GATED_LIMIT:.0f}%",
                    f"{report['gated']:.1f}% ({report['gated_line']})", "pass" if passed else "FAIL"])
    gated, macros = (int(count) for count in report["macros"].split(" of "))
    results.append(["macros behind a clock gate", "every macro", report["macros"],
                    "pass" if gated == macros else "FAIL"])
    if gated != macros:
        failures.append(f"only {report['macros']} macros are behind a clock gate")
    print(f"flops behind a clock gate {report['gated']:.1f}% (at least {GATED_LIMIT:.0f}%), "
          f"macros {report['macros']}")
    if not passed:
        failures.append(f"only {report['gated']:.1f}% of flops are behind a clock gate")

    write_table(options.table, report, figures, columns, window_cycles, duty, results, signoff, run)
    print(f"table {options.table}")
    for failure in failures:
        print(f"miss: {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    sys.exit(1 if failures else 0)


main()
