import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"hold movement: FAIL, {path} line {number} not read")
            if words[1] != "INF":
                slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"hold movement: FAIL, no timed endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("--below", type=float, default=20.0)
    args = parser.parse_args()

    early = read_slacks(args.early)
    late = read_slacks(args.late)
    common = sorted(set(early) & set(late))
    if not common:
        sys.exit("hold movement: FAIL, the two dumps share no endpoint")

    # endpoints near the margin are the ones a repair margin must cover
    near = sorted(late[pin] - early[pin] for pin in common if early[pin] < args.below)
    if not near:
        sys.exit(f"hold movement: FAIL, no endpoint below {args.below} ps in {args.early}")
    share = lambda fraction: near[int(fraction * len(near))]
    worst = min(common, key=lambda pin: late[pin] - early[pin] if early[pin] < args.below else 1e9)
    print(f"hold movement: {len(common)} endpoints in both, {len(near)} below {args.below:.0f} ps in the first")
    print(f"hold movement: median {share(0.5):+.1f} ps, 1% {share(0.01):+.1f} ps, 0.1% {share(0.001):+.1f} ps, "
          f"largest loss {near[0]:+.1f} ps at {worst} ({early[worst]:+.1f} to {late[worst]:+.1f} ps)")
    print(f"hold movement: worst slack {min(early.values()):+.1f} ps in the first, {min(late.values()):+.1f} ps in the second")


main()
