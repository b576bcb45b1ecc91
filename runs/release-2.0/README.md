# Release 2.0

Release 2.0 adds the latency-bound class to release 1.1 on the same pins and
clocks. It is commit c4514cd, made by `make release` from a clean clone with
an empty build folder in its third run (below). Every stage that does not wait
for the seeds passed, seeds 1, 3 and 4 met every clock with hold and every
crossing within its bound, the committed seed 1 was packed, and seed 2 missed
rx_sclk[0] by 0.28 ns on the receiver's lane-skew decision, so the run ended
with that stage failed. The first two runs, of commits 804402e and c4e9aa0,
passed every stage before place and route but routed one seed between them,
because router1 took four to more than five hours a seed. Commit c4514cd places
the banks' block RAMs by the bank floorplan, with which every seed routed in
under 6,500 s.

`constraints/brora_dba.lpf`, the clocking chapter and the pinout chapter are
unchanged since release 1.1 (`git diff --stat 635dfe6 c4514cd --
constraints doc/clocking.rst doc/pinout.rst` lists no file). Of the flow only
`flow/full.mk` changed, for the committed seed and the bank floorplan
(`PRE_PLACE`), and of the top level only `rtl/top/dba_top.sv`, for the class's
two counters. The clock plan, its PLL settings and the edge clock promotions
are those of release 1.1.

## First run: commit 804402e

`make release` ran from a clean clone of commit 804402e with an empty build
folder, started at 2026-12-23 20:44 UTC with seed 2 committed, beside the
fourth release run of release 1.1 (`runs/release-1.1/`) on one 15-core
machine.

| Stage | Result | Ended (UTC) |
|---|---|---|
| synth | pass | 20:51 |
| test | pass | 21:13 |
| tb-full | pass | 21:12 |
| tb-worst | pass | 21:14 |
| tb-coverage | pass | 22:08 |
| tb-netlist | pass | 22:17 |
| pnr-seeds | no verdict, see below | |
| pack | not reached | |

The table is read from the stage logs' times, since the run ended before
`tools/release.py` wrote its summary.

- `make test`: the CI group and the class's group, 82 entries, passed with no
  listed miss; the reference model's 102 unit tests passed; the planted faults
  were 8 caught and 1 equivalent (row 10, in the class's logic, was added to
  the table after this commit and was run on its own, caught by
  `lb_bucket_fill_drain`).
- `make tb-full`: 14 passed, the class on every port in full_lb_worst and
  full_lb_stagger (`runs/full-length/`, section Release 2.0). `make tb-worst`:
  2 passed, the planted refused read caught.
- `make tb-coverage`: line coverage of `rtl/` 97.1 % over the CI group.
- `make tb-netlist`: the smoke test passed on the synthesized netlist.

Synthesis gives 36,051 LUT4, 4,028 CCU2C, 256 TRELLIS_DPR16X4, 41,983
flip-flops, 169 DP16KD and 12 MULT18X18D (release 1.1: 34,140 LUT4, 3,572
CCU2C, 39,833 flip-flops, 169 DP16KD). nextpnr packs 47,793 TRELLIS_COMB and
41,977 TRELLIS_FF (release 1.1: 44,766 and 39,827) and routes 216,045 arcs
against 203,328.

### Seeds

Placement took about 17 minutes a seed (static placer, 1,017 s on seed 2) and
estimated the engine clock at 73.38, 72.43, 75.30 and 66.21 MHz on seeds 1 to
4, against 82.72, 78.41, 62.76 and 73.75 MHz for release 1.1's netlist in the
run beside it; release 1.1's seed 3, estimated at 62.76 MHz, routed at
96.53 MHz, so these estimates do not decide closure.

Router1 was far slower than in earlier runs: during the first hour the two
release runs, their test stages, a map comparison and two out-of-context core
runs shared the machine, and release 1.1's seed 3, whose route repeats that of
its third run exactly (same netlist, same figures), took 8,986 s of router1
here against 3,688 s there. At 00:12 UTC seeds 1, 2 and 3 of this run still
had 60,644, 65,933 and 61,547 arcs to route after about 10,200 s and could not
finish before the run had to end, so they were stopped to leave the machine to
release 1.1's seeds. Seed 4 was left routing.

| Clock | Target MHz | Seed 4 |
|---|---|---|
| eng_clk | 90 | 97.4 |
| ctrl_clk | 50 | 212.3 |
| rx_sclk[0] | 150 | 173.3 |
| rx_sclk[1] | 150 | 211.4 |
| rx_sclk[2] | 150 | 146.4 (−0.17) |
| tx_left_clk | 150 | 172.5 |
| tx_right_clk | 150 | 185.0 |

MHz, with slack in ns where it is under 0.5 ns or negative. Seed 4 finished
at 01:35 UTC after 14,832 s of router1. `tools/pnr_report.py` gives one
failure, rx_sclk[2]; hold is met (nextpnr lists no hold path) and all 26
crossing rows of the report are within their bounds. The engine clock, which the
class's larger lanes and the engine core's out-of-context miss put at risk,
keeps 0.84 ns; its figure is within the range of release 1.1's routed seeds
(96.5 to 100.7 MHz).

The receive miss is a placement of link 2's receiver, not logic depth:

```
rx_sclk[2], 6.83 ns: u_link2.u_rx.locked (45,52) -> 3.16 -> u_link2.rx_training LUT (90,77)
  -> 2.81 -> u_link2.u_rx.failure_count LSR (53,55)             0.86 ns logic, 5.97 ns routing
```

Link 2's pins are on the right edge, but the placer put most of its receiver's
flip-flops near the die's middle (X40 to X50, pink in the picture), while the
LUT that gates training with lock sits at X90 beside the rest of link 2's
logic, so the path crosses half the die twice. `flow/reset_placement.py` moved
the receiver's reset synchronizer from X50/Y49 to X94/Y67, the middle of its
loads, which does not bring the receiver itself nearer its pins. This is the
binding that known issue 16 leaves open (the link blocks are not bound to
their banks). Run 13's seed 3 also lost rx_sclk[2] to link 2 logic placed far
from its pins, there the reset synchronizer, which the reset placement now
moves.

![placement, commit 804402e, seed 4](placement_804402e_seed4.png)

## Second run: commit c4e9aa0

Commit c4e9aa0 changes one file after 804402e, `rtl/link/link_rx.sv`: the
clear of the receiver's check-byte failure window, the path of the first run's
rx_sclk[2] miss, now comes from a flip-flop of its own that drives the window's
260 LSR inputs with no LUT between (Link receiver and ingest, out of context,
section Clear of the failure window). `constraints/brora_dba.lpf`, the flow,
the clocking chapter and the pinout chapter are still unchanged since release
1.1 (`git diff --stat 635dfe6 c4e9aa0 -- constraints flow doc/clocking.rst
doc/pinout.rst` lists no file).

`make release` ran from a clean clone of commit c4e9aa0 with an empty build
folder, started at 2026-12-24 02:48 UTC with seed 2 committed, with no other
run on the 15-core machine apart from two out-of-context runs of `link_rx`
(one core each, 02:49 to 02:53).

| Stage | Result | Ended (UTC) |
|---|---|---|
| synth | pass | 02:55 |
| test | pass | 03:10 |
| tb-full | pass | 03:08 |
| tb-worst | pass | 03:09 |
| tb-coverage | pass | 03:48 |
| tb-netlist | pass | 04:03 |
| pnr-seeds | no verdict, see below | |
| pack | not reached | |

- `make test`: the CI group and the class's group, 82 entries, passed with no
  listed miss; the reference model's 102 unit tests passed; the planted faults
  were 9 caught and 1 equivalent, row 10 (the class's bucket clamp) caught by
  `lb_bucket_fill_drain`.
- `make tb-full`: 14 passed, issue rates 0.9954 to 0.9958 and least map slack
  16.45 µs (full_lb_stagger); every entry's issue rate, lost cycles, host
  reads and least slack equal those of the first run. `make tb-worst`: 2
  passed, the planted refused read caught.
- `make tb-coverage`: line coverage of `rtl/` 97.1 % over the CI group.
- `make tb-netlist`: the smoke test passed on the synthesized netlist.

Synthesis gives 36,027 LUT4, 4,028 CCU2C, 256 TRELLIS_DPR16X4, 41,986
flip-flops, 169 DP16KD and 12 MULT18X18D (first run: 36,051 LUT4 and 41,983
flip-flops; the three links each gain the clear flip-flop and lose its
inverting LUT). nextpnr packs 47,769 TRELLIS_COMB and 41,980 TRELLIS_FF and
routes 216,104 arcs.

### Seeds

Placement took about 26 minutes a seed (the static placer's refinement 726 s
on seed 2) and estimated the engine clock at 66.68, 73.02, 66.19 and 76.62
MHz on seeds 1 to 4; routing began at about 03:16 UTC.

Router1 was no faster with the machine to itself than in the first run. Arcs
left to route, every 2,000 s of router1:

| Seed | 2,000 s | 4,000 s | 6,000 s | 8,000 s | 10,000 s |
|---|---|---|---|---|---|
| 1 | 137,659 | 108,158 | 91,458 | 78,261 | stopped (69,909 at 9,798 s) |
| 2 | 144,553 | 118,443 | 105,068 | 91,496 | stopped (82,688 at 9,827 s) |
| 3 | 137,357 | 108,099 | 92,446 | 77,231 | 68,991 |
| 4 | 135,226 | 94,220 | 71,942 | 53,010 | 46,453 |

At 06:00 UTC, with about 2.5 hours of the session left, seeds 1 and 2 were
stopped (their nextpnr processes killed), because at their rates they could
not finish before the run had to end; `make -k pnr-seeds` then failed their
report checks for want of a report. Stopping them did not speed the other two:
seed 4 routed about 6,400 arcs in the half hour before and about 4,500 in the
20 minutes after. At 08:10 UTC, when the run had to end, seed 3 still had
44,125 arcs to route after 17,634 s of router1 and seed 4 11,831 after
17,636 s; seed 4 had routed 8,800 arcs in the 26 minutes to 07:17 and 2,100 in
the 25 minutes to 08:10. No seed of this run has a timing figure, the run
ended without `tools/release.py`'s summary or a pack, and the receiver's fix is
not yet shown in a routed whole design.

The stop to let seeds 3 and 4 finish, the slow end of seed 4 and release
1.1's earlier runs lead to three changes on main after this run, none of which
this run used: seed 4 is the committed seed (`flow/full.mk`), because seed 2
has not finished routing on any netlist since 635dfe6 while seed 4 finished
on 635dfe6 and 804402e and was the furthest along here; `tools/release.py`
runs each seed as a stage of its own, packs the committed seed as soon as it
ends and writes its summary after every stage; and `make release
PNR_LIMIT=s` stops and fails a seed after s seconds of place and route.

## Router1 and the bank floorplan

### Where the wires go

`tools/wire_use.py` counts the span wires (H0x and V0x) of every routed net
that is not a global, by net group and by block of 8 by 8 tiles. On release
1.1's route of seed 3 (commit 635dfe6, fourth run, 8,986 s of router1) the
banks' own nets take the most:

| Group | Span wires | Share |
|---|---|---|
| u_engine.u_banks | 124,462 | 36.6 % |
| u_scheduler.u_map_path | 56,065 | 16.5 % |
| u_engine.g_lane[*] | 39,223 | 11.5 % |
| u_scheduler.u_scheduler | 24,801 | 7.3 % |
| u_host.u_registers | 20,369 | 6.0 % |

Of 340,313 span wires, at most 56 lie in one tile. The busiest blocks are a
band from X48 to X95 and Y16 to Y31 with a mean of 46 to 51 wires per tile,
where the static placer gathers all eight banks beside the block RAMs it gives
them, and the banks' nets own 41 to 78 % of the wires of each of the six
busiest blocks. Most of the rest there are the nets that join the banks to each
other: the host word, the row data, the lane rows and the ingest word.

```
block x72 y16: 3274 wires; u_engine.u_banks.g_bank[*] 68 %, u_engine.u_banks.host_word_... 8 %, u_engine.u_banks.ingest_word_#[*] 5 %
block x56 y16: 3179 wires; u_engine.u_banks.g_bank[*] 78 %, u_engine.u_banks.ingest_word_#[*] 6 %
block x80 y24: 3172 wires; u_engine.u_banks.g_bank[*] 41 %, u_engine.u_banks.host_word_... 11 %, u_engine.u_banks.row_data[*] 10 %
```

### Seeds without the floorplan

The class's netlist of commit c4e9aa0 (the same JSON, byte for byte, as
synthesized from commit bd15ff2) was placed and routed on eight further seeds,
5 to 12, from 08:58 UTC, beside a testbench run and map comparison, and ten
more, 13 to 22, were only placed. Placement wirelength is a fair guide to
router1 on this design. Of the 20 seeds whose logs remain on the build machine
(release 1.1's fourth run, the first two runs here and seeds 5 to 12), the
three that finished routing had wirelengths of 529,000 to 561,000 and none
above 562,000 finished, although seed 2 of release 1.1 (530,412) did not
finish either. The 18 new seeds placed at 577,059 to 671,282, none below the
571,352 of seed 4, and their routes went no faster than seed 4's. Seeds 6 and
10 were stopped in their first minutes of router1, seeds 5, 9 and 11 at about 3,900 s and seeds 7, 8
and 12 at about 5,000 s of router1.

| Seed | Wirelength | Arcs left at 2,000 s | 4,000 s |
|---|---|---|---|
| 4 (second run) | 571,352 | 135,226 | 94,220 |
| 5 | 598,473 | 156,121 | 135,097 at 3,773 s |
| 7 | 604,645 | 153,859 | 119,651 |
| 8 | 592,798 | 128,105 | 96,887 |
| 9 | 591,420 | 155,131 | 141,488 at 3,863 s |
| 11 | 577,059 | 162,157 | 146,464 |
| 12 | 580,267 | 145,687 | 126,124 |

### The bank floorplan

`flow/full_floorplan.py` gives each block RAM and multiplier a region by
function. Banks 0 to 3 take a quarter each of the block RAM row at y = 70 and
banks 4 to 7 of the row at y = 22 (12 DP16KD a bank), every lane's scratch RAMs
and multipliers its quarter of the band between them, each link's FIFOs the end
of the row at y = 46 beside its pins, and each link's 16 map RAMs its stretch
of the row at y = 82. Logic cells are left to the placer. It was written for
run 3 and set aside then on the engine clock's estimate after placement, before
any route. On the class's netlist seeds 1 and 2 were placed and routed with it
from 10:00 UTC, beside the seeds above:

| Seed | Wirelength | Arcs left at 1,000 s | 2,000 s | 3,000 s | 4,000 s | 5,000 s | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 537,620 | 135,614 | 84,875 | 52,283 | 32,868 | 14,601 | 5,987 s |
| 2 | 536,991 | 146,281 | 93,881 | 57,577 | 36,049 | 21,441 | 6,300 s |

Both routed in under two hours, against more than four for any seed of this
netlist without the floorplan. Seed 1 met every clock (engine 99.7 MHz,
rx_sclk[0] 151.1 MHz with 0.05 ns of slack) and seed 2 met all but rx_sclk[0]
(144.1 MHz), with hold and every crossing within its bound on both. So the
release flow takes the floorplan (`PRE_PLACE` of `flow/full.mk`) and commits
seed 1, in commit c4514cd.

On seed 1's route the span wires are no fewer (350,645) and the busiest blocks
no emptier (a mean of up to 51 wires per tile) than on release 1.1's route
above, but the banks' logic is split into two bands, Y16 to Y31 and Y56 to
Y71, and 22 blocks have a mean of 45 or more against 28. Why router1 converges
so much sooner on this placement is not shown by these counts.

```
block x72 y64: 3269 wires; u_engine.u_banks 81 %, u_scheduler.u_map_path 7 %, u_engine.response[*] 5 %
block x48 y64: 3205 wires; u_engine.u_banks 74 %, u_scheduler.u_map_path 8 %, u_engine.g_lane[*] 8 %
```

## Third run: commit c4514cd

`make release PNR_LIMIT=11400` ran from a clean clone of commit c4514cd with an
empty build folder, started at 2026-12-24 10:42 UTC with seed 1 committed,
beside the two floorplan seeds above (until 11:45), a `make model` run on six
threads (until 12:05) and a CI run of the same commit (from 12:05). The
limit, 11,400 s of place and route a seed, was not reached. The table is
`tools/release.py`'s summary.

| Stage | Result | Minutes |
|---|---|---|
| synth | pass | 5.8 |
| tb-full | pass | 16.6 |
| tb-worst | pass | 0.9 |
| test | pass | 18.1 |
| tb-coverage | pass | 40.1 |
| tb-netlist | pass | 41.1 |
| pnr-seed1 | pass | 114.0 |
| pack | pass | 0.1 |
| pnr-seed3 | pass | 117.5 |
| pnr-seed4 | pass | 124.6 |
| pnr-seed2 | FAIL | 125.3 |

- `make test`: the CI group and the class's group, 82 entries, passed with no
  listed miss; the reference model's 102 unit tests passed; the planted faults
  were 9 caught and 1 equivalent, row 10 (the class's bucket clamp) caught by
  `lb_bucket_fill_drain`.
- `make tb-full`: 21 passed, four of them planted faults caught. The new
  full_lb_drift and full_lb_loss run the class on every port under MAC clock
  drift and under the loss of link 1 for four frames, whose four ports carried
  the provisioned static map and rejoined three frames after the relock while
  links 0 and 2 granted map for map as the run without the loss. The longest
  time from a class report at the MAC pins to the start of its grant was
  374.41 µs (2.995 frames, full_lb_drift) against the bound of three frames.
  Every figure equals that of the same entry in `runs/full-length/` (section
  The latency-bound class under MAC clock drift and link loss). `make
  tb-worst`: 2 passed, the planted refused read caught.
- `make tb-coverage`: line coverage of `rtl/` 97.1 % over the CI group.
- `make tb-netlist`: the smoke test passed on the synthesized netlist.

Synthesis gives the netlist of the second run (36,027 LUT4, 4,028 CCU2C, 256
TRELLIS_DPR16X4, 41,986 flip-flops, 169 DP16KD, 12 MULT18X18D); nextpnr packs
47,769 TRELLIS_COMB (57 % of 83,640) and routes 216,154 to 216,198 arcs.

### Seeds

Placement took about 19 minutes a seed and routing began at about 11:07 UTC.
Seeds 1 and 2 repeated the placements of the floorplan runs above exactly (the
same wirelengths and clock figures). Router1 took 5,716, 6,418, 5,801 and
6,303 s on seeds 1 to 4.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 99.7 | 101.2 | 99.5 | 101.3 |
| ctrl_clk | 50 | 227.0 | 197.0 | 225.7 | 220.8 |
| rx_sclk[0] | 150 | 151.1 (0.05) | 144.1 (−0.28) | 159.8 (0.41) | 152.6 (0.12) |
| rx_sclk[1] | 150 | 198.3 | 193.0 | 185.5 | 197.2 |
| rx_sclk[2] | 150 | 184.2 | 187.2 | 186.5 | 198.9 |
| tx_left_clk | 150 | 183.2 | 181.4 | 182.5 | 179.9 |
| tx_right_clk | 150 | 186.5 | 186.9 | 184.3 | 189.3 |

MHz, with slack in ns where it is under 0.5 ns or negative. On every seed
nextpnr lists no hold path, and all 26 crossing rows of `tools/pnr_report.py`
are within their bounds. Seeds 1, 3 and 4 meet every clock and ecppack packed
seed 1's route when it ended. The bitstream is not kept in the repository.

Seed 2's miss is the receiver's lane-skew decision inside link 0, seven LUT
levels within six tiles, which is logic depth rather than placement; the same
path missed rx_sclk[1] on seed 4 of commit 5c2f086 (known issue 1), and it
leaves seed 1 0.05 ns.

```
rx_sclk[0], 6.94 ns: u_link0.u_rx.lane_phase (6,30) -> skew_of, 7 LUTs (10,30)..(11,28)
  -> u_link0.u_rx.lane_fits LSR (11,28)                         2.12 ns logic, 4.82 ns routing
```

![placement, commit c4514cd, seed 1](placement_c4514cd_seed1.png)

The engine (green) fills the die between the links, whose receivers sit at
their banks on the left and right edges, and the control clock's logic sits at
the top beside the host's pins.

## Left open

- Seed 2 misses rx_sclk[0] on the lane-skew decision, and the committed seed
  keeps 0.05 ns on the same path. Registering that decision was written for
  release 1.1 but is not on main (known issue 1).
- The engine core misses its 120 MHz unit target out of context on all four
  seeds with the class (best 114.35 MHz, `runs/ooc/core/`), on a path that
  passes no logic of the class; the routed engine clock keeps 1.06 to 1.24 ns
  on the four seeds of this run.
- The floorplan is fixed by the netlist's cell names and was tried on this
  netlist only; its four seeds (six routes, seeds 1 and 2 twice) are all the
  evidence for its run time.
