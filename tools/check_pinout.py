#!/usr/bin/env python3
import argparse
import json
import re
import sys
from dataclasses import dataclass

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# true LVDS drivers sit on the A/B pairs of these banks only
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

VCCIO_PLAN = {0: 3.3, 1: 3.3, 3: 2.5, 6: 2.5, 7: 2.5}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVDS": 2.5}

CONFIG_FUNCTIONS = re.compile(
    r"^(D[0-7]/|D[0-7]$|SN/|CS1N|HOLDN|DOUT|WRITEN|MCLK|CCLK|INITN|PROGRAMN|DONE|CFG_|TCK|TMS|TDI|TDO)")
REFERENCED_STANDARDS = re.compile(r"^(SSTL|HSUL|HSTL)")

CLOCK_FREQUENCIES = {"refclk_25": 25.0, "link0_rx_clk": 300.0, "link1_rx_clk": 300.0, "link2_rx_clk": 300.0}


@dataclass
class Rule:
    direction: str
    io_type: str
    banks: set
    pair: str = None
    function: str = None
    site: str = None


def port_rules():
    rules = {}
    rules["refclk_25"] = Rule("in", "LVCMOS33", {0}, function="ULC_GPLL1T_IN", site="A2")
    rules["rst_n"] = Rule("in", "LVCMOS33", {0, 1})
    rules["qspi_sck"] = Rule("in", "LVCMOS33", {0, 1})
    rules["qspi_cs_n"] = Rule("in", "LVCMOS33", {0, 1})
    for bit in range(4):
        rules[f"qspi_io[{bit}]"] = Rule("inout", "LVCMOS33", {0, 1})
    rules["irq_n"] = Rule("out", "LVCMOS33", {0, 1})
    for link, bank in ((0, 7), (1, 6), (2, 3)):
        rules[f"link{link}_rx_clk"] = Rule("in", "LVDS", {bank}, pair="CD", function=f"PCLKT{bank}_0")
        rules[f"link{link}_tx_clk"] = Rule("out", "LVDS", {bank}, pair="AB")
        for lane in range(4):
            rules[f"link{link}_rx_d[{lane}]"] = Rule("in", "LVDS", {bank}, pair="CD")
            rules[f"link{link}_tx_d[{lane}]"] = Rule("out", "LVDS", {bank}, pair="AB")
    return rules


class LpfError(Exception):
    pass


def parse_lpf(path):
    locations, attributes, frequencies, vccio = {}, {}, {}, {}
    errors = []
    text = open(path).read()
    lines = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].split("//", 1)[0]
        lines.append(line)
    body = "\n".join(lines)
    if body.strip() and not body.rstrip().endswith(";"):
        errors.append("statement without a closing ';' at the end of the file")
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        line = " ".join(words)
        unquote = [word.strip('"') for word in words]
        if unquote[0] == "LOCATE" and len(words) == 5 and unquote[1] == "COMP" and unquote[3] == "SITE":
            port, site = unquote[2], unquote[4]
            if port in locations:
                errors.append(f"{port}: located twice ({locations[port]} and {site})")
            locations[port] = site
        elif unquote[0] == "IOBUF" and len(words) >= 4 and unquote[1] == "PORT":
            port = unquote[2]
            if port in attributes:
                errors.append(f"{port}: more than one IOBUF statement")
            settings = {}
            for setting in words[3:]:
                if "=" not in setting:
                    errors.append(f"cannot parse IOBUF setting '{setting}' in: {line}")
                    continue
                key, value = setting.split("=", 1)
                settings[key] = value.strip('"')
            attributes[port] = settings
        elif unquote[0] == "FREQUENCY" and len(words) == 5 and unquote[1] in ("PORT", "NET"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(unquote[4].upper())
            if scale is None:
                errors.append(f"unknown frequency unit in: {line}")
                continue
            frequencies[unquote[2]] = float(unquote[3]) * scale
        elif unquote[0] == "BANK" and len(words) == 5 and unquote[2] == "VCCIO" and unquote[4] == "V":
            vccio[int(unquote[1])] = float(unquote[3])
        else:
            errors.append(f"unparsed statement: {line}")
    return locations, attributes, frequencies, vccio, errors


def load_pins(iodb_path):
    iodb = json.load(open(iodb_path))
    if PACKAGE not in iodb.get("packages", {}):
        raise LpfError(f"{iodb_path} has no package {PACKAGE}")
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in iodb["pio_metadata"]}
    pins = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise LpfError(f"{iodb_path}: pin {pin} has no pio_metadata entry")
        pins[pin] = {**metadata[key], "pin": pin}
    return pins


def complement(pins, info):
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], partner):
            return other
    return None


def check(lpf_path, iodb_path):
    rules = port_rules()
    pins = load_pins(iodb_path)
    locations, attributes, frequencies, vccio, errors = parse_lpf(lpf_path)
    rows = []

    for port in sorted(set(locations) | set(attributes)):
        if port not in rules:
            errors.append(f"{port}: not a top-level port of skeleton_top")
    for port in rules:
        if port not in locations:
            errors.append(f"{port}: no LOCATE")
        if port not in attributes:
            errors.append(f"{port}: no IOBUF")

    # pins used by ports, including the complement legs of differential pairs
    used = {}
    referenced_banks = set()
    for port, settings in attributes.items():
        site = locations.get(port)
        if REFERENCED_STANDARDS.match(settings.get("IO_TYPE", "")) and site in pins:
            referenced_banks.add(pins[site]["bank"])

    for port, rule in rules.items():
        site = locations.get(port)
        settings = attributes.get(port, {})
        if site is None:
            continue
        if site not in pins:
            errors.append(f"{port}: {site} is not a bonded pin of {PACKAGE}")
            continue
        info = pins[site]
        bank, pio, function = info["bank"], info["pio"], info.get("function", "")
        pair = "AB" if pio in "AB" else "CD"
        io_type = settings.get("IO_TYPE")
        differential = io_type == "LVDS"
        legs = [info]
        partner = None

        if rule.site and site != rule.site:
            errors.append(f"{port}: must be on {rule.site}, is on {site}")
        if bank not in rule.banks:
            errors.append(f"{port}: {site} is in bank {bank}, expected bank {' or '.join(map(str, sorted(rule.banks)))}")
        if io_type != rule.io_type:
            errors.append(f"{port}: IO_TYPE {io_type}, expected {rule.io_type}")
        if rule.function and function != rule.function:
            errors.append(f"{port}: {site} has function '{function or 'none'}', expected {rule.function}")
        if rule.pair and pair != rule.pair:
            errors.append(f"{port}: {site} is on a {pair[0]}/{pair[1]} pair, expected {rule.pair[0]}/{rule.pair[1]}")
        if differential:
            if pio not in "AC":
                errors.append(f"{port}: {site} is the complement leg (PIO {pio}), locate the true leg")
            else:
                partner = complement(pins, info)
                if partner is None:
                    errors.append(f"{port}: the complement leg of {site} is not bonded")
                else:
                    legs.append(partner)
            if rule.direction == "out" and (pio != "A" or bank not in LVDS_OUTPUT_BANKS):
                errors.append(f"{port}: {site} has no true LVDS driver (PIO {pio}, bank {bank})")
        termination = settings.get("DIFFRESISTOR")
        if differential and rule.direction == "in" and termination != "100":
            errors.append(f"{port}: receive pair needs DIFFRESISTOR=100, has {termination or 'none'}")
        if termination is not None and not (differential and rule.direction == "in"):
            errors.append(f"{port}: DIFFRESISTOR is only for receive pairs")
        if "OPENDRAIN" in settings and port != "irq_n":
            errors.append(f"{port}: OPENDRAIN is only planned for irq_n")

        for leg in legs:
            leg_function = leg.get("function", "")
            if CONFIG_FUNCTIONS.match(leg_function):
                errors.append(f"{port}: {leg['pin']} is the configuration pin {leg_function}")
            if leg_function.startswith("VREF") and leg["bank"] in referenced_banks:
                errors.append(f"{port}: {leg['pin']} is {leg_function} and bank {leg['bank']} uses a referenced standard")
            if leg["pin"] in used:
                errors.append(f"{port}: {leg['pin']} is already used by {used[leg['pin']]}")
            used[leg["pin"]] = port

        plan = VCCIO_PLAN.get(bank)
        if plan is None:
            errors.append(f"{port}: bank {bank} has no supply in the VCCIO plan")
        elif io_type in STANDARD_VCCIO and STANDARD_VCCIO[io_type] != plan:
            errors.append(f"{port}: {io_type} needs VCCIO {STANDARD_VCCIO[io_type]} V, bank {bank} is planned at {plan} V")
        rows.append((port, site, partner["pin"] if partner else "-", bank, pair if differential else "-",
                     io_type, rule.direction, termination or "-", function or "-"))

    for bank, voltage in VCCIO_PLAN.items():
        if vccio.get(bank) != voltage:
            errors.append(f"bank {bank}: BANK VCCIO is {vccio.get(bank, 'missing')}, the plan is {voltage} V")
    for bank in vccio:
        if bank not in VCCIO_PLAN:
            errors.append(f"bank {bank}: BANK VCCIO set for a bank outside the plan")

    for port, frequency in CLOCK_FREQUENCIES.items():
        if port not in frequencies:
            errors.append(f"{port}: no FREQUENCY constraint")
        elif abs(frequencies[port] - frequency) > 1e-6:
            errors.append(f"{port}: FREQUENCY {frequencies[port]} MHz, expected {frequency} MHz")
    for port in frequencies:
        if port not in CLOCK_FREQUENCIES:
            errors.append(f"{port}: FREQUENCY on a net that is not a planned clock input")

    return rows, errors


# the pin tables of the pin and bank plan must name the same pin as the LPF
def documented_pins(path):
    pins = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines[:-1]):
        port = re.match(r"^\s*\* - ``([a-z0-9_\[\]]+)``\s*$", line)
        pin = re.match(r"^\s*- ([A-Z]+[0-9]+)\s*$", lines[index + 1])
        if port and pin:
            pins[port.group(1)] = pin.group(1)
        row = re.match(r"^\s+([a-z][a-z0-9_]*(?:\[\d+\])?)\s+([A-Z]+[0-9]+)\s+\d+\s", line)
        if row:
            pins[row.group(1)] = row.group(2)
    return pins


def compare_doc(rows, path):
    pins = documented_pins(path)
    errors = []
    for port, site, *_ in rows:
        if port not in pins:
            errors.append(f"{port}: not in the pin tables of {path}")
        elif pins[port] != site:
            errors.append(f"{port}: LPF pin {site}, {path} says {pins[port]}")
    for port in pins:
        if port not in {row[0] for row in rows}:
            errors.append(f"{port}: in {path} but not in the LPF")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the board pinout against the Trellis I/O database.")
    parser.add_argument("lpf")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--table", action="store_true", help="print every port with its pin, bank and pair")
    parser.add_argument("--doc", action="append", default=[],
                        help="a document whose pin tables must agree with the LPF, repeatable")
    args = parser.parse_args()

    try:
        rows, errors = check(args.lpf, args.iodb)
        for document in args.doc:
            errors += compare_doc(rows, document)
    except (OSError, ValueError, KeyError, LpfError) as error:
        print(f"check_pinout: cannot run: {error}", file=sys.stderr)
        return 2

    if args.table:
        for row in rows:
            print("  ".join(str(field) for field in row))
    for error in errors:
        print(f"error: {error}")
    print(f"{args.lpf}: {len(rows)} ports checked, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
