# Release 1.1

Release 1.1 is commit 635dfe6. `make release` ran on it twice from a clean
clone with an empty build folder (the third and fourth runs of this release).
Neither run meets the release criterion: seed 3 met every clock with hold and
every crossing within its bound in both, and seed 4 did too in the fourth
run, but the committed seed 2 did not finish routing in either (after about
5,900 s of router1 in the third run and 16,970 s in the fourth), nor did
seed 1. After three
release runs with different fixes, timing closure on the committed seed and
one other is listed as not met (README, known issue 1), and release 1.1 stands
at this commit with it listed. No bitstream is for use on the board. The
first two runs (commits fca7f03 and 5c2f086) missed timing and are recorded
below.

## Fourth run: commit 635dfe6 again

`make release` ran again from a clean clone of commit 635dfe6 with an empty
build folder, started at 2026-12-23 20:41 UTC with seed 2 committed, so that
the seeds that the third run left unrouted could finish. The release run of
release 2.0 ran beside it on the same 15-core machine for its first three and
a half hours (`runs/release-2.0/`).

Every stage that does not wait for the seeds passed again, with the third
run's figures: `make test` (CI group 74 passed, no listed miss, planted faults
8 caught and 1 equivalent, 102 unit tests), the twelve full-length runs (issue
rate 0.9955 to 0.9959, least map slack 16.52 µs), the worst group with its
planted refused read caught, the netlist smoke test, and line coverage of
97.0 % over the CI group. Synthesis ended at 20:47, `make test` at 21:09,
tb-full at 21:04, tb-worst at 21:06, tb-coverage at 21:58 and tb-netlist at
22:14 UTC.

Seed 3 routed exactly as in the third run: the same clock figures below and 0
report failures, but after 8,986 s of router1 against 3,688 s. The netlist
and the seed are the same, so the route is the same and only the wall time
differs; in the first hour this machine also ran release 2.0's test stages, a
map comparison and two out-of-context core runs. To let this run's seeds
finish, release 2.0's seeds 1 to 3 were stopped at 00:12 UTC.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | routing | routing | 96.5 | 101.2 |
| ctrl_clk | 50 | routing | routing | 215.1 | 145.5 |
| rx_sclk[0] | 150 | routing | routing | 197.6 | 193.1 |
| rx_sclk[1] | 150 | routing | routing | 184.6 | 195.0 |
| rx_sclk[2] | 150 | routing | routing | 162.3 | 200.6 |
| tx_left_clk | 150 | routing | routing | 158.0 (0.34) | 179.6 |
| tx_right_clk | 150 | routing | routing | 191.1 | 191.8 |

MHz, with slack in ns where it is under 0.5 ns. Seed 4 finished at 01:55
UTC after 16,498 s of router1 and met every clock with no hold violation and
all 26 crossing rows within their bounds (`tools/pnr_report.py`: 0
failures); its engine clock, 101.2 MHz, is the best routed figure of this
release. So two seeds of this run meet every clock, but not the committed one.
At 02:00 UTC, after about 16,970 s of router1, seeds 1 and 2 still had 9,790
and 9,844 arcs to route; seed 2 had slowed to 391 s for 1,000 router
iterations at 01:39, against 5 to 40 s before and after, and the run was
stopped with the session before either finished.

![placement, commit 635dfe6, seed 4](placement_635dfe6_seed4.png) `tools/release.py` packs the
committed seed only after all four seeds end, so it wrote no summary and no
bitstream. ecppack was run by hand on seed 3's route (`make pack-routed
SEED=3` in the run's build folder) and packed it in 4 s, which shows that a
route meeting every clock of this commit packs; seed 3 is not the committed
seed, and its bitstream is not kept.

The committed seed was chosen as the seed that met every clock in the second
run (5c2f086). With the fixes of the third run its route no longer converges
in router1 within four hours, and which seed of a netlist routes quickly is
not known before it is run.

## Third run: commit 635dfe6

`make release` ran from a clean clone of commit 635dfe6, started at
2026-12-23 18:17 UTC with seed 2 committed. Besides the RTL of the second run,
the commit holds two fixes of its engine-clock paths. The streamer decides
each TX FIFO write from its own copies of the FIFO's status, and the FIFO
announces full with one word free and its hold a cycle ahead (commit f43e087),
so the write decision no longer crosses to link 2's FIFO and back in one cycle.
The scheduler's three later choices take a shift one cycle late (commit
dc39dee, proven equivalent by induction), so shift drives 20 registers beside
the live check instead of 37. `make select-check` checks both on the netlist.

Every stage that does not wait for the seeds passed: `make test` (CI group 74
passed, no listed miss, planted faults 8 caught and 1 equivalent), the netlist
smoke test, the twelve full-length runs (issue rate 0.9955 to 0.9959, least
map slack 16.52 µs, `runs/full-length/`), the worst-pattern group with its
planted refused read caught, and line coverage of 97.0 % over the CI group.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | routing | routing | 96.5 | routing |
| ctrl_clk | 50 | | | 215.1 | |
| rx_sclk[0] | 150 | | | 197.6 | |
| rx_sclk[1] | 150 | | | 184.6 | |
| rx_sclk[2] | 150 | | | 162.3 | |
| tx_left_clk | 150 | | | 158.0 (0.34) | |
| tx_right_clk | 150 | | | 191.1 | |

MHz, with slack in ns where it is under 0.5 ns. Seed 3 met every clock with no
hold violation and every crossing within its bound (`tools/pnr_report.py`: 0
failures), after 3,688 s of router1. Its worst engine-clock path now runs from
bank 1's SLA output register into a bank's uncorrectable flag register
(10.36 ns, 1.84 ns logic, 8.52 ns routing), not through the streamer or the
scheduler. Seeds 1, 2 and 4 had 28,000 to 35,000 overused wires left after
4,700 s of router1 (19:48 UTC), and the run was stopped with the session, so
the release criterion (the committed seed and one other) is not decided by this
run, and no bitstream was packed.

![placement, commit 635dfe6, seed 3](placement_635dfe6_seed3.png)

## Second run: commit 5c2f086

`make release` ran from a clean clone of commit 5c2f086, with the three timing
fixes of the first run, started at 2026-12-23 14:53 UTC with seed 1 committed.
Every stage but the place and route passed: `make test`, the netlist smoke test,
the twelve full-length runs, the worst-pattern group with its planted refused
read caught, and line coverage over the CI group.

| Stage | Result | Minutes |
|---|---|---|
| synth | pass | 2.3 |
| test | pass | 5.5 |
| tb-netlist | pass | 19.6 |
| pnr-seeds | FAIL (2) | 208.1 |
| pack | pass | 0.1 |
| tb-full | pass | 4.6 |
| tb-worst | pass | 0.5 |
| tb-coverage | pass | 18.6 |

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 85.2 (−0.62) | 99.3 | 84.9 (−0.67) | 100.7 |
| ctrl_clk | 50 | 149.7 | 173.8 | 225.4 | 158.7 |
| rx_sclk[0] | 150 | 169.6 | 196.2 | 211.8 | 186.6 |
| rx_sclk[1] | 150 | 164.2 | 161.3 (0.47) | 159.3 (0.39) | 140.6 (−0.44) |
| rx_sclk[2] | 150 | 169.8 | 169.9 | 175.6 | 182.8 |
| tx_left_clk | 150 | 159.9 (0.41) | 174.6 | 181.6 | 170.1 |
| tx_right_clk | 150 | 183.1 | 166.8 | 175.7 | 180.1 |

MHz, with slack in ns where it is under 0.5 ns or negative. Seed 2 met every
clock with no hold violation and every crossing within its bound
(`tools/pnr_report.py`: 0 failures). The other seeds had no hold violation
either, and their only failures are the clocks above. Router1 took 4,531,
2,540, 4,039 and 12,038 s on seeds 1 to 4; seed 4 stayed between 25,000 and
31,000 overused wires for about 40 minutes before it converged.

The three paths of the first run are gone. The scheduler's choice now reaches
its next value through one LUT, and the marker arrival and the TX FIFO word are
registered. Three other paths miss:

```
seed 1, eng_clk, 11.73 ns: u_map_path.g_link[2].u_streamer.pace (46,31) -> u_link2 training and FIFO write LUTs (113,29)
  -> 3.59 -> tx_write[2] -> streamer tail_pending, deadline_miss (35,37)       1.65 ns logic, 10.08 ns routing
seed 3, eng_clk, 11.78 ns: u_scheduler.chosen (42,75) -> take, settled LUTs (31..33,47..49) -> 3.10 -> shift LUT (62,77)
  -> 2.46 -> settled select (37,53) -> settled                                1.65 ns logic, 10.12 ns routing
seed 4, rx_sclk[1], 7.11 ns: u_link1.u_rx.lane_phase (3,52) -> skew_of, seven LUT levels -> lane_fits (3,40)
                                                                               2.12 ns logic, 4.99 ns routing
```

On seed 1 the streamer's pop was formed from the TX FIFO's full flag and the
transmitter's training level in LUTs that the placer put beside link 2's FIFO,
so the pop crossed the die to the FIFO's write enable and back into the
streamer's miss count in one cycle. On seed 3 the scheduler's shift LUT sat
between the live check and the 18 registers of the three later choices, which
followed `best_local` to the other side of the die. Seed 4's receive path is
the lane-skew decision of link 1's receiver, on the left edge, seven LUT levels
deep.

Seed 2 meets every clock, so seed 2 became the committed seed (commit 3c029a2),
but no other seed met every clock with it, so this run does not meet the
release criterion either. A release run of commit 3c029a2 (seed 2 committed,
the same RTL, its synthesized netlist identical by checksum) was started and
stopped after 16 minutes of routing, when the fixes of the third run were
ready, because its seeds would have repeated these. The fixes that followed
are in the third run.

![placement, commit 5c2f086, seed 2](placement_5c2f086_seed2.png)

## First run: commit fca7f03

`make release` ran from a clean clone of commit fca7f03 with an empty build
folder, started at 2026-12-23 08:47 UTC on 15 cores. The engine clock and a
receive clock missed on every routed seed.

### Stages

| Stage | Result | Minutes |
|---|---|---|
| synth | pass | 2.8 |
| test | pass | 6.2 |
| tb-netlist | pass | 21.5 |
| pnr-seeds | FAIL (2) | 165.9 |
| pack | pass | 0.0 |
| tb-full | pass | 5.3 |
| tb-worst | pass | 0.6 |
| tb-coverage | pass | 21.4 |

The table is copied from the run's `build/release/summary.md`. The netlist
smoke test and the worst group ran in chains beside the seeds, as
`tools/release.py` now runs them.

### Routed clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 81.7 (−1.13) | 74.2 (−2.36) | stopped | 83.1 (−0.92) |
| ctrl_clk | 50 | 189.4 | 185.5 | stopped | 182.2 |
| rx_sclk[0] | 150 | 178.8 | 160.2 (0.42) | stopped | 166.4 |
| rx_sclk[1] | 150 | 119.1 (−1.73) | 140.7 (−0.44) | stopped | 153.8 (0.16) |
| rx_sclk[2] | 150 | 193.4 | 144.6 (−0.25) | stopped | 141.3 (−0.41) |
| tx_left_clk | 150 | 170.5 | 169.4 | stopped | 173.7 |
| tx_right_clk | 150 | 179.8 | 183.3 | stopped | 183.0 |

MHz, with slack in ns where it is under 0.5 ns or negative. Router1 took
3,707, 2,144 and 2,745 s on seeds 1, 2 and 4. Seed 3 still had 56,727 overused
wires after 9,373 s and was stopped so that the run could finish. No routed
seed has a hold violation, and every crossing is within its bound on each
(`tools/pnr_report.py`, two or three failures a seed, all of them clocks).
ecppack packed seed 1's route, which misses timing; the bitstream is not kept.

### Causes

The engine clock misses on the scheduler's dispatch loop on all three seeds.
The live check, shift and the next-choice selection run through LUTs that
yosys merges with the early take's visit and reload selections, and the placer
puts those beside the visit registers, 30 to 70 columns from the choice:

```
seed 2, 13.5 ns: u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_12 (116,35) -> 3.00 -> settled/take LUTs (48,36)
  -> 2.75 -> visit_eligible LUT (105,35) -> 3.60 -> u_engine.dispatch_valid LUTs (53,61) -> u_scheduler.lane_free (55,60)
seed 4, 12.0 ns: choice_TRELLIS_FF_Q_12 (66,43) -> live and shift LUTs (35,42) -> 3.58 -> reload_local_LUT4_B (112,44)
  -> 1.33 -> visit_seq_LUT4_B (89,43) -> 1.42 -> visit_seq_LUT4_A (66,43) -> choice_TRELLIS_FF_Q_12
```

The receive clocks miss on the marker arrival path that this release adds: the
RX FIFO's Gray pointer compare, the receiver's FIFO write, the FIFO's accepted
write and the arrival toggle's enable, seven LUT levels into the held copy of
the arrival:

```
seed 1, rx_sclk[1], 8.39 ns: u_link1.u_rx_fifo.wr_gray_ahead_TRELLIS_FF_Q_3 (36,60) -> u_link1.u_rx.fifo_write LUTs
  -> u_link1.u_rx_fifo.write_LUT4_Z (33,56) -> 1.71 -> arrival_toggle enable LUTs (55,51) -> 1.75
  -> u_link1.arrival_held_TRELLIS_FF_Q_9 (26,45)
```

The reset synchronizers, moved by `flow/reset_placement.py` with every slice
following the last stage, are on no failing path; the link resets reach their
farthest loads across 19 to 50 tiles. The worst transmit paths are still the
TX FIFO block RAM into the transmitter's word register (5.46 to 5.90 ns against
6.67 ns), met on every seed.

### Fixes after this release

Commit 7bca761 makes each choice, chosen and settled flop of the scheduler end
at an instantiated LUT4 that selects with shift alone, so that shift reaches
each through exactly one LUT (checked on the netlist by `make select-check` in
CI), and takes dispatch_valid out of lane_free; yosys proves both equivalent to
fca7f03's scheduler and sched_top. Commit 1d2c5cd registers the accepted
marker before the arrival toggle and its held copy. Commit 4a8fa09 registers the
TX FIFO's word in fabric before the transmitter uses it. None of the three has
been placed and routed on the whole design.

![placement, seed 1](placement_seed1.png)

### Simulation

- `make test`: all stages passed, the testbench's CI group with 73 passed and no
  listed miss, the planted faults 8 caught and 1 equivalent.
- `make tb-full`: 12 passed, issue rate 0.9955 to 0.9959 against the pass mark
  of 0.72, least map slack 16.52 µs (`runs/full-length/`, section Release 1.1).
- `make tb-coverage`: line coverage of `rtl/` 97.0 % over the CI group,
  threshold 90 %.
- `make tb-netlist`: the smoke test on the synthesized netlist passed, every
  record matching the reference model.
- `make tb-worst`: the worst bank-conflict pattern passed, and its planted
  refused host read was caught.

### Not covered by this run

The Murphi models (`make model`), the unit benches (`make unit-rtl`), the
removals (`make tb-removals`), the scheduler's deadline bench and the
out-of-context unit runs are not part of the release target. On the RTL of
fca7f03, `make unit-rtl` passed 18 of 18 benches, `sched-deadline` passed with
all figures agreeing, and every line of `tests/tb/removals.txt` was caught
(commit 0035bdc). Out of context on the same RTL, the engine core routed at
116.65 and 118.60 MHz and the banks at 131.56 and 118.57 MHz on seeds 1 and 3,
below their 120 MHz unit target on three of the four runs.
