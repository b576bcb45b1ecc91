#!/usr/bin/env python3
"""Release run: every full-size stage from an empty build folder, side by side."""
import argparse
import os
import re
import subprocess
import signal
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ["eng_clk", "ctrl_clk", "rx_sclk[0]", "rx_sclk[1]", "rx_sclk[2]", "tx_left_clk", "tx_right_clk"]


STOPPED = "stopped at the limit"

# process groups of the running stages, stopped when the run itself is stopped, after which no
# stage starts
running = set()
stopping = threading.Event()


def run_stage(name, command, logs, limit=None):
    """Run one stage; a stage still running after limit seconds is stopped with its process group
    and returns the status STOPPED, which counts as a failure."""
    start = time.monotonic()
    if stopping.is_set():
        return name, "not started, run stopped", 0.0
    with open(os.path.join(logs, name + ".log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        running.add(process.pid)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log.write(f"\nrelease.py: {name} {STOPPED} of {limit:.0f} s\n")
            status = STOPPED
        running.discard(process.pid)
    return name, status, time.monotonic() - start


def stop_running(signum, frame):
    stopping.set()
    for pid in list(running):
        try:
            os.killpg(pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
    sys.exit(f"release.py: stopped by signal {signum}")


def tail(path, count):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return [f"(no log {path})"]


# rows of the tables that tools/pnr_report.py prints
CLOCK_ROW = re.compile(r"^\| (\S+) \| ([\d.]+) \| ([\d.]+) \| (-?[\d.]+) \| (met|MISSED) \|$")
HOLD_ROW = re.compile(r"^\| (.+?) \| (.+?) \| (.+?) \| (.+) \|$")
CROSSING_ROW = re.compile(r"^\| (\S+) \| (\S+) \| (\S+) \| (.+?) \| (\S+) \| (\S+) \|$")
FAILURES = re.compile(r"^pnr_report: (\d+) failures$")


def seed_report(build, seed, crossings, clocks):
    """Check one seed's routed report with tools/pnr_report.py in a process of its own and read its
    tables back. The seed meets the rule only if the check passes, every clock of clocks is met,
    hold is met and every crossing is within its bound."""
    folder = os.path.join(build, "full", f"seed{seed}")
    report = {"clocks": {}, "hold": [], "crossings": [], "problems": [], "met": False}
    command = [sys.executable, os.path.join(HERE, "pnr_report.py"), os.path.join(folder, "report.json"),
               "--log", os.path.join(folder, "nextpnr.log"),
               "--tool-version", os.path.join(folder, "nextpnr.version"), "--crossings", crossings]
    result = subprocess.run(command, capture_output=True, text=True)
    report["text"] = result.stdout.splitlines()

    table, failures = None, None
    for line in report["text"]:
        if line.startswith("| Clock |"):
            table = "clocks"
        elif line.startswith("| Hold |"):
            table = "hold"
        elif line.startswith("| From |"):
            table = "crossings"
        elif FAILURES.match(line):
            failures = int(FAILURES.match(line).group(1))
        elif line.startswith("pnr_report: "):
            report["problems"].append(line[len("pnr_report: "):])
        elif not line.startswith("|"):
            table = None
        elif line.startswith("|---"):
            continue
        elif table == "clocks" and CLOCK_ROW.match(line):
            name, _, achieved, slack, result_text = CLOCK_ROW.match(line).groups()
            report["clocks"][name] = (float(achieved), float(slack), result_text == "met")
        elif table == "hold" and HOLD_ROW.match(line):
            report["hold"].append(HOLD_ROW.match(line).group(4))
        elif table == "crossings" and CROSSING_ROW.match(line):
            row = CROSSING_ROW.match(line).groups()
            report["crossings"].append((f"{row[0]} -> {row[1]}", row[5]))
        elif table is not None:
            report["problems"].append(f"unparsed line of pnr_report: {line}")

    for clock in clocks:
        if clock not in report["clocks"]:
            report["problems"].append(f"{clock} not in the report")
        elif not report["clocks"][clock][2]:
            report["problems"].append(f"{clock} missed by {-report['clocks'][clock][1]:.2f} ns")
    if not report["hold"]:
        report["problems"].append("no hold result")
    report["problems"] += [f"hold {text}" for text in report["hold"] if not text.startswith("met")]
    report["problems"] += [f"crossing {pair} {text}" for pair, text in report["crossings"] if text != "within"]
    if failures is not None and (failures or result.returncode):
        report["problems"].append(f"{failures} report check failures, exit {result.returncode}")
    elif failures is None:
        error = "" if report["text"] else ": " + (result.stderr.strip().splitlines() or ["no output"])[-1]
        report["problems"].append(f"report check exit {result.returncode}{error}")
    report["met"] = not report["problems"] and failures == 0
    return report


def seed_table(seeds, committed, stages, reports, clocks):
    header = [f"Seed {seed}" + (" (committed)" if seed == committed else "") for seed in seeds]
    rows = ["| | " + " | ".join(header) + " |", "|---|" + "---|" * len(seeds)]
    for clock in clocks:
        cells = []
        for seed in seeds:
            figures = reports[seed]["clocks"].get(clock)
            cells.append("no figure" if figures is None else
                         f"{figures[0]:.1f} MHz, {figures[1]:+.2f} ns" + ("" if figures[2] else " MISSED"))
        rows.append(f"| {clock} | " + " | ".join(cells) + " |")
    hold = []
    for seed in seeds:
        texts = reports[seed]["hold"]
        hold.append("no result" if not texts else "met" if all(text.startswith("met") for text in texts)
                    else "VIOLATED")
    rows.append("| hold | " + " | ".join(hold) + " |")
    crossings = []
    for seed in seeds:
        listed = reports[seed]["crossings"]
        beyond = sum(text != "within" for _, text in listed)
        crossings.append(f"{len(listed) - beyond} of {len(listed)} within" if listed else "none reported")
    rows.append("| crossings | " + " | ".join(crossings) + " |")
    status = []
    for seed in seeds:
        stage = stages.get(f"pnr-seed{seed}")
        status.append("not run" if stage is None else "pass" if stage == 0 else f"FAIL ({stage})")
    rows.append("| place and route stage | " + " | ".join(status) + " |")
    rows.append("| result | " + " | ".join("met" if reports[seed]["met"] else "missed" for seed in seeds) + " |")
    return rows


def verdict(stages, required, seeds, committed, reports):
    """The release passes when every stage of required passed and the committed seed and at least
    one other meet every clock with hold and every crossing within its bound. A seed's own stage
    counts too, because it also checks the edge clock promotions and the reset placement."""
    failed = [name for name in required if stages.get(name) not in (0, None)]
    absent = [name for name in required if name not in stages]
    met = [seed for seed in seeds if reports[seed]["met"] and stages.get(f"pnr-seed{seed}") == 0]
    missed = [seed for seed in seeds if seed not in met]
    others = [seed for seed in met if seed != committed]

    lines = [f"Rule: every stage but the seeds passes, and the committed seed {committed} and at least one "
             "other seed meet every clock with hold and every crossing within its bound.", ""]
    lines.append("- Other stages: " + ("all passed" if not failed and not absent else
                                       ", ".join([f"{name} failed" for name in failed]
                                                 + [f"{name} not run" for name in absent])) + ".")
    lines.append("- Seeds met: " + (", ".join(met) if met else "none") + ".")
    for seed in missed:
        problems = list(reports[seed]["problems"])
        stage = stages.get(f"pnr-seed{seed}")
        if stage != 0:
            problems.insert(0, "stage not run" if stage is None else f"stage failed ({stage})")
        lines.append(f"- Seed {seed} missed: " + "; ".join(problems[:4]) + ("; ..." if len(problems) > 4 else "") + ".")
    reasons = []
    if failed or absent:
        reasons.append("a stage before or beside place and route did not pass")
    if committed not in met:
        reasons.append(f"the committed seed {committed} missed")
    if not others:
        reasons.append("no other seed met")
    passed = not reasons
    lines += ["", "Verdict: " + ("pass" if passed else "FAIL, " + " and ".join(reasons)) + "."]
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--seed", required=True, help="the committed seed, packed by ecppack")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--pnr-limit", type=float, default=0,
                        help="seconds after which a seed's place and route stage is stopped and failed; 0 for none")
    parser.add_argument("--crossings", default=os.path.join(HERE, "..", "flow", "crossings.tsv"))
    parser.add_argument("--clocks", default=" ".join(CLOCKS), help="clocks that every seed must report and meet")
    args = parser.parse_args()
    if args.seed not in args.seeds.split():
        sys.exit(f"release.py: the committed seed {args.seed} is not among the seeds {args.seeds}")
    if len(args.seeds.split()) < 2:
        sys.exit("release.py: the rule needs the committed seed and at least one other")

    build = args.build
    seeds = args.seeds.split()
    out = os.path.join(build, "release")
    logs = os.path.join(out, "logs")
    if os.path.exists(out):
        sys.exit(f"release.py: {out} exists, a release starts from an empty build folder")
    os.makedirs(logs)
    make = ["make", f"BUILD_DIR={build}"]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    started = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())

    # synthesis once, then the stages that read it side by side. The netlist smoke test follows the
    # netlist that the CI stages write and the worst group follows the full-length build, each in
    # its own chain. Each seed is a chain of its own, and the committed seed's route is packed as
    # soon as that seed ends, even when it misses a clock, so that the pack itself is tried; the
    # seed's report check says whether that bitstream meets timing. The summary is written again
    # whenever a stage ends, so a run stopped early keeps the stages it finished.
    limit = args.pnr_limit or None
    tb_jobs = max(1, (args.jobs - len(seeds)) // 4)
    chains = [
        [("test", make + ["test"]), ("tb-netlist", make + ["tb-netlist"])],
        [("tb-full", make + ["tb-full", f"TB_JOBS={tb_jobs}"]),
         ("tb-worst", make + ["tb-worst", f"TB_JOBS={tb_jobs}"])],
        [("tb-coverage", make + ["tb-coverage", f"TB_JOBS={tb_jobs}"])],
    ]
    # pnr-seedN places and routes seed N and then runs its report check, whose status it returns
    for seed in seeds:
        chain = [(f"pnr-seed{seed}", make + [f"pnr-seed{seed}"], limit)]
        if seed == args.seed:
            chain.append(("pack", make + ["pack-routed", f"SEED={seed}"]))
        chains.append(chain)
    required = ["synth"] + [stage[0] for chain in chains for stage in chain if not stage[0].startswith("pnr-seed")]

    clocks = args.clocks.split()
    results = []
    reports = {}
    lock = threading.Lock()

    def write_summary():
        stages = {name: status for name, status, _ in results}
        for seed in seeds:
            if f"pnr-seed{seed}" in stages and seed not in reports:
                reports[seed] = seed_report(build, seed, args.crossings, clocks)
        shown = {seed: reports.get(seed, {"clocks": {}, "hold": [], "crossings": [], "met": False,
                                           "problems": ["place and route not ended"]}) for seed in seeds}
        passed, rule = verdict(stages, required, seeds, args.seed, shown)
        lines = [f"# Release run of {commit}", "",
                 f"Started {started}, build folder {build}, committed seed {args.seed}"
                 + (f", place and route limit {limit:.0f} s a seed" if limit else "")
                 + (", with local changes" if dirty else "") + ".", "",
                 "| Stage | Result | Minutes |", "|---|---|---|"]
        for name, status, seconds in results:
            lines.append(f"| {name} | {'pass' if status == 0 else f'FAIL ({status})'} | {seconds / 60:.1f} |")
        lines += ["", "## Verdict", ""] + rule
        lines += ["", "## Seeds", ""] + seed_table(seeds, args.seed, stages, shown, clocks)
        for seed in seeds:
            if seed in reports:
                lines += ["", f"## Seed {seed}, tools/pnr_report.py", "", "```"] + reports[seed]["text"] + ["```"]
        for name, _, _ in results:
            lines += ["", f"## {name}, last lines", "", "```"] + tail(os.path.join(logs, name + ".log"), 25) + ["```"]
        with open(os.path.join(out, "summary.md"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return passed, rule, lines

    def record(result):
        with lock:
            results.append(result)
            write_summary()

    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)
    record(run_stage("synth", make + ["synth"], logs))

    def run_chain(chain):
        for name, command, *stage_limit in chain:
            result = run_stage(name, command, logs, *stage_limit)
            record(result)
            if stopping.is_set() or (name.startswith("pnr-seed") and result[1] == STOPPED):
                break

    if results[0][1] == 0:
        with ThreadPoolExecutor(len(chains)) as pool:
            list(pool.map(run_chain, chains))

    with lock:
        passed, rule, lines = write_summary()
    print("\n".join(lines[:len(results) + 6] + rule))
    if not passed or dirty:
        sys.exit("release.py: the release fails the rule" + (" and has local changes" if dirty else ""))
    print("release.py: the release meets the rule")


if __name__ == "__main__":
    main()
