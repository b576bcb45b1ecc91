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

## Utilization

| Unit | LUT4 | DFF | DP16KD |
|---|---|---|---|
| link_rx | 997 | 1,192 | 0 |
| ingest | 267 | 257 | 0 |
| link_activity_monitor | 35 | 23 | 0 |

The activity monitor was also run with both of its clocks at 200 MHz and closed
at 754 MHz (receive side) and 324 MHz (engine side).

## Not checked

nextpnr-ecp5 reports setup only, so hold was not checked. The IDDRX2F, DELAYF
and the capture of the pins are outside the unit, so the input timing of the
lanes is not part of these runs. No placement picture was made, because the
project has no placement rendering script.
