import argparse
import re
import sys

REGISTER = "DFFHQNx1_ASAP7_75t_L"
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$")


def read_ports(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module bfc \(([^)]*)\);\n(.*?)^\s*(?:wire|endmodule)", text, re.M | re.S)
    if not module:
        sys.exit(f"parent netlist: {path} has no module bfc")
    names = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for line in module.group(2).splitlines():
        if not line.strip():
            continue
        match = DECLARATION.match(line)
        if not match:
            sys.exit(f"parent netlist: unread line in the ports of {path}: {line.strip()}")
        direction, high, low, name = match.groups()
        if high is not None and int(low) != 0:
            sys.exit(f"parent netlist: {name}[{high}:{low}] does not start at bit 0")
        ports[name] = (direction, None if high is None else int(high) + 1)
    if sorted(names) != sorted(ports):
        sys.exit(f"parent netlist: the port list of {path} and its declarations differ")
    return [(name, *ports[name]) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    if (args.clock, "input", None) not in ports:
        sys.exit(f"parent netlist: the block has no clock input {args.clock}")

    lines = [f"module bfc_parent ({args.clock}, d);", f" input {args.clock};", " input d;"]
    for name, direction, width in ports:
        if name != args.clock:
            lines.append(f" wire {'' if width is None else f'[{width - 1}:0] '}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f" bfc u_bfc ({connections});")

    # one register on the far side of every port bit
    table = []
    for name, direction, width in ports:
        if name == args.clock:
            continue
        for bit in [None] if width is None else range(width):
            net = name if bit is None else f"{name}[{bit}]"
            label = name if bit is None else f"{name}_{bit}"
            if direction == "input":
                instance = f"launch_{label}"
                lines.append(f" {REGISTER} {instance} (.CLK({args.clock}), .D(d), .QN({net}));")
            else:
                instance = f"capture_{label}"
                lines.append(f" {REGISTER} {instance} (.CLK({args.clock}), .D({net}), .QN());")
            table.append(f"{direction} {net} {instance}")
    lines.append("endmodule")

    with open(args.verilog, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.ports, "w") as file:
        file.write("\n".join(table) + "\n")
    print(f"parent netlist: {len(table)} port bits of bfc, each with its own register, in {args.verilog}")


if __name__ == "__main__":
    main()
