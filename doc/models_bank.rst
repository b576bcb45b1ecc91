Bank pipeline model
===================

The bank pipeline model is a Murphi model, checked with rumur, of the pipeline
given in the engine pipeline chapter. It steps the lanes with their request
queues, the bank arbiters with their registered grants, the read and write
stages, the correction registers, ingest and the posted host batches one engine
cycle at a time. It has only the stalls that the specification states (a lane
that loses arbitration presents its request again, and a lane whose write-back
queue has no room for a read does not queue that read) and no bypass. It checks
the ownership rules of that chapter together with the data, order, grant and
host-wait rules that follow from them. It is run by

.. code-block:: text

   make -f formal/bank.mk model-bank

which builds under build/model-bank, runs the model in its two configurations,
fails when rumur is missing, when a run exceeds 300 s or when the verifier
reports any error, and prints one line per run with the result and the number
of states explored.

Contents
--------

Two lanes share two banks. Two ports of one link have two slots each, and slot
s of port p is row p of bank s, so every sweep crosses both banks. A lane
computes one port at a time. Pass 1 reads the bank row and the report row of
each slot in slot order, pass 2 takes one cycle without bank traffic, and pass 3
reads both rows again, from slot p for port p, and queues a write-back of the
context word of each slot. A static computation makes one sweep that reads no
report half and writes back. A computation ends after its last read has returned
and the lane has seen the port B grant of its last write-back, and the
scheduler, ingest and the batch logic see the end in the next cycle.

A lane keeps its reads in a request queue of two entries. The port A arbiter of
a bank sees the head of each lane, or the entry behind it when the lane's head
was granted in the cycle before. The grant is registered, the lane drops its
head in the next cycle, and the bank registers the address in that cycle. The
EBR is read one cycle later and the data reach the lane in the cycle after the
read. The port B arbiter grants a lane's write-back in the same way, and the
write reaches the context EBR four cycles after its grant. A host read of the ID
word of port 1 in bank 0 goes through port A at the lowest priority and is held
in a cycle in which the host write two cycles from the EBR writes its row.

In the batches run every read is taken as corrected. The bank keeps the ID word
of the row in its correction register when the register was empty at the start
of the cycle, and writes it back in a cycle in which no host write reaches the
ID EBR and port A of the bank reads nothing. A host write of the row cancels the
correction in the register and in the read between its EBR read and the
register.

Ingest writes each accepted report into the open half of its port. When a window
closes, the open half flips and a clear of the new open half is pending. The
clear waits until no dynamic computation of that port reads the half and then
takes one cycle. While a clear is pending, the link takes no report and no
marker from its receive FIFO. A committed batch holds the dispatch of port 1.
Once no computation of the port is in progress it writes the ID words of both
slots, one at a time and each after the one before has reached the EBR, as the
host port paces its writes, and it ends when the last has reached the EBR.

.. table:: Model sizes

   ===========================  ==============================  ==============================
   Item                         Model                           Design
   ===========================  ==============================  ==============================
   lanes                        2                               4
   banks                        2                               8
   ports                        2 on one link                   12 on three links
   slots per port               2, slot s in bank s             up to 512, in bank s mod 8
   read latency                 3 cycles from grant to data     5 cycles
   write latency                4 cycles from grant to EBR      4 cycles
   write-back queue             1 entry per lane                16 entries per lane
   host wait bound              1 cycle, one held cycle and     13 cycles, one held cycle and
                                the cycle after it              the cycle after it
   ID and SLA words             one word, version 0 or 1        two words
   context word                 1 bit, inverted by each write   64 bits
   report row                   no report, demand 1 or 2        present bit and 24-bit demand
   ===========================  ==============================  ==============================

The EBR output register, the SECDED stage and the crossbar register are one
stage in the model. They only delay data that has already been read from the
EBR, so the model keeps the cycles of the grant, the address register, the EBR
read and the EBR write, and shortens the wait for data from five cycles to
three. A bound of one cycle is the largest host bound that two lanes can
exceed.

The link and the host offer at most one event per cycle, chosen freely: a window
close of either port in static or dynamic mode, a report of demand 1 or 2 for
slot 0 of port 0, a batch commit for port 1 and a host read. A window closes
only after the previous window of its port has been dispatched and while no
clear is pending on the link. The window may close while the previous
computation of its port still runs, which is a missed deadline.

The model with reports and batches together does not finish in 300 s, so
formal/bank.mk runs it twice: without batch commits and corrections (reports)
and without reports (batches).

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
   lane read the open window's half                            a lane reads only the closed window's half
   ingest wrote a half under computation                       ingest never writes a half being read
   ingest cleared a half under computation                     ingest never clears a half being read
   computation read an uncommitted ID/SLA word                 pass 1 reads the committed ID and SLA words
   ID/SLA word changed between pass 1 and pass 3               pass 3 reads the words that pass 1 read
   computation read a context other than the last write-back   every read returns the last context written,
                                                               so a write-back reaches the EBR before the
                                                               next computation of its port reads it
   ID/SLA write is older than the committed word               no host write puts back an older word
   correction puts back an older ID/SLA word                   a correction writes the word that the EBR
                                                               still holds
   report read is not the last accepted in its window          a report read is the last one accepted in its
                                                               window, and a cleared half reads no report
   host write during a computation of its port                 batches are applied between computations
   batch applied during a computation of its port              as above, with the port's dispatch held
   read data returned out of grant order                       data return in grant order
   read request granted twice                                  the arbiter takes the entry behind a head
                                                               granted in the cycle before
   host read waited past its bound                             the host read is granted within its bound,
                                                               held cycles apart
   forced host read held twice                                 a forced host read is held at most once
   host read meets a write of its word                         no host read meets a write of its word
   lane read a row in the cycle it is written                  no lane read meets a write of its row, from
                                                               a write-back, a host write or a correction
   write-back queue overflow                                   a lane never delivers data to a full queue
   ==========================================================  ==============================================

The committed words, the last context written and the last report accepted in
each window are history variables. A dynamic computation copies the accepted
reports of its window when it is dispatched and compares every report read
with that copy.

A run also fails when one of these scenarios is never reached, so that no check
passes only because its case cannot occur: two lanes request one bank in one
cycle, a host read wins over a lane after its wait, a host read is held by a
write of its word, a host write cancels a correction, a correction waits for a
read, a lane is granted in consecutive cycles, a clear waits for a
computation, a window closes during a computation of its port, a batch waits for
a computation, a lane stalls on its write-back queue, a static computation runs
while its half is cleared, and a computation reads a report. A scenario of
batches or corrections counts as reached in the reports run, and one of reports
in the batches run.

Left out
--------

An engine reset is left out. It clears every register of the pipeline and
ingest clears every report row before it reads its FIFO, so a reset returns the
model to its start state except for the table contents, and every check compares
a word only with its own history. A window close that overtakes an undispatched
window and a flywheel close during a pending clear are left out, as are several
batches in the posted queue, rejected batches and PW registers. Host reads of
the context word and of report rows are left out, and so are the data of host
reads, because the specification leaves their order free. Uncorrectable ECC
errors, invalid slots, slots beyond n and the change of the rotating start are
left out, and the correction register writes one cycle earlier than in the
design, where its check bits take a cycle of their own. The map builder, the
streamers and the scheduler's dispatch key are outside the model, and the lane
takes either ready port. The model passes the first turn of an arbiter to the
lane after the winner, where the design moves it in every cycle in which the
lanes may be granted (rule 6), because a turn that changes with time alone made
the runs of the other bank model two to three times larger. Both give a waiting lane the first turn after
one grant to each other lane, and the arbiter testbench checks the design's
rule.

With one-entry write-back queues, no write-back is ever queued behind another,
so port B never grants the entry behind a head. The second bank model
(bank_pipeline.m) checks that case with its own planted fault.

Decisions
---------

These rules are not stated in the specification or are stated in a form that
the model had to make exact. Rules 1 to 3 changed the engine pipeline chapter,
and the others add to it, to the posted writes of the interfaces chapter and to
the windows and reports of the allocation rules.

1. A ready port is dispatched only when no computation of it is in progress. A
   window that closes during the computation of the previous window leaves the
   port ready, and it is dispatched after that computation has ended.
2. A computation ends after the data of its last read have returned and the lane
   has seen the port B grant of its last write-back. An empty queue alone does
   not end it.
3. A lane queues a read that will write back only while its write-back queue
   entries, its reads in flight and its queued requests that will write back are
   fewer than the queue depth. The queue counts as full in that case.
4. A committed batch holds the next dispatch of its port from the commit. It is
   applied once no computation of the port is in progress, and the hold ends
   when its last write has reached the EBR.
5. The bank rewrites a corrected ID or SLA word itself, from any read, and a
   lane writes back only the context word.
6. The first turn of an arbiter moves to the next lane in every cycle in which
   the lanes may be granted. The host read is granted only in a cycle in which no
   lane has a request for the bank at its head or behind it, until it has waited
   the bound, and then no lane is granted until it is, except in the cycle after
   one in which it was held. Its wait count starts at its arrival at the bank,
   and neither a held cycle nor the cycle after a forced hold counts.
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

Counterexamples and tests
-------------------------

.. table:: Counterexamples

   ==========================================  ==============================================  ==================================
   Counterexample                              Resolution                                      Test
   ==========================================  ==============================================  ==================================
   a static computation overruns its window,   rule 1                                          model_bank_dispatch_busy_port.txt
   the next window closes and the free lane
   takes the same port
   the computation ends with its last pass 3   rule 2                                          model_bank_end_after_last_read.txt
   read in flight, and the data reach a lane
   that has ended
   ==========================================  ==============================================  ==================================

The tests are in tests/cases. Each gives the scenario, the events by engine
cycle and the expected outcome, for the bank testbench to reproduce. Their
cycle numbers follow the pipeline before the grants were registered. The model
of the registered grants found no fault of the specification. The check of
rule 11 was first written against the committed word and failed on the case
that rule 11 describes, which is harmless, so the check now compares a
correction with the word in the EBR.

Planted faults
--------------

The target model-bank-broken builds a copy of the model with each planted fault
below under build/model-bank and passes only if every copy fails with a check.
One copy is run by model-bank with BANK_BROKEN set to its name. Every fault
changes the batches run.

.. table:: Planted faults

   ================  ================================================  ======================================================
   Name              Change                                            Check that fails
   ================  ================================================  ======================================================
   dispatch-busy     dispatch ignores a computation of the port        two lanes compute one port
   end-early         pass 3 ends at its last grant, not its last data  row delivered to a lane that does not compute its port
   clear-early       the clear does not wait for the computation       ingest cleared a half under computation
   host-ignored      the host read is never forced past the lanes      host read waited past its bound
   batch-early       the batch does not wait for the computation       batch applied during a computation of its port
   double-grant      the arbiter takes a lane's head after its grant   read request granted twice
   correction-stale  a host write cancels no correction                correction puts back an older ID/SLA word
   ================  ================================================  ======================================================

The first two faults restore the wording that the counterexamples above
disproved. The clear, host and batch faults are also written up as tests for the
bank testbench, in model_bank_clear_waits.txt, model_bank_host_bound.txt and
model_bank_batch_waits.txt.

Run
---

The figures below are from one run of make -f formal/bank.mk model-bank, as part
of make model, with rumur v2025.02.02 and 15 verifier threads, on the 15-core
build machine while it was shared with other jobs.

.. table:: Run figures

   ========================  ==============  ==============
   Figure                    reports         batches
   ========================  ==============  ==============
   states explored           9,326,140       9,398,528
   rules fired               30,716,860      28,269,736
   verifier time             105 s           116 s
   result                    no error found  no error found
   ========================  ==============  ==============

Every planted fault was caught within 100,000 states, each in a few seconds.
