Design review
=============

Every row below is a fault of the architecture shown by a concrete failing
case, with the fix that the specification now carries and the test or run that
covers it. A row without a fix or without a test says so. A fault is high when
a requirement fails in ordinary operation or at a stated limit, and medium when
it fails in a rarer case or leaves a result that cannot be checked. An
ambiguous text is rated by the worst design that one of its readings allows.
Test names are those of the testbench, the model tests, the engine benches and
the full-length runs, and a planted model fault is named as the model targets
name it.

Architecture
------------

.. list-table:: Review of the architecture
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - All twelve boundaries aligned. The last lane round holds four ports of
       three links, so one link still has two maps to send after 3T. With maps
       sent only once complete, the last word leaves at 130.5 µs at r = 0.56,
       against a deadline of 113.8 µs.
     - high
     - The streamer starts a map when its pass 3 starts, and the trailer
       carries the record count. The budget counts two maps after the last
       round.
     - full-length aligned run (issue rate and map slack)
   * - 2
     - Dispatch by deadline less the maps already queued feeds on itself. With
       aligned boundaries all four ports of one link go first and link 2 ends at
       124.5 µs even at r = 1. With link 2 starting 1 µs after links 0 and 1 it
       starves and misses by 9.7 µs.
     - high
     - The dispatch key is the latest start of the port's map at which it and
       every later unsent map of its link still meet their deadlines.
     - full-length stagger sweep (map slack per stagger, aligned included)
   * - 3
     - Passes 1 to 3 hand out the whole capacity and the builder then adds the
       burst overhead of every granted ONU. With 128 ONUs at 16 bytes the
       timeline runs 2,048 bytes past the frame. Reserving overhead for every
       provisioned ONU instead leaves capacity idle while Alloc-IDs report
       demand.
     - high
     - The overhead is charged once per ONU that transmits, at its first
       nonzero grant, and reserved before surplus for ONUs with unmet demand,
       as the allocation rules state.
     - model tests alloc_overhead_many_onus and alloc_overhead_one_alloc,
       testbench test map_end_in_frame
   * - 4
     - The forwarded clock of link 0 stops after a boundary. No marker closes
       the next window, so ports 0 to 3 get no map at all, static or not. One
       marker lost to a CRC error skips that port's map for a frame.
     - high
     - A flywheel per port closes the window when the marker is more than
       2 µs late. Reports carry their window number, and a lost marker moves no
       report into another window.
     - testbench tests link_loss_mid_frame and lost_marker
   * - 5
     - The RX FIFO stops with both pointers at 300 and only its write side is
       reset. The read side then sees 724 stale words, old markers among them,
       after relock. The TX FIFO does the same on a transmitter or engine reset
       in the middle of a map.
     - high
     - Both sides of a dual-clock FIFO are reset by one decision. Ingest drops
       words until the first marker, and the streamer restarts at a map header.
     - testbench test reset_each_domain (each reset alone in mid-traffic, with
       an access in the first cycle after it)
   * - 6
     - Pass 3 must write back the 64-bit context word and form the grant
       record, about 119 bits per slot, but the lane scratch is 72 bits wide and
       pass 3 read only the scratch.
     - high
     - Pass 3 reads the bank row again and the scratch holds only g1, the unmet
       demand, the weight and flags. Every slot costs two bank reads and one
       write per frame.
     - full-length aligned run (issue rate with both read passes)
   * - 7
     - A 14-bit Alloc-ID, a burst flag and 16-bit F, A and M leave one bit for
       the weight in a 64-bit SLA word. Whole words per frame miss a maximum of
       1 Mb/s by 2.4% or 23%.
     - medium
     - A 36-bit ID word per bank row holds the Alloc-ID, the ONU and the first
       flag (16 more EBRs, 186 in all). F, A and M are 18 bits with two
       fraction bits.
     - field tables of the allocation rules, model test alloc_rate_rounding
   * - 8
     - An Alloc-ID reports a large demand once and then stays silent. Its report
       row is not rewritten, and the old demand is accepted again when the
       window tag wraps.
     - medium
     - When a window closes, ingest clears the port's rows of the half the next
       window fills, after the computation that read them has ended.
     - testbench test silent_alloc_id
   * - 9
     - A host SLA write applied between computations lands in one window or the
       next, depending on synchronizer phase and dispatch, so the scoreboard
       cannot tell which grants to expect. Mode changes behave the same.
     - medium
     - Each applied batch and each mode change advances the port's SLA
       generation, which the map header carries and the model follows.
     - testbench test sla_write_generation (writes and link loss on drifting
       clocks)
   * - 10
     - An Alloc-ID with F = 0 that gets no grant can never send a report again,
       because reports travel only in grants, and it starves for good.
     - high
     - A polling grant in pass 1 after poll_interval frames without a grant,
       charged before surplus is formed. The MAC models report only when
       granted.
     - model test alloc_poll_starved, testbench test poll_after_silence
   * - 11
     - Aligned boundaries are not the worst case. With the boundaries of link 2
       0.1 µs ahead of links 0 and 1, link 2 takes all four lanes and link 0
       must send four maps after its first pass 3, which needs r ≥ 0.673 where
       the aligned case needs 0.607.
     - high
     - The staggered condition is part of the deadline budget and sets the
       pass mark for the measured issue rate.
     - full-length stagger run (link 2 leading by 0.1 µs)
   * - 12
     - Burst overhead reserved in pass 1 and returned only in pass 3 comes back
       too late to be granted, so surplus goes idle while Alloc-IDs of other
       ONUs report demand.
     - high
     - Reservations of ONUs without a grant are released after pass 2. Pass 3
       sweeps from a rotating start on an ONU boundary and charges the overhead
       when an ONU gets its first words.
     - model test alloc_overhead_release, testbench test idle_surplus
   * - 13
     - During a long link loss the flywheel drifts with the MAC clock (1 ppm is
       1 µs per second), so after a minute the static maps arrive half a frame
       off and miss their frames.
     - high
     - A static map stands at the MAC until a dynamic map arrives. After relock
       the flywheel is loaded directly from the first marker.
     - testbench test long_loss_relock (loss with drifting MAC clock)
   * - 14
     - A transmitter must send a status word at least once every 256 words,
       but a 514-word map allows only idle words between its words. Counted in
       the map stream, the status words make four maps take 68.83 µs instead of
       68.53 µs, and at r = 0.67 the staggered case misses by 0.15 µs.
     - high
     - Status words may appear between the words of a map. The budget counts
       them, which raises the pass mark to 0.68.
     - testbench test status_cadence, full-length stagger run
   * - 15
     - The receiver of a link loses lock while the MAC still receives. The
       transmitter then sends training instead of all other traffic, so the
       static maps of the lost link never reach the MAC.
     - high
     - A transmitter sends training only while the peer reports its receiver
       out of lock. While its own receiver is out of lock it goes on sending
       maps, with rx_locked = 0 in its status words.
     - testbench test link_loss_one_direction
   * - 16
     - Slots of the non-assured class whose pass 2 share is capped by their
       unmet demand, or rounds to zero (weights 255 and 1 with S2 = 80), leave
       surplus idle while they still report demand, because pass 3 served only
       best-effort slots. A non-assured slot with w = 0 reserved overhead that
       no pass could use.
     - high
     - Pass 3 serves every slot with unmet demand, so it takes what pass 2
       leaves. The best-effort bit is gone from the SLA word, and an Alloc-ID
       that must get no surplus is provisioned with M = F + A.
     - model tests alloc_idle_nonassured and alloc_random_properties
   * - 17
     - A batch moves the first flags of a port without changing n. The stored
       rotating start then names a slot inside an ONU, the pass 3 sweep splits
       that ONU into two runs, its overhead is inserted twice and the map ends
       one overhead past C.
     - high
     - A rotating start that is not below n, or whose slot does not begin an
       ONU, is taken as 0.
     - model test alloc_rotating_start_after_batch

Registered-grant bank pipeline
------------------------------

The registered-grant bank pipeline changed the sections Banks, Host access and
Ownership of the engine pipeline chapter, the table access of the interfaces
chapter and the budgets chapter. These rows come from concrete cases worked
through those chapters as changed.

The engine-core bench that several rows name does not build from the RTL as it
stands. Verilator's -Wall stops on the engine reset, which the lanes' dispatch
registers use as a synchronous reset and the other engine registers as an
asynchronous one. Built once with that warning waived, the bench passed all 24
computations, with 38 host write races against corrections and 40 cycles of
host reads held by a write of their word.

.. list-table:: Review of the registered-grant bank pipeline
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - Slot 5 of port 2 (context 1029, bank 5) is invalid and its stored
       context word has one flipped bit. Pass 1 and pass 3 read the row in
       every computation, but only valid slots were written back, so the word
       was never rewritten. ECC_CORRECTED rose by 2 in every frame (from 2 to
       10 over four 20 µs frames), alarm bit 3 came back after every clear, and
       a second flip in the word would have made it uncorrectable.
     - medium
     - Pass 3 and the static sweep write back the context word of every slot
       they read, an invalid slot with its fractions and poll age at 0, so a
       stored error in any context word below n is rewritten within one
       computation.
     - testbench test bank_context_scrub
   * - 19
     - A batch writes the ID word of context 515 (row 64 of bank 3) every six
       cycles while the host reads the SLA word of the same row. The read is
       held only against writes of its own word, so about one read in six reads
       the ID word in the cycle in which it is written, and the word is
       undefined. The read checked and counted every word of its row: 4 of 24
       such reads counted in ECC_CORRECTED and set alarm bit 3 with no stored
       error, and undefined data with more bits wrong would count in
       ECC_UNCORRECT.
     - medium
     - A host read checks, counts and corrects only the word of its table
       (engine pipeline chapter, Host access, and interfaces chapter, Table
       access and posted writes).
     - testbench test bank_row_reads
   * - 20
     - The host reads a report row while ingest drains a backlog of one slot's
       reports from the receive FIFO. Ingest writes the row in consecutive
       cycles, and the read is held in every one of them, so it waits past the
       16 cycles stated for every host read by the length of the run and one
       cycle more.
     - medium
     - The bound of 16 engine cycles holds for ID, SLA and context words. A
       report row read waits only while ingest writes its row, and the lanes
       keep the bank meanwhile. It is granted within 791 engine cycles
       (8.79 µs), because a run of writes starts with at most 516 words waiting
       and one more word reaches ingest every three cycles, give or take two,
       so the run ends within 776 cycles (interfaces chapter, Table access and
       posted writes).
     - testbench test report_row_drain, which holds ingest behind a 512-slot
       computation while the MAC sends only the reports of one slot and times
       every host read of that slot's row at the banks; bank assertions on the
       host wait in every testbench run, which allow a report read to pass 16
       cycles only while it is held. The model case model_bank_host_bound is
       not replayed, because 16 engine cycles cannot be resolved at the pins.
   * - 21
     - The read table had the lane present its head in cycle 0 and the arbiter
       grant in cycle 1, registered at the bank, which reads as an arbiter on
       registered requests. The rule for the entry behind a granted head then
       sees the lane's queue one cycle late. A lane granted its head in cycle t
       and the entry behind it in t + 1 is seen in t + 2 with the queue of t +
       1, whose entry behind the head is the one just granted, and that read is
       granted a second time.
     - high
     - The arbiter decides in the cycle in which the lane presents its
       requests, straight from the lane's queue registers, and no register may
       stand on the request path. The read and write-back tables are renumbered
       from the grant decision in cycle 0 (EBR read in cycle 2, row taken by
       the lane in cycle 6).
     - bank assertion that a registered grant names the lane's head, in every
       testbench run; engine benches engine-arbiter and engine-core; planted
       model faults pipeline_double_grant, pipeline_double_write and
       double-grant
   * - 22
     - A host write of an SLA word is accepted in cycle W and reaches the EBR
       in W + 4. A lane read of the same row with its EBR cycle in W + 2 reads
       the old word with a correctable error, and its correction reaches the
       register two cycles later. The text cancelled corrections from the EBR
       read to the correction register without naming the cycle of the host
       write. Cancelled at the acceptance, this read is missed, and its
       correction puts the old word back over the host's.
     - medium
     - A host write cancels the correction of its word in the cycle in which it
       reaches the EBR, in the correction register and in every read of the row
       whose EBR cycle is that cycle or one of the two before it. A read that
       meets the write in its EBR cycle is never corrected.
     - bank assertion that a correction writes the word that the EBR holds, in
       every testbench run; engine-core bench (host writes racing a correction
       at every offset from a held read to a write after the correction);
       planted model faults pipeline_correction_stale and correction-stale
   * - 23
     - The text held a port's dispatch while its batch is applied but did not
       say when the hold ends. A hold that ends in the cycle W in which the
       last write of the batch is accepted allows a dispatch in W. That write
       reaches the EBR in W + 4, and without the dispatch register the first
       pass 1 read of the new computation reaches it in the same cycle and
       reads an undefined ID or SLA word.
     - medium
     - The host port ends the hold four cycles after it sees the acceptance of
       the last write, and the scheduler does not dispatch the port in the
       cycle after the applied pulse, so the first read of the next computation
       reaches the EBR at least six cycles after that write (engine pipeline
       chapter, Ownership).
     - testbench test model_batch_race (commits within one engine cycle of the
       dispatch); simulation assertions that no host write lands while its port
       is computed and that no lane read meets a write of its row, in every
       run; planted model faults pipeline_batch_early and batch-early
   * - 24
     - The write-back credit counted queued write-backs, queued requests and
       reads in flight. Read as the cycles from grant to data, in flight leaves
       out the rows in the lane's own stages between the data and the
       write-back queue, five of them in the static sweep. A static sweep that
       loses port B to a dynamic computation can then hold 16 queued
       write-backs with five more rows behind them, and the queue overflows and
       loses a context.
     - medium
     - Every read of pass 3 and of the static sweep takes one of 16 places when
       it enters the request queue and holds it until the lane sees the port B
       grant of its write-back. A read enters only while the lane holds fewer
       than 16 places, and a computation ends when it holds none.
     - lane assertions on the write-back places and the end, in every testbench
       run; engine benches engine-lane and engine-core; planted model fault
       credit-short, whose case model_bank_credit_short is not replayed (row
       41)
   * - 25
     - Nothing said what an engine reset does to the bank pipeline. A reset in
       pass 3 leaves reads granted, write-backs queued or accepted, a
       correction in its register and a host write accepted but not yet in the
       EBR. Whether they complete decides the contexts that the next
       computation starts from, so the maps after the reset could not be
       judged.
     - medium
     - The engine pipeline chapter has an Engine reset section. Every valid bit
       of the pipeline, its queues and places, the correction registers and the
       host request registers is cleared, work not yet in its EBR is dropped
       and the tables keep their contents. A cut computation leaves each slot
       with the context of the last write-back that landed, which moves a
       rounded rate by at most one word and a polling grant by at most one
       frame.
     - testbench tests reset_engine, with no computation or batch at the reset,
       and engine_reset_cut, whose resets cut a static sweep while the banks
       correct nearly every word it reads, and pass 3 together with a batch of
       another port. It reads the contexts back, checks them against the rule
       and continues the model from them, because the reference model does not
       follow a cut computation. Whether a correction was in its register at a
       reset cannot be seen at the pins, and the bank models leave the engine
       reset out.
   * - 26
     - The table of the interfaces chapter where requests meet gave no outcome
       for four meetings that the bank pipeline allows: a host read of an ID or
       SLA word whose batch is committed and not yet applied, a host read of a
       report row that ingest writes, a host read while another word of its row
       is written, and a host write against a bank correction of the same word.
       A testbench could not tell whether, for example, an older corrected word
       may overwrite the host's.
     - medium
     - Four rows give the outcomes: the old word until the batch is applied
       after the computation of its port, a report row read that is held while
       ingest writes the row and returns the row before or after each write, no
       conflict for another word of the row, and the host's word kept against a
       correction.
     - testbench tests table_reads_in_traffic and bank_row_reads; engine-core
       bench and the bank correction assertion for a host write against a
       correction; testbench test posted_word_read for an ID and an SLA word
       read while their batch is posted, committed and waiting, and applied.
   * - 27
     - A forced host read waits 13 cycles, may be held in the 14th, leaves the
       15th to the lanes and is granted in the 16th. The bound rested on the
       rule that no ID, SLA or context word is written twice within five
       cycles, which is false, because a correction can write a word one cycle
       before a host write of that word. The bound needs only that no write
       that can hold the read lands in two EBR cycles two apart.
     - medium
     - The host port presents a write only after it has seen the acceptance of
       the one before, so host writes reach a bank at most once every six
       cycles, and a write-back writes its slot once per computation. A
       correction never holds a read, because it waits for a cycle in which
       port A of its bank reads nothing. A forced read of an ID, SLA or context
       word is therefore held at most once. With the registered hold, a read
       joins the arbitration a cycle after its arrival and a held cycle goes
       to the lanes, so the read is forced after 14 cycles at the bank and the
       bound needs no such write in two consecutive EBR cycles.
     - bank assertion that an ID, SLA or context read never waits past 16
       cycles, in every testbench run; engine benches engine-arbiter and
       engine-core (which fails when no host read was held); model check for a
       forced host read held twice
   * - 28
     - The deadline budget took a pass turnaround of 144 cycles per port (48
       per pass) as an input without deriving it. The staggered case keeps 0.02
       µs, about two engine cycles, at the pass mark, so a lane whose real
       turnaround exceeded the figure would have missed that case with no
       derived figure to show it.
     - medium
     - The budgets chapter, section Pass turnaround, derives 77 cycles per port
       from the lane pipeline and the dispatch register, and 65 before pass 3
       starts, against the 144 and 96 that the budget allows, so one more cycle
       does not move the pass mark.
     - make budget-check, in CI; engine-lane bench, which measures at most 75
       cycles beyond 3n from the cycle after the lane takes its dispatch and is
       not run in CI
   * - 29
     - The issue rate was measured without host table reads, and the budget did
       not count them. A forced host read holds off the lanes of its bank for
       one cycle, and for one more if a write of its word held it, and the lane
       held off can then meet three other lanes, so one read costs up to eight
       lane cycles. The QSPI port can start 90 table reads per frame.
     - high
     - A forced host read holds off the lanes of its bank only in the cycle of
       its grant, and a cycle in which a write of its word holds it goes to the
       lanes, so a report row read that ingest holds costs the lanes nothing
       while it waits (engine pipeline chapter, Host access). The budgets
       chapter, section Bank conflicts, bounds the loss for any traffic, report
       rows held included, at 220 lane cycles per frame (r ≥ 0.982), which
       leaves 8.64 µs in the staggered case with every lost cycle on its path.
     - full-length run full_worst (the worst pattern found by the pass 3 start
       search, host context reads at the QSPI bound) and
       full_worst_refused_read, which must fail; full-length runs
       full_stagger_report_hold and full_stagger_2us_report_hold, in which
       ingest's drains of one slot's repeated reports hold report row reads at
       the QSPI bound; make budget-check. In the one recorded full_worst run
       (budgets chapter, Bank conflicts) no host read was forced.
   * - 30
     - A write-back queue entry carries only the 30 context bits of the three
       service classes, and the other bits are written 0. The latency-bound
       class keeps its bucket in 20 spare context bits, so every pass 3
       write-back would clear that bucket in every frame.
     - medium
     - The engine pipeline chapter, section Write-back: the engine writes
       only buckets of 0 to 16,320, so bucket bits 63:58 are never written
       and not stored. The lanes' write-back queues, the port B write data,
       the check-bit encoder, the SECDED stage of lane and host reads and the
       context memory carry the 44 bits that can be nonzero, 14 of them the
       bucket's, and the memory stores them with 8 check bits, 52 bits a row
       in the three EBRs per bank of release 1.1. The memory returns bits
       63:58 as 0 to the SECDED stage, and the check bits cover the whole
       word. What a read returns after that stage is given in the allocation
       rules chapter, section Table words.
     - model tests latency_class_refill, latency_class_burst,
       latency_class_static, latency_class_write_back and
       latency_class_map_check (the model's write-back of the bucket);
       testbench tests lb_bucket_fill_drain (the RTL's write-back, read back
       through the host against the model), lb_link_loss_rejoin and
       lb_context_ecc; the lane's out-of-context run with the class against
       the 5c2f086 baseline (budgets chapter, Lane growth of the latency-bound
       class); make synth, 169 DP16KD

Protocol models
---------------

Findings of the link message model and the two bank pipeline models are listed
here in the same columns, numbered on from the table above. Each counterexample
is kept as a test description in tests/cases. Where a model decided a rule, the
row gives the case that the model shows when a planted fault removes the rule.
A counterexample that the pins cannot cause is not replayed, and its row gives
the reason.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - The receiver of link 0 loses lock in frame N while the MAC's receiver
       stays locked. Under the rule that a transmitter trains while its own
       receiver is out of lock, the static map of frame N + 2 is replaced by
       training words, and the MAC reaches boundary N + 2 with no map and no
       standing static map. This is the fault of row 15, found by the link
       message model.
     - high
     - Rule L1 of the protocol models chapter, Decisions: a transmitter trains
       only while the last status word from the peer reports the peer's
       receiver out of lock.
     - testbench test model_static_maps_during_loss; planted model fault
       link_training
   * - 32
     - Both directions of link 0 lose lock one after the other, and the inbound
       direction relocks first. If training words replace the status words, the
       processor never learns that the MAC's receiver is out of lock and the
       MAC never learns that the processor's receiver has relocked, so the link
       stays down for good and the model reports a deadlock.
     - high
     - Rule L2: status words are sent at least once every 256 words in every
       state, among training words too.
     - testbench test model_status_during_training; deadlock check of the link
       message model
   * - 33
     - Port 0's marker N + 1 is lost and its flywheel closes window N. While
       the computation of window N still reads half N mod 2, marker N + 2
       closes window N + 1 and a report of window N + 2 follows it. If ingest
       stops only while the clear itself runs, that report is written into the
       half under computation and the clear then erases it.
     - high
     - Rule L3: from the opening of ingest's window, by a marker that ingest
       takes or by a flywheel close, until the clear of its half has run,
       including its wait for the computation, ingest takes no word of the
       link.
     - testbench test model_clear_waits; planted model fault link_clear_stall
   * - 34
     - Link 0 loses lock while window W of port 0 is open and a report of port
       0 for W is lost. The first marker after the relock belongs to port 1. If
       the first marker of a link made every port of the link rejoin, window W
       of port 0 would be computed dynamically without the lost report.
     - medium
     - Rule L4: each port stays static after link loss until its own first
       marker after the relock, and a window opened while ingest dropped words
       is computed statically.
     - testbench test model_rejoin_own_marker
   * - 35
     - The host reads a report row of port 0 in bank 0 in a cycle in which
       ingest writes that row in the EBR cycle of the read. Granted, the read
       returns undefined data.
     - medium
     - Rule P2: port A does not grant a host read whose word is written in the
       EBR cycle of the read, and grants it in a later cycle (engine pipeline
       chapter, Host access).
     - not replayed: a read that meets a write shows in the ECC counters and
       stops the run at a bank assertion, but no test places a report read on
       an ingest write of its row in a chosen cycle; planted model fault
       pipeline_host_hold
   * - 36
     - A forced host read of a report row reaches the cycle in which it must
       win over the lanes while a write of its row is two cycles from the EBR.
       A forced grant that ignores the hold meets the write and returns
       undefined data, and a read that is held is served one cycle after its
       bound.
     - medium
     - Rule P2: the bank registers the hold a cycle ahead and a read joins the
       arbitration a cycle after its arrival. The forced read is held in that
       cycle, which goes to the lanes, and it is granted in the next cycle that
       no write holds, the only cycle in which it blocks the lanes. The bound
       of 16 cycles holds for ID, SLA and context words, and a report row read
       has its own bound (row 20).
     - not replayed: as row 35, and the forced grant is a single engine cycle,
       which the bank assertions on the host wait and on ungranted lane
       requests cover in every run; planted model faults pipeline_forced_hold,
       pipeline_hold_late, pipeline_join_early and pipeline_held_blocks
   * - 37
     - A static computation of port 0 overruns its window, the next window
       closes, and the free lane takes port 0 while the other lane still
       computes it, so two lanes read and write the rows of one port.
     - high
     - Rule 1 of the bank pipeline model chapter, Decisions: a ready port is
       dispatched only when no computation of it is in progress.
     - testbench test model_clear_waits, with a dynamic computation, because a
       static sweep of 512 slots takes about 6 µs and cannot outlast a CI
       frame; planted model faults dispatch-busy and pipeline_dispatch_busy
   * - 38
     - A computation ends when its last pass 3 read is issued and its
       write-back queue is empty, with that read still in flight. Its data then
       reach a lane that has ended, and ingest may clear the half and the
       scheduler give the port to another lane while the read is in flight.
     - high
     - Rule 2: a computation ends after the data of its last read have returned
       and the lane has seen the port B grant of its last write-back.
     - not replayed: the end is a few cycles after the last read, and
       model_clear_waits clears and dispatches right after such an end, but no
       pin shows the cycle; planted model fault end-early
   * - 39
     - A batch for port 1 is committed while a lane takes port 1. Without the
       wait for the computation, the batch is applied while the lane still
       computes port 1, so pass 1 and pass 3 can read different ID and SLA
       words. The case comes from the planted fault that removes the wait.
     - high
     - Rule 4: a committed batch holds the next dispatch of its port, is
       applied once no computation of the port is in progress, and the hold
       ends when its last write has reached the EBR.
     - testbench test model_batch_race, where the commit meets the dispatch to
       within the ctrl to eng crossing, not in a chosen cycle; planted model
       faults batch-early and pipeline_batch_early
   * - 40
     - Window K + 1 of port 0 closes while window K is still computed from half
       K mod 2, and ingest must clear that half for window K + 2. Without the
       wait, ingest clears the half while the lane still reads it. The case
       comes from the planted fault that removes the wait.
     - high
     - The ownership rules of the engine pipeline chapter and rule 8: a clear
       waits for the computation that reads its half, a link has one clear at a
       time, and ingest takes nothing from the receive FIFO while a clear
       waits.
     - testbench test model_clear_waits; planted model faults clear-early and
       pipeline_clear_early
   * - 41
     - A lane with a one-entry write-back queue issues a read while the read
       before it is still in flight, because its credits count only the queued
       write-backs, and both write-backs reach the queue, which overflows. The
       case comes from the planted fault that shortens the credit.
     - medium
     - Rule 3: a read that will write back enters the request queue only while
       the queued write-backs, the reads in flight and the queued requests that
       will write back are fewer than the queue depth. The engine pipeline
       chapter states it as places (row 24).
     - not replayed: without credits for the reads in flight the queue
       overflows only if port B falls more than those reads behind a lane, and
       each lane writes a bank in one cycle of eight, so port B never falls
       that far behind, whatever the traffic at the pins; planted model fault
       credit-short
   * - 42
     - A host read of the ID word of port 1 in bank 0 waits while lanes keep
       requesting bank 0. Without the forced grant, it waits for as long as a
       lane requests the bank. The case comes from the planted fault that
       removes the forcing.
     - medium
     - Rule 6: once the host read has waited its bound, port A grants it in
       the first cycle that no write of its word holds and grants no lane in
       that cycle, and a cycle in which a write holds it goes to the lanes.
     - not replayed: a table read takes at least 3 µs of QSPI, so a bound of 16
       engine cycles cannot be resolved at the pins; planted model fault
       host-ignored; engine-arbiter bench
   * - 43
     - A read of an ID word is corrected and the bank takes the word into its
       empty correction register. If the register writes in the next cycle, its
       check bits register still holds the code of the word before, and the EBR
       receives a word with check bits that are not its own, so a later read
       decodes a wrong word. The case comes from the planted fault that writes
       early.
     - high
     - The engine pipeline chapter, section Corrections: the register writes
       one cycle after it has taken a word, when the check bits of that word
       are registered, and only in a cycle without a host write to its memory
       and without a read in its bank.
     - testbench test model_correction_written; planted model faults
       pipeline_correction_early and correction-early
   * - 44
     - A lane's write-back queue holds two entries when the lane sees the port
       B grant of its head. If the queue drops the entry behind the head
       instead of the granted head, the granted head is written again and the
       other write-back is lost. The case comes from the planted fault that
       shifts the queue wrongly.
     - high
     - Rule P1: in the cycle after the grant the lane drops the granted head,
       the entry behind it becomes the head and the queue RAM refills the
       register behind it, and port B takes the entry behind a head granted in
       the cycle before.
     - testbench test model_context_write_back; planted model fault
       pipeline_queue_shift
   * - 45
     - Two lanes request bank 0 in one cycle and one of them loses. In the next
       cycle a forced host read holds the lanes off. If the first turn moves on
       during the hold, the lane that lost does not have the first turn in the
       next cycle that the lanes may use, and it can lose again. The case comes
       from the planted fault that moves the turn.
     - medium
     - The engine pipeline chapter, section Host access: the first turn of the
       lanes stays while a forced host read holds them off.
     - not replayed: the first turn decides only which lane waits a cycle at a
       bank, which changes no map, register or pin; planted model faults
       pipeline_turn_held and turn-held; engine-arbiter bench (a waiting lane
       passed over at most five times)
   * - 46
     - Ingest takes a report in the cycle in which the flywheel closes its
       port's window. The report is judged against the closing window and
       reaches the EBR five cycles after the take, in the half of the closed
       window. If the scheduler handed the window to a lane in the cycle after
       the close, pass 1 would start before ingest presents the report and
       could read its row before the write. The case comes from the planted
       fault that dispatches at once.
     - low
     - None needed in the design: the early take hands a window to a lane four
       cycles after the visit that closed it at the earliest, so the lane's
       first read of the row reaches the EBR three cycles after the report.
       The engine pipeline chapter does not state this margin, so a shorter
       dispatch path would remove it unnoticed by its rules.
     - bank pipeline model run pipeline_reports; planted model fault
       pipeline_judged_dispatch, whose case model_pipeline_judged_dispatch is
       not replayed; the banks' assertion that no lane read meets a write of
       its row, in every testbench run, which sees a read in the write's own
       EBR cycle but not one before it

Latency-bound class
-------------------

These rows come from concrete cases worked through the chapters of the
latency-bound class (allocation rules, interfaces, engine pipeline and budgets)
as first written, and are numbered on from the table above. A model test is
named by its group in the model's unit tests.

.. list-table:: Review of the latency-bound class
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 47
     - The class must grow each figure of a lane by less than a tenth of the
       lane of commit 5c2f086 (1,957 TRELLIS_COMB, 2,194 TRELLIS_FF), so by at
       most 195 TRELLIS_COMB. The estimate counted 199 cells against an older
       record of 2,138 and read as 9.3 %, while 1,957 + 199 = 2,156 is 1.102
       times the baseline before the distributed RAM of the wider write-back
       entry is counted.
     - high
     - The budgets chapter, section Lane growth of the latency-bound class,
       judges the lane against the 5c2f086 run (at most 2,152 TRELLIS_COMB
       and 2,413 TRELLIS_FF) and counts the carry chain ends that nextpnr
       adds and six cells per DPR16X4, which account for that run exactly.
       The write-back queue stores 44 data bits and no slot, the shortfall
       count takes the scratch's active bit, the clamp compares b[13:6] with
       w, and a slot outside the class enters the grant stage with its
       remainder and draw at 0, which map to flip-flop resets. The lane with
       the class routes out of context at 2,134 TRELLIS_COMB (9.0 %) and
       2,406 TRELLIS_FF (9.7 %), with the same 11 TRELLIS_RAMW, 2 DP16KD and
       3 MULT18X18D, at 143.62 and 154.89 MHz on seeds 1 and 2.
     - the lane's out-of-context run with the class (make -f flow/ooc.mk
       ooc-lane SEEDS="1 2"), judged against 2,152 TRELLIS_COMB and 2,413
       TRELLIS_FF; make budget-check for the figures
   * - 48
     - C = 9,720 and h = 32. Slot 0 (ONU 0) has lb = 1, F = 0, A_int = 1,000
       and D = 8,192, and slot 1 (ONU 1) has lb = 0, F = 0 and A = M = 8,000
       words. Rates, poll words and overhead come to 9,066 ≤ C, but with D the
       rule's sum is 17,258 > C. Slot 0 is silent for nine frames, polled
       once, and fills its bucket to 8,192. It then reports 9,192 while slot 1
       reports 8,000, and pass 1 grants slot 0 all of 9,192 and slot 1 only
       464 of its assured 8,000 words. Nothing rejected the provisioning or
       reported it.
     - high
     - The provisioning rule is the admission condition of the class
       (allocation rules, Latency-bound guarantee). The host keeps every port
       within it after every batch, as it keeps the fixed and assured rates
       within C, and the design does not check it. The chapter states the
       outcome outside the rule: pass 1 serves in slot order, and a later
       slot of any class gets less than its fixed and assured want.
     - model test latency_class_guarantee and testbench test
       lb_four_classes_one_port within the rule; outside the rule the
       statement only
   * - 49
     - A slot with lb = 1, F = 0, A = 4,000 quarter words and a full bucket
       has been silent, so with the default polling it is granted one word
       every ninth frame. A burst that reaches the ONU just after a polling
       grant can be reported only in the next one, and is granted 10 to 12
       frames after it arrived. With poll_interval = 0 the slot is never
       granted again and its bucket is never used.
     - medium
     - The rule requires F ≥ 4 and M ≥ 4 for every slot with lb = 1, so that
       F_int and M_int are at least 1 and the Alloc-ID is granted, and can
       report, in every map (allocation rules, Latency-bound guarantee).
       M ≥ 4 is required as well because want is clamped to M_int.
     - testbench tests lb_latency_at_pins and lb_four_classes_one_port, whose
       slots of the class have F ≥ 4 and are checked on every report
   * - 50
     - Slot 3 of port 0 has lb = 1, F_int = 4, A_int = 1,000, D = 8,192 and a
       full bucket, and reports 9,192. Pass 3 writes b' = 0, and an engine
       reset 3 µs later cuts the computation, so its map is never sent and
       the same burst then takes ten maps. Slot 300, not yet written back,
       keeps its bucket from before the computation, up to 16,320 words apart
       from a complete computation's value, while the Engine reset section
       bounded the difference at one word. A map dropped at dispatch,
       abandoned in flight or discarded by transmitter training spends the
       credit it drew in the same way.
     - medium
     - Kept as designed and stated. The allocation rules (Latency-bound
       bucket) state that the bucket is written at the computation's
       write-back, so a map that is not delivered has spent its credit, and
       the engine pipeline chapter (Engine reset) bounds the difference of a
       bucket at the slot's D.
     - testbench test lb_engine_reset_mid_pass, which reads the contexts back
       after the reset and judges the maps after it by the rule for a cut
       computation; dropped, abandoned and discarded maps by the statement
       only
   * - 51
     - A 2.49 Gb/s port left at the reset capacity of 38,880 words can hold a
       record at start 20,000, which begins 257 µs after boundary N + 2, in
       frame N + 4, well over 375 µs after its report. The pins carry only a
       record's frame, start and size, and the design does not know the
       port's word time, so the figure could neither hold there nor be
       checked. A report lost while ingest held the link at a flywheel close
       gives an on-time map without the burst.
     - low
     - The allocation rules (Latency-bound guarantee) state the figure first
       as a map property: for a report accepted in window N with d ≤ credit
       and F_int + d ≤ M_int, on a port within the rule, the map of frame
       N + 2 holds a record of at least F_int + d words for the Alloc-ID.
       The time follows when C is at most the port's words per frame and the
       map reaches the MAC by its deadline, under 375 µs after the report
       left the MAC pins.
     - testbench test lb_latency_at_pins (the map property at the transmit
       pins and the time from the report's send to the grant's start); model
       test latency_class_burst
   * - 52
     - Slot 0 is written back early in pass 3, and the computation ends
       512 / r + 11 cycles later, 5.8 µs at r = 1 and 8.0 µs at r = 0.72. A
       host that reads slot 0's new bucket and then LB_CREDIT_WORDS 2 µs later
       finds slot 0 not yet counted, against the stated lag of 1 µs.
       LB_SHORTFALLS had no stated event time, and the stated lag was already
       shorter than the 94-cycle sweep of the statistics (1.04 µs).
     - low
     - Both counters add at the end of each dynamic computation, like the
       other per-port counters (interfaces chapter, Register map). With 104
       counters and one cycle per host read, at most one in seven cycles, the
       statistics sweep takes at most 104 + ⌈122 / 7⌉ = 122 cycles (1.36 µs),
       and a counter read lags its events by up to 122 + 4 = 126 engine cycles
       (1.40 µs).
     - model test latency_class_counters for the counts; the read lag by the
       statement only
   * - 53
     - A slot with lb = 1, b = 100 and D = 8,192 has a double error in context
       bits 56 and 57, and pass 1 and pass 3 read it as uncorrectable. One
       reading of the chapters wrote bucket 0. Another applied the rule to the
       unchecked bits, clamped 100 + 2^12 + 2^13 to 8,192 and gained 8,092
       words of credit, and the word "restarted" that would decide between
       them was defined nowhere. A slot read uncorrectable only in pass 3
       added an a_used formed from unchecked bits to LB_CREDIT_WORDS.
     - low
     - A slot that pass 1 took as invalid, or whose row pass 3 or the static
       sweep read with an uncorrectable word, writes bucket 0, adds no a_used
       and counts no shortfall (engine pipeline chapter, Write-back). The
       shortfall is counted in pass 3 so that such a row is left out.
     - testbench test lb_context_ecc (a single-bit error corrected before the
       clamp, an uncorrectable word writing bucket 0)
   * - 54
     - Slot 100 of port 0 has lb = 1, w = 255 and a bucket of 16,320 when the
       host commits n = 50. Later one batch provisions a new Alloc-ID there
       with lb = 1 and w = 255 and sets n = 200. Its first credit is
       A_int + 16,320 words that it never banked, while the allocation rules
       said that a slot that becomes valid starts from the initial context.
     - low
     - Stated in the allocation rules (Context write-back): a slot not below n
       keeps its context, bucket included. A host that reuses such a slot
       provisions it with lb = 0 or valid = 0 in the batch that raises n, for
       one computation, which writes its bucket 0, and sets lb after it
       (interfaces chapter, Table access and posted writes).
     - the statement only
   * - 55
     - A slot with lb = 1, F_int = 4, A_int = 1,000, D = 8,192 and a full
       bucket reports a burst of 5,000 words in window N and is granted 5,004
       in the map of frame N + 2, which leaves b' = 4,192. Its report in
       window N + 1 is sent before frame N + 2 and still counts the 5,000
       words, so the map of frame N + 3 grants 5,004 again from a credit of
       5,192 and leaves b' = 192, and the bucket is drawn twice for one burst.
     - low
     - Kept and stated as a property in the allocation rules (Latency-bound
       guarantee). The extra grant is within the slot's own D, which the rule
       counts, so no assured rate is cut, and it takes capacity from surplus.
     - the statement only; the testbench tests of the class judge every map
       against the model, which draws the bucket again in the same way, but
       none singles out a re-reported burst
   * - 56
     - The engine core of release 2.0, out of context at its 120 MHz unit
       target, routes at 106.33 to 114.35 MHz on seeds 1 to 4. On every seed
       the worst path runs from lane 0's request queue registers into bank 4's
       host grant, because each bank formed its decision that no lane requests
       it from the queue registers of all four lanes in the cycle of the grant.
       yosys merged those LUTs with the grant logic of banks 7 and 2, and the
       placer put them at X79, away from both the lane and the bank, so 7.45 ns
       of the 8.74 ns path is routing. The best seed gives 1.27 times the
       90 MHz engine clock, against the third of margin that the unit target
       keeps for the full device.
     - low
     - Each lane also presents its push for a granted and for a waiting head
       and the bank of the pushed slot. Each bank forms from these and the two
       requests the queue that every lane will hold in the next cycle, chooses
       with its own copy of the lane's grant, and registers the flag (engine
       pipeline chapter, Host access). The host grant then depends on the
       bank's own registers, and the host is granted in exactly the cycles it
       was before, so the conflict bound and the host read bounds of the
       budgets chapter stand as they are. The core then routes at 112.75 and
       125.16 MHz on seeds 1 and 2 (commit 804b33e). The miss of seed 1 was
       the host hold of a context read, whose write-back row came from a lane
       across the die. Each lane now compares the row that the head of its
       write-back queue will hold in the next cycle with the row that the
       host presents, and registers the outcome. A bank holds a context read
       when the lane it granted has that flag set (engine pipeline chapter,
       Host access), so the hold falls in the same cycles without the row.
       With that flag and a copy per bank of the last host write row
       register (commit b8dc4bc), the core routes at 120.58, 118.57, 126.06
       and 121.34 MHz on seeds 1 to 4, so it meets the unit target on three of
       them. The miss of seed 2 is a request path from lane 0 across the die
       into bank 0's read grant, and is not fixed.
     - banks assertion that the registered flag equals the decision on the
       lanes' queues in every cycle (seen to fail in the engine-core bench on a
       copy that takes the waiting push for a granted head); banks assertion
       that the hold from the lanes' row flags equals the compare of the
       granted write-back's row in every cycle (seen to fail in the
       engine-core bench on a copy that keeps the head's flag on a write
       grant); engine-core bench
       (14,371 host reads among four sweeping lanes, its summary of read stalls
       per lane, held host reads and cycles per computation the same as before
       the change); testbench tests
       table_reads_in_traffic and report_row_drain in the CI group; engine core
       out of context on seeds 1 to 4 (make -j4 -f flow/ooc.mk ooc-core
       SEEDS="1 2 3 4") and banks on seeds 1 and 2 before the row flag
   * - 57
     - Port 0 commits a batch of 63 SLA entries 2.45 µs before its window
       closes and an empty batch 1.55 µs later. The first batch is still
       being written when the window closes, so the empty batch waits right
       behind it. The posted writer released the hold after the first batch
       and raised it again for the empty one a cycle later, and the
       scheduler, which sees the hold through a register, dispatched the
       waiting window in the cycle between. Its map carried the generation
       after the first batch only, although the interfaces chapter holds the
       dispatch from the time a batch reaches the head. Three batches of port
       4 committed back to back during its 512-slot computation were applied
       one computation apart in the same way.
     - medium
     - A batch of the same port that is next in the queue in the cycle in
       which the batch ahead is written is taken in place of the release, so
       the hold stays up between them (engine pipeline chapter, Registers
       between the scheduler and the lanes). The interfaces chapter (Table
       access and posted writes) states that a commit reaching the engine
       within two cycles of that write can still find the hold released, and
       how long batches of one port hold it together.
     - testbench tests empty_commit_behind_batch and batches_behind_own_batch,
       and their removals, which take the release back; a commit within those
       two cycles is not reached by any test

Marker arrival and the wait for ingest
--------------------------------------

These rows come from concrete cases worked through the path of a frame marker
from the link pins to the scheduler, and through the wait of a dynamic window
for the marker that ingest takes, as the engine pipeline, interfaces and
budgets chapters state them. They are numbered on from the table above. Each
testbench test named here was run against the scheduler of commit 7612cfb and
against the scheduler with rejected arrivals (commit dcaa108), with the same
verdict on both unless the row says otherwise. A failing test is kept as a
listed miss of the testbench.

.. list-table:: Review of the marker arrival path
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 58
     - The four ports of link 0 share boundary K + 1, and its forwarded clock
       stops 0.4 µs after it. The markers of ports 1 to 3 have reached the
       scheduler and closed windows K, all dynamic, but ingest takes only
       port 0's before the loss resets the receive FIFO. The chapters did not
       say whether a window that waits for ingest's marker is released at the
       loss, or in which mode, so by one reading ports 1 to 3 got no map until
       the relock.
     - high
     - None needed in the design. The scheduler clears the count of arrivals
       not yet taken at a loss, and the window's clean bit, so the window is
       computed static after loss. The test passes. Proposed text for the
       engine pipeline chapter (Markers and flywheels): "A window that waits
       for ingest's marker when its link is lost waits no longer and is
       computed static after loss."
     - testbench test link_loss_markers_queued (ports 2 and 3 with arrived,
       untaken markers at the loss; maps of frames K + 2 to K + 4 of every
       port, static after loss on ports 1 to 3)
   * - 59
     - r = 0.72, so a computation takes T = 25.3 µs. Port 0 of an aligned
       link sends markers K + 1 and K + 2 in consecutive words. The clear that
       taken marker K + 2 requests is on the half that the computation of
       window K reads, so ingest takes no word of the link until that
       computation ends, and the markers of ports 1 to 3 are taken about T
       late. A resynchronizing marker into the half under computation holds
       the link in the same way. The deadline and receive FIFO budgets count
       no such wait.
     - medium
     - Open. The testbench shows the hold: with a computation of about 19 µs
       the markers of ports 1 to 3 were taken 19.1, 20.0 and 21.0 µs after
       port 0's boundary, against 2.4 to 4.3 µs for the holds ahead of them.
       RX_DROPPED_0 stayed 0 and every deadline was met in those 50 µs
       frames. The hold comes from the clear of the taken marker's half, which
       stays pending while a dynamic computation of the port reads that half,
       and ingest holds its link while any clear of it is pending. Proposed
       fix: ingest is released at once and the window computed statically, as
       after a relock.
     - testbench test marker_short_frame (listed miss). The resynchronizing
       marker of the second case is not sent by any test.
   * - 60
     - As row 59, with markers K + 1, K + 2 and K + 3 of port 0 in
       consecutive words. Before rejected arrivals, the third arrival was
       replaced or lost and the taken markers of the port fell out of step
       with the scheduler's windows. With rejected arrivals the pairing
       holds, but the link is held for two computations, a port of the link
       can miss its deadline, and port 0's flywheel takes its phase from the
       late visit.
     - medium
     - Open. Commit 7612cfb stops at its own assertion (a clear of half 0
       for window K + 2 while window K waits on it). Commit dcaa108 takes the
       markers of ports 1 to 3 36.7 to 38.6 µs after the boundary, port 3
       misses the deadline of one map by 0.1 µs and counts it, and port 0's
       map of frame K + 4 reaches the MAC 3.9 µs after its boundary without a
       count in DEADLINE_MISSES, because its window was dated by the late
       visit. RX_DROPPED_0 stayed 0. The fix of row 59 also removes this case.
     - testbench test marker_burst (listed miss). The run with frame numbers
       K + 1, K + 21 and K + 41 was not made.
   * - 61
     - Link 0 is lost 0.6 of a frame into window K, which holds reports and
       was opened by marker K while the link was up. The engine chapter fixed
       the mode at dispatch as static after loss only for a window opened
       while the link was down or before the first marker after relock, which
       by one reading makes window K dynamic, while the interfaces chapter
       puts the port into static mode at its next computation.
     - medium
     - None needed in the design. The open window loses its clean bit at the
       loss, so the map of frame K + 2 of every port of the link is static
       after loss with the generation one on. The test passes. Proposed text
       for the engine pipeline chapter (Markers and flywheels): "A window
       that is open when its link is lost is computed static after loss."
     - testbench test link_loss_open_window
   * - 62
     - During a long loss the flywheel comes to lead the MAC. With a lead
       above the guard time it opens window F before marker F arrives, and
       with a lead of more than a frame it has opened F + 1 by then, so the
       engine chapter ignores marker F as stale where the interfaces chapter
       has it load the flywheel.
     - medium
     - Fixed in the design for any lead. With a lead of about 5 µs the
       marker only corrects the phase and makes the window clean, so the
       first dynamic map is that of frame F + 2, as the interfaces chapter
       states. With a lead of 24 µs in 20 µs frames every marker after the
       relock was stale, the flywheel was never corrected, and the four ports
       of link 0 stayed static after loss for the rest of the run (ten frames
       after the relock). The port's own first marker after relock is now
       never stale: it loads the flywheel and opens F whatever K is, and the
       first taken marker of the port after relock sets ingest's window in the
       same way (engine pipeline chapter, Markers and flywheels). In the
       24 µs run at commit 332c633 the flywheel had closed window 154 and
       sent a static map of frame 156 0.5 µs before the relock, marker 154
       opened window 154 again, and its dynamic map of frame 156 followed
       22 µs later. Every port of link 0 was dynamic from then on, and its
       maps from frame 157 on matched the model on every grant. The
       testbench refuses that second map of frame 156, so the test still
       fails, and no test that passes shows the new rule. The test reaches
       the lead by lengthening the MAC's frames during a loss of 4.5 frames,
       far faster than clock drift does.
     - testbench tests relock_flywheel_ahead (5 µs) and
       relock_flywheel_frame_ahead (24 µs, listed miss, fails on the second
       map of frame F + 2)
   * - 63
     - After an engine reset port 0's first marker N opens window N and
       marker N + 1 is lost. The flywheel has no period yet, and marker N + 2
       resynchronizes the port and drops window N without a count. The
       chapters give DEADLINE_MISSES no count for it.
     - medium
     - Fixed by counting. The maps of frames N + 2 and N + 3 never reached
       the MAC and DEADLINE_MISSES of port 0 did not move. The period is not
       taken across the two-frame gap, because it is measured only between
       markers of consecutive frames. A resynchronizing marker with
       K + 1 < F ≤ K + 16 now adds F − K to DEADLINE_MISSES, one a cycle
       outside the port's visits (engine pipeline chapter, deadline misses
       table). The flywheel still has no period until two markers of
       consecutive frames, so the two maps are still lost, and a marker more
       than 16 frames ahead still drops the open window without a count. In
       the test at commit 332c633, with marker 153 lost, DEADLINE_MISSES
       moved by 2 for the missing maps of frames 154 and 155.
     - testbench test lost_marker_after_reset, which fails with the count
       taken out (removal list)
   * - 64
     - The host resets the engine in mid-traffic with markers of link 0 in
       flight. The chapters did not say how the arrival synchronizer, the
       capture entries and the count of untaken arrivals come out of the
       reset, so a stale toggle could show a marker that ingest never takes.
     - medium
     - None found in the design. The engine side of the arrival toggle
       follows its level through the reset and signals no arrival while the
       reset is held, and the receive FIFO is reset with the engine. Resets
       released
       0.1 µs before, 0.1 µs after and 0.25 µs after port 2's boundary pass.
       Proposed text for the engine pipeline chapter (Engine reset): "The
       engine side of each link's marker toggle keeps following the toggle
       through the reset, so a marker accepted during the reset is not
       signalled, and the receive FIFO is reset." A receiver reset alone
       was not run. The tests were seen to fail with the receive FIFO left
       running through the reset, by a bank assertion, but they still passed
       with the engine side of the toggle restarted at 0, because no test
       controls the toggle's level at the release. A stale toggle is
       therefore not shown to be caught.
     - testbench tests reset_engine_markers_before, reset_engine_markers_after
       and reset_engine_markers_between
   * - 65
     - Window K of port 0 holds 400 reports when the MAC sends marker K − 1
       again. The scheduler ignores it as stale, but ingest still requests
       the clear of its window's half, which erases the reports.
     - low
     - Fixed in part. The testbench showed it: marker K − 1 sent again 0.6
       of the way into window K, after five reports of port 0, and the map of
       frame K + 2 granted those five slots only their minimum, against 300
       and 200 words that their reports asked for. A stale taken marker still
       requests a clear, because ingest is released only by a clear of the
       marker's port, but the clear now goes to the port's other half. When a
       dynamic window of the port on that half is ready with its markers
       taken, or is being computed, the clear goes to ingest's window's half
       as before and the reports sent before the stale marker are still lost
       (engine pipeline chapter, Markers and flywheels). A clear that erases
       nothing would need a release signal from the scheduler to ingest. No
       test sends a stale marker while the previous window is still to be
       computed. Both tests pass at commits 33d7c74 and 332c633.
     - testbench tests stale_marker and stale_marker_after_wrap. With the
       clear sent to ingest's window's half, stale_marker fails (removal
       list), and stale_marker_after_wrap failed with nine wrong grants of
       port 8 on a copy of commit cd2164b with the same change, which
       tools/removals.py does not take as a verdict because the log names
       the test body stale_marker, so it is not in the list
   * - 66
     - Marker K + 1 reaches the scheduler in the visit in which the flywheel
       closes window K. Whether the arrival or the flywheel wins decides if
       the reports queued ahead of the marker reach the map of frame K + 2.
     - low
     - Open. Proposed fix: the engine chapter states that an arrival
       registered by the cycle of a visit counts before the flywheel.
     - none yet
   * - 67
     - The marker table compared F with K + 1 and K − 16 without saying
       modulo 2^32, so by one reading the marker after the wrap of the frame
       number resynchronizes the port.
     - low
     - None needed in the design, which takes the differences modulo 2^32.
       Marker 2^32 − 1 sent again in window 1 was handled as stale, with no
       resynchronization and no map lost after it. The test still fails,
       because the marker's clear erases the window's earlier reports as in
       row 65. The engine pipeline chapter (Markers and flywheels) now states
       that frame numbers and the differences F − K are taken modulo 2^32.
       With the fix of row 65 the test passes (commits 33d7c74 and 332c633).
     - testbench test stale_marker_after_wrap
   * - 68
     - The Receive FIFO table counts four clears of 64 engine cycles, but
       ingest holds its link for 86 cycles after each marker. Four holds last
       3.82 µs, 115 words arrive at the full link rate, the worst fill in
       operation is 123 words, not 94, and the further stall absorbed is
       12.97 µs, not 13.9 µs.
     - low
     - Open. The figures were checked against tools/budget.py, which forms
       the table from 64 rows per clear while its deadline budget uses a hold
       of 86 cycles. The margin to the depth of 512 stays large.
     - none yet
