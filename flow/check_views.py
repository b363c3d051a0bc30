import argparse
import collections
import os
import re
import sys

import klayout.db

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"check-views: FAIL {message}")
    elif len(failures) == 21:
        print("check-views: further differences are counted only")


def read_block(path):
    units, die, pins = None, None, collections.defaultdict(list)
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "die":
                die = tuple(int(word) for word in words[1:])
            elif words[0] == "pin":
                pins[words[1]].append((words[2], *(int(word) for word in words[3:])))
    if units is None or die is None or not pins:
        raise SystemExit(f"check-views: FAIL {path} lacks units, die or pins")
    return units, die, pins


def read_lef(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO bfc$(.*?)^END bfc$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"check-views: FAIL {path} has no MACRO bfc")
    body = macro.group(1)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"check-views: FAIL {path} has no SIZE")
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    scale = lambda value: round(float(value) * units)
    outline = (scale(x0), scale(y0), scale(x0 + float(size.group(1))), scale(y0 + float(size.group(2))))
    pins = collections.defaultdict(list)
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        layer = None
        for statement in pin.group(2).split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                numbers = words[words.index("RECT") + 1:]
                pins[pin.group(1)].append((layer, *(scale(word) for word in numbers[-4:])))
            elif "POLYGON" in words or "PATH" in words:
                fail(f"LEF pin {pin.group(1)} has a shape this check does not read")
    return outline, pins


def read_layer_map(path):
    text = open(path).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def read_gds(path, units, layer_names):
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = lambda value: round(value * layout.dbu * units)
    numbers = {name: key for key, name in layer_names.items()}
    index = lambda name: layout.find_layer(*numbers[name])
    outline = None
    if index("DIEAREA") is not None:
        boxes = [shape.bbox() for shape in top.shapes(index("DIEAREA")).each()]
        if len(boxes) == 1:
            outline = tuple(scale(value) for value in (boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top))
    labelled = collections.defaultdict(list)
    unlabelled = collections.defaultdict(list)
    for name in sorted(set(layer_names.values())):
        if not name.endswith(".PIN") or index(name) is None:
            continue
        metal = name[:-4]
        labels = []
        if index(metal + ".LABEL") is not None:
            labels = [shape.text for shape in top.shapes(index(metal + ".LABEL")).each() if shape.is_text()]
        for shape in top.shapes(index(name)).each():
            box = shape.bbox()
            rect = (metal, *(scale(value) for value in (box.left, box.bottom, box.right, box.top)))
            owners = {label.string for label in labels if box.contains(klayout.db.Point(label.x, label.y))}
            if len(owners) > 1:
                fail(f"GDS pin shape {rect} carries the labels {sorted(owners)}")
            if owners:
                labelled[owners.pop()].append(rect)
            else:
                unlabelled[metal].append(rect)
    return outline, labelled, unlabelled


def side(rect, die):
    layer, left, bottom, right, top = rect
    edges = [name for name, touches in (("west", left <= die[0]), ("east", right >= die[2]),
                                        ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "+".join(edges)


def compare_pins(view, pins, block, die):
    for name in sorted(set(block) | set(pins)):
        mine, theirs = sorted(pins.get(name, [])), sorted(block.get(name, []))
        if mine == theirs:
            continue
        if not mine:
            fail(f"{view} lacks pin {name}")
        elif not theirs:
            fail(f"{view} has pin {name}, which the block lacks")
        else:
            places = lambda rects: sorted({(rect[0], side(rect, die)) for rect in rects})
            fail(f"{view} pin {name}: {places(mine)} {mine[:2]} against the block's {places(theirs)} {theirs[:2]}")


def check_layout(args):
    units, die, block = read_block(os.path.join(args.block, "block.pins"))
    lef_outline, lef_pins = read_lef(os.path.join(args.views, "bfc.lef"), units)
    gds_outline, gds_pins, gds_loose = read_gds(os.path.join(args.views, "bfc.gds"), units, read_layer_map(args.layers))

    to_um = lambda box: f"{(box[2] - box[0]) / units:.3f} x {(box[3] - box[1]) / units:.3f} um at ({box[0] / units:g}, {box[1] / units:g})"
    print(f"check-views: block outline {to_um(die)}")
    for view, outline in (("LEF", lef_outline), ("GDS", gds_outline)):
        if outline != die:
            fail(f"{view} outline {to_um(outline) if outline else 'missing'} against the block's {to_um(die)}")

    # the supply straps carry one label a net, so their shapes are compared as one set a layer
    supplies = {name for name, rects in block.items() if len(rects) > 1}
    gds_signals = {name: rects for name, rects in gds_pins.items() if name not in supplies}
    compare_pins("LEF", lef_pins, block, die)
    compare_pins("GDS", gds_signals, {name: rects for name, rects in block.items() if name not in supplies}, die)
    gds_supply = collections.Counter(rect for name in supplies for rect in gds_pins.get(name, []))
    gds_supply.update(rect for rects in gds_loose.values() for rect in rects)
    block_supply = collections.Counter(rect for name in supplies for rect in block[name])
    if gds_supply != block_supply:
        fail(f"GDS supply pin shapes: {sum(gds_supply.values())}, {len(gds_supply - block_supply)} not in the block; "
             f"block {sum(block_supply.values())}, {len(block_supply - gds_supply)} not in the GDS")
    for name in supplies:
        if name not in gds_pins:
            fail(f"GDS has no label of {name} on a pin shape")
        elif not set(gds_pins[name]) <= set(block[name]):
            fail(f"GDS label {name} lies on a shape of another net")

    counts = collections.Counter()
    for name, rects in block.items():
        if name in supplies:
            counts.update((rect[0], "supply shapes") for rect in rects)
        else:
            counts.update({(rect[0], side(rect, die)) for rect in rects})
    print("check-views: block pins by layer and side: " + ", ".join(
        f"{layer} {where} {count}" for (layer, where), count in sorted(counts.items())))
    print(f"check-views: {len(block)} pins, {sum(len(rects) for rects in block.values())} shapes compared in LEF and GDS")


def read_liberty(path):
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{', text):
        depth, end = 1, pin.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[pin.end():end]
        for group in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", group.group(1)).group(1)
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}.get(kind)
            if not kind:
                continue
            for table in re.finditer(r"(rise|fall)_constraint\(scalar\) \{\s*values\(\"([^\"]*)\"\)"
                                     r"|cell_(rise|fall)\(\w+\) \{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\)",
                                     group.group(1)):
                if table.group(1):
                    arcs[(pin.group(1), kind, table.group(1))] = float(table.group(2))
                else:
                    points = [float(value) for value in table.group(4).split(",")]
                    values = [float(value) for value in table.group(5).split(",")]
                    arcs[(pin.group(1), kind, table.group(3))] = (points, values)
    nominal = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    return arcs, nominal.group(1) if nominal else "missing"


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            return values[index] + (values[index + 1] - values[index]) * (x - points[index]) / (points[index + 1] - points[index])


def read_arcs(path):
    load, arcs = None, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "load":
                load = float(words[1])
            else:
                arcs[tuple(words[:3])] = float(words[3])
    if load is None or not arcs:
        raise SystemExit(f"check-views: FAIL {path} has no load or no arcs")
    return load, arcs


def check_timing(args, corner):
    lib, voltage = read_liberty(os.path.join(args.views, f"bfc_{corner}.lib"))
    load, block = read_arcs(os.path.join(args.block, f"block_{corner}.arcs"))
    late = "max" if corner == "slow" else "min"
    other = "min" if late == "max" else "max"
    if not lib:
        fail(f"bfc_{corner}.lib has no port arc")
    worst = collections.defaultdict(lambda: (0.0, None))
    gap = (0.0, None)
    for key in sorted(set(lib) | {(port, kind.rsplit("_", 1)[0] if kind.startswith("clock") else kind, rf)
                                  for port, kind, rf in block}):
        port, kind, rf = key
        block_key = (port, f"{kind}_{late}" if kind == "clock_to_output" else kind, rf)
        if key not in lib or block_key not in block:
            fail(f"{corner} {port} {kind} {rf}: {'no Liberty arc' if key not in lib else 'no block path'}")
            continue
        value = lib[key] if kind != "clock_to_output" else interpolate(*lib[key], load)
        difference = value - block[block_key]
        if worst[kind][1] is None or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{port} {rf}")
        if abs(difference) > args.tolerance:
            fail(f"{corner} {port} {kind} {rf}: Liberty {value:.2f} ps, block {block[block_key]:.2f} ps")
        if kind == "clock_to_output":
            spread = block[(port, f"{kind}_max", rf)] - block[(port, f"{kind}_min", rf)]
            gap = max(gap, (spread, f"{port} {rf}"))
    print(f"check-views: {corner} (nom_voltage {voltage}), {len(lib)} arcs, clock to output the {'late' if late == 'max' else 'early'} "
          f"arrival at {load:g} fF; largest differences: " + ", ".join(
              f"{kind} {difference:+.2f} ps ({where})" for kind, (difference, where) in sorted(worst.items())))
    print(f"check-views: {corner} late less early clock to output, up to {gap[0]:.1f} ps ({gap[1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    check_layout(args)
    for corner in ("slow", "fast"):
        check_timing(args, corner)
    if failures:
        print(f"check-views: FAIL, {len(failures)} of the compared items differ")
        sys.exit(1)
    print(f"check-views: PASS, LEF and GDS match the block, port arcs within {args.tolerance:g} ps at both corners")


if __name__ == "__main__":
    main()
