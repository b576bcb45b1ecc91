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

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
FIELDS = ["id", "scope", "file", "line", "anchor", "operator", "token", "occurrence",
          "replacement", "status", "note"]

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

# what must catch a fault of each scope; run in the mutant's copy
CHECKS = {
    "model": ["make", "BUILD_DIR=build", "unit"],
    "constraints": ["make", "BUILD_DIR=build", "pinout-check"],
    "rtl": ["make", "BUILD_DIR=build", "tb"],
}

BUILD_STEPS = {
    "model": ["make", "BUILD_DIR=build", "unit-build"],
    "constraints": None,
    "rtl": ["make", "BUILD_DIR=build", "tb-build"],
}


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
    pool = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            for number, text in enumerate(handle, 1):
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
                     "status": "active", "note": f"drawn with seed {args.seed}"})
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


def run(args):
    rows = read_table()
    if args.scope:
        rows = [row for row in rows if row["scope"] in args.scope]
    for row in rows:
        if row["status"] != "active":
            print(f"mutant {row['id']}: not run, {row['status']} ({row['note']})")
    rows = [row for row in rows if row["status"] == "active"]
    if not rows:
        print("mutants: no active rows to run")
        return 1
    work = os.path.abspath(os.path.join(args.build, "mutants"))
    survivors, broken = [], []
    for row in rows:
        tree = os.path.join(work, row["id"])
        copy_tree(tree)
        problem = apply(row, tree)
        if problem:
            print(f"mutant {row['id']}: cannot apply: {problem}")
            broken.append(row["id"])
            continue
        started = time.time()
        step = BUILD_STEPS[row["scope"]]
        if step:
            built = subprocess.run(step, cwd=tree, capture_output=True, text=True)
            if built.returncode != 0:
                print(f"mutant {row['id']}: does not build, the row must be replaced")
                broken.append(row["id"])
                continue
        result = subprocess.run(CHECKS[row["scope"]], cwd=tree, capture_output=True, text=True,
                                timeout=args.timeout)
        spent = time.time() - started
        where = f"{row['file']}:{row['line']} {row['operator']} {row['token']!r}->{row['replacement']!r}"
        with open(os.path.join(work, f"{row['id']}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"mutant {row['id']}: SURVIVED ({where}, {spent:.0f} s)")
            survivors.append(row["id"])
        else:
            failed = re.findall(r"^FAIL (\w+)", result.stdout, re.MULTILINE)
            by = f", failing {' '.join(failed)}" if failed else ""
            print(f"mutant {row['id']}: caught ({where}, {spent:.0f} s{by})")
    caught = len(rows) - len(survivors) - len(broken)
    print(f"mutants: {caught} passed, {len(survivors) + len(broken)} failed")
    return 1 if survivors or broken else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--scope", choices=sorted(SCOPES), required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    running = commands.add_parser("run")
    running.add_argument("--scope", nargs="*")
    running.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    running.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
