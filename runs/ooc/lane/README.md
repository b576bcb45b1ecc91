# Engine lane, out of context

The lane (`rtl/engine/lane.sv`) was synthesized alone with `synth_ecp5 -nowidelut`
and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 120`, seeds 1 to 4 side by side (`make -j4 -f
flow/ooc.mk ooc-lane`). The unit target is 120 MHz, the 90 MHz engine clock with
a third of margin for the full device.

Only register-to-register paths inside the lane are timed. Out of context, the
ports have no I/O cells, so the path from the bank arbiter's same-cycle grant
into the request register, and the response and write grant inputs, are not
timed here. They are timed only when the lane and the banks are placed
together.

## First run

All four seeds passed 120 MHz. The critical path of every seed ran from the
pass 2 grant register `q6_g2` through the reverse ONU flags (`any_g1`,
`any_g2`), the overhead charge and the adder of the pass 2 take into `rem`.
Pass 2 shared the `rem` register, and its own update path was longer than the
pass 1 and pass 3 loop.

```
Info:   clk-to-q  0.40  0.40 Source q6_g2_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  7.71 Source rem_TRELLIS_FF_Q_10.DI
Info: 2.47 ns logic, 5.24 ns routing
Info: Max frequency for clock 'clk': 129.65 MHz (PASS at 120.00 MHz)
```

## Fix

Pass 2 never reads `rem`, so its take (g2 plus h for an ONU that pass 2
charges) is now registered in stage 6 and subtracted one cycle later. The
critical path is then the capacity loop itself: the sweep state selects the
loop inputs (pass 1 `want` or the pass 3 scratch entry), `rem` is compared with
h and the take is subtracted, and the result returns to `rem`.

```
Info:   clk-to-q  0.40  0.40 Source dispatch_valid_LUT4_C_Z_TRELLIS_FF_DI_1.Q
Info:      setup  0.00  6.97 Source rem_TRELLIS_FF_Q_3.DI
Info: 2.43 ns logic, 4.54 ns routing
Info: Max frequency for clock 'clk': 143.49 MHz (PASS at 120.00 MHz)
```

## Current RTL

The lane was run again after its last changes: the read latency became a
parameter (4 here), and every write-back now rewrites the ID and SLA words as
well as the context word, as the bank pipeline model requires. The critical
path is still the capacity loop, from the ONU charged flag through the compare
with h and the subtraction into `rem` (seed 3, 7.22 ns, 2.28 ns logic).

## Results

| Seed | Before the fix (MHz) | After the fix (MHz) | Current RTL (MHz) |
|---|---|---|---|
| 1 | 129.65 | 143.49 | 150.47 |
| 2 | 129.57 | 139.04 | 141.70 |
| 3 | 131.48 | 145.77 | 138.52 |
| 4 | 135.65 | 147.67 | 149.41 |

| Resource (current RTL) | Used |
|---|---|
| LUT4 (yosys) | 1,130 plus 323 CCU2C |
| TRELLIS_COMB (nextpnr) | 2,138 |
| TRELLIS_FF | 2,527 |
| TRELLIS_RAMW (write-back queue) | 34 |
| DP16KD (scratch) | 2 |
| MULT18X18D | 3 |

One lane is far below its share of the estimate (22,000 LUTs and 80 multipliers
for four lanes). The scratch RAM maps to two DP16KD, the write-back queue to
distributed RAM, and the pass 2 product to three MULT18X18D.

`placement_before.png` shows seed 1 before the fix and `placement.png` seed 1
of the current RTL. The lane sits in one compact region in both.

Not checked here: the grant, response and write grant paths across the lane
boundary, hold time, and the lane inside the full device.

## Registered grants

The lane was run again with the bank pipeline of registered grants (engine
pipeline chapter): a two-entry request queue whose head the banks take in the
cycle after the grant, a write-back queue of 16 entries that presents its head
and the entry behind it, write-back entries of row and 30 context bits, and the
reservation of write-back entries when a read enters the request queue
(`make -j4 -f flow/ooc.mk ooc-lane`, static placer). All four seeds pass. The
worst paths are the lane's own: the multiply counter into the share scale
register on seeds 1 and 3, the dispatch into the sweep registers on seed 2 and
the unmet demand of pass 1 on seed 4. The grant inputs, which decide the request queue's push and the reservation, are timed
only in the engine core run (`runs/ooc/core/`).

| Seed | Registered grants (MHz) |
|---|---|
| 1 | 139.80 |
| 2 | 142.35 |
| 3 | 138.14 |
| 4 | 148.65 |

| Resource | Used |
|---|---|
| LUT4 (yosys) | 1,029 plus 337 CCU2C |
| TRELLIS_COMB (nextpnr) | 1,947 |
| TRELLIS_FF | 2,193 |
| TRELLIS_RAMW (write-back queue) | 11 |
| DP16KD (scratch) | 2 |
| MULT18X18D | 3 |

The narrower write-back entries take the queue's distributed RAM from 34 to 11
cells, although it is twice as deep. Not checked here: the grant and response
paths across the lane boundary, hold time, and the lane inside the full device.

Commit b1818a5, with every swept slot written back, routes at 153.80 MHz on
seed 1 and 146.67 MHz on seed 3 (`make -j3 -f flow/ooc.mk ooc-lane
SEEDS="1 3"`), 1,775 LUT4 in nextpnr.

Commit 6389a08, with the request queue's outcomes formed ahead of the read
grant, routes at 147.08 MHz on seed 1 and 148.43 MHz on seed 3 (`make -j4 -f
flow/ooc.mk ooc-core ooc-lane SEEDS="1 3"`).

## Baseline for the latency-bound class

The lane of commit 5c2f086, the release 1.1 candidate, was run on seeds 1 and 2
(`make -j2 -f flow/ooc.mk ooc-lane SEEDS="1 2"`) as the baseline against which
the latency-bound class is measured. The requirements allow each figure to
grow by less than a tenth. The resource figures come from nextpnr's device
utilisation, which was the same on both seeds.

| Figure | Commit 5c2f086 | Limit after the class (+10 %, exclusive) |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 1,957 | 2,152 |
| TRELLIS_FF | 2,194 | 2,413 |
| TRELLIS_RAMW (write-back queue) | 11 | not a listed figure |
| DP16KD | 2 | 2 |
| MULT18X18D | 3 | 3 |
| Fmax seed 1 | 139.28 MHz | 120 MHz unit target |
| Fmax seed 2 | 147.08 MHz | 120 MHz unit target |

Seed 1's worst path runs from the multiply counter through the pass 2 share
scaling into `share_scale` (7.18 ns, 2.37 ns logic). Seed 2's runs from the
pass 1 grant `x_g1` into the reset of `y_unmet` (6.80 ns, 2.44 ns logic). The
placement of seed 2 is in `placement_baseline.png`.

```
seed 1  Info: Max frequency for clock 'clk': 139.28 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 147.08 MHz (PASS at 120.00 MHz)
        Info:         TRELLIS_FF:    2194/  83640     2%
        Info:       TRELLIS_COMB:    1957/  83640     2%
        Info:       TRELLIS_RAMW:      11/  10455     0%
```

The write-back queue's distributed RAM holds 30-bit entries. Its RAM LUTs are
counted in TRELLIS_COMB, and its write ports in TRELLIS_RAMW. A 50-bit entry
needs about two thirds more of both, which TRELLIS_COMB must absorb within its
tenth.

## Latency-bound class

The lane with the latency-bound class was run on seeds 1 and 2 (`make -j2 -f
flow/ooc.mk ooc-lane SEEDS="1 2"`). The first run of the class, commit
75c25da, gave 2,171 TRELLIS_COMB, over the limit of 2,152. The netlist cell
names put the growth in the two bucket clamps, the pass 3 draw and remainder,
the class sums and the counter that gives the write-back queue's output slot.
Commit 20c8b8e compares only b[19:6] with w in the clamps, because D has six
low zeros, feeds the carry of A[1:0] + frac_a into the credit adder as its
carry in, and zeroes the draw and the refill of a slot outside the class at the
grant stage's flip-flops, where yosys maps the zero to the flip-flop reset.

| Figure | Baseline (5c2f086) | Commit 75c25da | Commit 20c8b8e | Growth at 20c8b8e |
|---|---|---|---|---|
| TRELLIS_COMB | 1,957 | 2,171 | 2,150 | 9.9 % |
| TRELLIS_FF | 2,194 | 2,380 | 2,372 | 8.1 % |
| TRELLIS_RAMW (write-back queue) | 11 | 11 | 11 | 0 |
| DP16KD | 2 | 2 | 2 | 0 |
| MULT18X18D | 3 | 3 | 3 | 0 |
| Fmax seed 1 | 139.28 MHz | 143.68 MHz | 154.46 MHz | |
| Fmax seed 2 | 147.08 MHz | 145.62 MHz | 143.74 MHz | |

The resource figures were the same on both seeds. The write-back queue holds
44 data bits an entry and no slot, so its distributed RAM stays at 11 cells.
The worst path of both seeds at 20c8b8e is the capacity loop, from the sweep
state into `rem` (6.47 and 6.96 ns, 2.37 ns logic), as before the class, and
no path of the class logic is the worst of either seed.

```
seed 1  Info: Max frequency for clock 'clk': 154.46 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 143.74 MHz (PASS at 120.00 MHz)
        Info:         TRELLIS_FF:    2372/  83640     2%
        Info:       TRELLIS_COMB:    2150/  83640     2%
        Info:       TRELLIS_RAMW:      11/  10455     0%
```

The logic cells stay under the tenth by two cells. The lane's outputs of its
granted sum, map end, idle words and record count are used only by assertions
and the development benches, so whole-design synthesis removes them, while
this run keeps them; the class sums reach the statistics and stay.

## Latency-bound class: refill out of the response cycle, 44 stored bits

In the engine core run of the class, the worst path of seed 2 ran from a bank's
response register through the bucket clamp and the credit adder into the
pass 3 refill register (8.55 ns), and the same cone ended in the pass 1 credit
register at 8.05 ns. Commit 483fe90 moves the credit adder from stage a into b
to stage b into c, so the response meets only the clamp before a register, and
pass 3 takes its refill from that adder in its grant stage, whose cycle finds
the row in the b registers. The compare with D follows in a new pass 3 bucket
stage, where the entry's bucket and the grant's two top bits are written into
a 16-bit distributed RAM of their own, beside a 28-bit one for the rest of the
entry. The static sweep writes both at the grant stage, because a place held
for 16 cycles cost it reads in the lane bench (static sweeps 18 to 44 cycles
beyond n instead of 16). The clamp compares b[13:6] with w, since the banks no
longer store bucket bits 19:14. The draw g12 − F_int is one subtraction.

A first version of this change gave 2,189 TRELLIS_COMB. Gating the credit's
bucket at a flip-flop reset, writing the draw as a plain subtraction, and
merging the static bucket into the bucket stage's write data with an OR (each
side is 0 in the other sweep) brought synthesis from 1,167 to 1,112 LUT4.
Commit 483fe90 was then run on seeds 1 and 2 (`make -j2 -f flow/ooc.mk ooc-lane
SEEDS="1 2"`).

| Figure | Baseline (5c2f086) | Commit 20c8b8e | Commit 483fe90 | Growth at 483fe90 | Limit |
|---|---|---|---|---|---|
| TRELLIS_COMB | 1,957 | 2,150 | 2,134 | 9.0 % | 2,152 |
| TRELLIS_FF | 2,194 | 2,372 | 2,406 | 9.7 % | 2,413 |
| TRELLIS_RAMW | 11 | 11 | 11 | 0 | 12 |
| DP16KD | 2 | 2 | 2 | 0 | 2 |
| MULT18X18D | 3 | 3 | 3 | 0 | 3 |
| Fmax seed 1 | 139.28 MHz | 154.46 MHz | 143.62 MHz | | 120 MHz |
| Fmax seed 2 | 147.08 MHz | 143.74 MHz | 154.89 MHz | | 120 MHz |

```
seed 1  Info: Max frequency for clock 'clk': 143.62 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 154.89 MHz (PASS at 120.00 MHz)
        Info:         TRELLIS_FF:    2406/  83640     2%
        Info:       TRELLIS_COMB:    2134/  83640     2%
        Info:       TRELLIS_RAMW:      11/  10455     0%
        Info:              DP16KD:       2/    208     0%
        Info:          MULT18X18D:       3/    156     1%
```

The worst paths are not the class's: seed 1 runs from the pass 1 grant `x_g1`
into the reset of `y_unmet` (6.96 ns), seed 2 from the multiply counter into
`share_scale` (6.46 ns). The latest arrivals of the class, from the detailed
report, are `c_assured` through the moved credit adder (5.85 and 6.19 ns), the
16-bit queue RAM's write data (5.49 and 5.72 ns) and `bucket_remainder`
(4.10 and 4.26 ns). The flip-flops are 7 under their limit, 34 more than at
20c8b8e: the registered rate, the gated bucket for the credit, the static
bucket at the grant stage, the remainder and the bucket stage's pointer.
Hold time and seeds beyond 1 and 2 were not checked.

## Lanes-idle flag at the banks

Commit 804b33e moves the decision that no lane requests a bank into a
register of each bank (engine core run record, section Lanes-idle flag
registered at each bank). The lane gains three outputs, its push for a granted
and for a waiting head and the low three bits of the slot it pushes, all of
them nets or registers it already had. Its request queue entries now load in
every cycle instead of holding while a sweep is loaded, which takes the sweep
load off their clock enables. The lane was run again on seed 1 (`make -f
flow/ooc.mk ooc-lane SEEDS=1`), from a working tree whose lane is that of
commit 804b33e.

| Figure | Baseline (5c2f086) | Commit 483fe90 | Commit 804b33e | Growth at 804b33e | Limit |
|---|---|---|---|---|---|
| TRELLIS_COMB | 1,957 | 2,134 | 2,131 | 8.9 % | 2,152 |
| TRELLIS_FF | 2,194 | 2,406 | 2,406 | 9.7 % | 2,413 |
| TRELLIS_RAMW | 11 | 11 | 11 | 0 | 12 |
| DP16KD | 2 | 2 | 2 | 0 | 2 |
| MULT18X18D | 3 | 3 | 3 | 0 | 3 |
| Fmax seed 1 | 139.28 MHz | 143.62 MHz | 146.93 MHz | | 120 MHz |

```
seed 1  Info: Max frequency for clock 'clk': 146.93 MHz (PASS at 120.00 MHz)
        Info:         TRELLIS_FF:    2406/  83640     2%
        Info:       TRELLIS_COMB:    2131/  83640     2%
        Info:   clk-to-q  0.40  0.40 Source dispatch_valid_LUT4_C_Z_TRELLIS_FF_DI_1.Q
        Info:      setup  0.00  6.81 Source rem_TRELLIS_FF_Q.DI
        Info: 2.43 ns logic, 4.38 ns routing
```

The lane takes three logic cells fewer than at 483fe90 and the same number of
flip-flops, so it stays under a tenth of the baseline with 21 cells and 7
flip-flops to spare. Its worst path runs from the dispatch register through
the `loop_over` carry chain into `rem` (6.81 ns) and passes none of the
changed logic. Seed 2 and hold time were not checked.
