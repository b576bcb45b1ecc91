#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RELEASE = os.path.join(ROOT, "tools", "release.py")
CROSSINGS = os.path.join(ROOT, "tests", "cases", "hold_case_crossings.tsv")
CLOCKS = "clk$TRELLIS_IO_IN slow_clk$TRELLIS_IO_IN"

# Stands in for make in the release run. Every target passes unless STANDIN_FAIL names it. A seed
# takes the routed files of the report check's small case: plain meets every clock, gated violates
# hold and fails its stage as nextpnr does, and lost passes its stage but leaves no report.
STANDIN_MAKE = """#!/usr/bin/env python3
import os
import shutil
import sys

build = [word.split("=", 1)[1] for word in sys.argv[1:] if word.startswith("BUILD_DIR=")][0]
target = [word for word in sys.argv[1:] if "=" not in word][0]
if target in os.environ.get("STANDIN_FAIL", "").split():
    sys.exit(2)
if target.startswith("pnr-seed"):
    seed = target[len("pnr-seed"):]
    case = dict(item.split(":") for item in os.environ["STANDIN_SEEDS"].split())[seed]
    cases = os.environ["STANDIN_CASES"]
    folder = os.path.join(build, "full", "seed" + seed)
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(cases, "nextpnr.version"), folder)
    source = "plain" if case == "lost" else case
    shutil.copy(os.path.join(cases, source + ".log"), os.path.join(folder, "nextpnr.log"))
    if case != "lost":
        shutil.copy(os.path.join(cases, source + ".report.json"), os.path.join(folder, "report.json"))
    sys.exit(1 if case == "gated" else 0)
"""

# name, seeds 1 to 4 (seed 1 committed), failing make targets, expected exit, lines the summary must hold
SCENARIOS = [
    ("committed and one other met", "plain gated plain gated", "", 0,
     ["Verdict: pass.", "- Seeds met: 1, 3.", "- Seed 2 missed: stage failed (1)", "- Seed 4 missed: "]),
    ("all four met", "plain plain plain plain", "", 0, ["Verdict: pass.", "- Seeds met: 1, 2, 3, 4."]),
    ("committed missed", "gated plain plain plain", "", 1,
     ["Verdict: FAIL, the committed seed 1 missed.", "- Seed 1 missed: stage failed (1)"]),
    ("only committed met", "plain gated gated gated", "", 1,
     ["Verdict: FAIL, no other seed met.", "- Seeds met: 1."]),
    ("report missing", "plain lost gated gated", "", 1,
     ["Verdict: FAIL, no other seed met.", "- Seed 2 missed: cannot read "]),
    ("committed report missing", "lost plain plain plain", "", 1,
     ["Verdict: FAIL, the committed seed 1 missed.", "- Seed 1 missed: cannot read "]),
    ("full-length group failed", "plain plain plain plain", "tb-full", 1,
     ["- Other stages: tb-full failed.", "Verdict: FAIL, a stage before or beside place and route did not pass."]),
    ("pack failed", "plain plain gated gated", "pack-routed", 1, ["- Other stages: pack failed."]),
]


def run(name, seeds, failing, cases, work):
    folder = tempfile.mkdtemp(prefix="release_", dir=work)
    bin_folder = os.path.join(folder, "bin")
    os.makedirs(bin_folder)
    with open(os.path.join(bin_folder, "make"), "w") as handle:
        handle.write(STANDIN_MAKE)
    os.chmod(os.path.join(bin_folder, "make"), 0o755)

    # release.py records the commit and refuses local changes, so it runs in an empty repository
    checkout = os.path.join(folder, "checkout")
    os.makedirs(checkout)
    git = ["git", "-C", checkout, "-c", "user.name=release test", "-c", "user.email=release-test@localhost"]
    subprocess.run(git[:3] + ["init", "-q"], check=True)
    subprocess.run(git + ["commit", "-q", "--allow-empty", "-m", "stand-in"], check=True)

    environment = dict(os.environ, PATH=bin_folder + os.pathsep + os.environ["PATH"], STANDIN_CASES=cases,
                       STANDIN_FAIL=failing,
                       STANDIN_SEEDS=" ".join(f"{seed}:{case}" for seed, case in zip("1234", seeds.split())))
    build = os.path.join(folder, "build")
    result = subprocess.run([sys.executable, RELEASE, "--build", build, "--seeds", "1 2 3 4", "--seed", "1",
                             "--jobs", "4", "--crossings", CROSSINGS, "--clocks", CLOCKS],
                            cwd=checkout, env=environment, capture_output=True, text=True, timeout=300)
    try:
        summary = open(os.path.join(build, "release", "summary.md")).read().splitlines()
    except OSError:
        summary = []
    return result, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="build folder of make pnr-report-check")
    parser.add_argument("--work", required=True, help="folder for the stand-in runs")
    args = parser.parse_args()
    for name in ("plain.log", "plain.report.json", "gated.log", "gated.report.json", "nextpnr.version"):
        if not os.path.isfile(os.path.join(args.cases, name)):
            sys.exit(f"release_rule_test: {name} missing from {args.cases}, run make pnr-report-check")
    os.makedirs(args.work, exist_ok=True)

    failures = 0
    for name, seeds, failing, expected, wanted in SCENARIOS:
        result, summary = run(name, seeds, failing, os.path.abspath(args.cases), os.path.abspath(args.work))
        status = 0 if result.returncode == 0 else 1
        absent = [line for line in wanted if not any(text.startswith(line) for text in summary)]
        good = status == expected and not absent
        failures += not good
        print(f"{'pass' if good else 'FAIL'}: {name}: seeds {seeds}"
              + (f", {failing} failing" if failing else "") + f", exit {result.returncode}")
        if not good:
            for line in absent:
                print(f"  summary lacks: {line}")
            print("  " + "\n  ".join((result.stdout + result.stderr).splitlines()[-15:]))
    print(f"release_rule_test: {len(SCENARIOS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
