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

`placement.png` shows seed 1 of the final run.

Not checked here: hold time, the paths across the scheduler boundary, and the
scheduler inside the full device.
