# Banks with arbiters, out of context

The eight banks (`rtl/engine/banks.sv`, `bank_arbiter.sv`, `secded.sv`) were
synthesized alone at full size with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--freq 120` (`make -j3 -f flow/ooc.mk ooc-banks LATENCY=4`, seeds 1 to 3 or 4
side by side). The unit target is 120 MHz. No run has met it, and the best
routed figure at the specified read latency of four cycles is 87.35 MHz.

Out of context, the lane and host ports have no cells. Logic fed only by ports
floats, and only register-to-register paths are timed. The request and grant
paths from the lanes into the arbiters are therefore not timed here.

## Run 1

The first design registered the winner's address at the bank, read the EBR in
the next cycle, registered the EBR output in fabric and decoded the SECDED words
in the crossbar cycle. A host read was held in any cycle in which port B granted
a write of its word. That hold made the port B arbiter part of the port A grant
path, and the placer spread the shared logic across the die.

```
Info:   clk-to-q  0.40  0.40 Source host_write_valid_LUT4_D_Z_LUT4_D_1_Z_LUT4_Z_1_D_TRELLIS_FF_Q.Q
Info:    routing  3.24  4.43 Net host_write_valid_LUT4_D_Z_LUT4_D_1_Z[0] (86,37) -> (28,28)
Info:    routing  2.32  6.93 Net host_write_valid_LUT4_D_Z_LUT4_D_1_Z_LUT4_D_1_Z[1] (28,28) -> (84,28)
Info:      setup  0.00 11.49 Source g_bank[0].read_row_1_TRELLIS_FF_Q_3.DI
Info: 2.02 ns logic, 9.48 ns routing
```

## Run 2

The address register was dropped so that the arbiter drove the EBR address
inputs directly, which kept four cycles with a separate register after the
SECDED check. The hold used registered write state. The address then crossed
the die from the mux to EBRs of the same bank placed far apart.

```
Info:   clk-to-q  0.40  0.40 Source ingest_address_TRELLIS_FF_Q_2.Q
Info:    routing  4.49 12.57 Net g_bank[3].read_row[7] (50,5) -> (26,70)
Info:      setup  0.17 12.74 Source g_bank[3].g_report[1].report_memory.0.0.ADB12
Info: 2.01 ns logic, 10.73 ns routing
```

## Run 3

The address register came back, and a write now lands two cycles after its
grant, so a host read granted in one cycle meets only the write granted in the
cycle before and the hold compares registers only. The read latency was made a
parameter to measure the cost of four cycles. With four, the SECDED check and
the crossbar share a cycle. Its worst path ran from an EBR output register
through the decoder, whose range compare was mapped to a carry chain, and the
crossbar into a lane's response register. The port B grant into the write data
mux was as long. With five, the check has its own register, and the worst path
was the host response, whose table select was the OR of the eight banks' tables
after the crossbar.

```
latency 4
Info:   clk-to-q  0.40  0.40 Source g_bank[5].report_out_TRELLIS_FF_Q_22.Q
Info:      setup  0.00 11.84 Source response_TRELLIS_FF_Q_225.DI
Info: 2.57 ns logic, 9.27 ns routing
latency 5
Info:   clk-to-q  0.40  0.40 Source g_bank[4].read_valid_3_TRELLIS_FF_DI.Q
Info:      setup  0.00 10.12 Source host_response_data_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 8.28 ns routing
```

## Run 4

The decoder's range check became a constant table lookup, the lanes' write
heads and the host write are registered every cycle and the bank selects the
granted one in the cycle after the grant, and each bank picks the host's word
before the crossbar.

RUN4

## Results

| Run | Read latency | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | 4 | 87.03 | 79.73 | 78.45 | 77.97 |
| 2 | 4 | 78.47 | 83.24 | 80.15 | 80.45 |
| 3 | 4 | 84.44 | 87.35 | 84.25 | not run |
| 3 | 5 | 98.84 | stopped | 93.09 | not run |
RESULTS

Achieved frequency in MHz after routing. Seed 2 of run 3 at latency 5 was
stopped when run 4 started.

| Resource (run 3, latency 4) | Used |
|---|---|
| TRELLIS_COMB | 17,691 |
| TRELLIS_FF | 6,201 |
| DP16KD | 104 |
| MULT18X18D | 0 |

The 104 DP16KD are 13 per bank: two for the ID words, four each for the SLA
and context words and three report EBRs. The logic is three times the 6,000
LUT estimate. Most of it is the crossbar to four lanes and the host, the write
data selection of five writers per bank, and 32 SECDED decoders (158 LUTs for a
64-bit word, 79 for a 29-bit word). Placed with the lanes, constant and unused
bits are removed (see the engine core below).

`placement_run1.png` to `placement_run3_latency5.png` show seed 1 of each run.
The logic packs into the upper half of the die, while the EBRs of one bank are
spread over several EBR rows.

Not checked here: the lane request and grant paths, the response and write
paths into the lanes, hold time, and seeds beyond those listed.
