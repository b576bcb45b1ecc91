#!/usr/bin/env python3
"""Count the LUTs between a net and the flip-flops it reaches in a synthesized ECP5 netlist."""

import argparse
import json
import re
import sys

# cells that end a combinational path, with the inputs through which they do not pass it on
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "EHXPLLL"}
RAM_WRITE_PINS = {"DI0", "DI1", "DI2", "DI3", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"}
LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
FLOP_PINS = ("DI", "CE", "LSR")


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if top is None:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise SystemExit(f"select_path: cannot tell the top module of {path}: {tops}")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"select_path: no module {top} in {path}")
    return modules[top]


def net_bits(module, name):
    net = module["netnames"].get(name)
    if net is None:
        raise SystemExit(f"select_path: no net {name}")
    bits = [bit for bit in net["bits"] if isinstance(bit, int)]
    if not bits:
        raise SystemExit(f"select_path: net {name} has no driven bit")
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by yosys synth_ecp5")
    parser.add_argument("--top", help="module to read, by default the top")
    parser.add_argument("--source", required=True, help="net whose paths are counted")
    parser.add_argument("--flops", required=True, action="append",
                        help="regular expression matched in full against the nets that flip-flops drive")
    parser.add_argument("--levels", type=int, required=True,
                        help="LUTs that every path from the source to a matched flop must pass, 0 for none")
    parser.add_argument("--count", type=int, help="number of flops that the expressions must match")
    parser.add_argument("--exclude", action="append", default=[],
                        help="drop a matched flop if any name of its output net matches this expression")
    parser.add_argument("--only", action="store_true",
                        help="fail if the source reaches any register or memory besides the matched flops")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    cells = module["cells"]

    # readers of every bit, and the logic cells that pass a path on
    readers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise SystemExit(f"select_path: cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, pin))

    def passes(cell, pin):
        if cell["type"] in SEQUENTIAL:
            return False
        if cell["type"] == "TRELLIS_DPR16X4":
            return pin not in RAM_WRITE_PINS
        return True

    def outputs(cell):
        directions = cell["port_directions"]
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                for bit in bits if isinstance(bit, int)]

    # fewest and most logic cells from the source to every bit of its combinational cone
    source = set(net_bits(module, args.source))
    least = {bit: 0 for bit in source}
    most = {bit: 0 for bit in source}
    order = []
    pending = {}
    frontier = list(source)
    seen = set(source)
    while frontier:
        bit = frontier.pop()
        for name, pin in readers.get(bit, []):
            cell = cells[name]
            if not passes(cell, pin) or name in pending:
                continue
            pending[name] = True
            order.append(name)
            for out in outputs(cell):
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)
    # the cone is acyclic, so relaxing it as often as it has cells settles every count
    for _ in range(len(order) + 1):
        changed = False
        for name in order:
            cell = cells[name]
            step = 1 if cell["type"] in LOGIC or cell["type"] == "TRELLIS_DPR16X4" else 0
            ins = [bit for pin, bits in cell["connections"].items()
                   if cell["port_directions"].get(pin) == "input" and passes(cell, pin)
                   for bit in bits if isinstance(bit, int) and bit in least]
            if not ins:
                continue
            low = min(least[bit] for bit in ins) + step
            high = max(most[bit] for bit in ins) + step
            for out in outputs(cell):
                if out in source:
                    continue
                if least.get(out) != low or most.get(out) != high:
                    least[out], most[out] = low, high
                    changed = True
        if not changed:
            break
    else:
        raise SystemExit("select_path: the cone of the source has a combinational loop")

    # the matched flops
    patterns = [re.compile(pattern) for pattern in args.flops]
    names = {}
    for name, net in module["netnames"].items():
        if any(pattern.fullmatch(name) for pattern in patterns):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, f"{name}[{index}]")
    # yosys gives a net several names, so an excluded flop is found by any of them
    excludes = [re.compile(pattern) for pattern in args.exclude]
    excluded = set()
    for name, net in module["netnames"].items():
        if any(pattern.fullmatch(name) for pattern in excludes):
            excluded.update(bit for bit in net["bits"] if isinstance(bit, int))
    flops = [(names[cell["connections"]["Q"][0]], name) for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in names
             and cell["connections"]["Q"][0] not in excluded]
    if not flops:
        raise SystemExit(f"select_path: no flip-flop drives a net matching {args.flops}")
    if args.count is not None and len(flops) != args.count:
        raise SystemExit(f"select_path: {len(flops)} flip-flops match {args.flops}, not {args.count}")

    failures = 0
    for label, name in sorted(flops):
        cell = cells[name]
        found = []
        for pin in FLOP_PINS:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int) and bit in least:
                    found.append(f"{pin} {least[bit]}..{most[bit]}")
                    if least[bit] != args.levels or most[bit] != args.levels or pin != "DI":
                        failures += 1
        reached = ", ".join(found) if found else "not reached"
        if not found and args.levels != 0:
            failures += 1
        print(f"{label:40s} {name:50s} {reached}")

    if args.only:
        matched = {name for _, name in flops}
        for name, cell in sorted(cells.items()):
            if name in matched or cell["type"] in LOGIC:
                continue
            pins = [pin for pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(pin) == "input"
                    and any(isinstance(bit, int) and bit in least for bit in bits)]
            if pins:
                failures += 1
                print(f"{'(not matched)':40s} {name:50s} {' '.join(sorted(pins))}")

    verdict = "FAIL" if failures else "PASS"
    expected = f"through exactly {args.levels} LUT at DI" if args.levels else "never"
    if args.only:
        expected += ", and reaches no other register"
    print(f"{verdict}: {len(flops)} flops, {args.source} reaches each {expected}; {failures} paths differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
