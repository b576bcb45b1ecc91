# Engine development testbenches

These benches check the engine lane, the banks and their arbiters while they
are developed. They are run from the repository root with
`make -f tests/unit_rtl/engine/engine.mk engine-test` and build under
build/engine. `LATENCY=5` builds the lane and banks with a bank read latency of
five cycles instead of the specified four.

| Target | Bench | Checks |
|---|---|---|
| engine-secded | secded_tb.sv | every single flip of a 72-bit and a 36-bit codeword is corrected and every double flip is reported uncorrectable, over random data |
| engine-arbiter | bank_arbiter_tb.sv | one bank arbiter under saturated and random requests: at most one grant, no grant against a hold, no idle cycle with a request, a waiting lane passed over at most four times, a host read granted within 16 cycles |
| engine-lane | lane_tb.cpp | one lane against a bank model with random grant stalls, random ports of seven kinds, four frames each, records, map end, idle words, rotating start and every context word compared with the reference model; corrected reads and uncorrectable rows in the first sweep |
| engine-lane-cases | lane_tb.cpp | the hand-worked allocation cases in tests/cases through the lane alone, records, map end, rotating start and the listed contexts |
| engine-core | engine_tb.cpp | four lanes and the eight banks with tables loaded through the host port and reports through the ingest port, four ports computed at once, every third frame on four full ports dispatched together; records and map ends against the model, contexts and report rows read back through the host port, host reads of rows under write-back, single and double bit flips planted in stored SLA words, and no host read granted against a write of its word |

The lane bench prints the cycles per slot without stalls and the cycles that a
computation takes beyond 3n. The core bench prints the cycles of four aligned
computations on full ports. Neither bench covers engine resets in mid-traffic,
the scheduler, the builder or the link units.
