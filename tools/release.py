#!/usr/bin/env python3
"""Release run: every full-size stage from an empty build folder, side by side."""
import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CLOCKS = ["eng_clk", "ctrl_clk", "rx_sclk[0]", "rx_sclk[1]", "rx_sclk[2]", "tx_left_clk", "tx_right_clk"]


def run_stage(name, command, logs):
    start = time.monotonic()
    with open(os.path.join(logs, name + ".log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return name, status, time.monotonic() - start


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
    parser.add_argument("--seed", default="2", help="the committed seed, packed by ecppack")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    args = parser.parse_args()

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
    # its own chain beside the seeds. The committed seed's route is packed even when it misses a
    # clock, so that the pack itself is tried; the seed's report check in pnr-seeds says whether
    # that bitstream meets timing.
    results = [run_stage("synth", make + ["synth"], logs)]
    tb_jobs = max(1, (args.jobs - len(seeds)) // 4)
    chains = [
        [("test", make + ["test"]), ("tb-netlist", make + ["tb-netlist"])],
        [("pnr-seeds", make + [f"-j{len(seeds)}", "-k", "pnr-seeds", f"SEEDS={args.seeds}"]),
         ("pack", make + ["pack-routed", f"SEED={args.seed}"])],
        [("tb-full", make + ["tb-full", f"TB_JOBS={tb_jobs}"]),
         ("tb-worst", make + ["tb-worst", f"TB_JOBS={tb_jobs}"])],
        [("tb-coverage", make + ["tb-coverage", f"TB_JOBS={tb_jobs}"])],
    ]

    def run_chain(chain):
        return [run_stage(name, command, logs) for name, command in chain]

    if results[0][1] == 0:
        with ThreadPoolExecutor(len(chains)) as pool:
            for chain_results in pool.map(run_chain, chains):
                results += chain_results

    failed = [name for name, status, _ in results if status != 0]
    lines = [f"# Release run of {commit}", "",
             f"Started {started}, build folder {build}" + (", with local changes" if dirty else "") + ".", "",
             "| Stage | Result | Minutes |", "|---|---|---|"]
    lines += [f"| {name} | {'pass' if status == 0 else f'FAIL ({status})'} | {seconds / 60:.1f} |"
              for name, status, seconds in results]
    lines += ["", "## Routed clocks", ""] + clock_table(build, seeds)
    for name, _, _ in results:
        lines += ["", f"## {name}, last lines", "", "```"] + tail(os.path.join(logs, name + ".log"), 25) + ["```"]
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(results) + 8]))
    if failed or dirty:
        sys.exit("release.py: failed stages: " + " ".join(failed) + (" (local changes)" if dirty else ""))


if __name__ == "__main__":
    main()
