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
tests; runs 14 of the unit development benches (`make unit-rtl-ci`); lints
the whole design with Verilator; synthesizes it with yosys for
the LFE5U-85F; checks every clock-domain crossing of the netlist against
`flow/crossings.tsv`; packs the netlist for the device with the committed LPF
(`make pack-check`); runs the bank floorplan on the netlist, and on a copy
with bank 3's block RAMs renamed, which must fail (`make floorplan-check`);
shows the routed-report check passing on a small design and failing on the
same design with a planted hold violation (`make pnr-report-check`); shows the
release rule on stand-in runs (`make release-rule-check`); simulates the synthesized netlist four-state with
Icarus Verilog; builds and runs the top-level testbench against the reference
model; checks that shift reaches each of the scheduler's dispatch choice
flops through one LUT of the netlist (`make select-check`); checks that no
write-port input of the ID, SLA and context block RAMs comes through logic from
a flop with an asynchronous clear or set, or from a pin or PLL lock, and that a
small case with an asynchronously cleared write enable fails (`make
write-port-reset-check`); and runs the planted faults, each of which must be
caught. The
testbench run passes only if exactly the tests listed in `tests/tb/misses.txt`
fail. `.ci/run` installs the Debian packages it needs and runs the same
command. yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come with
the machine image and are checked for, not installed. `make test` runs synthesis
with its netlist checks beside the other stages. From a clean clone with an
empty HOME, `.ci/run` took 7 min 32 s of wall time at commit 2da37ae on 15
otherwise idle cores, and 18 min 30 s at commit 802b845 on the same cores
shared with place-and-route and testbench runs.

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

Release 2.1 is commit 42a6646 (`runs/release-2.1/`), made by `make release`
from a clean clone with an empty build folder. It met the release rule: every
stage passed, and all four seeds met every clock with hold and every crossing
within its bound. The figures below come from that run unless the table names
another run or commit. Commits after 42a6646 change only the run records, the
README files, the text of the design chapters and one removal patch of the
testbench.

| Sign-off item | Target | Measured | Run and commit |
|---|---|---|---|
| Model and RTL agree on every grant | every grant, over long runs with skewed reports, link loss and drifting MAC clocks | CI group: 111 of 114 entries pass, every record matching the model, and the 3 that fail are the listed misses; full-length group: 32 entries pass; worst group: 2 | release 2.1, 42a6646 |
| Rates and deadlines under the worst bank-conflict pattern | no Alloc-ID below its assured rate or above its maximum, surplus idle only without demand, every port's map 10 µs before its boundary | full_worst and full_lb_worst pass; issue rate 0.9953 to 0.9959 against the pass mark of 0.72, least map slack 15.54 µs over 133 staggers of each class entry, no deadline miss | release 2.1 for the entries; class stagger sweeps on the RTL of c4514cd (`runs/full-length/`), not run again |
| Link loss | only the lost link's four ports static, the others unchanged, rejoin within ten frames of relock | full_lb_loss (link 1) and full_lb_loss_right (link 2, lanes skewed) pass: static maps as provisioned, other links map for map as without the loss, rejoin three frames after relock | release 2.1, 42a6646 |
| Latency-bound class | each lane grows by less than a tenth | 2,131 logic cells (+8.9 %) and 2,406 flip-flops (+9.7 %) against release 1.1 | lane out of context, commit 804b33e (`runs/ooc/lane/`); the lane's row flag of b8dc4bc was not counted |
| Every clock and hold met | committed seed and at least one of three others, all four reported | seeds 1 to 4 met every clock with hold: engine 97.5, 96.3, 94.5 and 96.9 MHz (90 MHz), least receive clock 188.5 MHz and least transmit clock 167.1 MHz (150 MHz) | release 2.1, 42a6646 |
| Clock crossings | every crossing listed, synchronized and bounded in the routed delays | 506 endpoints in 26 clock pairs listed (`make crossings-check`); 26 pairs within bound on all four seeds | release 2.1, 42a6646 |
| Pins | every port on its pin with its I/O standard | 39 pins placed and packed with the committed LPF (`make pack-check`), LPF and pinout chapter unchanged since release 2.0 | release 2.1, 42a6646 |
| Interface timing budgets | each external interface budgeted, assumed figures marked | link, QSPI, FIFO and deadline budgets (`doc/budgets.rst`, `make budget-check`) | release 2.1, 42a6646 |
| Line coverage | 90 % of RTL lines over the testbench | 97.3 % | release 2.1, 42a6646 |
| Netlist smoke test | smoke test passes on the synthesized netlist | passes (`make tb-netlist`) | release 2.1, 42a6646 |
| Four-state run | no unknown control output after reset | every output known 0.143 µs after power-up (`make netlist-smoke`) | release 2.1, 42a6646 |
| Bitstream | packs | ecppack packed seed 1 | release 2.1, 42a6646 |
| Planted faults | at least three, one in constraints or flow, each caught | nine caught (one in the LPF, two in the reference model, six in the RTL); one further RTL row equivalent; the write-port check's planted case fails | release 2.1, 42a6646 |
| Murphi models | each run under five minutes, planted faults caught | slowest run 70 s, 38 planted faults caught | `make model` at 9d01cd9 (`doc/models.rst`) |
| CI | about 20 minutes | 7 min 32 s on an otherwise idle machine, synthesis and its netlist checks beside the other stages (`make -j2 test-stages`) | `.ci/run` on a clean clone of 2da37ae with an empty HOME |
| Unit targets out of context | engine units 120 MHz, link units a third above 150 MHz | link_rx 262.81 and 279.72 MHz against 200 MHz; engine core 122.73, 120.88, 123.73 and 130.55 MHz on seeds 1 to 4; scheduler 123.23 to 134.79 MHz on seeds 1 to 8 | `runs/ooc/`, commits 537b12e, d8a238b and e4823bd |

Open:

- Three top-level tests fail and are listed in `tests/tb/misses.txt`:
  marker_short_frame, marker_burst and relock_flywheel_frame_ahead (known
  issue 21).
- The class stagger sweeps and `make mutants-rtl` were not run on the RTL of
  release 2.1. `make tb-removals` was run on 9d01cd9, where 56 of 58 lines
  were caught and the patch of the other 2 no longer applied; brought to the
  new scheduler, it was caught on both.

## Known issues

1. The receiver's lane-skew decision, seven LUT levels, limited the receive
   clocks in release 2.0: seed 2 missed rx_sclk[0] on it by 0.28 ns and the
   committed seed 1 kept 0.05 ns (commit c4514cd). Since commit ebe4048 S_ALIGN
   stores each lane's phase one-hot with the reference phases that accept it,
   so every stage of the deskew search is at most two LUT levels in the
   synthesized design, with the lock time unchanged. link_rx out of context
   routes at 257.47 and 269.91 MHz on seeds 1 and 2 (200 MHz target) against
   249.31 and 250.75 before, and at 266.81 and 254.00 MHz with the training
   change of 91984a1, and at 262.81 and 279.72 MHz with the lock rule of
   commit 7d544b1 (`runs/ooc/link_rx/`). An earlier version of this change
   failed `make select-check`, because `queue_behind` was the only one of the
   scheduler's 20 dispatch choice flops fed by inferred logic, whose AND ABC
   could map from shift's own inputs. Since commit cf4f1ac it takes shift
   through an instantiated LUT4 like the others; the failure was not
   reproduced on the old RTL with five edits of other units or with this
   receiver. Whole-design LUT4 counts move by 27 to 85 with such edits, so the
   fix's own cost (+97) cannot be told apart. Release 2.1 routes the receive
   clocks at 188.5 to 233.4 MHz on its four seeds, and no deskew path is among
   their worst (`runs/release-2.1/`).
2. Release 2.0 (commit c4514cd) is the first release run to meet every clock
   on its committed seed and another. Its bitstream is made by `make release`
   and is not kept in the repository. Release 1.0 (commit 0339f68) was made
   before timing closure and no bitstream of release 1.1 is for use on the
   board. `tools/release.py` runs each seed as a stage of its own, packs the
   committed seed as soon as it ends and writes its summary after every stage.
   Since commit a60a96a a run passes when every other stage passes and the
   committed seed and at least one other meet every clock with hold and every
   crossing within its bound, and the summary names each seed that misses.
   Release 2.0's run came before this and ended with seed 2's stage failed.
   Release 2.1 (commit 42a6646) is the first release run judged by this rule,
   which it met on all four seeds; besides that run the rule has been shown
   only on stand-in runs (`make release-rule-check`). The stop at
   a limit (`PNR_LIMIT`) and on SIGTERM were tried only with a stand-in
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
8. The dispatch waits of the deadline budget are derived from the scheduler's
   RTL (budgets chapter, section Dispatch waits): 21 cycles from the first
   window's close and 3 from a lane end after a settled wait, as the staggered
   case uses, and 49 and 33 cycles for any window and lane end. They hold while
   a lane is free, no ready window is held back and none is dropped. The
   staggered case leaves 0.12 µs at the pass mark of 0.72. Three scheduler
   assertions check the waits from the candidate and from the lane end in
   every simulation, and each failed its test on a copy with a longer wait
   (three lines of `tests/tb/removals.txt`, commit 3054de9). The derivation is
   reasoning over the RTL, not a proof, the 18 cycles from a close to its
   candidate are not asserted, and no bound is claimed outside those
   conditions. The full-length runs were not repeated with the assertions. A
   map whose last word reaches the MAC from 0.22 µs before to 0.26 µs after its
   deadline, the span that the engine chapter gives (section Map streaming),
   can count either way: a late map is not always counted as a miss, and a map
   that arrives in time can be. A lost link's static maps leave about 5 µs less slack than the dynamic maps of their frame when the link would
   otherwise get a lane at once (26.79 µs on port 7 at aligned boundaries,
   26.68 µs on port 11 at 106.9 µs), because its flywheels close its windows
   2 µs after the boundary, when the lanes are taken; the budgets chapter does
   not state this case.
9. The worst bank-conflict pattern loses 55.2 lane cycles a frame against the
   conflict bound's 220 and forced one host read in 24 frames (full_worst,
   release 1.1), so the bound's lowest issue rate of 0.982 is shown only as a
   floor. The report-hold runs drive host report-row reads against drained
   backlogs at the QSPI bound, but ingest wrote a row in at most 128
   consecutive cycles there, so only `report_row_drain` (673 cycles) comes
   near the 791-cycle bound of a report-row read. The stagger sweeps resolve
   0.0625 µs and miss the low-slack stagger at 106.9 µs that the listed runs
   catch. Those without the class were last run at commit 0c13d97, those with
   it on the RTL of release 2.0 with the testbench of commit 38d0e3f.
10. The Murphi models check the bank pipeline and the link protocol, not the
    registers added for timing closure (lane readiness, posted batch hold,
    dispatch registers, the copies of the port configuration beside the
    scheduler and of N_SLOTS beside each ingest queue, the scheduler's copy of
    a round's candidates and of the visit stage, its registered clear_wait and
    N_SLOTS compare); those are checked by simulation assertions and the
    testbench. The same holds for the banks' registered lanes-idle flag and
    the lanes' write-back row flags (commits 804b33e and 53119e1), which keep
    the host grant and hold in the cycles that the models state; `make model`
    was not run again after them. yosys proves the visit copy, clear_wait, the N_SLOTS compare and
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
    pins) rests on the assumed DELAYF step. Since commit 91984a1 every lane of
    a training word carries the word's seq (interface chapter, Status, idle and
    training), so a receiver whose lanes are out of place by whole words fails
    the training check in every word and never locks; a displacement by a
    multiple of 16 words (533 ns) is not told apart. With lane 3 a word late,
    or nine bit times late, link 2 did not lock in 400 µs (lane_word_displaced,
    lane_skew_past_bound), LINK_STATUS showed it unlocked, no ALARM bit was set
    and no word reached ingest; the nine-bit case ran at one beat position
    only. Lanes 6.0 bit times apart at the pins with their edges 0.05 to 0.95
    of a bit off the forwarded clock locked in 79.5 to 80.6 µs in eight
    patterns (lane_skew_bound_off_edge). That the fractional offset moves the
    eye at the DELAYF is shown only by the lock itself. The MAC model's own
    training checks were not seen to fail on a bad input.
18. `rx_fifo_overflow` overflows the RX FIFO only because a 512-slot
    computation outlasts the 512-word FIFO; a lane more than 1.6 µs faster per
    port would make the test fail on its own check.
19. Top-level tests reach four of the five stated behaviours that no test
    reached before: committed_batch_limit (64 committed batches waiting, 20 of
    100 empty commits discarded with alarm bit 7), empty_commit_behind_batch
    and batches_behind_own_batch (a batch, empty or not, holds its port's
    dispatch from the head), resync_deadline_misses (both rows of the deadline
    misses table for a window dropped by a resynchronizing marker) and
    uncorrectable_first_flag (an uncorrectable ID word's first-slot flag taken
    as stored, dynamic and static). Each fails on a copy of the design without
    its behaviour (`tests/tb/removals.txt`). committed_batch_limit depends on a
    512-slot sweep taking most of a 20 µs frame, and repeats discarded commits
    without telling the scoreboard. uncorrectable_first_flag flips check bits
    only, not the flag bit itself. An empty batch waiting alone for its port's
    computation gives the expected generation on a copy without the hold too,
    so no test shows that hold. No test reaches a map given up while it closes
    or is reset in its port's dispatch cycle, because both events fall in one
    engine cycle that the pins can neither choose nor see, and "counted once"
    there is stated only in the streamer's RTL. A commit that reaches the
    engine in the cycle in which the batch ahead of it is written, or the next,
    still finds the hold released, so its port can be computed once before it;
    both chapters say so and no test reaches it. A run of one port's batches
    holds it for up to 7.2 µs for 64 entries in 64 batches, a figure derived
    from the posted writer's states, not measured, which the deadline budget
    does not count.
20. The reference model does not follow a computation cut by an engine reset.
    engine_reset_cut reads the contexts back through the host port and gives
    the scoreboard the slots that were written back, which applies the rule
    of the engine chapter, section Engine reset, but does not predict the cut.
    Whether a correction was in its register at the reset is not observed at
    the pins, and its removal takes out only the emptying of the posted queue.
21. With markers timed at their arrival, a window that the flywheel closes
    while a long ingest hold is still queued loses the reports behind the hold
    (ingest rejects and counts them); only frames shorter than a computation
    and its dispatch wait reach it. An arrival that finds both capture entries
    of its port waiting is rejected and handled when ingest takes its marker
    (engine chapter, Rejected arrivals, commit dcaa108); markers_consecutive
    and markers_during_ingest_wait_words fail on the scheduler before it, but
    whether a given burst caused a rejection is not seen at the pins, and
    markers_during_ingest_wait and its three-marker entry were never seen to
    fail. The marker arrival path and the dispatch wait for ingest's taken
    marker were reviewed from the requirements and the chapters alone (design
    review rows 58 to 68), and each row has a top-level test.
    marker_burst_back_in_step reproduces the rejected arrivals of a burst only
    at some clock offsets of link 2 (90 ppm is used, and at 0 ppm only two
    markers are rejected and the port stays in step), keeps ports 8, 9 and 11
    static by host so that link 2's ingest holds do not delay their maps, and
    does not see at the pins whether the burst's markers were rejected. Still
    failing and listed in `tests/tb/misses.txt`:
    marker_short_frame and marker_burst (a MAC that sends extra markers of one
    port makes ingest hold the whole link for one or two computations, so the
    other ports' markers are taken 19 to 37 µs late and, in the burst, port 3
    misses a deadline and port 0's next map is late without a count) and
    relock_flywheel_frame_ahead (with the flywheel more than a frame ahead at
    relock, the MAC gets a static map of frame F + 2 and then the dynamic map
    of the same frame, which the scoreboard refuses as a second map). A stale
    marker still erases the open window's reports while a dynamic window on the
    other half is still to be computed, which no test reaches; a clear that
    erases nothing would need a release signal from the scheduler to ingest. A
    MAC that jumps its frame numbers without a gap in time is over-counted in
    DEADLINE_MISSES (8 for a jump of seven in the scheduler bench). Row 62's
    stale arrival toggle after an engine reset is not shown to be caught, row
    64 (a marker in the cycle of the flywheel's close) has no test, and the
    Receive FIFO table of the budgets chapter still counts clears of 64 cycles
    where the holds take 86 (row 68; worst fill 123 words, not 94).
    The arrival
    register of commit 1d2c5cd makes the toggle change on the same receive
    edge as the FIFO's write pointer, so the arrival's lead over ingest's
    marker rests on the 11.1 ns crossing bound with about 0.7 ns to spare;
    marker_path fails if a marker is taken before its arrival. The Murphi link
    model leaves out the capture entries, the relock of a flywheel more than a
    frame ahead and the stale marker's clear.
22. In the full-length runs a host report-row read only has to be granted no
    more often than commanded and at least once, because a read held by a
    drain makes the next TABLE_CMD be ignored; context, ID and SLA reads must
    match exactly. `tb_top.sv` reads the engine's bank read and report write
    signals by name, so renaming them breaks the testbench build.
23. The engine core routes out of context at 122.73, 120.88, 123.73 and
    130.55 MHz on seeds 1 to 4 against its 120 MHz unit target (commit
    d8a238b, `runs/ooc/banks/`), seed 2 with 0.06 ns to spare. Its worst path
    on seeds 1 to 3 runs from lane 0's request queue across the die into a
    bank's port A grant register. The banks alone route at 128.73, 124.39 and
    131.46 MHz on seeds 1 to 3 (seed 4 not run), seeds 1 and 3 4 to 5 % below
    the banks before the clocked reset on read-side paths that pass no changed
    register, which three seeds cannot tell from placement noise. The banks'
    registered lanes-idle flag, the lanes' write-back row flags and each
    bank's host write row register keep the host grant and hold in the cycles
    that the chapters state. Simulation assertions check this in every cycle
    (each seen to fail on a faulty copy in the engine-core bench), which is not
    a proof. The lanes take the host's read index, a path that out-of-context
    runs do not time. The lane takes 2,131 logic cells and 2,406 flip-flops,
    8.9 and 9.7 % over release 1.1 (seed 1 only). The host unit's own
    out-of-context target fails to pack since the QSPI inputs moved into the
    pins' input registers. Hold time was not checked out of context.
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
    2.0, 6,784 and 8,050 s on seeds 1 and 2 of trial A (commit ced8f50),
    4,118 to 4,909 s on the four seeds of trial C (commit 2dc5445) and 5,004
    to 6,279 s on those of release 2.1 (`runs/release-2.1/`). That rests on
    four netlists and fourteen placements. Why router1 converges so much
    sooner with the floorplan than without it is not shown by the wire counts,
    which are about the same on both kinds of placement. Router2 did not converge on the design (run 3),
    and the crossbar was not narrowed. Since commit 9ff3ff6 the floorplan stops
    place and route when a block RAM or multiplier matches no region or a
    region matches no cell, which `make floorplan-check` (in `make test`) shows
    on a copy of the netlist with bank 3's block RAMs renamed. The host's five
    block RAMs are left to the placer by name. The counts per region go to
    `floorplan.txt` in the seed's folder, not into nextpnr's log, which
    nextpnr 0.11.1 does not open to its scripts.
27. A counter read lags its events by up to 126 engine cycles (1.40 µs), and
    MAPS_SENT the last beats of its trailers by up to 130 (1.44 µs), as the
    interface chapter states. counter_read_lag (CI group) times reads of
    MAPS_SENT at the pins: in 212 reads over 120 frames a read missed its map at
    up to 0.90 µs after the trailer's last bit reached the MAC and showed it
    from 0.95 µs on. The check fails on a bound planted at 0.70 µs
    (counter_read_lag_tight) and on a sweep slowed to every other cycle
    (`tests/tb/removals.txt`). The lag is timed from the SCK edge of the last
    address nibble, the serializer latency is left out, only MAPS_SENT is
    timed because no other counter's events are seen at the pins, and the
    122-cycle sweep with host reads at their limit was not reached.
28. MAPS_SENT counts a map when the last beat of its trailer enters the
    transmitter's serializer (commit 105bffa), and a map whose trailer reached
    the TX FIFO and which training drops or a transmitter reset loses counts
    once in DEADLINE_MISSES (commit 95377f8). The toggles cross to the engine
    through `u_trailer_sync` and `u_dropped_sync` (11.1 ns in
    `flow/crossings.tsv`). maps_sent_training and maps_sent_reset stop a map at
    nine points and find MAPS_SENT equal to the maps the MAC received whole;
    both fail with the count taken at the streamer. Which stopped maps count in
    DEADLINE_MISSES is only bounded there, and the dropped and lost counts were
    shown by a scratch bench of `dba_link` only. The streamer marks a trailer
    that it already counted late with bit 61 of the FIFO word, which the
    transmitter clears. A map discarded whole while the transmitter trains or
    is in reset counts in neither counter, as the interface chapter states. The
    count rests on the ODDRX2F keeping a word it has taken when a reset
    follows, which only the simulation model shows. Every miss reaches the
    statistics one engine cycle later than before. The TX FIFO's assertion
    that no write meets a held write side fired on a copy whose streamer
    ignores its in-reset and training copies (`tests/tb/removals.txt`). The
    second change adds about 490 LUT4 and 520 flip-flops to the synthesized
    design (`runs/maps-sent/`, c3a4210 to 95377f8), and release 2.1 (commit
    42a6646) placed and routed both changes on four seeds.
29. The scheduler's late shift of the later choices is proven equivalent by
    induction from equal states (`tools/equiv_rtl.sh -i`); that the two designs
    reach equal states after reset rests on the valid bits and on reasoning,
    not on a proof.
30. The class's full-length loss and drift runs use one seed (97) and one
    drift setting (full_lb_drift). Two four-frame losses are run, each against
    a run without the loss: full_lb_loss loses link 1 at aligned boundaries
    without lane skew, and full_lb_loss_right loses link 2, 106 µs ahead of the
    others, with lanes skewed (link 2's by 6 bit times). Every check of these
    runs has been seen to fail: five on planted faults of the MAC model
    (`+mac_fault`: a static map left out at a boundary, the relock told late, a
    static map dropped, a report dropped outside the loss, no report timed for
    the class) and the loss outlasting the measured frames on a plusarg. No
    removal patch of the design was written for them. Any report dropped on the
    lost link between the loss and the last rejoin is excused. The expected
    static map takes each context's fractions from the reference model's
    state. The class figure is checked in MAC frames, so at −80 ppm a grant
    within three frames can exceed the nominal 375 µs by up to 0.03 µs (the
    longest measured is 374.41 µs). full_lb_worst and full_lb_stagger require
    no timed report of each class slot, and reports above A_int are counted but
    not required of every slot. The scoreboard's own rejoin limit is fixed at
    ten frames. All these runs used the RTL of release 2.0 (c4514cd), not
    main's. The class's stagger sweeps (133 staggers of full_lb_stagger and of
    full_lb_worst) failed three staggers each (32 to 34 µs) on a fault of the
    class watch, which timed a report whose window opened before the watch
    began; the watch is fixed (commit 9208d21) and those staggers pass on
    main's RTL, but the sweeps were not run again as a whole.
31. The lock sequence table of the interface chapter (section Lock and loss),
    80.41 µs from the start of a sweep and 159.5 µs after training resumes,
    comes from the RTL and a probe in an uncommitted copy of the link bench
    (11,840 to 11,935 cycles), not from a committed run, and the lock tests
    and receiver_lock_time still allow 80.2 µs, stricter than the table.
32. No tool checks that the engine reset reaches the bank write stages later
    than the reset synchronizer's output reaches the first flop of its clocked
    copy, clocked_rst, which the write stages rely on to clear a grant
    register's mixed value before it reaches an EBR (clocking chapter, section
    Resets). `make write-port-reset-check` covers the write ports of the 72 ID,
    SLA and context EBRs and leaves out their read ports and the report EBRs,
    which keep the asynchronous reset because ingest clears them after every
    reset; it takes undefined data bits of unused RAM columns as constants,
    and in its 36-bit mode it counts the port B pins as write inputs.
33. The two copies of the lanes' registered readiness, choice_free and
    lane_free (engine chapter, section Registers between the scheduler and the
    lanes), are kept equal by their common inputs, which only an assertion in
    sched_top checks, in simulation, with no proof.
