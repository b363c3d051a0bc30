import argparse
import sys


def read_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            direction, port, instance = line.split()
            ports[port] = (direction, instance)
    return ports


def sections(path):
    header, names, nets = [], {}, []
    with open(path) as file:
        part = "header"
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                part = "names"
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                part = "ports"
            elif words[0] == "*D_NET":
                part = "net"
                nets.append([words])
            elif part == "header":
                header.append(line.rstrip("\n"))
            elif part == "names":
                names[words[0]] = words[1]
            elif part == "net":
                nets[-1].append(words)
    return header, names, nets


# The block's SPEF, read with -path u_bfc, leaves the parent's driver or load off every port
# net, so the flat timing would see neither the port wire's capacitance nor its resistance.
# Each port net is therefore written again at the parent level, with the parent's register pin
# at the port node and the coupling capacitance grounded, as read_spef does by default.
def rewrite(net, names, ports, clock, registers):
    body = {"*CONN": [], "*CAP": [], "*RES": []}
    part = None
    for words in net[1:]:
        if words[0] in body:
            part = words[0]
        elif words[0] == "*END":
            part = None
        elif part:
            body[part].append(words)

    port = next((words[1] for words in body["*CONN"] if words[0] == "*P"), None)
    if port is None:
        return None
    own = net[0][1]

    def pin(name):
        base, _, terminal = name.rpartition(":")
        return f"u_bfc/{names.get(base, base.lstrip('*'))}:{terminal}"

    conn, pins = [], {port}
    for words in body["*CONN"]:
        if words[0] == "*P":
            continue
        pins.add(words[1])
        conn.append(f"*I {pin(words[1])} {' '.join(words[2:])}")

    def node(name):
        if name == port:
            return port if port == clock else f"{ports[port][1]}:{'QN' if ports[port][0] == 'input' else 'D'}"
        if name in pins:
            return pin(name)
        return f"{port}:{name.partition(':')[2]}"

    def ours(name):
        return name == port or name in pins or name.partition(":")[0] == own

    caps = {}
    for words in body["*CAP"]:
        mine = [name for name in words[1:-1] if ours(name)]
        if len(mine) != 1:
            sys.exit(f"parent spef: capacitance line {' '.join(words)} of {port} has no single own node")
        caps[node(mine[0])] = caps.get(node(mine[0]), 0.0) + float(words[-1])
    resistors = [(node(words[1]), node(words[2]), words[3]) for words in body["*RES"]]

    if port == clock:
        conn.insert(0, f"*P {port} I")
        for instance in registers:
            conn.append(f"*I {instance}:CLK I *D DFFHQNx1_ASAP7_75t_L")
            resistors.append((port, f"{instance}:CLK", "0.001"))
    else:
        direction, instance = ports[port]
        conn.insert(0, f"*I {instance}:{'QN O' if direction == 'input' else 'D I'} *D DFFHQNx1_ASAP7_75t_L")

    lines = [f"*D_NET {port} {net[0][2]}", "*CONN", *conn, "*CAP"]
    lines += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return port, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports)
    header, names, nets = sections(args.spef)
    registers = [instance for _, instance in ports.values()]
    out = [line.replace('*DESIGN "bfc"', '*DESIGN "bfc_parent"') for line in header]
    out += ["", "*PORTS", f"{args.clock} I", "d I", ""]
    found = set()
    for net in nets:
        written = rewrite(net, names, ports, args.clock, registers)
        if written:
            found.add(written[0])
            out += written[1]

    missing = sorted((set(ports) | {args.clock}) - found)
    if missing:
        sys.exit(f"parent spef: {len(missing)} port nets are not in {args.spef}, first {missing[0]}")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"parent spef: {len(found)} port nets of bfc in {args.out}")


if __name__ == "__main__":
    main()
