#!/usr/bin/env python3
"""Line coverage of rtl/ by the testbench's CI group, merged over its runs."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def read_points(path):
    """Line and branch points of a Verilator coverage file: (file, lines, count)."""
    points = []
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: cannot read the coverage line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") not in ("line", "branch"):
                continue
            lines = set()
            for part in fields.get("S", fields["l"]).split(","):
                first, _, last = part.partition("-")
                lines.update(range(int(first), int(last or first) + 1))
            points.append((fields["f"], lines, int(match.group(2))))
    return points


def line_coverage(points):
    """Per file, the lines that carry a point and the lines whose points ran."""
    files = {}
    for name, lines, count in points:
        total, covered = files.setdefault(name, (set(), set()))
        total.update(lines)
        if count > 0:
            covered.update(lines)
    return files


def design_files():
    listed = []
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            if line.endswith((".sv", ".v")):
                listed.append(line)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=float, required=True, help="least merged line coverage of rtl/, percent")
    parser.add_argument("--build", default="build/tb-coverage")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--group", default="ci")
    parser.add_argument("--no-run", action="store_true", help="merge the data of an earlier run")
    parser.add_argument("--least", type=int, default=15)
    parser.add_argument("--uncovered", nargs="*", default=[], help="list the uncovered lines of these files")
    args = parser.parse_args()
    os.chdir(ROOT)
    failed = []

    runs = os.path.join(args.build, "runs")
    if not args.no_run:
        built = subprocess.run(["make", "-f", "tests/tb/tb.mk", "tb-build", f"TB_BUILD={args.build}", "TB_COVERAGE=1",
                                f"TB_JOBS={args.jobs}"])
        if built.returncode != 0:
            print("coverage build failed")
            return 1
        for stale in glob.glob(os.path.join(runs, "*.dat")):
            os.remove(stale)
        tested = subprocess.run([sys.executable, os.path.join(HERE, "run_tests.py"), "--group", args.group,
                                 "--build", args.build, "--jobs", str(args.jobs), "--coverage",
                                 "--misses", os.path.join(HERE, "misses.txt")])
        if tested.returncode != 0:
            failed.append("the test group failed")

    sys.path.insert(0, HERE)
    import run_tests
    expected = [entry["name"] for entry in run_tests.read_list(os.path.join(HERE, "tests.txt"), args.group)
                if entry["options"].get("binary") != "pll"]
    data = []
    for name in expected:
        path = os.path.join(runs, name + ".dat")
        if os.path.exists(path):
            data.append(path)
        else:
            failed.append(f"{name} wrote no coverage data")
    if not data:
        print(f"no coverage data in {runs}")
        return 1
    merged = os.path.join(args.build, "coverage.dat")
    result = subprocess.run(["verilator_coverage", "--write", merged] + data)
    if result.returncode != 0 or not os.path.exists(merged):
        print("verilator_coverage could not merge the data")
        return 1

    files = line_coverage(read_points(merged))
    listed = design_files()
    rows = []
    for name in listed:
        if name.startswith("rtl/sim/"):
            continue
        total, covered = files.get(name, (set(), set()))
        rows.append((name, len(total), len(covered & total)))
    for name in sorted(files):
        if name.startswith("rtl/") and not name.startswith("rtl/sim/") and name not in listed:
            failed.append(f"{name} has coverage data but is not in rtl/files.f")

    all_lines = sum(total for _, total, _ in rows)
    all_covered = sum(covered for _, _, covered in rows)
    if all_lines == 0:
        print("no line of rtl/ carries a coverage point")
        return 1
    percent = 100.0 * all_covered / all_lines

    print(f"line coverage of rtl/ over {len(data)} runs of group {args.group}")
    print(f"{'file':40s} {'lines':>6s} {'covered':>8s} {'percent':>8s}")
    for name, total, covered in rows:
        shown = f"{100.0 * covered / total:7.1f}%" if total else "   none"
        print(f"{name:40s} {total:6d} {covered:8d} {shown:>8s}")
    print(f"{'rtl/':40s} {all_lines:6d} {all_covered:8d} {percent:7.1f}%")

    print(f"\n{args.least} least covered files")
    ranked = sorted((row for row in rows if row[1]), key=lambda row: (row[2] / row[1], row[0]))
    for name, total, covered in ranked[:args.least]:
        print(f"{name:40s} {100.0 * covered / total:7.1f}%  {total - covered} lines not run")

    for name in args.uncovered:
        total, covered = files.get(name, (set(), set()))
        with open(name) as handle:
            text = handle.read().split("\n")
        print(f"\nlines of {name} not run")
        for number in sorted(total - covered):
            print(f"{number:5d}  {text[number - 1] if number <= len(text) else ''}")

    if percent < args.threshold:
        failed.append(f"line coverage {percent:.1f}% is below {args.threshold:.1f}%")
    for reason in failed:
        print(f"FAIL {reason}")
    if not failed:
        print(f"PASS line coverage {percent:.1f}%, threshold {args.threshold:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
