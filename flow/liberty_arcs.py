import argparse
import re
import sys

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE = re.compile(r'(cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\);)')
SCALAR = re.compile(r'((rise|fall)_constraint\(scalar\) \{\s*values\(")([^"]*)("\);)')


def read_arcs(path):
    arcs = {}
    load = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "load":
                load = float(words[1])
            else:
                arcs[tuple(words[:3])] = float(words[3])
    if load is None:
        raise SystemExit(f"{path}: no load line")
    return load, arcs


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def pin_blocks(text):
    for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1), match.end(), end


def timing_groups(body):
    for match in re.finditer(r'timing\(\) \{', body):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            end += 1
        kind = re.search(r'timing_type : (\w+);', body[match.end():end]).group(1)
        yield kind, match.end(), end


def set_group(port, kind, group, load, arcs, used):
    if kind in CONSTRAINTS:
        def replace(match):
            key = (port, CONSTRAINTS[kind], match.group(2))
            used.add(key)
            return f"{match.group(1)}{arcs[key]:.5f}{match.group(4)}"
        return SCALAR.sub(replace, group)

    # delays at other loads are scaled with the one at the constraints' load
    def scale(match):
        key = (port, "clock_to_output", match.group(2))
        used.add(key)
        points = [float(value) for value in match.group(3).split(",")]
        values = [float(value) for value in match.group(4).split(",")]
        ratio = arcs[key] / interpolate(points, values, load)
        return match.group(1) + ",".join(f"{value * ratio:.5f}" for value in values) + match.group(5)
    return TABLE.sub(scale, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("arcs")
    parser.add_argument("out")
    args = parser.parse_args()

    load, arcs = read_arcs(args.arcs)
    with open(args.model) as file:
        text = file.read()

    used = set()
    pieces, last = [], 0
    for port, start, end in pin_blocks(text):
        body = text[start:end]
        parts, previous = [], 0
        for kind, group_start, group_end in timing_groups(body):
            if kind not in CONSTRAINTS and kind != "rising_edge":
                continue
            try:
                group = set_group(port, kind, body[group_start:group_end], load, arcs, used)
            except KeyError as missing:
                sys.exit(f"liberty_arcs: the model has {missing.args[0]} but the block has no figure for it")
            parts += [body[previous:group_start], group]
            previous = group_end
        pieces += [text[last:start], "".join(parts) + body[previous:]]
        last = end
    pieces.append(text[last:])

    unused = sorted(set(arcs) - used)
    if unused:
        sys.exit(f"liberty_arcs: {len(unused)} block figures have no arc in the model, first {unused[0]}")
    with open(args.out, "w") as file:
        file.write("".join(pieces))
    print(f"liberty_arcs: {len(used)} arcs set in {args.out}")


if __name__ == "__main__":
    main()
