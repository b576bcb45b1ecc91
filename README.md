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
| `doc/floorplan.rst` | fixed sites, global networks, the bank floorplan and the release runs |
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
model; checks that shift reaches each of the scheduler's dispatch choice
flops through one LUT of the netlist (`make select-check`); and runs the
planted faults, each of which must be caught. The
testbench run passes only if exactly the tests listed in `tests/tb/misses.txt`
fail. `.ci/run` installs the Debian packages it needs and runs the same
command. yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with
the machine image and are checked for, not installed. From a clean clone with
an empty HOME, `.ci/run` took 7 min 20 s of wall time at commit de2d0ba on
15 cores.

Other targets, run outside CI:

| Target | Result |
|---|---|
| `make release` | from an empty build folder: `make test`, the four seeds with their report and crossing checks, the full-length and worst-pattern groups, coverage, the netlist smoke test and ecppack of the committed seed as soon as that seed ends, summed up in `build/release/summary.md`, which is written again after every stage and gives each seed's clock figures and slack, hold and crossings as `tools/pnr_report.py` reports them; the run passes when every other stage passes and the committed seed and at least one other seed meet every clock with hold and every crossing within its bound, and the summary names each seed that misses (`make release-rule-check`, in `make test`, shows the rule on stand-in runs); `PNR_LIMIT=s` stops and fails a seed's place and route after s seconds |
| `make model` | the Murphi models of the link protocol and the bank pipeline, with their planted faults |
| `make skeleton` | the pin-and-clock skeleton through place, route and pack |
| `make pnr SEED=n`, `make pnr-check`, `make pack`, `make -j4 pnr-seeds` | the whole design through nextpnr (static placer with the bank floorplan, router1, no allow-fail option, seed 1 committed since release 2.0), the report check with hold and crossings, and the bitstream; `python3 tools/wire_use.py ROUTED.json` counts a route's span wires by net group and die block |
| `make pack-routed SEED=n` | ecppack on the route that the last run of seed n wrote, without routing again |
| `make tb-full`, `make tb-worst` | the full-length testbench runs (125 µs frames, 6,144 Alloc-IDs), and the worst bank-conflict pattern with host reads at their bound |
| `make tb-compare TB_REFERENCE=DIR` | every map of the full-length group (the class's entries left out) against the same entries on a reference build's `tb/full` folder |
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

Release 2.0 is commit c4514cd, made by `make release` from a clean clone with
an empty build folder (third run in `runs/release-2.0/`). It adds the
latency-bound class to release 1.1 on the same pins and clocks. Every stage
before place and route passed; seeds 1, 3 and 4 met every clock with hold and
every crossing within its bound, the committed seed 1 was packed, and seed 2
missed rx_sclk[0] by 0.28 ns on the receiver's lane-skew decision (known issue
1), so the run ended with that seed's stage failed. The release flow places the
banks by the bank floorplan since that commit, with which router1 takes under
two hours a seed. Release 1.1 is commit 635dfe6 (`runs/release-1.1/`), whose
committed seed did not finish routing. Each figure below names the commit or
run it comes from; this README's figures come from the runs of commits
635dfe6, 804402e, c4e9aa0, bd15ff2 and c4514cd and the runs named with them.

Met:

- The specification fixes every interface and data format: ports, pins, link
  words and CRCs, lane striping and the lane skew accepted, training, lock and
  loss, the QSPI command set and register map, the table words and the
  allocation rules, the bank pipeline, the scheduler rules, the events that
  DEADLINE_MISSES counts and the generation of every kind of commit.
- The board pinout is recorded in `constraints/brora_dba.lpf` and checked
  against the Trellis package database and the pin tables. CI packs the whole
  design with the committed LPF: 39 pins on their sites with their I/O
  standards, the six QSPI inputs in their pins' input registers, and no
  resource over the device (`make pack-check`).
- The pin-and-clock skeleton routes and packs with every fabric clock met on
  four seeds (`runs/skeleton/`).
- The reference model passes 102 unit tests worked by hand from the rules, 21 of
  them of the latency-bound class (main after release 1.1).
- The whole design is written at full size, lints clean and synthesizes to
  34,140 LUT4, 3,572 CCU2C, 256 distributed RAM cells, 39,833 flip-flops,
  169 DP16KD, 12 MULT18X18D, 3 PLL, 4 CLKDIVF and 6 ECLKSYNCB (release 1.1).
- `make test` passes in release 1.1, and on main with the latency-bound class.
  The top-level testbench passes all 74 entries of the CI group (82 on main
  with the class's eight) against the reference model on every grant record,
  with three drifting MAC models and the QSPI host model, including the
  planted faults of the testbench's own checks; `tests/tb/misses.txt` lists
  no test. Line coverage of the RTL over the CI group is 97.0 % (release 1.1).
  Nine of the Murphi models' counterexamples are replayed from the pins. Each
  of the first 28 lines of `tests/tb/removals.txt` (27 tests) fails its test
  on a copy of the design without the behaviour it checks (`make tb-removals`
  at commit 0035bdc, whose RTL is that of fca7f03). The 29th, for the TX
  FIFO's announced full, was seen to fail `tx_fifo_full` when it was added;
  the whole list has not been run again since 0035bdc.
- The faults behind the three misses of release 1.0 are fixed: a QSPI
  transfer still selected when a reset ends is abandoned until CS rises; an
  uncorrectable word is returned as stored; and markers time their flywheels
  at their arrival, so that one port's overrun neither disturbs the link's
  other ports nor keeps its own late window from being dropped.
- The twelve full-length runs (125 µs frames, all 6,144 Alloc-IDs reporting,
  24 measured frames, aligned, staggered, with report rows held by ingest
  while the host reads them at the QSPI bound, and the worst bank-conflict
  pattern with host table reads at the QSPI bound) match the model on every
  grant. The issue rate is 0.9955 to 0.9959 against the pass mark of 0.72, and
  the least map slack is 16.52 µs (release 1.1, `runs/full-length/`). The
  worst-pattern group passes with its planted refused host read caught.
- With the latency-bound class (commit 804402e, release 2.0's first run, and
  again with the same figures at c4e9aa0 in its second), the
  full-length group of 14 entries and the worst group pass, every grant
  matching the model; full_lb_worst (the worst bank-conflict pattern) and
  full_lb_stagger provision the class on every port, with issue rates 0.9956
  and 0.9955 and least map slack 32.08 and 16.45 µs. The twelve entries
  without class slots grant map for map as release 1.1 (`make tb-compare`
  against the testbench of 635dfe6, 3,740 maps, none differing, again at
  bd15ff2 with the receiver's change of c4e9aa0) (`runs/full-length/`).
- The class's full-length runs include MAC clock drift on every link
  (full_lb_drift) and the loss of link 1 for four frames (full_lb_loss): the
  lost link's ports carry the provisioned static map and rejoin three frames
  after the relock, and the other links grant map for map as the run without
  the loss. The longest time from a class report at the MAC pins to the start
  of its grant is 374.41 µs (2.995 frames) against the bound of three frames
  (release 2.0, `runs/full-length/`).
- A host read of a report row that ingest holds leaves its bank to the lanes,
  so the conflict bound of the budgets chapter holds with report rows held:
  at most 220 lost lane cycles a frame, a lowest issue rate of 0.982, and
  8.64 µs left in the staggered case with every lost cycle on its path. Such
  a read is granted within 791 engine cycles; `report_row_drain` measures
  673.
- The deadline budget counts from the boundary at the MAC pins, with the
  marker arrival path (0.26 µs) and the flywheel guard, which sets the pass
  mark of the issue rate at 0.72. The scheduler's full-size bench meets it at
  r = 0.72 and 0.75 on four seeds, aligned and staggered, with at most 22
  cycles from a window's close to its dispatch and 11 from a lane's end to its
  next dispatch (`make -f tests/unit_rtl/sched/sched.mk sched-deadline`,
  commit 0035bdc, and at 7 and 6 cycles on the fixes after it).
- A receiver locks 80.2 µs after the start of a sweep that sees training
  throughout, and within 159.3 µs after training resumes during a sweep
  (`doc/interface.rst`, section Lock and loss); the testbench measures 77.6 and
  80.7 µs.
- The synthesized netlist runs four-state under Icarus Verilog, once with every
  flip-flop starting unknown: every output pin is known 0.14 µs after power-up
  (`make netlist-smoke`, in CI). The testbench's smoke test passes on the
  synthesized netlist in Verilator, every record matching the reference
  model (`make tb-netlist`, release 1.1), and a netlist with one flip-flop's
  D tied to 0 fails it (`make tb-netlist-bad`, run when the target was added).
- CI plants ten faults: one in the LPF, two in the reference model and six in
  the RTL, drawn by `tools/mutants.py`, each caught by the tests its row names;
  one of them (row 10, drawn with `--within` from the class's lines of the lane)
  is in the latency-bound class's bucket clamp and is caught by
  `lb_bucket_fill_drain`. A further RTL row widens an unused declaration and is
  recorded as equivalent.
- Every clock-domain crossing of the netlist is listed in `flow/crossings.tsv`
  with its synchronizer, 470 endpoints in 26 clock pairs (`make
  crossings-check`, in CI). In release 1.1 every crossing is within its bound on every seed that finished routing, and no routed run of the design has had a hold violation (runs 4 and 6 to 15, and every seed that finished routing in the three runs of release 1.1).
- `flow/reset_placement.py` moves each link reset synchronizer to the middle of its loads before routing. On run 13's placements (run 15, same netlist) it lifted rx_sclk[2] of seed 3 from 124.1 to 168.5 MHz, and seeds 1 and 4 met every clock with no hold violation. ecppack packed seed 1's route in the first two release runs (`make pack-routed`); the third run was stopped before its pack.
- The banks never read an EBR address that the other port writes in the same
  cycle, and a bank assertion checks it in every testbench run.
- The Murphi models of the bank pipeline include ingest's judged report and the registered host read hold, and the link model times markers at their arrival. Both pass `make model` with every run under its 300 s limit and every planted fault caught (commit 25716e0, 31 min 8 s, slowest runs 222 to 241 s; again at bd15ff2 with the class, on six threads, slowest run 211 s).
- Out of context, the lane (139.28 and 147.08 MHz at commit 5c2f086, and 143.62 and 154.89 MHz with the latency-bound class at commit 483fe90), the scheduler (139.63 and 132.45 MHz with the late shift of commit dc39dee), the builder with streamers (136.84 and 125.98 MHz), link receiver, transmitter and ingest meet their 120 MHz or link-clock unit targets (`runs/ooc/`); the engine core and banks do not (known issue 23).
- `make release` ran from a clean clone of commits fca7f03, 5c2f086 and 635dfe6
  (twice) (`runs/release-1.1/`). Seed 2 of 5c2f086 and seed 3 of 635dfe6 met
  every clock with hold and every crossing within its bound, so did seed 4 of
  635dfe6 in its fourth run (engine 101.2 MHz), and ecppack packed
  seed 3's route of 635dfe6 (`make pack-routed SEED=3`, by hand in the fourth
  run's build folder).
- Release 2.0 (commit c4514cd, `runs/release-2.0/`): synthesis gives 36,027
  LUT4, 4,028 CCU2C, 41,986 flip-flops, 169 DP16KD and 12 MULT18X18D with
  `constraints/brora_dba.lpf` and the clock plan unchanged since release 1.1;
  `make test` (82 entries, 102 unit tests, 9 planted faults caught), the
  full-length group (21 entries), the worst group, coverage (97.1 %) and the
  netlist smoke test pass; seeds 1, 3 and 4 meet every clock with hold and
  every crossing within its bound (engine 99.7, 99.5 and 101.3 MHz), and
  ecppack packed the committed seed 1.
- With the bank floorplan router1 takes 5,716 to 6,418 s a seed, and the
  release run took 2 hours 11 minutes (release 2.0).

Open:

- Release 2.0's seed 2 misses rx_sclk[0] by 0.28 ns and its committed seed 1
  keeps 0.05 ns on the same path, the receiver's lane-skew decision (known
  issue 1).
- Release 1.1 (635dfe6) did not meet timing closure on its committed seed: its
  seeds 3 and 4 met every clock, its committed seed 2 did not finish routing
  (known issue 1).
- The engine core misses its 120 MHz unit target out of context, with and
  without the class (known issue 23).
- The bank floorplan is shown on one netlist only, four seeds of commit c4514cd
  (known issue 26).
- The new full-length loss checks that were not seen to fail, and the other
  limits of the class's full-length runs, are listed in known issue 30.

## Known issues

1. The receiver's lane-skew decision, seven LUT levels, limits the receive
   clocks. Release 2.0's seed 2 misses rx_sclk[0] on it at 144.1 MHz
   (−0.28 ns), the committed seed 1 keeps 0.05 ns on it (151.1 MHz) and seed 4
   0.12 ns (commit c4514cd); seed 4 of release 1.1's second run (commit
   5c2f086) missed rx_sclk[1] on it at 140.6 MHz. A change that registers the
   decision (at most two LUT levels a stage, link_rx out of context at 288.60
   and 279.96 MHz against 258.26 and 253.29) was written but is not on main,
   because `make select-check` failed on the netlist with it merged: shift no
   longer reached `queue_behind` through one LUT, so the check's structural
   expectation and yosys disagree there; its source is not in this
   repository. Release 1.1 did not show closure on its committed seed: in its
   second run (commit 5c2f086) only seed 2 met every clock, seeds 1 and 3
   missing the engine clock at 85.2 and 84.9 MHz on two engine paths that
   635dfe6 fixes, and in the third and fourth runs (commit 635dfe6) seeds 3 and
   4 met every clock (engine 96.5 and 101.2 MHz) but the committed seed 2 did
   not finish routing within about 16,970 s of router1. Release 1.1 stands
   with closure listed as not met.
2. Release 2.0 (commit c4514cd) is the first release run to meet every clock
   on its committed seed and another. Its bitstream is made by `make release`
   and is not kept in the repository. Release 1.0 (commit 0339f68) was made
   before timing closure and no bitstream of release 1.1 is for use on the
   board. `tools/release.py` runs each seed as a stage of its own, packs the
   committed seed as soon as it ends and writes its summary after every stage
   (since commit 6347196); release 2.0's run packed seed 1 in this way, and it
   fails the run when any seed misses a clock, as seed 2 did there. Its stop
   at a limit (`PNR_LIMIT`) and on SIGTERM were tried only with a stand-in
   `make`.
3. Before commit 65b2e93 the QSPI inputs exceeded their 3.0 ns crossing bound
   on some seeds (3.01 ns in run 6 seed 4, 4.83 ns in run 7 seed 3). Their
   first flops are now the input registers of their pins, which `make
   pack-check` requires. nextpnr does not time the path from a pad into its
   input register, so the bound rests on the I/O cell, not on a routed figure.
4. nextpnr-ecp5 0.11.1 checks hold only between registers of one clock and
   edge, and lists hold paths only when one fails. Paths from pins, between
   clocks and inside the I/O logic are not timed for hold; each has its budget
   in the clocking chapter, section Hold and untimed paths.
5. nextpnr-ecp5 routes only eight globals that drive logic inputs, and the
   clocks take seven of them, so only the engine reset uses a global network.
   nextpnr gives the global network no delay, so the network's insertion
   delay is missing from the reported slack of the engine reset's release.
6. The left transmit SCLK comes from PLL_UL CLKOS at 157.5°, set from a
   budget with assumed insertion delays; its hand-off to the edge clock inside
   the I/O logic is not timed by nextpnr. The MAC receive allowance (1.0 µs),
   the FIFO and serializer latency (0.2 µs), the QSPI pad and board delays and
   the DELAYF tap size are assumed figures (`doc/budgets.rst`).
7. ecppll cannot reach the PLL_UR settings with a 450 MHz VCO that give
   exactly 90 and 50 MHz; those settings are derived by hand
   (`doc/clocking.rst`).
8. The staggered case of the deadline budget leaves 0.02 µs at the pass mark
   of 0.72. The window close to dispatch (22 cycles) and the lane turnover
   (11 cycles) are the longest that the scheduler bench has shown, not derived
   bounds. A map that misses the MAC's deadline by less than the marker
   arrival path (0.26 µs) is not counted as a miss.
9. The worst bank-conflict pattern loses 55.2 lane cycles a frame against the
   conflict bound's 220 and forced one host read in 24 frames (full_worst,
   release 1.1), so the bound's lowest issue rate of 0.982 is shown only as a
   floor. The report-hold runs drive host report-row reads against drained
   backlogs at the QSPI bound, but ingest wrote a row in at most 128
   consecutive cycles there, so only `report_row_drain` (673 cycles) comes
   near the 791-cycle bound of a report-row read. The stagger sweeps resolve
   0.0625 µs, were last run at commit 0c13d97, and miss the low-slack stagger
   at 106.9 µs that the listed runs catch.
10. The Murphi models check the bank pipeline and the link protocol, not the
    registers added for timing closure (lane readiness, posted batch hold,
    dispatch registers, the copies of the port configuration beside the
    scheduler and of N_SLOTS beside each ingest queue, the scheduler's copy of
    a round's candidates and of the visit stage, its registered clear_wait and
    N_SLOTS compare); those are checked by simulation assertions and the
    testbench. yosys proves the visit copy, clear_wait, the N_SLOTS compare and
    the lane's request queue outcomes equivalent to the RTL before each
    (`tools/equiv_rtl.sh`, commits 6389a08, 7b612d6 and 8eeb2fb); the
    candidates' copy changes the dispatch timing and is checked by the
    scheduler benches only. Ingest's judged report is in both bank pipeline models (commit 5623042); the
    design's three-cycle margin after a close in whose cycle a report was
    judged rests on the scheduler's early take (design review row 46). The
    bank models follow the registered host read hold and the link model the
    marker arrival timing (commit 25716e0), but the link model takes an
    arrival in the step in which the receive FIFO accepts the marker, so it
    leaves out the arrival path's latency, its capture entries and window
    drops, and does not check the order of an arrival and a take in one
    cycle. The models run at two lanes, two banks and two slots, seven of
    their counterexamples are not replayed from the pins, host report-row
    reads meet report writes with one port only, and the slowest runs take
    222 to 241 s of the 300 s limit (`doc/models.rst`, `doc/models_bank.rst`,
    sections Left out).
11. The latency-bound class is in release 2.0 (commit c4514cd). It is
    specified (allocation, interface, engine and budgets chapters), reviewed
    with nine findings (design review rows 47 to 55), modelled, built and
    tested: 21 unit tests, eight top-level tests (CI group), a planted fault in
    its bucket clamp (mutant row 10), the full-length group with the class on
    every port in full_lb_worst, full_lb_stagger, full_lb_drift and
    full_lb_loss, and the map-for-map comparison of the entries without class
    slots with release 1.1 (`make tb-compare`, none differing at 804402e and
    bd15ff2). Its closure took three release runs: the first (commit 804402e)
    routed only seed 4, which missed rx_sclk[2] by 0.17 ns on a far placement of
    link 2's receiver (known issue 16), and the second (commit c4e9aa0, with
    that path fixed) routed no seed within about 17,635 s of router1 (known
    issue 26). The engine core misses its unit target out of context (known
    issue 23). `make model` passed at bd15ff2, but the models leave out the
    lane's own stages, where the bucket lives; the reference
    model does not represent an uncorrectable read, so the bucket written for
    such a slot is predicted by `lb_context_ecc` alone. Out of context the lane
    grows by 9.0 % in logic cells (2,134 against 1,957) and 9.7 % in flip-flops
    (2,406 against 2,194), with 18 cells and 7 flip-flops to spare, and no
    block RAM or multiplier (`runs/ooc/lane/`, commit 483fe90). Pass 3 holds a
    place 12 cycles, one more than before. The provisioning rule of the class
    is the host's admission condition and is not checked by the design (row
    48), a map dropped or cut after its write-back has spent its bucket (row
    50), a slot reused above n keeps its bucket (row 54), and a burst reported
    again before its grant is used draws on the bucket twice (row 55). Row 46
    records that a report judged in the cycle its window closes reaches its
    EBR three cycles before the window's first lane read only because the
    scheduler's early take waits four cycles after such a close, which the
    engine chapter does not state.
12. The banks never read an EBR address that the other port writes in the same
    cycle, and a bank assertion checks it in every testbench run. The RX and TX
    FIFOs, the map RAMs and the lane scratch RAMs still issue such reads when
    the data is dropped, so for them the design assumes that a DP16KD read
    leaves the word being written intact; the vendor's memory usage guide
    could not be consulted.
13. The netlist run covers the smoke test only. Its build is two-state and
    starts every flip-flop at its configured value, and the probe, preload and
    PLL_UR tests cannot run on it.
14. `make test` runs 14 of the 18 development benches under `tests/unit_rtl/`
    (`make unit-rtl-ci`, three side by side, 1 min 42 s from an empty build
    folder at commit c24ca0f on a shared machine). Four are left to `make
    unit-rtl` because of their build times, measured three side by side from
    an empty compiler cache on the same machine under a load of about 22:
    host-tb (289 s of processor time and 404 s of wall time, its testbench
    compiled as one function), link-ingest (112 s and 165 s), engine-core
    (110 s and 155 s) and sched-bench (91 s and 127 s). The full-size
    scheduler runs (sched-full, sched-deadline) are in neither. Two word
    amounts of one port within one statistics sweep, and more than three
    misses of one port within one sweep, are shown only by the host bench
    (host-tb), which is not in CI. A copy of the tree with one expectation of
    `secded_tb.sv` inverted failed `make unit-rtl-ci` with 13 passed and 1
    failed, and with verilator, iverilog and vvp off the path all 14 failed.
    `make test` with the benches took 52 min 13 s with three jobs (`JOBS=3
    TB_JOBS=3`) on that machine at commit c24ca0f; its time at CI's full job
    count was not measured.
15. The scheduler (7,098 logic cells out of context at commit dc39dee), the builder with streamers (5,486, last counted at
    commit 275aaed) and the host (3,742) exceed their estimates of 3,500, 4,500
    and 3,000 LUTs.
16. The link blocks are not bound to their banks. `flow/reset_placement.py`
    moves each link's reset synchronizers to the middle of their loads after
    placement, but the placer still puts some link block RAMs far from their
    pins: link 2's TX FIFO block RAM at X64/Y22 in run 15 seed 3, whose path
    into the transmitter missed tx_right_clk by 0.09 ns, 4.10 ns of it the
    block RAM's clock-to-output. Binding the FIFO block RAMs beside their pins
    (`flow/floorplan.py`) lowered the engine clock's estimate after placement
    and was not routed, and regions on logic cells stall the static placer
    (`doc/floorplan.rst`).
    In the second release run, with the reset synchronizers moved, no seed
    lost a link clock to a far placement; its one receive-clock miss (seed 4,
    rx_sclk[1]) is the lane-skew decision inside link 1's receiver, within four
    tiles. With the latency-bound class (804402e, seed 4), link 2's receiver
    was placed near the die's middle while its training gate stayed beside
    link 2's other logic at X90, and rx_sclk[2] missed by 0.17 ns on a path
    that crosses half the die twice. Commit c4e9aa0 takes that LUT out of the
    path: the failure window's clear is a flip-flop of its own beside the
    window, driving its LSR inputs directly. Since commit c4514cd the bank
    floorplan puts each link's FIFO block RAMs at the end of the row at y = 46
    beside its pins, and no seed of release 2.0 lost a link clock to a far
    placement. The link logic itself is still not bound to its pins.
17. The interface chapter defines no length field toward the processor. The
    lane skew bound (8 bit times after capture, 6 bit times or 10.0 ns at the
    pins) rests on the assumed DELAYF step. The MAC model skews its lanes by
    whole bits with every lane changing at an edge of the forwarded clock, so
    lane_skew_bound and lane_deskew reach only the skew after capture, not the
    part of the bound that differing DELAYF settings take. Beyond the bound, a
    lane 3 placed one word wrong passes training, so the receiver locks, loses
    lock on the first words of other types, and can pass on a word whose wrong
    bits the CRC-8 misses.
18. `rx_fifo_overflow` overflows the RX FIFO only because a 512-slot
    computation outlasts the 512-word FIFO; a lane more than 1.6 µs faster per
    port would make the test fail on its own check.
19. No test reaches these stated behaviours: a commit that finds 64 committed
    batches still waiting, an empty commit holding its port's dispatch, the
    two rows of the deadline misses table for a window dropped by a
    resynchronizing marker, a map given up while it closes or is reset in its
    port's dispatch cycle (counted once), and an uncorrectable ID word whose
    first-slot flag the lanes take as stored.
20. The reference model does not follow a computation cut by an engine reset.
    engine_reset_cut reads the contexts back through the host port and gives
    the scoreboard the slots that were written back, which applies the rule
    of the engine chapter, section Engine reset, but does not predict the cut.
    Whether a correction was in its register at the reset is not observed at
    the pins, and its removal takes out only the emptying of the posted queue.
21. With markers timed at their arrival, a window that the flywheel closes
    while a long ingest hold is still queued loses the reports behind the hold
    (ingest rejects and counts them); only frames shorter than a computation
    and its dispatch wait reach it. A third marker of one port within 12 engine
    cycles replaces the second in the scheduler's capture entries. The marker
    arrival path and the dispatch wait for ingest's taken marker have had no
    design review of their own. The arrival register of commit 1d2c5cd leaves
    the staggered deadline case 0.02 µs and makes the toggle change on the same
    receive edge as the FIFO's write pointer, so the arrival's lead over
    ingest's marker rests on the 11.1 ns crossing bound with about 0.7 ns to
    spare; marker_path fails if a marker is taken before its arrival.
22. In the full-length runs a host report-row read only has to be granted no
    more often than commanded and at least once, because a read held by a
    drain makes the next TABLE_CMD be ignored; context, ID and SLA reads must
    match exactly. `tb_top.sv` reads the engine's bank read and report write
    signals by name, so renaming them breaks the testbench build.
23. Out of context, the banks alone routed at 117.32 MHz on seed 2 after the
    SECDED fix (138.33 MHz on seed 1), below their 120 MHz unit target, on an
    uncorrectable-flag output register (`runs/ooc/banks/`). The engine core,
    which holds the banks, routed at 122.96 and 121.65 MHz on the registered
    host read hold (run 10 of `runs/ooc/core/`), before the SECDED fix was
    merged; the merged core was not timed out of context. The host unit's own
    out-of-context target fails to pack since the QSPI inputs moved into the
    pins' input registers. On the RTL of fca7f03 the engine core routed at
    116.65 and 118.60 MHz and the banks at 131.56 and 118.57 MHz on seeds 1
    and 3, the worst path a report row's correction into the row data. The
    scheduler's worst path out of context is now its visit pipeline, whose
    RTL the one-LUT selection leaves as it was.
    With the latency-bound class the engine core routed at 113.10 and 106.33
    MHz on seeds 1 and 2 (commit 483fe90) and at 114.35 and 111.78 MHz on seeds
    3 and 4 (commit 804402e, the same core), so it misses its 120 MHz unit
    target on all four seeds; its best figure is 1.27 times the engine clock.
    On every seed the worst path is lane 0's request queue into bank 4's host
    grant through three merged grant LUTs that the placer puts at X79, far
    from both the lane and the bank, 7.45 ns of routing in 8.74 ns, and no logic of the class. Two
    designs of the class's context storage were timed (82f7175 and 483fe90);
    the request and host-grant path itself has not been changed since the
    class was added.
24. The skeleton's PHY wrappers use the reverse bit order within a lane; the
    real top level uses the link units' wrappers.
25. The routed logs of run 4 were lost with the machine that ran them, so its
    record has no worst paths, utilization or picture.
26. Routing is not well under an hour. Without a floorplan router1 took
    2,540 to 16,498 s on the seeds of release 1.1 that finished, and on the
    latency-bound class's netlist it finished within four hours on none of 16
    seeds (14,832 s on the best; release 2.0 record, section Router1 and the
    bank floorplan), with or without the machine to itself. The static placer
    gathers the eight banks in one band, where their own nets take 41 to 78 %
    of the span wires of the busiest blocks (`tools/wire_use.py` on release
    1.1's seed 3). Since commit c4514cd the bank floorplan
    (`flow/full_floorplan.py`) binds the block RAMs and multipliers by
    function, and router1 takes 5,716 to 6,418 s on the four seeds of release
    2.0. That rests on one netlist and four placements; why router1 converges
    so much sooner on them is not shown by the wire counts, which are about the
    same on both placements. Router2 did not converge on the design (run 3),
    and the crossbar was not narrowed. Since commit 9ff3ff6 the floorplan stops
    place and route when a block RAM or multiplier matches no region or a
    region matches no cell, which `make floorplan-check` (in `make test`) shows
    on a copy of the netlist with bank 3's block RAMs renamed. The host's five
    block RAMs are left to the placer by name. The counts per region go to
    `floorplan.txt` in the seed's folder, not into nextpnr's log, which
    nextpnr 0.11.1 does not open to its scripts.
27. The interface chapter of release 1.1 states that a counter read lags its
    events by up to 1 µs, but the statistics sweep of that release takes up to
    94 engine cycles (1.04 µs). With the class's two counters the sweep takes
    up to 122 cycles and a read lags by up to 126 cycles (1.40 µs), which the
    chapter now states. No test measures the lag itself.
28. The streamer copies the transmitter's training level a cycle later than
    before the TX FIFO's announced full (commit f43e087), so training is seen up
    to four engine cycles after the transmitter starts it. A trailer written in
    that window counts in MAPS_SENT although the transmitter drops it. The
    FIFO's assertion that no write meets a held write side was not seen to fire
    on a faulty copy.
29. The scheduler's late shift of the later choices is proven equivalent by
    induction from equal states (`tools/equiv_rtl.sh -i`); that the two designs
    reach equal states after reset rests on the valid bits and on reasoning,
    not on a proof.
30. The class's full-length loss and drift runs (full_lb_drift, full_lb_loss,
    release 2.0) ran one seed (97), one drift setting and one loss, on link 1
    at aligned boundaries without lane skew, not at the stagger of least
    slack. Four of their checks were not seen to fail, because no bad input
    was found that leaves the design unchanged: that the MAC applies a static
    map at every boundary while the link is down, that no map of another mode
    arrives before the relock, that the number of static maps fits the frames
    of the loss, and that no report is dropped outside the loss; nor were the
    checks that something was timed and that the loss ends within the measured
    frames. Any report dropped on the lost link between the loss and the last
    rejoin is excused. The static maps after the loss leave 26.79 µs of slack
    against 31.07 µs in the run without it, which was not examined. The
    expected static map takes each context's fractions from the reference
    model's state. The class figure is checked in MAC frames, so at −80 ppm a
    grant within three frames can exceed the nominal 375 µs by up to 0.03 µs
    (the longest measured is 374.41 µs). full_lb_worst and full_lb_stagger
    require no timed report of each class slot, because most of their bursts
    exceed the credit, and at full length reports above A_int are counted but
    not required of every slot. The scoreboard's own rejoin limit is fixed at
    ten frames. The stagger sweeps were not run with the class.
