# brora-dba

The brora-dba image is the DBA processor of a 12-port PON OLT line card. One
LFE5U-85F (grade 8, CABGA554) receives status reports from three PON MAC
devices over source-synchronous LVDS links, computes a grant map for each of
the twelve ports every 125 µs frame, and returns each map to its MAC before the
port's deadline. The line-card processor provisions the SLA tables and reads
statistics through a QSPI register port.

The reference manual is in `doc/`:

| Chapter | Contents |
|---|---|
| `doc/interface.rst` | ports, link words, QSPI commands and the register map |
| `doc/allocation.rst` | table words and the allocation rules, bit-exact |
| `doc/engine.rst` | banks, bank pipeline, lanes, scheduler and streaming |
| `doc/clocking.rst` | clock domains, PLL settings, resets and clock-domain crossings |
| `doc/pinout.rst` | pin and bank plan |
| `doc/budgets.rst` | deadline, link, FIFO, QSPI and resource budgets |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/design_review.rst` | review table of faults found in the plan |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design (`rtl/files.f` lists the synthesis sources) |
| `rtl/sim/` | behavioral models of the ECP5 primitives, simulation only |
| `constraints/` | the board pinout (LPF), recorded once |
| `model/` | bit-exact C++ reference model |
| `tests/unit/` | unit tests of the reference model |
| `tests/tb/` | top-level Verilator testbench against the model |
| `tests/cases/` | test inputs written for this project |
| `tests/mutants/` | planted-fault table |
| `formal/` | Murphi models |
| `flow/` | synthesis, place and route and check scripts |
| `runs/` | records of the runs that decided something |
| `tools/` | checks and report scripts |

## Building and testing

The test command is:

```
make test
```

It checks the documents, the pinout against the Trellis database and the pin
tables, and the budget figures; builds the reference model and runs its unit
tests; lints the whole design with Verilator; synthesizes it with yosys for
the LFE5U-85F; builds and runs the top-level testbench against the reference
model; simulates the synthesized netlist four-state with Icarus Verilog; and
runs the planted faults, each of which must be caught. The
testbench run passes only if exactly the tests listed in `tests/tb/misses.txt`
fail. `.ci/run` installs the Debian packages it needs and runs the same
command. yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with the machine
image and are checked for, not installed.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make model` | the Murphi models of the link protocol and the bank pipeline, with their planted faults |
| `make skeleton` | the pin-and-clock skeleton through place, route and pack |
| `make pnr SEED=n`, `make pnr-check`, `make pack` | the whole design through nextpnr (static placer, no allow-fail option), the report check and the bitstream |
| `make tb-full` | the full-length testbench runs (125 µs frames, 6,144 Alloc-IDs) |
| `make -f flow/ooc.mk ...` | out-of-context timing of single units |

The build folder `build/` may be a link to a cache folder. Flow stages rerun
only when the content of their inputs changes (`tools/stage.py`).

## Status

Figures come from commit 572cb3c unless a run record under `runs/` names
another.

Met:

- The specification fixes every interface and data format: ports, pins, link
  words and CRCs, lane striping, training, lock and loss, the QSPI command set
  and register map, the table words and the allocation rules, the bank
  pipeline and the scheduler rules.
- The board pinout is recorded in `constraints/brora_dba.lpf` and checked
  against the Trellis package database and the pin tables.
- The pin-and-clock skeleton routes and packs with every fabric clock met on
  four seeds (`runs/skeleton/`).
- The reference model passes 80 unit tests worked by hand from the rules,
  including the review cases for overhead, idle surplus, rates over many frames,
  polling and a silent Alloc-ID.
- `make model` passes: the link model at two sizes (35.5 and 67.6 million
  states) and both bank pipeline models, each under five minutes, and every
  planted model fault is caught (`doc/models.rst`, `doc/models_bank.rst`).
- The whole design is written at full size, lints clean and synthesizes to
  34,573 LUT4, 3,133 CCU2C, 340 distributed RAM cells, 34,932 flip-flops,
  177 DP16KD, 12 MULT18X18D, 3 PLL, 4 CLKDIVF and 6 ECLKSYNCB.
- Out of context, the lane (138 to 150 MHz), scheduler (129 MHz), builder with
  streamers (127 MHz), host (145 MHz engine side), link receiver (218 MHz),
  transmitter (249 MHz) and ingest (171 MHz) meet their clocks with a third of
  margin on four seeds (`runs/ooc/`).
- The synthesized netlist runs four-state under Icarus Verilog, once with every
  flip-flop starting unknown: every output pin is known 0.14 µs after power-up,
  the QSPI registers read and write, and every link sends training and status
  words with good CRC-8 and sequence numbers (`make netlist-smoke`, in CI).
- The top-level testbench passes against the design: all 23 CI tests, with
  three drifting MAC models and the QSPI host model, match the reference
  model on every grant record (short frames and small n_p). Its figures come
  from the CI run of the commit that made it pass.

Open:

- The banks with arbiters miss 120 MHz out of context, 87 MHz best
  (`runs/ooc/banks/`), and the whole design does not meet its clocks: after
  placement nextpnr estimates 44 to 54 MHz for the engine clock on four seeds,
  and routing had not converged after 70 minutes (`runs/full/`, known issues
  2 and 3).
- The engine issue rate, the map slack and the full-length runs are not
  measured on the design.

## Known issues

1. The transmitter drops the words queued in its FIFO while it trains. No
   testbench test fails without that drop: a copy of the design without it
   passes every CI test.
2. The whole design misses timing. The placement estimates of seeds 1 to 4 give
   the engine clock 43.9 to 54.4 MHz against 90 MHz, and the receive and
   transmit fabric clocks 77 to 179 MHz against 150 MHz. Router1 had not
   converged after 70 minutes on seed 1, so no routed figure exists and CI
   does not pack the design (`runs/full/`). The bank read path through the SECDED decode and
   the crossbar, and the arbiter grant paths across the die, are the known
   long paths (`runs/ooc/banks/`).
3. The banks with arbiters reach 87.35 MHz out of context at the specified read
   latency of four cycles, against 120 MHz.
4. The engine issue rate and the slack of every map are not measured, because
   the full-length runs need a table preload hook and issue-rate probes in the
   design that are not written yet. The scheduler's full-size bench meets the
   deadline budget at r = 0.68 and 0.70 on four seeds, aligned and staggered,
   with 22 cycles of slack at the pass mark in its worst case
   (`make -f tests/unit_rtl/sched/sched.mk sched-deadline`). Three more cycles
   of latency on that path would raise the pass mark to 0.69.
5. nextpnr-ecp5 reports setup only, so hold is not checked anywhere.
6. Line coverage of the testbench is not measured. The gate-level run
   (`make netlist-smoke`, in CI) covers the QSPI registers, reset, output
   pins and the training and status words of the three links only, not maps,
   table access, receiver lock or resets in traffic. Its I/O, PLL, flip-flop,
   EBR and multiplier models are the project's own Verilog-2005 versions,
   because Icarus Verilog 13 cannot read `rtl/sim` and yosys's DP16KD and
   MULT18X18D simulation cells are empty.
7. Of the six planted faults drawn in the RTL (`make mutants-rtl`, outside CI
   because each needs its own testbench build), four are caught, one is
   equivalent (it widens an unused declaration) and one survives: moving the
   deadline miss event of a port to another counter is not seen, because no
   test provokes a deadline miss and checks which counter moved
   (`tests/mutants/table.tsv`).
8. The scheduler does not show which clears it has requested and not yet
   issued, so the scheduler top level follows each request itself, from the
   change of a port's open window to the end of its clear, and mirrors the
   scheduler's rule for merging a request with a clear of the same half. That
   copy must change with every change of the scheduler's clear rules.
9. The scheduler (6,429 logic cells), the builder with streamers (5,486) and
   the host (3,742) exceed their estimates of 3,500, 4,500 and 3,000 LUTs; the
   lane (2,114) is far below its estimate of 5,500.
10. The bank pipeline models run at two lanes, two banks and two slots, where
    neither port B contention nor write-back queue overflow can occur, so the
    queue reservation rule and the forced host write are never exercised. Engine
    reset, uncorrectable ECC and the dispatch key are outside both models. Two
    bank models overlap (`doc/models.rst`, `doc/models_bank.rst`).
11. A read and a write of one DP16KD address in one cycle are taken to give
    undefined read data; the memory usage guide was not read to confirm it.
12. The MAC receive allowance (1.0 µs), the FIFO and serializer latency
    (0.2 µs), the QSPI pad and board delays and the DELAYF tap size are
    assumed figures (`doc/budgets.rst`).
13. The left transmit SCLK comes from PLL_UL CLKOS and its hand-off to the edge
    clock inside the I/O logic is not timed by nextpnr.
14. ecppll cannot reach the PLL_UR settings with a 450 MHz VCO that give
    exactly 90 and 50 MHz; those settings are derived by hand
    (`doc/clocking.rst`).
15. Ingest holds all words of a link after a marker until the port's clear is
    done, which also delays the markers of the link's other ports.
16. The host latches per-port word amounts instead of adding them, so a second
    amount within one statistics sweep (about 90 cycles) would overwrite the
    first.
17. The development testbenches of the lane, banks, scheduler, link units and
    host (`tests/unit_rtl/`) are not run in CI.
18. The skeleton's PHY wrappers use the reverse bit order within a lane; the
    real top level uses the link units' wrappers, which follow the
    specification.
19. The counterexamples of the Murphi models are kept in
    `tests/cases/model_*.txt` as directed scenarios with their expected
    outcome; the top-level testbench does not replay them yet.
20. The deadline budget covers windows closed by their markers. A window that
    its flywheel closes, after a lost marker, closes a guard time (2 µs) after
    the predicted boundary, so its map can miss the deadline by up to 2 µs. The
    time a marker takes from the MAC pins to the scheduler is not counted in
    the budget.
