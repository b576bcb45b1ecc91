# Port deadline scheduler, out of context

The scheduler (`rtl/engine/scheduler.sv`) was synthesized alone with
`read_slang -D SYNTHESIS` and `synth_ecp5 -nowidelut`, and placed and routed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq
120`, seeds 1 to 4 side by side (`make -j4 -f tests/unit_rtl/sched/sched.mk
ooc-scheduler`). The unit target is 120 MHz, the 90 MHz engine clock with a
third of margin.

Only register-to-register paths inside the scheduler are timed. Its ports have
no I/O cells out of context, so the path from the lanes' `dispatch_ready`
through `dispatch_valid` back into the lanes, and `map_dispatch` into the
streamers (which register it), are not timed here.

## Parallel design, not placed

The first version gave every port its own flywheel counter and comparator, a
four-way event multiplexer per link over 150 bits of port state, a rolling key
scanner and a twelve-way minimum tree. Yosys mapped it to 7,210 LUT4, 1,249
CCU2C and 7,307 flip-flops, nearly three times the 3,500 LUTs of the plan, so
it was not placed. It was rewritten as a port sequencer: one port is visited
per cycle, its wide state lives in distributed RAM (16 × 200 bits), a flywheel
fires when the visit finds the boundary time more than a period and the guard
old, the port's key is computed in the visit pipeline, and the two smallest
keys of each 12-cycle round become the dispatch candidates.

## First run

All four seeds failed, at 102 to 107 MHz. The critical path ran from the clear
state through the eligibility of the selected port (a twelve-way multiplexer),
the dispatch decision and the take of the port into the generation adder.

```
Info:   clk-to-q  0.40  0.40 Source clear_port_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  9.83 Source generation_TRELLIS_FF_Q_41.DI
Info: 2.93 ns logic, 6.90 ns routing
ERROR: Max frequency for clock 'clk': 101.72 MHz (FAIL at 120.00 MHz)
```

## Fixes

The first choice now settles for one cycle after it changes, and everything
the dispatch sends (mode, generation, configuration, rotating start, frame and
deadline) leaves from registers loaded from the choice. Only `batch_pending`,
the ready flag and its sequence bit, and the link state are checked live, port
by port against a one-hot copy of the choice, so the take of a port is one AND
of registered terms. The key gets a register stage of its own, and a round end
only moves the two candidates.

Two later paths came with the marker dating added for the full-size tests: the
selected port's mode into the generation increment, and the 32-bit frame
difference into the event kind and the window select. The increment now
follows the registers, and the visit pipeline gained a comparison stage.

## Final run

```
Info:   clk-to-q  0.40  0.40 Source first_choice_TRELLIS_FF_Q_3.Q
Info:      setup  0.29  7.75 Source selected_start_TRELLIS_FF_Q_3.LSR
Info: 1.94 ns logic, 5.80 ns routing
Info: Max frequency for clock 'clk': 129.08 MHz (PASS at 120.00 MHz)
```

The critical path is now the twelve-way selection of the chosen port's
configuration and rotating start.

| Seed | First run (MHz) | Final run (MHz) |
|---|---|---|
| 1 | 101.72 | 129.08 |
| 2 | 102.29 | 134.57 |
| 3 | 106.89 | 138.93 |
| 4 | 102.92 | 144.53 |

| Resource | First run | Final run |
|---|---|---|
| LUT4 (yosys) | | 4,041 plus 741 CCU2C |
| TRELLIS_COMB (nextpnr) | 5,812 | 6,429 |
| TRELLIS_FF | 3,260 | 3,881 |
| TRELLIS_RAMW (port state, markers) | 102 | 102 |
| DP16KD | 0 | 0 |

The scheduler is over its share of the estimate (3,500 LUTs and 2 EBRs). The
port state went to distributed RAM instead of the two EBRs, and most of the
logic is the visit pipeline's arithmetic, the key stages (six comparisons, four
subtractions and three minimums of 24-bit times) and the twelve-way
multiplexers of the dispatch.

Not checked here: hold time, the paths across the scheduler boundary, and the
scheduler inside the full device.

## Dispatch latency and the key

The scheduler's full-size bench gave the staggered case 1.17 µs of slack at
r = 0.70, against 1.67 µs in the deadline budget. Its worst maps came from the
three frames after its MAC models stop their markers, where every window is
closed by its flywheel a guard time (2 µs) after the boundary, and it measured
the trailer's FIFO write against the 10 µs lead alone, without the MAC receive
allowance and the status words. These differences nearly cancel, and they hid
the scheduler's own latency. The bench now puts
every word on a model of the link with its status words, holds the last word
to the budget's 113.8 µs, counts a flywheel window from its close, and prints
the latencies on the way.

- A window reached a free lane up to 37 cycles after it closed. Besides the
  visit (up to 12 cycles) and the visit pipeline (5), the port waited for its
  key (6) and for the end of the round (up to 12) before it became a candidate.
- A lane that ended after both candidates of a round were taken waited for the
  next round, up to 14 cycles.
- The key counted a map already dispatched and still unsent as a later map of
  its link, although its pass 3 starts first and the streamer sends it first.
  When one link got three lanes of the first round, its last waiting port then
  outranked the second port of a link that got none, which was left with three
  maps after the third round. Seed 2 missed by 6.9 µs at r = 0.68 (stagger
  early-45, flywheel windows).

The key now leaves dispatched maps out. A round keeps its four smallest keys,
one for each lane. With no candidate left, a port that a visit finds ready and
eligible is taken at once without its key, and a candidate no longer ready is
dropped in the cycle it is loaded. The builder and the streamers are unchanged.

| Full-size bench, 4 seeds | Before | After |
|---|---|---|
| window close to dispatch, longest | 37 cycles | 21 cycles |
| lane end to the next dispatch, longest | 14 cycles | 5 cycles |
| pass 3 start to the header, longest | 10 cycles | 10 cycles |
| flywheel windows, worst slack at r = 0.68 | −620 cycles | 22 cycles |
| flywheel windows, worst slack at r = 0.70 | −449 cycles | 130 cycles |
| marker windows, worst slack at r = 0.68 | 183 cycles | 189 cycles |
| marker windows, worst slack at r = 0.70 | 290 cycles | 297 cycles |

Both columns were run with the new bench. Its model of the key leaves
dispatched maps out, so the old scheduler fails 49 to 73 key comparisons per
seed there. The new scheduler passes every seed at both rates, and the short
scenarios of sched-bench on seeds 1 to 6.

```
Info:   clk-to-q  0.40  0.40 Source k2_port_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.38 Source option_TRELLIS_FF_Q_82.DI
Info: 1.84 ns logic, 5.55 ns routing
Info: Max frequency for clock 'clk': 135.45 MHz (PASS at 120.00 MHz)
```

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 129.08 | 137.80 |
| 2 | 134.57 | 138.18 |
| 3 | 138.93 | 135.45 |
| 4 | 144.53 | 140.04 |

| Resource | Before | After |
|---|---|---|
| LUT4 (yosys) | 4,041 plus 741 CCU2C | 3,978 plus 765 CCU2C |
| TRELLIS_COMB (nextpnr) | 6,429 | 6,422 |
| TRELLIS_FF | 3,881 | 3,642 |

The slowest seed's critical path is now the key's count of later maps. The
deadline registers of dispatched maps are gone, which more than pays for the
two extra candidates. `placement.png` shows seed 1 of this run.

Not checked: the whole design was not synthesized or placed with this change,
and the MAC-to-scheduler latency of a marker is not modelled by the bench.

## Choice next state decided apart from the live check (commit 275aaed)

The early take of a visited port is decided once for a shift and once for a
hold, from registers, so that shift only selects between two next choices, and
a round's candidates are registered once more beside the choice
(`best_local`). Seeds 1 and 2 were routed
(`make -j2 -f tests/unit_rtl/sched/sched.mk ooc-scheduler SEEDS="1 2"`):

| Seed | MHz at 120 MHz target |
|---|---|
| 1 | 136.17 |
| 2 | 141.90 |

The scheduler uses 6,441 TRELLIS_COMB and 3,667 TRELLIS_FF in nextpnr (3,997
LUT4 and 765 CCU2C from yosys). Seed 1's worst path runs from the first
choice's port through the configuration mux into `selected_start`:

```
clk -> clk: 7.34 ns (1.94 logic, 5.40 routing), 7 logic levels
  from choice_TRELLIS_FF_Q_13 (62, 13)
  to   selected_start_TRELLIS_FF_Q_1 (69, 18)
```

Seeds 3 and 4 were not run.

## Marker arrivals (commit 9d4b6f4 and the capture write fix that follows it)

The scheduler now takes each marker twice, as it arrives from its link and as
ingest takes it, with a two-entry capture queue per port, the taken marker's
frame per link, ingest's window in the port state RAM and two small counters
per port. Seeds 1 and 2 were routed side by side (`make -j2 -f
tests/unit_rtl/sched/sched.mk ooc-scheduler SEEDS="1 2"`), and the same two
seeds of the scheduler at commit 2c1a894 (the RTL of main) were routed with the
same commands from a copy of its sources for the comparison.

The first attempt put the visit's pop of an arrival into the write address of
the capture RAM, so that an arrival in the cycle of a pop from a full queue
took the freed entry. Seed 2 then ran from `visit` through the pop and the
entry select into the RAM's write address, eight LUTs deep:

```
Info:   clk-to-q  0.40  0.40 Source visit_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.12 Source g_capture[1].capture_ram.0.0$DPRAM_COMB3.WAD0
Info: 1.84 ns logic, 6.29 ns routing
```

The entry is now chosen from the port's head and pending flags alone, and an
arrival that meets a pop from a full queue replaces the second entry, as a
third arrival before the visit does anyway.

| Seed | Main, 2c1a894 (MHz) | First attempt (MHz) | Final (MHz) |
|---|---|---|---|
| 1 | 141.76 | 122.70 | 134.46 |
| 2 | 140.67 | 123.12 | 133.87 |

The critical path of both final seeds is the dispatch loop, from a port's ready
flag through the live check and the next choice into `chosen`, the same path as
on main. Its RTL is unchanged, but yosys maps it to eight LUTs instead of
seven:

```
Info:   clk-to-q  0.40  0.40 Source ready_TRELLIS_FF_Q_7.Q
Info:      setup  0.29  7.44 Source chosen_TRELLIS_FF_Q_7.LSR
Info: 2.12 ns logic, 5.32 ns routing
```

| Resource | Main | Final |
|---|---|---|
| LUT4 (yosys) | 4,219 plus 765 CCU2C | 4,688 plus 706 CCU2C |
| TRELLIS_COMB (nextpnr) | 6,663 | 7,026 |
| TRELLIS_FF | 3,687 | 4,090 |
| TRELLIS_RAMW | 102 | 110 |

Not checked here: seeds 3 and 4, the scheduler inside the whole design, and
whether the whole design maps the dispatch loop to seven or eight LUTs.

## Shift selects the next choice in one LUT

In the whole design the engine clock missed on two seeds of the release run
on the dispatch loop. yosys had folded shift into the LUTs that also form the
two next choices from `reload_local`, `best_local` and the visit registers, so
the net `shift` no longer existed, and the placer put those LUTs beside the
visit and `best_local` registers, 30 to 80 columns from the live check. A
second loop ran from the choice through the live check and `dispatch_valid`
into sched_top's `lane_free`.

Each bit of the next choice (valid, port and sequence bit of the four entries),
of its one-hot copy `chosen` and of `settled` now ends at an instantiated ECP5
LUT4 whose inputs are shift and the two prepared values. Synthesis reads LUT4
as a black box (`--blackboxed-module LUT4`), so ABC cannot restructure it.
`lane_free` is now formed from `dispatch_ready` and `done` alone. The
scheduler cannot dispatch in the cycle after a dispatch, because `settled`
falls with every shift, and an assertion in sched_top checks it. It fired when
`settled` was made to ignore shift in a copy of the design.

`tools/equiv_rtl.sh` proves the scheduler (6,307 equivalence cells) and
sched_top (26,600 cells, with `lane_free`, the scheduler's `dispatch_ready` and
its lane number left unmatched) equivalent to commit 0035bdc, with the LUT4
model as a shared file. The model reads its table through a tree of two-way
selects, because `memory` turns an indexed constant into a ROM that absorbs the
choice register, and `equiv_simple` then cannot prove the choice bits. With
the select table changed to 16'hCAAA the proof fails on 49 cells.

`tools/select_path.py` walks the synthesized netlist. In the whole design and
out of context, shift reaches each of the 37 choice, `chosen` and `settled`
flops through exactly one LUT at DI and reaches no other flop, and
`dispatch_valid` does not reach `lane_free`. The parent's whole netlist fails
both checks: it has no net `shift`, and `dispatch_valid` reaches `lane_free[2]`
and `lane_free[3]` through one LUT.

Seeds 1 to 4 were routed two at a time (`make -j2 -f
tests/unit_rtl/sched/sched.mk ooc-scheduler SEEDS="1 2"`, then "3 4", now
with the detailed timing report), and the parent's netlist was routed again
with the same options, which reproduced its figures on seeds 1 and 2. The
first table gives the latest arrival, without setup, at the registers that the
shift decision feeds (`choice` with its port bits `selected`, `chosen` and
`settled`).

| Seed | Parent, dispatch loop (ns) | Select LUTs, dispatch loop (ns) | Parent (MHz) | Select LUTs (MHz) |
|---|---|---|---|---|
| 1 | 7.21 | 6.62 | 134.46 | 128.02 |
| 2 | 7.37 | 6.40 | 133.87 | 127.80 |
| 3 | 7.51 | 6.61 | 133.16 | 128.21 |
| 4 | 7.78 | 6.57 | 128.53 | 133.74 |

The dispatch loop gained 0.6 to 1.2 ns and is no longer the worst path on any
seed. The unit's figure fell on seeds 1 to 3 all the same, because every seed
now ends on the visit pipeline, whose RTL is unchanged. On seeds 1 and 2 it
runs from `s6_port` through the pending deadline of the port's link into
`k1_valid` and `pending_deadline`, on seeds 3 and 4 from `behind` through the
event kind into `s4_ingest_window`. These paths have seven LUT levels, as at
the parent, whose placements kept them at 5.9 to 7.1 ns, but the placements
of this netlist give each two routing hops of 1.5 to 2.0 ns:

```
clk -> clk: 7.81 ns (1.66 logic, 6.16 routing), 7 logic levels
  from s6_port_TRELLIS_FF_Q_1 (36, 8)
   1.71 s6_pending_LUT4_Z_21_C_CCU2C_S1_S0_LUT4_Z_D[3] (25, 6) -> (44, 15)
   1.70 k1_valid_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (44, 15) -> (23, 8)
  to   k1_valid_TRELLIS_FF_Q (23, 8)
clk -> clk: 7.80 ns (1.66 logic, 6.15 routing), 7 logic levels
  from behind_TRELLIS_FF_Q_6 (59, 24)
   1.71 s3_due_LUT4_B_D[2] (57, 16) -> (40, 7)
   1.46 s3_due_LUT4_B_Z[2] (40, 7) -> (56, 3)
  to   s4_ingest_window_TRELLIS_FF_Q_31 (56, 3)
```

| Resource | Parent | Select LUTs |
|---|---|---|
| LUT4 (yosys) | 4,688 plus 706 CCU2C | 4,826 plus 706 CCU2C |
| TRELLIS_COMB (nextpnr) | 7,026 | 7,164 |
| TRELLIS_FF | 4,090 | 4,086 |

The two next choices are now formed in full beside the select LUTs, which
costs 138 LUTs. The whole design synthesizes to 34,091 LUT4, 3,557 CCU2C and
39,577 flip-flops, against 34,016 LUT4 and 39,581 flip-flops at the parent.

Not checked here: the whole design placed and routed with this change, and the
lane_free path, which lies in sched_top outside this unit. The visit
pipeline's paths were not changed.

## Later choices shifted one cycle late

Seed 3 of the whole-design run of commit 5c2f086 missed the engine clock
(84.89 MHz) on the dispatch loop: from `chosen` through the live check
(31, 47) into the shift LUT at (62, 77), 3.10 ns away, and back 2.46 ns to the
settle flag's select LUT at (37, 53). The routed placement shows why the shift
LUT sat there. Shift had no loads but its 37 select LUTs, each packed with its
register. The 18 registers of the three later choices lay at X73 to X94, Y75
to Y79, beside `best_local` (median X92, Y83), which follows the key pipeline's
`best` (X95 to X112, Y81 to Y92). The first choice's registers lay at X42 to
X91, `chosen` at X33 to X42, Y75 to Y77, and `settled` at (37, 53). The shift
LUT was placed near the middle of those loads. Its inputs also feed the lanes'
`dispatch_valid` LUTs at (52, 61) to (54, 63) and the twelve `take` LUTs at
X27 to X31, Y35 to Y44, which lie between the live check and the shift LUT and
did not pull it further.

The later choices now take a shift one cycle late. `queue` holds them without
the shift of the cycle before, `queue_behind` records that shift, and `choice`
applies it with a select, so shift reaches only the first choice (`head`),
`chosen`, `settled` and `queue_behind`, 20 registers in all. `tools/equiv_rtl.sh
-i` proves the scheduler equivalent to commit 3c029a2 (11,414 equivalence
cells, 54 of them by induction over one cycle, because `queue` and
`queue_behind` have no namesake there). With `queue_behind` loaded from shift
alone, without the reload, the same proof leaves 90 cells unproven. `make
select-check` checks that shift reaches the 20 registers through one LUT at
DI and no other register, and fails when `queue_behind` is left out of the
list.

Seeds 1 and 2 of both netlists were routed out of context with one thread
each and a post-route script that writes the route delay of every net. The
dispatch loop column is the latest arrival at the 37 or 20 registers that
shift feeds, summed from those route delays, 0.40 ns clock to output and
0.18 ns a LUT. It gives 6.63 ns for seed 1 of the parent, as the select LUT
run above.

| Seed | Parent (MHz) | Late shift (MHz) | Parent, loop (ns) | Late shift, loop (ns) | Parent, shift loads | Late shift, shift loads |
|---|---|---|---|---|---|---|
| 1 | 128.02 | 139.63 | 6.63 | 6.60 | 37 in 21 × 8 tiles | 20 in 14 × 5 tiles |
| 2 | 127.80 | 132.45 | 6.40 | 6.56 | 37 in 14 × 14 tiles | 20 in 13 × 5 tiles |

| Resource | Parent | Late shift |
|---|---|---|
| LUT4 (yosys) | 4,826 plus 706 CCU2C | 4,760 plus 706 CCU2C |
| TRELLIS_COMB (nextpnr) | 7,164 | 7,098 |
| TRELLIS_FF | 4,086 | 4,087 |

Out of context the loop was already compact, so its figure hardly moves,
while the shift net's loads cover a smaller area. Both seeds end on the visit
pipeline (7.16 and 7.55 ns, from `s3_port` and the event kind into
`s4_ingest_window`). The whole design synthesizes to 34,190 LUT4, 3,557 CCU2C
and 39,791 flip-flops, against 34,167 LUT4 and 39,790 flip-flops for the parent
in the same build.

With the change, the CI testbench group passed all 73 entries with no listed
miss (`make tb-ci`), sched-bench passed on seeds 1 to 3, and sched-deadline
agreed with the budget on all eight runs, with at most 22 cycles from a
window's close to its dispatch and 7 from a lane's end to its next dispatch.

Not checked here: the whole design placed and routed with this change, so
whether the placer now keeps the first choice and `chosen` beside the live
check is not known, and seeds 3 and 4 out of context.

## Period samples from dated arrivals only

Each capture now carries a flag that says whether its arrival time was taken
as the marker came. The flag is 0 only for a rejected arrival that a visit
times, and stage 4 takes no period sample, and stage 6 sets no anchor, from
such a capture. The flag is formed at the capture RAM's read, so the RAM keeps
its width, and it adds one bit to the capture registers of stages 1 to 5.

Seeds 1 to 4 were routed three at a time (`make -j3 -f
tests/unit_rtl/sched/sched.mk ooc-scheduler SEEDS="2 3 4"`, seed 1 alone),
and seeds 5 to 8 one at a time. The parent, commit 2dc5445, was routed on the
same seeds with the same commands from a copy of its tree.

A first version stored the flag in the capture RAM as a constant 1. Its seed 2
missed the target on the capture read, from `arrival_head` through the RAM's
read address and the link select into `s1_capture`:

```
Info:   clk-to-q  0.40  0.40 Source arrival_head_TRELLIS_FF_Q_3.Q
Info:    routing  2.34  4.00 Net g_capture[0].capture_ram.0.6_RAD_LUT4_Z_D[1] (58,24) -> (37,5)
Info:      setup  0.00  8.42 Source s1_capture_TRELLIS_FF_Q_21.DI
Info: 1.48 ns logic, 6.94 ns routing
ERROR: Max frequency for clock 'clk': 118.82 MHz (FAIL at 120.00 MHz)
```

The parent ends on the same path on seed 1 at 7.69 ns, with the same eight
LUT levels and 6.21 ns of routing. The final version keeps the flag out of
the RAM.

| Seed | Parent (MHz) | Flag in the RAM (MHz) | Final (MHz) |
|---|---|---|---|
| 1 | 130.01 | 123.03 | 127.88 |
| 2 | 128.39 | 118.82 | 127.53 |
| 3 | 134.50 | 130.36 | 128.25 |
| 4 | 130.07 | | 123.23 |
| 5 | 125.28 | | 129.79 |
| 6 | 124.86 | | 128.01 |
| 7 | 137.31 | | 134.79 |
| 8 | 126.94 | | 126.81 |

Over the eight seeds the parent averages 129.67 MHz and the final version
128.29 MHz, and their slowest seeds give 124.86 and 123.23 MHz. No final seed
ends on a path through the flag. Seeds 1 and 2 end on the arrival counters
(`ready` and `visit` into `needed` and `incomplete`), seed 3 on the key's count
of later maps, and seed 4 on the capture read:

```
Info:   clk-to-q  0.40  0.40 Source visit_TRELLIS_FF_Q_1.Q
Info:    routing  1.84  7.82 Net arrival_pop_LUT4_Z_9_C_LUT4_D_Z_LUT4_D_Z[2] (34,13) -> (58,7)
Info:      setup  0.00  8.11 Source s1_capture_TRELLIS_FF_Q_19.DI
Info: 1.29 ns logic, 6.82 ns routing
```

| Resource | Parent | Flag in the RAM | Final |
|---|---|---|---|
| LUT4 (yosys) | 5,231 plus 744 CCU2C | 5,227 plus 744 CCU2C | 5,218 plus 744 CCU2C |
| TRELLIS_COMB (nextpnr) | 7,697 | 7,693 | 7,684 |
| TRELLIS_FF | 4,265 | 4,270 | 4,270 |
| TRELLIS_RAMW | 110 | 110 | 110 |

The engine core was not routed again. The scheduler is not part of it, and
its sources are those of the parent. Not checked here: hold
time, the paths across the scheduler boundary and the whole design placed and
routed with this change.
