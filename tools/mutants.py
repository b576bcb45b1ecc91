#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
FIELDS = ["id", "scope", "file", "line", "anchor", "operator", "token", "occurrence",
          "replacement", "status", "tests", "note"]

# fixed operator list: name, pattern, replacement function
OPERATORS = [
    ("relational", r"(?<=\s)(?:<=|>=|==|!=|<|>)(?=\s)",
     {"<=": "<", ">=": ">", "==": "!=", "!=": "==", "<": "<=", ">": ">="}),
    ("arithmetic", r"(?<=\s)[+\-](?=\s)", {"+": "-", "-": "+"}),
    ("logical", r"&&|\|\|", {"&&": "||", "||": "&&"}),
    ("constant", r"(?<![\w'.])\d+(?![\w'.])", None),
    ("negation", r"!(?!=)|~", {"!": "", "~": ""}),
]

CONSTRAINT_OPERATORS = [
    ("lpf_frequency", r"FREQUENCY (?:PORT|NET) \"[^\"]+\" ([\d.]+)", "half"),
    ("lpf_iotype", r"IO_TYPE=(LVDS|LVCMOS33|LVCMOS25)", "swap"),
    ("lpf_site", r"SITE \"([A-Z]+\d+)\"", "shift"),
]

SCOPES = {
    "model": {"files": ["model/src"], "suffix": (".cpp",)},
    "constraints": {"files": ["constraints/brora_dba.lpf"], "suffix": (".lpf",)},
    "rtl": {"files": ["rtl/engine", "rtl/link", "rtl/host", "rtl/top"], "suffix": (".sv",)},
}

# what must catch a fault of each scope, run in the mutant's copy
# An RTL row names the testbench tests of the CI groups (ci and lb, as `make tb-ci` runs them)
# that run against it. Without them, or with --whole-group, it runs both groups whole.
def check_command(row, build, jobs, whole_group, tests):
    scope = row["scope"]
    if scope == "model":
        return ["make", f"BUILD_DIR={build}", f"JOBS={jobs}", "unit"]
    if scope == "constraints":
        return ["make", f"BUILD_DIR={build}", "pinout-check"]
    command = [sys.executable, "tests/tb/run_tests.py", "--group", "ci,lb",
               "--build", os.path.join(build, "tb"), "--jobs", str(jobs)]
    names = tests if tests else ([] if whole_group else (row.get("tests") or "").split())

    # a listed miss fails on the design itself, so it can neither catch a fault nor be left to
    # fail unnoticed in a whole-group run
    misses = listed_misses()
    if names:
        caught_by = [name for name in names if name not in misses]
        if not caught_by:
            raise SystemExit(f"mutants: row {row.get('id', '?')} names only listed misses: {' '.join(names)}")
        command += ["--only"] + caught_by
    else:
        command += ["--misses", MISSES]
    return command


MISSES = "tests/tb/misses.txt"


def listed_misses():
    names = set()
    with open(os.path.join(ROOT, MISSES)) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line.split()[0])
    return names


def build_command(row, build, jobs):
    if row["scope"] == "model":
        return ["make", f"BUILD_DIR={build}", f"JOBS={jobs}", "unit-build"]
    if row["scope"] == "rtl":
        return ["make", f"BUILD_DIR={build}", f"TB_JOBS={jobs}", "-f", "tests/tb/tb.mk", "tb-build"]
    return None


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def scope_files(scope):
    found = []
    for entry in SCOPES[scope]["files"]:
        path = os.path.join(ROOT, entry)
        if os.path.isfile(path):
            found.append(entry)
        elif os.path.isdir(path):
            for name in sorted(os.listdir(path)):
                if name.endswith(SCOPES[scope]["suffix"]):
                    found.append(os.path.join(entry, name))
    return found


def code_part(text, scope):
    if scope == "constraints":
        return text.split("#")[0]
    return text.split("//")[0]


def candidates(scope, text):
    code = code_part(text, scope)
    stripped = code.strip()
    if not stripped or stripped.startswith(("#", "/*", "*", "import", "include", "`")):
        return []
    if scope != "constraints" and re.match(r"^\s*(localparam|parameter|typedef|logic \[|input|output|#include)", code):
        return []
    assignment = re.match(r"^\s*[\w\[\]\.:']+\s*<=", code) if scope == "rtl" else None
    found = []
    operators = CONSTRAINT_OPERATORS if scope == "constraints" else OPERATORS
    for name, pattern, _ in operators:
        matches = list(re.finditer(pattern, code))
        for occurrence, match in enumerate(matches):
            token = match.group(1) if match.groups() else match.group(0)
            if assignment and match.start() < assignment.end():
                continue
            found.append((name, token, occurrence))
    return found


def replacement(scope, operator, token):
    if scope == "constraints":
        kind = dict((name, how) for name, _, how in CONSTRAINT_OPERATORS)[operator]
        if kind == "half":
            return f"{float(token) / 2:g}"
        if kind == "swap":
            return {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}[token]
        letters, number = re.match(r"([A-Z]+)(\d+)", token).groups()
        return f"{letters}{int(number) + 1}"
    table = dict((name, mapping) for name, _, mapping in OPERATORS)[operator]
    if table is None:
        return str(int(token) + 1)
    return table[token]


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"], row["operator"]) for row in rows}
    files = scope_files(args.scope)
    if not files:
        sys.exit(f"mutants: no files in scope {args.scope}")
    # --within FILE:FIRST-LAST restricts the draw to those lines, for a fault in one feature's logic
    ranges = {}
    for within in args.within or []:
        found = re.fullmatch(r"(.+):(\d+)-(\d+)", within)
        if not found or found.group(1) not in files or int(found.group(2)) > int(found.group(3)):
            sys.exit(f"mutants: --within {within} is not FILE:FIRST-LAST of a file in scope {args.scope}")
        ranges.setdefault(found.group(1), []).append((int(found.group(2)), int(found.group(3))))
    if ranges:
        files = [path for path in files if path in ranges]
    pool = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            for number, text in enumerate(handle, 1):
                if ranges and not any(first <= number <= last for first, last in ranges[path]):
                    continue
                for name, token, occurrence in candidates(args.scope, text):
                    if (path, text.strip(), name) not in taken:
                        pool.append((path, number, text.strip(), name, token, occurrence))
    if len(pool) < args.count:
        sys.exit(f"mutants: only {len(pool)} candidates in scope {args.scope}")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for path, number, anchor, name, token, occurrence in rng.sample(pool, args.count):
        rows.append({"id": str(next_id), "scope": args.scope, "file": path, "line": str(number),
                     "anchor": anchor, "operator": name, "token": token,
                     "occurrence": str(occurrence),
                     "replacement": replacement(args.scope, name, token),
                     "status": "active", "tests": "",
                     "note": f"drawn with seed {args.seed}"
                             + (f" within {' '.join(args.within)}" if args.within else "")})
        print(f"drew {next_id}: {path}:{number} {name} {token!r}")
        next_id += 1
    write_table(rows)


def locate(lines, row):
    anchor = row["anchor"]
    hint = int(row["line"]) - 1
    exact = [index for index, text in enumerate(lines) if text.strip() == anchor]
    if exact:
        return min(exact, key=lambda index: abs(index - hint)), "exact"
    stripped = [text.strip() for text in lines]
    close = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.6)
    if close:
        matches = [index for index, text in enumerate(stripped) if text == close[0]]
        return min(matches, key=lambda index: abs(index - hint)), "rewritten"
    return None, "lost"


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    if not os.path.isfile(path):
        return f"file {row['file']} missing"
    with open(path) as handle:
        lines = handle.readlines()
    index, how = locate(lines, row)
    if index is None:
        return f"anchor of {row['file']} line {row['line']} not found"
    scope = row["scope"]
    code = code_part(lines[index], scope)
    operators = CONSTRAINT_OPERATORS if scope == "constraints" else OPERATORS
    pattern = dict((name, pattern) for name, pattern, _ in operators)[row["operator"]]
    matches = [match for match in re.finditer(pattern, code)
               if (match.group(1) if match.groups() else match.group(0)) == row["token"]]
    if not matches:
        return f"token {row['token']!r} not on line {index + 1} ({how})"
    occurrence = min(int(row["occurrence"]), len(matches) - 1)
    match = matches[occurrence]
    group = 1 if match.groups() else 0
    start, end = match.span(group)
    text = lines[index]
    lines[index] = text[:start] + row["replacement"] + text[end:]
    with open(path, "w") as handle:
        handle.writelines(lines)
    return None


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\n")
    for name in filter(None, listed):
        if name.startswith("build") or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)


# The copy and its build folder stand to each other as the checkout and its
# build folder do, so that the compiler cache sees the same relative paths and
# serves every object the fault leaves unchanged.
def layout(work, build):
    root, built = os.path.realpath(ROOT), os.path.realpath(build)
    common = os.path.commonpath([root, built])
    tree = os.path.normpath(os.path.join(work, os.path.relpath(root, common)))
    tree_build = os.path.normpath(os.path.join(work, os.path.relpath(built, common)))
    return tree, os.path.relpath(tree_build, tree)


def run_row(row, args, work, jobs):
    tree, build = layout(os.path.join(work, row["id"]), args.build)
    if os.path.exists(os.path.join(work, row["id"])):
        shutil.rmtree(os.path.join(work, row["id"]))
    copy_tree(tree)
    problem = apply(row, tree)
    if problem:
        return row, "broken", f"cannot apply: {problem}", ""

    environment = dict(os.environ, CCACHE_BASEDIR=tree,
                       CCACHE_DIR=os.path.join(os.path.abspath(args.build), "ccache"))
    for name in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS"):
        environment.pop(name, None)
    started = time.time()
    log = ""
    step = build_command(row, build, jobs)
    if step:
        try:
            built = subprocess.run(step, cwd=tree, capture_output=True, text=True,
                                   env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return row, "broken", f"build timed out after {args.timeout} s", ""
        log += built.stdout + built.stderr
        if built.returncode != 0:
            return row, "broken", "does not build, the row must be replaced", log
    built_in = time.time() - started
    command = check_command(row, build, jobs, args.whole_group, args.tests)
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True,
                                env=environment, timeout=args.timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\ncheck timed out after {args.timeout} s\n"
        code = None
    log += output
    spent = time.time() - started
    where = f"{row['file']}:{row['line']} {row['operator']} {row['token']!r}->{row['replacement']!r}"
    times = f"{built_in:.0f} s build, {spent - built_in:.0f} s check" if step else f"{spent:.0f} s"
    if code is None:
        return row, "broken", f"check timed out ({where}, {times})", log
    if code == 0:
        return row, "survived", f"SURVIVED ({where}, {times})", log
    failed = re.findall(r"^FAIL ([\w.]+)", output, re.MULTILINE)
    if row["scope"] == "rtl" and not failed:
        return row, "broken", f"check failed without a failing test ({where}, {times})", log
    by = f", failing {' '.join(failed)}" if failed else ""
    return row, "caught", f"caught ({where}, {times}{by})", log


def run(args):
    rows = read_table()
    if args.scope:
        rows = [row for row in rows if row["scope"] in args.scope]
    if args.rows:
        missing = set(args.rows) - {row["id"] for row in rows}
        if missing:
            sys.exit(f"mutants: no row {' '.join(sorted(missing))} in the chosen scopes")
        rows = [row for row in rows if row["id"] in args.rows]
    for row in rows:
        if row["status"] != "active":
            print(f"mutant {row['id']}: not run, {row['status']} ({row['note']})")
    rows = [row for row in rows if row["status"] == "active"]
    if not rows:
        print("mutants: no active rows to run")
        print("0 passed, 1 failed")
        return 1

    # each row gets up to three cores
    jobs = max(1, min(3, args.jobs))
    parallel = max(1, args.jobs // jobs)
    work = os.path.realpath(os.path.join(args.build, "mutants"))
    os.makedirs(work, exist_ok=True)
    outcomes = {}
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = [pool.submit(run_row, row, args, work, jobs) for row in rows]
        for future in futures:
            row, outcome, message, log = future.result()
            with open(os.path.join(work, f"{row['id']}.log"), "w") as handle:
                handle.write(log)
            print(f"mutant {row['id']}: {message}", flush=True)
            outcomes[row["id"]] = outcome
    caught = sum(1 for outcome in outcomes.values() if outcome == "caught")
    print(f"mutants: {caught} passed, {len(outcomes) - caught} failed")
    return 0 if caught == len(outcomes) else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--scope", choices=sorted(SCOPES), required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--within", nargs="*", metavar="FILE:FIRST-LAST",
                         help="draw only from these line ranges of files in the scope")
    running = commands.add_parser("run")
    running.add_argument("--scope", nargs="*")
    running.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--rows", nargs="*", help="row ids to run")
    running.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "3")),
                         help="cores in all; rows run side by side, three cores each")
    running.add_argument("--whole-group", action="store_true",
                         help="run every RTL row against the whole CI testbench group")
    running.add_argument("--tests", nargs="*", help="testbench tests for every RTL row instead of its own")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
