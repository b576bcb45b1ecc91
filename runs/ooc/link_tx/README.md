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
