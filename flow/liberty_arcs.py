import argparse
import collections
import re
import sys

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
TEMPLATE = re.compile(r'  lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*'
                      r'index_1\("([^"]*)"\);\s*\}\n')
TABLE = re.compile(r'(cell|rise|fall)_(rise|fall|transition)\(template_1\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}')
SCALAR = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}')


def read_arcs(path):
    arcs = collections.defaultdict(dict)
    settings = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] in ("load", "data_slews", "clock_slews"):
                settings[words[0]] = [float(word) for word in words[1:]]
            elif words[1] == "clock_to_output":
                arcs[tuple(words[:3])][float(words[3]), 0.0] = float(words[4])
            else:
                arcs[tuple(words[:3])][float(words[3]), float(words[4])] = float(words[5])
    for key in ("load", "data_slews", "clock_slews"):
        if key not in settings:
            raise SystemExit(f"liberty_arcs: {path} has no {key} line")
    return settings, arcs


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def rows(table):
    return ", \\\n            ".join(f'"{numbers(row)}"' for row in table)


def block(text, start):
    depth, end = 1, start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return end


def pin_blocks(text):
    for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        yield match.group(1), match.end(), block(text, match.end())


def timing_groups(body):
    for match in re.finditer(r'timing\(\) \{', body):
        end = block(body, match.end())
        kind = re.search(r'timing_type : (\w+);', body[match.end():end]).group(1)
        yield kind, match.end(), end


def figure(arcs, key, clock_slew, data_slew):
    try:
        return arcs[key][clock_slew, data_slew]
    except KeyError:
        raise SystemExit(f"liberty_arcs: no figure for {' '.join(key)} at {clock_slew:g} ps clock and "
                         f"{data_slew:g} ps data slew")


# The slews of the data and of the clock act on paths that share no cell, so a table entry is
# the arc at both slews ideal plus the change that each slew makes alone.
def check_table(arcs, key, clock_slews, data_slews):
    base = figure(arcs, key, 0.0, 0.0)
    return [[figure(arcs, key, clock, 0.0) + figure(arcs, key, 0.0, data) - base for data in data_slews]
            for clock in clock_slews]


def set_group(port, kind, group, settings, arcs, used):
    clock_slews, data_slews = settings["clock_slews"], settings["data_slews"]
    if kind in CONSTRAINTS:
        def replace(match):
            key = (port, CONSTRAINTS[kind], match.group(1))
            used.add(key)
            return (f'{match.group(1)}_constraint(bfc_check) {{\n'
                    f'          values({rows(check_table(arcs, key, clock_slews, data_slews))});\n        }}')
        return SCALAR.sub(replace, group)

    # the model's delay at each load is scaled to the block's derated arrival at the
    # constraints' load, and the clock slew adds what it adds at that load
    def replace(match):
        kind, edge = match.group(1), match.group(2)
        loads = [float(value) for value in match.group(3).split(",")]
        values = [float(value) for value in match.group(4).split(",")]
        if edge == "transition":
            table = [values for _ in clock_slews]
        else:
            key = (port, "clock_to_output", edge)
            used.add(key)
            base = figure(arcs, key, 0.0, 0.0)
            ratio = base / interpolate(loads, values, settings["load"][0])
            table = [[value * ratio + figure(arcs, key, clock, 0.0) - base for value in values]
                     for clock in clock_slews]
        return (f'{kind}_{edge}(bfc_delay) {{\n          values({rows(table)});\n        }}')
    return TABLE.sub(replace, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("arcs")
    parser.add_argument("out")
    args = parser.parse_args()

    settings, arcs = read_arcs(args.arcs)
    with open(args.model) as file:
        text = file.read()

    template = TEMPLATE.search(text)
    if not template:
        sys.exit(f"liberty_arcs: {args.model} has no load template")
    clock_index = numbers(settings["clock_slews"])
    templates = (f'  lu_table_template(bfc_check) {{\n    variable_1 : related_pin_transition;\n'
                 f'    variable_2 : constrained_pin_transition;\n    index_1("{clock_index}");\n'
                 f'    index_2("{numbers(settings["data_slews"])}");\n  }}\n'
                 f'  lu_table_template(bfc_delay) {{\n    variable_1 : input_net_transition;\n'
                 f'    variable_2 : total_output_net_capacitance;\n    index_1("{clock_index}");\n'
                 f'    index_2("{template.group(1)}");\n  }}\n')

    used = set()
    pieces, last = [text[:template.end()], templates], template.end()
    for port, start, end in pin_blocks(text):
        body = text[start:end]
        parts, previous = [], 0
        for kind, group_start, group_end in timing_groups(body):
            if kind not in CONSTRAINTS and kind != "rising_edge":
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    sys.exit(f"liberty_arcs: {port} has a {kind} arc, which the block's figures do not cover")
                continue
            group = set_group(port, kind, body[group_start:group_end], settings, arcs, used)
            parts += [body[previous:group_start], group]
            previous = group_end
        pieces += [text[last:start], "".join(parts) + body[previous:]]
        last = end
    pieces.append(text[last:])
    written = "".join(pieces)

    unused = sorted(set(arcs) - used)
    if unused:
        sys.exit(f"liberty_arcs: {len(unused)} block figures have no arc in the model, first {' '.join(unused[0])}")
    cell = written[written.index('cell ("bfc")'):]
    if "_constraint(scalar)" in cell or "(template_1)" in cell:
        sys.exit("liberty_arcs: an arc of the model was left as write_timing_model wrote it")
    with open(args.out, "w") as file:
        file.write(written)
    print(f"liberty_arcs: {len(used)} arcs set in {args.out}")


if __name__ == "__main__":
    main()
