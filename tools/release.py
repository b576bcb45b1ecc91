#!/usr/bin/env python3
"""Release run: every full-size stage from an empty build folder, side by side."""
import argparse
import json
import os
import subprocess
import signal
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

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


def clock_table(build, seeds):
    rows = ["| Clock | " + " | ".join(f"Seed {seed} MHz" for seed in seeds) + " |",
            "|---|" + "---|" * len(seeds)]
    figures = {}
    for seed in seeds:
        path = os.path.join(build, "full", f"seed{seed}", "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
            # nextpnr names each clock by its global net
            figures[seed] = {name.replace("$glbnet$", ""): entry for name, entry in report.get("fmax", {}).items()}
        except (OSError, ValueError):
            figures[seed] = None
    for clock in CLOCKS:
        cells = []
        for seed in seeds:
            fmax = figures[seed]
            if fmax is None:
                cells.append("no report")
            elif clock not in fmax:
                cells.append("missing")
            else:
                entry = fmax[clock]
                cells.append(f"{entry['achieved']:.2f} of {entry['constraint']:.2f}")
        rows.append(f"| {clock} | " + " | ".join(cells) + " |")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--seed", required=True, help="the committed seed, packed by ecppack")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--pnr-limit", type=float, default=0,
                        help="seconds after which a seed's place and route stage is stopped and failed; 0 for none")
    args = parser.parse_args()
    if args.seed not in args.seeds.split():
        sys.exit(f"release.py: the committed seed {args.seed} is not among the seeds {args.seeds}")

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
    results = []
    lock = threading.Lock()

    def write_summary():
        failed = [name for name, status, _ in results if status != 0]
        lines = [f"# Release run of {commit}", "",
                 f"Started {started}, build folder {build}, committed seed {args.seed}"
                 + (f", place and route limit {limit:.0f} s a seed" if limit else "")
                 + (", with local changes" if dirty else "") + ".", "",
                 "| Stage | Result | Minutes |", "|---|---|---|"]
        for name, status, seconds in results:
            lines.append(f"| {name} | {'pass' if status == 0 else f'FAIL ({status})'} | {seconds / 60:.1f} |")
        lines += ["", "## Routed clocks", ""] + clock_table(build, seeds)
        for name, _, _ in results:
            lines += ["", f"## {name}, last lines", "", "```"] + tail(os.path.join(logs, name + ".log"), 25) + ["```"]
        with open(os.path.join(out, "summary.md"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return failed, lines

    def record(result):
        with lock:
            results.append(result)
            write_summary()

    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)
    record(run_stage("synth", make + ["synth"], logs))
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
        failed, lines = write_summary()
    print("\n".join(lines[:len(results) + 8]))
    if failed or dirty:
        sys.exit("release.py: failed stages: " + " ".join(failed) + (" (local changes)" if dirty else ""))


if __name__ == "__main__":
    main()
