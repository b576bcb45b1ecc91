# Whole design, place and route

## Run 1

The whole design was synthesized with `synth_ecp5 -nowidelut` and placed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static` and the
committed LPF, seeds 1 to 4 side by side, with no allow-fail or
allow-unconstrained option (`flow/full.mk`). The RTL was a snapshot taken
before commit 572cb3c: `banks.sv`, `secded.sv`, `ingest.sv`, `link_rx.sv` and
`link_tx.sv` changed afterwards, by read-latency and timing work inside the
units, so the figures below describe the design's size and structure but are
not those of 572cb3c exactly. The run failed timing. Seed 2 routed after
95 minutes of router1 and misses five of its seven clocks. Seeds 1, 3 and 4
had not finished routing after 140 to 180 minutes and were stopped.

### Utilization

| Resource | Used | Device | Plan |
|---|---|---|---|
| LUT4 (nextpnr, with carry and distributed RAM) | 42,879 | 83,640 | about 53,100 |
| TRELLIS_FF | 34,932 | 83,640 | |
| DP16KD | 177 | 208 | 186 |
| MULT18X18D | 12 | 156 | at most 80 |
| EHXPLLL | 3 | 4 | 3 |
| CLKDIVF | 4 | 4 | 4 |
| ECLKSYNCB | 6 | 10 | 6 |
| IOLOGIC | 27 | 224 | |

### Timing after placement

nextpnr's estimate after placement, in MHz. Routed figures can run well
higher (the skeleton's ctrl_clk routed at 137.0 MHz against an estimate of
85.84 MHz, `runs/skeleton/`), but the engine clock needs twice its estimate.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 43.91 | 54.40 | 47.05 | 51.15 |
| ctrl_clk | 50 | 153.49 | 220.70 | 203.96 | 164.45 |
| rx_sclk[0] | 150 | 178.57 | 130.79 | 141.50 | 132.33 |
| rx_sclk[1] | 150 | 112.65 | 116.05 | 101.97 | 115.29 |
| rx_sclk[2] | 150 | 80.68 | 77.21 | 83.61 | 104.13 |
| tx_left_clk | 150 | 115.49 | 136.82 | 98.36 | 118.69 |
| tx_right_clk | 150 | 91.70 | 77.96 | 86.77 | 98.42 |

Placement took 6 to 8.5 minutes a seed. Router1 then ran for over 70 minutes on
seed 1 without converging, for example:

```
Info: Routing 202102 arcs.
Info:     363000 |    90584     272302 |  284   716 |     97353|      10.99    4291.13|
```

### Seed 2 routed

Router1 finished after 5,726 s with no overused wire, and the routed figures
come from nextpnr's final timing report (`tools/pnr_report.py`):

| Clock | Target MHz | Routed MHz | Slack ns | Result |
|---|---|---|---|---|
| eng_clk | 90 | 72.74 | -2.64 | missed |
| ctrl_clk | 50 | 229.31 | 15.64 | met |
| rx_sclk[0] | 150 | 143.62 | -0.30 | missed |
| rx_sclk[1] | 150 | 139.00 | -0.53 | missed |
| rx_sclk[2] | 150 | 117.87 | -1.82 | missed |
| tx_left_clk | 150 | 168.66 | 0.74 | met |
| tx_right_clk | 150 | 123.64 | -1.42 | missed |

The engine clock's worst path runs from one bank's report register through the
host response multiplexer of all eight banks, across the die and back, to the
host response register:

```
Info:   clk-to-q  0.40  0.40 Source u_engine.u_banks.g_bank[0].report_out_TRELLIS_FF_Q_9.Q
Info:    routing  2.87  8.18 Net u_engine.u_banks.lane_row_LUT4_Z_273_..._Z[3] (71,74) -> (102,49)
Info:    routing  2.41 13.11 Net u_engine.u_banks.lane_row_LUT4_Z_296_..._D (102,49) -> (71,16)
Info:      setup  0.00 13.75 Source u_engine.u_banks.host_response_data_TRELLIS_FF_Q_60.DI
Info: 2.56 ns logic, 11.19 ns routing
```

The worst paths of rx_sclk[2] and tx_right_clk start at their reset
synchronizers, which were placed near the host logic at the top left, and
cross the die to link 2's receiver and pins at the right edge (5.42 ns and
5.26 ns of routing). rx_sclk[0] and rx_sclk[1] are set by the receivers' own
lane-skew search and CRC check (1.9 ns logic, 5.0 ns routing on link 0).

```
Info:    routing  5.26  5.66 Net u_tx2_reset.chain[2] (27,18) -> (102,65)
Info:    routing  5.42  5.81 Net g_rx_reset[2].u_reset.chain_TRELLIS_FF_DI_Q (38,19) -> (122,64)
```

One crossing check fails: a path from eng_clk into rx_sclk[2] takes 7.56 ns
against its bound of 6.67 ns in `flow/crossings.tsv`, and the asynchronous
inputs reach ctrl_clk in 4.99 ns against 3.0 ns. Five crossings from ctrl_clk
into the link clocks are not listed in `flow/crossings.tsv` and are reported
as unlisted. ecppack packed this seed outside the make target, and the bitstream
was not kept. Hold was not checked.

![placement, seed 2 routed](placement_run1_seed2.png)

### Cause

The picture (seed 1) shows the engine clock's logic spread over the whole die,
with the receive and transmit domains pulled away from their banks: link 2's
receive logic (pink) sits along the bottom edge instead of beside bank 3, and
link 0's and link 1's along the left edge. The engine's EBRs (104 in the banks,
48 of map RAM, the lane scratch and FIFOs) fill most of the EBR rows, and the
bank crossbar joins every bank to every lane, so the placer has no compact
solution for the engine and the routes between lanes, banks and the builder
cross the die. The banks alone already miss 120 MHz out of context (87 MHz,
`runs/ooc/banks/`), and the same crossbar paths set the engine clock here.

![placement, seed 1](placement_seed1.png)

### Next

Floorplan regions for each link's domain next to its bank and for each lane
next to a fixed group of bank EBRs, a register stage on the crossbar in each
direction across the die, and the bank read latency of five cycles that the
out-of-context runs measured. Each needs a matching change in the
specification's bank pipeline and a rerun of the bank pipeline models.

## Run 2

Commit 4098f7c, which adds a distribution stage after every reset
synchronizer, was synthesized and placed by `make -j4 pnr-seeds` from a clean
worktree, seeds 1 to 4 side by side. Placement took 6.5 minutes a seed and
estimated the engine clock at 45.8 to 50.6 MHz. Seed 2 routed after 9,671 s of
router1 (2 h 41 min) and seed 3 after 13,342 s. Seeds 1 and 4 still had
35,000 to 37,000 overused wires after 10,300 s and were stopped. Synthesis gave 169
DP16KD (177 in run 1), because the banks' word widths changed between the
two RTL versions.

| Clock | Target MHz | Run 1 seed 2 | Run 2 seed 2 | Run 2 slack ns |
|---|---|---|---|---|
| eng_clk | 90 | 72.74 | 61.70 | -5.09 |
| ctrl_clk | 50 | 229.31 | 217.30 | 15.40 |
| rx_sclk[0] | 150 | 143.62 | 175.10 | 0.95 |
| rx_sclk[1] | 150 | 139.00 | 189.70 | 1.39 |
| rx_sclk[2] | 150 | 117.87 | 156.00 | 0.26 |
| tx_left_clk | 150 | 168.66 | 172.10 | 0.85 |
| tx_right_clk | 150 | 123.64 | 153.20 | 0.14 |

Every link clock now meets 150 MHz, although with little margin, and their
worst paths still start at the reset distribution flops (3.6 to 4.2 ns of
routing to link 2). The engine clock got worse. Its worst path starts at link
1's clock-present flag, runs through the combinational lock state into the
scheduler's dispatch decision and ends at a lane's slot register, crossing the
die three times:

```
Info:   clk-to-q  0.40  0.40 Source u_link1.u_monitor.clock_present_TRELLIS_FF_Q.Q
Info:    routing  4.84  5.24 Net clock_present[1] (90,17) -> (33,68)
Info:    routing  2.37  7.79 Net rx_locked[1] (33,68) -> (78,72)
Info:    routing  2.00 14.06 Net dispatch_valid[0] (84,62) -> (102,45)
Info:      setup  0.00 16.20 Source u_engine.g_lane[0].u_lane.slots_TRELLIS_FF_Q_9_..._TRELLIS_FF_Q.CE
Info: 2.19 ns logic, 14.01 ns routing
```

nextpnr reports only the worst path of each clock, so the bank and crossbar
paths that set run 1's figure are still there behind it. Three crossing
bounds are exceeded: eng_clk to rx_sclk[2] (7.81 ns) and to tx_left_clk
(8.26 ns) against 6.67 ns, and the asynchronous inputs to ctrl_clk (4.93 ns
against 3.0 ns, the reset pin into its synchronizer). The crossings from
ctrl_clk into the link clocks are the CONTROL register's receiver and
transmitter resets into their synchronizers, which `flow/crossings.tsv` does
not list. Hold was not checked, and the design was not packed from this run.

Seed 3 reached 63.7 MHz on eng_clk and met every link clock except
tx_left_clk, at 136.9 MHz. Its engine path starts at the host's bank read
index and runs through a bank's port A arbiter into a lane's request logic,
the same-cycle grant of the bank pipeline. Its tx_left_clk path starts at a
flop of link 1's transmitter that the placer put at the right edge of the die,
4.05 ns of routing away from the rest of that transmitter:

```
Info:    routing  2.16  8.07 Net u_engine.u_banks.g_bank[1].u_arbiter_a.grant_..._D[3] (74,57) -> (76,27)
Info:    routing  2.55 13.98 Net u_engine.g_lane[3].u_lane.request_writes_..._DI[2] (75,29) -> (65,64)
Info: 2.73 ns logic, 12.97 ns routing
Info:    routing  4.05  4.45 Net u_link1.u_tx.next_payload[60] (109,48) -> (22,45)
```

| Clock | Run 2 seed 3 MHz | Slack ns |
|---|---|---|
| eng_clk | 63.7 | -4.59 |
| ctrl_clk | 205.9 | 15.14 |
| rx_sclk[0] | 150.9 | 0.04 |
| rx_sclk[1] | 153.6 | 0.15 |
| rx_sclk[2] | 176.2 | 0.99 |
| tx_left_clk | 136.9 | -0.64 |
| tx_right_clk | 167.4 | 0.69 |

![placement, run 2 seed 2](placement_run2_seed2.png)

### Crossing figures of run 2, read again

The crossing delays quoted above for run 2 (and those of run 1) were printed by
the old `tools/pnr_report.py`, which took the larger of the two "Max delay"
blocks in the log. The first block is nextpnr's estimate after placement, and
only the second is routed. The report check now reads only the report after
"Routing complete". The same seed 2 log gives:

| Crossing | Placement estimate ns | Routed ns | Bound ns | Path after routing |
|---|---|---|---|---|
| eng_clk to rx_sclk[2] | 7.81 | 5.34 | 6.67 | clock_present[2] through the reset LUT into the receiver 2 reset synchronizer |
| eng_clk to tx_left_clk | 8.26 | 5.54 | 6.67 | clock_present[1] through the combinational rx_locked[1] into the transmitter 1 lock synchronizer |
| `<async>` to ctrl_clk | 4.93 | 3.44 | 3.0 (QSPI) | rst_n into the ctrl reset synchronizer |

```
Info:    routing  4.24  4.63 Net clock_present[2] (103,71) -> (66,18)
Info:                          Sink g_rx_reset[2].u_reset.chain_TRELLIS_FF_Q_LSR_LUT4_Z.C
Info:    routing  4.84  5.24 Net clock_present[1] (90,17) -> (33,68)
Info:                          Sink u_link1.rx_locked_LUT4_Z.C
```

Neither routed crossing is a Gray pointer, and both are within 6.67 ns after
routing. The first ends at a reset synchronizer, whose release its own three
flops resolve, so its bound is now the sanity bound of 20 ns that every reset
synchronizer input has. The second is the lock state, which the transmitter
must see as one group. Commit c060f17 already registers it before the
transmitter's synchronizer, and the transmitter now takes it from a copy
register with no other load. The worst `<async>` path into ctrl_clk is the
reset pin, which now has its own row and bound. The QSPI input rows of that pair
stay undecided for run 2, because its report gives only the worst path of each
pair. Hold was not checked in run 2, and no version file was kept, so the check
reports its hold result as missing.

Seed 3 gives 3.34 and 5.41 ns before routing and 2.50 and 3.70 ns after for the
same two pairs. Its rst_n path into the transmitter 2 reset synchronizer takes
6.95 ns, which the old bound of 6.67 ns would have failed and the reset bound
accepts.
## Run 3

Commit ad7aa60, the first whole-design run with the registered-grant bank
pipeline and the registered lock state, was synthesized and placed by
`make -j4 pnr-seeds` from a clean worktree, seeds 1 to 4. Beside it, seed 1
was routed again by router2 on the same placement (`--router router2
--router2-heatmap`), and seeds 1 and 2 were placed with every block RAM and
multiplier of the banks, lanes, map RAMs and link FIFOs bound to regions by
`flow/full_floorplan.py` (seed 1 routed by router2, seed 2 by router1). The
machine ran seven place-and-route jobs and several simulation builds at once,
so the times below are longer than those of a quiet machine.

Seed 4 routed after 3,687 s of router1 with no overused wire:

| Clock | Target MHz | Run 2 seed 2 | Run 3 seed 4 | Run 3 slack ns |
|---|---|---|---|---|
| eng_clk | 90 | 61.70 | 85.42 | -0.60 |
| ctrl_clk | 50 | 217.30 | 192.12 | 14.79 |
| rx_sclk[0] | 150 | 175.10 | 169.87 | 0.78 |
| rx_sclk[1] | 150 | 189.70 | 123.20 | -1.45 |
| rx_sclk[2] | 150 | 156.00 | 175.07 | 0.95 |
| tx_left_clk | 150 | 172.10 | 172.68 | 0.88 |
| tx_right_clk | 150 | 153.20 | 175.25 | 0.96 |

The engine clock's worst path now starts at the engine reset. Its net reached
3,623 flip-flop LSR inputs and 240 logic inputs over fabric routing, and the
path crosses the die three times through ingest's report acceptance:

```
eng_clk -> eng_clk: 11.71 ns (1.40 logic, 10.30 routing), 4 logic levels
  from eng_rst_TRELLIS_FF_Q (43, 9)
   4.09 eng_rst (43, 9) -> (109, 35)
   2.31 g_ingest[2].u_ingest.count_LUT4_C_Z[1] (109, 50) -> (60, 51)
   2.72 g_ingest[2].u_ingest.clearing_half_LUT4_B_Z_LUT4_D_Z[2] (60, 51) -> (70, 93)
  to   g_ingest[2].u_ingest.report_accepted_TRELLIS_FF_Q_3 (70, 93)
```

rx_sclk[1] misses because the placer put link 1's RX FIFO block RAM and the
FIFO's write-side flags at the right of the die, 40 to 57 columns from the
link's pins (the brown patch at the lower middle of the picture):

```
rx_sclk[1] -> rx_sclk[1]: 8.12 ns (1.30 logic, 6.82 routing), 5 logic levels
   3.57 u_link1.rx_fifo_wr_rst_LUT4_C_Z[3] (31, 40) -> (71, 72)
   1.17 u_link1.u_rx.fifo_write_LUT4_B_Z (71, 72) -> (88, 72)
  to   u_link1.u_rx_fifo.dropped_gray_TRELLIS_FF_Q_14 (88, 72)
```

Seed 2 still had 60,107 overused wires after 4,141 s of router1, and seed 1
had 132,716 after 1,385 s. Both were stopped to free cores.

### Router2

Router2 did not converge on this design. On the placement of seed 1 its
overuse fell to 33,996 wires in eight iterations (about an hour) and then
stalled; on the floorplanned placement it fell to 10,727 wires by iteration 12
and rose again to 15,038 by iteration 17, when both runs were stopped. Router1
routed seed 4 in 61 minutes. Router2's heat maps name the nets that the
router could not share. The table sums the overuse by unit in iteration 12 of
the floorplanned run, and gives the single nets of the unconstrained run's
iteration 3:

| Nets | Overuse |
|---|---|
| bank crossbar and row data (`u_engine.u_banks`) | 7,522 |
| map builder (`u_scheduler.u_map_path.u_builder`) | 2,255 |
| lanes (`u_engine.g_lane`) | 1,670 |
| lane responses and write-back words | 1,034 |
| engine reset (`eng_rst`), no floorplan | 270, the most of any single net |
| dispatch word, bits 63 and 64 | 211 to 260 |

### Floorplan regions

The block RAM regions of `flow/full_floorplan.py` lowered the engine clock's
estimate after placement on every seed tried: 52.31 against 56.55 MHz on
seed 2 and 55.73 against 61.49 MHz on seed 3. The regions spread the banks over
the whole width of two block RAM rows, so that the crossbar between the four
lanes and the eight banks spans the die, while the unconstrained placer
gathers the banks toward the middle. The out-of-context engine core gained
from the same regions only because it had the die to itself. The whole-design
flow therefore keeps the banks and lanes unconstrained.

Estimates after placement, MHz:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 2, regions | Seed 3, regions |
|---|---|---|---|---|---|---|
| eng_clk | 51.52 | 56.55 | 61.49 | 55.88 | 52.31 | 55.73 |

![placement, run 3 seed 4](placement_run3_seed4.png)

The report check (`tools/pnr_report.py`, as now, with the crossing table of
`flow/crossings.tsv`) was run afterwards on the routed logs of seeds 3 and 4.
It lists no hold violation on either seed, and every crossing within its
bound except the QSPI inputs into ctrl_clk, which stay undecided because the
run was made without nextpnr's detailed timing report and the reset pin's path
is the worst of that pair. Neither seed was packed.

Seed 3 routed after 5,053 s of router1 and misses eng_clk (82.45 MHz) and
rx_sclk[2] (142.21 MHz). Its engine path starts at link 0's registered lock
state and runs through the scheduler's eligibility logic, which the placer
spread over 40 columns, and its rx_sclk[2] path is again a reset, from the
receiver's reset synchronizer near the host to link 2 at the right edge:

```
eng_clk -> eng_clk: 12.13 ns (2.12 logic, 10.01 routing), 8 logic levels
  from u_link0.rx_locked_TRELLIS_FF_Q (23, 23)
   2.77 rx_locked[0] (23, 23) -> (44, 56)
   1.41 u_scheduler.u_scheduler.settled_LUT4_D_Z_LUT4_D_Z[2] (45, 57) -> (62, 59)
   1.42 u_scheduler.u_scheduler.k1_eligible_LUT4_C_Z[3] (62, 59) -> (87, 60)
   2.09 u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z[0] (87, 60) -> (48, 59)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_3 (46, 56)
rx_sclk[2] -> rx_sclk[2]: 7.03 ns (1.04 logic, 5.99 routing), 2 logic levels
  from g_rx_reset[2].u_reset.rst_TRELLIS_FF_Q (54, 33)
   4.76 rx_rst[2] (54, 33) -> (121, 77)
```

## Run 4

Commit eda2b9a takes the two causes of run 3 at their source. The engine reset
leaves its synchronizer through a DCCA onto a global network, so it no longer
crosses the die on fabric wires, and each lane takes its dispatch word from a
register of its own, so the scheduler's choice and the lane's start no longer
share a cycle. The four seeds were placed and routed by `make -j4 pnr-seeds`
with router1 and no floorplan, and the report check was run on the routed logs
of seeds 1 to 3. Seed 4 still had 71,533 overused wires after 8,253 s of
router1 when the machine stopped, and has no routed result.

| Clock | Target MHz | Run 3 seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| eng_clk | 90 | 85.42 | 92.6 (+0.31) | 89.6 (−0.05) | 90.5 (+0.06) |
| ctrl_clk | 50 | 192.12 | 205.9 | met | met |
| rx_sclk[0] | 150 | 169.87 | 154.9 (+0.21) | met | met |
| rx_sclk[1] | 150 | 123.20 | 156.9 (+0.29) | 122.0 (−1.53) | met |
| rx_sclk[2] | 150 | 175.07 | 160.4 (+0.43) | met | 142.5 (−0.35) |
| tx_left_clk | 150 | 172.68 | 166.9 (+0.67) | 127.3 (−1.19) | met |
| tx_right_clk | 150 | 175.25 | 160.4 (+0.43) | 143.2 (−0.32) | 153.0 |
| router1 time, s | | 3,687 | 6,020 | 5,476 | 4,399 |

Slack in ns in parentheses. Seed 1 met every clock. The report check listed no
hold violation on any of the three seeds. It failed seed 1 only on the QSPI
inputs into ctrl_clk, left undecided because this run was made before the
flow asked nextpnr for its detailed timing report. Seeds 2 and 3 missed link
clocks, each on a path from a link reset synchronizer to the far side of its
link's logic, the same cause as run 3's rx_sclk[2]. The engine clock's
estimate after placement rose to 72.04, 64.33, 71.55 and 61.14 MHz on seeds 1
to 4, from 51.52 to 61.49 MHz in run 3.

The routed logs and reports of this run were lost with the machine that ran
them, before the worst paths, utilization and placement picture were taken
from them. The figures above are those that the report check printed at the
time. What the report check names as the cause on seeds 2 and 3 led to the
next change: the link resets and the registered lock state move onto global
networks and a register beside the scheduler (commit e8ce8d7).

## Run 5

Commit e8ce8d7 adds the link reset globals (`g_link_reset`, one DCCA for each
receiver and transmitter reset, which feed the link fabric while the I/O
logic keeps its own reset nets) and registers `link_up` in the scheduler's top
level. Its four seeds were placed, with eng_clk estimates of 69.58, 64.88,
56.04 and 68.14 MHz, and were about 11 minutes into routing when the machine
stopped. The run has no routed result.

## Run 6

Commit 2b21545 is run 5's design with the bank pipeline fixes: every slot
that pass 3 or the static sweep reads is written back, and a host read checks
only the word of its table. The four seeds were placed and routed by
`make -j4 -k pnr-seeds` with router1. Seed 2 routed in 2,080 s and seed 4 in
3,825 s, the first whole-design routes under an hour. Seeds 1 and 3 still had
76,312 and 66,569 overused wires after about 3,100 s and were stopped to free
cores for run 7.

| Clock | Target MHz | Run 4 seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| eng_clk | 90 | 92.6 | 78.97 (−1.56) | 69.95 (−3.18) |
| ctrl_clk | 50 | 205.9 | 213.72 | 194.33 (14.85) |
| rx_sclk[0] | 150 | 154.9 | 145.60 (−0.20) | 175.72 (0.98) |
| rx_sclk[1] | 150 | 156.9 | 157.75 | 158.78 (0.37) |
| rx_sclk[2] | 150 | 160.4 | 159.59 | 163.43 (0.55) |
| tx_left_clk | 150 | 166.9 | 149.95 (−0.00) | 147.62 (−0.11) |
| tx_right_clk | 150 | 160.4 | 152.18 | 152.14 (0.09) |

The report check lists no hold violation on either seed. Every crossing is
within its bound on seed 2. On seed 4 the QSPI inputs take 3.01 ns from the
pins to their first flops, against the 3.0 ns of the QSPI timing budget.
Both seeds use 43,219 TRELLIS_COMB, 37,655 TRELLIS_FF, 169 of 208 DP16KD, 12
MULT18X18D, 3 PLLs, all 4 CLKDIVF, 6 ECLKSYNCB and 14 DCCA.

The link reset DCCAs of run 5 made the link clocks worse, not better. The log
shows that nextpnr routed only eight of the fourteen global nets:

```
Info:     routing clock net $glbnet$eng_clk using global 6
Info:     routing clock net eng_rst using global 7
```

nextpnr-ecp5 0.11.1 gives a global that drives logic inputs only one of the
first eight global numbers, and hands out the lowest free number to every
global in turn, the clocks first. The seven clocks and the engine reset took
numbers 0 to 7, and the six link reset DCCAs, all placed at the top centre of
the die, were left to the fabric router. Each link reset therefore ran from
its synchronizer up to the top centre and back to its link:

```
tx_left_clk -> tx_left_clk: 6.67 ns (0.76 logic, 5.91 routing), 3 logic levels
  from u_eclk0_link1_tx.rst_TRELLIS_FF_Q (10, 38)
   4.77 tx_rst[1] (10, 38) -> (67, 0)
  to   u_link1.u_tx_fifo.rd_gray_TRELLIS_FF_Q_3 (28, 44)
```

The engine clock's worst paths on both seeds start at a lane and end across
the die after the scheduler's dispatch decision: on seed 2 at lane 3's
dispatch register through the lanes' readiness into the choice registers, and
on seed 4 at lane 1's end through the decision into the enables of the lane's
dispatch register flops.

```
eng_clk -> eng_clk: 12.66 ns (2.02 logic, 10.65 routing), 9 logic levels
  from u_engine.g_lane[3].u_lane.dispatch_valid_TRELLIS_FF_Q (111, 52)
   3.02 u_scheduler.u_scheduler.settled_LUT4_C_Z[1] (89, 54) -> (66, 16)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_2 (62, 12)
eng_clk -> eng_clk: 14.30 ns (1.48 logic, 12.82 routing), 6 logic levels
  from u_engine.g_lane[1].u_lane.done_TRELLIS_FF_Q (26, 75)
   4.06 u_scheduler.u_scheduler.settled_LUT4_C_Z[2] (38, 75) -> (74, 27)
   3.69 u_scheduler.u_scheduler.settled_LUT4_C_1_Z[1] (74, 27) -> (41, 73)
   2.01 dispatch_valid[1] (33, 76) -> (46, 55)
  to   u_engine.staged_dispatch_TRELLIS_FF_Q_205 (46, 55)
```

Seed 2's rx_sclk[0] path runs from the RX FIFO's synchronized read pointer
through the full compare into the dropped-word counter, whose flops the
placer put 30 rows from the compare. Seed 4's tx_left_clk path is link 0's TX
FIFO block RAM, which the placer put at the right edge of the die, into the
transmitter's payload register.

The fixes for run 7 are taken from these paths. The link resets go back to
fabric nets from their synchronizers, as in run 4. The lanes' readiness is
registered beside the scheduler (one cycle later into the decision, never
offered in the cycle after a dispatch, checked by an assertion in
`sched_top.sv`), and the dispatch registers load in every cycle in which their
lane is ready, so that only one flop per lane waits for the decision. The RX
FIFO counts a dropped word from its registered overflow flag. Nothing was
done about the TX FIFO block RAM's place or the QSPI input path.

![placement, run 6 seed 2](placement_run6_seed2.png)

## Run 7

Commit 2e6af3b takes run 6's fixes: link resets back on fabric nets, the
lanes' readiness registered beside the scheduler, dispatch registers that load
while their lane is ready, and RX FIFO drops counted from the registered
overflow. Seeds 1, 3 and 4 routed in 1,384, 2,446 and 2,398 s of router1.
Seed 2 still had 65,054 overused wires after about 5,000 s and was stopped.

| Clock | Target MHz | Run 6 seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 78.97 | 89.1 (−0.12) | 89.5 (−0.07) | 83.8 (−0.83) |
| ctrl_clk | 50 | 213.72 | 214.6 | 200.8 | 197.0 |
| rx_sclk[0] | 150 | 145.60 | 222.4 (2.17) | 185.7 | 206.2 |
| rx_sclk[1] | 150 | 157.75 | 150.5 (0.02) | 171.9 | 152.6 (0.11) |
| rx_sclk[2] | 150 | 159.59 | 204.2 | 184.4 | 164.3 |
| tx_left_clk | 150 | 149.95 | 150.9 (0.04) | 140.1 (−0.47) | 175.3 |
| tx_right_clk | 150 | 152.18 | 165.2 | 175.6 | 168.8 |

Every link clock met on seeds 1 and 4, and the engine clock came within
0.12 ns on seeds 1 and 3. The report check lists no hold violation on any
seed, and every crossing is within its bound apart from the QSPI inputs on
seed 3 (4.83 ns against 3.0 ns). The design uses 43,333 TRELLIS_COMB and
37,662 TRELLIS_FF.

On seeds 1 and 3 the engine path starts at the host's posted batch hold and
crosses the die into the scheduler's choice registers:

```
eng_clk -> eng_clk: 11.23 ns (2.02 logic, 9.21 routing), 9 logic levels
  from u_host.u_registers.u_posted.batch_pending_TRELLIS_FF_Q_7 (25, 30)
   2.19 batch_pending[7] (25, 30) -> (41, 49)
   1.41 u_scheduler.u_scheduler.k1_eligible_LUT4_C_Z[3] (44, 51) -> (69, 51)
   1.56 u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_LSR_LUT4_Z_C_LUT4_Z_C_LUT4_C_1_Z[0] (71, 51) -> (47, 51)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_11 (43, 49)
```

On seed 4 it is ingest of link 2, from the head of its queue through the slot
bound compare and the drop flag into the report write address, 16 logic levels
with a carry chain, spread over 40 columns. Seed 3's tx_left_clk path is link
1's transmitter reset, whose synchronizer the placer put at column 71, into
the lane delay controls at the left edge (7.14 ns, 4.99 ns of it on the reset
net).

The fix for the next run registers the posted batch hold beside the scheduler,
like the lock state. The ingest compare, the transmitter reset placement and
the QSPI input path were left as they are.

![placement, run 7 seed 1](placement_run7_seed1.png)

## Run 8

Commit 17e1390 registers the posted batch hold beside the scheduler. The run
was started by `make release` from a clean clone. Seeds 2, 3 and 4 routed in
3,218, 2,219 and 2,592 s; seed 1 was still routing when this record was
written, and no report check, worst path or picture was taken from this run.

| Clock | Target MHz | Run 7 seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 89.1 | 85.14 | 84.73 | 80.40 |
| ctrl_clk | 50 | 214.6 | 231.86 | 212.22 | 186.67 |
| rx_sclk[0] | 150 | 222.4 | 176.58 | 177.68 | 197.24 |
| rx_sclk[1] | 150 | 150.5 | 172.44 | 165.26 | 155.09 |
| rx_sclk[2] | 150 | 204.2 | 174.61 | 168.58 | 194.97 |
| tx_left_clk | 150 | 150.9 | 160.82 | 177.94 | 167.67 |
| tx_right_clk | 150 | 165.2 | 161.16 | 172.18 | 157.63 |

Every link and control clock met on all three seeds, and the engine clock
missed on all three.

### Run 8 again, all four seeds

The four seeds were routed once more from a clean clone of commit 95a500f,
whose RTL and flow are those of 17e1390, to read the worst paths. Seeds 2, 3
and 4 gave the figures above again. Seed 1 routed in 5,820 s of router1 and met
every clock, with no hold violation and every crossing within its bound:

| Clock | Target MHz | Seed 1 | Slack ns |
|---|---|---|---|
| eng_clk | 90 | 96.7 | 0.77 |
| ctrl_clk | 50 | 216.7 | 15.39 |
| rx_sclk[0] | 150 | 154.1 | 0.18 |
| rx_sclk[1] | 150 | 181.7 | 1.16 |
| rx_sclk[2] | 150 | 183.1 | 1.21 |
| tx_left_clk | 150 | 171.6 | 0.84 |
| tx_right_clk | 150 | 164.9 | 0.60 |

The engine's worst paths of the other seeds each cross the die:

```
seed 2, 11.75 ns, 9 logic levels
  from u_link0.u_tx.rx_locked_TRELLIS_FF_Q (44, 27)
   1.90 u_link0.tx_status[2] (44, 27) -> (45, 55)
   1.30 u_scheduler.u_scheduler.k1_eligible_LUT4_C_Z[3] (45, 61) -> (66, 63)
   2.12 u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_9_DI_LUT4_D_Z[1] (48, 61) -> (52, 90)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q (52, 90)
seed 3, 11.80 ns, 7 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q (46, 77)
   3.42 dispatch[64] (46, 77) -> (36, 21)
   2.92 u_scheduler.u_scheduler.selected_config_TRELLIS_FF_Q_6_DI_LUT4_D_Z[2] (33, 27) -> (61, 57)
  to   u_scheduler.u_scheduler.selected_start_TRELLIS_FF_Q_8 (65, 59)
seed 4, 12.44 ns, 17 logic levels
  from g_ingest[2].u_ingest.queue[0]_TRELLIS_FF_Q_47 (98, 60)
   4.03 g_ingest[2].u_ingest.clearing_half_..._C[0] (98, 60) -> (40, 33)
   1.42 g_ingest[2].u_ingest.clearing_half_LUT4_D_Z_LUT4_D_Z[2] (75, 50) -> (58, 52)
  to   g_ingest[2].u_ingest.report_wr_addr_TRELLIS_FF_Q (58, 52)
```

On seed 2 the scheduler reads the lock state from the transmitter's copy of
link 0, placed beside the transmitter: synthesis had merged sched_top's copy
with it, because both registered the same flag with no reset. On seed 3 the
scheduler's choice selects the port configuration, whose registers lie in the
host block at the top of the die. On seed 4 ingest 2's slot compare is pulled
toward the host's N_SLOTS registers and ends in the report write address.
Commit 5e253a2 keeps sched_top's lock copy apart (it holds during a reset),
copies the port configuration beside the scheduler and N_SLOTS beside each
ingest queue, and has ingest judge a report one cycle before writing it.

![placement, run 8 seed 3](placement_run8_seed3.png)

The pictures of runs 1 to 7 are titled skeleton_top, which was then the
picture tool's default title; they show dba_top.

## Run 9

Commit 0339f68 (RTL of 5e253a2) takes run 8's fixes: ingest judges a report
one cycle before writing it, from a copy of N_SLOTS beside its queue; the
scheduler reads a copy of the port configuration; sched_top's lock copy is
kept apart from the transmitter's; and the QSPI inputs' first flops are the
input registers of their pins (commit 65b2e93). The run is the place and route
stage of the release run (`runs/release-1.0/`), from a clean clone with an
empty build folder. Router1 took 4,404, 3,837 and 1,753 s on seeds 1, 2 and
4. Seed 3 still had 12,499 overused wires after 7,789 s of router1 and was
stopped so that the rest of the release run could finish, so it
has no report.

| Clock | Target MHz | Run 8 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| eng_clk | 90 | 96.7 | 79.7 (−1.43) | 80.3 (−1.34) | stopped | 76.6 (−1.95) |
| ctrl_clk | 50 | 216.7 | 170.6 | 160.7 | stopped | 221.8 |
| rx_sclk[0] | 150 | 154.1 | 192.7 | 181.3 | stopped | 208.1 |
| rx_sclk[1] | 150 | 181.7 | 193.3 | 224.6 | stopped | 194.6 |
| rx_sclk[2] | 150 | 183.1 | 209.2 | 160.7 | stopped | 176.8 |
| tx_left_clk | 150 | 171.6 | 173.8 | 169.0 | stopped | 173.0 |
| tx_right_clk | 150 | 164.9 | 155.7 | 171.3 | stopped | 158.5 |

On the three routed seeds every link and control clock met, no seed has a
hold violation, and every crossing is within its bound; the QSPI inputs no longer appear in the routed
report. The ingest, configuration and lock-state paths of run 8 are gone from
the top of the engine clock. On every seed the engine clock now misses on the
scheduler's own dispatch loop, from the first choice through the live check,
shift and the early take of a visited port back into the choice registers,
9 or 10 logic levels over cells spread across 40 to 70 columns:

```
seed 1, 12.55 ns (2.02 logic, 10.53 routing), 9 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_8 (78, 41)
   1.92 u_scheduler.u_scheduler.choice[0] (78, 41) -> (41, 39)
   2.33 u_scheduler.u_scheduler.k1_eligible_LUT4_B_Z[3] (43, 37) -> (95, 37)
   1.45 u_scheduler.u_scheduler.k1_eligible_LUT4_B_Z_LUT4_D_1_Z[0] (95, 37) -> (68, 37)
   2.50 u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_17_DI[1] (68, 37) -> (109, 32)
  to   u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_18 (109, 32)
seed 4, 13.06 ns (2.02 logic, 11.04 routing), 9 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_8 (57, 45)
   1.98 u_scheduler.u_scheduler.k1_eligible_LUT4_B_Z[3] (45, 50) -> (75, 61)
   2.18 u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_17_DI[1] (46, 50) -> (78, 61)
  to   u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_7 (78, 61)
```

The loop existed in run 8, where seed 1 met 90 MHz with it, so its length
depends on how far the placer spreads the scheduler. The 612 flip-flops of
the configuration copy are the largest addition to the scheduler and may have
spread it further; that was not measured. The next step is to take the early
take of a visited port out of the same cycle as the live check, which changes
the scheduler's dispatch rules and its deadline bench figures, and was not
attempted. The design uses 43,240 TRELLIS_COMB and
38,517 TRELLIS_FF on seed 1.

![placement, run 9 seed 1](../release-1.0/placement_seed1.png)

## Run 10

Commit 275aaed changes the scheduler's dispatch loop, the worst engine path
of every seed in run 9. The early take of a visited port is decided from
registers twice, for a shift of the choices and for a hold, so that shift, the
end of the live check, only selects between two next choices. A round's
candidates are registered once more (`best_local`) before the choice, because
the key pipeline had been placed 70 columns from the live check and pulled the
choice registers with it. The choice takes a round's candidates one cycle
later, which the deadline bench shows within every measured figure of the
budget (`make -f tests/unit_rtl/sched/sched.mk sched-deadline`). Seeds 1 to 4
ran side by side from a clean clone (`make -j4 -k pnr-seeds`), with runs 11
to 13 and out-of-context runs on the machine at the same time.

| Clock | Target MHz | Run 9 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| eng_clk | 90 | 80.3 | 90.9 (0.11) | 92.1 (0.25) | see below | 85.6 (−0.58) |
| ctrl_clk | 50 | 221.8 | 187.3 | 199.8 | | 201.4 |
| rx_sclk[0] | 150 | 208.1 | 170.6 | 166.9 | | 169.9 |
| rx_sclk[1] | 150 | 224.6 | 174.1 | 150.0 (−0.00) | | 173.8 |
| rx_sclk[2] | 150 | 209.2 | 163.5 | 156.6 | | 180.2 |
| tx_left_clk | 150 | 173.8 | 172.8 | 167.3 | | 177.5 |
| tx_right_clk | 150 | 171.3 | 161.9 | 159.7 | | 166.2 |

MHz with slack in ns where it is small. Router1 took 3,462, 4,284 and
2,841 s on seeds 1, 2 and 4. Seed 1, the committed seed, meets every clock
with no hold violation and every crossing within its bound (`make pnr-check
SEED=1`). Seed 2 meets the engine clock but misses rx_sclk[1] by less than
5 ps, on link 1's receiver reset into the enables of its training registers,
which the placer put 32 columns from the link's pins:

```
rx_sclk[1] -> rx_sclk[1]: 6.67 ns (0.76 logic, 5.91 routing), 2 logic levels
  from g_rx_reset[1].u_reset.rst_TRELLIS_FF_Q (5, 16)
   2.22 rx_rst[1] (5, 16) -> (5, 57)
   2.99 u_link1.u_rx.best_length_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1_Z (8, 57) -> (37, 28)
  to   u_link1.u_rx.best_length_TRELLIS_FF_Q_24 (37, 28)
```

The dispatch loop is still the worst engine path of seed 1 (11.01 ns, 9 logic
levels), now ending at `settled` after a detour through a LUT beside stage 8
of the key pipeline, 50 columns away. Seed 4 misses on a path from the
scheduler's clear flags through its combinational `clear_wait` output into
ingest 2, 56 columns away, and back:

```
seed 1, 11.01 ns (1.62 logic, 9.39 routing)
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_10 (60, 54)
   2.64 u_scheduler.u_scheduler.k1_seq_LUT4_C_Z_LUT4_Z_1_D[1] (47, 56) -> (98, 64)
   2.29 u_scheduler.u_scheduler.k1_seq_LUT4_C_Z_LUT4_Z_1_D_LUT4_D_Z[3] (98, 64) -> (49, 64)
  to   u_scheduler.u_scheduler.settled_TRELLIS_FF_Q (49, 64)
seed 4, 11.69 ns (1.62 logic, 10.07 routing)
  from u_scheduler.u_scheduler.clear_pending_TRELLIS_FF_Q_13 (38, 55)
   2.03 g_ingest[2].u_ingest.marker_hold_LUT4_D_Z[2] (38, 55) -> (77, 55)
   2.55 g_ingest[2].u_ingest.judged_TRELLIS_FF_Q_LSR_LUT4_Z_D[1] (94, 54) -> (45, 50)
   2.48 g_ingest[2].u_ingest.judged_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_D_Z[2] (45, 50) -> (94, 52)
  to   g_ingest[2].u_ingest.dropping_TRELLIS_FF_Q (94, 52)
```

Seed 2's engine path (10.86 ns, met) runs from link 2's streamer through the
TX FIFO's write enable at the right edge and back into the streamer's
deadline check. Both fixes of seeds 1 and 4 went into commit 7b612d6 (run 12).
The design uses 43,296 TRELLIS_COMB and 38,542 TRELLIS_FF on seed 1.

![placement, run 10 seed 1](placement_run10_seed1.png)

## Run 11

Commit 6389a08 adds the lane change that brought the out-of-context engine
core to its 120 MHz unit target (`runs/ooc/core/`, run 9): the read grant only
selects between the request queue's outcomes for a granted and a waiting head.
It ran beside run 10 with the same flow. Seeds 2 and 4 routed in 2,877 and
2,838 s of router1; seeds 1 and 3 were stopped during routing once run 12 was
ready, to free their cores.

| Clock | Target MHz | Seed 2 | Seed 4 |
|---|---|---|---|
| eng_clk | 90 | 77.2 (−1.85) | 88.9 (−0.14) |
| ctrl_clk | 50 | 208.5 | 226.9 |
| rx_sclk[0] | 150 | 154.2 | 172.9 |
| rx_sclk[1] | 150 | 181.5 | 191.2 |
| rx_sclk[2] | 150 | 179.8 | 172.0 |
| tx_left_clk | 150 | 174.5 | 179.3 |
| tx_right_clk | 150 | 169.1 | 163.0 |

No hold violation on either seed. Seed 2 misses on the dispatch loop through
the early take's LUTs beside stage 8 of the key pipeline, the detour that
seed 1 of run 10 showed, here twice across 55 to 60 columns; run 12 gives the
early take its own copy of the visit stage. Seed 4 misses on the rotating
start of the dispatch: from the first choice's port to the N_SLOTS mux of the
configuration copy, 44 columns away, and back to the compare with the n of
the port's previous dispatch:

```
seed 2, 12.96 ns, 9 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_10 (108, 36)
   2.59 u_scheduler.u_scheduler.choice[0] (108, 36) -> (51, 36)
   2.57 u_scheduler.u_scheduler.k1_eligible_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_... (50, 31) -> (110, 31)
   2.58 u_scheduler.u_scheduler.k1_eligible_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_... (110, 31) -> (55, 32)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_5 (55, 33)
seed 4, 11.25 ns, 6 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_22 (65, 72)
   3.89 dispatch[65] (65, 72) -> (21, 32)
   3.06 u_scheduler.u_scheduler.selected_config_TRELLIS_FF_Q_34_DI_LUT4_D_Z_LU... (20, 37) -> (60, 57)
  to   u_scheduler.u_scheduler.selected_start_TRELLIS_FF_Q_2 (60, 63)
```

The rotating start's compare became a registered per-port flag in commit
8eeb2fb (run 13). No picture is kept for this run.

## Run 12

Commit 7b612d6 takes run 10's two engine paths: the scheduler's `clear_wait`
output leaves from a register that takes the OR of the clear flags' next
state, and the early take reads its own copy of the visit stage (`visit_port`,
`visit_seq`, `visit_eligible`) instead of stage 8 of the key pipeline. Both
changes are proven equivalent to the previous scheduler (`tools/equiv_rtl.sh`),
so the dispatch rules and the bench figures are unchanged. It ran beside runs
10, 11 and 13. Seeds 2 to 4 routed in 3,504, 2,167 and 3,291 s of router1;
seed 1 was still routing after 85 minutes and was stopped for run 14.

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| eng_clk | 90 | 89.3 (−0.08) | 82.9 (−0.95) | 74.2 (−2.36) |
| ctrl_clk | 50 | 186.2 | 226.7 | 201.0 |
| rx_sclk[0] | 150 | 213.2 | 199.4 | 206.0 |
| rx_sclk[1] | 150 | 203.4 | 168.7 | 198.3 |
| rx_sclk[2] | 150 | 166.9 | 173.5 | 164.0 |
| tx_left_clk | 150 | 128.5 (−1.11) | 172.2 | 170.1 |
| tx_right_clk | 150 | 153.2 | 151.5 (0.07) | 172.0 |

No hold violation on any seed. On seeds 3 and 4 the dispatch loop still runs
through LUTs beside the visit copy, which the placer put beside stage 7 of the
visit pipeline because its port came from there (columns 98 to 100, 45 to 50
columns from the live check). On seed 2 the engine path runs from link 2's
streamer through its TX FIFO write enable into the streamer's header
registers, which the twelve frame registers in dba_top had pulled to the left
edge, and tx_left_clk misses because the placer put link 0's transmit shift
register at column 67, 50 columns from its pins:

```
seed 4, 13.47 ns (1.84 logic, 11.63 routing), 8 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_10 (98, 60)
   2.57 u_scheduler.u_scheduler.choice[0] (98, 60) -> (52, 67)
   2.12 u_engine.dispatch_valid_LUT4_Z_D_LUT4_Z_D[2] (55, 68) -> (100, 67)
   2.39 u_scheduler.u_scheduler.visit_seq_LUT4_B_Z_LUT4_D_Z[1] (100, 59) -> (57, 65)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q_2 (57, 66)
seed 2, 11.19 ns (1.48 logic, 9.72 routing), 6 logic levels
  from u_scheduler.u_map_path.g_link[2].u_streamer.pace_TRELLIS_FF_Q_1 (113, 57)
   3.70 tx_write[2] (72, 61) -> (3, 48)
   1.70 u_scheduler.u_map_path.g_link[2].u_streamer.header_valid_TRELLIS_FF_Q_DI_LUT4_C_Z (3, 48) -> (38, 48)
  to   u_scheduler.u_map_path.g_link[2].u_streamer.header_port_TRELLIS_FF_Q (38, 48)
seed 2, tx_left_clk, 7.78 ns (1.04 logic, 6.74 routing), 2 logic levels
  from u_link0.u_tx.phase_TRELLIS_FF_Q (17, 49)
   4.09 u_link0.u_tx.phase_LUT4_D_Z[0] (14, 49) -> (66, 84)
   1.78 u_link0.u_tx.shift_TRELLIS_FF_Q_1_LSR (66, 84) -> (67, 52)
  to   u_link0.u_tx.shift_TRELLIS_FF_Q_9 (67, 52)
```

Commit 4e2ac59 (run 14) gives the early take's port a counter of its own and
registers the header reports once more in dba_top. The link 0 transmitter's
placement was not addressed. No picture is kept for this run.

## Run 13

Commit 8eeb2fb adds to run 12's RTL the fix of run 11 seed 4's path: the
rotating start of a dispatch reads a registered per-port flag that N_SLOTS
equals the n of the port's previous dispatch. The flag takes the compare of
both registers' next state: sched_top passes N_SLOTS as the configuration copy
will hold it, and the take selects n_used's next value. `tools/equiv_rtl.sh`
proves sched_top with the scheduler equivalent to commit 7b612d6's (25,460 of
25,460 equivalence cells) and leaves 45 unproven with the take's case planted
out. The RTL on main after commit de2d0ba is that of 8eeb2fb. Seeds 1 to 4
ran side by side from a clean clone with runs 12 and 14 on the machine.

| Clock | Target MHz | Run 10 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| eng_clk | 90 | 90.9 | 103.1 (1.41) | 93.5 (0.42) | 91.0 (0.13) | 99.4 (1.05) |
| ctrl_clk | 50 | 187.3 | 204.0 | 200.8 | 155.1 | 189.7 |
| rx_sclk[0] | 150 | 170.6 | 174.9 | 158.2 (0.34) | 156.4 | 176.5 |
| rx_sclk[1] | 150 | 174.1 | 155.0 (0.22) | 181.6 | 177.7 | 166.8 |
| rx_sclk[2] | 150 | 163.5 | 174.7 | 186.7 | 124.1 (−1.39) | 183.9 |
| tx_left_clk | 150 | 172.8 | 176.1 | 162.3 | 168.0 | 157.5 (0.32) |
| tx_right_clk | 150 | 161.9 | 165.5 | 155.2 (0.22) | 151.0 (0.05) | 172.5 |

MHz, with slack in ns where it is under 0.5 ns or negative. Router1 took
2,730, 8,988, 3,993 and 3,771 s on seeds 1 to 4. Seeds 1 and 4 meet every
clock, with no hold violation and every crossing of `flow/crossings.tsv`
within its bound (`make pnr-check SEED=1` and `SEED=4`); seed 1 is the
committed seed. Seed 2 needed 2.5 hours of router1 and also meets every
clock, the engine clock at 93.5 MHz. Every crossing is within its bound on all
four seeds. ecppack packs seed 1's route (`make pack-routed SEED=1`). No
seed has a hold violation. Seed 3 meets the engine clock and misses
rx_sclk[2], because the placer put link 2's receiver reset synchronizer at
column 48, 73 columns from the receiver that its reset fans out to:

```
rx_sclk[2] -> rx_sclk[2]: 8.06 ns (1.04 logic, 7.02 routing), 2 logic levels
  from g_rx_reset[2].u_reset.rst_TRELLIS_FF_Q (48, 8)
   5.96 rx_rst[2] (48, 8) -> (121, 75)
  to   u_link2.u_rx.run_length_TRELLIS_FF_Q_3 (122, 74)
```

The engine's worst paths, met on seeds 1, 3 and 4: on seed 1 a bank's SLA
word into the registered row data, on seeds 3 and 4 the dispatch loop, still
crossing 20 to 40 columns to LUTs that mix shift into the next choice:

```
seed 1, 9.70 ns (1.66 logic, 8.04 routing), 7 logic levels
  from u_engine.u_banks.g_bank[7].sla_out_TRELLIS_FF_Q_45 (7, 19)
   4.33 u_engine.u_banks.g_bank[7].sla_fixed_LUT4_Z_D_..._LUT4_Z_D[1] (7, 19) -> (102, 28)
  to   u_engine.u_banks.row_data_TRELLIS_FF_Q_632 (100, 26)
seed 3, 10.98 ns (1.66 logic, 9.33 routing), 7 logic levels
  from u_scheduler.u_scheduler.choice_TRELLIS_FF_Q_10 (45, 77)
   2.05 u_engine.dispatch_valid_LUT4_Z_2_D_LUT4_Z_D[3] (46, 53) -> (65, 77)
   2.28 u_engine.dispatch_valid_LUT4_Z_2_D_LUT4_Z_D_LUT4_D_1_Z[3] (65, 77) -> (49, 55)
  to   u_scheduler.u_scheduler.chosen_TRELLIS_FF_Q (48, 53)
```

The design uses 43,544 TRELLIS_COMB, 38,562 TRELLIS_FF, 169 DP16KD and
12 MULT18X18D on seed 1. Not checked: the bitstream on a board; the paths that
nextpnr does not time (README, the known issues on paths that nextpnr does not time).

![placement, run 13 seed 1](placement_run13_seed1.png)

## Run 14

Commit 4e2ac59 tries run 12's remaining engine paths on top of 8eeb2fb: the
early take's visit port comes from a counter of its own, six cycles behind the
visit counter (an assertion checks it against stage 7 in every simulation and
fails with the counter one off), and the streamers' header reports are
registered once more in dba_top before the frame registers. It ran beside
run 13 and was reverted on main by commit de2d0ba once run 13 had closed, so
these figures describe RTL that is not on main.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 106.2 (1.70) | 103.5 (1.45) | 97.8 (0.89) | 97.7 (0.87) |
| ctrl_clk | 50 | 213.9 | 222.4 | 197.2 | 151.1 |
| rx_sclk[0] | 150 | 210.1 | 176.3 | 186.5 | 195.8 |
| rx_sclk[1] | 150 | 189.1 | 179.1 | 196.1 | 205.9 |
| rx_sclk[2] | 150 | 152.7 (0.12) | 163.1 | 175.4 | 163.7 |
| tx_left_clk | 150 | 163.6 | 172.2 | 171.8 | 147.0 (−0.14) |
| tx_right_clk | 150 | 161.7 | 155.9 (0.25) | 137.4 (−0.61) | 169.6 |

Router1 took 4,338, 1,946, 6,121 and 1,787 s on seeds 1 to 4. No seed has a
hold violation. Seeds 1 and 2 meet every clock, and every seed meets the
engine clock. Seeds 3 and 4 miss a transmit clock, each because the placer
put that link's transmit reset synchronizer about 50 to 90 columns from the
logic that its reset reaches (link 2's at column 31, link 0's at column 74):

```
tx_left_clk -> tx_left_clk: 6.80 ns (0.76 logic, 6.05 routing), 2 logic levels
  from u_eclk1_link0_tx.rst_TRELLIS_FF_Q (74, 6)
   4.88 tx_rst[0] (74, 6) -> (23, 63)
  to   u_link0.u_tx_fifo.rd_binary_TRELLIS_FF_Q (22, 62)
```

The engine's worst paths of seeds 3 and 4 still run through LUTs beside the
visit copy (columns 91 to 106), so the counter did not keep them beside the
choice. Run 14 meets every clock on two seeds like run 13, with more engine
margin (0.87 to 1.70 ns against 0.13 to 1.41 ns), but main keeps run 13's
RTL, whose four seeds are the ones recorded in the README. No picture is kept
for this run.

## Run 15

Commit e56fbcf adds `flow/reset_placement.py` as nextpnr's pre-route script
to the RTL of run 13. It moves the last two stages of each link reset
synchronizer to the free slice nearest the point that minimises the distance
to the farthest of its loads. The netlist is identical to run 13's (same
`dba_top.json`), so each seed's placement is run 13's except for the moved
cells, and the table compares the two runs seed by seed. Seeds 1 to 4 ran
side by side from a clean clone; seed 2 was stopped after 4,478 s of router1
with 43,020 wires still overused, to free the machine for the release run.

| Clock | Target MHz | Run 13 seed 1 | Run 15 seed 1 | Run 13 seed 3 | Run 15 seed 3 | Run 13 seed 4 | Run 15 seed 4 |
|---|---|---|---|---|---|---|---|
| eng_clk | 90 | 103.1 | 101.0 (1.21) | 91.0 | 92.3 (0.27) | 99.4 | 100.3 (1.14) |
| ctrl_clk | 50 | 204.0 | 204.1 | 155.1 | 155.8 | 189.7 | 188.4 |
| rx_sclk[0] | 150 | 174.9 | 167.6 | 156.4 | 157.4 (0.31) | 176.5 | 172.0 |
| rx_sclk[1] | 150 | 155.0 | 153.9 (0.17) | 177.7 | 184.8 | 166.8 | 165.1 |
| rx_sclk[2] | 150 | 174.7 | 184.1 | 124.1 (−1.39) | 168.5 | 183.9 | 193.2 |
| tx_left_clk | 150 | 176.1 | 176.6 | 168.0 | 166.2 | 157.5 | 152.4 (0.10) |
| tx_right_clk | 150 | 165.5 | 153.1 (0.13) | 151.0 | 147.9 (−0.09) | 172.5 | 178.8 |

MHz, with run 15's slack in ns where it is under 0.5 ns or negative. Router1
took 2,626, 3,626 and 3,820 s on seeds 1, 3 and 4 (run 13: 2,730, 3,993 and
3,771 s). Seeds 1 and 4 meet every clock with no hold violation and every
crossing within its bound (`make pnr-check`). On seed 3 the script moved link
2's receiver reset from X48/Y8 to X91/Y75, its farthest load from 140 to 60
tiles, and rx_sclk[2] went from 124.1 to 168.5 MHz:

```
reset placement: g_rx_reset[2].u_reset last stage X48/Y8 -> X91/Y75, 59 loads, farthest 60 tiles
reset placement: u_tx2_reset last stage X85/Y15 -> X106/Y54, 97 loads, farthest 46 tiles
```

Seed 3 now misses tx_right_clk by 0.09 ns on the path from link 2's TX FIFO
block RAM, which the placer put at X64/Y22, into the transmitter's word
register, 4.10 ns of it the block RAM's clock-to-output. The same path is the
worst transmit path of seed 4 (tx_left_clk, 0.10 ns). On seed 1 the worst
transmit path ran from the synchronizer's third chain flop, left where the
placer put it, into the moved stage (6.53 ns against 6.67 ns), so commit
b6c7912 moves every slice of a synchronizer with its last stage:

```
seed 1, tx_right_clk: 6.53 ns, u_tx2_reset.g_stage[0].set_LUT4_Z_D_TRELLIS_FF_Q -> u_tx2_reset.g_stage[1].set_TRELLIS_FF_Q
seed 3, tx_right_clk: 6.76 ns (4.10 clock-to-output, 1.87 routing to X98/Y23), u_link2.u_tx_fifo.memory.0.0 (64, 22) -> u_link2.u_tx.next_payload_TRELLIS_FF_Q_63 (98, 23)
```

A placement-only comparison on the same netlist bound each link's FIFO block
RAMs beside its pins (`flow/floorplan.py`): the engine clock's estimate after
placement was 63.3 and 65.4 MHz on seeds 2 and 3 against 65.6 and 70.2 MHz
unbound (65.7 MHz bound on seed 1, 73.0 MHz unbound on seed 4, the other two
runs stopped), and the transmit estimates did not rise, so the binding was not
routed. A region on the synchronizer
cells (before this script) stalled the static placer's final legalisation for
more than 15 minutes on all eight seeds tried, and those runs were stopped.
Not checked: seed 2's routed figures; the whole-synchronizer move of b6c7912,
first routed in release 1.1.

![placement, run 15 seed 3](placement_run15_seed3.png)
