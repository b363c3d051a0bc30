#!/usr/bin/env python3
import re
import sys

WORKLOADS = ["full", "idle", "one_beam"]
RATIO_LIMITS = {"idle": 15.0, "one_beam": 60.0}
GATED_LIMIT = 90.0
ANNOTATED_LIMIT = 90.0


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
        "macros": find(r"^macros behind a clock gate (\d+) of (\d+)$", text, "macro count").group(0),
        "workloads": {},
    }
    sections = re.split(r"^workload (\S+)$", text, flags=re.MULTILINE)
    found = dict(zip(sections[1::2], sections[2::2]))
    for workload in WORKLOADS:
        if workload not in found:
            raise Unreadable(f"no section for workload {workload}")
        section = found[workload]
        total = find(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$", section,
                     f"total power of workload {workload}")
        watts = float(total.group(4))
        if not watts > 0.0:
            raise Unreadable(f"total power of workload {workload} is {watts}")
        report["workloads"][workload] = {
            "mw": watts * 1e3,
            "pins": share(find(r"^pins annotated (\d+) of (\d+)$", section,
                               f"pin annotation of workload {workload}")),
            "flops": share(find(r"^flop outputs annotated (\d+) of (\d+)$", section,
                                f"flop output annotation of workload {workload}")),
        }
    return report


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ratios.py POWER_REPORT")
    path = sys.argv[1]
    try:
        with open(path) as file:
            report = read_report(file.read())
    except (OSError, ValueError, Unreadable) as problem:
        print(f"{path}: {problem}")
        print("POWER FAIL")
        sys.exit(1)

    failures = []
    workloads = report["workloads"]
    full = workloads["full"]["mw"]
    print(f"power at TT 0.7 V 25 C on {report['netlist']}, parasitics {report['parasitics']}")
    print(f"{'workload':10} {'power mW':>9} {'of full':>8} {'limit':>6} {'pins':>7} {'flop Q':>7}")
    for workload in WORKLOADS:
        figures = workloads[workload]
        ratio = ""
        limit = ""
        if workload in RATIO_LIMITS:
            value = 100.0 * figures["mw"] / full
            ratio = f"{value:.1f}%"
            limit = f"{RATIO_LIMITS[workload]:.0f}%"
            if value > RATIO_LIMITS[workload]:
                failures.append(f"{workload} power is {value:.1f}% of full load, above {limit}")
        print(f"{workload:10} {figures['mw']:9.3f} {ratio:>8} {limit:>6} "
              f"{figures['pins']:6.1f}% {figures['flops']:6.1f}%")
        if figures["flops"] < ANNOTATED_LIMIT:
            failures.append(f"{workload} annotates only {figures['flops']:.1f}% of flop outputs")
    print(f"flops behind a clock gate {report['gated']:.1f}% (at least {GATED_LIMIT:.0f}%), {report['macros']}")
    if report["gated"] < GATED_LIMIT:
        failures.append(f"only {report['gated']:.1f}% of flops are behind a clock gate")

    for failure in failures:
        print(f"miss: {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    sys.exit(1 if failures else 0)


main()
