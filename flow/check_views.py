import argparse
import collections
import os
import re
import sys
import types

import klayout.db

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"check-views: FAIL {message}")
    elif len(failures) == 21:
        print("check-views: further differences are counted only")


def read_block(path):
    block = types.SimpleNamespace(units=None, die=None, keepout=None, layers=None, pins=collections.defaultdict(list),
                                  blocked=set(), inside=collections.defaultdict(list), cells=[])
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[0] == "units" and len(words) == 2:
                block.units = int(words[1])
            elif words[0] in ("die", "keepout") and len(words) == 5:
                setattr(block, words[0], tuple(int(word) for word in words[1:]))
            elif words[0] == "pin" and len(words) == 7:
                block.pins[words[1]].append((words[2], *(int(word) for word in words[3:])))
            elif words[0] == "blocked" and len(words) == 2:
                block.blocked.add(words[1])
            elif words[0] == "inside" and len(words) == 8:
                block.inside[words[1]].append((words[2], words[3], tuple(int(word) for word in words[4:])))
            elif words[0] == "cell" and len(words) == 2:
                block.cells.append(words[1])
            elif words[0] == "layers":
                block.layers = words[1:]
            else:
                raise SystemExit(f"check-views: FAIL {path} line {number} not read: {line.strip()}")
    if None in (block.units, block.die, block.keepout, block.layers) or not block.pins:
        raise SystemExit(f"check-views: FAIL {path} lacks units, die, keep-out, layers or pins")
    return block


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
    section = re.search(r"^\s*OBS$(.*?)^\s*END$", body, re.M | re.S)
    if not section:
        raise SystemExit(f"check-views: FAIL {path} has no OBS")
    obstructions, layer = collections.defaultdict(list), None
    for statement in section.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            obstructions[layer].append(tuple(scale(word) for word in words[1:]))
        elif words:
            fail(f"LEF obstruction statement this check does not read: {' '.join(words)}")
    return outline, pins, obstructions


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
    layout = read_block(os.path.join(args.block, "block.layout"))
    units, die, block = layout.units, layout.die, layout.pins
    lef_outline, lef_pins, lef_obstructions = read_lef(os.path.join(args.views, "bfc.lef"), units)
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

    check_obstructions(layout, lef_obstructions, lef_pins)


def clip(rect, box):
    left, bottom, right, top = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def region(rects):
    result = klayout.db.Region()
    for rect in rects:
        result.insert(klayout.db.Box(*rect))
    return result.merged()


def check_obstructions(block, obstructions, pins):
    units, keepout = block.units, block.keepout
    to_um = lambda rect: "(" + " ".join(f"{value / units:g}" for value in rect) + ")"
    extent = lambda gap: to_um((gap.bbox().left, gap.bbox().bottom, gap.bbox().right, gap.bbox().top))
    pin_shapes = collections.defaultdict(list)
    for rects in pins.values():
        for layer, *rect in rects:
            pin_shapes[layer].append(tuple(rect))

    # the block's own shapes in the keep-out, on no blocked layer and in no cell
    for cell in block.cells:
        fail(f"cell {cell} lies in the keep-out")
    for layer in sorted(set(block.inside) & block.blocked):
        fail(f"{len(block.inside[layer])} of the block's shapes lie on {layer} in the keep-out, where the database blocks {layer}")

    # an obstruction reaches into the keep-out only as one of those shapes
    for layer, rects in sorted(obstructions.items()):
        own = {clip(rect, keepout) for _, _, rect in block.inside.get(layer, [])}
        for rect in rects:
            part = clip(rect, keepout)
            if part and part not in own:
                fail(f"LEF obstruction {layer} {to_um(rect)} covers {to_um(part)} of the keep-out, which is no shape of the block")

    # and covers the block's shapes there, with the pins
    for layer, shapes in sorted(block.inside.items()):
        gap = region(clip(rect, keepout) for _, _, rect in shapes) - region(obstructions.get(layer, []) + pin_shapes[layer])
        if not gap.is_empty():
            fail(f"LEF leaves {gap.area() / units ** 2:.3f} um2 of the block's {layer} shapes in the keep-out uncovered, "
                 f"within {extent(gap)}")

    # outside the keep-out every layer in use is covered
    outside = region([block.die]) - region([keepout])
    for layer in block.layers:
        gap = outside - region(obstructions.get(layer, []) + pin_shapes[layer])
        if not gap.is_empty():
            fail(f"LEF leaves {gap.area() / units ** 2:.3f} um2 of {layer} open outside the keep-out, within {extent(gap)}")

    width, height = (keepout[2] - keepout[0]) / units, (keepout[3] - keepout[1]) / units
    print(f"check-views: keep-out {width:.3f} x {height:.3f} um at ({keepout[0] / units:g}, {keepout[1] / units:g}), "
          f"routing blockages on {' '.join(sorted(block.blocked, key=layer_order))}")
    for layer, shapes in sorted(block.inside.items(), key=lambda item: layer_order(item[0])):
        kinds = collections.Counter((net, kind) for net, kind, _ in shapes)
        print(f"check-views: block shapes in the keep-out on {layer}: " +
              ", ".join(f"{net} {kind} {count}" for (net, kind), count in sorted(kinds.items())))
    print("check-views: LEF obstruction rectangles by layer (in the keep-out): " + ", ".join(
        f"{layer} {len(rects)} ({sum(1 for rect in rects if clip(rect, keepout))})"
        for layer, rects in sorted(obstructions.items(), key=lambda item: layer_order(item[0]))))
    print(f"check-views: {len(block.layers)} layers in use: {' '.join(sorted(block.layers, key=layer_order))}")


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (1, int(match.group(1)), "") if match else (0, 0, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--layers", required=True)
    args = parser.parse_args()

    check_layout(args)
    if failures:
        print(f"check-views: FAIL, {len(failures)} of the compared items differ")
        sys.exit(1)
    print("check-views: PASS, LEF and GDS match the block, and the LEF leaves the keep-out open but for the block's own shapes")


if __name__ == "__main__":
    main()
