# Release 1.0

Release 1.0 is commit 0339f68, whose RTL is that of commit 5e253a2. `make
release` ran once from a clean clone with an empty build folder, started at
2026-12-22 20:19 UTC on 15 cores. The engine clock is not met, so the release
is made with it listed as not met (README, the known issue on timing closure).

## Stages

| Stage | Result | Minutes |
|---|---|---|
| synth | pass | 2.5 |
| test | pass | 5.7 |
| pnr-seeds | FAIL (2) | 139.3 |
| tb-full | pass | 4.3 |
| tb-coverage | pass | 17.8 |
| tb-netlist | pass | 21.4 |
| tb-worst | pass | 0.5 |
| pack | pass | 0.0 |

The stage table is copied from the run's `build/release/summary.md`. Its
routed-clock table read every figure as missing, because `tools/release.py`
looked the clocks up without the `$glbnet$` prefix that nextpnr gives them;
the prefix is stripped since commit fdb66b2, and the figures below are
those of the report check on the same report files.

`pnr-seeds` fails because the engine clock misses on every routed seed and
seed 3 was stopped (below). Every other stage passed.

## Routed clocks

Run 9 of `runs/full/` is this release's place and route stage.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 79.7 (−1.43) | 80.3 (−1.34) | stopped | 76.6 (−1.95) |
| ctrl_clk | 50 | 170.6 | 160.7 | stopped | 221.8 |
| rx_sclk[0] | 150 | 192.7 | 181.3 | stopped | 208.1 |
| rx_sclk[1] | 150 | 193.3 | 224.6 | stopped | 194.6 |
| rx_sclk[2] | 150 | 209.2 | 160.7 | stopped | 176.8 |
| tx_left_clk | 150 | 173.8 | 169.0 | stopped | 173.0 |
| tx_right_clk | 150 | 155.7 | 171.3 | stopped | 158.5 |

Seeds 1, 2 and 4 routed in 4,404, 3,837 and 1,753 s of router1. Seed 3 still
had 12,499 overused wires after 7,789 s and was stopped so that the rest of
the run could finish. On the routed seeds the report check finds no hold
violation and every crossing within its bound, and fails on the engine clock
alone:

```
| eng_clk | 90.0 | 79.7 | -1.43 | MISSED |
| all clocks | 0 | - | met (nextpnr-0.11.1 lists hold paths only when one fails) |
pnr_report: 1 failures
```

![placement, seed 1](placement_seed1.png)

## Simulation

- `make test`: all stages passed, the testbench's CI group with 60 passed and
  the 3 listed misses failing, the planted faults 8 caught and 1 equivalent.
- `make tb-full`: 10 passed. Issue rate 0.9955 to 0.9959 against the pass mark
  of 0.72, least map slack 14.71 µs, the worst pattern at 0.9955.
- `make tb-coverage`: line coverage of `rtl/` 96.5 % over 61 runs of the CI
  group, threshold 90 %.
- `make tb-netlist`: the smoke test on the synthesized netlist passed, every
  record matching the reference model (1 passed).
- `make tb-worst`: the worst bank-conflict pattern passed, and its planted
  fault (a refused host read) was caught.
- `make pack-routed SEED=1`: ecppack wrote the bitstream of seed 1's route,
  which misses the engine clock.

## Not covered by this run

The Murphi models (`make model`), the unit development benches (`make
unit-rtl`), the behaviour removals (`make tb-removals`), the scheduler's
deadline bench and the out-of-context unit runs are not part of the release
target and were not run by it. The scheduler's deadline bench passed on the RTL
of commit 5e253a2, and `make unit-rtl` was run after the release, once its
scheduler bench had been brought to the lane handshake (below).
The bitstream packed from seed 1 misses the engine clock and is not kept.

The scheduler's development bench (`sched-bench` of `make unit-rtl`) failed on
the RTL of commit 17e1390 and later, a failure found only after the release
run: in its overload scenario an idle lane dropped its ready at random, which
the engine core's lanes never do and which sched_top's registered lane_free
does not allow, and sched_top's assertion stopped the bench. The bench's
lanes now stay ready until they take a dispatch, and `make unit-rtl` passes
all 18 benches on the RTL of the release.
