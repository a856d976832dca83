#!/usr/bin/env python3
"""Gate pins near their antenna limits"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="check_antennas -verbose report")
    parser.add_argument("--fraction", type=float, required=True, help="share of a limit that flags a pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Keep each pin's highest share of any limit
    # A ratio line is followed by the limit that applies to it; a limit of 0 does not apply.
    worst = {}
    net = pin = layer = None
    ratio = None
    pins = 0
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("Net:"):
                net = text.split()[1]
                continue
            if text.startswith("Pin:"):
                pin = text.split()[1]
                pins += 1
                continue
            if text.startswith("Layer:"):
                layer = text.split()[1]
                continue
            match = re.fullmatch(r"(?:Partial|Cumulative) area ratio:\s+([\d.]+)", text)
            if match:
                ratio = float(match.group(1))
                continue
            match = re.fullmatch(r"Required ratio:\s+([\d.]+) \((.+)\)", text)
            if match and ratio is not None and pin is not None:
                limit = float(match.group(1))
                if limit > 0 and ratio / limit > worst.get(pin, (0.0,))[0]:
                    worst[pin] = (ratio / limit, net, layer, match.group(2), ratio, limit)
                ratio = None
                continue
            if text.startswith("[INFO") or text.startswith("Found"):
                continue
            print(f"antenna margin: unparsed line {number} of {args.report}: {text}")
            return 1
    if pins == 0:
        print(f"antenna margin: no pin in {args.report}")
        return 1

    # Write the pins beyond the fraction, worst first
    flagged = sorted(((share, pin, *rest) for pin, (share, *rest) in worst.items() if share > args.fraction),
                     key=lambda entry: (-entry[0], entry[1]))
    with open(args.out, "w") as out:
        for share, pin, net, layer, kind, ratio, limit in flagged:
            out.write(f"{pin}\t{net}\t{layer}\t{ratio:.2f}\t{limit:.2f}\t{kind}\n")
    top = f", worst {flagged[0][1]} at {flagged[0][5]:.2f} of {flagged[0][6]:.2f} on {flagged[0][3]}" if flagged else ""
    print(f"antenna margin: {pins} pins read, {len(flagged)} above {args.fraction:.0%} of a limit{top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
