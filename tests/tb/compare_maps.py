#!/usr/bin/env python3
"""Runs entries of the testbench list on a reference build and on this build and compares every map.

The reference run writes each map it receives (+digest_out) and the run of this build compares its
maps with them on every port (+digest_in, +digest_ports=0xfff). An entry passes when both runs pass,
no map differs and at least one map was compared; the testbench reports each map that differs as an
error. Entries whose case provisions the latency-bound class are left out with --exclude, since the
class changes their grants by design.
"""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_tests  # noqa: E402


def compared(log_path):
    try:
        with open(log_path, errors="replace") as log:
            for line in log:
                found = re.search(r"(\d+) maps compared with the reference run", line)
                if found:
                    return int(found.group(1))
    except OSError:
        pass
    return None


def run_pair(entry, args):
    name = entry["name"]
    reference_runs = os.path.abspath(os.path.join(args.work, "reference"))
    runs = os.path.abspath(os.path.join(args.work, "this"))
    maps = os.path.join(reference_runs, name + ".maps")
    first = dict(entry, plusargs=entry["plusargs"] + args.reference_plusargs + [f"+digest_out={maps}"])
    _, verdict, detail = run_tests.run_one(first, args.reference, reference_runs, args.timeout, {})
    if verdict != "PASS":
        return name, "FAIL", f"reference run: {verdict}, {detail}"
    if not os.path.isfile(maps) or os.path.getsize(maps) == 0:
        return name, "FAIL", f"reference run wrote no maps to {maps}"
    second = dict(entry, plusargs=entry["plusargs"] + [f"+digest_in={maps}", "+digest_ports=0xfff"])
    _, verdict, detail = run_tests.run_one(second, args.build, runs, args.timeout, {})
    count = compared(os.path.join(runs, name + ".log"))
    if verdict != "PASS":
        return name, "FAIL", f"this build: {verdict}, {detail}"
    if not count:
        return name, "FAIL", f"this build compared no map with the reference run, {detail}"
    return name, "PASS", f"{count} maps equal, {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="testbench build folder of the reference commit")
    parser.add_argument("--build", default="build/tb", help="testbench build folder of this commit")
    parser.add_argument("--work", default="build/compare", help="folder for both runs' logs and maps")
    parser.add_argument("--group", default="full")
    parser.add_argument("--list", default=os.path.join(run_tests.HERE, "tests.txt"))
    parser.add_argument("--exclude", nargs="*", default=[], help="entry names or name prefixes ending in *")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--reference-plusargs", nargs="*", default=[],
                        help="plusargs added to the reference runs only, for a check of the comparison itself")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=86400)
    args = parser.parse_args()

    entries = [e for e in run_tests.read_list(args.list, args.group)
               if "expect" not in e["options"] and "binary" not in e["options"]]

    def excluded(name):
        return any(name.startswith(p[:-1]) if p.endswith("*") else name == p for p in args.exclude)

    if args.only:
        unknown = sorted(set(args.only) - {e["name"] for e in entries})
        if unknown:
            print(f"not in group {args.group}: {' '.join(unknown)}")
            print("0 passed, 1 failed")
            return 1
        entries = [e for e in entries if e["name"] in args.only]
    left_out = [e["name"] for e in entries if excluded(e["name"])]
    entries = [e for e in entries if not excluded(e["name"])]
    for name in left_out:
        print(f"left out: {name}")
    if not entries:
        print("no entry to compare")
        print("0 passed, 1 failed")
        return 1
    for folder in ("reference", "this"):
        os.makedirs(os.path.join(args.work, folder), exist_ok=True)

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, verdict, detail in pool.map(lambda e: run_pair(e, args), entries):
            results[name] = verdict
            print(f"{verdict} {name}: {detail}", flush=True)
    passed = sum(1 for v in results.values() if v == "PASS")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
