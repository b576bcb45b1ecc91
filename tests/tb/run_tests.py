#!/usr/bin/env python3
"""Runs the testbench list and prints one line per test and a final count."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))


def read_list(path, group):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) < 2:
                sys.exit(f"{path}:{number}: a line needs a name and its groups")
            name, groups = line[0], line[1].split(",")
            options, plusargs = {}, []
            for token in line[2:]:
                if token.startswith("+"):
                    plusargs.append(token)
                elif "=" in token:
                    key, value = token.split("=", 1)
                    options[key] = value
                else:
                    sys.exit(f"{path}:{number}: cannot read '{token}'")
            if any(wanted in groups for wanted in group.split(",")):
                entries.append({"name": name, "options": options, "plusargs": plusargs})
    return entries


def run_one(entry, build, runs, default_timeout, results, coverage=False):
    name, options = entry["name"], entry["options"]
    log_path = os.path.join(runs, name + ".log")
    after = options.get("after")
    if after and results.get(after) != "PASS":
        return name, "FAIL", f"needs {after}, which did not pass"

    if options.get("binary") == "pll":
        binary = os.path.join(build, "pll", "Vpll_check")
        ok_file = binary
        expected_line = "pll_check"
    else:
        binary = os.path.join(build, "obj", "Vtb_top")
        ok_file = os.path.join(build, "build.ok")
        expected_line = next((p.split("=", 1)[1] for p in entry["plusargs"] if p.startswith("+test=")), name)
    if not os.path.exists(ok_file) or not os.path.exists(binary):
        return name, "FAIL", "not built, see the build log in " + build

    plusargs = [p.replace("@", runs) for p in entry["plusargs"]]
    if coverage and options.get("binary") != "pll":
        plusargs.append(f"+coverage={os.path.join(runs, name)}.dat")
    timeout = float(options.get("timeout", default_timeout))
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, "FAIL", f"timed out after {timeout:.0f} s, log {log_path}"
    elapsed = time.time() - start

    verdict = None
    with open(log_path) as log:
        for line in log:
            if line.startswith("PASS " + expected_line):
                verdict = "PASS"
            elif line.startswith("FAIL " + expected_line):
                verdict = "FAIL"
    if verdict is None:
        verdict = "FAIL"
        detail = f"no verdict line (exit {code}), log {log_path}"
    elif (verdict == "PASS") != (code == 0):
        verdict = "FAIL"
        detail = f"verdict and exit status {code} disagree, log {log_path}"
    else:
        detail = f"{elapsed:.0f} s, log {log_path}"

    if options.get("expect") == "fail":
        if verdict != "FAIL" or code == 0:
            return name, "FAIL", f"planted fault not caught, {detail}"
        # the fault must be caught by the check named in the list, not by any failure
        caught = options.get("caught")
        if caught:
            with open(log_path) as log:
                if not any(" ERROR " in line and caught in line for line in log):
                    return name, "FAIL", f"failed, but no error names '{caught}', {detail}"
        return name, "PASS", f"planted fault caught, {detail}"
    return name, verdict, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", default="ci", help="a group, or groups joined by commas")
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--list", default=os.path.join(HERE, "tests.txt"))
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--misses", help="file of known failing tests, one name and its reason a line")
    parser.add_argument("--coverage", action="store_true", help="each run writes its coverage data as runs/NAME.dat")
    args = parser.parse_args()

    entries = read_list(args.list, args.group)
    if args.only:
        unknown = sorted(set(args.only) - {e["name"] for e in entries})
        if unknown:
            print(f"not in group {args.group}: {' '.join(unknown)}")
            print("0 passed, 1 failed")
            return 1
        # a chosen test brings the run it waits for
        chosen = set(args.only)
        chosen |= {e["options"]["after"] for e in entries if e["name"] in chosen and "after" in e["options"]}
        entries = [e for e in entries if e["name"] in chosen]
    if not entries:
        print(f"no test in group {args.group}")
        print("0 passed, 1 failed")
        return 1
    runs = os.path.abspath(os.path.join(args.build, "runs"))
    os.makedirs(runs, exist_ok=True)

    # entries that others wait for run first
    results = {}
    waited = {e["options"]["after"] for e in entries if "after" in e["options"]}
    stages = [[e for e in entries if e["name"] in waited],
              [e for e in entries if e["name"] not in waited]]
    for stage in stages:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_one, e, args.build, runs, args.timeout, results, args.coverage)
                       for e in stage]
            for future in futures:
                name, verdict, detail = future.result()
                results[name] = verdict
                print(f"{verdict} {name}: {detail}", flush=True)

    passed = sum(1 for v in results.values() if v == "PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    if not args.misses:
        return 0 if failed == 0 else 1

    # a listed miss must still fail; an unlisted failure or a listed pass fails the run
    misses = read_misses(args.misses)
    unknown = [name for name in misses if name not in results]
    unlisted = sorted(name for name, verdict in results.items() if verdict != "PASS" and name not in misses)
    fixed = sorted(name for name in misses if results.get(name) == "PASS")
    for name in unknown:
        print(f"miss list names {name}, which is not in this run")
    for name in unlisted:
        print(f"unlisted failure: {name}")
    for name in fixed:
        print(f"listed miss now passes, remove it from {args.misses}: {name}")
    print(f"listed misses: {failed - len(unlisted)} of {len(misses)} still failing")
    return 1 if unknown or unlisted or fixed else 0


def read_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"{path}:{number}: a listed miss needs its reason")
            misses[name] = reason.strip()
    return misses


if __name__ == "__main__":
    sys.exit(main())
