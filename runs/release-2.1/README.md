# Release 2.1

Release 2.1 is commit 42a6646, made by `make release` from a clean clone of
main with an empty build folder and an empty HOME, started at 06:44 UTC on the
15-core machine with nothing else running but `make model` and the removal
runs of the testbench. The run met the release rule: every stage passed, and
all four seeds met every clock with hold and every crossing within its bound.
The trial runs that came before it, while its changes were merged, follow the
release run. Each trial ran `make -j2 pnr-seeds` or `make -j4 pnr-seeds`
(static placer, bank floorplan, router1) on a netlist of the commit named.

## Release run, commit 42a6646

Beside trial C, the commit changes the receiver's lock rule (a status word in
sequence neither adds to nor breaks the run of training words), takes the
flywheel's period samples only from arrivals dated as they came, resets the
bank write stages of the ID, SLA and context EBRs on a clocked copy of the
engine reset, and holds the lanes' registered readiness in two copies.
Synthesis gives 37,278 LUT4, 4,282 CCU2C, 42,840 flip-flops and 169 DP16KD,
and nextpnr packs 49,760 TRELLIS_COMB (59 % of 83,640).

| Stage | Result | Minutes |
|---|---|---|
| synth | pass | 2.6 |
| test | pass | 10.6 |
| tb-full | pass | 11.1 |
| tb-worst | pass | 0.4 |
| tb-netlist | pass | 17.9 |
| tb-coverage | pass | 28.6 |
| pnr-seed2 | pass | 94.5 |
| pnr-seed4 | pass | 97.7 |
| pnr-seed3 | pass | 101.8 |
| pnr-seed1 | pass | 115.5 |
| pack | pass | 0.0 |

- `make test`: the CI group and the class's group, 114 entries, 111 passed and
  the 3 that failed are the listed misses (marker_short_frame, marker_burst,
  relock_flywheel_frame_ahead); the reference model's 102 unit tests passed;
  the planted faults were 9 caught and 1 equivalent; 506 crossing endpoints in
  26 clock pairs; `make write-port-reset-check` passed on the 72 ID, SLA and
  context EBRs (2,664 write-port inputs) and failed on its planted case; the
  four-state netlist run had every output known from 0.143 µs.
- `make tb-full`: 32 passed, among them training_status_16,
  training_status_all_links and marker_burst_back_in_step_125us, and the
  planted faults of the loss and figure checks caught. In full_lb_loss the
  four ports of link 1 carried static maps of frames 2010 to 2015 and
  rejoined with frame 2016, three frames after the relock. `make tb-worst`: 2
  passed.
- `make tb-coverage`: line coverage of `rtl/` 97.3 % over the CI group.
- `make tb-netlist`: the smoke test passed on the synthesized netlist.

Router1 took 6,279, 5,004, 5,419 and 5,179 s on seeds 1 to 4. MHz from
`tools/pnr_report.py`, with slack in ns:

| Clock | Target MHz | Release 2.0 seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| eng_clk | 90 | 99.7 | 97.5 (0.86) | 96.3 (0.73) | 94.5 (0.53) | 96.9 (0.79) |
| ctrl_clk | 50 | 227.0 | 160.6 (13.77) | 158.5 (13.69) | 149.0 (13.29) | 168.6 (14.07) |
| rx_sclk[0] | 150 | 151.1 | 219.8 (2.12) | 233.4 (2.38) | 198.9 (1.64) | 217.1 (2.06) |
| rx_sclk[1] | 150 | 198.3 | 190.8 (1.43) | 209.2 (1.88) | 221.1 (2.14) | 199.3 (1.65) |
| rx_sclk[2] | 150 | 184.2 | 198.9 (1.64) | 188.5 (1.36) | 202.8 (1.74) | 209.5 (1.89) |
| tx_left_clk | 150 | 183.2 | 178.5 (1.06) | 182.2 (1.18) | 167.1 (0.68) | 178.0 (1.05) |
| tx_right_clk | 150 | 186.5 | 180.4 (1.12) | 185.1 (1.26) | 182.9 (1.20) | 185.8 (1.28) |
| Hold | | met | met | met | met | met |
| Crossings | | 26 within | 26 within | 26 within | 26 within | 26 within |

nextpnr lists no hold path on any seed. ecppack packed seed 1's route when it
ended. The bitstream is not kept in the repository. Worst path of each clock
on the committed seed:

```
ctrl_clk      u_host.u_ctrl.u_slave.sck_sync -> u_slave.access_address CE                   6.22 ns (1.29 logic, 4.93 routing)
eng_clk       u_scheduler.u_scheduler.head -> u_scheduler.u_scheduler.selected_start LSR      10.25 ns (1.40 logic, 8.85 routing)
rx_sclk[0]    u_link0.u_rx_fifo.u_rd_gray_sync.second -> u_link0.arrival_accepted            4.55 ns (1.29 logic, 3.26 routing)
rx_sclk[1]    u_link1.u_rx_fifo.wr_gray_ahead -> u_link1.arrival_accepted                    5.25 ns (1.48 logic, 3.77 routing)
rx_sclk[2]    u_link2.u_rx.status_good -> u_link2.u_rx.good_words LSR                        5.03 ns (1.22 logic, 3.81 routing)
tx_left_clk   u_link1.u_tx_fifo.memory.0.1 DOA2 -> u_link1.u_tx.read_word                    5.60 ns (4.10 logic, 1.50 routing)
tx_right_clk  u_link2.u_tx_fifo.rd_gray -> u_link2.u_tx_fifo.rd_gray CE                      5.55 ns (1.48 logic, 4.07 routing)
```

The round trip of trial C is gone: the engine clock gains 2.4 to 9.6 MHz over
trial C's seeds, seed for seed, and its worst path on every seed now runs from the
scheduler's dispatch choice (`head`) to the rotating start of the dispatch
word, whose register is placed beside the lanes, with 8.85 to 9.18 ns of
routing. rx_sclk[2] ends on the receiver's new status-word flag, with 1.64 ns
to spare.

![placement, commit 42a6646, seed 1](placement_42a6646_seed1.png)

The LPF and the pinout chapter are the same as release 2.0's (`git diff
c4514cd 42a6646` on `constraints/` and `doc/pinout.rst` is empty). The clocking
chapter differs only in its reset sections (the clocked copy of the engine
reset and the write-port check), and its clock table and PLL settings are
unchanged.

Not run in the release: `make model` (run on 9d01cd9, whose models are the
same, slowest run 70 s, 38 planted faults caught), `make tb-removals` (run on
9d01cd9, 56 of 58 lines caught, and the 2 lines of
`removal_markers_consecutive.patch` caught once that patch was brought to the
new scheduler), the class stagger sweeps, `make mutants-rtl` and the
out-of-context units.

## Trials

| Trial | Commit | RTL beside release 2.0 | LUT4 | Flip-flops |
|---|---|---|---|---|
| A | ced8f50 | lane-skew decision from one-hot phases, training words with seq on every lane, MAPS_SENT counted at the transmitters, rejected marker arrivals, `queue_behind` through an instantiated LUT4 | 36,255 | 42,043 |
| B | 61855b2 | A, and the banks' registered lanes-idle flag, the dispatch wait assertions, the trailers dropped by the transmitter counted as misses and the posted writer's hold between batches of one port | 37,053 | 42,627 |
| C | 2dc5445 | B, and the marker fixes (first marker after relock, skipped windows counted, stale marker's clear) and the engine core's row flags | 37,203 | 42,826 |

The floorplan bound every block RAM and multiplier on every trial's netlist and
on the release's (counts
from `floorplan.txt`: 12 for each bank, 5 for each lane, 16 for each map
stretch, 4 for each link FIFO, 5 host RAMs left to the placer).

### Trial A, commit ced8f50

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

### Trial B, commit 61855b2

Seeds 1 and 3 were started at 17:08 UTC and stopped at 19:20 UTC, after
6,565 and 6,522 s of router1, with 41,610 and 36,433 arcs still to route,
against about 17,000 and 28,000 for trial A's seeds after 6,000 s. Trial B
converges more slowly, and its timing is not known. The netlist has 800 LUT4
and 580 flip-flops more than trial A's, most of them for the transmitter's
dropped and lost trailer counts.

### Trial C, commit 2dc5445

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
