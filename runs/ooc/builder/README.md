# Timeline builder and map streamers, out of context

The builder with its 48 map RAMs and the three streamers (`map_path`, from
`rtl/engine/map_ram.sv`, `builder.sv`, `map_crc.sv`, `streamer.sv` and
`map_path.sv`) was synthesized with `read_slang -D SYNTHESIS` and `synth_ecp5
-nowidelut`, and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --freq 120`, seeds 1 to 4 side by side (`make -j4 -f
tests/unit_rtl/sched/sched.mk ooc-builder`).

Only register-to-register paths are timed. The lane inputs, the dispatch from
the scheduler and the TX FIFO ports have no I/O cells out of context. Inside the
unit every input is registered before use except `tx_full` and `tx_reset`,
which gate `tx_valid` directly, and the dispatch decision, which the streamers
register and the builder takes through its input register.

## First run

All four seeds failed, at 81 to 84 MHz, and the unit took 7,242 TRELLIS_COMB.
The map CRC had been written as the 64-step loop of `crc32_payload`, and it
mapped to a chain of 13 LUTs:

```
Info:   clk-to-q  0.40  0.40 Source g_link[1].u_streamer.load_word_TRELLIS_FF_Q_63.Q
Info:      setup  0.00  12.41 Source g_link[1].u_streamer.crc_TRELLIS_FF_Q_8.DI
Info: 2.73 ns logic, 9.68 ns routing
ERROR: Max frequency for clock 'clk': 80.57 MHz (FAIL at 120.00 MHz)
```

## Fixes

The CRC is linear in its state and payload, so each bit is now the parity of a
fixed subset of 96 bits, a balanced XOR tree. The streamers take it in turn from
one shared unit (`map_crc`), each in its own cycle of three, which is the link
word rate.

The next runs (111 to 129 MHz) failed in the streamers' control. The builder's
record count of the active map came through an eight-way multiplexer and a
10-bit compare into the wide load enables, and the pick of the earliest deadline
compared three times in series. The count and the completion flag are now
registered in the streamer. They are then a cycle old, which can only hold the
streamer back. The end of a map is decided a cycle ahead, the pick compares in
two stages, and the dispatch, the rebuild check and the FIFO reset are
registered on entry. Finally the idle word count moved a cycle after the
timeline, off the chain of three adders that ended in it.

Area came down at the same time. The map RAMs emulated read-after-write bypass
until `no_rw_check` told yosys that the streamer never reads a record in the
cycle it is written. The per-port statistics became one event per lane. The
four-way multiplexer from the lanes into each port's write data (about 2,100
LUTs) became four payload registers per port, each held at zero by its own
flip-flop reset unless its lane writes that port, and an OR of the four. The
output queue and the header fields sit in distributed RAM.

## Final run

```
Info:   clk-to-q  4.26  4.26 Source u_builder.g_port[7].ram.memory.0.2.DOB4
Info:      setup  0.00  7.90 Source g_link[1].u_streamer.data_word_TRELLIS_FF_Q_9.DI
Info: 4.44 ns logic, 3.46 ns routing
Info: Max frequency for clock 'clk': 126.55 MHz (PASS at 120.00 MHz)
```

The critical path is the unregistered DP16KD output, ORed over the four ports
of a link into the streamer.

| Seed | First run (MHz) | Final run (MHz) |
|---|---|---|
| 1 | 80.57 | 128.57 |
| 2 | 82.32 | 127.19 |
| 3 | 84.21 | 126.55 |
| 4 | 81.21 | 136.93 |

| Resource | First run | Final run |
|---|---|---|
| LUT4 (yosys) | | 3,826 plus 443 CCU2C |
| TRELLIS_COMB (nextpnr) | 7,242 | 5,486 |
| TRELLIS_FF | 3,376 | 6,325 |
| TRELLIS_RAMW (queues, header fields) | 90 | 90 |
| DP16KD (map RAMs) | 48 | 48 |

The unit is about 1,000 LUTs over its share of the estimate (4,500 LUTs and 48
EBRs). The zeroed payload registers trade about 1,400 LUTs for 2,800
flip-flops.

`placement.png` shows seed 1 of the final run.

Not checked here: hold time, the paths across the unit boundary, and the unit
inside the full device.

## Late maps wait until built

A streamer now sends a map whose deadline has passed at its pass 3 start only
once the builder has written all of it, which adds a deadline compare per port
and the builder's completion to the start condition. Seeds 1 and 2 were routed
side by side (`make -j2 -f tests/unit_rtl/sched/sched.mk ooc-builder SEEDS="1
2"`), and the same seeds of the unit at commit 2c1a894 from a copy of its
sources. With the completion taken straight into the start condition, seed 1's
critical path ran from the builder's `complete` through the start into the
streamer's trailer registers (122.88 and 122.65 MHz). The completion is now
registered in the streamer first.

| Seed | Main, 2c1a894 (MHz) | Completion not registered (MHz) | Final (MHz) |
|---|---|---|---|
| 1 | 125.98 | 122.88 | 136.91 |
| 2 | 132.17 | 122.65 | 130.51 |

The unit grows from 3,847 LUT4 and 443 CCU2C to 3,832 LUT4 and 587 CCU2C
(yosys), the CCU2C for the twelve deadline compares, and from 6,325 to 6,349
flip-flops. Seeds 3 and 4 were not run.

## Miss counts

At commit ac88e23 each streamer gives a 2-bit miss count per port instead of a
one-bit pulse. Seeds 1 and 2 were run on that commit and on its parent
(0b2ce15), two runs side by side each time.

| Seed | Parent (MHz) | Miss counts (MHz) |
|---|---|---|
| 1 | 125.98 | 136.84 |
| 2 | 132.17 | 125.98 |

Synthesis gives 3,815 LUT4 and 6,337 flip-flops (parent 3,847 and 6,325), with
443 CCU2C in both. The worst path of seed 2 runs from the streamer's load stage
through the pick and start logic to the clock enable of an entry, logic that
the change leaves as it was. The worst path of seed 1 is in the map CRC, and
neither ends in a miss count. Seeds 3 and 4 were not run.
