# Release 2.0

Release 2.0 adds the latency-bound class to release 1.1 on the same pins and
clocks. It has not been released. Both release runs, of commits 804402e and
c4e9aa0, passed every stage that does not wait for the seeds. In the first,
seed 4 routed with the engine clock met at 97.4 MHz and every crossing within
its bound, but missed rx_sclk[2] by 0.17 ns, and seeds 1 to 3 were stopped
unrouted so that the run of release 1.1 beside it could finish. The second
run carries a fix of that receive path; no seed finished routing before it
had to end. Neither run has a verdict on timing closure or a packed
bitstream.

`constraints/brora_dba.lpf`, the flow (`flow/`), the clocking chapter and the
pinout chapter are unchanged since release 1.1 (`git diff --stat 635dfe6
804402e -- constraints flow doc/clocking.rst doc/pinout.rst` lists no file).
Of the top level only `rtl/top/dba_top.sv` changed, for the class's two
counters.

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

## Next

A release run of release 2.0 needs more than five hours from its start: with
the machine to itself, no seed of the class's netlist finished router1 within
about 17,600 s in the second run, and seed 4 took 14,832 s in the first. The
next run starts from a clean clone of main with seed 4 committed, in the first
minute of a session. Shortening router1 itself (the overuse in the bank
crossbar and row data, known issue 26) is not done. The engine core misses its
120 MHz unit target out of context on all four seeds with the class (best
114.35 MHz, `runs/ooc/core/`), on a path that passes no logic of the class.
