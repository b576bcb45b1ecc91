# Release 1.1

Release 1.1 is commit fca7f03. `make release` ran once from a clean clone with
an empty build folder, started at 2026-12-23 08:47 UTC on 15 cores. The engine
clock and a receive clock miss on every routed seed, so this release does not
meet timing closure (README, Status and known issues).

## Stages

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

## Routed clocks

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

## Causes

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

## Fixes after this release

Commit 7bca761 makes each choice, chosen and settled flop of the scheduler end
at an instantiated LUT4 that selects with shift alone, so that shift reaches
each through exactly one LUT (checked on the netlist by `make select-check` in
CI), and takes dispatch_valid out of lane_free; yosys proves both equivalent to
fca7f03's scheduler and sched_top. Commit 1d2c5cd registers the accepted
marker before the arrival toggle and its held copy. Commit 4a8fa09 registers the
TX FIFO's word in fabric before the transmitter uses it. None of the three has
been placed and routed on the whole design.

![placement, seed 1](placement_seed1.png)

## Simulation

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

## Not covered by this run

The Murphi models (`make model`), the unit benches (`make unit-rtl`), the
removals (`make tb-removals`), the scheduler's deadline bench and the
out-of-context unit runs are not part of the release target. On the RTL of
fca7f03, `make unit-rtl` passed 18 of 18 benches, `sched-deadline` passed with
all figures agreeing, and every line of `tests/tb/removals.txt` was caught
(commit 0035bdc). Out of context on the same RTL, the engine core routed at
116.65 and 118.60 MHz and the banks at 131.56 and 118.57 MHz on seeds 1 and 3,
below their 120 MHz unit target on three of the four runs.
