# Engine core, out of context

The four lanes and the eight banks (`rtl/engine/engine_core.sv` with `lane.sv`,
`banks.sv`, `bank_arbiter.sv` and `secded.sv`) were synthesized with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 120 --placer static`
(`make -j3 -f flow/ooc.mk ooc-core SEEDS="1 2 3"`), seeds side by side. From
run 3 on, `flow/engine_floorplan.py` places the EBRs and multipliers by region
(run 2). The unit target is 120 MHz, the 90 MHz engine clock with a third of margin for the
full device. Out of context the ports have no cells, so the dispatch, record,
ingest and host ports are not timed; every path between the lanes and the banks
is. The build machine was shared with other jobs throughout, so the run times
below are long and only roughly comparable.

The starting point is the banks run record (`runs/ooc/banks/`): the same core
with same-cycle grants routed at 65.82 MHz on seed 1, limited by a write grant
that crossed the die twice in one cycle.

## Run 1: registered grants

The grants are registered at the banks and the lanes present their head and the
request behind it, the write-back queue carries the row and 30 context bits, the
banks rewrite corrected ID and SLA words themselves, and the host response path
has two more registers (engine pipeline chapter). Seed 1 routed at 98.20 MHz
after 68 minutes of routing. Seeds 2 and 3 were stopped after 90 minutes of
routing with 24,730 and 22,423 overused wires, because run 2 replaced the RTL.

The grant loop is gone from the critical path. The worst path now ran from the
address register of a bank through the compare that let a correction write only
when port A read another row, and the write data multiplexer, to an ID EBR of
the same bank at the other end of the die.

```
Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[5].report_address_1_TRELLIS_FF_Q_1.Q
Info:    routing  1.70  2.10 Net u_banks.g_bank[5].read_row_1[1] (65,47) -> (65,23)
Info:    routing  2.56  8.99 Net u_banks.g_bank[5].cancel_id_3_..._LUT4_D_1_Z[1] (58,24) -> (58,69)
Info:      setup  0.18  10.18 Source u_banks.g_bank[5].id_memory.0.1.DIA16
Info: 2.01 ns logic, 8.17 ns routing
```

## Run 2: correction without a row compare, EBR floorplan

A correction now writes in a cycle in which port A of its bank reads nothing,
which leaves one registered flag in front of the EBR inputs, and the lane keeps
`issue_left != 0` and the full write-back reservation in registers. Four
placements of seed 1 were tried:

- Without a floorplan, the placement estimate was 96.18 MHz and routing was
  stopped after 61 minutes with 24,825 overused wires.
- With every logic cell of a bank in a region around its EBRs and every lane in
  a region between the bank rows, the heap placer stopped with "Unable to find
  legal placement for cell 'u_banks.g_bank[7].grant_b_LUT4_Z_3' of type
  'TRELLIS_COMB'", and the static placer's strict legaliser did not finish in
  25 minutes. A region on a logic cell also binds the cells packed with it, and
  the packer puts bank and lane cells together.
- With only the EBRs and multipliers in regions (`flow/engine_floorplan.py`:
  each bank's 13 EBRs in a quarter of the EBR row at y = 70 or y = 22, each
  lane's scratch EBRs and multipliers in its quarter of the band between), the
  static placer routed at 108.55 MHz in 13 minutes of routing.
- The same floorplan with the heap placer was stopped after 22 minutes of
  routing with 64,894 overused wires.

Without the floorplan the placer spreads the 13 EBRs of one bank over the whole
width of the die, so the address register, the SECDED decoders and the write
data of a bank cross the die. With it, the worst paths are the arbiters. A
lane's grant is the OR of the eight banks' grant registers, and the placer put
that OR beside the lane, because the lane reads it too, so the path ran from one
bank to the lane's corner and back to another bank's arbiter:

```
Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[5].grant_b_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_1.Q
Info:    routing  1.93  3.36 Net u_banks.g_bank[1].grant_b_TRELLIS_FF_DI_1_Q[3] (60,37) -> (43,48)
Info:    routing  2.05  6.97 Net u_banks.g_bank[3].grant_b_..._LUT4_Z_A[0] (43,48) -> (76,45)
Info:      setup  0.00  9.21 Source u_banks.g_bank[3].grant_b_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 1.84 ns logic, 7.38 ns routing
```

Of 25,115 timed endpoints, 102 missed 8.33 ns. From the arrival times in the
detailed report, they are the port A and port B grant registers and
round-robin pointers of the arbiters, the host wait counters, whose count was
reset by the host's grant, one lane's write-back reservation, whose adder
followed the grant, and the host word, whose table select followed the SECDED
decoder.

## Run 3: a grant copy per bank

Each bank now forms its own copy of the grants that the lanes see. A granted
head is the head of its lane in the next cycle, so bank b ORs its own grant with
the other banks' grants masked by the head's bank; the masks make the eight
copies differ, and synthesis no longer merges them into one. The host wait
counter no longer resets on the host's grant, because the banks drop a granted
host request in the next cycle anyway, the host's word is chosen by its table a
cycle after the SECDED register, and the lane forms both outcomes of its
write-back reservation ahead of the push.

All three seeds routed at 100.04 to 101.06 MHz. The arbiter paths were still
the worst: the per-bank masks added logic, and synthesis folded the host hold
compare of another bank into them, so the grant of bank 7 ran through logic
near bank 4 (`g_bank[7].host_valid_1_...`, 9.90 ns on seed 1). The lane's
reservation adder, which the late write grant still entered, was the other
group (9.96 ns on seed 2).

## Run 4: registered host forcing

The forced host grant became a register: once the host has waited, the lanes
get nothing until the host is granted, so the lane grants no longer wait for
the host hold, and the first turn is kept one-hot. Seeds routed at 102.52,
102.38 and 107.94 MHz with 35 to 55 endpoints over 8.33 ns: the lane's
reservation adder, the host grant into the served flag and the wait count, and
the first turn, whose update followed the grant.

## Run 5: turn by time, host on an idle bank

The lane formed the reservation outcomes for both the push and the write grant
ahead of them. The host took port A only when no lane had a request for the
bank at its head or behind it, so its grant no longer followed the lanes' grant
flags, and the first turn moved to the next lane in every cycle instead of
after the winner, so no grant fed back into the arbiter. The run was stopped
during routing (placement estimates 82.46, 86.72 and 95.81 MHz), because the
bank pipeline model found a lane stalled for three cycles: a forced host read
of a report row was held twice in a row, by an ingest clear and the report
after it, and the lanes were held off in both cycles.

## Run 6: the lanes keep the cycle after a held forced read

After a cycle in which a forced host read is held, the lanes may use the next
cycle, and the forcing starts after 13 cycles of waiting instead of 14 so that
the bound of 16 cycles still holds. All three seeds routed at 115.34, 115.45 and
117.34 MHz with three endpoints over 8.33 ns each, all on the host read path.
The eight per-bank registers of the host's read address were identical, so
synthesis merged them into one, whose compare with the write registers of
every bank crossed the die:

```
Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[6].host_row_TRELLIS_FF_Q.Q
Info:    routing  1.56  1.95 Net u_banks.g_bank[0].context_valid_1_..._D[1] (77,48) -> (74,31)
Info:    routing  2.02  6.01 Net u_banks.g_bank[4].host_valid_1_LUT4_A_C[3] (75,32) -> (76,63)
Info:      setup  0.00  8.67 Source u_banks.g_bank[1].u_arbiter_a.lanes_blocked_..._Q_1.DI
Info: 1.84 ns logic, 6.84 ns routing
```

## Run 7: host registers kept apart

Each bank now loads its copy of the host's read address only for a request to
that bank, so the eight copies differ and stay beside their banks. Seeds 1 and 3
meet 120 MHz with no endpoint over 8.33 ns, and seed 2 routed at 115.53 MHz with
three endpoints over it, all in lane 1: the lane's read grant, the OR of the
eight banks' grant registers, left the lane's region on the far side of the die,
and the lane's reservation and issue logic was spread over 60 columns.

```
seed 1: Info: Max frequency for clock 'clk': 122.59 MHz (PASS at 120.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 115.53 MHz (FAIL at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 124.84 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_banks.granted_a_TRELLIS_FF_Q_19.Q
Info:    routing  1.70  4.17 Net g_lane[1].u_lane.read_stall_LUT4_Z_C[1] (87,51) -> (52,51)
Info:    routing  1.54  5.89 Net g_lane[1].u_lane.read_stall_..._LUT4_B_Z[1] (52,51) -> (28,45)
Info:      setup  0.00  8.66 Source g_lane[1].u_lane.dispatch_ready_..._TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 7.00 ns routing
```

`placement_run7_seed3.png` shows seed 3. The two EBR rows of the banks are the
gaps near the top and the bottom of the placed logic, and the lanes fill the
band between them.

## Results

| Run | Placement | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| banks record, same-cycle grants | static | 65.82 | not run | not run |
| 1 | static | 98.20 | stopped | stopped |
| 2 | static | stopped | not run | not run |
| 2 | static, logic and EBR regions | not placed | not placed | not run |
| 2 | static, EBR regions | 108.55 | not run | not run |
| 2 | heap, EBR regions | stopped | not run | not run |
| 3 | static, EBR regions | 101.06 | 100.36 | 100.04 |
| 4 | static, EBR regions | 102.52 | 102.38 | 107.94 |
| 5 | static, EBR regions | stopped | stopped | stopped |
| 6 | static, EBR regions | 115.34 | 115.45 | 117.34 |
| 7 | static, EBR regions | 122.59 | 115.53 | 124.84 |
| 8 | static, EBR regions | 117.56 | not run | 117.87 |
| 9 | static, EBR regions | 120.22 | not run | 120.61 |
| 10 | static, EBR regions | 122.96 | not run | 121.65 |

Achieved frequency in MHz after routing, against 120 MHz. Stopped runs were
ended while router1 still had overused wires, to free cores for the next run.

| Resource | Same-cycle grants (banks record) | Run 7 |
|---|---|---|
| TRELLIS_COMB | 23,731 | 21,336 |
| TRELLIS_FF | 14,604 | 17,321 |
| TRELLIS_RAMW | 136 | 44 |
| DP16KD | 104 | 104 |
| MULT18X18D | 12 | 12 |

The narrow write-back entries take the write crossbar and most of the
distributed RAM of the write-back queues, and the added registers of the
grants, the write pipeline, the corrections and the host path take about
2,700 flip-flops. Each bank keeps only the 30 context bits that are not written
0 together with the check bits of the whole word, so a context word still takes
three EBRs.

Not checked here: hold time, the ports of the core (dispatch, records, ingest
and host), seeds beyond those listed, and the core inside the full device.

## Run 8

Commit b1818a5 writes back every slot that pass 3 or the static sweep reads and
checks only the host's own word on a host read. Seeds 1 and 3 were routed
(`make -j3 -f flow/ooc.mk ooc-core ooc-lane SEEDS="1 3"`) and miss the 120 MHz
unit target by 0.17 and 0.15 ns, at 117.56 and 117.87 MHz, which is 1.31 times
the engine clock. On both seeds the worst path runs from a registered bank
grant through lane 0's read grant and request queue push into its queue
registers, with seven logic levels and 6.7 ns of routing, including one route
of 2.0 to 2.1 ns across 41 columns between the grant decode and the push:

```
Info:   clk-to-q  0.40  0.40 Source u_banks.granted_a_TRELLIS_FF_Q_4.Q
Info:    routing  1.09  1.49 Net u_banks.granted_a[28] (86,53) -> (79,52)
Info:    routing  1.96  4.44 Net g_lane[0].u_lane.read_stall_LUT4_Z_C[1] (79,57) -> (38,57)
Info:    routing  1.01  5.64 Net g_lane[0].u_lane.request_writes_LUT4_D_Z[1] (38,57) -> (33,60)
Info: 1.84 ns logic, 6.67 ns routing
```

The core uses 20,659 LUT4 in nextpnr (17,675 LUT4 and 1,360 CCU2C from yosys),
17,693 flip-flops, 104 DP16KD and 12 MULT18X18D.

## Run 9

Commit 6389a08 forms every outcome of the lane's request queue and write-back
credits from registers, for a granted and for a waiting head, so that the read
grant from the banks only selects between them. The lane is otherwise
unchanged: yosys proves it equivalent to the lane of commit 92c4049
(`equiv_make`, `equiv_simple -seq 5`, 3,550 of 3,550 equivalence cells
proven), and the same proof leaves 18 cells unproven when one outcome is
planted wrong. Seeds 1 and 3 were routed (`make -j4 -f flow/ooc.mk ooc-core
ooc-lane SEEDS="1 3"`) and meet the 120 MHz unit target at 120.22 and
120.61 MHz, in 280 and 334 s of router1. The lane alone routes at 147.08 and
148.43 MHz. The worst path has moved to the other side of the crossbar, from
lane 0's request queue through a bank's grant decision into the registered
grant, with 6.5 to 6.7 ns of routing across 53 to 61 columns:

```
clk -> clk: 8.32 ns (1.66 logic, 6.66 routing), 7 logic levels
  from g_lane[0].u_lane.request_writes_LUT4_D_Z_LUT4_D_1_Z_LUT4_C_Z_TRELLIS_FF_DI (32, 62)
   2.95 g_lane[0].u_lane.request_writes_LUT4_D_Z_LUT4_D_1_Z_LUT4_C_Z_TRELLIS_FF_DI_Q[0] (32, 62) -> (93, 60)
   1.13 u_banks.g_bank[7].grant_a_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_B_Z[2] (93, 60) -> (95, 65)
  to   u_banks.granted_a_TRELLIS_FF_Q_3 (95, 66)
```

The core uses 21,369 TRELLIS_COMB and 17,693 TRELLIS_FF in nextpnr (17,663
LUT4 and 1,360 CCU2C from yosys), 104 DP16KD and 12 MULT18X18D. The margin
over the target is 0.02 to 0.04 ns; seeds 2 and 4 were not run.

## Run 10

Commit 5e8c1af registers each bank's host hold a cycle ahead, lets a forced
host read hold the lanes off only in the cycle of its grant, and reads each
bank EBR only for a word that is used, with a registered read enable per EBR
that yosys maps onto the DP16KD's CEB. Seeds 1 and 3 were routed side by side
(`make -j2 -f flow/ooc.mk ooc-core SEEDS="1 3"`) and meet the 120 MHz unit
target at 122.96 and 121.65 MHz, in 294 and 288 s of router1, against 120.22
and 120.61 MHz in run 9. On seed 1 the worst path runs from lane 2's
write-back queue through bank 4's port B grant decision into bank 6's grant
register, on seed 3 from bank 4's host write row through the compare that
cancels a correction into a register enable. Neither path passes the new
hold or read enables, whose worst arrivals are 7.57 ns (a report read enable,
behind the lane's report bit in the crossbar) and 5.41 ns (the ID and context
read enables) on seed 1:

```
seed 1: Info: Max frequency for clock 'clk': 122.96 MHz (PASS at 120.00 MHz)
  Source g_lane[2].u_lane.refill_LUT4_D_Z_TRELLIS_FF_DI.Q
  Sink   u_banks.g_bank[6].grant_b_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI   8.13 ns, 1.65 ns logic, 6.48 ns routing
seed 3: Info: Max frequency for clock 'clk': 121.65 MHz (PASS at 120.00 MHz)
  Source u_banks.g_bank[4].host_row_3_TRELLIS_FF_Q_4.Q
  Sink   u_banks.g_bank[4].host_valid_2_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE  8.22 ns, 1.48 ns logic, 6.74 ns routing
```

yosys gives 17,786 LUT4, 1,360 CCU2C and 17,757 flip-flops (run 9: 17,663,
1,360 and 17,693), and nextpnr 21,492 TRELLIS_COMB, 104 DP16KD and 12
MULT18X18D. The ingest ports are not timed out of context, so the compare of
an ingest write with a host report read, which now ends in the registered
hold, is timed only on the whole design. Seeds 2 and 4 were not run, and the
machine was shared with other jobs.


## Latency-bound class

The core with the latency-bound class (commit 82f7175) was run on seeds 1 and 2
(`make -f flow/ooc.mk ooc-core SEEDS=...`, one seed at a time), and the core of
be94c93, whose RTL is that of main before the class, on seed 1 as its
baseline. Neither meets the 120 MHz unit target.

| Figure | be94c93 seed 1 | Class seed 1 | Class seed 2 |
|---|---|---|---|
| TRELLIS_COMB | 21,470 | 23,413 | 23,413 |
| TRELLIS_FF | 17,757 | 19,113 | 19,113 |
| TRELLIS_RAMW | 44 | 44 | 44 |
| DP16KD | 104 | 112 | 112 |
| Fmax | 116.65 MHz | 102.70 MHz | 117.00 MHz |

The eight more DP16KD are the context memories, whose 58-bit rows take four
EBRs in a bank where 38 bits took three. The worst path of seed 1, with and
without the class, runs from lane 0's request queue into the read grant of
bank 7 (8.57 ns before the class, 9.74 ns with it, 1.84 ns logic in both), so
the class lengthens its routing. The worst path of seed 2 runs from a bank's
response register into the pass 3 refill register of lane 1 (8.55 ns, 2.87 ns
logic), through the bucket clamp and the credit adder.

## Latency-bound class with 44 stored context bits

Commit 483fe90 stores 44 context data bits and 8 check bits, 52 bits a row, in
the three EBRs per bank of release 1.1, and takes the class's credit adder and
bucket clamp out of the bank response's cycle (lane run record, section
Latency-bound class: refill out of the response cycle). Seeds 1 and 2 were run
side by side (`make -j2 -f flow/ooc.mk ooc-core SEEDS="1 2"`). Neither meets the
120 MHz unit target.

| Figure | be94c93 seed 1 | 82f7175 seed 1 | 82f7175 seed 2 | 483fe90 seed 1 | 483fe90 seed 2 |
|---|---|---|---|---|---|
| TRELLIS_COMB | 21,470 | 23,413 | 23,413 | 23,167 | 23,167 |
| TRELLIS_FF | 17,757 | 19,113 | 19,113 | 19,177 | 19,177 |
| TRELLIS_RAMW | 44 | 44 | 44 | 44 | 44 |
| DP16KD | 104 | 112 | 112 | 104 | 104 |
| Fmax | 116.65 MHz | 102.70 MHz | 117.00 MHz | 113.10 MHz | 106.33 MHz |

```
seed 1  ERROR: Max frequency for clock 'clk': 113.10 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk': 106.33 MHz (FAIL at 120.00 MHz)
        Info:              DP16KD:     104/    208    50%
        Info:         TRELLIS_FF:   19177/  83640    22%
        Info:        TRELLIS_COMB:   23167/  83640    27%
```

The DP16KD count is back at 104, and whole-design synthesis (`make synth`)
gives 169 DP16KD, as release 1.1 did. The class no longer has the worst path.
On both seeds it runs from lane 0's request queue registers across the die into
bank 4's host grant, with 7.55 and 8.11 ns of routing in two long hops:

```
seed 1  clk -> clk: 8.84 ns (1.30 logic, 7.55 routing), 5 logic levels
          from g_lane[0].u_lane.request_writes_LUT4_D_Z_LUT4_D_1_Z_LUT4_C_Z_TRELLIS_FF_DI (31, 55)
           3.08 ..._TRELLIS_FF_DI_Q[0] (31, 55) -> (77, 73)
           3.25 u_banks.g_bank[4].host_grant_a_LUT4_D_1_Z_TRELLIS_FF_DI_Q[3] (77, 73) -> (46, 31)
          to   u_banks.g_bank[4].host_grant_a_LUT4_D_Z_TRELLIS_FF_CE (46, 31)
seed 2  clk -> clk: 9.40 ns (1.30 logic, 8.11 routing), 5 logic levels
          from g_lane[0].u_lane.request_writes_LUT4_B_A_TRELLIS_FF_Q (18, 69)
          to   u_banks.g_bank[4].host_grant_a_LUT4_D_1_Z_TRELLIS_FF_DI (41, 31)
```

The latest arrivals of the class, from the detailed reports of seeds 1 and 2,
are `c_assured` behind the moved credit adder (7.64 and 7.31 ns), the 16-bit
write-back RAM's write data (6.81 and 6.79 ns), the draw (6.18 and 5.97 ns),
the bucket registered for the credit behind the clamp (6.17 and 6.00 ns) and
the remainder (4.76 and 5.28 ns), all under 8.33 ns. The pass 3 refill register
of the earlier run is gone. The arbiter and host grant paths between the lanes
and the banks, which release 1.1 had brought to 122.96 and 121.65 MHz (run 10),
again miss the target, on both seeds, by 0.51 and 1.07 ns. These paths pass no
logic of the class. Two seeds cannot tell whether the larger lanes push the
request logic away from the banks or the placements merely differ. Hold time
and seeds 3 and 4 were not checked.

## Seeds 3 and 4 with the class, commit 804402e

The engine core of commit 804402e, the commit of the release 2.0 run, was run
on seeds 3 and 4 (`make -j2 -f flow/ooc.mk ooc-core SEEDS="3 4"`), beside the
two release runs on one machine. Its lane differs from 483fe90 only in where one
declaration stands, and its banks not at all, so the four seeds of the two
records are one design. Neither seed meets the 120 MHz unit target:

| Figure | 483fe90 seed 1 | 483fe90 seed 2 | 804402e seed 3 | 804402e seed 4 |
|---|---|---|---|---|
| TRELLIS_COMB | 23,167 | 23,167 | 23,167 | 23,167 |
| TRELLIS_FF | 19,177 | 19,177 | 19,177 | 19,177 |
| DP16KD | 104 | 104 | 104 | 104 |
| Fmax | 113.10 MHz | 106.33 MHz | 114.35 MHz | 111.78 MHz |
| Router1 | | | 797 s | 1,064 s |

```
seed 3  ERROR: Max frequency for clock 'clk': 114.35 MHz (FAIL at 120.00 MHz)
        from g_lane[0].u_lane.request_writes_LUT4_D_Z_LUT4_D_1_Z_LUT4_C_Z_TRELLIS_FF_DI (25,65)
        2.81 ..._TRELLIS_FF_DI_Q[0] (25,65) -> (79,74)
        3.46 u_banks.g_bank[4].host_grant_a_LUT4_D_1_Z_TRELLIS_FF_DI_Q[3] (79,74) -> (45,37)
        to   u_banks.g_bank[4].host_grant_a_LUT4_D_1_Z_TRELLIS_FF_DI (45,32)
        1.29 ns logic, 7.45 ns routing, 5 LUTs
seed 4  ERROR: Max frequency for clock 'clk': 111.78 MHz (FAIL at 120.00 MHz)
        from g_lane[0].u_lane.request_writes_LUT4_B_A_TRELLIS_FF_Q (35,56)
        2.87 ... (35,56) -> (79,72)
        to   u_banks.g_bank[4].host_grant_a_LUT4_D_1_Z_TRELLIS_FF_DI (51,30)
```

On all four seeds the worst path is the same: lane 0's request queue into bank
4's host grant, through three LUTs that the placer puts at X79, far from both the lane (X25 to X35) and the bank (X45 to X51),
so that routing takes 7.45 ns of 8.74. The LUTs belong to the grant logic of
banks 7, 2 and 4 that yosys merged. This path passes no logic of the class.
The best of the four seeds, 114.35 MHz, is 1.27 times the 90 MHz engine
clock, not the 1.33 of the unit target. Hold time was not checked.

![engine core, commit 804402e, seed 3](placement_804402e_seed3.png)

## Lanes-idle flag registered at each bank

The host grant of a bank waited for the bank's decision that no lane had a
request for it at the head of its queue or behind it. That decision was formed
in the cycle of the grant from the queue registers of all four lanes, so every
bank's host grant sat at the end of a path from every lane, and yosys shared
its LUTs between banks 7, 2 and 4, which the placer put between the lanes and
the banks. Commit 804b33e registers the flag beside each bank a cycle ahead.
Each lane presents its push for a granted and for a waiting head and the bank
of the pushed slot, and each bank forms from these and the lane's two requests
the queue that the lane will hold in the next cycle, chosen by the bank's own
copy of the lane's grant. The host grant then depends only on registers of its
bank, and the host is granted in exactly the cycles it was before (engine
pipeline chapter, Host access). A simulation assertion checks in every cycle
that the flag equals the decision taken from the queues, and fires in the
engine-core bench on a copy that takes the waiting push for a granted head.
That bench (seed 1, six frames, 14,371 host reads among four sweeping lanes)
prints the same summary at commits 7612cfb and 804b33e, read stalls per lane
(33, 33, 27, 35), host reads held and cycles per computation included.

Seeds 1 and 2 were run side by side for each step (`make -j2 -f flow/ooc.mk
ooc-core SEEDS="1 2"`), with the EBR floorplan and the static placer, from the
working tree before each commit; the second step's sources are those of commit
804b33e. The
first version of the flag routed at 123.02 MHz on seed 1 and at 110.25 MHz on
seed 2. The 27 late endpoints of seed 2 were all clock enables of lane 0's
request queue entries, which held their value in the cycle that loads a
sweep. The entries feed every bank, and the placer put some of them at X79,
so the path from the dispatch register through the sweep load crossed the die
to them:

```
Info:   clk-to-q  0.40  0.40 Source staged_dispatch_TRELLIS_FF_Q_259.Q
Info:    routing  2.33  6.88 Net g_lane[0].u_lane.drain_slot_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C[1] (27,51) -> (40,72)
Info:    routing  2.01  9.07 Net g_lane[0].u_lane.head_TRELLIS_FF_Q_CE (40,72) -> (79,72)
Info:      setup  0.00  9.07 Source g_lane[0].u_lane.head_TRELLIS_FF_Q_6.CE
Info: 1.65 ns logic, 7.41 ns routing
```

A sweep is loaded only while both places of the queue are empty, so commit
804b33e loads the entries in every cycle, and the clock enable is gone. With
that, seed 2 meets the target at 125.16 MHz and seed 1 misses it at
112.75 MHz by a single endpoint, the host hold of bank 5 for a context read.
The hold compares the row of the write-back that port B granted in the cycle
before, taken from the lane's write-back queue across the die, with the host's
row:

```
seed 1  ERROR: Max frequency for clock 'clk': 112.75 MHz (FAIL at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_lane.queue_head_row_TRELLIS_FF_Q_5.Q
        Info:    routing  4.14  4.54 Net write_row[35] (86,59) -> (57,31)
        Info:    routing  1.18  6.45 Net u_banks.g_bank[5].context_row[5] (57,31) -> (56,27)
        Info:      setup  0.00  8.87 Source u_banks.g_bank[5].lanes_idle_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
        Info: 1.48 ns logic, 7.39 ns routing
seed 2  Info: Max frequency for clock 'clk': 125.16 MHz (PASS at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[5].sla_out_TRELLIS_FF_Q_53.Q
        Info:      setup  0.00  7.99 Source u_banks.g_bank[5].correction_sla_data_TRELLIS_FF_Q_56.M
        Info: 1.65 ns logic, 6.34 ns routing
```

The sink of seed 1 is the `host_hold` register, which the netlist names after
the flag's net. The next endpoints of seed 1 are 8.20 ns and earlier. The host
grant's own endpoints now arrive at 6.29 and 6.08 ns at the latest on the two
seeds (a clock enable that the grant drives, against 8.74 ns at commit 804402e), and
the flag registers at 7.42 and 7.34 ns.

A third step compared each lane's write-back row with the host's row before
the port B grant selects one, which takes the row multiplexer out of that
path. It was routed on both seeds and then left out: seed 1 gave 117.76 MHz,
missing by the read grant loop from lane 0's request queue into bank 6
(8.49 ns), and seed 2 gave 113.42 MHz with the same host hold still the worst
endpoint (8.82 ns, 3.55 ns of it the hop of `write_row` from lane 3). The
compare did not shorten the hop across the die, which is what the path is.

| Figure | 804402e, seeds 1 to 4 | First flag, seed 1 | First flag, seed 2 | 804b33e seed 1 | 804b33e seed 2 | Per-lane compare, seed 1 | Per-lane compare, seed 2 |
|---|---|---|---|---|---|---|---|
| LUT4 (yosys) | not kept | 19,102 | 19,102 | 19,120 | 19,120 | 19,384 | 19,384 |
| TRELLIS_COMB | 23,167 | 23,264 | 23,264 | 23,282 | 23,282 | 23,546 | 23,546 |
| TRELLIS_FF | 19,177 | 19,185 | 19,185 | 19,185 | 19,185 | 19,185 | 19,185 |
| DP16KD | 104 | 104 | 104 | 104 | 104 | 104 | 104 |
| Fmax | 106.33 to 114.35 MHz | 123.02 MHz | 110.25 MHz | 112.75 MHz | 125.16 MHz | 117.76 MHz | 113.42 MHz |
| Router1 | 797 and 1,064 s (seeds 3, 4) | 1,256 s | 1,332 s | 1,117 s | 1,214 s | 1,148 s | 1,057 s |

The eight more flip-flops are the flags. Whole-design synthesis of commit
804b33e (`make synth`) gives 36,142 LUT4, 4,028 CCU2C, 41,994 flip-flops, 169
DP16KD and 12 MULT18X18D, which is 115 LUT4 and 8 flip-flops more than release
2.0, and `make crossings-check` passes on it (470 endpoints in 26 clock pairs).
The whole design was not placed and routed. With commit 804b33e the core meets the
120 MHz unit target on one of its two seeds, not on both. The remaining miss is
one of the paths from a lane's queue registers across the die into a bank
register (the host hold, and on the other placements the read grants), whose
length the placement of the lanes against the banks decides. Seeds 3 and 4,
hold time and a placement picture were not made. The machine was shared with
other place and route runs throughout.

## Write-back row compared at the lanes

The remaining miss of commit 804b33e was the host hold of a context read. Each
bank compared the row of the write-back that its port B had granted in the
cycle before with the host's row, and that row came through the grant's
multiplexer from the head register of the lane's write-back queue, which can
lie across the die from the bank. Comparing each lane's row before the
multiplexer did not help, because the hop itself was the path.

Commit 53119e1 moves the compare to the lane and a cycle earlier. Each lane
compares the row that its queue head will hold in the next cycle (the head,
the entry behind it or the queue's output, chosen as the head register is
loaded) with the row that the host presents, and registers the outcome as
`write_row_match`. A bank registers a host read in the cycle after the host
presents it, so the flag belongs to exactly the row of that read, and the bank
forms the hold from the flag of the lane it granted and its own registers. A
banks assertion compares the hold with the old row compare in every cycle. It
fired in the engine-core bench on a copy of the lane that kept the head's flag
on a write grant:

```
%Error: banks.sv:606: Assertion failed in TOP.engine_core.u_banks.g_bank[0]: banks: host hold of bank 0 differs from the compare of the write-back row 565 with 565
```

The engine-core bench (seed 1, six frames) prints the same summary before and
after the change: 14,371 host reads, one held cycle, read stalls per lane of
33, 33, 27 and 35, and 1,576.0 cycles per computation. Seeds 1 to 4 were run
side by side (`make -j4 -f flow/ooc.mk ooc-core SEEDS="1 2 3 4"`). Seeds 1, 3
and 4 met the 120 MHz target and no host hold endpoint was among the worst. The
lane's flag adds four flip-flops, and its D input arrived at 6.84 to 7.59 ns,
through the write grant from the banks as in the head register itself.

```
seed 1  Info: Max frequency for clock 'clk': 120.00 MHz (PASS at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[1].grant_a_..._TRELLIS_FF_DI.Q
        Info:    routing  2.96  3.36 Net u_banks.g_bank[1].grant_a_..._Q[0] (32,64) -> (85,72)
        Info:      setup  0.00  8.33 Source u_banks.granted_a_TRELLIS_FF_Q_12.DI
seed 2  ERROR: Max frequency for clock 'clk': 118.82 MHz (FAIL at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[5].host_row_3_TRELLIS_FF_Q_8.Q
        Info:    routing  3.70  4.09 Net u_banks.g_bank[0].host_row_3[8] (69,47) -> (15,71)
        Info:      setup  0.00  8.42 Source u_banks.g_bank[0].cancel_id_3_..._TRELLIS_FF_CE.CE
        Info: 1.65 ns logic, 6.76 ns routing
seed 4  Info: Max frequency for clock 'clk': 123.96 MHz (PASS at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source g_lane[1].u_lane.request_writes_..._TRELLIS_FF_DI_1.Q
        Info:    routing  1.01  5.09 Net g_lane[1].u_lane.loop_over_..._B0 (31,40) -> (29,41)
        Info:      setup  0.00  8.07 Source g_lane[1].u_lane.rem_TRELLIS_FF_Q_10.DI
        Info: 2.37 ns logic, 5.70 ns routing
```

Seed 4 ends inside lane 1, on its remaining capacity through the carry chain.
Seed 1's worst path is the read grant loop, from bank 1's port A grant
register through LUTs of banks 5, 3 and 4 into bank 4's grant register. Seeds 2
and 3 ended on one register: the host write row of the third write stage was
loaded in every cycle from the same source in all eight banks, so synthesis
kept a single copy, placed at X66 to X69, and its row crossed the die into bank
0's correction cancel compare (8.42 and 8.16 ns). Commit b8dc4bc loads that
register and the table bit beside it only for the bank's own write, as the
host read registers already are, which keeps a copy beside each bank. Every
use of the register is qualified by the bank's own write valid bit, so the
bank's behaviour is the same, and the engine-core bench prints the same
summary again.

The four seeds were run again on commit b8dc4bc (`make -j4 -f flow/ooc.mk
ooc-core SEEDS="1 2 3 4" BUILD=build/engine/ooc2`). Seeds 1, 3 and 4 meet the
target again and seed 2 misses it by 0.10 ns. The write row register no longer
appears among the worst endpoints. Seed 2's worst path and that of seed 4 start
at a request queue register of lane 0 at X34 and cross the die to X83, where
yosys shared the request LUTs of bank 2's lanes-idle flag with bank 0's read
grant (seed 2) and bank 1's flag (seed 4). Seed 1 ends in bank 6's SECDED
correction into the row data register, and seed 3 on a lane's write-back
refill into bank 0's port B grant.

```
seed 2  ERROR: Max frequency for clock 'clk': 118.57 MHz (FAIL at 120.00 MHz)
        Info:   clk-to-q  0.40  0.40 Source u_banks.g_bank[2].lanes_idle_next_..._TRELLIS_FF_DI.Q
        Info:    routing  2.60  3.00 Net g_lane[0].u_lane.request_writes_..._Q[0] (34,69) -> (83,73)
        Info:    routing  0.85  6.41 Net u_banks.g_bank[0].grant_a_LUT4_Z_2_D_LUT4_Z_B_LUT4_Z_B[1] (82,76) -> (83,78)
        Info:      setup  0.00  8.43 Source u_banks.granted_a_TRELLIS_FF_Q_3.DI
        Info: 1.84 ns logic, 6.60 ns routing
```

| Figure | 804b33e seed 1 | 804b33e seed 2 | 53119e1 seed 1 | 53119e1 seed 2 | 53119e1 seed 3 | 53119e1 seed 4 | b8dc4bc seed 1 | b8dc4bc seed 2 | b8dc4bc seed 3 | b8dc4bc seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| LUT4 (yosys) | 19,120 | 19,120 | 19,118 | 19,118 | 19,118 | 19,118 | 19,037 | 19,037 | 19,037 | 19,037 |
| TRELLIS_COMB | 23,282 | 23,282 | 23,280 | 23,280 | 23,280 | 23,280 | 23,199 | 23,199 | 23,199 | 23,199 |
| TRELLIS_FF | 19,185 | 19,185 | 19,189 | 19,189 | 19,189 | 19,189 | 19,266 | 19,266 | 19,266 | 19,266 |
| DP16KD | 104 | 104 | 104 | 104 | 104 | 104 | 104 | 104 | 104 | 104 |
| Fmax (MHz) | 112.75 | 125.16 | 120.00 | 118.82 | 122.59 | 123.96 | 120.58 | 118.57 | 126.06 | 121.34 |
| Router1 (s) | 1,117 | 1,214 | 1,278 | 1,283 | 1,148 | 1,079 | 834 | 976 | 856 | 817 |

The 77 more flip-flops of b8dc4bc are the seven further copies of the 11-bit
row and table register. The core meets the 120 MHz unit target on three of four
seeds, where seed 1 had met it with no margin before the second change. The
report's latest correction cancel endpoint is at 7.08 to 7.47 ns on the four
seeds, and seed 2 has a single endpoint over 8.33 ns. The remaining misses are
request paths from a lane across the die into a bank's grant or flag, which the
placement of the lanes against the banks decides, and they were not changed
here. On commit b8dc4bc the engine benches (engine-core, engine-lane with its
cases, engine-arbiter and engine-secded), `make unit` (102 tests), `make lint`
and `make tb-ci` (82 of 82 entries, no listed miss) pass. The removal patch of
report_row_drain no longer applies to the banks, because its context line is
the old context compare, and `make tb-removals` was not run. Hold time, the
banks alone, whole-design synthesis and the whole design's place and route were
not run on these commits. The machine was shared with
other place and route runs throughout, so router1 times compare only roughly.
