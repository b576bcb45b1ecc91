#!/usr/bin/env python3
import argparse
import json
import re
import sys

CROSSING = re.compile(r"^Info: Max delay (.+?)\s*->\s*(.+?)\s*:\s*([\d.]+) ns\s*$")
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "CLKDIVF",
             "ECLKSYNCB", "IOLOGIC", "TRELLIS_IO", "DCCA"]


def clock_name(text):
    text = text.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    return text.strip()


def read_crossings(log_path):
    found = {}
    with open(log_path) as handle:
        for line in handle:
            match = CROSSING.match(line.rstrip())
            if match:
                key = (clock_name(match.group(1)), clock_name(match.group(2)))
                found[key] = max(found.get(key, 0.0), float(match.group(3)))
    return found


def read_bounds(path):
    bounds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 'FROM TO NS'")
            bounds.append((re.compile(fields[0] + "$"), re.compile(fields[1] + "$"), float(fields[2])))
    return bounds


def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr-ecp5 report against the clock targets.")
    parser.add_argument("report")
    parser.add_argument("--log", help="nextpnr log, for the crossing delays")
    parser.add_argument("--crossings", help="bounds file: FROM-regex TO-regex max-ns per line")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="required Fmax margin over each constraint, as a fraction")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to print")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        fmax = report["fmax"]
        utilization = report["utilization"]
    except (OSError, ValueError, KeyError) as error:
        print(f"pnr_report: cannot read {args.report}: {error}")
        return 2
    if not fmax:
        print("pnr_report: the report holds no clock")
        return 2

    failures = 0
    print("| Clock | Constraint MHz | Achieved MHz | Slack ns | Result |")
    print("|---|---|---|---|---|")
    for clock, figures in sorted(fmax.items()):
        target = figures["constraint"] * (1.0 + args.margin)
        achieved = figures["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        met = achieved >= target
        failures += not met
        print(f"| {clock_name(clock)} | {figures['constraint']:.1f} | {achieved:.1f} | {slack:.2f} | "
              f"{'met' if met else 'MISSED'} |")

    print()
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for name in RESOURCES:
        if name in utilization:
            print(f"| {name} | {utilization[name]['used']} | {utilization[name]['available']} |")

    paths = report.get("critical_paths", [])
    for path in paths[:args.paths]:
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"\npath {clock_name(path['from'])} -> {clock_name(path['to'])}: {total:.2f} ns, "
              f"{len(steps)} steps, {start} -> {end}")

    if args.crossings:
        if not args.log:
            print("pnr_report: --crossings needs --log")
            return 2
        bounds = read_bounds(args.crossings)
        crossings = read_crossings(args.log)
        if not crossings:
            print("pnr_report: no crossing delays in the log")
            return 2
        print("\n| From | To | Max delay ns | Bound ns | Result |")
        print("|---|---|---|---|---|")
        for (source, destination), delay in sorted(crossings.items()):
            if source == destination:
                continue
            limit = next((bound for start, end, bound in bounds
                          if start.match(source) and end.match(destination)), None)
            if limit is None:
                result = "UNLISTED"
                failures += 1
            elif delay > limit:
                result = "EXCEEDED"
                failures += 1
            else:
                result = "within"
            print(f"| {source} | {destination} | {delay:.2f} | {limit if limit is not None else '-'} | {result} |")

    print(f"\npnr_report: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
