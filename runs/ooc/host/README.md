# Host port and registers, out of context

The host block (`rtl/host/host.sv` with the QSPI slave, the control side of the
crossing, the register block, the posted queue and the statistics) was
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`, seeds 1 to 4
side by side (`make -C tests/unit_rtl/host -j4 ooc`). The clocks are set before
packing by `tests/unit_rtl/host/ooc_clocks.py`: ctrl_clk at 67 MHz and eng_clk
at 120 MHz, a third above the 50 MHz and 90 MHz domain clocks.

Only register-to-register paths inside each domain are timed. Out of context,
the ports have no I/O cells, so the QSPI pin paths, the irq_n output and the
paths from the scheduler, banks, ingest and link units are not timed here.
nextpnr reports the paths between the two clocks without constraining them,
and they are compared with the 11.1 ns bound of the clock plan below.

## First run

All four seeds met ctrl_clk and missed eng_clk, at 103.5 to 110.2 MHz. The
critical path started at the output of the posted-queue EBR (4.10 ns
clock-to-output without the output register), ran through the 32-bit range
compare of the N_SLOTS clamp and ended at the per-port configuration flops.

```
Info:   clk-to-q  4.10  4.10 Source u_registers.u_posted.memory.0.0.DOA10
Info:      setup  0.00  9.08 Source u_registers.u_posted.port_config_TRELLIS_FF_Q.M
Info: 5.70 ns logic, 3.37 ns routing
ERROR: Max frequency for clock  'eng_clk': 110.18 MHz (FAIL at 120.00 MHz)
```

## Fixes

The applier already spent one cycle between reading the queue and applying the
entry. That cycle now registers the EBR output (`head_entry`), and the clamps
work from the register. The next critical path, 128.9 MHz on seed 3, ran from
the statistics sweep through the host-read select (`stall`) and the 80-to-1
select of the counter written flags. The flag is now selected from the sweep
index and the host read index separately, and `stall` picks between the two
registered results.

## Results

| Seed | First run (MHz) | Entry registered (MHz) | Final (MHz) | ctrl_clk final (MHz) |
|---|---|---|---|---|
| 1 | 103.52 | 136.74 | 145.24 | 210.53 |
| 2 | 110.18 | 138.26 | 159.87 | 196.19 |
| 3 | 104.17 | 128.87 | 153.99 | 189.18 |
| 4 | 107.86 | 141.26 | 164.55 | 205.89 |

| Crossing, longest routed path | Worst of four seeds (ns) | Bound (ns) |
|---|---|---|
| ctrl_clk to eng_clk (request address and data into the engine side) | 3.56 | 11.1 |
| eng_clk to ctrl_clk (acknowledge data into the read register) | 1.42 | 11.1 |

| Resource | Used |
|---|---|
| LUT4 (yosys) | 2,962 plus 249 CCU2C |
| TRELLIS_COMB (nextpnr) | 3,742 |
| TRELLIS_FF | 2,838 |
| TRELLIS_RAMW (batch descriptors) | 12 |
| DP16KD (posted queue 3, counters 2) | 5 |

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| qspi_slave | 114 | 8 | 149 | 0 |
| host_ctrl without the slave | 47 | 0 | 142 | 0 |
| host_registers without the units below | 1,646 | 13 | 655 | 0 |
| host_posted | 274 | 79 | 862 | 3 |
| host_statistics | 911 | 152 | 1,030 | 2 |

The architecture estimates 3,000 LUTs and 12 EBRs for this unit. The EBRs are
well inside, and the logic is about 25% over when CCU2C cells are counted as
two LUTs. About 900 LUT4 of the register block are the 12-to-1 select of the
per-port fields (configuration, LEAD_TIME, generation, mode and frame), and
about 570 of the statistics block are the pending counts and their select into
the sweep. Both figures come from synthesis runs with the select removed. Before the posted-queue writes were decoded per port and the
statistics were moved to free-running event counts, synthesis gave 5,102 LUT4
and 558 CCU2C.

![placement of seed 1](placement.png)

## Word sums added in the statistics

The statistics latched each port's granted and idle words, so a second map of
a port within one sweep overwrote the first. Seed 1 was run again for the fix.
Summing into registers that the sweep cleared put the sweep's host-read stall
on the clock enables of the 24 sums, and that path set eng_clk:

```
Info:   clk-to-q  0.40  0.40 Source u_registers.u_statistics.sweep_index_3_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.57 Source u_registers.u_statistics.g_port[8].idle_TRELLIS_FF_Q_8.CE
Info: Max frequency for clock  'eng_clk': 137.99 MHz (PASS at 120.00 MHz)
```

The sums now run free, and the counter RAM keeps their last value beside the
count, as it does for the event counts. The sweep's subtraction and addition
are then the longest eng_clk path.

| Seed 1 | eng_clk (MHz) | ctrl_clk (MHz) | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| before the fix, results above | 145.24 | 210.53 | 2,962 | 249 | 2,838 | 5 |
| sums cleared by the sweep | 137.99 | 194.14 | 3,621 | 539 | 2,996 | 5 |
| sums running free | 164.39 | 231.70 | 3,028 | 547 | 3,028 | 5 |

Seeds 2 to 4 were not run again.

## Not checked

Hold time is not reported by these runs. The QSPI output flops are not placed
in the I/O cells here, and the 8 ns output path of the QSPI timing budget is
checked only when the top level is placed with its pins.

## Miss counts

At commit ac88e23 the statistics add a miss count of up to three a cycle, and
the miss counters are 7 bits wide instead of 2. The `ooc` target no longer
packs since the QSPI inputs were placed in their pins' input registers, which
do not exist out of context, so `host_statistics` alone was synthesized and
placed with `nextpnr-ecp5 --out-of-context --freq 120`, seed 1, on that commit
and on its parent (0b2ce15).

| | Parent | Miss counts |
|---|---|---|
| eng_clk (MHz) | 165.70 | 160.03 |
| LUT4 plus CCU2C (yosys) | 975 plus 448 | 984 plus 496 |
| TRELLIS_FF | 1,220 | 1,280 |

The worst path of both runs is the sweep's read-add-write stage, not a miss
counter. Seeds 2 to 4 were not run.
