# Engine development testbenches

These benches check the engine lane, the banks and their arbiters while they
are developed. They are run from the repository root with
`make -f tests/unit_rtl/engine/engine.mk engine-test` and build under
build/engine, or under the folder given as `BUILD=`, with `JOBS` compile jobs
(3). `make unit-rtl` runs every target of the table below and engine-lint.

| Target | Bench | Checks |
|---|---|---|
| engine-secded | secded_tb.sv | every single flip of a 72-bit and a 36-bit codeword is corrected and every double flip is reported uncorrectable with its data bits left as they arrived, over random data |
| engine-arbiter | bank_arbiter_tb.sv | one bank arbiter under saturated and random requests, with isolated holds and runs of holds as ingest writes a report row: at most one grant, no grant against a hold, no cycle that leaves a lane request ungranted without a host grant, the host granted on an idle bank, a forced host read granted in every cycle that no write holds, a waiting lane passed over at most four times, a host read without runs of holds granted within 15 cycles of its request at the arbiter |
| engine-lane | lane_tb.cpp | one lane against a bank model in the bench with registered grants and random stalls, random ports of seven kinds, four frames each, records, map end, idle words, rotating start and every context word compared with the reference model; the lane holds a granted request and write-back until it sees the grant, presents nothing behind an empty head and one bank per request, and asks for the report row only in a dynamic computation; uncorrectable rows in the first sweep |
| engine-lane-cases | lane_tb.cpp | the hand-worked allocation cases in tests/cases through the lane alone, records, map end, rotating start and the listed contexts |
| engine-core | engine_tb.cpp | four lanes and the eight banks with tables loaded through the host port and reports through the ingest port, four ports computed at once, every third frame on four full ports dispatched together; records and map ends against the model, contexts and report rows read back through the host port, host reads of rows under write-back; in every cycle, no read of a lane or the host meets a write of its row or word in the EBR, and no lane read is granted twice; single flips of stored ID and SLA words corrected by the banks, double flips taken out of the computation, host ID reads a few slots ahead of a lane, and host writes that race the correction a host read starts, at offsets from a held read to a write after the correction |

The lane bench prints the cycles per slot without stalls and the cycles that a
computation takes beyond 3n, counted from the cycle after the dispatch to the
end report. The core bench prints the cycles of four aligned
computations on full ports and how often each planted case occurred, and fails
when a host read was never held or no correction or race was run. Neither bench
covers engine resets in mid-traffic, the scheduler, the builder or the link
units.

Both benches compile the simulation assertions of the lane and the banks, and
a failing assertion stops the run with its message.

engine-lint lints the lanes and banks with `engine_core` as the top. Its port
rst is used both synchronously and asynchronously, as the synchronized eng_rst
is in the design, so `lint_waivers.vlt` waives that use here as the top-level
lint waives it on `dba_top`. The core bench drives the port clocked_rst, the
clocked copy of the engine reset that the banks' write stages take, together
with rst. The core bench's symbol table constructor, which
`--public-flat-rw` writes as one function of some 4,000 calls, did not compile
within 25 minutes at -O1, so code that runs once is compiled at -O0.

## Beyond the top-level testbench

The top-level testbench plants a few bit flips and checks maps at the pins.
These benches check every single and double flip of both code widths, the
arbiter bounds under saturated requests of every lane, every slot's context
word after every computation of random ports of seven kinds, the hand-worked
allocation cases through the RTL lane, and host writes that race bank
corrections at chosen offsets.

## Planted faults

Each target was seen to fail once on a one-line change in a copy of the RTL.

| Target | Change | Failure seen |
|---|---|---|
| engine-lint | `engine_core.sv`, staged reset value `'0` written as `1'b0` | WIDTHEXPAND on line 67 |
| engine-secded | `secded.sv`, encoder overall parity taken over the data only | `0 passed, 67845 failed`, first `FAIL 64 flip 70` |
| engine-secded | `secded.sv`, correction applied whatever the overall parity | `0 passed, 93040 failed`, first `FAIL 64 flips 0 1` |
| engine-arbiter | `bank_arbiter.sv`, host forced after FORCE_AFTER + 2 cycles instead of FORCE_AFTER - 1 | `FAIL forced host read not granted in cycle 14 without a hold`, then `FAIL host granted in cycle 17 of its request` |
| engine-arbiter | `bank_arbiter.sv`, lanes_blocked taken from host_first alone, so that a held forced read keeps the lanes off | `FAIL idle with a lane request`, then `FAIL lane 3 waited 5 cycles` |
| engine-lane | `lane.sv`, fixed plus assured (d_fa) one word too large | `FAIL seed 1 round 1 (small ONUs) frame 3 port 10 n 331: done record count` |
| engine-lane-cases | the same lane change | `0 passed, 210 failed`, first in alloc_weights.txt frame 4 |
| engine-core | `banks.sv`, bit 0 of the corrected ID word inverted before it is written back | `FAIL cycle 20017: ID word of context 5098 not corrected` |

A first choice for engine-core, a bank correction allowed to land in the
cycle of a host write (`!host_lands_id` dropped from fix_lands_id), passed.
The EBR write still gives the host word priority, so the change only drops
that correction, which a later read of the word corrects and queues again, and
holds a read of the correction's row for one cycle. It was not proved
equivalent.

