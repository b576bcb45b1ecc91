#!/usr/bin/env python3
"""Trace the write-port inputs of block RAMs to the flip-flops that drive them and fail on an asynchronous clear or set."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossings import Netlist  # noqa: E402

BLOCK_RAMS = {"DP16KD", "PDPW16KD"}
DP16KD_WRITE = re.compile(r"(WE|CE)[AB]|(CS|AD|DI)[AB]\d+")
PDPW16KD_WRITE = re.compile(r"CEW|(CSW|ADW|BE|DI)\d+")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DCCA", "$_TBUF_"}
MULTIPLIER_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


class Unreadable(Exception):
    pass


def parameter(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


# yosys leaves the data inputs of unused RAM columns undefined ("x"), and they drive nothing
def constant(bit):
    if isinstance(bit, int):
        return False
    if bit in ("0", "1", "x", "z"):
        return True
    raise Unreadable(f"bit '{bit}' does not parse")


def write_ports(netlist, name):
    """Input pins of each port that can write, by clock pin, and the clocks of the read ports."""
    cell = netlist.cells[name]
    connections = cell["connections"]
    if cell["type"] == "PDPW16KD":
        return {"CLKW": sorted(pin for pin in connections if PDPW16KD_WRITE.fullmatch(pin))}, ["CLKR"]
    groups = {}
    for pin in connections:
        if DP16KD_WRITE.fullmatch(pin):
            groups.setdefault(netlist.ram_clock(name, pin), []).append(pin)
    ports, read_only = {}, []
    for clock in ("CLKA", "CLKB"):
        enable = "WE" + clock[-1]
        pins = sorted(groups.get(clock, []))
        # in the 36-bit form both data ports write on CLKA, so CLKB has no write enable of its own
        if enable not in pins or connections[enable] == ["0"]:
            read_only.append(clock)
        else:
            ports[clock] = pins
    return ports, read_only


def fanin(netlist, name, port):
    """Input bits that a cell output follows within the cycle, or None for a register output."""
    cell = netlist.cells[name]
    kind = cell["type"]
    inputs = [(pin, bits) for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "input"]
    if kind in COMBINATIONAL:
        return [bit for _, bits in inputs for bit in bits]
    if kind == "MULT18X18D":
        if all(parameter(cell, register, "NONE") == "NONE" for register in MULTIPLIER_REGISTERS):
            return [bit for _, bits in inputs for bit in bits]
        raise Unreadable(f"{name}: registered multiplier output {port}")
    # a distributed RAM reads through RAD at once, and its words change only on WCK
    if kind == "TRELLIS_DPR16X4" and port == "DO":
        return [bit for pin, bits in inputs if pin == "RAD" for bit in bits]
    if kind in ("TRELLIS_FF", "DP16KD", "PDPW16KD"):
        return None
    raise Unreadable(f"{name}: cell type {kind} (output {port}) is not known to this check")


def reset_net(netlist, name, pin):
    bit = netlist.cells[name]["connections"].get(pin, ["0"])[0]
    if bit in ("x", "z"):
        raise Unreadable(f"{name}: {pin} is undefined")
    return None if constant(bit) else netlist.domain_of_bit(bit)


def asynchronous_reset(netlist, name, port):
    """The asynchronous clear or set of a register output as (kind, pin, net), or None."""
    cell = netlist.cells[name]
    if cell["type"] == "TRELLIS_FF":
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        regset = parameter(cell, "REGSET", "RESET")
        if mode not in ("LSR_OVER_CE", "ASYNC") or regset not in ("RESET", "SET"):
            raise Unreadable(f"{name}: SRMODE {mode}, REGSET {regset}")
        net = reset_net(netlist, name, "LSR")
        if mode == "LSR_OVER_CE" or net is None:
            return None
        return ("clear" if regset == "RESET" else "set", "LSR", net)
    if parameter(cell, "RESETMODE", "SYNC") != "ASYNC":
        return None
    pin = "RST" if cell["type"] == "PDPW16KD" else "RST" + netlist.ram_clock(name, port)[-1]
    net = reset_net(netlist, name, pin)
    return None if net is None else ("output clear", pin, net)


def trace(netlist, bits):
    """Registers, as (cell, output), and pins or PLL locks that reach the bits through logic."""
    registers, asynchronous = set(), set()
    stack = [bit for bit in bits if not constant(bit)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.inputs or bit in netlist.inouts:
            asynchronous.add(bit)
            continue
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise Unreadable(f"net {netlist.domain_of_bit(bit)} has no driver")
        if netlist.cells[driver[0]]["type"] == "EHXPLLL" and driver[1] == "LOCK":
            asynchronous.add(bit)
            continue
        before = fanin(netlist, *driver)
        if before is None:
            registers.add(driver)
        else:
            stack.extend(bit for bit in before if not constant(bit))
    return registers, asynchronous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by yosys synth_ecp5")
    parser.add_argument("--top", default="dba_top")
    parser.add_argument("--memories", required=True,
                        help="regular expression matched in full against the block RAM cell names")
    parser.add_argument("--count", type=int, default=1, help="fewest block RAM cells that the expression must match")
    args = parser.parse_args()

    reached, asynchronous_reached = {}, {}
    inputs_total = 0
    try:
        netlist = Netlist(args.netlist, args.top)
        pattern = re.compile(args.memories)
        memories = sorted(name for name, cell in netlist.cells.items()
                          if cell["type"] in BLOCK_RAMS and pattern.fullmatch(name))
        least = max(args.count, 1)
        if len(memories) < least:
            raise Unreadable(f"{len(memories)} block RAM cells match {args.memories}, fewer than {least}")

        for memory in memories:
            ports, read_only = write_ports(netlist, memory)
            if not ports:
                raise Unreadable(f"{memory}: no port can write")
            connections = netlist.cells[memory]["connections"]
            inputs = [bit for pins in ports.values() for pin in pins for bit in connections[pin]]
            live = [bit for bit in inputs if not constant(bit)]
            registers, asynchronous = trace(netlist, live)
            flops = [register for register in registers if netlist.cells[register[0]]["type"] == "TRELLIS_FF"]
            bad = [register for register in registers if asynchronous_reset(netlist, *register)]
            for register in bad:
                reached.setdefault(register, set()).add(memory)
            for bit in asynchronous:
                asynchronous_reached.setdefault(bit, set()).add(memory)
            inputs_total += len(inputs)

            layout = "writes " + " ".join(clock[3:] for clock in ports)
            if read_only:
                layout += ", " + " ".join(clock[3:] for clock in read_only) + " read only"
            print(f"{memory:52s} {layout:22s} {len(inputs)} inputs ({len(inputs) - len(live)} constant), "
                  f"{len(flops)} flops, {len(registers) - len(flops)} RAM outputs, {len(asynchronous)} pins or locks, "
                  f"{len(bad) + len(asynchronous)} asynchronous")
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"write_port_reset: cannot run: {error}")
        return 2

    for (name, port), cells in sorted(reached.items()):
        kind, pin, net = asynchronous_reset(netlist, name, port)
        source = netlist.cells[name].get("attributes", {}).get("src", "").split("|")[0]
        print(f"{'asynchronous ' + kind:24s} {name:70s} {source:28s} {pin} {net}, {len(cells)} block RAMs")
    for bit, cells in sorted(asynchronous_reached.items()):
        label = "pin" if bit in netlist.inputs or bit in netlist.inouts else "PLL lock"
        print(f"{label:24s} {netlist.domain_of_bit(bit):70s} {'':28s} {len(cells)} block RAMs")

    failures = len(reached) + len(asynchronous_reached)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: {len(memories)} block RAMs, {inputs_total} write-port inputs; {len(reached)} registers "
          f"with an asynchronous clear or set and {len(asynchronous_reached)} pins or PLL locks reach them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
