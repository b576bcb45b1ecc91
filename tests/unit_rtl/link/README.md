# Link development testbenches

These benches check the MAC link units one at a time and a whole link between
two ends. They are run with `make -C tests/unit_rtl/link <target>` and build
under build/link, or under the folder given as `BUILD=`, with `JOBS` compile
jobs (3) and `SEED` (1) for the benches that take one. `make unit-rtl` runs
lint and every bench of the table.

| Target | Bench | Checks |
|---|---|---|
| lint | | Verilator lint of async_fifo, link_tx, link_activity_monitor, link_rx, ingest and both I/O wrappers, each as the top |
| fifo | fifo_tb.sv | the receive FIFO (150 MHz writer, 90 MHz reader) and the transmit FIFO the other way, under resets of either side alone, overlapping and with the write clock stopped: after each release only words of the writer's current epoch, in order from its first word, refused writes and overflow counts, and a read in the first cycle after each release |
| tx | tx_tb.sv | the transmitter with its FIFO and output wrapper, words checked at the pins by `wire_monitor.sv` against the reference model's CRC-8: training until the peer reports lock, traffic stopped and resumed on the peer's loss, status words with rx_locked = 0 while the own receiver is out of lock, idle fill, every FIFO word once and in order, the transmit latency of words that find the FIFO empty against the budgets chapter's figure less the synchronizer's third cycle, transmitter and engine resets in mid-traffic |
| monitor | monitor_tb.sv | the activity monitor: present 256 cycles after toggling resumes, absent within 64 cycles of the last toggle, short stops and short bursts ignored, engine resets with the clock running and stopped |
| io | io_tb.sv | the input and output wrappers back to back with the clock 100 ps after the data: every lane intact with one lag, 67 taps of 25 ps move a lane by one unit interval, LOADN restores the default, the limit flag rises at the last tap |
| link | link_tb.sv | two link ends wired as in the top level with lane skew beyond two unit intervals: lock from training with each eye about one unit interval wide, single errors dropped without loss, eight errors within 256 words lost and relocked, MAC transmitter reset, a stopped forwarded clock, engine and receiver resets in mid-traffic, lane 3 of B sent a whole word late and then lanes 0, 1 and 3 (lane 2 a word early), with lock attempts after each sweep and no lock for 400 µs, peak rate both ways; no word out of order, repeated or corrupted |
| ingest | ingest_tb.sv | ingest behind a receive FIFO with a scheduler model, every report row of the eight banks compared with a reference after each phase, accepted and rejected counts per port, drops before the first marker and after a receiver reset, the clear after an engine reset over rows filled with other data, one word per engine cycle |

Every run passes only on exit status 0 and a line that begins with `PASS`.
`make -C tests/unit_rtl/link ooc` places and routes each unit out of context
(`ooc_clocks.py`), and a whole link (`ooc-dba_link`, without its I/O wrappers)
with its engine clock at 120 MHz, the only unit that holds the path from the
TX FIFO block RAM into the transmitter. It is not part of unit-rtl.

## Ingest and the clears

The ingest bench's scheduler model follows the clear protocol of the top
level. A clear is requested when a window opens, by a marker or by the
flywheel, and on every marker, for the half that the marker leaves open. The
model issues the clears of the link one at a time as a one-cycle clear_valid,
each once the computation that reads its half has ended, and holds clear_wait
from the request until the clear has run. A marker's hold ends with the next
clear_done of its port. Markers are told apart by their full frame number as
closes, phase corrections, stale markers and jumps. Computations last 20 cycles
in most phases and 3,000 cycles in one, so that clears wait and the FIFO fills.

Besides the table compare, the bench fails on a write into a half whose
computation has not ended, on a report taken while a clear is requested or
running or a marker waits for its clear, on a drain that does not settle
within 200,000 cycles, and when 400 queued reports and four clears take fewer
than 656 or more than 684 engine cycles.

The specification does not say which half the clear of a phase or stale
marker takes. The model clears the open half, as the scheduler does, and the
bench sends such markers before the reports of the window, so the table does
not depend on that choice.

## Beyond the top-level testbench

The top-level testbench sees these units through the maps at the pins. These
benches check the report table row by row, exact thresholds of the activity
monitor, the delay taps and the eye width, and FIFO resets on each side alone
and with a stopped clock.

## Planted faults

| Target | Change in a copy of the RTL | Failure seen |
|---|---|---|
| lint | `ingest.sv`, both window bits placed in the report address | WIDTHTRUNC on line 160 |
| fifo | `async_fifo.sv`, a read taken from an empty FIFO | `rx fifo: word of epoch 64 count 459 read in epoch 65`, `FAIL fifo_tb` |
| tx | `link_tx.sv`, seq advanced by two per word | `tx wire: seq 6 after 4`, `FAIL tx_tb` |
| tx | `async_fifo.sv`, a third flop after the write pointer synchronizer | `tx_tb: payload 15425 took 148702 ps from the FIFO write to the pins, bound 145582 ps`, `FAIL tx_tb` |
| monitor | `link_activity_monitor.sv`, ABSENT_CYCLES 96 instead of 64 | `monitor_tb: present too early`, `FAIL monitor_tb` |
| io | `link_rx_io.sv`, lanes taken in reverse order | `io_tb: lanes do not arrive intact with one lag`, `FAIL io_tb` |
| link | `link_rx.sv`, loss armed at eight failures in 256 words instead of seven | `link_tb: check failed: burst of errors is a loss`, `FAIL link_tb (2 errors)` |
| link | `link_rx.sv`, `link_tx.sv` and `dba_pkg.sv` of commit 7612cfb, whose training payload has no seq in it | `link_tb: A with lanes 1000 a word late: 5 lock attempts, 5 locks`, `link_tb: check failed: no lock with a lane a whole word out of place`, `FAIL link_tb (1 errors)` |
| ingest | `ingest.sv`, clear_wait dropped from the link hold | `ingest_tb: report taken while the link waits for a clear`, with the write into a half under computation, in the phase of flywheel closes with held clears, `FAIL ingest_tb (387 errors)` |

A first lint change, `clear_index + 1'b1` written as `clear_index + 1`, was not
reported, because Verilator does not warn on an unsized constant.
