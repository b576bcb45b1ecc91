# Scheduler development testbench

This bench checks the port deadline scheduler with the timeline builder and the
map streamers (`sched_top`) while they are developed. It drives the scheduler
from MAC models on drifting clocks, with each marker's arrival a link word
after the one before and ingest's taken marker at least a cycle after its
arrival, models ingest, the lanes and the TX FIFOs, and checks every map word
against the reference model. It is run from the
repository root with `make -f tests/unit_rtl/sched/sched.mk <target>` and builds
under build/sched, or under the folder given by `BUILD=`, with `JOBS` compile
jobs (3). `make unit-rtl` runs sched-lint and sched-bench, which passes only
when the bench exits with status 0 and prints `PASS: 0 errors`. sched-full at
its default `RATE` of 0.7 ends with `FAIL: 6 errors`, maps of flywheel closes
up to 67 cycles late, because 0.70 lies below the pass mark of the deadline
budget.

| Target | Checks |
|---|---|
| sched-lint | Verilator lint of `sched_top` and everything below it |
| sched-bench | short frames and maps of at most 40 records in seven scenarios: steady traffic, aligned boundaries with the dispatch order checked against a model of the key, lost, late and stale markers and frame jumps, link loss and rejoin, posted host batches and mode changes, TX FIFO stalls and resets, and an overload that must miss; map contents, modes, generations, clears and deadline misses |
| sched-full | 125 µs frames and maps of 512 records, with the lanes at exactly the pass time of the deadline budget at issue rate `RATE`, over 34 link staggers swept across the frame; the last word of every map on a model of the link, status words included, against the last word deadline of the deadline budget |
| sched-deadline | sched-full at r = 0.72, the pass mark, and 0.75 for seeds 1 to 4, then `tools/budget.py --bench` on the logs |
| ooc-scheduler, ooc-builder | the scheduler alone and the builder with its streamers, placed and routed out of context at 120 MHz on seeds 1 to 4 |

The full-size run stops the MAC markers after six frames, so the last windows of
every port are closed by their flywheels. Flywheels make the four windows of a
link dispatchable within three words, which markers never do because ingest
holds its link after each marker until the clear has run and a dynamic window
waits for ingest, and those windows give the staggered case of the deadline
budget. Every map is held to its deadline less the arrival path of the deadline
budget, which the bench does not model, so a window that a flywheel closes a
guard time after its boundary gets no more time than one that its marker
closes. The run prints the worst slack of each kind of close and the longest
latencies that `tools/budget.py --bench` compares with the measured figures of
the budget.

`SCHED_ONLY=<stagger>` runs one stagger, `SCHED_MAPS=1` prints the dispatch,
pass 3, header and trailer times and the last word on the link of every map,
and `SCHED_PORT=<port>` traces the markers, clears and dispatches of one port.
The bench drives tx_full and tx_reset as the TX FIFO announces them, a cycle
ahead of the state they describe and full with one word still free, and fails
on a word written into a FIFO that holds 512 words or that the flags of the
cycle before showed full or in reset.
The bench does not model the time a marker takes from the MAC to the scheduler,
and its lanes take a fixed time, so bank conflicts appear only through `RATE`.
Its ingest takes a marker a cycle after the arrival when nothing holds the
link. At the ports of `sched_top` the design's takes it two cycles after, or
one when the toggle and pointer synchronizers catch the change at different
engine edges, so the bench gives the scheduler the closest order it can see.

## Beyond the top-level testbench

The top-level testbench runs the scheduler with real lanes, whose issue rate
it cannot choose, and judges it by the maps at the pins. This bench also checks
the dispatch order against a model of the key in every round, lost, late,
stale and jumping markers of chosen ports, TX FIFO stalls, and the full-size
deadline over 34 staggers at a chosen issue rate.

## Planted faults

| Target | Change in a copy of the RTL | Failure seen |
|---|---|---|
| sched-lint | `scheduler.sv`, clear entry assigned from the loop index without its 3-bit cast | WIDTHTRUNC on line 684 |
| sched-bench | `scheduler.sv`, a ready port eligible for dispatch while it is still computed | `overload: cycle 11602: port 3: half 0 cleared during its computation`, `FAIL: 4 errors` |

