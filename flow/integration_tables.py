import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

CORNERS = ["slow", "typical", "fast"]
PARTS = ["layout"] + [f"{part}_{corner}" for part in ("clock", "shift") for corner in CORNERS]


def fail(message):
    sys.exit(f"integration: {message}")


def read_figures(folder, part):
    path = os.path.join(folder, f"{part}.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[-1] != ["end", part.split("_")[0]]:
        fail(f"{path} does not end with its end line, so its session stopped early")
    return path, lines[:-1]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: no number in: {' '.join(line)}")


# layout session
def read_layout(folder):
    path, lines = read_figures(folder, "layout")
    layout = collections.defaultdict(list)
    shapes = {"die": 5, "pin": 10, "supply_pin": 7, "supply_wire": 8, "keepout": 5, "placement_blockage": 6,
              "routing_blockage": 6, "routing_layer": 3, "scan_flops": 2, "chain": 8}
    for line in lines:
        kind = line[0]
        if kind not in shapes or len(line) != shapes[kind]:
            fail(f"{path}: unparsed line: {' '.join(line)}")
        layout[kind].append(line[1:])
    for kind in ("die", "pin", "supply_pin", "supply_wire", "keepout", "routing_layer", "scan_flops", "chain"):
        if not layout[kind]:
            fail(f"{path} has no {kind} line")
    return path, layout


def read_clock(folder, corner):
    path, lines = read_figures(folder, f"clock_{corner}")
    clock = {"ports": {}}
    for line in lines:
        if line[0] == "die" and len(line) == 5:
            continue
        if line[0] == "clock_load" and len(line) == 4 and line[1] == corner:
            clock["at_port"] = max(clock.get("at_port", 0.0), number(line[3], path, line))
        elif line[0] == "registers" and len(line) == 4 and line[1] == corner:
            clock["registers"] = int(line[2])
            clock["mean"] = number(line[3], path, line)
        elif line[0] == "port_register" and len(line) == 4 and line[1] == corner:
            clock["ports"][line[2]] = number(line[3], path, line)
        elif line[0] == "port_register_count" and len(line) == 3 and line[1] == corner:
            clock["port_count"] = int(line[2])
        else:
            fail(f"{path}: unparsed line: {' '.join(line)}")
    for key in ("at_port", "registers", "port_count"):
        if key not in clock:
            fail(f"{path} has no {key} figure")
    if clock["port_count"] != len(clock["ports"]) or not clock["ports"]:
        fail(f"{path}: {clock['port_count']} port registers, {len(clock['ports'])} with a clock arrival")
    return clock


def read_shift(folder, corner):
    path, lines = read_figures(folder, f"shift_{corner}")
    shift = {}
    for line in lines:
        if line[0] == "die" and len(line) == 5:
            continue
        if line[0] != "shift" or len(line) != 6 or line[1] != corner or line[3] not in ("setup", "hold"):
            fail(f"{path}: unparsed line: {' '.join(line)}")
        if line[5] == "none":
            fail(f"{path}: no {line[3]} path in the group {line[2]}")
        shift[(line[2], line[3])] = (number(line[4], path, line), line[5])
    for group in ("links", "scan_in", "scan_out", "all"):
        for check in ("setup", "hold"):
            if (group, check) not in shift:
                fail(f"{path} has no {check} figure for {group}")
    return shift


# sign-off report and its ir logs
def read_ir(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir check")
    rails = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        text = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match or not text:
            fail(f"{path}: unparsed ir item: {item['name']}: {item['text']}")
        rails[match.group(1)] = {
            "status": item["status"], "percent": float(text.group(1)), "limit": float(text.group(2)),
            "mv": float(text.group(3)), "at": text.group(4), "x": float(text.group(5)), "y": float(text.group(6)),
        }
    sources = {}
    for note in check.get("notes", []):
        for net, count, layer in re.findall(r"(\w+) over its (\d+) pin shapes on (\w+)", note):
            sources[net] = (int(count), layer)
    if not re.match(r"static, with ideal supplies: ", " ".join(check.get("notes", []))):
        fail(f"{path}: the ir check has no note on its supply points")
    keys = {"Net": "net", "Corner": "corner", "Total power": "power", "Supply voltage": "supply",
            "Worstcase voltage": "worst_voltage", "Average voltage": "average_voltage",
            "Average IR drop": "average_drop", "Worstcase IR drop": "worst_drop", "Percentage drop": "log_percent",
            "Maximum current": "max_current", "Average current": "average_current",
            "Number of resistors": "resistors"}
    for net, rail in rails.items():
        if net not in sources:
            fail(f"{path}: the ir check names no supply points for {net}")
        rail["sources"] = sources[net]
        log = os.path.join(signoff, "ir", f"{net}.log")
        if not os.path.isfile(log):
            fail(f"{log} is missing")
        for line in open(log):
            line = line.strip()
            if not line or re.fullmatch(r"#+( (IR report|EM analysis) #+)?", line) or line == "SCRIPT FINISHED":
                continue
            if re.fullmatch(r"\[INFO PSM-0040\] All shapes on net \w+ are connected\.", line):
                continue
            field = re.fullmatch(r"([A-Za-z ]+?)\s*: (\S+)( \S+)?", line)
            if not field or field.group(1) not in keys:
                fail(f"{log}: unparsed line: {line}")
            rail[keys[field.group(1)]] = field.group(2)
        for key in ("supply", "worst_drop", "average_drop", "power", "log_percent"):
            if key not in rail:
                fail(f"{log} has no {key}")
        if abs(float(rail["log_percent"]) - rail["percent"]) > 0.01:
            fail(f"{log} gives {rail['log_percent']} %, the report {rail['percent']} %")
    if not rails:
        fail(f"{path}: the ir check names no rail")
    return check["status"], rails


# tables
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def pitch_text(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return "one pin"
    common, count = collections.Counter(steps).most_common(1)[0]
    text = f"{common:.3f} ({count} of {len(steps)})"
    if min(steps) != common:
        text += f", least {min(steps):.3f}"
    return text


def pins_section(layout, out):
    pins = []
    for name, direction, side, layers, position, *box in layout["pin"]:
        pins.append({"name": name, "direction": direction, "side": side, "layer": layers,
                     "position": float(position), "box": [float(value) for value in box]})
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    pins.sort(key=lambda pin: (order[pin["side"]], pin["position"]))
    with open(os.path.join(out, "pins.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "direction", "side", "layer", "position_um", "x0_um", "y0_um", "x1_um", "y1_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["direction"], pin["side"], pin["layer"], f"{pin['position']:.3f}"]
                            + [f"{value:.3f}" for value in pin["box"]])
    rows = []
    groups = collections.defaultdict(list)
    for pin in pins:
        groups[(pin["side"], pin["layer"])].append(pin)
    for (side, layer), members in sorted(groups.items(), key=lambda item: order[item[0][0]]):
        first, last = members[0], members[-1]
        buses = sorted({re.sub(r"\[\d+\]$", "", pin["name"]) for pin in members})
        rows.append([side, layer, str(len(members)), ", ".join(f"``{bus}``" for bus in buses),
                     f"``{first['name']}`` at {first['position']:.3f}", f"``{last['name']}`` at {last['position']:.3f}",
                     pitch_text([pin["position"] for pin in members])])
    return pins, table("Signal pins by edge and layer (positions in um, south to north or west to east)",
                       ["edge", "layer", "pins", "ports", "first", "last", "pitch, most common"], rows)


def clock_section(clocks):
    rows = []
    for corner in CORNERS:
        clock = clocks[corner]
        arrivals = clock["ports"]
        mean = clock["mean"]
        farthest = max(arrivals, key=lambda name: abs(arrivals[name] - mean))
        rows.append([corner, f"{clock['at_port']:.1f}", f"{mean:.1f} ({clock['registers']})",
                     f"{mean - clock['at_port']:.1f}",
                     f"{statistics.mean(arrivals.values()):.1f} ({len(arrivals)})", f"{min(arrivals.values()):.1f}",
                     f"{max(arrivals.values()):.1f}", f"{max(arrivals.values()) - min(arrivals.values()):.1f}",
                     f"{arrivals[farthest] - mean:+.1f} ``{farthest}``"])
    return table("Clock arrival in ps, midway between early and late, func mode",
                 ["corner", "at the root buffer", "register mean (registers)", "root buffer to register mean",
                  "port register mean (registers)", "earliest", "latest", "spread", "farthest from the mean"], rows)


def scan_section(layout, shifts):
    rows = []
    total = 0
    for chain, length, buffers, inverters, end, head, tail in sorted(layout["chain"], key=lambda row: int(row[0])):
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} from scan_in[{chain}] ends at {end}")
        total += int(length)
        inversions = int(length) + int(inverters)
        rows.append([f"``scan_in[{chain}]``", length, buffers, inverters,
                     "inverted" if inversions % 2 else "not inverted", f"``{head}``", f"``{tail}``"])
    flops = int(layout["scan_flops"][0][0])
    if total != flops or len(rows) != 8:
        fail(f"{len(rows)} chains hold {total} of {flops} scan flops")
    chains = table("Scan chains, scan_in[k] to scan_out[k]",
                   ["chain", "flops", "buffers", "inverters", "scan_out against scan_in", "first flop", "last flop"], rows)
    rows = []
    names = {"links": "register to scan input", "scan_in": "from scan_in", "scan_out": "to scan_out",
             "all": "every path"}
    for group in ("links", "scan_in", "scan_out", "all"):
        row = [names[group]]
        for corner in CORNERS:
            setup, _ = shifts[corner][(group, "setup")]
            hold, _ = shifts[corner][(group, "hold")]
            row.append(f"{setup:.1f} / {hold:.1f}")
        rows.append(row)
    timing = table("Shift mode slack in ps, setup / hold, at 10 ns",
                   ["paths", "slow", "typical", "fast"], rows)
    worst = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            slack, endpoint = shifts[corner][("all", check)]
            worst.append(f"{corner} {check}: {slack:.1f} ps at ``{endpoint}``")
    return chains + "\n" + timing + "\nWorst endpoints in shift mode:\n\n" + "\n".join(f"* {line}" for line in worst) + "\n"


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def keepout_section(layout):
    keepout = [float(value) for value in layout["keepout"][0]]
    die = [float(value) for value in layout["die"][0]]
    routing = [row[0] for row in layout["routing_layer"] if re.fullmatch(r"M\d+", row[0])]
    blocked = [layer for layer, *box in layout["routing_blockage"] if covers([float(value) for value in box], keepout)]
    placement = [kind for kind, *box in layout["placement_blockage"]
                 if kind == "hard" and covers([float(value) for value in box], keepout)]
    if not placement:
        fail("the keep-out has no hard placement blockage")
    free = [layer for layer in routing if layer not in blocked]
    crossing = collections.Counter()
    for net, layer, shape, *box in layout["supply_wire"]:
        if shape == "STRIPE" and overlaps([float(value) for value in box], keepout):
            crossing[(net, layer)] += 1
    rows = [
        ["box", f"x {keepout[0]:.3f} to {keepout[2]:.3f}, y {keepout[1]:.3f} to {keepout[3]:.3f} um "
                f"({keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um, "
                f"{(keepout[2] - keepout[0]) / (die[2] - die[0]):.1%} of the width, "
                f"{(keepout[3] - keepout[1]) / (die[3] - die[1]):.1%} of the height)"],
        ["placement blockage", "hard, over the whole box"],
        ["routing blockages", ", ".join(blocked)],
        ["layers not blocked", ", ".join(free)],
        ["block straps crossing it", ", ".join(f"{count} {layer} {net}" for (net, layer), count in sorted(crossing.items(),
                                                                                                          key=lambda item: (item[0][1], item[0][0])))],
    ]
    return free, table("Keep-out", ["item", "value"], rows, [25, 75])


def power_section(layout, rails, ir_status):
    rows = []
    pins = collections.defaultdict(list)
    for net, layer, *box in layout["supply_pin"]:
        pins[(net, layer)].append([float(value) for value in box])
    for (net, layer), boxes in sorted(pins.items()):
        full = [box for box in boxes if box[3] - box[1] > 1.0 or box[2] - box[0] > 2.0]
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in full})
        centres = sorted(round((box[0] + box[2]) / 2, 3) for box in full)
        rows.append([net, layer, f"{len(full)} straps ({len(boxes)} shapes)", ", ".join(f"{width:.3f}" for width in widths),
                     pitch_text(centres), f"x {centres[0]:.3f} to {centres[-1]:.3f}"])
    pin_table = table("Supply pins (um)", ["net", "layer", "pins", "width", "pitch, most common", "centres"], rows)
    rows = []
    stripes = collections.defaultdict(list)
    for net, layer, shape, *box in layout["supply_wire"]:
        if shape in ("STRIPE", "FOLLOWPIN"):
            stripes[(layer, net, shape)].append([float(value) for value in box])
    for (layer, net, shape), boxes in sorted(stripes.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
        vertical = sum(box[3] - box[1] > box[2] - box[0] for box in boxes) > len(boxes) / 2
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
        centres = sorted({round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for box in boxes})
        rows.append([layer, net, "rails" if shape == "FOLLOWPIN" else "vertical straps" if vertical else "horizontal straps",
                     str(len(centres)), ", ".join(f"{width:.3f}" for width in widths), pitch_text(centres)])
    strap_table = table("Supply wiring (um)", ["layer", "net", "kind", "tracks", "width", "pitch, most common"], rows)
    rows = []
    for net, rail in sorted(rails.items()):
        supply = float(rail["supply"])
        volts = supply if supply > 0 else float(rails.get("VDD", rail)["supply"])
        budget_mv = rail["limit"] / 100 * volts * 1000
        left = budget_mv - rail["mv"]
        count, layer = rail["sources"]
        rows.append([net, f"{rail['percent']:.2f} % ({rail['mv']:.2f} mV)",
                     f"{float(rail['average_drop']) * 1000:.2f} mV",
                     f"``{rail['at']}`` ({rail['x']:.3f}, {rail['y']:.3f})",
                     f"{count} pin shapes on {layer}, held ideal", f"{rail['limit']:.0f} % ({budget_mv:.1f} mV)",
                     f"{rail['limit'] - rail['percent']:.2f} % ({left:.1f} mV)", rail["status"]])
    ir_table = table(f"Static IR drop by rail, sign-off ir check ({ir_status}), "
                     f"at the workload's {float(next(iter(rails.values()))['power']) * 1000:.1f} mW",
                     ["rail", "worst drop", "average drop", "worst at", "supply points", "budget",
                      "left for the chip's grid", "status"], rows)
    return pin_table + "\n" + strap_table + "\n" + ir_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path, layout = read_layout(args.figures)
    clocks = {corner: read_clock(args.figures, corner) for corner in CORNERS}
    shifts = {corner: read_shift(args.figures, corner) for corner in CORNERS}
    ir_status, rails = read_ir(args.signoff)

    os.makedirs(args.out, exist_ok=True)
    pins, pin_table = pins_section(layout, args.out)
    free, keepout_table = keepout_section(layout)
    sections = [
        ("Pins", pin_table + f"\nEvery pin is listed in pins.csv ({len(pins)} pins).\n"),
        ("Clock", clock_section(clocks)),
        ("Scan chains", scan_section(layout, shifts)),
        ("Keep-out", keepout_table),
        ("Power", power_section(layout, rails, ir_status)),
    ]
    text = ["Integration figures", "===================", ""]
    for title, body in sections:
        text += [title, "-" * len(title), "", body]
    with open(os.path.join(args.out, "integration.rst"), "w") as file:
        file.write("\n".join(text))
    print(f"integration: {os.path.join(args.out, 'integration.rst')} and pins.csv written")


main()
