# Banks with arbiters, out of context

The eight banks (`rtl/engine/banks.sv`, `bank_arbiter.sv`, `secded.sv`) were
synthesized alone at full size with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--freq 120` (`make -j3 -f flow/ooc.mk ooc-banks LATENCY=4`, seeds 1 to 3 or 4
side by side). The unit target is 120 MHz. No run has met it, and the best
routed figure at the specified read latency of four cycles is 87.35 MHz.

Out of context, the lane and host ports have no cells. Logic fed only by ports
floats, and only register-to-register paths are timed. The request and grant
paths from the lanes into the arbiters are therefore timed only in the engine
core run at the end.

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
before the crossbar. The registered heads are real cells, so out of context
their 170 bits per lane now have to reach all eight banks, which they did not
while they were dangling ports. Placement estimated 60 to 66 MHz, and router1
did not converge: after 90 to 120 minutes of routing, seed 3 at latency 4
still had 21,126 overused wires and seed 2 at latency 5 had 4,623. Router2 on
seed 1 at latency 4 stayed above 17,000 overused wires for ten iterations. All
were stopped without a routed result.

To find where the wires go, seed 1 was run once more from a copy of run 4 in
which the lanes' write heads carry only the row and the 30 nonzero bits of the
context word, as they would if the banks rewrote corrected ID and SLA words
themselves instead of the lanes. That copy routed in about 20 minutes at
85.01 MHz. The ID and SLA words that every write-back carries (decision 5 of
the bank pipeline model) are therefore most of the write crossbar.

## Engine core

The four lanes and the banks were placed and routed together at latency 4
(`make -f flow/ooc.mk ooc-core`). With the default placer the logic packed into
half of the die and router1 had not converged after an hour (about 50,000
overused wires), so seed 1 was run with `--placer static`, which spreads the
logic over the die, and routed at 65.82 MHz. The critical path is the write
grant loop: from a lane's write-back head across the die to the port B arbiter
of its bank, and with the same-cycle grant back across the die into the lane's
queue, which decides there whether the head is reloaded and the distributed
RAM written.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_lane.head.Q
Info:    routing  2.69  3.08 Net write_bank[9] (84,39) -> (40,32)
Info:    routing  2.65 11.70 Net u_banks.g_bank[0].u_arbiter_a.grant[2] (34,33) -> (67,53)
Info:    routing  1.86 14.93 Net g_lane[3].u_lane.write_queue.0.9_WRE[0] (82,52) -> (40,52)
Info:      setup  0.27 15.19 Source g_lane[3].u_lane.write_queue.0.19$DPRAM_COMB3.WRE
Info: 2.46 ns logic, 12.73 ns routing
```

The same holds for the read grant, which returns to the lane's request register
in the cycle of the request. A grant that crosses the die twice in one cycle,
plus the arbiter, cannot meet 8.33 ns on this device. It needs either a grant
that the lane sees one cycle later (the lane would then hold a request for two
cycles and the arbiter skip a lane granted in the cycle before), or arbiters
placed beside the lanes with the address and data registered on the way to the
EBRs.

## Results

| Run | Read latency | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | 4 | 87.03 | 79.73 | 78.45 | 77.97 |
| 2 | 4 | 78.47 | 83.24 | 80.15 | 80.45 |
| 3 | 4 | 84.44 | 87.35 | 84.25 | not run |
| 3 | 5 | 98.84 | stopped | 93.09 | not run |
| 4 | 4 | stopped | stopped | not routed | not run |
| 4 | 5 | stopped | not routed | stopped | not run |
| 4, narrow write heads | 4 | 85.01 | not run | not run | not run |
| engine core, static placer | 4 | 65.82 | not run | not run | not run |

Achieved frequency in MHz after routing. Stopped runs were ended to free
cores for the next run; not routed means router1 was still reducing overused
wires when the work ended.

| Resource | Banks, run 3, latency 4 | Engine core |
|---|---|---|
| TRELLIS_COMB | 17,691 | 23,731 |
| TRELLIS_FF | 6,201 | 14,604 |
| TRELLIS_RAMW | 0 | 136 |
| DP16KD | 104 | 104 |
| MULT18X18D | 0 | 12 |

The 104 DP16KD of the banks are 13 per bank: two for the ID words, four each
for the SLA and context words and three report EBRs. In the engine core, yosys
drops the context bits that every writer sets to 0, so a context word takes
three EBRs, and the eight lane scratch RAMs make up the difference. The bank
logic is three times the 6,000 LUT estimate. Most of it is the crossbar to four
lanes and the host, the write data selection of five writers per bank, and 32
SECDED decoders (158 LUTs for a 64-bit word, 79 for a 29-bit word). The engine
core as a whole stays below the 28,000 LUTs estimated for four lanes and the
banks, because each lane needs about 2,100.

`placement_run1.png` to `placement_run3_latency5.png` show seed 1 of each
routed banks run, and `placement_core.png` the engine core. With the default
placer the logic packs into the upper half of the die, while the EBRs of one
bank are spread over several EBR rows. No picture was made of the unrouted
runs.

Not checked here: hold time, a routed result of run 4, the engine core with
the default placer or at latency 5, and seeds beyond those listed. The narrow
write head copy is not in the repository, because it changes what the bank
pipeline model checks.

## Registered grants

After the bank pipeline changed to registered grants, bank corrections and a
pipelined host path (engine pipeline chapter, `runs/ooc/core/`), the banks were
run alone again with the static placer and without the EBR floorplan, whose
regions name the cells of the engine core (`make -j2 -f flow/ooc.mk ooc-banks
SEEDS="1 2"`). Seed 1 met 120 MHz. Seed 2 missed by one endpoint, the
`ecc_uncorrectable` output register, which drives only a port and was placed
away from its bank's decoder:

```
seed 1: Info: Max frequency for clock 'clk': 123.62 MHz (PASS at 120.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 117.66 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_bank[6].report_out_TRELLIS_FF_Q_15.Q
Info:      setup  0.00  8.50 Source ecc_uncorrectable_TRELLIS_FF_Q_2.DI
Info: 1.65 ns logic, 6.84 ns routing
```

| Run | Seed 1 | Seed 2 |
|---|---|---|
| registered grants, alone | 123.62 | 117.66 |

The banks alone take 14,979 TRELLIS_COMB, 8,889 TRELLIS_FF and 96 DP16KD. The
paths into the arbiters and the crossbar are timed only with the lanes, in the
engine core run. Not checked here: hold time and seeds 3 and 4.

## SECDED correction gated by the overall parity

The decoder now flips a data bit only when the overall parity marks a single
error (commit 0515388). The banks were run alone at the commit before it and
at that commit, seeds 1 and 2, two runs side by side with the static placer
(`make -f flow/ooc.mk ooc-banks SEEDS=n`). Alone, the 64-bit and 29-bit
decoders stay at 6 and 5 LUT levels with 9 and 1 more LUT4. In the banks the
deepest path into a flip-flop stays at 7 LUT levels, but 121 more row data bits
and 105 more correction register bits reach it, and the banks take 79 more
LUT4 (14,915 and 14,994).

| Commit | Seed 1 | Seed 2 |
|---|---|---|
| e88db14, before | 125.94 | 133.12 |
| 0515388, after | 138.33 | 117.32 |

Achieved frequency in MHz after routing. Every worst path above ends at an
`ecc_uncorrectable` output register of a bank, through the uncorrectable flag
of a decoder, whose logic the change leaves alone. Seed 2 after the change
misses 120 MHz by 0.19 ns on that endpoint, 6.87 ns of its 8.52 ns in routing,
as seed 2 of the registered grants run did before it:

```
Info:      logic  0.18  7.28 Source g_bank[1].u_decode_sla.uncorrectable_LUT4_Z.F
Info:    routing  0.94  8.23 Net g_bank[1].read_valid_2_TRELLIS_FF_DI_Q[2] (75,65) -> (75,61)
Info:      logic  0.18  8.41 Source g_bank[1].u_decode_id.uncorrectable_LUT4_D_Z_LUT4_Z.F
Info:      setup  0.00  8.52 Source ecc_uncorrectable_TRELLIS_FF_Q_1_DI_LUT4_Z_D_TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 6.87 ns routing
```

Not checked here: seeds 3 and 4, hold time and the engine core.

## Lanes-idle flag registered at each bank

In the engine core of release 2.0, every seed's worst path ran from lane 0's
request queue into bank 4's host grant (engine core run record). Each bank
decided in the cycle of the host grant whether any lane had a request for it,
from the queue registers of all four lanes. Commit 804b33e registers that
flag beside each bank a cycle ahead. Each lane presents its push for a granted
and for a waiting head and the bank of the pushed slot, and the bank forms the
queue that every lane will hold in the next cycle and chooses between the two
with its own copy of the lane's grant. The host grant then depends only on
registers of its bank, and the host is granted in the same cycles as before. A
simulation assertion checks in every cycle that the flag equals the decision
taken from the queues.

The banks were run alone on seeds 1 and 2 side by side (`make -j2 -f
flow/ooc.mk ooc-banks SEEDS="1 2"`), with the static placer and no floorplan,
from a working tree whose bank sources are those of commit 804b33e. Both meet
the 120 MHz unit target. The lane inputs are ports here, so the new
flag's path from the lanes is timed only in the engine core run.

| Figure | 0515388 seed 1 | 0515388 seed 2 | 804b33e seed 1 | 804b33e seed 2 |
|---|---|---|---|---|
| LUT4 (yosys) | 14,915 to 14,994 | | 15,919 | 15,919 |
| TRELLIS_COMB | not kept | not kept | 16,001 | 16,001 |
| TRELLIS_FF | not kept | not kept | 9,597 | 9,597 |
| DP16KD | 96 | 96 | 96 | 96 |
| Fmax | 138.33 MHz | 117.32 MHz | 130.72 MHz | 120.79 MHz |
| Router1 | not kept | not kept | 938 s | 539 s |

```
seed 1  Info: Max frequency for clock 'clk': 130.72 MHz (PASS at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source g_bank[1].report_out_TRELLIS_FF_Q_13.Q
        Info:    routing  2.21  6.72 Net g_bank[1].id_fixed_LUT4_Z_18_D_LUT4_Z_C_LUT4_C_Z[3] (61,66) -> (39,51)
        Info:      setup  0.00  7.65 Source row_data_TRELLIS_FF_Q_299.DI
        Info: 1.65 ns logic, 5.99 ns routing
seed 2  Info: Max frequency for clock 'clk': 120.79 MHz (PASS at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source g_bank[7].grant_b_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
        Info:    routing  2.32  2.71 Net g_bank[5].grant_b_LUT4_Z_3_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B[0] (55,19) -> (82,29)
        Info:    routing  1.56  7.98 Net g_bank[7].lanes_idle_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D[3] (82,32) -> (82,54)
        Info:      setup  0.00  8.28 Source g_bank[7].lanes_idle_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
        Info: 1.65 ns logic, 6.62 ns routing
```

The worst path of seed 1 is a bank's SECDED decoder into the row data register.
On seed 2 it runs from bank 7's port B grant register through the write-back
row and the compare of a context read's host hold, seven LUTs ending in the
host hold register, which the netlist names after the flag's net. The flag
itself is fed only by ports here. The `ecc_uncorrectable` output register of the earlier seed 2 is no
longer among the endpoints over 7.8 ns. Seven endpoints of seed 2 and none of
seed 1 arrive after 7.8 ns. The banks of release 2.0 (the 44 stored context
bits, the registered host hold and read enables) had not been run alone before
this change, so the table compares with commit 0515388, whose cell counts
other than LUT4 were not recorded.

A later step that compared each lane's write-back row with the host's row
before the port B grant selects one (engine core run record) was routed alone
on seed 1 at 115.94 MHz, with four endpoints over 8.33 ns: a report EBR's
output into its register 76 columns away, and three SLA words into the
correction register. It was not kept. Hold time and seeds 3 and 4 were not
checked.

Commit 53119e1 takes the host hold of a context read from each lane's
registered row flag instead of the write-back row, which removes the compare
at the end of seed 2's worst path above, and commit b8dc4bc keeps the last host
write row register per bank. The banks were not run alone on either commit,
only within the engine core (engine core run record).

## Write stages on the clocked reset

Commit d8a238b resets the bank registers from the grants to the ID, SLA and
context EBRs (the grant registers, the valid bits of the write-back, the host
write and the read, the read enables and the correction flags) synchronously
from clocked_rst, the clocked copy of the engine reset, instead of
asynchronously from rst. The banks were run alone on seeds 1 to 3 before the
change, on the sources of commit 2dc5445, and after it (`make -f flow/ooc.mk
ooc-banks SEEDS=...`, and the same synthesis and nextpnr commands on the
2dc5445 sources), at most three runs side by side. The engine core was run
after the change (`make -j3 -f flow/ooc.mk ooc-core SEEDS="1 2 3"`, then seed
4) and is compared with commit b8dc4bc, whose lanes and banks are those of
2dc5445.

Out of context clocked_rst is a port, so its path into the LSR inputs is not
timed here. In the banks netlist the change moves 232 flip-flops from the
asynchronous reset to a synchronous one, 176 of them with clocked_rst on LSR.
The worst path of every banks seed runs from an EBR's output or its register
through the SECDED stage or the report word into a read-side register, and on
2dc5445 seed 2 into the correction register. After the change every banks seed
meets the 120 MHz unit target, which 2dc5445 missed on seed 2. Seed 2 is 6.9 %
faster than before, seeds 1 and 3 are 4.4 and 5.3 % slower on paths that pass
no changed register, and the mean of the three seeds goes from 129.92 to
128.19 MHz. Three seeds cannot tell a placement effect from an effect of the
change.

| Figure | 2dc5445 seed 1 | 2dc5445 seed 2 | 2dc5445 seed 3 | d8a238b seed 1 | d8a238b seed 2 | d8a238b seed 3 |
|---|---|---|---|---|---|---|
| LUT4 (yosys) | 15,858 | 15,858 | 15,858 | 15,881 | 15,881 | 15,881 |
| TRELLIS_COMB | 15,940 | 15,940 | 15,940 | 15,963 | 15,963 | 15,963 |
| TRELLIS_FF | 9,674 | 9,674 | 9,674 | 9,674 | 9,674 | 9,674 |
| DP16KD | 96 | 96 | 96 | 96 | 96 | 96 |
| Fmax (MHz) | 134.61 | 116.41 | 138.75 | 128.73 | 124.39 | 131.46 |
| Router1 (s) | 209 | 1,288 | 164 | 450 | 241 | 609 |

```
2dc5445 seed 1  Info: Max frequency for clock 'clk': 134.61 MHz (PASS at 120.00 MHz)
                Source g_bank[5].context_out_TRELLIS_FF_Q_33.Q -> row_data_TRELLIS_FF_Q_322.DI, 1.65 ns logic, 5.77 ns routing
2dc5445 seed 2  ERROR: Max frequency for clock 'clk': 116.41 MHz (FAIL at 120.00 MHz)
                Source g_bank[5].sla_out_TRELLIS_FF_Q_34.Q -> g_bank[5].cancel_id_3_..._TRELLIS_FF_Q.DI, 1.65 ns logic, 6.93 ns routing
d8a238b seed 1  Info: Max frequency for clock 'clk': 128.73 MHz (PASS at 120.00 MHz)
                Source g_bank[1].g_report[0].report_memory.0.0.DOA11 -> g_bank[1].report_out_TRELLIS_FF_Q_25.DI, 4.46 ns logic, 3.31 ns routing
d8a238b seed 2  Info: Max frequency for clock 'clk': 124.39 MHz (PASS at 120.00 MHz)
                Source g_bank[3].context_out_TRELLIS_FF_Q_32.Q -> ecc_uncorrectable_..._TRELLIS_FF_Q.DI, 1.65 ns logic, 6.38 ns routing
d8a238b seed 3  Info: Max frequency for clock 'clk': 131.46 MHz (PASS at 120.00 MHz)
                Source g_bank[5].context_out_TRELLIS_FF_Q_22.Q -> row_data_TRELLIS_FF_Q_1119.DI, 1.65 ns logic, 5.95 ns routing
```

The engine core meets the unit target on all four seeds after the change,
where b8dc4bc missed it on seed 2. Its worst path on seeds 1 to 3 is the known
request path from lane 0's queue across the die into a bank's port A grant
register, with the 1.65 to 1.84 ns of logic that b8dc4bc had on it, so the
synchronous reset of the grant registers adds no LUT level there. On seed 4 it
ends at the LSR input of a port B grant register, where yosys merged the
synchronous reset with the grant logic.

| Figure | b8dc4bc seed 1 | b8dc4bc seed 2 | b8dc4bc seed 3 | b8dc4bc seed 4 | d8a238b seed 1 | d8a238b seed 2 | d8a238b seed 3 | d8a238b seed 4 |
|---|---|---|---|---|---|---|---|---|
| LUT4 (yosys) | 19,037 | 19,037 | 19,037 | 19,037 | 19,096 | 19,096 | 19,096 | 19,096 |
| TRELLIS_COMB | 23,199 | 23,199 | 23,199 | 23,199 | 23,258 | 23,258 | 23,258 | 23,258 |
| TRELLIS_FF | 19,266 | 19,266 | 19,266 | 19,266 | 19,266 | 19,266 | 19,266 | 19,266 |
| Fmax (MHz) | 120.58 | 118.57 | 126.06 | 121.34 | 122.73 | 120.88 | 123.73 | 130.55 |
| Router1 (s) | 834 | 976 | 856 | 817 | 406 | 434 | 380 | 424 |

```
d8a238b seed 1  Info: Max frequency for clock 'clk': 122.73 MHz (PASS at 120.00 MHz)
                Sink u_banks.granted_a_TRELLIS_FF_Q_10.DI, 1.84 ns logic, 6.31 ns routing
d8a238b seed 2  Info: Max frequency for clock 'clk': 120.88 MHz (PASS at 120.00 MHz)
                Sink u_banks.granted_a_TRELLIS_FF_Q_10.DI, 1.84 ns logic, 6.44 ns routing
d8a238b seed 3  Info: Max frequency for clock 'clk': 123.73 MHz (PASS at 120.00 MHz)
                Sink u_banks.granted_a_TRELLIS_FF_Q_14.DI, 1.65 ns logic, 6.43 ns routing
d8a238b seed 4  Info: Max frequency for clock 'clk': 130.55 MHz (PASS at 120.00 MHz)
                Source g_lane[3].u_lane.refill_..._TRELLIS_FF_DI.Q -> u_banks.granted_b_TRELLIS_FF_Q_21.LSR, 2.12 ns logic, 5.54 ns routing
```

Hold time, the whole design's place and route and the timing of clocked_rst
into its loads were not run. The machine was shared with other place and route
runs, so router1 times compare only roughly.
