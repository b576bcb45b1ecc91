# Release 2.1

Release 2.1 has not been made. This record holds the trial runs of the whole
design that were placed and routed while its changes were merged, before the
release run. Each ran `make -j2 pnr-seeds` (static placer, bank floorplan,
router1) on a netlist of the merge named below, two seeds side by side, on a
15-core machine shared with out-of-context runs, testbench runs and the
testbench build of the other trial.

| Trial | Commit | RTL beside release 2.0 | LUT4 | Flip-flops |
|---|---|---|---|---|
| A | ced8f50 | lane-skew decision from one-hot phases, training words with seq on every lane, MAPS_SENT counted at the transmitters, rejected marker arrivals, `queue_behind` through an instantiated LUT4 | 36,255 | 42,043 |
| B | 61855b2 | A, and the banks' registered lanes-idle flag, the dispatch wait assertions, the trailers dropped by the transmitter counted as misses and the posted writer's hold between batches of one port | 37,053 | 42,627 |

The floorplan bound every block RAM and multiplier on both netlists (counts
from `floorplan.txt`: 12 for each bank, 5 for each lane, 16 for each map
stretch, 4 for each link FIFO, 5 host RAMs left to the placer).

## Trial A, commit ced8f50

| Clock | Target MHz | Release 2.0 seed 1 | Release 2.0 seed 2 | Trial A seed 1 | Trial A seed 2 |
|---|---|---|---|---|---|
| eng_clk | 90 | 99.7 | 101.2 | 101.4 | 91.8 (0.22) |
| ctrl_clk | 50 | 227.0 | 197.0 | 174.2 | 192.0 |
| rx_sclk[0] | 150 | 151.1 (0.05) | 144.1 (−0.28) | 199.0 | 211.5 |
| rx_sclk[1] | 150 | 198.3 | 193.0 | 199.6 | 172.0 |
| rx_sclk[2] | 150 | 184.2 | 187.2 | 204.8 | 192.5 |
| tx_left_clk | 150 | 183.2 | 181.4 | 181.4 | 183.6 |
| tx_right_clk | 150 | 186.5 | 186.9 | 189.0 | 185.9 |
| Router1 | | 5,716 s | 6,418 s | 6,784 s | 8,050 s |

MHz from `tools/pnr_report.py`, with slack in ns where it is under 0.5 ns or
negative. Release 2.0's figures are those of its third run (commit c4514cd,
`runs/release-2.0/`), whose seeds 3 and 4 are not repeated here. Both trial
seeds meet every clock, nextpnr lists no hold path, and every crossing row is
within its bound, with 29 minutes more of router1 on seed 2 than on the
slowest seed of release 2.0.

The receive clocks, which the lane-skew decision limited in release 2.0
(rx_sclk[0] 151.1 MHz on seed 1 and 144.1 MHz on seed 2), reach 199.0 to
204.8 MHz on seed 1. The deskew search is no longer among the worst paths of
any receive clock. rx_sclk[0] now ends on the marker arrival flag behind the
RX FIFO's read pointer synchronizer, and the engine clock on a lane's dispatch
flag from the scheduler's `ready_clean`, with 8.21 ns of its 9.86 ns in
routing:

```
rx_sclk[0]  u_link0.u_rx_fifo.u_rd_gray_sync.second -> u_link0.arrival_accepted   5.03 ns (1.65 logic, 3.37 routing)
eng_clk     u_scheduler.u_scheduler.ready_clean -> u_engine.g_lane[3].u_lane.dispatch_valid   9.86 ns (1.65 logic, 8.21 routing)
```

`tools/pnr_report.py` on seed 1 gives no failure: hold is met (nextpnr lists
no hold path) and all crossing rows are within their bounds.

![placement, commit ced8f50, seed 1](placement_ced8f50_seed1.png)

Seed 2 keeps only 0.22 ns on the engine clock. Its worst path is of the same
kind as seed 1's, the scheduler's `ready` into a lane's dispatch flag, with
9.24 ns of routing in 10.89 ns:

```
eng_clk  u_scheduler.u_scheduler.ready -> u_engine.g_lane[2].u_lane.dispatch_valid   10.89 ns (1.65 logic, 9.24 routing)
```

That path crosses from the scheduler to a lane at the other side of the die
in one cycle. It was not changed, and the engine changes of trial B do not
touch it.

## Trial B, commit 61855b2

Seeds 1 and 3 were started at 17:08 UTC and stopped at 19:20 UTC, after
6,565 and 6,522 s of router1, with 41,610 and 36,433 arcs still to route,
against about 17,000 and 28,000 for trial A's seeds after 6,000 s. Trial B
converges more slowly, and its timing is not known. The netlist has 800 LUT4
and 580 flip-flops more than trial A's, most of them for the transmitter's
dropped and lost trailer counts.

## Trial C, commit 2dc5445

Main's RTL before the fixes of the lock rule, the flywheel period and the bank
write stages' reset was placed and routed on seeds 1 to 4 side by side
(`make -j4 pnr-seeds` in a worktree of its own, 37,203 LUT4 and 42,826
flip-flops), on the 15-core machine shared with testbench and out-of-context
runs at a load of 18 to 25.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 87.92 (−0.26) | 90.59 (0.07) | 92.09 (0.25) | 88.35 (−0.21) |
| ctrl_clk | 50 | 167.59 | 151.65 | 169.03 | 149.57 |
| rx_sclk[0] | 150 | 201.41 | 196.81 | 188.96 | 188.25 |
| rx_sclk[1] | 150 | 208.55 | 224.52 | 204.21 | 202.43 |
| rx_sclk[2] | 150 | 228.94 | 214.64 | 202.10 | 208.12 |
| tx_left_clk | 150 | 180.05 | 176.62 | 183.12 | 155.26 |
| tx_right_clk | 150 | 189.57 | 185.01 | 165.26 | 177.84 |
| Router1 | | 4,118 s | 4,909 s | 4,452 s | 4,272 s |

Router1 converged sooner than on any earlier netlist with the bank floorplan.
`tools/pnr_report.py` found no hold path and every crossing within its bound
on all four seeds, and failed seeds 1 and 4 on the engine clock. Every seed's
worst engine path is the same: from `lane_free`, which the placer puts beside
the lanes, through the scheduler's dispatch condition at the other end of the
die and back into a lane's staging register.

```
seed 1  u_scheduler.lane_free[1] (64,78) -> settled_LUT4_C_1_D (66,77) -> (49,18) -> (64,21)
        -> dispatch_valid[3] (66,78) -> u_engine.g_lane[3].u_lane.dispatch_valid   11.37 ns (1.48 logic, 9.90 routing)
seed 2  u_scheduler.lane_free[0] (56,79) -> (56,77) -> (47,16) -> (56,21) -> (65,76)   11.04 ns (1.48 logic, 9.56 routing)
```

The readiness is used by the choice (whether any lane is free) and by the
lanes (which lane takes the dispatch), so one register cannot sit beside both.
Commit 42a6646 keeps two copies with the same inputs, `choice_free` for the
choice and `lane_free` for the lanes, so the dispatch crosses the die once.

![placement, commit 2dc5445, seed 1](placement_2dc5445_seed1.png)

## Not run

The release run itself, with the test stages, the full-length and worst
groups, coverage, the netlist smoke test on the routed commit and ecppack, was
not made. Main's final RTL (with the marker fixes and the engine core's row
flags after 61855b2) was not placed and routed.
