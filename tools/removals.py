#!/usr/bin/env python3
"""Runs each test of the removal list against a copy of the repository with its patch
applied, and passes a line only if the test fails there by one of its own checks: an error of
the testbench, or a simulation assertion of the design, which stops the run without a verdict."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIST = os.path.join(ROOT, "tests", "tb", "removals.txt")
PATCHES = os.path.join(ROOT, "tests", "cases")
TESTS = os.path.join(ROOT, "tests", "tb", "tests.txt")


def read_removals(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: a line needs a test, a patch and a reason")
            entries.append({"test": fields[0], "patch": fields[1], "reason": fields[2], "line": number})
    return entries


# group and ordering of every test in the testbench list
def read_tests(path):
    tests = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) < 2:
                continue
            after = next((f.split("=", 1)[1] for f in fields[2:] if f.startswith("after=")), None)
            # the testbench prints its verdict under the body that +test= names
            body = next((f.split("=", 1)[1] for f in fields[2:] if f.startswith("+test=")), fields[0])
            tests[fields[0]] = {"group": fields[1].split(",")[0], "after": after, "body": body}
    return tests


def copy_tracked(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, check=True)
    for name in filter(None, listed.stdout.split("\0")):
        source = os.path.join(ROOT, name)
        if os.path.islink(source) or not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


ASSERTION = re.compile(r"%Error: \S+:\d+: Assertion failed in ")


def errors_of(log_path, test):
    verdict, errors, assertions = None, [], []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            if line.startswith(f"FAIL {test}:") or line.startswith(f"PASS {test}"):
                verdict = line.split()[0]
            elif " ERROR " in line:
                errors.append(line.strip())
            elif ASSERTION.search(line):
                assertions.append(line.strip())
    return verdict, errors, assertions


def run_entry(entry, tests, patches, work, jobs, timeout, keep):
    test = entry["test"]
    if test not in tests:
        return False, f"{test} is not in {os.path.relpath(TESTS, ROOT)}"
    patch = os.path.join(patches, entry["patch"])
    if not os.path.isfile(patch):
        return False, f"patch {entry['patch']} not found in {patches}"

    tree = os.path.join(work, test)
    copy_tracked(tree)
    # a repository of its own, so that git apply never takes the paths as relative to an outer one
    subprocess.run(["git", "init", "-q"], cwd=tree, check=True)
    applied = subprocess.run(["git", "apply", "--verbose", patch], cwd=tree, capture_output=True, text=True)
    if applied.returncode != 0:
        return False, "patch does not apply: " + applied.stderr.strip().splitlines()[-1]

    build = os.path.join(tree, "build", "tb")
    try:
        built = subprocess.run(["make", "-f", "tests/tb/tb.mk", "tb-build", f"TB_BUILD={build}", f"TB_JOBS={jobs}"],
                               cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"build timed out after {timeout} s"
    if built.returncode != 0:
        return False, f"build failed, see {os.path.join(build, 'build.log')}"

    # the test and every run it waits for
    names, name = [], test
    while name:
        names.insert(0, name)
        name = tests[name]["after"]
    command = [sys.executable, "tests/tb/run_tests.py", "--group", tests[test]["group"], "--build", build,
               "--jobs", "1", "--timeout", str(timeout), "--only"] + names
    try:
        ran = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return False, f"test run timed out after {timeout} s"
    line = next((text for text in ran.stdout.splitlines() if text.startswith(("PASS " + test, "FAIL " + test))), "")
    log_path = os.path.join(build, "runs", test + ".log")
    if not os.path.isfile(log_path):
        return False, f"no log of {test}: {line or ran.stdout.strip()}"
    verdict, errors, assertions = errors_of(log_path, tests[test]["body"])
    if not keep:
        shutil.rmtree(os.path.join(build, "obj"), ignore_errors=True)
    if verdict is None and assertions and "timed out" not in line:
        return True, re.sub(r"^\[\d+\]\s*", "", assertions[0])
    if verdict == "PASS":
        return False, f"{test} passes without the behaviour, log {log_path}"
    if verdict != "FAIL":
        return False, f"{test} ended without a verdict ({line}), log {log_path}"
    if "timed out" in line:
        return False, f"{test} timed out, log {log_path}"
    if not errors:
        return False, f"{test} failed without an error line, log {log_path}"
    return True, re.sub(r"^\s*[\d.]+ us\s+ERROR\s+", "", errors[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", help="run only these tests of the list")
    parser.add_argument("--list", default=LIST)
    parser.add_argument("--patches", default=PATCHES, help="folder of the patches")
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD_DIR", "build"), "removals"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep", action="store_true", help="keep each copy's object files")
    args = parser.parse_args()

    entries = read_removals(args.list)
    if args.tests:
        unknown = sorted(set(args.tests) - {entry["test"] for entry in entries})
        if unknown:
            sys.exit(f"not in {args.list}: {' '.join(unknown)}")
        entries = [entry for entry in entries if entry["test"] in args.tests]
    if not entries:
        print(f"no removal to run in {args.list}")
        print("0 caught, 1 failed")
        return 1

    tests = read_tests(TESTS)
    work = os.path.abspath(args.build)
    os.makedirs(work, exist_ok=True)
    failed = 0
    for entry in entries:
        started = time.time()
        caught, detail = run_entry(entry, tests, os.path.abspath(args.patches), work, args.jobs, args.timeout,
                                   args.keep)
        spent = time.time() - started
        if caught:
            print(f"caught {entry['test']} ({spent:.0f} s): {detail}", flush=True)
        else:
            failed += 1
            print(f"NOT CAUGHT {entry['test']} ({spent:.0f} s): {detail}", flush=True)
    print(f"{len(entries) - failed} caught, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
