#!/usr/bin/env python3
import sys

# a marker at the pins in cycle m is taken in m+1, the merge is busy from m+2 to
# m+352, and the swap's row-8 read loads its register at the end of m+354
MERGE_FROM = 1
MERGE_TO = 355
MERGE_CYCLES = MERGE_TO - MERGE_FROM
SYMBOL_CYCLES = 39000
FRAME_CYCLES = 9
SHORTEST = 150


def read_meta(path):
    meta = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and not line.startswith("//"):
                meta[fields[0]] = int(fields[1])
    return meta


def markers(case):
    with open(f"{case}.stim") as file:
        lines = [line for line in file if line.strip() and not line.startswith("//")]
    found = [cycle for cycle, line in enumerate(lines) if (int(line, 16) >> 64) & 7 == 7]
    return found, len(lines)


# windows are [first, last) in pin cycles
def windows(case):
    meta = read_meta(f"{case}.meta")
    if "window_start" not in meta or "window_end" not in meta:
        raise ValueError(f"{case}.meta has no window_start and window_end")
    start = meta["window_start"]
    end = meta["window_end"]
    found, cycles = markers(case)
    if end > cycles:
        raise ValueError(f"{case}.meta window ends after the stimulus")

    merge = None
    for marker in found:
        if marker + MERGE_FROM >= start and marker + MERGE_TO <= end:
            merge = (marker + MERGE_FROM, marker + MERGE_TO)
            break

    busy = [False] * end
    for marker in found:
        for cycle in range(marker + MERGE_FROM, min(marker + MERGE_TO, end)):
            busy[cycle] = True
    steady = (start, start)
    first = None
    for cycle in range(start, end + 1):
        if cycle < end and not busy[cycle]:
            if first is None:
                first = cycle
        elif first is not None:
            if cycle - first > steady[1] - steady[0]:
                steady = (first, cycle)
            first = None
    # whole frames only, since a part frame weights some slots twice
    steady = (steady[0], steady[0] + (steady[1] - steady[0]) // FRAME_CYCLES * FRAME_CYCLES)
    if steady[1] - steady[0] < SHORTEST:
        raise ValueError(f"{case} has no {SHORTEST} cycles without a merge between cycles {start} and {end}")
    return {"steady": steady, "merge": merge}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("steady", "merge"):
        sys.exit("usage: window.py tests/cases/NAME steady|merge")
    case, kind = sys.argv[1:]
    try:
        window = windows(case)[kind]
    except (OSError, ValueError) as problem:
        sys.exit(str(problem))
    if window is None:
        sys.exit(f"{case} has no whole merge between its window_start and window_end")
    print(window[0], window[1])


if __name__ == "__main__":
    main()
