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
| `doc/floorplan.rst` | fixed sites, global networks and the regions tried |
| `doc/models.rst`, `doc/models_bank.rst` | the Murphi models and what they found |
| `doc/design_review.rst` | review tables of the faults found in the plan, the bank pipeline and the models |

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
the LFE5U-85F; checks every clock-domain crossing of the netlist against
`flow/crossings.tsv`; packs the netlist for the device with the committed LPF
(`make pack-check`); shows the routed-report check passing on a small design
and failing on the same design with a planted hold violation
(`make pnr-report-check`); simulates the synthesized netlist four-state with
Icarus Verilog; builds and runs the top-level testbench against the reference
model; and runs the planted faults, each of which must be caught. The
testbench run passes only if exactly the tests listed in `tests/tb/misses.txt`
fail. `.ci/run` installs the Debian packages it needs and runs the same
command. yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with
the machine image and are checked for, not installed. From a clean clone with
an empty HOME, `.ci/run` took 7 min 20 s of wall time at commit de2d0ba on
15 cores.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make release` | from an empty build folder: `make test`, the four seeds with their report and crossing checks, the full-length and worst-pattern groups, coverage, the netlist smoke test and ecppack of the committed seed, summed up in `build/release/summary.md` |
| `make model` | the Murphi models of the link protocol and the bank pipeline, with their planted faults |
| `make skeleton` | the pin-and-clock skeleton through place, route and pack |
| `make pnr SEED=n`, `make pnr-check`, `make pack`, `make -j4 pnr-seeds` | the whole design through nextpnr (static placer, router1, no allow-fail option, seed 1 committed), the report check with hold and crossings, and the bitstream |
| `make pack-routed SEED=n` | ecppack on the route that the last run of seed n wrote, without routing again |
| `make tb-full`, `make tb-worst` | the full-length testbench runs (125 µs frames, 6,144 Alloc-IDs), and the worst bank-conflict pattern with host reads at their bound |
| `make tb-stagger-sweep` | one full-length entry swept over the stagger of link 2 |
| `make tb-coverage` | the CI testbench group with line coverage, merged and checked against 90 % |
| `make tb-netlist` | the testbench's smoke test on the synthesized netlist |
| `make unit-rtl` | every unit development bench under `tests/unit_rtl/`, each judged by its exit status and verdict |
| `make mutants-rtl` | the planted RTL faults, each against the whole CI testbench group |
| `make tb-removals` | each test of `tests/tb/removals.txt` against a copy of the design without the behaviour it checks |
| `make netlist-bad-id` | the gate-level run with a wrong expected ID, which must fail |
| `make -f tests/unit_rtl/sched/sched.mk sched-deadline` | the scheduler's full-size deadline bench against the budget |
| `make -f flow/ooc.mk ...` | out-of-context timing of single units |

The build folder `build/` may be a link to a cache folder. Flow stages rerun
only when the content of their inputs changes (`tools/stage.py`).

## Status

The whole design meets every clock, hold included, on the committed seed 1
and on seeds 2 and 4 of run 13 (`runs/full/`, commit 8eeb2fb, whose RTL is that of
main since commit de2d0ba). Release 1.0 is the release run of commit 0339f68
(RTL of commit 5e253a2), made by `make release` from a clean clone with an
empty build folder before that closure and recorded in `runs/release-1.0/`;
its engine clock is not met (known issue 5). No release run of the closing
RTL has been made. Each figure below names the commit or run it comes from.

Met:

- The specification fixes every interface and data format: ports, pins, link
  words and CRCs, lane striping, training, lock and loss, the QSPI command set
  and register map, the table words and the allocation rules, the bank
  pipeline and the scheduler rules.
- The board pinout is recorded in `constraints/brora_dba.lpf` and checked
  against the Trellis package database and the pin tables. CI packs the whole
  design with the committed LPF: 39 pins on their sites with their I/O
  standards, the six QSPI inputs in their pins' input registers, and no
  resource over the device (`make pack-check`).
- The pin-and-clock skeleton routes and packs with every fabric clock met on
  four seeds (`runs/skeleton/`).
- The reference model passes 80 unit tests worked by hand from the rules.
- The whole design is written at full size, lints clean and synthesizes to
  33,030 LUT4, 3,424 CCU2C, 248 distributed RAM cells, 38,523 flip-flops,
  169 DP16KD, 12 MULT18X18D, 3 PLL, 4 CLKDIVF and 6 ECLKSYNCB (release run).
- `make test` passes in the release run. The top-level testbench passes 60 of
  the 63 CI entries against the reference model on every grant record, with
  three drifting MAC models and the QSPI host model, including nine planted
  faults of the testbench's own checks; the other three are the listed misses
  of known issues 1 to 3. Line coverage of the RTL over the CI group is 96.5 %
  (release run). Nine of the Murphi models' counterexamples are replayed from
  the pins. Each of the 17 tests of `tests/tb/removals.txt` fails against a
  copy of the design without the behaviour it checks (`make tb-removals`, run
  when each test was added; control_reset again at commit 65b2e93).
- The ten full-length runs (125 µs frames, all 6,144 Alloc-IDs reporting, 24
  measured frames, aligned, staggered and the worst bank-conflict pattern with
  host table reads at the QSPI bound) match the model on every grant. The
  issue rate is 0.9955 to 0.9959 against the pass mark of 0.72, and the least
  map slack is 14.71 µs (release run). The worst-pattern group passes with
  its planted refused host read caught (`make tb-worst`, release run).
- The deadline budget counts from the boundary at the MAC pins, with the
  marker path (0.27 µs), the ingest holds after each marker and the flywheel
  guard, which sets the pass mark of the issue rate at 0.72. The scheduler's
  full-size bench meets it at r = 0.72 and 0.75 on four seeds, aligned and
  staggered, with at most 11 cycles from a lane's end to its next dispatch
  (`make -f tests/unit_rtl/sched/sched.mk sched-deadline`, commit 275aaed; the
  scheduler changes after it are proven equivalent).
- A receiver locks 80.2 µs after the start of a sweep that sees training
  throughout, and within 159.3 µs after training resumes during a sweep
  (`doc/interface.rst`, section Lock and loss); the testbench measures 77.6 and
  80.7 µs.
- The synthesized netlist runs four-state under Icarus Verilog, once with every
  flip-flop starting unknown: every output pin is known 0.14 µs after power-up
  (`make netlist-smoke`, in CI). The testbench's smoke test passes on the
  synthesized netlist in Verilator, every record matching the reference
  model, in 21.4 min (`make tb-netlist`, release run), and a netlist with one
  flip-flop's D tied to 0 fails it (`make tb-netlist-bad`, run when the
  target was added).
- CI plants nine faults: one in the LPF, two in the reference model and five in
  the RTL, drawn by `tools/mutants.py`, each caught by the tests its row names;
  a sixth RTL row widens an unused declaration and is recorded as equivalent.
- Every clock-domain crossing of the netlist is listed in `flow/crossings.tsv`
  with its synchronizer, 365 endpoints in 26 clock pairs (`make
  crossings-check`, in CI). In run 13 every crossing is within its bound on
  every routed seed, and no routed run of the design has had a hold violation
  (runs 4 and 6 to 13).
- In run 13 (commit 8eeb2fb) seeds 1, 2 and 4 meet every clock with no hold
  violation: the engine clock at 103.1, 93.5 and 99.4 MHz, the link clocks at
  155.0 MHz and above, the control clock at 189.7 MHz and above. Seed 3
  meets the engine clock (91.0 MHz) and misses rx_sclk[2]; all four seeds are
  reported (`runs/full/`, run 13).
  ecppack packs seed 1's route (`make pack-routed SEED=1`); the bitstream is
  not kept.
- Out of context, the engine core (120.22 and 120.61 MHz on seeds 1 and 3,
  run 9 of `runs/ooc/core/` at commit 6389a08), the lane (147.08 and
  148.43 MHz, same run),
  scheduler (136.2 and 141.9 MHz at commit 275aaed), builder with streamers (127 MHz), host (145 MHz
  engine side, 164 MHz after the statistics fix), link receiver (241 to
  261 MHz), transmitter (294 to 313 MHz) and ingest (171 MHz) meet their
  clocks with a third of margin (`runs/ooc/`).
- `make release` ran once from a clean clone of commit 0339f68: every stage
  but the place and route passed, ecppack included (`runs/release-1.0/`).

Open:

- Seed 3 of run 13 misses rx_sclk[2] on the placement of link 2's receiver
  reset synchronizer (known issue 4).
- Router1 takes 46 to 150 minutes on the seeds of run 13, so routing is
  not well under an hour. CI packs the design but does not place or route it.
- No release run has been made of the closing RTL (known issue 5).

## Known issues

1. The QSPI slave takes up a transfer again when a reset ends while CS is
   low, and decodes the rest of it as a new command, so the data of an
   abandoned burst write can write a register. The clocking chapter requires
   such a transfer to be abandoned. `control_reset_abandon` fails on it and is
   listed in `tests/tb/misses.txt`.
2. `window_drop_own_overrun` fails and is listed as a miss. A computation of
   port 0 that outlasts two 7 µs frames holds ingest of its link for about
   11 µs; the flywheels wait up to 16 µs for such a hold, so the waiting window
   is computed instead of dropped, and the held markers of the link's other
   ports give their flywheels wrong periods. Only frames shorter than twice a
   computation reach this, which the 125 µs frame cannot.
3. `ecc_uncorrectable_data` fails and is listed as a miss. A host read of a
   word with two bad check bits returns the stored data with a third bit
   flipped, because the SECDED decoder applies the correction that its
   syndrome names even when the overall parity marks the error
   uncorrectable. TABLE_STATUS, ECC_UNCORRECT and the alarm are right.
4. Timing closure holds on three of four seeds of run 13 (commit 8eeb2fb),
   and its margins depend on placement. Seeds 1, 2 and 4 meet every clock. Seed 3
   meets the engine clock by 0.13 ns and misses rx_sclk[2] (124.1 MHz)
   because the placer put link 2's receiver reset synchronizer 73 columns
   from the receiver that its reset fans out to; run 10 seed 2 missed
   rx_sclk[1] by under 5 ps on the same kind of path, and run 12 seed 2
   missed tx_left_clk on link 0's transmit shift register placed 50 columns
   from its pins. The reset synchronizers and the link logic are not bound to
   their banks; run 14 missed transmit clocks on seeds 3 and 4 on the
   transmit reset synchronizers' placement. The engine clock's worst paths
   on seeds 1, 3 and 4 are the scheduler's dispatch loop, whose LUTs that mix shift into the next
   choice the placer puts 20 to 40 columns from the live check, and a bank's
   SLA word into the registered row data (9.70 to 10.98 ns against 11.11 ns).
   Runs 10 to 13 each took the engine paths of the run before; run 14
   (commit 4e2ac59) tried the next two and is recorded in `runs/full/`, but
   its RTL is not on main. Before commit 6389a08 the engine core routed out of
   context at 117.56 and 117.87 MHz against its 120 MHz unit target; it now
   meets it by 0.02 to 0.04 ns (`runs/ooc/core/`).
5. Release 1.0 (commit 0339f68) was made before timing closure, with the
   engine clock missing on its three routed seeds, and its ecppack stage packs
   the route of the committed seed, so that bitstream is not for use on the
   board and none is kept. The closing RTL has had no release run, so its
   full-length, coverage and netlist stages have not run on it; `make test`
   and the CI testbench group have.
6. Before commit 65b2e93 the QSPI inputs exceeded their 3.0 ns crossing bound
   on some seeds (3.01 ns in run 6 seed 4, 4.83 ns in run 7 seed 3). Their
   first flops are now the input registers of their pins, which `make
   pack-check` requires. nextpnr does not time the path from a pad into its
   input register, so the bound rests on the I/O cell, not on a routed figure.
7. nextpnr-ecp5 0.11.1 checks hold only between registers of one clock and
   edge, and lists hold paths only when one fails. Paths from pins, between
   clocks and inside the I/O logic are not timed for hold; each has its budget
   in the clocking chapter, section Hold and untimed paths.
8. nextpnr-ecp5 routes only eight globals that drive logic inputs, and the
   clocks take seven of them, so only the engine reset uses a global network.
   nextpnr gives the global network no delay, so the network's insertion
   delay is missing from the reported slack of the engine reset's release.
9. The left transmit SCLK comes from PLL_UL CLKOS at 157.5°, set from a
   budget with assumed insertion delays; its hand-off to the edge clock inside
   the I/O logic is not timed by nextpnr. The MAC receive allowance (1.0 µs),
   the FIFO and serializer latency (0.2 µs), the QSPI pad and board delays and
   the DELAYF tap size are assumed figures (`doc/budgets.rst`).
10. ecppll cannot reach the PLL_UR settings with a 450 MHz VCO that give
    exactly 90 and 50 MHz; those settings are derived by hand
    (`doc/clocking.rst`).
11. The staggered case of the deadline budget leaves 0.02 µs at the pass mark
    of 0.72. The lane turnover (11 cycles) is the longest that the scheduler
    bench has shown, not a derived bound. A map that misses the MAC's deadline
    by less than the marker path (0.27 µs) is not counted as a miss.
12. The worst bank-conflict pattern loses 56.8 lane cycles a frame against the
    conflict bound's 320 and forces no host read at its stagger, so the bound's
    lowest issue rate of 0.974 is shown only as a floor. With report rows held
    by ingest the bound leaves −2.74 µs in the staggered case; no run
    constructs that case, because the MAC model never repeats a report. The
    sweep resolves 0.0625 µs and misses the low-slack stagger at 106.9 µs that
    the listed runs catch.
13. The registers added for timing closure (lane readiness, posted batch hold,
    dispatch registers, the copies of the port configuration beside the
    scheduler and of N_SLOTS beside each ingest queue, ingest's judged
    report, the scheduler's copy of a round's candidates and of the visit
    stage, its registered clear_wait and its registered N_SLOTS compare) are
    checked by simulation assertions and the testbench, not by the
    Murphi models, which leave the dispatch path out and were not rerun for
    ingest's extra cycle. yosys proves the visit copy, clear_wait, the
    N_SLOTS compare and the lane's request queue outcomes equivalent to the
    RTL before each (`tools/equiv_rtl.sh`, commits 6389a08, 7b612d6 and
    8eeb2fb); the candidates' copy changes the dispatch timing and is checked
    by the scheduler benches only.
    The bank pipeline models run at two lanes, two banks and two slots, and
    six of their counterexamples are not replayed from the pins
    (`tests/tb/README.md`). The models follow the bank pipeline fixes and
    pass `make model` on three verifier threads, every run under 300 s, with at
    most one host read per run; host report reads meet clears only and config
    reads come only during batches (`doc/models_bank.rst`, section Left out).
    Four runs take 227 to 274 s of the 300 s limit.
14. Design review rows 20, 25, 26, 29 and 30 have no test or no fix: the
    790-cycle bound of a report-row read, an engine reset that cuts a
    computation, write-back, correction or batch, a host read of a word whose
    batch is still posted, the report-row hold case, and the latency-bound
    class.
15. What a DP16KD returns when one port reads the address that the other
    writes in the same cycle is not settled, because the vendor's memory usage
    guide could not be consulted. No such read data is used, but reads whose
    data is dropped still meet writes, so the design assumes that such a read
    leaves the written word intact.
16. The netlist run covers the smoke test only. Its build is two-state and
    starts every flip-flop at its configured value, and the probe, preload and
    PLL_UR tests cannot run on it.
17. The development benches under `tests/unit_rtl/` run with `make unit-rtl`
    (18 benches, about 2.5 minutes on three cores from a clean build) but not
    in CI; the full-size scheduler runs are not part of it. The scheduler
    bench failed from commit 17e1390 until its lanes were made to stay ready
    until dispatched (`runs/release-1.0/`). Two word amounts of one port
    within one statistics sweep are shown only by the host bench.
18. The scheduler (6,441 logic cells, commit 275aaed), the builder with streamers (5,486) and
    the host (3,742) exceed their estimates of 3,500, 4,500 and 3,000 LUTs.
19. Region constraints lowered the engine clock on the whole design and are
    not used (`doc/floorplan.rst`). The placer puts some link blocks far from
    their pins: link 0's TX FIFO block RAM at the right edge in run 6 seed 4,
    and link 1's transmitter reset synchronizer at column 71 in run 7 seed 3.
20. The interface chapter gives no bound on the skew between the lanes of a
    link, defines no length field toward the processor, and does not say
    whether the commit of a batch broken by a full queue advances the
    generation (the design does not).
21. `rx_fifo_overflow` overflows the RX FIFO only because a 512-slot
    computation outlasts the 512-word FIFO; a lane more than 1.6 µs faster per
    port would make the test fail on its own check.
22. A window dropped without a computation counts in DEADLINE_MISSES; a map
    still being sent is abandoned when its port is dispatched twice more
    meanwhile; and a posted batch behind another port's batch does not hold its
    own port's dispatch. The specification is silent or ambiguous on each, and
    no test checks them.
23. The skeleton's PHY wrappers use the reverse bit order within a lane; the
    real top level uses the link units' wrappers.
24. The routed logs of run 4 were lost with the machine that ran them, so its
    record has no worst paths, utilization or picture.
25. Routing is not well under an hour. Router1 took 1,787 to 6,121 s on the
    seeds of runs 10 to 14 that converged, run 13's seed 2 took 8,988 s and run 10's seed 3
    8,169 s; runs were side by side, up to ten on the 15 cores. Router2 did not
    converge on this design (run 3), whose heat maps put most overuse in the
    bank crossbar and row data; the crossbar was not narrowed.