import argparse
import os
import sys

# A Liberty file has one clock-to-output arrival per arc: the slow view the late one, for
# setup at the parent, and the fast view the early one, for hold.
MODELLED = {
    ("input", "setup"): {"slow", "fast"},
    ("input", "hold"): {"slow", "fast"},
    ("output", "setup"): {"slow"},
    ("output", "hold"): {"fast"},
}

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"check-views: FAIL {message}")
    elif len(failures) == 21:
        print("check-views: further failures are counted only")


def read_ports(path):
    with open(path) as file:
        return [tuple(line.split()[:2]) for line in file if line.strip()]


def slack(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None, {}
    held, ports, ended = None, {}, False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "held":
                held = set(words[1:])
            elif words[0] == "end":
                ended = True
            elif words[0] in ("input", "output") and len(words) == 14:
                figures = words[2:]
                ports[words[1]] = {(figures[index], figures[index + 1]): slack(figures[index + 2])
                                   for index in range(0, 12, 3)}
            else:
                fail(f"{path}: unread line {line.strip()}")
    if not ended or held is None:
        fail(f"{path} is cut short")
    return held, ports


def compare(work, mode, corner, ports, tolerance):
    held, model = read_slacks(os.path.join(work, f"{mode}_{corner}_model.slacks"))
    flat_held, flat = read_slacks(os.path.join(work, f"{mode}_{corner}_flat.slacks"))
    if held != flat_held:
        fail(f"{mode} {corner}: held ports {held} in the model timing, {flat_held} in the flat one")
    label = f"{mode} {corner}"

    compared, largest, worst = 0, (0.0, None), {}
    unmodelled = (0.0, None)
    for direction, port in ports:
        if port not in model or port not in flat:
            fail(f"{label}: {port} is missing from the {'model' if port not in model else 'flat'} timing")
            continue
        for check, edge in ((check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")):
            mine, theirs = model[port][check, edge], flat[port][check, edge]
            name = f"{port} {check} {edge}"
            if mine is None and theirs is None:
                if not held or port not in held:
                    fail(f"{label}: {name} is timed in neither timing, and the mode holds no such port")
                continue
            if mine is None or theirs is None:
                fail(f"{label}: {name} is timed only in the {'flat' if mine is None else 'model'} timing")
                continue
            difference = mine - theirs
            if corner not in MODELLED[direction, check]:
                if abs(difference) > abs(unmodelled[0]):
                    unmodelled = (difference, name)
                continue
            compared += 1
            if abs(difference) > abs(largest[0]):
                largest = (difference, name)
            if abs(difference) > tolerance:
                fail(f"{label}: {name} slack {mine:.1f} ps with the model, {theirs:.1f} ps flat")
            for timing, value in (("model", mine), ("flat", theirs)):
                if (timing, check) not in worst or value < worst[timing, check][0]:
                    worst[timing, check] = (value, f"{port} {edge}")

    print(f"check-views: parent {label}: {compared} port paths compared, largest difference "
          f"{largest[0]:+.2f} ps ({largest[1]})")
    for check in ("setup", "hold"):
        if ("flat", check) in worst:
            value, where = worst["flat", check]
            print(f"check-views: parent {label}: worst {check} slack of the port paths {value:+.1f} ps flat "
                  f"({where}), {worst['model', check][0]:+.1f} ps with the model")
    if unmodelled[1]:
        print(f"check-views: parent {label}: not modelled, output "
              f"{'hold' if corner == 'slow' else 'setup'} (largest difference {unmodelled[0]:+.1f} ps, {unmodelled[1]})")
    if compared == 0:
        fail(f"{label}: no port path compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    ports = read_ports(os.path.join(args.work, "ports.txt"))
    if not ports:
        fail("the parent netlist has no port")
    for mode in args.modes:
        for corner in args.corners:
            compare(args.work, mode, corner, ports, args.tolerance)

    if failures:
        print(f"check-views: parent FAIL, {len(failures)} failures")
        sys.exit(1)
    print(f"check-views: parent PASS, every port path within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
