#!/usr/bin/env python3
"""Span wires of a routed nextpnr-ecp5 netlist by net group and by die block.

Counts the H0x and V0x wires in the ROUTING attribute of every net that is not a global,
groups the nets by the first DEPTH parts of their hierarchical names (indices folded) and
prints the groups with the most wires, a map of the mean wires per tile in blocks of
BLOCK x BLOCK tiles, and the groups that own the busiest blocks.
"""

import argparse
import collections
import json
import re
import sys

SPAN = re.compile(r"^X(\d+)/Y(\d+)/[HV]0\d[NSEW]\d+$")


def group_of(name, depth):
    group = ".".join(name.split(".")[:depth])
    group = re.sub(r"\[\d+\]", "[*]", group)
    return re.sub(r"\d+", "#", group)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="JSON written by nextpnr --write after routing")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--block", type=int, default=8)
    parser.add_argument("--hot", type=int, default=6)
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit(f"wire_use: {args.routed}: expected one module, found {len(modules)}")

    per_group = collections.Counter()
    per_tile = collections.Counter()
    per_block = collections.defaultdict(collections.Counter)
    routed_nets = 0
    for name, net in modules[0]["netnames"].items():
        if name.startswith("$glbnet$"):
            continue
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        fields = routing.split(";")
        if len(fields) % 3 != 1 and len(fields) % 3 != 0:
            sys.exit(f"wire_use: net {name}: ROUTING is not a list of wire, pip, strength")
        routed_nets += 1
        group = group_of(name, args.depth)
        for wire in fields[0::3]:
            match = SPAN.match(wire)
            if match is None:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            per_group[group] += 1
            per_tile[(x, y)] += 1
            per_block[(x // args.block, y // args.block)][group] += 1
    if routed_nets == 0 or not per_tile:
        sys.exit(f"wire_use: {args.routed}: no routed net, run it on the JSON of a routed design")

    total = sum(per_group.values())
    print(f"{routed_nets} routed nets, {total} span wires, at most {max(per_tile.values())} in one tile")
    print()
    print("| Group | Span wires | Share |")
    print("|---|---|---|")
    for group, count in per_group.most_common(args.groups):
        print(f"| {group} | {count} | {100 * count / total:.1f} % |")

    width = max(x for x, _ in per_tile) + 1
    height = max(y for _, y in per_tile) + 1
    print()
    print(f"mean span wires per tile, blocks of {args.block} x {args.block} tiles, top row first")
    print("      " + " ".join(f"x{x:<3d}" for x in range(0, width, args.block)))
    for y0 in range(0, height, args.block):
        row = []
        for x0 in range(0, width, args.block):
            tiles = [(x, y) for x in range(x0, min(x0 + args.block, width)) for y in range(y0, min(y0 + args.block, height))]
            row.append(sum(per_tile.get(tile, 0) for tile in tiles) // len(tiles))
        print(f"y{y0:<4d} " + " ".join(f"{value:4d}" for value in row))

    print()
    busiest = sorted(per_block, key=lambda block: -sum(per_block[block].values()))[:args.hot]
    for bx, by in busiest:
        owners = per_block[(bx, by)]
        count = sum(owners.values())
        top = ", ".join(f"{group} {100 * share / count:.0f} %" for group, share in owners.most_common(4))
        print(f"block x{bx * args.block} y{by * args.block}: {count} wires; {top}")


if __name__ == "__main__":
    main()
