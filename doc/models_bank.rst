Bank pipeline model
===================

The bank pipeline model is a Murphi model, checked with rumur, of the pipeline
given in the engine pipeline chapter. It steps the lanes, the bank arbiters, the
fixed read latency, the write-back queues, ingest and the posted host batches
one engine cycle at a time, with only the stall that the specification states
(a lane that loses arbitration or has no room in its write-back queue holds its
request) and no bypass. It checks the ownership rules of that chapter together
with the data, order and host-wait rules that follow from them. It is run by

.. code-block:: text

   make -f formal/bank.mk model-bank

which builds under build/model-bank, fails when rumur is missing, when the run
exceeds 300 s or when the verifier reports any error, and prints one line with
the result and the number of states explored.

Contents
--------

Two lanes share two banks. Two ports of one link have two slots each, and slot
s of port p is row p of bank s, so every sweep crosses both banks. A lane
computes one port at a time. Pass 1 reads the bank row and the report row of
each slot in slot order, pass 2 takes one cycle without bank traffic, and pass 3
reads both rows again, from slot p for port p, and queues a write-back of each
slot. A static computation makes one sweep that reads no report half and writes
back. A computation ends after its last read has returned and its write-back
queue is empty, and the scheduler, ingest and the batch logic see the end in the
next cycle.

Each bank has a port A arbiter for lane and host reads and a port B arbiter for
write-backs and host writes. A read is granted in one cycle, its address is
registered at the bank, the EBR is read in the next cycle and the data reach the
lane one cycle later. A write-back leaves its queue when port B grants it and is
written to the EBR in the next cycle. A host read can meet a write of its row
in one cycle, and the model does not follow its data, because the order is
free. A lane read never meets such a write, which is checked.

Ingest writes each accepted report into the open half of its port. When a window
closes, the open half flips and a clear of the new open half is pending. The
clear waits until no dynamic computation of that port reads the half and then
takes one cycle. While a clear is pending, the link takes no report and no
marker from its receive FIFO. A committed batch writes the ID and SLA words of
both slots of its port through port B, one at a time at the lowest priority,
once no computation of the port is in progress. A host table read reads one row
through port A at the lowest priority.

.. table:: Model sizes

   ===========================  ==============================  ==============================
   Item                         Model                           Design
   ===========================  ==============================  ==============================
   lanes                        2                               4
   banks                        2                               8
   ports                        2 on one link                   12 on three links
   slots per port               2, slot s in bank s             up to 512, in bank s mod 8
   read latency                 2 cycles from grant to data     4 cycles
   write-back queue             1 entry per lane                8 entries per lane
   host wait bound              1 cycle                         16 cycles
   ID and SLA words             one word, version 0 or 1        two words
   context word                 1 bit, inverted by each write   64 bits
   report row                   no report, demand 1 or 2        present bit and 24-bit demand
   ===========================  ==============================  ==============================

The EBR output register, the SECDED stage and the crossbar register are one
stage in the model. They only delay data that has already been read from the
EBR, so the model keeps the cycle of the grant and of the EBR read and shortens
the wait for data from four cycles to two. A bound of one cycle is the largest
host bound that two lanes can exceed. With the forced grant removed and a bound
of two cycles the model finds no violation, so two lanes hold one bank against
the host for two consecutive cycles at most.

The link and the host offer at most one event per cycle, chosen freely: a window
close of either port in static or dynamic mode, a report of demand 1 or 2 for
slot 0 of port 0, a batch commit for port 1 and a host read of the row of port
0 in bank 0. A window closes only after the previous window of its port has been
dispatched and while no clear is pending on the link. The window may close while
the previous computation of its port still runs, which is a missed deadline.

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
   row written by a lane that does not compute its port        as above, at every write-back
   lane read the open window's half                            a lane reads only the closed window's half
   ingest wrote a half under computation                       ingest never writes a half being read
   ingest cleared a half under computation                     ingest never clears a half being read
   computation read an uncommitted ID/SLA word                 pass 1 reads the committed ID and SLA words
   ID/SLA word changed between pass 1 and pass 3               pass 3 reads the words that pass 1 read
   computation read a context other than the last write-back   every read returns the last context written
   ID/SLA write is older than the committed word               no write puts back an older ID or SLA word,
                                                               from the host or from a write-back
   report read is not the last accepted in its window          a report read is the last one accepted in its
                                                               window, and a cleared half reads no report
   host write during a computation of its port                 batches are applied between computations
   batch applied during a computation of its port              as above, with the port's dispatch held
   read data returned out of grant order                       data return in grant order
   host read waited past its bound                             the host read is granted within its bound
   host write waited past its bound                            the host write is granted within its bound
   lane read a row in the cycle it is written                  no lane read meets a write of its row
   write-back queue overflow                                   a lane never delivers data to a full queue
   ==========================================================  ==============================================

The committed words, the last context written and the last report accepted in
each window are history variables. A dynamic computation copies the accepted
reports of its window when it is dispatched and compares every report read
with that copy.

The run also fails when one of these scenarios is never reached, so that no
check passes only because its case cannot occur: two lanes request one bank in
one cycle, a host read wins over a lane after its wait, a host read and a write
of its row meet in one cycle, a clear waits for a computation, a window closes
during a computation of its port, a batch waits for a computation, a lane stalls
on its write-back queue, a static computation runs while its half is cleared,
and a computation reads a report.

Left out
--------

An engine reset is left out. It clears every register of the pipeline and
ingest clears every report row before it reads its FIFO, so a reset returns the
model to its start state except for the table contents, and every check compares
a word only with its own history. A window close that overtakes an undispatched
window and a flywheel close during a pending clear are left out, as are several
batches in the posted queue, rejected batches and PW registers. Host reads of
report rows and the data of host reads are not modelled, because the
specification leaves their order free. Uncorrectable ECC errors, invalid slots,
slots beyond n and the change of the rotating start are left out, and every read
is taken as corrected (decision 5). The map builder, the streamers and the
scheduler's dispatch key are outside the model, and the lane takes either ready
port.

With two ports, the only lane that can run while a batch is applied computes
the other port. Two lanes never meet at port B, because every write-back
follows its read by a fixed delay and port A grants one read per bank per cycle.
The forced host grant at port B and an overflow of a queue that stalls only when
it is full are therefore never reached, and the model still passes with either
rule removed. Both need a third port, so that two lanes can write back while a
batch is applied.

Decisions
---------

These rules are not stated in the specification or are stated in a form that
the model had to make exact. Rules 1 to 3 change the engine pipeline chapter,
and the others add to it, to the posted writes of the interfaces chapter and to
the windows and reports of the allocation rules.

1. A ready port is dispatched only when no computation of it is in progress. A
   window that closes during the computation of the previous window leaves the
   port ready, and it is dispatched after that computation has ended.
2. A computation ends after the data of its last read have returned and its
   write-back queue is empty. An empty queue alone does not end it.
3. A lane issues a read that will write back only while its queue entries and
   its reads in flight that will write back are fewer than the queue depth. The
   queue counts as full in that case, and the lane stalls.
4. A committed batch holds the next dispatch of its port from the commit. It is
   applied once no computation of the port is in progress, and the hold ends
   when port B has granted its last write, which reaches the EBR before any
   read of the next computation.
5. Every write-back of pass 3 and of the static sweep rewrites the ID and SLA
   words with the values read, as a corrected read does. A correction found in
   pass 1 is not written back, because pass 3 reads the row again.
6. Each arbiter passes priority to the lane after the winner at every grant. The
   host request has the lowest priority until it has waited the bound, and then
   it wins for one cycle. Its wait count starts at its arrival at the bank.
7. The scheduler dispatches at most one port per cycle, to the free lane with
   the lowest number.
8. A link has one clear at a time, and ingest takes nothing from the receive
   FIFO while a clear waits for a computation.
9. An engine reset clears the valid bit of every bank pipeline stage and every
   write-back queue. Queued write-backs and a batch in progress are dropped, and
   the tables keep what was written.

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
cycle and the expected outcome, for the bank testbench to reproduce.

Planted faults
--------------

The target model-bank-broken builds a copy of the model with each planted fault
below under build/model-bank and passes only if every copy fails with a check.
One copy is run by model-bank with BANK_BROKEN set to its name.

.. table:: Planted faults

   =============  ================================================  ======================================================
   Name           Change                                            Check that fails
   =============  ================================================  ======================================================
   dispatch-busy  dispatch ignores a computation of the port        two lanes compute one port
   end-early      pass 3 ends at its last grant, not its last data  row delivered to a lane that does not compute its port
   clear-early    the clear does not wait for the computation       ingest cleared a half under computation
   host-ignored   the host read is never forced past the lanes      host read waited past its bound
   batch-early    the batch does not wait for the computation       batch applied during a computation of its port
   =============  ================================================  ======================================================

The first two faults restore the wording that the counterexamples above
disproved. The last three are also written up as tests for the bank testbench,
in model_bank_clear_waits.txt, model_bank_host_bound.txt and
model_bank_batch_waits.txt.

Run
---

The figures below are from make -f formal/bank.mk model-bank with rumur
v2025.02.02 and 15 verifier threads, on the 15-core build machine while it was
shared with other jobs. The run time has been between 39 s and 118 s.

.. table:: Run figures

   ========================  ==============
   Figure                    Value
   ========================  ==============
   state size                254 bits
   states explored           6,207,184
   rules fired               23,883,392
   verifier time             39 s
   result                    no error found
   ========================  ==============

The planted-fault run (make -f formal/bank.mk model-bank-broken) took 53 s,
most of it compiling the five verifiers.
