#!/usr/bin/env python3
import os
import sys

# the merge runs from cycle m+2 to at most m+merge_cycles after a marker in pin
# cycle m, under 1% of a 39,000-cycle symbol but most of the bench's 500-cycle
# symbols, so the window is cut to the longest stretch of steady traffic without it
MERGE_FIRST = 2
SHORTEST = 150


def read_meta(path):
    meta = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and not line.startswith("//"):
                meta[fields[0]] = int(fields[1])
    return meta


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: window.py tests/cases/NAME")
    case = sys.argv[1]

    meta = read_meta(f"{case}.meta")
    if "window_start" not in meta or "window_end" not in meta:
        sys.exit(f"{case}.meta has no window_start and window_end")
    start = meta["window_start"]
    end = meta["window_end"]
    workload = read_meta(os.path.join(os.path.dirname(case), "workload.meta"))
    if "merge_cycles" not in workload:
        sys.exit("the workload's meta file has no merge_cycles")
    merge_last = workload["merge_cycles"]

    markers = []
    with open(f"{case}.stim") as file:
        lines = [line for line in file if line.strip() and not line.startswith("//")]
    for cycle, line in enumerate(lines):
        word = int(line, 16)
        if (word >> 64) & 7 == 7:
            markers.append(cycle)
    if end > len(lines):
        sys.exit(f"{case}.meta window ends after the stimulus")

    # merge-free stretches
    busy = [False] * end
    for marker in markers:
        for cycle in range(marker + MERGE_FIRST, min(marker + merge_last + 1, end)):
            busy[cycle] = True
    best = (start, start)
    first = None
    for cycle in range(start, end + 1):
        if cycle < end and not busy[cycle]:
            if first is None:
                first = cycle
        elif first is not None:
            if cycle - first > best[1] - best[0]:
                best = (first, cycle)
            first = None
    if best[1] - best[0] < SHORTEST:
        sys.exit(f"{case} has no {SHORTEST} cycles without a merge between cycles {start} and {end}")
    print(best[0], best[1])


main()
