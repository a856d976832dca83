#!/usr/bin/env python3
# ECO result gate
import argparse
import re
import sys

SPREAD_LIMIT_PS = 50.0

SLACK = re.compile(r"^slack (\w+) (max|min): worst (-?\d+\.\d+) ns, total negative (-?\d+\.\d+) ns$")
SPREAD = re.compile(r"^output registers alone (\w+): (\d+) registers, (-?\d+\.\d+) to (-?\d+\.\d+) ns, spread (\d+) ps$")


def read_corner(path, corner):
    found = {"max": [], "min": [], "spread": []}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("slack "):
                match = SLACK.match(line)
                if not match or match.group(1) != corner:
                    raise ValueError(f"{path}: unparsed slack line: {line}")
                found[match.group(2)].append(float(match.group(3)))
            elif line.startswith("output registers alone "):
                match = SPREAD.match(line)
                if not match or match.group(1) != corner:
                    raise ValueError(f"{path}: unparsed output register line: {line}")
                found["spread"].append(float(match.group(5)))
    for key, values in found.items():
        if len(values) != 1:
            raise ValueError(f"{path}: {len(values)} {key} lines, not one")
    return {key: values[0] for key, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Stop the flow on a timing miss that the last ECO round leaves.")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    misses = []
    for corner in args.corners:
        path = f"{args.logs}/eco_report_{args.stage}_{corner}.log"
        try:
            figures = read_corner(path, corner)
        except (OSError, ValueError) as error:
            print(f"eco gate: FAIL {error}")
            return 1

        # Report each corner, then collect its misses
        print(f"eco gate: {args.stage} at {corner}, setup {figures['max']:.3f} ns, hold {figures['min']:.3f} ns, "
              f"output registers spread {figures['spread']:.0f} ps")
        if figures["max"] < 0:
            misses.append(f"setup {figures['max']:.3f} ns at {corner}")
        if figures["min"] < 0:
            misses.append(f"hold {figures['min']:.3f} ns at {corner}")
        if figures["spread"] > SPREAD_LIMIT_PS:
            misses.append(f"output registers spread {figures['spread']:.0f} ps at {corner}, over {SPREAD_LIMIT_PS:.0f} ps")

    if misses:
        print(f"eco gate: FAIL {args.stage}: " + "; ".join(misses))
        return 1
    print(f"eco gate: PASS {args.stage} at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
