# Top-level testbench

The testbench runs `dba_top` in Verilator against the C++ reference model. The
design sits in `tb_top.sv`, which generates the 25 MHz reference, models the
QSPI pull-ups and counts the engine probes. Everything else at the pins is
driven from C++: three MAC models on their own drifting clocks, a QSPI host and
a scoreboard that recomputes every map with `dba::compute_port`.

## Simulation time

Verilator runs with `--timing`, because the PLL and I/O primitive models use
delays. A small scheduler in `kernel.cpp` advances time to the earlier of the
model's next time slot and the next event of the C++ side, so the MAC clock
edges and QSPI edges fall at their own times and the model is evaluated only
when an input changes or a delay expires. Time is counted in picoseconds.

The MAC transmitters toggle their forwarded clock with edge-aligned data every
half period of 300 MHz, offset by the link's ppm and a slow sine drift. The MAC
receivers sample the design's lanes 833 ps after each edge of the design's
forwarded clock, without an evaluation of their own.

The MAC receivers see a pin change only at the evaluation that makes it, so a
model must never wait on `#0`. Verilator resumes such a wait without waking the
logic that reads its result, and the change then reaches the pins at whatever
later time the model is next evaluated. The MAC receivers would then slip a
bit whenever other delays in the design move the evaluation times, so the
DELAYF model passes an edge on at once at tap 0.

## MAC model

Each MAC follows the interface specification. Its transmitter sends training
while the last status word from the design reports loss
(`+mac_training=own_or_peer` also trains while its own receiver is out of
lock, the rule of an earlier draft), a status word
every 128 words (256 in `status_cadence`, and every k words while it trains with
`+linkM_training_status=k`), a marker at every boundary of each
port and the reports of window N only after marker N. Reports not sent before
the next marker of their port are dropped and counted. After a marker that is
lost or held, the reports of the port wait 6 µs, because the design rejects a
report until its flywheel has opened the window. That happens 2 µs after the
boundary at the earliest and only once the clears of the link's other windows
have passed ingest, which takes up to about 4.6 µs on a link whose four
boundaries are aligned.

Every Alloc-ID has a queue fed by a seeded arrival process that depends only on
the seed, the port, the slot and the frame, so two runs with the same seed see
the same arrivals. At each boundary the MAC applies the map of that frame, or
the standing static map, serves each queue from its grant and schedules a
report for every grant with report_request set, at the end of its burst. An
Alloc-ID that is never granted never reports.

A test can also send one report of a slot at a chosen time, granted or not, and
send the MAC's status words with a bad CRC-8 (two in 256 words, below the loss
threshold). The link tests add words of their own, sent ahead of the reports
with any type and payload, a seq that skips ahead or a bad CRC-8; a flood of
reports of one port beyond its n, with nothing but status words among them;
reports and markers with their reserved bits set; idle words with a payload;
a window whose reports are never sent; and one word cut short by whole beats.
The MAC can also repeat the report of one slot: in a run of words started at
once or at every marker of the link, every N-th word is that slot's report in
its port's current window, with the slot's queue as demand, ahead of the other
reports. The repeated reports count as sent like any other, so the last one of
a window is the one the scoreboard uses.

The receiver aligns on 32 consecutive training words that pass CRC-8, checks
seq and CRC-8 on every word, declares loss on 8 CRC errors in 256 words, a seq
error or a stopped clock, collects maps and checks the trailer count, the map
CRC-32 and the reserved bits. A map that completes is applied by the static map
rule of the specification.

## Checks

| Check | Where |
|---|---|
| every record, the trailer count and CRC against `dba::map_payloads` | scoreboard |
| generation consistent with committed batches and mode changes | scoreboard |
| last map word before boundary minus LEAD_TIME, slack of every map | scoreboard |
| a map for every boundary of every port in steady state | scoreboard |
| maps of a link one at a time, no record or trailer outside a map | MAC receiver |
| static after loss only on a link that lost lock | scoreboard |
| first map after relock from the first window after relock, within ten frames | scoreboard |
| no dynamic map from a window that opened before the first marker after a reset | scoreboard |
| every grant ends inside the capacity | scoreboard |
| no idle surplus while a reported demand is unmet | scoreboard |
| a status word in every 256 words from the design | MAC receiver |
| data lanes edge-aligned with the forwarded clock | MAC receiver |
| registers, counters and table reads | tests |
| ECC_CORRECTED and ECC_UNCORRECT at zero after a run, or at the counts of the errors a test plants | tests |
| no EBR of a bank is read at an address that its other port writes in the same cycle, grants name the lane's head, corrections write the word in the EBR, host read waits and their bounds, a lane request left ungranted only in the cycle of a host grant, write-back places and lane ends, no host write lands while its port is computed | simulation assertions in `banks.sv`, `lane.sv` and `engine_core.sv`, which stop the run |

A simulated EBR that is read and written at one address in one cycle returns
the stored word with bit 0 inverted, as a stand-in for the undefined data of a
DP16KD. A read that meets a write therefore shows in the ECC counters of any
test that checks them.

The scoreboard recomputes the frames whose maps the MAC missed, in the mode the
design used. A window that closed after a loss of its link and opened before
the port's first marker after relock was computed static after loss, and every
other one in the mode of the last map received.

Link errors and missing maps are excused only while a reset or loss that the
test caused is in progress. A map header inside an unfinished map is excused
after an engine reset until the next complete map, because the reset ends the
map in flight without a trailer. Deadlines are checked from three frames after
provisioning, because the reset values of the per-port registers (512 slots)
cannot meet the short frames of CI.

## Running

The build reads the design's file list from `rtl_files.f` (Verilator `-f`
syntax, paths from the repository root), and the lists it names with `-f` are
followed for the build's dependencies.

```
make -f tests/tb/tb.mk tb          # build and run the CI list
make -f tests/tb/tb.mk tb-full     # full-length runs, with the issue-rate probes
make -f tests/tb/tb.mk tb-worst    # the worst bank-conflict pattern only
make -f tests/tb/tb.mk tb-stagger-sweep TB_JOBS=3   # stagger of link 2 swept across the frame
make -f tests/tb/tb.mk tb-coverage # line coverage of rtl/ by the CI list
make -f tests/tb/tb.mk tb-removals # each removal test against its copy of the design
make -f tests/tb/tb.mk tb-netlist TB_JOBS=4   # smoke test on the synthesized netlist
make -f tests/tb/tb.mk tb-build    # build only
build/tb/obj/Vtb_top +test=smoke +case=tests/cases/tb_basic.txt
```

The CI run (`make tb-ci` and the `tb` target) takes the groups `ci` and `lb`,
the latency-bound class tests (`--group ci,lb`).

`run_tests.py` runs the list in `tests.txt` in parallel and prints a PASS or
FAIL line for every test and `N passed, N failed` at the end. A test that is not
built, times out or prints no verdict fails. A planted fault (`expect=fail`)
passes only if the run fails, and with `caught=TEXT` only if an error line of the
log contains TEXT, so that it is caught by the check it was planted for. Logs
are in `build/tb/runs`. `tb-full` builds with `DBA_PROBES` into
`build/tb/full`. Its 32 entries took 11.1 minutes of wall time in the release
run of commit 42a6646, beside the other stages of that run. 21 of them took 5.5
minutes at `TB_JOBS=4` on a machine shared with place and route, 53 to 64 s a
run for 3.5 ms of simulated time (commit bd15ff2, `runs/full-length/`). `tb-worst`
writes its full_worst log and slack file into the same run folder, over those
of `tb-full`.

| Plusarg | Meaning |
|---|---|
| `+test=NAME` | test to run |
| `+case=FILE` | provisioning, traffic and clocks |
| `+frames=N`, `+frame_us=T`, `+seed=S` | override the case file |
| `+stagger_us=T` | boundaries of link 2 this far ahead of links 0 and 1 |
| `+timeout_us=T` | simulated time limit, 20,000 µs by default |
| `+trace` | one line per map received |
| `+slack=FILE` | port, frame, boundary time and slack of every map |
| `+digest_out=FILE`, `+digest_in=FILE`, `+digest_ports=MASK` | write or compare the maps of a reference run |
| `+preload`, `+dba_table_init=FILE` | ID and SLA tables written to FILE and loaded into the banks at time 0 instead of over QSPI |
| `+dba_table_flips=FILE` | stored bits of preloaded words flipped after their check bits are added, a line `TABLE CONTEXT BIT` each (table 0 ID or 1 SLA, context in hexadecimal), `#` lines ignored |
| `+uncorrectable_data` | ecc_uncorrectable_word: the data of an uncorrectable read must be the stored data |
| `+table_init_fault=data\|context` | planted in FILE: bit 2 of the first SLA word flipped, or the first SLA word swapped with the first different one |
| `+dba_table_flip=BIT` | bit BIT of the first SLA codeword flipped after its check bits are added |
| `+dba_context_flip=C`, `+dba_context_bit=B` | bit B (3) of the stored context word of context C inverted at time 0 |
| `+scrub_frames=N` | bank_context_scrub: frames between the two counter reads (4) |
| `+batch_entries=N`, `+attempts=N` | bank_row_reads: entries per batch (64) and batches (12) |
| `+dba_table_flip_table=T`, `+dba_table_flip_context=C` | flip in table T (0 ID, 1 SLA) of context C (decimal) instead |
| `+report_spread=F` | full length: reports due at random over the first F of the window (0.9), 0 for the end of their bursts |
| `+issue_pass=R` | full length: pass mark of the issue rate (0.72) |
| `+host_reads=TABLE` | full length: table reads (id, sla, context or report) as fast as the QSPI port allows while the probes count, one TABLE_CMD write each |
| `+host_read_context=C`, `+host_read_half=H` | context and report half of those reads (0, 0) |
| `+trace_sweeps` | full length: a line at the start and end of every bank sweep of a lane |
| `+resets=LIST` | resets of `reset_each_domain`: engine, receiver, transmitter, pin |
| `+linkM_training_status=k` | the MAC of link M sends a status word every k words (2 to 256) while it trains, so k − 1 training words lie between two status words |
| `+quiet`, `+error_limit=N` | less output |
| `+late_frames=N` | deadline_misses: frames measured with the lead raised (3) |
| `+marker_path_ns=T`, `+arrival_path_ns=T` | marker_path: the marker path and the arrival path of the deadline budget in ns (273.334, 262.223), planted shorter by marker_path_short and arrival_path_short |
| `+long_slots=N` | model_clear_waits: slots of the long window (448) |
| `+port=P`, `+rounds=N`, `+race_slots=N` | model_batch_race: port (0), commits (18) and its slot count (128) |
| `+rounds=N` | table_reads_in_traffic: rounds of one context read and two report reads (12) |
| `+host_read_half=open` | full length: report row reads in the half of the open window of their port, TABLE_ADDR written again at each of its boundaries |
| `+repeat_context=C`, `+repeat_every=N`, `+repeat_words=W` | full length: after every marker, every N-th (1) of the next W (128) words of each MAC is the report of slot C mod 512 of local port C div 512 mod 4 |
| `+slot=S`, `+repeat_us=T` | report_row_drain: the slot of port 1 whose report the MAC repeats (3), and for how long (30 µs) |
| `+static_cut_us=T`, `+pass3_cut_us=T` | engine_reset_cut: the two engine resets, this long after port 0's boundary (3.5 and 15.5 µs) |
| `+coverage=FILE` | coverage data of a `TB_COVERAGE=1` build (coverage.dat) |
| `+figure_frames=F` | the class tests: frames from a report to its grant that the figure allows (3) |
| `+least_figures=N`, `+least_bursts=N` | lb_latency_at_pins, lb_four_classes_one_port: reports within credit each class slot must have had checked (3), and of them above A_int (1). Over 60 frames of tb_lb every class slot has at least three |
| `+port=P`, `+slot=S` | lb_bucket_fill_drain (0, 4), lb_four_classes_one_port (port 5), lb_host_provisioning (slot 4, and the slot after it for the batch in a computation), lb_context_ecc (5, 4) |
| `+local_port=Q`, `+slot=S`, `+loss_frames=N`, `+no_loss` | lb_link_loss_rejoin: the class slot of link 1 read back (1, 4), the loss (4 frames), or the reference run without it |
| `+class_figure` | full length: the checks of lb_latency_at_pins on every port that holds the class, with `+least_figures` (1) and `+least_bursts` (0) and a summary line naming the longest figure, its Alloc-ID and port, and the bound |
| `+loss_link=M`, `+loss_after=F`, `+loss_frames=N` | full length: the forwarded clock of link M stops F frames (6) into the measured frames, at 0.4 of its ports' frame, for N frames (4) |
| `+rejoin_frames=N`, `+static_offset=W` | full length with a loss: frames allowed from the relock to the first map that is not static after loss (10), and words added to every grant of the provisioned static map that the maps are checked against (0) |
| `+fill_frames=N`, `+pass3_cut_us=T` | lb_engine_reset_mid_pass: frames before the cut (4) and the reset this long after port 0's boundary (15.5 µs) |
| `+port=P`, `+burst_markers=N`, `+settle_frames=N` | marker_burst_back_in_step: the port (10), the markers sent after marker K (4), and the frames after the first regular marker before the checks start (3) |

`TB_THREADS` and `TB_COVERAGE=1` pass `--threads` and line and toggle coverage
to Verilator, and the run then writes `coverage.dat` (`+coverage=FILE`).

## Tests

| Test | Case | What it adds to the checks above |
|---|---|---|
| smoke | tb_basic | aligned boundaries, register and counter checks |
| skewed_reports | tb_skewed | staggered boundaries, reports at the end of the window on link 0 and after the marker on link 1 |
| drifting_clocks | tb_drift | ±150 ppm with up to 60 ppm of drift, lanes skewed by whole bits, fractional rates |
| status_cadence | tb_basic | MAC status words 256 words apart |
| sla_write_generation | tb_drift | posted SLA and register batches in mid-traffic, static by host, a rejected batch, a loss of link 2, table read-back |
| link_loss_mid_frame | tb_basic | link 1 clock stops for four frames; other ports compared with `link_loss_reference` |
| link_loss_one_direction | tb_basic | link 0 lost on CRC errors while maps still reach the MAC |
| long_loss_relock | tb_drift | link 2 down for 15 frames with drifting clocks |
| lost_marker | tb_basic | eight markers lost to CRC errors, two in a row on port 5 |
| report_crc_errors | tb_basic | 5% of reports with a bad CRC-8, at most three in 256 words |
| flywheel_clear | tb_basic | markers of ports 0 and 1 lost at one boundary and the reports of port 1 sent 1.5 µs to 3.25 µs after it, so some meet the window's clear still waiting. Reports that REPORTS_REJECTED counts are taken back, and every other one must be in the map |
| transmitter_training | tb_basic | the MAC receiver of link 1 fails for three frames, so the design trains. MAPS_SENT and DEADLINE_MISSES must not move while it trains, no map may reach the MAC after its boundary, and training words and maps must follow the relock |
| reset_engine, reset_receiver, reset_transmitter, reset_pin | tb_basic | each reset alone in mid-traffic, accesses during and right after it |
| poll_after_silence | tb_poll | an Alloc-ID with F = 0 is polled and reports again |
| silent_alloc_id | tb_silent | an Alloc-ID goes silent after a large report and never regains it |
| map_end_in_frame | tb_onus | one Alloc-ID per ONU with 16 words of overhead |
| idle_surplus | tb_surplus | light and heavy Alloc-IDs behind shared ONUs |
| preload | tb_basic | smoke with the tables preloaded |
| preload_flipped_bit, preload_wrong_context, preload_corrected_bit | tb_basic | planted preload faults, caught by the record comparison or by the ECC counters |
| deadline_misses | tb_basic | LEAD_TIME of ports 0, 6 and 11 raised to a frame less 10 engine cycles, so that the deadline of every map of those ports falls before the marker that closes its window. Between two reads of each port's counters, taken in the quiet part of its frame, their DEADLINE_MISSES must count exactly the maps that the MAC received, every one of them late at the MAC, and no other port's may move. MAPS_SENT counts every map, alarm bit 5 and irq_n follow the misses, and nothing counts once the lead is back |
| model_static_maps_during_loss | tb_basic | the design's receiver of link 0 loses lock on CRC errors while the MAC's receiver stays locked: maps of frames n + 2 on are static after loss and at the MAC before their boundaries, and the MAC never receives a training word |
| model_status_during_training | tb_basic | the design's receiver of link 1 fails, the MAC trains and its own receiver fails before the design can report its relock. LINK_STATUS must show the design locked with the peer not locked, and while the MAC's status words are lost the design trains with the MAC locked, a status word at least every 256 words |
| model_rejoin_own_marker | tb_rejoin | the clock of link 0 stops for 1.7 µs just after port 0's boundary, with two reports of port 0 sent into it. The first marker after the relock must be port 1's, and each port's first dynamic map must come from the window its own first marker opened |
| model_clear_waits | tb_overrun | window k of port 0 gets 448 slots and loses its closing marker, so its computation outlasts the frame. During it the report row of window k still reads as accepted, a batch committed after marker k + 2 and the running computation hold window k + 1, the map of frame k + 2 misses and is counted once, and a report of window k + 2 sent right after its marker lands in the cleared half |
| model_batch_race | tb_overrun | ID and SLA batches of port 0 (128 slots) committed at offsets that a bisection moves onto the dispatch of its window, to within one engine cycle. Every map comes from one generation, and commits land on both sides of the dispatch |
| format_errors | tb_basic | on link 1, two words of each of the eleven types that the design does not receive, idle words with a payload, and every report and marker with its reserved bits set. FORMAT_ERROR_1 must count exactly the foreign words, the other counters nothing, and reports beyond n or for another window count only in REPORTS_REJECTED |
| short_word | tb_basic | one word of link 2 loses its last beat, so every later word is misaligned. The design must report the loss to the MAC within 10 µs, set alarm bit 2, train, and its ports rejoin |
| sequence_error | tb_basic | three lone CRC-8 errors leave link 0 locked, because the seq check counts the bad words; then a good word whose seq skips ahead is a loss |
| lane_deskew | tb_basic | the lanes of link 1 skewed by 0, 8, 5 and 2 bits (up to two beats), then moved to 7, 0, 8 and 3 bits in mid-run, so the receiver loses lock and deskews again |
| rx_fifo_overflow | tb_link | a second marker right after marker K of port 0 closes window K at once, so ingest of link 0 waits for the clear behind the 512-slot computation of window K − 1, about 18.7 µs, while the MAC sends 26 µs of reports of port 1 beyond its n. Every report must be counted either in RX_DROPPED_0 or in REPORTS_REJECTED, at least one dropped, alarm bit 6 and irq_n must follow, the link stays locked and nothing else moves. About 50 words are dropped, so the test depends on the computation outlasting the 512-word FIFO |
| posted_queue_full | tb_basic | 64 posted SLA writes of port 2 fill the queue. A further table write and an N_SLOTS write are dropped with alarm bit 7, the commit discards the batch, and a batch of 63 entries that writes entries several times is then applied whole and in posting order |
| training_drops_queued_words | tb_link | the MAC's receiver fails 2 µs into the 512-record map of port 4, so the design trains with most of that map in its TX FIFO. After the training no record or trailer may reach the MAC outside a map |
| tx_fifo_full | tb_link | the transmitter of link 1 takes no word from its FIFO for two frames from the header of port 4's 512-record map, so the streamer fills the FIFO and the maps due meanwhile queue behind it. Afterwards the streamer must have waited for room in the middle of a map in at least 100 engine cycles, the FIFO's assertions must hold for every write, the later maps of the link must reach the MAC whole, and each port of link 1 may have at most two deadline misses, the other ports none |
| control_reset | tb_basic | PLL_UR out of lock for 2 µs in mid-traffic, 4 µs into a 13-word read, which resets the ctrl and eng domains and nothing else (the ctrl domain has no reset of its own). The rest of the read gives all ones, CONTROL, ALARM and ALARM_MASK clear, irq_n goes high, no link loses lock, and a first read or write started 0 to 200 ns after the release, in 10 ns steps, is either ignored whole or served, and served from some offset on. Every release falls on a 200 ns grid, whole periods of the reference, control and engine clocks, so that all offsets count from one clock phase |
| control_reset_abandon | tb_basic | a burst write whose nibbles repeat a write of 0xAA to ALARM_MASK is cut by a PLL_UR reset that ends at each of 14 SCK phases. The abandoned transfer must write nothing |
| table_reads_in_traffic | tb_basic | context words and both report halves read while maps flow. A context word must be one that the model wrote back in a computation the read can have met, and a report row the last report of its slot that the MAC sent in that window before or during the read |
| map_drop_counted | tb_map_drop | one window of port 0 is static by host with 512 records, so its map holds the transmitter of link 0 for 17 µs, longer than a frame. Ports 1 to 3 are static by host with a lead of a frame less 10 engine cycles and each has a map dropped behind it. Between two reads of each port's counters, DEADLINE_MISSES must count every map computed, sent or dropped, and MAPS_SENT only the maps the MAC received |
| map_abandon_counted | tb_abandon | a transmitter reset in the middle of port 0's map of 258 words. DEADLINE_MISSES of port 0 counts the abandoned map once and MAPS_SENT does not count it. The maps discarded during the reset and the training after it count in neither, on every port |
| flywheel_outlier | tb_flywheel | port 0's flywheel is probed by losing a marker, which makes the map of that window arrive a period and a guard time after the last marker. A boundary half a frame early must leave the period as it was, and frames shortened by a fifth for good must replace it after three markers |
| window_drop_waiting | tb_window_wait | ports 4, 5, 8 and 9 sweep 512 slots at once and hold the four lanes for about 19 µs. Port 0's window closes 2 µs later and waits for a lane, so the close of its next window drops it. Its map never comes, the next window is computed, and its reports reach no later map |
| window_drop_own_overrun | tb_window_overrun | port 0's own computation of 512 slots outlasts two frames, and the clear that waits for it holds ingest of link 0 for about 11 µs. The arrival of marker k + 3 closes window k + 2 at its boundary and drops k + 1, whose map never comes. k + 2 is computed after k, its reports reach its map, and the static maps of ports 1 to 3 stay on time |
| ecc_corrected_words | tb_ecc | single-bit errors planted in an ID and an SLA word that lanes read and in an SLA word that only the host reads. Each is counted once in ECC_CORRECTED, sets alarm bit 3 and is written back corrected, so later reads count nothing, and every grant comes from the corrected words |
| ecc_uncorrectable_word, ecc_uncorrectable_data | tb_ecc | two check bits flipped in an SLA word that no lane reads. Every host read of it ends with error = 1, counts in ECC_UNCORRECT and sets alarm bit 4, and is never counted as corrected. ecc_uncorrectable_data also expects the stored data |
| unmet_demand_limits | tb_limits | CAPACITY and BURST_OVERHEAD written past their range and N_SLOTS written 0, demands of 2^24 − 1 and past 16 and 18 bits planted in every window, maxima of 2^18 − 1 quarter words whose unmet demand reaches 65,536 words, and a demand below the fixed grant, whose unmet demand must stay 0 |
| poll_age_limit | tb_poll_age | 262 frames of 6 µs. poll_age of slots that are never granted stays at 255 on a dynamic and a static port, read from the context table, and a port polling at the interval 255 polls in its 256th map. It runs 1.9 ms of simulated time, about 25 s of wall time |
| lane_skew_bound | tb_basic | the lanes of link 2 reach the pins 6 bit times apart, the largest skew the receiver accepts whatever the clock, in four patterns: lane 3 latest at 0, 2, 4 and 6 bits and at 2, 4, 6 and 8, lane 0 latest at 7, 5, 3 and 1 and at 9, 7, 5 and 3. The first is trained from reset and each other after a loss. The earliest lane sits 0 to 3 bits after the forwarded clock, so the beat boundary meets every position of the word and some pattern needs two beats of deskew. Each pattern must lock, keep its lock for five frames, move REPORTS_ACCEPTED of all four ports and bring each a dynamic map |
| generation_after_discard | tb_basic | port 2: a batch broken by a 65th write to the full posted queue, a batch with an entry of port 3, then an empty commit. Each commit completes with error = 0, the first sets alarm bit 7 and not bit 8, the second bit 8. STATUS and every map header keep the generation over the first two and move it by one after the empty commit |
| window_drop_counted | tb_window_wait | the scenario of window_drop_waiting. Between two quiet reads, DEADLINE_MISSES of port 0 moves by exactly one, for the window dropped without a computation, while every map of port 0 reaches the MAC before its deadline and MAPS_SENT counts the maps received |
| map_abandon_second_dispatch | tb_abandon_second | port 0 static by host in 7 µs frames, with N_SLOTS raised for one window so that its map takes about 10 µs (300 slots) and then 17 µs (512 slots) on the link. The 300-slot map is still sent when the port is dispatched again, reaches the MAC whole and late, and the next map follows on time, one miss. The 512-slot map is given up at the second dispatch of the port after its own, seen as the next header on the link, the map of the window between never comes, and the map after it is on time. That dispatch must count two misses, one for each map |
| deadline_misses_on_time | tb_marker_run | smoke with ports 1 to 3 of link 0 1 µs apart in 7 µs frames, so the ingest holds after their markers join into one run. Every map reaches the MAC at least 2.1 µs before its deadline, so DEADLINE_MISSES must stay 0 |
| batch_behind_other_port | tb_batch_behind | port 0 sweeps 512 slots, about 19 µs, and port 4's window closes 14 µs after port 0's. In two rounds a batch of port 0 is committed during port 0's computation and one of port 4 behind it, both about 7 µs before port 4's window closes. Port 4's map of that window must end within 3 µs of the close with the old generation, and the next maps of both ports must carry one more |
| bank_context_scrub | tb_bank | slot 5 of port 2 is invalid and its context word holds a flipped bit. ECC_CORRECTED stops counting after the first computation, the ECC alarms stay clear after a clear, and the word reads back as the initial context |
| bank_row_reads | tb_basic | twelve batches of 64 writes of the ID word of context 515, each with two SLA reads of the same row while it runs, the read started 10 ns later in each batch. About one read in six meets an ID write in its EBR cycle, and ECC_CORRECTED and ECC_UNCORRECT must stay at 0 |
| statistics_totals | tb_basic | between two reads of each port's counters in the quiet part of its frame, GRANTED_WORDS moves by the sum of the grants of the maps the MAC received and IDLE_WORDS by the capacity less each map's end |
| marker_path | tb_basic | markers of all four ports of link 1 and of port 0 lost at one boundary each. The first marker of a link arrives at the scheduler within the arrival path of the deadline budget after its boundary and the k-th within k − 1 words more, ingest takes the first marker of a link within the marker path and the k-th within k − 1 holds more, the first window of a link closes within the arrival path and the guard time, and every window within the arrival path and three words by its marker, and within those and the guard time by its flywheel, each plus the 18 cycles of the visit; no marker is taken by ingest before its arrival reaches the scheduler |
| receiver_lock_time | tb_basic | the receiver of link 1 loses lock on errors and locks within the interface chapter's 159.3 µs after the MAC's training resumes; the clock of link 2 stops for 30 µs and its receiver locks within 3.0 + 80.2 µs after the clock returns with training |
| training_status_8, training_status_32, training_status_40, training_status_16, training_status_all_links | tb_basic | the MAC sends a status word every 8, 32, 40 or 16 words while it trains, on one link, or every 8, 16 and 32 words on links 0, 1 and 2. The forwarded clocks of those links start when the ID register reads and stop for 30 µs four frames after provisioning. After each start the receiver must lock within the interface chapter's 3.0 + 80.2 µs, LINK_STATUS must show it, a status word with rx_locked = 1 must reach the MAC within 256 words, and the MAC must send no more training words. After the relock every port of the link must get a dynamic map within ten frames. |
| full_aligned, full_stagger, full_stagger_* | tb_full, tb_full_stagger | 125 µs frames, 24 frames measured, every one of the 6,144 Alloc-IDs reporting in every window and no report dropped, slack of every map, issue rate at least 0.72 |
| full_worst | tb_full_worst | the same checks on the worst bank-conflict pattern, with host table reads at their bound, every one of which must reach a bank |
| full_stagger_report_hold, full_stagger_2us_report_hold | tb_full_stagger | the staggered case with the report rows held: every MAC sends the report of slot 5 of its local port 0 as each of the 128 words after a marker, so that ingest writes that row in every cycle of its drains, and the host reads the row of port 0 in the open half at the QSPI bound. A read that ingest holds may still be busy at the next TABLE_CMD, so these runs only require every read granted to have been commanded. Run at a stagger of 0.1 µs and of 2 µs, where the full-length runs show the budget's staggered case |
| report_row_drain | tb_long_port | a second marker right after marker K of port 0 holds ingest of link 0 for the clear behind the 512-slot computation of window K − 1, about 19 µs, while the MAC sends only reports of port 1 slot 3, so the receive FIFO fills with them and ingest writes their row in every cycle of the drain. The host reads that row with one TABLE_CMD after another. Every read must be granted within the 791 engine cycles of the interfaces chapter, at least one must have waited past 16 cycles, ingest must have written the row in at least 256 consecutive cycles, and the row must read back as the slot's last report |
| posted_word_read | tb_long_port | twice, once for an SLA and once for an ID word of port 0: a batch of a CAPACITY write and that word is posted, read back, committed 1 µs after the port's boundary so that it waits for the 512-slot computation, read back again and read once more after it is applied. While TABLE_STATUS shows the word's entry posted, the read must return the old word and CAPACITY the old value, and the new ones once the batch is applied |
| engine_reset_cut | tb_reset_cut | port 0 sweeps 512 slots with a fixed rate of a quarter word each, so every computation moves every context, and its ID words each hold one flipped bit. The first engine reset falls 3.5 µs into the first static sweep, while the banks correct a word in nearly every cycle; the second 15.5 µs after a boundary of the dynamic port, in pass 3 and in a batch of 48 SLA writes of port 1 committed just before. After each reset, contexts read over the host port must each be the one before or after the cut computation, the written ones a prefix of its sweep, which the test finds by bisection and gives the scoreboard; the batch must end after one entry, the posted queue be empty and the batch whole once repeated; and ECC_CORRECTED must count the words left flipped, between 20 below and exactly the number not written back. Every later map must match the model |
| model_correction_written | tb_basic | the ID word of port 1 slot 3 (context 515, row 64 of bank 3) preloaded with a data bit flipped after encoding. ECC_CORRECTED counts the first corrected reads and must not move over the next four frames, ECC_UNCORRECT stays 0, every map matches the model and a host read returns the provisioned word. The word is not in row 0, which an idle bank reads, so that a correction written with the check bits of the word before it writes a different word |
| model_context_write_back | tb_basic | the context words of port 0's eight slots read over the host port, one per frame in the quiet part of the port's frame, against the reference model's contexts |
| lb_latency_at_pins | tb_lb | every port holds the four other classes and three latency-bound slots with bursty traffic, within the class's provisioning rule, which the test recomputes from the tables. Every grant of every dynamic map must be at least pass 1's want under the rule, min(F_int + min(d, credit), M_int), and at most M_int. A class report of window N that asked d ≤ credit with F_int + d ≤ M_int must be granted at least F_int + d in the map of frame N + 2, and at the MAC pins the grant must start less than three frames after the report's first bit, from the boundary of frame N + 2 and the port's word time (frame over C), end before boundary N + 3, and the report must leave after boundary N. Over 60 frames every class slot must have three such reports checked, one of them above A_int, and each of them timed unless its boundary N + 3 comes after the run |
| lb_four_classes_one_port | tb_lb | the checks of lb_latency_at_pins over 60 frames, and on port 5 the grants of each slot summed over the run: at least its fixed rate, its whole assured rate in every map whose report asked for it, and no more than its maximum. The port must hold a fixed, an assured, a non-assured, a best-effort and a class slot |
| lb_bucket_fill_drain | tb_lb_fill | slot 4 of port 0 reports nothing for eight frames and then bursts above its credit. Its context word is read through the host in the quiet part of every frame and must equal the model's; the bucket must rise by A_int a computation, reach its depth of 256 words, never exceed it, and be drawn down by a burst. Between a read after start and one at the end, LB_CREDIT_WORDS and LB_SHORTFALLS of every port must move by the model's sum of a_used and count of slots left with unmet demand after pass 1, both nonzero on port 0. Slot 4 of port 0 is owed no report within credit here |
| lb_link_loss_reference, lb_link_loss_rejoin | tb_lb_loss | the clock of link 1 stops for four frames in mid-frame. Slot 4 of port 5 is silent, so its bucket is filling when the loss begins. Twice during the loss its bucket must read as the last dynamic computation before the loss wrote it, clamped, and that must not be 0, because the static computations hold it, the ports must rejoin within ten frames of the relock, and the maps of links 0 and 2 must equal those of the reference run without the loss |
| lb_engine_reset_mid_pass | tb_lb_reset | port 0 sweeps 512 class slots whose buckets all grow by one word a computation. An engine reset 15.5 µs after a boundary cuts the dynamic computation, and the contexts must follow the rule of engine_reset_cut, buckets included: each as before or after the cut computation, the written ones a prefix of its sweep, which the scoreboard then takes up |
| lb_host_provisioning | tb_lb_long | port 0 sweeps 512 slots, and its silent class slot 4 holds a full bucket of 256 words. Posted batches lower its depth to 64 words below the stored bucket, raise A, take the slot out of the class (bucket written 0) and back in, and twice change A and w of slot 5 in a batch committed 2 µs into the port's computation, whose map must keep the old generation while the next one carries the new. Every map must match the model and meet the checks of lb_latency_at_pins, and every context read must equal the model's. Its silent slot 4 is owed no report within credit |
| lb_context_ecc | tb_lb | a stored bucket bit of slot 4 of port 5 is inverted between computations: ECC_CORRECTED must move by 2 (pass 1 and pass 3) and the maps and the written-back context match the model. Then two stored bucket bits: the host read must return them as stored with error = 1, the next computation must take the slot as invalid (no record, initial context, bucket 0) and ECC_UNCORRECT move by 3, the host read and the two lane reads. The test first checks that the low 14 bits of the bucket are stored from bit 30 of the stored word, which holds whether or not bits 63:58 are stored. The word before each inversion is the model's, taken at 0.35 of the frame, because a table read takes about 8.6 µs of the 20 µs frame and the read after the two-bit inversion must end before the window closes |
| full_lb_worst, full_lb_stagger | tb_full_lb_worst, tb_full_lb_stagger | the checks of the full-length runs, with slots 16 to 47 (worst pattern) or 448 to 511 (staggered case at 2 µs) of every port in the latency-bound class with bursty traffic. The worst pattern's pass 3 starts are those chosen without the class. With `+class_figure`, every grant is checked against pass 1 and every class report within credit is timed at the pins. Most bursts of these cases exceed the credit, so no slot is owed a number of timed reports |
| full_lb_drift | tb_full_lb_drift | the checks of the full-length runs and of `+class_figure`, with slots 448 to 511 of every port in the class and bursts that mostly fit the credit, so that every class slot must have three reports within credit checked and timed. The MAC clocks are those of drifting_clocks (150, −80 and 20 ppm, 30 to 60 ppm of drift, lanes skewed by whole bits), link 2 leads by 2 µs and the frame numbers of link 1 wrap |
| full_lb_loss_reference, full_lb_loss | tb_full_lb_loss | the slots of tb_full_lb_drift with offset clocks and aligned boundaries. In full_lb_loss the clock of link 1 stops for four frames in mid-run. Every map of ports 4 to 7 from the first window closed after the loss up to the rejoin must be static after loss, equal the static map of the allocation rules record for record (slot, Alloc-ID, profile, start, size, no report request or poll) and be applied by the MAC at its boundary. The first map of another mode must come after the relock and within ten frames of it, and the maps of links 0 and 2 must equal those of the reference run. Reports that the MAC drops are allowed only on link 1 from the loss to the rejoin |
| full_lb_figure_one_frame, full_lb_loss_rejoin_limit, full_lb_loss_static_offset, full_lb_loss_all_ports | tb_full_lb_drift, tb_full_lb_loss | planted faults of those checks on shorter runs, each caught by its own check: a figure of one frame (`+figure_frames=1`), a rejoin limit of one frame, a static map one word larger per grant than the rules give, and the loss run compared with the reference on all twelve ports |
| counter_read_lag, counter_read_lag_tight | tb_basic | MAPS_SENT read at offsets after each trailer at the MAC pins; every read at or beyond the 1.44 µs bound must show the map. The tight entry plants a 0.70 µs bound and must fail |
| maps_sent_training, maps_sent_reset | tb_link | port 4's long map stopped at nine points by transmit training or a transmitter reset; MAPS_SENT of link 1's ports must equal the maps the MAC received whole |
| markers_consecutive | tb_marker_consecutive | bursts of three markers of port 5 in consecutive words; the window of the last marker is computed on time with its reports |
| markers_during_ingest_wait, _three, _words | tb_marker_wait | two or three more markers of port 1 while its window waits for ingest, 1 µs apart or a word apart |
| lane_word_displaced, lane_skew_past_bound | tb_basic | lane 3 of link 2 a word or nine bit times late: no lock, no ALARM bit, no word to ingest, relock once the lane is back |
| lane_skew_bound_off_edge | tb_basic | lanes 6.0 bit times apart at the pins with edges off the forwarded clock in eight patterns must lock within the lock time |
| committed_batch_limit | tb_batch_limit | 100 empty commits alternating between two ports; commits beyond 64 waiting batches are discarded with alarm bit 7 |
| empty_commit_behind_batch, batches_behind_own_batch | tb_basic, tb_window_wait | batches of one port back to back hold its dispatch without a gap |
| uncorrectable_first_flag | tb_first_flag, tb_first_flag_flips | ID words with two check bits flipped; the first-slot flag is taken as stored in dynamic and static computations |
| resync_deadline_misses | tb_window_wait | the two rows of the deadline misses table for a window dropped by a resynchronizing marker |
| link_loss_markers_queued, link_loss_open_window | tb_basic | a loss with markers still in the receive FIFO, and a loss inside an open window; the link's ports get static maps |
| relock_flywheel_ahead, relock_flywheel_frame_ahead | tb_basic | the flywheel 5 µs and more than a frame ahead of the MAC at relock; the ports must go dynamic within the rejoin limit (relock_flywheel_frame_ahead is a listed miss) |
| lost_marker_after_reset | tb_basic | the second marker after an engine reset lost; every missing map counts in DEADLINE_MISSES |
| reset_engine_markers_before, _after, _between | tb_basic | engine resets released around one boundary's markers |
| stale_marker, stale_marker_after_wrap | tb_basic, tb_wrap | a repeated old marker, also across the wrap of the frame number, keeps the open window's reports |
| marker_short_frame, marker_burst | tb_markers | one or two extra markers of port 0 must not delay the other ports of link 0 (listed misses) |
| marker_burst_back_in_step, marker_burst_back_in_step_125us | tb_burst_resync | port 10 (512 slots) gets markers K + 1 to K + 4 in the four words after marker K, and K + 5 on at its boundaries, with windows K − 1 to K + 7 muted. From boundary K + 8 on, every map must reach the MAC after the MAC has closed its window, one map in each frame, the windows must close one MAC frame apart and DEADLINE_MISSES must not move. The 125 µs entry is in the full group. Whether the burst's markers are rejected depends on their phase against the port's visits, which the case sets by the clock offset of link 2 and no check sees |
| full_lb_loss_right_reference, full_lb_loss_right | tb_full_lb_loss_right | link 2 lost 106 µs ahead of the others with lanes skewed, against a run without the loss |
| full_lb_loss_skip_static, _late_relock, _drop_static, _drop_report, full_lb_figure_untimed, full_lb_loss_outlasts | tb_full_lb_loss | planted faults of the MAC model (`+mac_fault`) and a loss longer than the run, each caught by its own check |
| pll_check | | PLL model frequencies, phases and edge order |

## Model counterexamples

The counterexamples of the Murphi models are kept in `tests/cases/model_*.txt`.
Those whose events the pins can cause are replayed here, each with the expected
outcome of its case file. The others are decided inside the engine in a given
cycle, which the pins cannot choose or observe.

The two replays added with the registered-grant pipeline were each run once
against a copy of the design without the behaviour they replay, made with
the patch in `tests/cases`, and failed there:

| Test | Removed behaviour (patch) | First failing check |
|---|---|---|
| model_correction_written | the correction register writes without waiting for its check bits (`removal_model_correction_written.patch`) | `port 1 frame 107 record 3 slot 3: expected ... alloc 1539 ..., got ... alloc 1027`, then `ID word of port 1 slot 3 reads 0x0000000002004403, 0x0000000002004603 expected` |
| model_context_write_back | the write-back queue keeps its granted head and loses the entry behind it (`removal_model_context_write_back.patch`) | `context word of port 0 slot 0 reads 0x0000000000000000, 0x0000000000040000 expected`, then maps missing at their boundaries |

| Case | Replayed by | Remark |
|---|---|---|
| model_link_static_maps_during_loss | model_static_maps_during_loss | the case numbers the window closed at N + 1 as N − 1; the test takes the window open at the loss, N, whose map is frame N + 2 |
| model_link_status_during_training | model_status_during_training | the MAC's status words are lost for 20 µs after it relocks, so that the design's cadence among training words is seen at a locked MAC |
| model_link_rejoin_own_marker | model_rejoin_own_marker | 125 µs frames, because the design takes about 80 µs to relock |
| model_link_clear_stalls_ingest | model_clear_waits | |
| model_bank_clear_waits | model_clear_waits | |
| model_bank_dispatch_busy_port | model_clear_waits | with a dynamic computation: a static sweep of 512 slots takes about 6 µs and cannot outlast a CI frame |
| model_bank_batch_waits | model_batch_race | the commit meets the dispatch to within the ctrl to eng crossing, not in a chosen cycle |
| model_pipeline_correction_early | model_correction_written | a correction written with the check bits of another word leaves a wrong word with good check bits, which the maps and the host read show |
| model_pipeline_queue_shift | model_context_write_back | a lost or repeated write-back leaves a context word that differs from the model's |
| model_pipeline_host_counts_row | bank_row_reads | the host reads the SLA word, not the context word, while batches write the ID word of its row, and the counters show a counted undefined word; the model's host write pace of six cycles is the design's |
| model_bank_invalid_written_back | bank_context_scrub | a stored flip in the context word of the invalid slot stands for the word read but not rewritten, which ECC_CORRECTED would then count in every computation |
| model_bank_end_after_last_read | not replayed | the end is a few cycles after the last read; model_clear_waits clears and dispatches right after such an end, but no pin shows the cycle |
| model_bank_host_bound | not replayed | a table read takes at least 3 µs of QSPI, so a bound of 16 engine cycles cannot be resolved at the pins |
| model_pipeline_host_report_read | not replayed | a read that meets a write now shows in the ECC counters and stops the run at a bank assertion, but no test places a report read on an ingest write of its row in a chosen cycle |
| model_pipeline_forced_host_read_held | not replayed | as above, and the forced grant is a single engine cycle; the bank assertion on the host wait covers it in every run |
| model_bank_credit_short | not replayed | without credits for the reads in flight the queue overflows only if port B falls more than those reads behind a lane; each lane writes a bank in one cycle of eight, so port B never falls that far behind, whatever the traffic at the pins |
| model_pipeline_turn_held | not replayed | the first turn decides only which lane waits a cycle at a bank, which changes no map, register or pin |
| model_pipeline_judged_dispatch | not replayed | the pins cannot place a report's take on the engine cycle of a flywheel close, and the design hands the window to a lane four cycles after the close at the earliest, so the case would pass; the bank assertion that no lane read meets a write of its row sees such a read only in the write's own EBR cycle |

## Behaviour removals

A test of `removals.txt` is shown to check its behaviour by failing against a
copy of the design without it. `tools/removals.py` copies the tracked files of
the repository to `build/tb/removals/TEST`, applies
`tests/cases/removal_TEST.patch` there, builds the testbench and runs the
test. A line passes only if the test fails with an error of its own checks,
either an error line of the testbench or a simulation assertion of the design,
which stops the run before its verdict. A patch that does not apply, a failed
build, a time-out, any other run without a verdict or an error line, and a pass
all fail the line, so a patch that changes only a comment fails it too. `make -f tests/tb/tb.mk tb-removals` runs the list
outside CI, 12 s to two and a half minutes a line on three cores and about
half an hour for the whole list, and
`REMOVALS="NAME..."` picks lines.

| Test | Removed behaviour | Failing check |
|---|---|---|
| format_errors | words of a foreign type are dropped without a count | FORMAT_ERROR_1 moved by 0, 22 words of a foreign type were sent on the link |
| short_word | no loss of lock on CRC-8 or seq errors | link 2: no status word with rx_locked = 0 within 10 us of a word cut short |
| sequence_error | no loss of lock on a seq error | link 0: no status word with rx_locked = 0 within 10 us of a seq error |
| lane_deskew | lanes wait at most one beat for the latest lane | link 1 did not come up: MAC receiver locked, design receiver not locked |
| rx_fifo_overflow | a word offered to a full RX FIFO is dropped without a count | RX_DROPPED_0 did not move while ingest was held for a 512-slot computation |
| posted_queue_full | a write dropped by the full posted queue leaves its batch whole | port 2 frame 121: generation 2 does not fit 1 applied and 1 committed batches with 0 mode changes, then port 2 slot 0 SLA 0x40c04b0001400030 after a discarded batch, 0x40c04b0001400010 expected |
| training_drops_queued_words | the TX FIFO keeps its words while the transmitter trains | link 1 toward the MAC: grant record outside a map |
| control_reset | the QSPI slave keeps its output enable through a reset | word 4 of a read cut by the reset reads 0x00000000, the pull-ups give all ones |
| control_reset_abandon | the QSPI slave leaves a reset ready for a command while CS is still low | ALARM_MASK reads 0x000000aa after a write to 0x0300 cut by a reset that ended in SCK cycle 33 |
| table_reads_in_traffic | a host report read ignores the window half | report row of port 3 slot 5 window 105: status 0x00000000 data 0x010002fb, 0x00000000 or 0x00000000 expected |
| map_drop_counted | a map dropped at its port's next dispatch is not counted | `port 1: DEADLINE_MISSES moved by 12 over 13 computed maps, 12 sent and 1 dropped, each a miss`, and the same on ports 2 and 3 |
| map_abandon_counted | a map abandoned by a transmitter reset is not counted | `port 0: DEADLINE_MISSES moved by 0, 1 expected for the abandoned map` |
| flywheel_outlier | every measured frame period is taken, an outlier at once | `port 0: map -3.170 us after the lost marker that followed an outlier, 3.826 us before it, so one marker far from its prediction moved the flywheel period`, after record mismatches from the window the flywheel closed early |
| window_drop_waiting | a window that closes while the previous one waits is ignored and the waiting one kept | `port 0: map of frame 512 reached the MAC, but window 510 was still waiting for a lane when window 511 closed`, after record mismatches from the waiting window, whose half was cleared |
| ecc_corrected_words | corrected ID and SLA words are never written back | `ECC_CORRECTED 8 ECC_UNCORRECT 0 after the lanes read two words with one bad bit, 2 and 0 expected` |
| ecc_uncorrectable_word | an uncorrectable table read completes with error = 0 | `port 9 slot 41 SLA word with two bad check bits read done, error 0` |
| unmet_demand_limits | unmet demand wraps at 16 bits instead of saturating at 65,535 words | record mismatch, `port 2 frame 111 record 0 slot 1: expected ... size 340 ..., got ... size 4000 ...`: slot 0's unmet demand of 65,536 words wraps to 0 and leaves the weight sum |
| poll_age_limit | poll_age wraps at 255 instead of saturating | `port 0 slot 7: context read 0x0000000000000140 with poll_age 5 after 262 frames without a grant, 0x0000000000003fc0 with poll_age 255 expected` |
| report_row_drain | a report read is also held while ingest holds its link for a clear | bank assertion `banks: report read in bank 3 waits past 791 cycles`, and without that assertion the test reports `report row of port 1 slot 3: a read waited 1438 engine cycles against a drained backlog, the bound is 791` |
| posted_word_read | a table read of the word of the last posted entry returns that entry's data | `SLA word of port 0 slot 2 read with its batch posted and not committed: status 0x00000200 data 0x40c04b8001400018, 0x40c04b0001400010 expected` |
| engine_reset_cut | an engine reset keeps the posted queue, and the batch being applied goes on after it | `TABLE_STATUS 0x00000f02 after the engine reset, which empties the posted queue`, then `port 1: 48 of 48 entries of the batch were written, so the reset did not cut it` |
| lane_skew_bound | lanes wait at most one beat for the latest lane (`removal_lane_deskew.patch`) | link 2 did not come up: MAC receiver locked, design receiver not locked, at the first pattern |
| generation_after_discard | the commit of a batch broken by the full queue applies it without entries | `port 2 frame 120: generation 2 does not fit 1 applied and 1 committed batches with 0 mode changes`, then `port 2: STATUS generation 2 after a discarded batch, 1 expected` |
| window_drop_counted | a window dropped without a computation is not counted | `port 0: DEADLINE_MISSES moved by 0, 1 expected for window 511, dropped without a computation, with every map of the port on time` |
| map_abandon_second_dispatch | a map in flight is abandoned at the first dispatch of its port after its own | `port 0: map of frame 820 was abandoned, but its port was dispatched only once while it was sent` |
| map_abandon_second_dispatch | the misses of one port in one cycle count once | `port 0: DEADLINE_MISSES moved by 1, 2 expected for the abandoned map of frame 828 and the dropped map of frame 829` |
| batch_behind_other_port | a batch holds its port's dispatch from its commit | `round 0: port 4's map of frame 86 ended 6.075 us after its window closed with generation 2, 1 expected, so the batch behind port 0's held its dispatch` |
| smoke | every EBR of a bank reads in every cycle, whether its word is used or not (`removal_read_during_write.patch`) | bank assertion `banks: lane read of link 0 report row 0 in bank 0 meets a write of the row` |
| tx_fifo_full | the TX FIFO announces full only with no word free, a word too late for the streamer's copy (`removal_tx_fifo_full.patch`) | FIFO assertion `async_fifo: a word written into a full FIFO` on link 1 |

The short_word patch removes both loss rules on word errors. With only the
CRC-8 rule removed, a misaligned word that passes its CRC-8 by chance would
still end the lock through the seq rule, after about 256 words on average, and
the test would pass or fail by chance. A copy whose host context read returns
the SLA word also fails table_reads_in_traffic (context of port 5 slot 2 read
0x40c04b0001400010, written back by none of computations 0 to 1); it was run
once and has no line. No line stands for a listed miss.
map_abandon_second_dispatch has two lines, one for the point at which a map is
given up and one for the two misses of the dispatch that gives it up. lane_skew_bound takes the patch of lane_deskew, because
both rest on the second beat of deskew. Where the scoreboard's record check
fires first, the test's own check is named and the record check noted.

The MAC model skews its lanes by whole bits, and every lane changes at an edge
of the forwarded clock, so in lane_skew_bound every lane sees the same eye
against the clock and the skew after capture is the skew at the pins. The part
of the bound that the DELAYF settings take up, up to 127 taps between two
lanes, is therefore not reached, and a skew of a fraction of a bit is not
sent. lane_deskew sends 8 bits at the pins, which in this model is the
largest skew after capture that the interface chapter accepts.

## Coverage

`make -f tests/tb/tb.mk tb-coverage` builds the testbench with line and toggle
coverage into `build/tb/coverage`, runs the CI group there with
`run_tests.py --coverage` (each run writes `runs/NAME.dat`), merges the data
with `verilator_coverage` and prints the line coverage of every file of
`rtl/files.f` outside `rtl/sim`, the total and the 15 least covered files
(`tests/tb/coverage.py`). A source line counts when a line or branch point
covers it, and it is covered when one of those points ran. The target fails
below `TB_COVERAGE_MIN` percent (90), when a run wrote no data or when the
group fails. `--uncovered FILE...` lists the lines of those files that never
ran. It stays out of CI, because the instrumented build takes about 14 minutes.

## Synthesized netlist

`make -f tests/tb/tb.mk tb-netlist` (or `make tb-netlist`) runs the smoke test
on the synthesized netlist in place of the RTL, as `netlist_smoke` of the
netlist group in `tests.txt`. It first runs the `netlist` target of
`flow/netlist.mk`, which reruns synthesis and the netlist write whenever one of
their inputs has changed, so a stale netlist is never simulated and a failed
synthesis fails the target. The build in `build/tb/netlist` reads the netlist
with the I/O and PLL models of `rtl/sim`, the flip-flop, EBR and multiplier
models of `tests/netlist/ecp5_block_models.v`, and yosys's `ecp5/common_sim.vh`,
`ecp5/ccu2c_sim.vh` and `simcells.v` in place for LUT4, CCU2C,
TRELLIS_DPR16X4 and the QSPI tristate buffers. Every flip-flop starts at its
configured value, as in the configured gate-level run of `flow/netlist.mk`, and
the registers that the RTL initializes (`NETLIST_INITIALIZED` there) start at
their RTL value.

The netlist is flat, so `tb_top` is built with `DBA_NETLIST` and reaches no
signal of the design by name. The marker, close and lock probes read 0, and
table preload, context flips and the PLL_UR lock override stop the run.
marker_path and receiver_lock_time fail in this build, and `DBA_PROBES` cannot
be combined with it. The smoke test uses none of these hooks, and its
scoreboard compares every record of every map with the reference model as in
the RTL build. A run in which no map is checked fails.

| Step | Wall time | Result |
|---|---|---|
| synthesis and netlist write | 1.8 to 2.0 min | 33,009 LUT4, 37,655 flip-flops |
| Verilator build, `TB_JOBS=4` | 18.5 to 21 min | 154 MB of C++ |
| smoke test, netlist | 78 to 89 s | 1,199 µs simulated, 54 maps a port, every record matched |
| smoke test, RTL | 7 s | the same maps and slack figures |

From a clean checkout and an empty build folder the target took 21.6 minutes
on four cores. With the netlist and build up to date it takes about as long as
the run. A change to an RTL file reruns synthesis, and the testbench is rebuilt
only if the netlist that comes out differs.

`make -f tests/tb/tb.mk tb-netlist-bad` runs the same test on a copy of the
netlist in which `tie_flop.py` ties the D input of one flip-flop to 0, by
default bit 3 of lane 0's record size at the builder (`TB_NETLIST_TIED`). Its
list entry `netlist_tied_flop` passes only if the smoke test fails with a
record mismatch. It was run once and failed as intended, with 404 errors from
the first map checked (901.7 µs, just after provisioning) on, the first of them
`port 0 frame 145 record 0 slot 0: expected ... size 300 ..., got ... size 292 ...`.

## Case files

Case files (`tests/cases/tb_*.txt`) are read line by line, with `#` comments.

| Line | Keys |
|---|---|
| `frame_us T`, `seed S`, `frames N` | frame length, arrival seed, frames after provisioning |
| `link M\|all KEY=VALUE...` | `ppm`, `drift`, `drift_period_us`, `offset_us`, `port_offsets_us=a,b,c,d`, `skew=a,b,c,d` (whole bits per lane), `first_frame`, `status` |
| `port P\|all KEY=VALUE...` | `n`, `capacity`, `overhead`, `static`, `poll_interval`, `poll_words`, `lead` (engine cycles) |
| `slots P\|all S[-S] KEY=VALUE...` | `onu` (slots per ONU), `alloc`, `valid`, `first`, `onu_id`, `profile`, `f`, `a`, `m`, `w`, `na`, `lb`, `load` (words per frame), `burst`, `quiet_until`, `silent_from` (frames after provisioning) |

## Simulation hooks

Provisioning 6,144 Alloc-IDs over QSPI would take 49 ms of simulated time, and
the issue rate is not visible at the pins, so the full-length runs use two
hooks. Both reach into the engine by hierarchical names, which are kept in one
place each: the `DBA_BANK` macro of `tb_top.sv` for the bank memories and the
`DBA_PROBES` block of `dba_top.sv` for the lanes. The control reset tests use
a third: the `pll_ur_unlock` input of `tb_top` forces the design's PLL_UR lock
signal (`core_locked`) low, because the 25 MHz reference also feeds the other
PLLs and cannot be stopped for PLL_UR alone.

With `+dba_table_init=FILE`, `tb_top` reads lines `TABLE CONTEXT DATA` (table
0 ID or 1 SLA, context and data in hexadecimal), adds the check bits of the
banks' SECDED code and writes each word into row c div 8 of bank c mod 8 at
time 0. A line that does not parse, a context out of range, an ID word wider
than 29 bits or a word written twice stops the run. With `+preload` the bench
writes FILE from the case file before time 0 and gives the scoreboard the same
words, so a word loaded wrong shows up as a record mismatch. Registers are
still provisioned over QSPI. `+dba_table_flips=FILE` then flips the named bits
of stored words, check bits included, before they are written; the scoreboard
keeps the words as provisioned, so a bit the banks fail to correct shows up as a
record mismatch. A line that does not parse or names a word that is not
preloaded stops the run.

In every build of the RTL, `tb_top` reads signals of the design by hierarchical
names. For the marker path and lock time tests it reads the marker register between
ingest and the scheduler (`probe_marker_time`, the time of each port's last
marker), the scheduler's ready flags (`probe_close_time`, the time of each
port's last window close) and the receivers' lock state in the engine domain
(`probe_rx_locked`). It also times every host table read at the banks from the
host's `bank_read_valid` and `bank_read_accepted`, in engine cycles up to and
including the cycle of acceptance (`probe_host_read_wait`, `probe_host_read_count`
and the longest report row read, `probe_report_read_wait_max`), and keeps the
longest run of consecutive cycles in which ingest writes one report row
(`probe_report_run`, from `report_write` and `report_address`, clears apart).

With `DBA_PROBES` defined, `dba_top` provides `probe_eng_clk`,
`probe_lane_read_issued[3:0]` (the lane's `read_grant`) and
`probe_lane_in_read_pass[3:0]` (its `read_stall` or `read_grant`), and
`tb_top` counts them on every engine clock while the test enables it. The issue
rate is granted reads over lane cycles in which a read was wanted. Those cycles
are the sweeps of passes 1 and 3 (and the static sweep) from the first request
to the last grant, with every cycle lost to a bank conflict, a host read that
won the bank or a write-back credit stall. They do not include pass 2, which
reads only the scratch RAM, the pass turnaround, the wait for the last read data
or an idle lane. The budget applies r to all three passes, pass 2 included, so
the measured rate put into its formula errs on the safe side. The slack of every
map is measured as well.

The same block gives the requests and grants of every lane at port A and
port B of each bank, the cycles in which a forced host read holds the lanes of a
bank off, the host grants, and the pushes that a full write-back queue holds
back. `tb_top` splits the lost lane cycles into those lost to another lane, to a
host read and to write-back credits. The rest are the two cycles of every sweep
in which the lane waits for its first grant and in which its wanting flag falls
after its last grant.

`tb_top` also has three inputs and a probe for the context words of the latency-bound class:
`context_probe_index` names a context, `probe_context_stored` returns its stored word (data and
check bits, zero-extended), and a rising edge of `context_flip` inverts the stored bits set in
`context_flip_mask`. lb_context_ecc inverts bits only in the quiet part of the port's frame, after
the write-back of its last computation, and the netlist build stops at an inversion.

A port without a slot in the class must grant exactly as release 1.1. The CI group already checks
every grant of such ports against the model, whose class rules leave them unchanged. To compare two
builds directly, the same entry is run with the same seed on both, the first with
`+digest_out=FILE` and the second with `+digest_in=FILE +digest_ports=0xfff`, which reports every
map that differs and fails when no map was compared. For example, with the testbench built at
fca7f03 in `build-1.1/tb` and at this commit in `build/tb`:

```
build-1.1/tb/obj/Vtb_top +test=smoke +case=tests/cases/tb_basic.txt +frames=8 +digest_out=maps_1.1.txt
build/tb/obj/Vtb_top +test=smoke +case=tests/cases/tb_basic.txt +frames=8 +digest_in=maps_1.1.txt +digest_ports=0xfff
```

`make tb-compare TB_REFERENCE=DIR` does this for the whole full-length group (`compare_maps.py`):
each entry runs on the reference build's testbench (`DIR` is its `tb/full` folder) with
`+digest_out`, then on this build's with `+digest_in`, and fails if either run fails, a map differs
or no map was compared. The entries that provision the class (`full_lb_*`) are left out.
`--reference-plusargs` adds plusargs to the reference runs alone; with `+seed=98` the comparison of
full_stagger fails on 100 maps, which shows that it can fail.

`tools/equiv_rtl.sh` cannot show this, because it proves whole modules equivalent, and the class
changes the lane for slots with lb = 1.

`stagger_sweep.py` runs one entry of the full or worst group (`SWEEP_ENTRY`,
full_worst by default) at every stagger from 0 to 124 µs in 1 µs steps, bisects
every pair of neighbours whose least slack differs by more than 2 µs until the
next step would fall below 0.05 µs (0.0625 µs steps), and writes `sweep.tsv`
with the issue rate, the least slack of each link and the lost cycles of every
run. A run without its verdict, issue rate or the slack of every port fails the
sweep. `SWEEP_ARGS` passes other steps and limits, for example `--step 4` for a
short form.

`worst_pattern.py` writes `tests/cases/tb_full_worst.txt`. Each port there has a
tail slot that takes the whole pass 3 remainder, so the port's rotating start
stays on the slot after it and sets the bank on which pass 3 begins. The script
changes the start bank and the division before pass 2 of one port at a time,
runs each of the nine settings for six measured frames with host reads at their
bound and keeps the one that loses the most lane cycles.
