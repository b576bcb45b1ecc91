Bank pipeline model
===================

The bank pipeline model is a Murphi model, checked with rumur, of the pipeline
given in the engine pipeline chapter. It steps the lanes with their request
queues and write-back queues, the bank arbiters with their registered grants,
the read and write stages, the correction registers, ingest and the posted host
batches one engine cycle at a time. It has only the stalls that the
specification states (a lane that loses arbitration presents its request again,
and a lane that holds all its places does not queue a read) and no bypass. It
checks the ownership rules of that chapter together with the data, order,
grant, ECC and host-wait rules that follow from them. It is run by

.. code-block:: text

   make -f formal/bank.mk model-bank

which builds under build/model-bank, runs the model in its two configurations,
installs rumur with apt-get when it is missing, fails when rumur is still
missing, when a run exceeds 300 s or when the verifier
reports any error or misses a scenario, and prints one line per run with the
result and the number of states explored. ``make model`` runs it together with
its planted faults.

Contents
--------

Two lanes share two banks. Two ports of one link have two slots each, and slot
s of port p is row p of bank s, so every sweep crosses both banks. Slot 1 of
port 0 is invalid. A lane computes one port at a time. Pass 1 reads the bank
row and the report row of each slot in slot order, pass 2 takes one cycle
without bank traffic, and pass 3 reads both rows again, from slot p for port p.
A static computation makes one sweep that reads no report half. Pass 3 and the
static sweep queue a write-back of the context word of every slot they read,
the invalid slot included, as the design does. A computation ends after its last
read has returned and the lane has seen the port B grant of its last
write-back, and the scheduler, ingest and the batch logic see the end in the
next cycle.

.. table:: Read and write path in the model

   =====  ================================================================
   Cycle  Action
   =====  ================================================================
   0      the lane presents its head, or the entry behind a head granted in
          cycle −1, and the port A or port B arbiter decides into its grant
          register
   1      the lane sees the grant and drops its head, and the bank
          registers the address or the write data
   2      EBR read, which stands for the EBR output register and the
          SECDED register as well
   3      data reach the lane, which puts a write-back into its queue, and
          a corrected read loads the correction register
   4      a write granted in cycle 0 reaches the EBR
   =====  ================================================================

A lane keeps its reads in a request queue of two entries. A read of pass 3 or
of the static sweep takes a place when it enters the request queue and holds it
until the lane sees the port B grant of its write-back. The lane queues such a
read only while the places it holds at the start of the cycle are fewer than
the queue depth. The write-back queue presents its head, refilled from its RAM
one entry per cycle, to port B. Each arbiter moves its first turn to the next
lane in every cycle in which the lanes may be granted.

A host read of the ID word of port 1 in bank 0 goes through port A at the
lowest priority. Its first cycle at the bank is the cycle of its event, in
which it requests nothing. The bank compares it in that cycle with the host
write accepted in the cycle before, which reaches the EBR together with a read
granted in the next cycle, and registers the result as the hold. The read joins
the arbitration in that next cycle. It is granted in a cycle in which no lane
has a request for the bank at its head or behind it and no write holds it, and
once it has waited its bound it is forced: port A grants it in the first cycle
that no write holds, grants no lane in that cycle, and the first turn stays. A
cycle in which a write holds a forced read goes to the lanes. The SECDED stage of a lane read
checks every word of the row, and that of a host read only the ID word. The
batches run has at most one host read, which may arrive in any state that the
run reaches without one, and the reports run has none.

In the batches run every read whose ID word may still be corrected is taken as
corrected. The bank keeps the ID word of the row in its correction register
when the register was empty at the start of the cycle, and writes it back once
its check bits are registered, in a cycle in which no host write reaches the ID
EBR and port A of the bank reads nothing. A host write of the row cancels the
correction in the register and in every read of the row whose EBR cycle is the
cycle of the write or the one before.

Ingest judges each report against the open half of its port when it takes it,
keeps it in its judged register and writes it in the next cycle. A report may
be judged in the cycle in which its window closes for a dynamic computation, and
it is then written into the half of the window just closed. When a window
closes, the open half flips and a clear of the new open half is pending. The
clear waits until no dynamic computation of that port reads the half and then
takes one cycle. While a clear is pending, the link takes no report and no
marker from its receive FIFO. A committed batch holds the dispatch of port 1.
Once no computation of the port is in progress it writes the ID words of both
slots, six cycles apart as the host port paces its writes, and it ends when the
last has reached the EBR.

.. table:: Model sizes

   ===========================  ==============================  ==============================
   Item                         Model                           Design
   ===========================  ==============================  ==============================
   lanes                        2                               4
   banks                        2                               8
   ports                        2 on one link                   12 on three links
   slots per port               2, slot s in bank s             up to 512, in bank s mod 8
   invalid slots                slot 1 of port 0                any
   read latency                 3 cycles from the decision to   5 cycles from the decision to
                                the data at the lane            the crossbar register
   write latency                4 cycles from the decision      4 cycles
   write-back queue             1 entry per lane                16 entries per lane
   host writes                  6 cycles apart, each row once   6 cycles apart at least
                                per batch
   host reads                   one per run, of one ID word     any table, one at a time
   host wait bound              the arrival cycle, 1 cycle and  the arrival cycle, 13 cycles
                                one held cycle                  and one held cycle
   ID and SLA words             one word, version 0 or 1        two words
   context word                 1 bit, inverted by each write   64 bits
   report row                   no report, demand 1 or 2        present bit and 24-bit demand
   ===========================  ==============================  ==============================

The EBR output register and the SECDED register are part of the EBR read cycle
in the model. They only delay data that has already been read from the EBR, so
the model keeps the cycles of the grant, the address register, the EBR read and
the EBR write, and shortens the wait for data by two cycles and the window in
which a host write cancels a correction in flight from three EBR cycles to two.
A bound of one cycle is the largest host bound that two lanes can exceed.

The link and the host offer at most one event per cycle, chosen freely: a window
close of either port in static or dynamic mode, a report of demand 1 or 2 for
slot 0 of port 0, a batch commit for port 1 and a host read. A report and a
dynamic close of port 0 may also come together. A window closes
only after the previous window of its port has been dispatched and while no
clear is pending on the link. The window may close while the previous
computation of its port still runs, which is a missed deadline.

The model with reports and batches together does not finish in 300 s, so
formal/bank.mk runs it twice: without batch commits, corrections and host
reads (reports) and without reports (batches).

Checks
------

Every check below is an assertion or an invariant. Rumur also reports a
deadlock, which is a state with no successor other than itself.

.. table:: Checks

   ==========================================================  ==============================================
   Message                                                     Rule checked
   ==========================================================  ==============================================
   two lanes compute one port                                  the rows of a port are read and written by
                                                               the lane computing it only
   row delivered to a lane that does not compute its port      as above, at every read
   data without a read in flight                               data reach a lane only for a read of its
                                                               current sweep
   lane read the open window's half                            a lane reads only the closed window's half
   dynamic read without its report half, static read of a      a dynamic computation reads its report half
   report half                                                 with every row, a static one none
   ingest wrote a half under computation                       ingest never judges a report into a half being
                                                               read, nor writes one there
   ingest cleared a half under computation                     ingest never clears a half being read
   computation read an uncommitted ID/SLA word                 pass 1 reads the committed ID and SLA words
   ID/SLA word changed between pass 1 and pass 3               pass 3 reads the words that pass 1 read
   computation read a context other than the last write-back   every read returns the last context written,
                                                               so a write-back reaches the EBR before the
                                                               next computation of its port reads it
   computation ended with a slot not written back              the last sweep writes back every slot it
                                                               reads, valid or not
   ID/SLA write is older than the committed word               no host write puts back an older word
   correction puts back an older ID/SLA word                   a correction writes the word that the EBR
                                                               still holds
   correction written with stale check bits                    the correction register writes only once the
                                                               check bits of its word are registered
   report read is not the last accepted in its window          a report read is the last one accepted in its
                                                               window, and a cleared half reads no report
   host write during a computation of its port                 batches are applied between computations
   batch applied during a computation of its port              as above, with the port's dispatch held
   read data returned out of grant order                       data return in grant order
   read request granted twice                                  the arbiter takes the entry behind a head
                                                               granted in the cycle before
   waiting lane without the first turn                         a lane that lost port A has the first turn
                                                               in the next cycle the lanes may be granted
   host read waited past its bound                             the host read is granted within its arrival
                                                               cycle, its bound and one held cycle
   forced host read held twice                                 a forced host read is held at most once
   forced host read neither held nor granted                   a forced read that no write holds is granted
   lane request ungranted without a host grant                 port A grants a lane in every cycle in which
                                                               a lane requests the bank, except the cycle
                                                               of a host grant
   host read meets a write of its word                         no host read meets a write of its word
   lane read a row in the cycle it is written                  no lane read meets a write of its row, from
                                                               a write-back, a host write or a correction
   read counts a word written in its EBR cycle                 a read checks and counts no word written in
                                                               its EBR cycle, so a host read checks only its
                                                               own word
   write-back queue overflow                                   a lane never delivers data to a full queue
   ==========================================================  ==============================================

The committed words, the last context written and the last report accepted in
each window are history variables. A dynamic computation copies the accepted
reports of its window when it is dispatched and compares every report read
with that copy.

A run also fails when one of these scenarios is never reached, so that no check
passes only because its case cannot occur: two lanes request one bank in one
cycle, a lane is granted in consecutive cycles, a lane that lost waits while a
forced host read holds the lanes off, a host read wins over a lane after its
wait, a host read meets a write-back of the context word of its row, a host
read is held by the registered hold of a write of its word, a write-back waits in the queue RAM, a lane
stalls because it holds all its places, the invalid slot is written back, a
correction waits for its check bits, a correction waits for a read, a host
write cancels a correction, a clear waits for a computation, a window closes
during a computation of its port, a batch waits for a computation, a static
computation runs while its half is cleared, a report judged before its window
closed is written after the close, and a computation reads a report. A
scenario of batches, corrections or host reads counts as reached in the reports
run, and one of reports in the batches run.

Left out
--------

An engine reset is left out. It clears every register of the pipeline and
ingest clears every report row before it reads its FIFO, so a reset returns the
model to its start state except for the table contents, and every check compares
a word only with its own history. A window close that overtakes an undispatched
window and a flywheel close during a pending clear are left out, as are several
batches in the posted queue, rejected batches and PW registers. A batch writes
each ID word once, where the design can write one word several times, six
cycles apart. Host reads of the context word and of report rows are left out,
and so are the data of host reads, because the specification leaves their
order free. A host read holds the state of the model for as long as it is in
flight, so each further read multiplies the run. With host reads at any time
the batches run took 41,832,832 states and 812 s on three verifier threads, and
with one host read the reports run, before it had the judged register, took
17,098,552 states and 411 s. The batches run therefore has one host read and
the reports run none. A second read would meet only what the first can meet,
apart from a correction that the first left in the register, and a host read
never meets a report.

A cycle in which a write holds a forced read goes to the lanes, but this model
does not reach a lane waiting in that cycle. The read waits only for lanes that
request its bank in two consecutive cycles, and while the batch of its port is
written only the other port is computed, by one lane, which requests a bank at
most every other cycle. The forced_reads configuration of the bank pipeline
model of the protocol models chapter reaches that case. Because the read's
first cycle is the cycle of its event, the batches run explores the same
11,127,984 states as before the registered hold. With a first cycle after the
event it took 12,470,448 states and 210 s on three verifier threads, which
left too little of the 300 s limit under the load of earlier runs.

Ingest's write register and the bank's three ingest registers are left out, so
a report reaches the report memory in the cycle after it is judged, where the
design takes five cycles from the take to the EBR. The scheduler's dispatch
path is left out too, and a closed window is dispatched in the next cycle, where
the early take needs four. A report judged as its window closes therefore meets
no read of its row in this model. The bank pipeline model of the protocol
models chapter keeps both latencies and checks that case. A report is judged
together with a close only for a dynamic close of its own port, because no
computation reads the half of a static one, and a close of the other port in
the cycle of a take differs from one in the next cycle only in its own timing.
Markers, the marker hold, the N_SLOTS compare and rejected reports are left
out, so every report judged fits its window. A window closes when ingest opens
the next one, so the scheduler's own window, which closes at the marker's
arrival, and the wait of a dynamic window for ingest are left out too.

The ECC counters are not modelled, only which words a read checks. Every slot
that pass 3 or the static sweep reads is written back, whatever its valid bit
and ECC outcome, so an invalid slot and a row read with an uncorrectable word
differ from other slots only in the data written, which the model does not
carry. Uncorrectable errors therefore add no case, and the model has one invalid
slot to check the write-back of every slot read. Slots beyond n and the change
of the rotating start are left out. The map builder, the streamers and the
scheduler's dispatch key are outside the model, and the lane takes either ready
port. The lane's own stages between the data and the write-back queue, one
cycle in pass 3 and five in the static sweep, are left out.

With one-entry write-back queues, no write-back is ever queued behind another,
so port B never grants the entry behind a head. The second bank model
(bank_pipeline.m) checks that case with its own planted fault.

The model decides that the lanes leave a bank idle from the lanes' request
queues in the same cycle. The design registers that flag a cycle earlier, from
the queue that each lane will hold after a grant or a wait, so that the host
grant depends on registers of its bank only (engine pipeline chapter, Host
access). The host is granted in the same cycles either way, and a simulation
assertion of the banks checks in every cycle of every bench and testbench run
that the flag equals the decision on the queues. The model was not changed for
it and was not run again.

Decisions
---------

These rules are not stated in the specification or are stated in a form that
the model had to make exact. Rules 1 to 3 changed the engine pipeline chapter,
and the others add to it, to the posted writes of the interfaces chapter and to
the windows and reports of the allocation rules. Rules 12 and 13 were made in
the design after the bank tests found the faults they remove, and the model
follows them.

1. A ready port is dispatched only when no computation of it is in progress. A
   window that closes during the computation of the previous window leaves the
   port ready, and it is dispatched after that computation has ended.
2. A computation ends after the data of its last read have returned and the lane
   has seen the port B grant of its last write-back. An empty queue alone does
   not end it.
3. A read of pass 3 or of the static sweep takes a place when it enters the
   request queue and holds it until the lane sees the port B grant of its
   write-back. A lane queues such a read only while it holds fewer places than
   the queue depth.
4. A committed batch holds the next dispatch of its port from the commit. It is
   applied once no computation of the port is in progress, and the hold ends
   when its last write has reached the EBR.
5. The bank rewrites a corrected ID or SLA word itself, and a lane writes back
   only the context word.
6. The first turn of an arbiter moves to the next lane in every cycle in which
   the lanes may be granted. The host read joins the arbitration in the cycle
   after its arrival at the bank, once its hold is registered. It is granted
   only in a cycle in which no lane has a request for the bank at its head or
   behind it, until it has waited the bound, and then in the first cycle that
   no write holds, in which no lane is granted. A cycle in which a write holds
   it goes to the lanes. Its wait count starts at its arrival at the bank and
   counts every cycle.
7. The scheduler dispatches at most one port per cycle, to the free lane with
   the lowest number.
8. A link has one clear at a time, and ingest takes nothing from the receive
   FIFO while a clear waits for a computation.
9. An engine reset clears the valid bit of every bank pipeline stage, every
   request and write-back queue and every correction register. Queued
   write-backs, corrections and a batch in progress are dropped, and the tables
   keep what was written.
10. A read whose row the host writes in its EBR cycle is not corrected, because
    its data are undefined.
11. A correction may reach the EBR while a batch is applied, before the host
    write of its row. It then writes the word that the EBR still holds, and the
    host write follows.
12. A host read checks, counts and corrects only the word of its table, because
    only that word is held against writes.
13. Pass 3 and the static sweep write back every slot they read, valid or not,
    and no place is released before the port B grant of a write-back.

Counterexamples and tests
-------------------------

.. table:: Counterexamples

   ==========================================  ==============================================  ===================================
   Counterexample                              Resolution                                      Test
   ==========================================  ==============================================  ===================================
   a static computation overruns its window,   rule 1                                          model_bank_dispatch_busy_port.txt
   the next window closes and the free lane
   takes the same port
   the computation ends with its last pass 3   rule 2                                          model_bank_end_after_last_read.txt
   read in flight, and the data reach a lane
   that has ended
   a sweep skips the invalid slot and          rule 13                                         model_bank_invalid_written_back.txt
   releases its place when its data
   arrive, so the computation ends with
   that context word read but not
   rewritten
   ==========================================  ==============================================  ===================================

The tests are in tests/cases. Each gives the scenario, the events by engine
cycle and the expected outcome, for the bank testbench to reproduce, and is
generated from the model's error trace by tools/model_cases.py. The first two
counterexamples were found by the model before the RTL was written. The third
restores the behaviour of the design before rule 13, which the bank testbench
found first (the test bank_context_scrub). With the registered grants and rules
12 and 13 the model found no fault of the specification or of the design. The
check of rule 11 was first written against the committed word and failed on the
case that rule 11 describes, which is harmless, so the check now compares a
correction with the word in the EBR.

Planted faults
--------------

The target model-bank-broken builds a copy of the model with each planted fault
below under build/model-bank and passes only if every copy fails with its own
check. One copy is run by model-bank with BANK_BROKEN set to its name. Every
fault but judged-half-late changes the batches run, and judged-half-late the
reports run. The copies run on one verifier thread, so that the first error and
its trace are always the same.

.. table:: Planted faults

   ================  ================================================  ======================================================
   Name              Change                                            Check that fails
   ================  ================================================  ======================================================
   dispatch-busy     dispatch ignores a computation of the port        two lanes compute one port
   end-early         a sweep ends at its last grant, not its last      data without a read in flight
                     data
   clear-early       the clear does not wait for the computation       ingest cleared a half under computation
   host-ignored      the host read is never forced past the lanes      forced host read neither held nor granted
   batch-early       the batch does not wait for the computation       batch applied during a computation of its port
   double-grant      the arbiter takes a lane's head after its grant   read request granted twice
   correction-stale  a host write cancels no correction                correction puts back an older ID/SLA word
   correction-early  the correction register writes before its check   correction written with stale check bits
                     bits are registered
   turn-held         the first turn moves on while a forced host read  waiting lane without the first turn
                     holds the lanes off
   credit-short      places count only the queued write-backs          write-back queue overflow
   host-counts-row   a host read checks every word of its row          read counts a word written in its EBR cycle
   invalid-skipped   the invalid slot is not written back, and its     computation ended with a slot not written back
                     place is released when its data arrive
   judged-half-late  ingest writes a judged report into the half open  report read is not the last accepted in its window
                     at the write, not the half it was judged against
   join-early        the host read joins the arbitration without its   host read meets a write of its word
                     registered hold
   ================  ================================================  ======================================================

The first two faults restore the wording that the first two counterexamples
disproved, and the last two restore the design before rules 12 and 13. Besides
those, the clear, host, batch and credit faults are also written up as tests, in
model_bank_clear_waits.txt, model_bank_host_bound.txt,
model_bank_batch_waits.txt and model_bank_credit_short.txt. The host fault
failed the bound check before the forced-read check was added. The check that a
lane request goes ungranted only in a host-grant cycle cannot fail in this
model, which reaches no lane waiting in a held cycle. It was seen to fail once
on a copy of the batches run whose forced read holds the lanes off but is
granted only when no lane has a request for the bank, with the forced-read
check removed.

Run
---

The figures below are from one run of ``make model`` at commit 25716e0 with
rumur 2025.02.02 and three verifier threads (MODEL_THREADS=3 and
BANK_THREADS=3) on the 15-core build machine with a load average of 2 to 3. The
whole target, with the link model, the bank pipeline model and every planted
fault, took 31 min 8 s and passed.

.. table:: Run figures

   ========================  ==============  ==============
   Figure                    reports         batches
   ========================  ==============  ==============
   states explored           4,793,640       11,127,984
   rules fired               17,538,696      26,362,640
   verifier time             128 s           203 s
   result                    no error found  no error found
   ========================  ==============  ==============

The registered hold changes only the batches run, which explores the same
states as before it. Earlier runs of it took 187 s, 222 s and 274 s, the last
two under a load average of 9 to 16, so on three threads its limit of 300 s
holds with a margin of less than a tenth in the slowest run. The judged
register changed only the reports run, which took 2,503,704 states and 44 s
before it. With a report judged in the cycle of any close, the other port's
and static ones included, the reports run took 7,328,040 states and 201 s.
Every planted fault was caught within 271,000 states, each within 13 s on one
thread. The invalid-skipped and host-counts-row faults lie deepest, at 270,952
and 147,517 states, and judged-half-late is caught at 6,218 states.

.. table:: Before and after the host read was limited

   =========  ========================================  ========================================
   Run        Host reads at any time                    Limited, before the judged register
   =========  ========================================  ========================================
   reports    32,495,616 states, 718 s                  2,503,704 states, 44 s, no host read
   batches    41,832,832 states, 812 s                  11,127,984 states, 274 s, one host read
   =========  ========================================  ========================================

Both earlier runs were made with the checks and the six-cycle host write pace
of this version, on three threads. With one host read the reports run still
took 17,098,552 states and 411 s.
