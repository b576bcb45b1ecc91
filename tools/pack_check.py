#!/usr/bin/env python3
import argparse
import json
import re
import sys

from check_pinout import (DEFAULT_IODB, STANDARD_VCCIO, VCCIO_PLAN, LpfError, load_pins, parse_lpf,
                          port_rules)

UTILISATION = re.compile(r"^Info:\s+([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+\d+%$")
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}
SETTINGS = ("PULLMODE", "DRIVE", "DIFFRESISTOR", "OPENDRAIN")


def read_utilisation(path):
    rows, inside = {}, False
    for line in open(path):
        line = line.rstrip("\n")
        if line == "Info: Device utilisation:":
            inside = True
            continue
        if inside:
            found = UTILISATION.match(line)
            if not found:
                break
            rows[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return rows


def io_cells(path):
    modules = json.load(open(path))["modules"]
    cells = {}
    for module in modules.values():
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_IO":
                if not name.endswith("$tr_io"):
                    raise ValueError(f"I/O cell {name} is not named after a port")
                cells[name[:-len("$tr_io")]] = cell
    return cells


def input_registers(path):
    """Ports whose input flop nextpnr packed into the pin's IOLOGIC."""
    modules = json.load(open(path))["modules"]
    ports = set()
    for module in modules.values():
        for name, cell in module["cells"].items():
            if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.endswith("$tr_io$IOL"):
                if str(cell["parameters"].get("FF.INREGMODE", "")).strip() == "FF":
                    ports.add(name[:-len("$tr_io$IOL")])
    return ports


def check_pins(cells, lpf, iodb):
    rules = port_rules()
    pins = load_pins(iodb)
    locations, attributes, _, vccio, lpf_errors = parse_lpf(lpf)
    errors = [f"LPF: {error}" for error in lpf_errors]
    for port in sorted(set(rules) - set(cells)):
        errors.append(f"{port}: no I/O cell in the packed design")
    for port in sorted(set(cells) - set(rules)):
        errors.append(f"{port}: packed I/O cell for a port outside the pin plan")
    for port in sorted(set(rules) & set(cells)):
        rule, cell = rules[port], cells[port]
        attrs = {key: str(value).strip() for key, value in cell["attributes"].items()}
        params = {key: str(value).strip() for key, value in cell["parameters"].items()}
        site = locations.get(port)
        if site is None or site not in pins:
            errors.append(f"{port}: no pin in the LPF")
            continue
        info = pins[site]
        bel = f"X{info['col']}/Y{info['row']}/PIO{info['pio']}"
        if attrs.get("LOC") != site or attrs.get("BEL") != bel:
            errors.append(f"{port}: placed at {attrs.get('LOC')} ({attrs.get('BEL')}), the LPF says {site} ({bel})")
        io_type = attrs.get("IO_TYPE")
        if io_type != rule.io_type:
            errors.append(f"{port}: packed as {io_type}, the pin plan says {rule.io_type}")
        if params.get("DIR") != DIRECTIONS[rule.direction]:
            errors.append(f"{port}: packed as {params.get('DIR')}, the pin plan says {DIRECTIONS[rule.direction]}")
        bank = info["bank"]
        if STANDARD_VCCIO.get(io_type) != VCCIO_PLAN.get(bank) or vccio.get(bank) != VCCIO_PLAN.get(bank):
            errors.append(f"{port}: {io_type} in bank {bank}, whose VCCIO is {vccio.get(bank)} V in the LPF "
                          f"and {VCCIO_PLAN.get(bank)} V in the plan")
        for key in SETTINGS:
            wanted = attributes.get(port, {}).get(key)
            if attrs.get(key) != wanted:
                errors.append(f"{port}: {key} packed as {attrs.get(key)}, the LPF says {wanted}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the design packed by nextpnr-ecp5 --pack-only: "
                                                 "every pin on its site with its I/O standard, and no resource "
                                                 "over the device.")
    parser.add_argument("packed", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--log", required=True, help="nextpnr log of the packing run")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--input-register", action="append", default=[], metavar="PORT",
                        help="port whose first flop must be the pin's input register")
    args = parser.parse_args()

    try:
        utilisation = read_utilisation(args.log)
        cells = io_cells(args.packed)
        errors = check_pins(cells, args.lpf, args.iodb)
        registered = input_registers(args.packed)
    except (OSError, ValueError, KeyError, LpfError) as error:
        print(f"pack_check: cannot run: {error}")
        return 2
    if not utilisation:
        print(f"pack_check: no device utilisation table in {args.log}")
        return 2
    if not cells:
        print(f"pack_check: no I/O cell in {args.packed}")
        return 2

    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for name, (used, available) in utilisation.items():
        if used:
            print(f"| {name} | {used} | {available} |")
        if used > available:
            errors.append(f"{name}: {used} used, {available} on the device")
    for port in args.input_register:
        if port not in cells:
            errors.append(f"{port}: no I/O cell, so no input register")
        elif port not in registered:
            errors.append(f"{port}: first flop not packed into the pin's input register")
    for error in errors:
        print(f"error: {error}")
    print(f"pack_check: {len(cells)} pins, {len(args.input_register)} input registers and "
          f"{len(utilisation)} resources checked, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
