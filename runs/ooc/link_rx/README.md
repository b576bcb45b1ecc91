# Link receiver and ingest, out of context

The receiver (`link_rx`) was placed and routed alone with nextpnr-ecp5
`--out-of-context` on the LFE5U-85F-8 CABGA554 after `synth_ecp5 -nowidelut`,
with its clock at 200 MHz, the 150 MHz receive clock plus a third. Ingest
(`ingest`) was run the same way at 120 MHz, the 90 MHz engine clock plus a
third. The commands are the `ooc-link_rx` and `ooc-ingest` targets of
`tests/unit_rtl/link/Makefile`, with seeds 1 to 4 side by side. The receive
FIFO is recorded with the transmitter, because one FIFO run covers both of its
clocks.

## Receiver

The first run failed at 144 MHz, and six more rounds were needed. Every
critical path was control logic of the training sequencer: paths of six or
seven LUT levels, with routing two thirds of the delay. The datapath (lane
history, slip and deskew multiplexers) was never critical. Each round moved one
decision a cycle earlier into a flop, which the sequencer can afford because it
spends tens of cycles on each tap and the words arrive five cycles apart.

| Round | Critical path | Fix |
|---|---|---|
| 1 | run length adder into the compare with the best run and its clock enable | best run updated one state later |
| 2 | deskew candidates from the lane phases into the capture phase | candidates registered in their own state |
| 3 | slip and phase of a match compared with the key into the hit counter | match slip and phase registered first |
| 4 | check byte and failure count into the loss decision and `locked` | eighth-failure condition registered between words, deskew candidates in two registered steps, run update split from the tap result |
| 5 | check byte of the whole word compared with its last byte, one cycle | check byte registered, compared in the next cycle |
| 6 | state decode into the hit counters and conflict flags of the measurement | measurement runs from a registered flag set on entry to the window |

One run of round 3 reported 205.80 MHz but was not valid. The registered deskew
candidates had been left without a driver, synthesis removed the logic behind
them, and the loopback testbench failed to lock. After the driver was restored
the same round gave 158 to 168 MHz. Another round reported the previous
figures because synthesis had failed and nextpnr read the old netlist. The
Makefile target now clears the run folder first and stops when synthesis fails.

```
round 1  ERROR: Max frequency for clock 'clk': 143.84 MHz (FAIL at 200.00 MHz)
         Info:   clk-to-q  0.40  0.40 Source run_length_TRELLIS_FF_Q_24.Q
         Info:      setup  0.00  6.95 Source best_start_TRELLIS_FF_Q_23.CE
         Info: 1.84 ns logic, 5.12 ns routing
round 5  ERROR: Max frequency for clock 'clk': 199.08 MHz (FAIL at 200.00 MHz)
         Info:   clk-to-q  0.40  0.40 Source word_q_TRELLIS_FF_Q_24.Q
         Info:      setup  0.00  5.02 Source crc_ok_TRELLIS_FF_Q.DI
round 6  ERROR: Max frequency for clock 'clk': 186.95 MHz (FAIL at 200.00 MHz)
         Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_7.Q
         Info:      setup  0.29  5.35 Source hits_TRELLIS_FF_Q_5.LSR
final    Info: Max frequency for clock 'clk': 218.05 MHz (PASS at 200.00 MHz)
         Info:   clk-to-q  0.40  0.40 Source good_words_TRELLIS_FF_Q_1.Q
         Info:      setup  0.00  4.59 Source locked_TRELLIS_FF_Q.CE
         Info: 1.48 ns logic, 3.11 ns routing
```

| Seed | Round 1 | After round 3 | After round 4 | After round 5 | Before round 6 | Final |
|---|---|---|---|---|---|---|
| 1 | 143.84 MHz | 166.61 MHz | 199.08 MHz | 218.29 MHz | 219.11 MHz | 228.68 MHz |
| 2 | | 168.38 MHz | 200.60 MHz | 212.45 MHz | 216.12 MHz | 218.05 MHz |
| 3 | | 166.31 MHz | 209.86 MHz | 204.62 MHz | 186.95 MHz | 247.22 MHz |
| 4 | | 158.73 MHz | 200.16 MHz | 206.14 MHz | 196.97 MHz | 236.13 MHz |

Between rounds 5 and 6 the transmitter and receiver were changed to keep the
last peer state through a loss (which passed at 205 to 217 MHz), and the
receiver was rewritten in forms that Icarus accepts, which moved the
measurement logic and failed on seeds 3 and 4. Round 6 fixed the cause rather
than the seeds. The worst seed now passes by 9 %.

## Checks for the whole design

The receivers met 150 MHz only barely in the whole design. In the routed seed 2
of commit 4098f7c, link 2's receiver reached 156.03 MHz, with 5.47 ns of its
6.41 ns in routing from a reset synchronizer placed far from its loads, and
link 0's receiver reached 175.07 MHz on the sequencer's counter (seven LUT
levels, 1.65 ns of logic). Run 1 had shown the skew search and the check byte on
top. The receiver was therefore made shallower where a word or a tap leaves
time to spare:

- The word register loads one cycle after the word's last beat, from a flop,
  instead of through the phase compare into 80 clock enables.
- The check byte is computed by `link_crc8` in two registered steps (parities
  of 18-bit groups, then of the groups) and compared in a third. The training
  pattern is matched in 16-bit pieces, and the first-word test of the lock
  attempt is registered. A word's decision comes one cycle later than before.
- The deskew search is a chain of registered steps (candidates, fit per
  reference, the first fitting reference, its skews and capture phase), and
  S_SKEW waits for all of them. The eye checks of the centring (lanes left to
  move, all centred, an eye on every lane) are registered flags, and the
  centring moves pulse in the second and third cycles of each step.
- The FIFO data register copies the checked word in every cycle, so only
  `fifo_write` depends on the decision.

The link testbench (`make -C tests/unit_rtl/link link`) gives the same eyes,
slips, skews and relock times as before the change.

| Seed | Before, 200 MHz target | After |
|---|---|---|
| 1 | 228.68 MHz | 258.26 MHz |
| 2 | 218.05 MHz | 241.49 MHz |
| 3 | 247.22 MHz | 261.44 MHz |
| 4 | 236.13 MHz | 253.29 MHz |

```
before  Info:   clk-to-q  0.40  0.40 Source good_words_TRELLIS_FF_Q_1.Q
        Info:      setup  0.00  4.59 Source locked_TRELLIS_FF_Q.CE
        Info: 1.48 ns logic, 3.11 ns routing
after   Info: Max frequency for clock 'clk': 241.49 MHz (PASS at 200.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source count_TRELLIS_FF_Q_3.Q
        Info:      setup  0.00  4.14 Source count_TRELLIS_FF_Q_1.DI
        Info: 1.12 ns logic, 3.03 ns routing
```

The worst paths now have at most four LUT levels: the sequencer's counter
(seeds 2 and 4), the fit of a lane's phase (seed 1) and the tap measurement,
where a match's slip and phase is compared with the lane's key into the hit
counter (seed 3). The measurement was left as it is, because registering that
compare would change the result of a tap when two matches arrive in
consecutive cycles.

![link_rx placed out of context, seed 2](placement_seed2.png)

### In the whole design

The whole design was synthesized from the working tree with these changes
(`synth_ecp5 -nowidelut`) and placed with `nextpnr-ecp5 --placer static` and
the committed LPF on seeds 1 to 4, stopped after placement, once without and
once with `flow/floorplan.py`. The script binds the two block RAMs of each
FIFO beside their link's pins. The figures are nextpnr's estimates after
placement, in MHz, and routed figures usually come out higher.

| Clock | Seed 1 | | Seed 2 | | Seed 3 | | Seed 4 | |
|---|---|---|---|---|---|---|---|---|
| | without | with | without | with | without | with | without | with |
| rx_sclk[0] | 125.14 | 148.10 | 190.01 | 127.19 | 116.05 | 157.85 | 145.33 | 146.26 |
| rx_sclk[1] | 116.05 | 187.58 | 141.50 | 202.84 | 134.43 | 173.10 | 123.21 | 204.21 |
| rx_sclk[2] | 130.94 | 185.84 | 115.06 | 129.89 | 114.55 | 203.71 | 112.16 | 162.63 |
| tx_left_clk | 126.20 | 146.52 | 132.33 | 141.60 | 179.89 | 144.13 | 129.12 | 175.47 |
| tx_right_clk | 114.55 | 136.82 | 106.19 | 146.78 | 100.88 | 152.32 | 102.81 | 115.89 |
| eng_clk | 65.72 | 57.46 | 64.16 | 57.35 | 60.27 | 53.11 | 57.59 | 56.08 |

With the block RAMs at the pins, every link's logic stays along its own edge
(picture, seed 1 without and with), and the slowest link clock rises on every
seed: from 114.55 to 136.82, 106.19 to 127.19, 100.88 to 144.13 and 102.81 to
115.89 MHz. The engine clock loses 1.5 to 8.3 MHz. The worst link paths left
start at the reset synchronizers, whose last stage still sits 5.4 to 7.2 ns of
estimated routing away from its farthest load, on the side that faces the
synchronizer (for example `tx_rst[2]` from X38/Y59 to X115/Y45 on seed 4). The static placer
weighs a driver's position by timing only on nets with fewer than five loads,
so nothing draws that stage into the link. The longest crossing estimate with
the anchors is 6.06 ns, from eng_clk into rx_sclk[2] on seed 2, against the
bound of 6.67 ns. Without them, seed 4 estimates 6.99 ns for the same
crossing.

Region constraints on the link logic, tried first, did not finish placing: the
static placer's final legalisation was still running after 40 minutes, and
after 15 minutes with the block RAMs bound as well.

![whole design placed, seed 1, without and with the block RAM anchors](placement_whole_seed1.png)

## Ingest

Ingest passed at the first run on every seed. The critical path runs from the
head of the word queue through the window and slot checks into the per-port
statistics pulses.

```
Info: Max frequency for clock 'clk': 170.68 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue[0]_TRELLIS_FF_Q_21.Q
Info:      setup  0.29  5.86 Source report_accepted_TRELLIS_FF_Q_2.LSR
Info: 2.31 ns logic, 3.55 ns routing
```

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| ingest at 120 MHz | 174.03 MHz | 186.05 MHz | 170.68 MHz | 190.62 MHz |

## Whole link and the marker arrival register

In the whole-design release run, rx_sclk[1] and rx_sclk[2] missed 150 MHz on
two seeds (144.6, 141.3 and 140.7 MHz) on one path of seven LUT levels: the
RX FIFO's full compare, the receiver's write and the FIFO's write decision
into the clock enables of the arrival toggle and its held copy. The accepted
marker is now registered once in the receive clock, and the toggle and the
held copy load from that register. `ooc-dba_link` in
`tests/unit_rtl/link/Makefile` places and routes `dba_link` without its I/O
wrappers, the link clocks at 200 MHz and the engine clock at 120 MHz. Seeds 1
and 2 were run side by side with the register (commit e6d87eb), and seed 1
with the `dba_link.sv` of the commit before it, all three again with
`--detailed-timing-report` for the endpoint arrivals below.

Before, seed 1, the arrival path was the worst receive path:

```
ERROR: Max frequency for clock 'rx_sclk': 193.65 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_rx_fifo.u_rd_gray_sync.second_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  2.84 Source u_rx_fifo.write_LUT4_Z.F
Info:      logic  0.18  4.29 Source arrival_toggle_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C.F
Info:      setup  0.00  5.16 Source arrival_held_TRELLIS_FF_Q_8.CE
Info: 1.12 ns logic, 4.05 ns routing
```

With the register, the worst receive path of both seeds is the receiver's
deskew fit (`u_rx.lane_phase` to `u_rx.lane_fits`, 4.77 and 4.95 ns). The
latest arrival at each endpoint group, in ns, is:

| Endpoint | Before, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|
| rx_sclk | 193.65 MHz | 209.51 MHz | 202.22 MHz |
| arrival_held | 5.16 | 2.51 | 2.51 |
| arrival_toggle | 4.32 | 0.98 | 0.87 |
| arrival_accepted | | 3.58 | 3.27 |
| FIFO wr_gray_ahead | 3.62 | 3.86 | 4.11 |
| u_arrival_sync.first (rx_sclk to eng_clk) | 0.96 | 1.11 | 1.11 |
| u_wr_gray_sync.first (rx_sclk to eng_clk) | 0.97 | 1.19 | 1.11 |
| eng_clk | 254.19 MHz | 245.04 MHz | 234.47 MHz |
| tx_sclk | 175.59 MHz | 177.49 MHz | 171.38 MHz |

The register adds one flop. Synthesis shares the 34 bits of port and frame
with the FIFO's own store register of the same word. tx_sclk misses 200 MHz
in every run on the TX FIFO's block RAM output into the transmitter's next
payload (4.10 ns clock to output of the DP16KD), which this change does not
touch and which meets 150 MHz. The whole design was not placed and routed
here, so the figures of the release run are not yet repeated with the
register.

## Clear of the failure window

In the first release run of release 2.0 (commit 804402e, seed 4), rx_sclk[2]
missed 150 MHz by 0.17 ns on the clear of the receiver's check-byte failure
window: `locked` drove the 256-bit window and its count through an inverting
LUT, which the placer put beside link 2's other logic at X90 while the window
sat near the die's middle (`runs/release-2.0/`). The clear now comes from a
flip-flop of its own that holds `!locked` one cycle later and drives the 260
flip-flops' LSR inputs with no LUT between (synthesis of `link_rx` alone: the
260 LSR inputs are driven by `window_clear`, a TRELLIS_FF, where before they
were driven by a LUT4 of `locked`). Words arrive five cycles apart, so no word
is checked while the copy lags; a simulation assertion checks it, and with a
six-cycle lag planted by hand it fired in `link_tb`, which passes with the
change.

Out of context at commit c4e9aa0, 200 MHz target:

| Seed | Before (last figures of section Checks for the whole design) | With the clear flip-flop |
|---|---|---|
| 1 | 258.26 MHz | 249.31 MHz |
| 2 | 241.49 MHz | 250.75 MHz |

```
seed 1  Info:   clk-to-q  0.40  0.40 Source lane_phase_TRELLIS_FF_Q_1.Q
        Info:      setup  0.00  4.01 Source lane_fits_TRELLIS_FF_Q_4.DI
        Info: 1.12 ns logic, 2.90 ns routing
seed 2  Info:   clk-to-q  0.40  0.40 Source seen_key_TRELLIS_FF_Q_6.Q
        Info:      setup  0.00  3.99 Source hits_TRELLIS_FF_Q_6.CE
        Info: 1.12 ns logic, 2.87 ns routing
```

The unit packs 1,007 LUT4 and 1,303 flip-flops, one more flip-flop and two
fewer LUT4 than the utilization table below. The worst paths stay in the
deskew fit and the tap measurement; the window is not among them alone, since
out of context the placer keeps the unit together.

## Lane-skew decision

Release 2.0's seed 2 missed rx_sclk[0] by 0.28 ns on the deskew fit,
`u_link0.u_rx.lane_phase` through seven LUTs of `skew_of` into the LSR input of
`u_link0.u_rx.lane_fits` (2.12 ns logic, 4.82 ns routing, `runs/release-2.0/`).
`skew_of` was the modulo-5 difference of two 3-bit phases, and its compare with
2 was mapped into the flip-flop's LSR. Out of context the same path took up to
four LUTs and was seed 1's worst path.

S_ALIGN now also stores each lane's phase one-hot (`phase_hot`) and the set of
reference phases that take the lane at a skew of 0 to 2 beats (`reach`), both
decoded from the key in one LUT. A fit is the OR of `phase_hot[reference] &
reach[lane]`, and the two skew bits are the same AND-OR with the lane's one-hot
phase turned by one and two places, ten flip-flops each. The registered stages
after the phases are the same four, so SKEW_STEPS and the lock time do not
change. The link bench (`make -C tests/unit_rtl/link link`) prints the same
eyes, slips, skews and relock times before and after, line for line.

LUTs between each stage's source and its flip-flops, counted by
`tools/select_path.py` on the synthesized netlists (out of context, seed 1's
synthesis, and the whole design with the change, every receiver alike, all at
DI):

| Stage | Before, out of context | After, out of context | After, whole design |
|---|---|---|---|
| `lane_phase` to `lane_fits`, `candidate_skew`, `candidate_capture` | 1 to 4 | 1 | 1 |
| `phase_hot`, `reach` to `lane_fits`, `candidate_skew` | | 1 to 2 | 1 to 2 |
| `key` to the phases in S_ALIGN | 0 | 0 to 1 | 0 to 1 |
| `lane_fits` to `candidate_ok` | 1 | 1 | 1 |
| `candidate_ok` to `chosen` | 0 to 1 | 0 to 1 | 0 to 1 |
| `chosen`, `candidate_skew` to `chosen_skew`, `chosen_capture` | 1 to 2 | 1 to 2 | 1 to 2 |

Out of context at 200 MHz, `ooc-link_rx` of `tests/unit_rtl/link/Makefile`,
seeds side by side:

| Seed | Before (7612cfb) | After (ebe4048) |
|---|---|---|
| 1 | 249.31 MHz | 257.47 MHz |
| 2 | 250.75 MHz | 269.91 MHz |

```
before, seed 1  Info:   clk-to-q  0.40  0.40 Source lane_phase_TRELLIS_FF_Q_1.Q
                Info:      setup  0.00  4.01 Source lane_fits_TRELLIS_FF_Q_4.DI
                Info: 1.12 ns logic, 2.90 ns routing
after, seed 1   Info: Max frequency for clock 'clk': 257.47 MHz (PASS at 200.00 MHz)
                Info:   clk-to-q  0.40  0.40 Source seen_key_TRELLIS_FF_Q.Q
                Info:      setup  0.00  3.88 Source hits_TRELLIS_FF_Q_4.CE
                Info: 1.12 ns logic, 2.77 ns routing
```

The worst path of both seeds is now the tap measurement (a match's slip and
phase against the lane's key into the hit counter's clock enable), four LUTs,
which seed 2 already had before. The unit packs 1,053 LUT4 against 1,007 and
1,303 flip-flops as before, because synthesis drops the constant top bits of
the candidate and chosen skews. The whole design synthesizes to 36,191 LUT4 and
41,986 flip-flops, and the checks of `make select-check` and `make
crossings-check` pass on that netlist (run by hand on a synthesis of commit
ebe4048's RTL). The whole design was not placed and routed, so the release
figure of rx_sclk is not repeated.

## Seq on every lane of a training word

Training words now carry their seq on every lane (interface chapter, Status,
idle and training), so the receiver compares each training word's payload with
the training payload of that word's own seq. The compare is still registered
in 16-bit pieces from the word, now up to three LUTs, and the sweep's lane
patterns mask the three seq nibbles of beat 1. An attempt that ends on the word
that completes a lock now locks, where before it set `locked` and went back to
a sweep.

| Seed | Lane-skew decision (ebe4048) | With seq on every lane (91984a1) |
|---|---|---|
| 1 | 257.47 MHz | 266.81 MHz |
| 2 | 269.91 MHz | 254.00 MHz |

```
seed 1  Info:   clk-to-q  0.40  0.40 Source run_length_TRELLIS_FF_Q_22.Q
        Info:      setup  0.00  3.75 Source longer_TRELLIS_FF_Q_2.DI
        Info: 1.12 ns logic, 2.63 ns routing
seed 2  Info:   clk-to-q  0.40  0.40 Source count_TRELLIS_FF_Q.Q
        Info:      setup  0.00  3.94 Source measuring_TRELLIS_FF_Q.CE
        Info: 1.12 ns logic, 2.82 ns routing
```

The worst paths are the run length compare of the eye search and the
sequencer's counter into the measurement flag, four LUTs each, and the unit
packs 1,035 LUT4 and 1,303 flip-flops. The whole design synthesizes to 36,224
LUT4 and 41,986 flip-flops, the deskew stages keep the LUT counts of the table
above, and the checks of `make select-check` and `make crossings-check` pass on
that netlist, run by hand. The transmitter, whose training payload now takes
the seq, routed at 318.98 MHz on seed 1 out of context (`ooc-link_tx`, 275
LUT4), and its seed 2 was not run. Neither change was placed and routed in the
whole design, so whether rx_sclk now keeps its margin on every seed is not
shown.

## Status words during lock

A status word whose CRC-8 and seq are good now holds the run of training words
in S_LOCKING instead of starting it again (interface chapter, Lock and loss).
The change adds one flop (`status_good`, registered beside `training_good`)
and a term in the clear of `good_words`. Out of context at 200 MHz,
`ooc-link_rx` of `tests/unit_rtl/link/Makefile`, seeds 1 and 2 side by side:

| Seed | Seq on every lane (91984a1) | Status words hold the run (7d544b1) |
|---|---|---|
| 1 | 266.81 MHz | 262.81 MHz |
| 2 | 254.00 MHz | 279.72 MHz |

```
seed 1  Info:   clk-to-q  0.40  0.40 Source key_TRELLIS_FF_Q_19.Q
        Info:      setup  0.00  3.81 Source hits_TRELLIS_FF_Q_7.CE
        Info: 1.12 ns logic, 2.69 ns routing
seed 2  Info:   clk-to-q  0.40  0.40 Source key_TRELLIS_FF_Q_9.Q
        Info:      setup  0.00  3.58 Source hits_TRELLIS_FF_Q_3.CE
        Info: 1.12 ns logic, 2.46 ns routing
```

The worst path of both seeds is the tap measurement, where a lane's key is
compared with the match into the hit counter's clock enable, four LUTs. No path
of the lock attempt is among the worst. The unit packs 1,045 LUT4 and 1,304
flip-flops (1,035 and 1,303 before). The whole design was not synthesized or
placed and routed with the change, and hold was not checked.

## Utilization

| Unit | LUT4 | DFF | DP16KD |
|---|---|---|---|
| link_rx | 1,009 | 1,302 | 0 |
| ingest | 267 | 257 | 0 |
| link_activity_monitor | 35 | 23 | 0 |

The activity monitor was also run with both of its clocks at 200 MHz and closed
at 754 MHz (receive side) and 324 MHz (engine side).

## Not checked

nextpnr-ecp5 reports setup only, so hold was not checked. The IDDRX2F, DELAYF
and the capture of the pins are outside the unit, so the input timing of the
lanes is not part of these runs. The whole-design placements were not routed,
so their figures are estimates. They were synthesized before the receiver's
deskew fit and `link_crc8` were put in forms that Icarus accepts, which left
their logic unchanged.
