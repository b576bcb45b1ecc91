# Link transmitter, out of context

The transmitter (`link_tx`) and the dual-clock FIFO (`async_fifo`) were placed
and routed alone with nextpnr-ecp5 `--out-of-context` on the LFE5U-85F-8
CABGA554, after `synth_ecp5 -nowidelut`. Every clock of the unit was
constrained to 200 MHz, which is the 150 MHz transmit clock plus a third. Both
FIFO clocks were set to 200 MHz, because the FIFO read side runs in the
transmit domain and its write side in the receive domain of the other FIFO.
The commands are the `ooc-link_tx` and `ooc-async_fifo` targets of
`tests/unit_rtl/link/Makefile`.

## Transmitter check byte

The first run failed at 114 MHz. The critical path ran from the registered next
word through twelve LUT levels into the check byte register, 2.38 ns of logic
and 6.40 ns of routing. The CRC-8 of the package is written bit-serially, and
synthesis kept the serial structure as a chain. The transmitter now computes the
check byte in `link_crc8`, which takes the parity of a fixed mask of the 72
input bits for each check bit, with the masks derived from the package function
at elaboration. The path is now three LUT levels.

```
before  ERROR: Max frequency for clock 'clk': 113.97 MHz (FAIL at 200.00 MHz)
after   Info: Max frequency for clock 'clk': 266.03 MHz (PASS at 200.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source next_payload_TRELLIS_FF_Q_13.Q
        Info:      setup  0.00  3.76 Source crc_TRELLIS_FF_Q.DI
        Info: 1.12 ns logic, 2.64 ns routing
```

## FIFO write and read enables

After the dropped-word counter was added, the write side closed at only 200.16
MHz and the read side failed at 195.16 MHz. On the write side the accept
decision drove the byte enables of the PDPW16KD through a 1.66 ns route, and on
the read side the empty compare drove the EBR clock enable through a 1.28 ns
route. The write side now stores the accepted word one cycle later from flops
and publishes its Gray pointer only after the store. The read port is always
enabled, so the empty compare ends in flops, and `rd_data` is valid only in the
cycle `rd_valid` is high.

```
before  Info: Max frequency for clock 'wr_clk': 200.16 MHz (PASS at 200.00 MHz)
        ERROR: Max frequency for clock 'rd_clk': 195.16 MHz (FAIL at 200.00 MHz)
        Info:    routing  1.66  4.79 Net write (46,6) -> (49,22)
        Info:      setup  0.20  5.00 Source memory.0.1.ADA3
after   Info: Max frequency for clock 'rd_clk': 259.67 MHz (PASS at 200.00 MHz)
        Info: Max frequency for clock 'wr_clk': 232.45 MHz (PASS at 200.00 MHz)
```

## Results

The final column is the transmitter after it was changed to train only on the
last status word received and to trust none after its own reset.

| Unit | Seed | Clock | Before | After fix | Final |
|---|---|---|---|---|---|
| link_tx | 1 | clk | 113.97 MHz | 266.03 MHz | 248.63 MHz |
| link_tx | 2 | clk | | 260.08 MHz | 263.50 MHz |
| link_tx | 3 | clk | | 257.93 MHz | 261.85 MHz |
| link_tx | 4 | clk | | 253.23 MHz | 286.62 MHz |
| async_fifo | 1 | wr_clk / rd_clk | 200.16 / 195.16 MHz | 232.45 / 259.67 MHz | same |
| async_fifo | 2 | wr_clk / rd_clk | | 236.85 / 269.11 MHz | same |
| async_fifo | 3 | wr_clk / rd_clk | | 217.96 / 219.59 MHz | same |
| async_fifo | 4 | wr_clk / rd_clk | | 212.09 / 241.43 MHz | same |

| Unit | LUT4 | DFF | DP16KD |
|---|---|---|---|
| link_tx | 277 | 186 | 0 |
| async_fifo | 137 | 275 | 2 |

## Check byte in two steps

The transmitter takes the check byte in two registered steps from
`link_crc8`: the parities of four 18-bit groups at phase 2 (at most 11 mask
bits each, two LUT levels) and the parity of the groups at phase 3, in time
for the load at phase 4. `status_due` is registered, because it is read only
at phase 0 and its counter moves only there, and `fifo_read` no longer waits
for `fifo_empty`, because the FIFO ignores a read while it is empty. The
words on the wire are unchanged (`make -C tests/unit_rtl/link tx link`). The
unit now has 270 LUT4 and 219 flip-flops.

| Seed | Before, 200 MHz target | After |
|---|---|---|
| 1 | 279.02 MHz | 295.86 MHz |
| 2 | 270.12 MHz | 313.38 MHz |
| 3 | 288.77 MHz | 293.51 MHz |
| 4 | 264.97 MHz | 304.69 MHz |

The before column is the transmitter as it stood before this change, which
already dropped its queued words while training, so it differs from the final
column above.

```
before  Info:   clk-to-q  0.40  0.40 Source next_payload_TRELLIS_FF_Q_39.Q
        Info:      setup  0.00  3.58 Source crc_TRELLIS_FF_Q.DI
after   Info: Max frequency for clock 'clk': 293.51 MHz (PASS at 200.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_1.Q
        Info:      setup  0.29  3.41 Source shift_TRELLIS_FF_Q_37.LSR
```

In the whole design, the transmit clocks are limited by the reset
synchronizers and by where the transmit FIFO's block RAMs land, as recorded
with the receiver.

## Not checked

nextpnr-ecp5 reports setup only, so hold was not checked in these runs. The
ODDRX2F and its SCLK to ECLK hand-off are outside the unit and were not placed.
The cross-clock paths of the FIFO are listed by nextpnr (about 1.4 ns each) but
not constrained, and the bound on them is checked in the full design. The
transmitter has no placement picture of its own. The receiver's record shows
the whole design placed with and without the block RAM anchors.

## FIFO word registered before the transmitter's logic

In the whole design the worst transmit paths ran from a TX FIFO block RAM
through the pick multiplexer into `next_payload` (run 6 seed 4 of the whole
design is one). The DP16KD has no output register in the yosys mapping
(REGMODE NOREG on every TX FIFO block RAM), so its 4.1 ns clock-to-output
shared the cycle with the route to the transmitter and two LUTs. The
transmitter now chooses each word slot at phase 4, a beat earlier, and reads
the FIFO in that cycle. `read_word` and `read_valid` take the FIFO output at
phase 0 in every cycle, with no enable and no logic, and `next_payload` loads
from them at phase 1 as before. The first slot after a reset is still chosen
in the cycle after the reset, so the words on the wire keep their cadence. In
the transmitter bench the wire carries the same counts of FIFO, training,
status and idle words as before. The words differ only where an
asynchronous input is now sampled a cycle earlier. When training ends, the
first FIFO word sent is one word earlier in the writer's count, because the
drain stops a cycle sooner.

The synthesized netlist of the whole design (`make synth`) shows every output
bit of the six TX FIFO DP16KD driving only the DI input of a `read_word` flop,
68 per link plus `read_valid`, each with no clock enable and its LSR tied
low. yosys does not pack the register into the block RAM. The transmitter
alone has no block RAM out of context, so the path was timed on the whole link
(`ooc-dba_link`, all clocks at 200 MHz). The transmit clock cannot reach
200 MHz there, because the DP16KD's clock-to-output is 4.26 ns of the 5 ns.
In the design the transmit clock runs at 150 MHz (6.67 ns), which the new path
meets on both seeds with more than 1.2 ns to spare.

```
before  Info:   clk-to-q  4.10  4.10 Source u_tx_fifo.memory.0.0.DOA0
        Info:    routing  0.81  4.90 Net tx_read_word[0] (26,22) -> (27,16)
        Info:      logic  0.18  5.08 Source u_tx.next_payload_TRELLIS_FF_Q_36_DI_LUT4_Z_D_LUT4_Z.F
        Info:      logic  0.18  5.58 Source u_tx.next_payload_TRELLIS_FF_Q_36_DI_LUT4_Z.F
        Info:      setup  0.00  5.70 Source u_tx.next_payload_TRELLIS_FF_Q_36.DI
after   Info:   clk-to-q  4.26  4.26 Source u_tx_fifo.memory.0.0.DOB3
        Info:    routing  1.02  5.28 Net tx_read_word[21] (35,22) -> (35,12)
        Info:      setup  0.00  5.28 Source u_tx.read_word_TRELLIS_FF_Q_23.M
```

| Unit | Seed | Clock | Before | After |
|---|---|---|---|---|
| dba_link | 1 | tx_sclk | 175.59 MHz (5.70 ns) | 189.36 MHz (5.28 ns) |
| dba_link | 2 | tx_sclk | 178.99 MHz (5.59 ns) | 184.77 MHz (5.41 ns) |
| dba_link | 1 | rx_sclk / eng_clk | 193.65 / 254.19 MHz | 214.87 / 245.40 MHz |
| dba_link | 2 | rx_sclk / eng_clk | 204.58 / 246.43 MHz | 203.17 / 234.52 MHz |
| link_tx | 1 | clk | 295.86 MHz | 298.33 MHz |
| link_tx | 2 | clk | 313.38 MHz | 286.20 MHz |

| Unit | LUT4 before | LUT4 after | DFF before | DFF after |
|---|---|---|---|---|
| dba_link, placed | 1,555 | 1,548 | 2,121 | 2,191 |
| link_tx, placed | 270 | 274 | 219 | 289 |
| whole design, synthesized | 34,016 | 34,036 | 39,581 | 39,791 |

The receive side and the engine side of the link are unchanged, and their
figures move with the placement. Seed 1 of the transmitter alone was run
again before the change and gave the recorded 295.86 MHz, and seed 2's before
figure is the one recorded above. The transmitter alone stays well above its
200 MHz target, and its worst path on both seeds runs from `phase` into the
synchronous reset of `next_payload`. The word takes one transmit cycle more
from the FIFO read to the pins, which the budgets chapter counts in its
Transmit latency table (152.2 ns of the assumed 0.2 µs). The whole design has
not been placed and routed with this change.
