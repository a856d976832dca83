#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network leaves some of its pins apart.

Such a net is routed in one piece on the layout, but its routed wire was written in pieces that
the extractor does not join, so timing sees part of its pins without wires. Sign-off's
parasitics check fails on it (run rel11, net12060). Each ECO round takes the wires off the nets
listed from its input SPEF and routes them again. The list from the last extraction is written
with --fail, so the ECO stage stops on any net that is still open.

Usage: spef_opens.py SPEF LIST [--fail]
Writes one net name a line to LIST. With --fail, exits 1 when any net is listed.
"""
import sys


def open_nets(path):
    names = {}
    opens = []
    net = None
    mode = None
    in_map = False
    pins = []
    edges = []
    nets_seen = 0
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                in_map = True
                continue
            if in_map and len(fields) == 2 and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                in_map = False
                if net is not None:
                    raise ValueError(f"{path}: *D_NET {fields[1]} inside {net}")
                net, mode, pins, edges = fields[1], None, [], []
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                mode = key
            elif key == "*END":
                nets_seen += 1
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for a, b in edges:
                    parent[root(a)] = root(b)
                if edges and len({root(pin) for pin in pins}) > 1:
                    opens.append(names.get(net, net))
                net = None
            elif mode == "*CONN":
                if key not in ("*I", "*P") or len(fields) < 3:
                    raise ValueError(f"{path}: unparsed connection line in {net}: {line.strip()}")
                pins.append(fields[1])
            elif mode == "*RES":
                if len(fields) < 4:
                    raise ValueError(f"{path}: unparsed resistor line in {net}: {line.strip()}")
                edges.append((fields[1], fields[2]))
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    if nets_seen == 0:
        raise ValueError(f"{path}: no *D_NET found")
    return nets_seen, opens


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--fail"]
    if len(args) != 2:
        sys.exit(__doc__)
    spef_path, list_path = args
    nets_seen, opens = open_nets(spef_path)
    with open(list_path, "w") as listing:
        for name in opens:
            listing.write(name + "\n")
    shown = (": " + " ".join(opens[:10])) if opens else ""
    print(f"spef opens: {len(opens)} of {nets_seen} nets leave pins apart in {spef_path}{shown}")
    if opens and "--fail" in sys.argv[1:]:
        sys.exit(1)


if __name__ == "__main__":
    main()
