#!/usr/bin/env python3
"""Sweeps the boundary stagger of link 2 with one full-length entry of the test list.

Every stagger of the coarse grid is run, and each pair of neighbouring staggers whose least map
slack differs by more than --drop is bisected until the step reaches --finest. A run passes only
with its verdict line, exit status 0, an issue rate line and a slack for every port.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_tests import read_list  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PORTS = 12

SUMMARY = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")
RATE = re.compile(r"engine issue rate (\d+\.\d+) \((\d+) reads in (\d+) lane cycles")
FIGURE = re.compile(r"timed at the pins, the longest (\d+\.\d+) us \((\d+\.\d+) frames\)")
LOST = re.compile(r"lost lane cycles (\d+): (\d+) to lane conflicts, (\d+) to host reads, (\d+) to write-back "
                  r"credits, (-?\d+) other")

# plusargs that each run of the sweep sets itself
OWN = ("+stagger_us=", "+dba_table_init=", "+slack=", "+quiet")


def label(stagger):
    return f"{stagger:.3f}".rstrip("0").rstrip(".")


def run_one(binary, plusargs, stagger, runs, timeout):
    tag = label(stagger)
    log_path = os.path.join(runs, f"stagger_{tag}.log")
    slack_path = f"{runs}/slack_{tag}.txt"
    args = [binary] + plusargs + [f"+stagger_us={tag}", f"+dba_table_init={runs}/tables_{tag}.txt",
                                  f"+slack={slack_path}"]
    result = {"stagger": stagger, "log": log_path, "verdict": "FAIL", "reason": "", "rate": None,
              "lost": None, "slack": {}, "maps": {}, "figure": None}
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(args, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            result["reason"] = f"timed out after {timeout:.0f} s"
            return result
    result["seconds"] = time.time() - start

    verdict = None
    with open(log_path) as log:
        lines = log.read().splitlines()
    in_summary = False
    for line in lines:
        if line.startswith("PASS full_length"):
            verdict = "PASS"
        elif line.startswith("FAIL full_length"):
            verdict = "FAIL"
        found = RATE.search(line)
        if found:
            result["rate"] = float(found.group(1))
        found = LOST.search(line)
        if found:
            result["lost"] = tuple(int(group) for group in found.groups())
        found = FIGURE.search(line)
        if found:
            result["figure"] = (float(found.group(1)), float(found.group(2)))
        if line.startswith("port  maps  records"):
            in_summary = True
            continue
        if in_summary:
            row = SUMMARY.match(line)
            if row:
                result["slack"][int(row.group(1))] = float(row.group(5))
            else:
                in_summary = False

    # every map that the MAC applied, the first ones before the deadline check begins included
    if os.path.exists(slack_path):
        with open(slack_path) as table:
            for number, line in enumerate(table, 1):
                fields = line.split()
                if len(fields) != 4:
                    result["reason"] = f"slack file line {number} unreadable"
                    return result
                port, slack = int(fields[0]), float(fields[3])
                least_map, greatest_map, count = result["maps"].get(port, (slack, slack, 0))
                result["maps"][port] = (min(least_map, slack), max(greatest_map, slack), count + 1)

    if verdict is None:
        result["reason"] = f"no verdict line (exit {code})"
    elif (verdict == "PASS") != (code == 0):
        result["reason"] = f"verdict {verdict} and exit status {code} disagree"
    elif verdict == "FAIL":
        result["reason"] = "test failed"
    elif result["rate"] is None:
        result["reason"] = "no issue rate line"
    elif sorted(result["slack"]) != list(range(PORTS)):
        result["reason"] = f"slack of {len(result['slack'])} of {PORTS} ports"
    elif sorted(result["maps"]) != list(range(PORTS)):
        result["reason"] = f"slack file with maps of {len(result['maps'])} of {PORTS} ports"
    else:
        result["verdict"] = "PASS"
    return result


def least(result):
    return min(result["slack"].values()) if result["slack"] else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/tb/full", help="testbench build with DBA_PROBES")
    parser.add_argument("--list", default=os.path.join(HERE, "tests.txt"))
    parser.add_argument("--entry", default="full_stagger", help="entry of the full or worst group to sweep")
    parser.add_argument("--start", type=float, default=0.0)
    parser.add_argument("--stop", type=float, default=124.0)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--drop", type=float, default=2.0, help="slack difference in us that is bisected")
    parser.add_argument("--finest", type=float, default=0.05, help="smallest step of a bisection in us")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", help="table of the results, default sweep.tsv in the run folder")
    parser.add_argument("--plusargs", default="", help="further plusargs of every run")
    args = parser.parse_args()

    entries = [e for group in ("full", "worst") for e in read_list(args.list, group) if e["name"] == args.entry]
    if not entries:
        sys.exit(f"no entry {args.entry} in the full or worst group of {args.list}")
    plusargs = [p for p in entries[0]["plusargs"] if not p.startswith(OWN)] + ["+quiet"] + args.plusargs.split()
    binary = os.path.join(args.build, "obj", "Vtb_top")
    if not os.path.exists(os.path.join(args.build, "build.ok")) or not os.path.exists(binary):
        sys.exit(f"not built: {binary}")
    runs = os.path.abspath(os.path.join(args.build, "sweep", args.entry))
    os.makedirs(runs, exist_ok=True)

    results = {}

    def run_all(staggers):
        todo = [s for s in staggers if round(s, 3) not in results]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for result in pool.map(lambda s: run_one(binary, plusargs, s, runs, args.timeout), todo):
                results[round(result["stagger"], 3)] = result
                print(f"{result['verdict']} stagger {label(result['stagger'])} us: rate "
                      f"{result['rate'] if result['rate'] is not None else '-'}, least slack {least(result):.2f} us"
                      f"{', ' + result['reason'] if result['reason'] else ''}", flush=True)

    count = int(round((args.stop - args.start) / args.step))
    run_all([args.start + i * args.step for i in range(count + 1)])

    # bisect every drop until the finest step
    while True:
        keys = sorted(results)
        middles = []
        for a, b in zip(keys, keys[1:]):
            if (b - a) / 2 < args.finest - 1e-9:
                continue
            if abs(least(results[a]) - least(results[b])) > args.drop:
                middles.append(round((a + b) / 2, 3))
        if not middles:
            break
        run_all(middles)

    out = args.out or os.path.join(runs, "sweep.tsv")
    with open(out, "w") as table:
        table.write("stagger_us\tverdict\tissue_rate\tlink0_us\tlink1_us\tlink2_us\tleast_us\tport"
                    "\tlost\tconflicts\thost\tcredits\tother\tfigure_us\tfigure_frames\n")
        for key in sorted(results):
            result = results[key]
            slack = result["slack"]
            links = [min((slack[p] for p in range(4 * m, 4 * m + 4) if p in slack), default=float("nan"))
                     for m in range(3)]
            worst_port = min(slack, key=slack.get) if slack else -1
            lost = result["lost"] or ("",) * 5
            figure = [f"{v:.3f}" for v in result["figure"]] if result["figure"] else ["", ""]
            table.write("\t".join([label(key), result["verdict"], f"{result['rate'] or float('nan'):.4f}"]
                                  + [f"{v:.2f}" for v in links] + [f"{least(result):.2f}", str(worst_port)]
                                  + [str(v) for v in lost] + figure) + "\n")

    # least and greatest slack of every port over every map of each run
    ports_out = os.path.splitext(out)[0] + "_ports.tsv"
    with open(ports_out, "w") as table:
        table.write("stagger_us\tport\tmaps\tleast_us\tgreatest_us\n")
        for key in sorted(results):
            for port, (least_map, greatest_map, count) in sorted(results[key]["maps"].items()):
                table.write(f"{label(key)}\t{port}\t{count}\t{least_map:.3f}\t{greatest_map:.3f}\n")

    passed = [r for r in results.values() if r["verdict"] == "PASS"]
    failed = [r for r in results.values() if r["verdict"] != "PASS"]
    print(f"\n{len(results)} runs, {len(passed)} passed, {len(failed)} failed; tables in {out} and {ports_out}")
    for result in sorted(failed, key=lambda r: r["stagger"]):
        print(f"FAIL stagger {label(result['stagger'])} us: {result['reason']}, log {result['log']}")
    if passed:
        worst = min(passed, key=least)
        slowest = min(passed, key=lambda r: r["rate"])
        print(f"least slack {least(worst):.2f} us at stagger {label(worst['stagger'])} us")
        print(f"lowest issue rate {slowest['rate']:.4f} at stagger {label(slowest['stagger'])} us")
        print(f"issue rate {min(r['rate'] for r in passed):.4f} to {max(r['rate'] for r in passed):.4f}")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
