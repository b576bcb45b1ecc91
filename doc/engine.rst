Engine pipeline
===============

The engine runs in the 90 MHz engine clock domain. Four lanes share eight banks.
Each lane computes one port at a time, as given in the allocation rules, and
streams grant records to the timeline builder. This chapter gives the bank
pipeline cycle by cycle and the rules that keep the lanes, ingest and the host
apart.

Banks
-----

Bank b (0 to 7) holds the rows of contexts c with c mod 8 = b, at row c div 8
(768 rows). A bank row is one ID word, one SLA word and one context word. Each
bank also holds three report EBRs, one per link, of 512 × 36. Link M's report
row of port p = 4M + q, slot s and window half k is at address
k·256 + q·64 + (s div 8) in the report EBR of bank s mod 8.

.. table:: Bank ports

   ====================  ===========================  ==========================================
   Memory                Port A                       Port B
   ====================  ===========================  ==========================================
   context               reads by lanes and host      write-backs by lanes
   ID, SLA               reads by lanes and host      host writes and the bank's own corrections
   report EBR of link M  reads by lanes and host      writes and clears by link M ingest
   ====================  ===========================  ==========================================

Port A of every bank has an arbiter for the lanes and the host, and port B of
the context memory has an arbiter for the lanes. The host is the only writer of
ID and SLA words from outside the bank, so port B of those memories takes a host
write in any cycle, and the bank writes its corrections into the cycles that
the host leaves free. Ingest owns port B of its report EBRs and is never
arbitrated.

Requests and grants
-------------------

Every grant is registered at the bank, and the requester sees it in the next
cycle. To keep one read per lane per cycle, each lane presents two requests to
the banks: the head of its request queue and the request behind it. A bank
arbiter considers the head of a lane that was not granted in the cycle before,
and the request behind the head of a lane that was, because that head is
already granted and the lane drops it only in the current cycle. No request is
therefore granted twice, and a lane that wins every cycle issues one read per
cycle. The lane holds its head until it sees the grant, and it refills its
two-entry request queue in slot order, one entry per cycle. The write-back queue
of a lane presents its head and the entry behind it to port B in the same way.

The arbiter decides in the cycle in which the lane presents its requests,
straight from the lane's queue registers, and its grant register takes the
decision at the end of that cycle. No register may be placed on the request
path, because the rule above holds only for a loop of one cycle: from the
lane's queue registers through the crossbar to the eight arbiters, into their
grant registers, through the OR of the eight grants and back to the lane's
queue and to each bank's choice between head and behind. This loop is the
closure-critical path of the bank pipeline. A request register would make the
arbiter see a dropped head once more and grant it a second time.

In the cycle after a grant, the granted request is the head of its lane. The
bank therefore registers the address or write data of the granted lane's head
in that cycle, and the arbiter itself decides from the bank numbers alone.

Each arbiter serves the lanes in turn. The lane with the first turn changes in
every cycle, whoever is granted, so a waiting lane has the first turn within
three cycles, and no grant feeds back into the arbiter's own state. The host
presents one read and one write at a time, holds each until it sees its grant
and then drops it for at least one cycle. Its requests are registered where
they enter the banks, and a bank takes a host request only once until the
request has been dropped. A host read joins the arbitration one cycle after it
is registered, once the bank knows whether a write holds it (Host access).

Read pipeline
-------------

A read proceeds as follows, one stage per engine cycle.

.. table:: Read pipeline

   =====  =================================================================
   Cycle  Action
   =====  =================================================================
   0      the lane presents its head, or the request behind it if the head
          was granted in cycle −1, and the bank's port A arbiter grants one
          request into its grant register
   1      the lane sees the grant and drops its head, and the bank
          registers the address of that head
   2      EBR read, the EBR cycle of the read
   3      EBR output register
   4      SECDED check and correction, result registered
   5      the crossbar registers the row at the lane
   6      the lane takes the row
   =====  =================================================================

Each action ends in the register named in its row at the end of its cycle. The
read latency from the cycle in which the lane sees the grant to the cycle in
which it takes the data is therefore fixed at five cycles, and data return to a
lane in the order its requests were granted. A lane that loses
arbitration presents the same request again in the next cycle, so it issues in
slot order and stalls on every loss. Apart from the write-back reservation
below, this stall is the only one on the read path.

A lane's sweep visits banks in the order s mod 8, so two lanes collide only when
their sweeps are aligned on a bank.

The SECDED stage corrects a word only when its overall parity marks a single
error. A word with an even overall parity and a nonzero syndrome, or an odd
parity and a syndrome that names no codeword position, is uncorrectable. It
leaves the stage with its data bits as the EBR holds them, none changed, and
with the row's uncorrectable flag set. Pass 1 and the static sweep take a slot
whose row carries that flag as invalid, apart from its first-slot flag, which
they use as stored, and pass 3 uses only the flag, as given under Write-back. A
host read returns the stored data bits with error = 1, and the correction
register never takes the word.

Write-back
----------

Pass 3 and the static sweep write the context word of every slot they read
back through port B, valid or not, so that a stored error in any context word
below n is rewritten within one computation. An invalid slot, and a slot whose
row the sweep read with an uncorrectable word, is written with its fractions,
poll age and bucket at 0. A slot that is valid in pass 1 but whose row pass 3
reads with an uncorrectable word keeps the grant of its pass 1 and pass 2
results and is written with its last grant, and fractions, poll age and bucket
at 0. A slot that pass 1 took as invalid, because it is or because its row was
read with an uncorrectable word, and a slot whose row pass 3 or the static
sweep read with an uncorrectable word, adds no a_used to LB_CREDIT_WORDS and
counts no shortfall in LB_SHORTFALLS. A lane never writes an ID or SLA word.

A write-back queue entry holds 44 data bits: the fractions, poll age, last
grant and the low 14 bits of the bucket. It holds no slot. A sweep that writes
back writes every slot that it reads, in its read order, and it starts with an
empty queue, so the lane counts the slot of the entry at the queue's output
from the sweep's first slot and forms the bank and row from that count. A
simulation assertion in the lane checks that every write-back enters the queue
in that order. The entry is kept in two distributed RAMs. The fractions, the
poll age and the low 14 bits of the last grant are written at the grant stage.
The bucket and the two top bits of the last grant are written at the grant
stage by the static sweep and one cycle later, in the bucket stage, by pass 3
(Latency-bound class below). An entry counts in the queue from that second
write. The engine writes only buckets of 0 to 16,320, so bits 63:58 are 0, and
the entry is widened with zeros to the context word at the lane's port B
output.

.. table:: Write-back pipeline

   =====  =================================================================
   Cycle  Action
   =====  =================================================================
   0      the write-back queue presents its head, or the entry behind it if
          the head was granted in cycle −1, and the bank's port B arbiter
          grants one lane into its grant register
   1      the lane sees the grant and drops its head, and the bank
          registers that head
   2      SECDED check bits, registered
   3      registered again
   4      EBR write, the EBR cycle of the write
   =====  =================================================================

A write reaches the EBR two cycles later than a read granted in the same cycle.
The register in cycle 3 adds that distance, so that the write a host read can
meet is in a register of the bank when the read is granted.

Each lane has a write-back queue of 16 entries and 16 places. Every read of
pass 3 and of the static sweep takes a place when it enters the request queue
and holds it until the lane sees the port B grant of its write-back. In between
it waits in the request queue, passes the read pipeline and the lane's own
stages, and waits in the write-back queue. A read enters the request queue only
while the lane holds fewer than 16 places, so the queue never overflows. A place
is held at least 12 cycles in pass 3 and 15 in the static sweep, so 16 places
keep a lane at one read per cycle while port B grants its write-backs at once.
The static sweep is at that limit. A hold of 16 cycles costs it reads, so it
completes its entries at the grant stage. The lane bench measures every static
sweep of n slots at n + 16 cycles, as before the bucket stage.

A computation ends in the first cycle in which the data of its last read have
returned and the lane holds no place, which is after the lane has seen the port
B grant of its last write-back. The lane reports the end to the scheduler in the
next cycle. That write reaches the EBR in the cycle after the report, and a read
of the next computation of the port reaches the EBR four cycles after the report
at the earliest.

The context memory stores the 44 bits that the engine can write nonzero and 8
check bits, 52 bits of a row, in three EBRs, one fewer than the resource budget
allows for it. The engine never writes bucket bits 63:58, because a bucket is
at most 16,320, so they are not stored. The memory returns them as 0 to the
SECDED stage, and the check bits cover the whole 64-bit word with them and the
other unwritten bits at 0. What a read returns after that stage is given once,
in the allocation rules chapter, section Table words. The 44 bits are carried
in the port B write data, the check-bit encoder, the SECDED stage of lane and
host reads and the crossbar to the lanes. The clamp compares bits 13:0 of the
bucket field only, because the engine never writes bits 19:14. The bucket
changes the width of these paths only. The order of reads and write-backs, the
arbitration, the stalls and the cycles of the read and write-back pipelines
stay as given above, and no bypass is added. The bank pipeline models enter a
write-back into the queue as its row arrives and carry a context word as a
version. They leave out the lane's own stages, so the bucket stage, which
enters a pass 3 write-back one cycle later, needs no change in them.

Corrections
-----------

The bank corrects stored ID and SLA words itself. When the SECDED stage of a
lane read corrects the ID or SLA word, or that of a host read corrects the word
that the host asked for, the bank keeps the corrected words of that row in its
correction register, unless the register already holds a row. The register
writes them through port B of the ID and SLA memories in the first cycle in which no host write reaches those memories and
port A of the bank reads nothing. A correction that finds the register full is
not written, and the next read of the row finds the error again. The register
takes a correction only when it was empty at the start of the cycle, and it
writes one cycle after it has taken one, when the check bits are ready.

A host write of a word cancels the correction of that word in the cycle in
which the write reaches the EBR. It cancels it in the correction register and
in every read of that row whose EBR cycle is that cycle or one of the two
before it, which are the reads between their EBR cycle and the register. A read
with an earlier EBR cycle has already passed its word to the register, and one
with a later EBR cycle reads the host's word. A correction therefore never puts
back a word that is older than the host's, and a read that meets a host write
of its row in its EBR cycle is never corrected.

A corrected context word is written back whole by pass 3 or the static sweep. A
report word is never rewritten, because its half is cleared before it is used
again.

Host access
-----------

A host read goes through port A at the lowest priority. It is granted in a
cycle in which no lane has a request for the bank at the head of its queue or
behind it and no write holds it. Once it has waited 14 cycles at the bank, the
read is forced: port A grants it in the first cycle in which no write holds it,
and grants no lane in that cycle. In a cycle in which a write holds a forced
read, the lanes are granted as usual. A forced read therefore takes exactly one
cycle of port A from the lanes, the cycle of its grant, and the first turn of
the lanes stays in that cycle. The forcing and the hold are registers, so that
the lane grants depend neither on the host grant nor on the address compares
of the hold.

The decision that no lane has a request for the bank is a register of the bank
as well. Besides its two requests, each lane presents whether it pushes a new
request into its queue if its head is granted and if it waits, and the bank of
that request. From these and the two requests each bank forms, for every lane,
whether the lane's queue will hold a request for the bank in the next cycle,
chooses between the granted and the waiting outcome with its own copy of the
lane's read grant, and registers the result. The flag in every cycle therefore
equals the decision on that cycle's queue registers, and the host grant is
formed from registers of the bank alone. No path runs from a lane's queue
registers to a host grant within one cycle, and the host is granted in exactly
the cycles it would be with the decision taken from the queues directly. A
sweep starts only with an empty queue and nothing to push, so its start needs
no term of its own.

A DP16KD that reads and writes one address on its two ports in one cycle is
taken to return undefined read data. Port A therefore never grants a host read
of a word that, in the EBR cycle of the read, is written by a lane write-back, a
host write or ingest. Every write that can meet a read granted in cycle t is
known to the bank in cycle t − 1: a write-back granted in t − 2, a host write
accepted in t − 2 and an ingest write presented in t − 1, because ingest writes
a report row three cycles after it presents it. The bank compares each of them
with the word of the host read in t − 1 and registers the outcome as the hold of
cycle t. A read that has just been registered has no hold yet, which is why it
joins the arbitration one cycle later.

The row of a write-back is compared at its lane, a cycle earlier, because the
lane's queue can lie across the die from the bank. In cycle t − 2 each lane
compares the row that the head of its write-back queue will hold in t − 1 with
the row that the host presents in t − 2, which is the row of any host read that
a bank registers for t − 1, and registers the outcome. In t − 1 the bank takes
this flag of the lane it granted in t − 2 instead of comparing the lane's row.
The hold falls in exactly the cycles of that compare, and a simulation
assertion of the banks checks it in every cycle.

A host read reads only the EBR of its table's word (Block RAM reads that meet a
write, below), and checks, counts and corrects only that word. The other words
of its row never reach ECC_CORRECTED, ECC_UNCORRECT or the correction register.

The host port presents a write only after it has seen the acceptance of the one
before, so host writes reach a bank at most once every six cycles, and a
write-back writes its slot once per computation. No ID, SLA or context word is
therefore written by host writes or write-backs in two consecutive EBR cycles,
and a forced host read of one of them is held at most once: it waits 14 cycles,
may be held in the 15th and is granted by the 16th. A correction can write a
word a cycle before a host write of that word, but a correction never meets a
read and never holds one, because it waits for a cycle in which port A of its
bank reads nothing.

Ingest can write one report row in consecutive cycles, when a slot is reported
several times in a row from a backlog in the receive FIFO. A host read of that
row is then held in every cycle in which ingest writes it, and the lanes keep
port A in those cycles, so the hold costs them nothing. A forced read of the
row is granted in the first cycle in which ingest does not write it, and can
therefore wait past 16 cycles by the length of the run. The run is bounded by
the backlog of the receive FIFO and the ingest queue, and the interfaces
chapter gives the bound of a report row read that follows from it. The wait
shows at the pins only as a longer busy time in TABLE_STATUS.

A host write is accepted in the cycle it reaches the banks, since only the
bank's corrections share its port, and it reaches the EBR four cycles after its
acceptance, as a write-back does.

The bank registers the host's word, chosen by its table, in the cycle after the
SECDED stage. The words of the eight banks are gathered into one register and
registered once more at the output, so a host read returns its data seven
cycles after its grant, two cycles later than a lane read.

Ownership
---------

No bypass exists anywhere in the bank pipeline. Correct data follows from these
ownership rules instead:

- The rows of port p are read and written by one lane at a time, the lane that
  computes p.
- A lane reads only the report half of the closed window it computes. Ingest
  writes only the open window's half and clears a half only after the
  computation that reads it has ended. From the opening of a window until the
  clear of its half has run, ingest takes no word of that link.
- Host writes to the ID and SLA words of port p are applied only between
  computations of p, while the scheduler holds p's next dispatch. The host port
  ends the hold four cycles after it sees the acceptance of the batch's last
  write, and the scheduler does not dispatch p in the cycle after the batch's
  applied pulse, so the first read of the next computation reaches the EBR at
  least six cycles after that write.
- Host reads are unordered against write-back of the same row and return either
  the old or the new word.

A lane read therefore never meets a write of its row in one EBR cycle. The bank
pipeline models check these rules with two lanes, two banks and two slots,
including the arbiters, ingest clears, posted host writes, corrections and
write-back.

Block RAM reads that meet a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What a DP16KD returns when one port reads the address that the other port
writes in the same cycle is not settled for this design, because the statement
of the ECP5 memory usage guide on it was not available. The banks never issue
such a read. Each EBR of a bank is read only for a word that is used: a lane
read reads the ID, SLA and context words of its row and, in a dynamic
computation, the report row of its own link, a host read reads only the word of
its table, and a port A without a granted read reads nothing. A lane read
without its report row passes a report word of zeros, which is a valid
codeword, to the SECDED stage. The reads that remain are kept from writes of
their address by the ownership rules, the host hold and the correction wait. A
simulation assertion checks every EBR of every bank in every cycle of every
testbench run: no read of a lane or of the host meets a write of its address by
a host write, a correction, a write-back or ingest.

Elsewhere a read whose data is used never meets a write of its address: in the
RX and TX FIFOs because an entry is read only after its write pointer has
crossed, in the map RAMs because the streamer reads a record only after the
builder has written it, and in the lane scratch because a pass reads the
entries that the pass before it wrote. Reads whose data is dropped still meet
writes there: the FIFOs read their next entry in every cycle, and the map RAMs
and the lane scratch read in cycles whose data is not taken. For those
memories the design still assumes that such a read leaves the written word
intact.

Engine reset
------------

An engine reset clears every valid bit of the bank pipeline, the request
queues, write-back queues and places of the lanes, the correction registers and
the host request registers. A read, write-back or host write that was granted
or accepted but has not reached its EBR when the bank registers below are
cleared is dropped, and so is a correction in its register. Each arbiter gives the first turn to lane 0 and clears the wait
and forcing of the host read, and each bank sets its flag that no lane requests
it. The ID, SLA and context memories keep their contents, and ingest clears
every report row before it reads its receive FIFO.

The engine reset is asserted between eng_clk edges. The registers of each bank
from the port A and port B grants and the host write's bank decision to the
EBRs take the clocked copy of the reset instead (clocking chapter, section
Resets), which clears them at the third or fourth edge after the engine reset
is asserted. These are the grant registers, the valid bits of the write-back,
the host write and the read, the read enables and the correction flags.
No write port input of the ID, SLA or context memories therefore changes
between edges, neither a write enable, row or word nor a select between a host
write and a correction. A write-back, host write or correction that reaches its
EBR before these registers are cleared is written whole.

The copy reaches back to the grant registers because the lanes and arbiters
are cleared between edges, so a grant register can take a mixed value at the
edge nearest the reset, such as two lanes granted at once. A mixed grant
reaches an EBR four edges after it is registered at the earliest, and the
registers behind it are cleared by then. This relies on the engine reset
reaching the banks later than the chain's output reaches the first flop of the
copy, which holds because the reset passes two set inputs of its synchronizer
and the global network on the way. No tool checks that order. The
rows and words of the host write and the write-back come from registers that
no reset changes. The read enable one register after the port A grant also
keeps corrections out of the cycles of a read. A mixed grant can only hold a
correction back there or let it land beside a read, whose data no register
takes before the clear. The report memories are cleared after every engine
reset, so their write stages keep the engine reset.

A computation cut by the reset leaves every slot with the context of the last
computation whose write-back reached the EBR. The slots of a port cut in pass 3
then hold contexts of two computations, and the next computation of the port
starts from them. They differ from the contexts that a complete computation
would have left in the fractions, poll age, last grant and bucket of the slots
not yet written back. A fraction or poll age moves a rounded rate of such a
slot by at most one word in the next frame and can delay its polling grant by
one frame. A bucket can differ from a complete computation's value by up to the
slot's depth D. A slot not yet written back keeps the bucket from before the
cut computation, and a slot already written back has spent the credit that its
grant drew, although the map that carries the grant is never sent. The
reference model does not follow a cut computation by itself. The testbench test
engine_reset_cut reads the contexts back through the host port after the reset,
finds the slots whose write-back reached the EBR, and gives the scoreboard
those contexts, so the maps after the reset are judged against this rule. The
other reset tests hold the markers over an engine reset, so that no computation
runs when it starts.

Lane
----

A lane sweeps slots 0 to n − 1 for pass 1, the same range for pass 2 from its
scratch RAM, and from the rotating start for pass 3. Pass 1 and pass 3 read the
bank row and the report row. Pass 2 reads only the 512 × 72 scratch RAM, which
holds g1, u, w, na, the poll flag and the ONU flags written in pass 1, so
pass 2 makes no bank requests. The running capacity rem and the ONU charged flag
are updated once per slot, in slot order. Between passes the lane waits for its
last read to return and forms S2, W and R, which takes the pass turnaround.

Each record leaves the lane with its slot, grant, flags and first-of-ONU bit. The
timeline builder places it and writes it into the map half of the port.

Latency-bound class
~~~~~~~~~~~~~~~~~~~

The class adds one lane stage to pass 3, the bucket stage after the grant
stage, and none to pass 1, pass 2 or the static sweep. A pass 3 place is held
at least 12 cycles, and 16 places still keep a lane at one read per cycle. A
computation ends one cycle later, which the budgets chapter counts in the pass
turnaround. The stages are named as in the lane RTL: a is the row as it
arrives, b to e the rate stages of pass 1 and the static sweep, lo the grant
stage, x and y the pass 1 stages after it, and the bucket stage the pass 3
stage after lo.

The bank response meets only the clamp and the subtraction of the draw before
a register. The credit adder sits between stage b and stage c, fed from the
clamped bucket and the rate registered at b. Pass 1 and the static sweep use it
for c_assured. Pass 3 does not use stages b to e otherwise, and their registers
load in every cycle, so during a slot's grant stage they hold the row that
arrived one cycle earlier. Pass 3 takes its refill from the same adder in that
cycle and subtracts the draw. The compare with D follows in the bucket stage.
Every pass 3 path of the class therefore has at most two carry chains in series
behind a register, and the clamp, the credit and the write-back no longer share
a cycle with the bank response.

.. table:: Lane work of the latency-bound class

   ============  ==============  ==========================================================
   Stage         Sweeps          Added work
   ============  ==============  ==========================================================
   a into b      all             b_eff = min(b, D) from bits 13:0 of the field, kept in the
                                 carry as 14 bits, 0 for lb = 0, and registered again for
                                 the credit, 0 outside a dynamic computation
   a into b      all             rate A[17:2] and the carry of A[1:0] + frac_a, in place
                                 of the A_int adder
   b into c      all             credit = A[17:2] + b_eff with that carry as carry in
   b into c      pass 1, static  c_assured = min(d, credit) in place of min(d, A_int)
   x into y      pass 1          the scratch stores na as 0 for lb = 1, and W adds no
                                 weight of such a slot, so pass 2 gives it g2 = 0
   a into lo     pass 3          a_used = 0 for a polling grant, else max(0, g12 − F_int),
                                 one subtraction with the carry of F[1:0] + frac_f as
                                 borrow
   a into lo     pass 3          shortfall = the scratch's active bit (valid, u2 > 0) for
                                 lb = 1 in a row read without an uncorrectable word,
                                 added to the computation's count; u2 = u for the class
   lo            pass 3          remainder = credit − a_used, the credit from the adder of
                                 b into c; a_used added to the computation's sum
   bucket stage  pass 3          b' = min(remainder, D) with w from the x registers,
                                 written with the grant's two top bits into the entry
   e into lo     static          b_eff from the carry
   lo            static          b' = b_eff, written into the entry at the grant stage
   ============  ==============  ==========================================================

b' = 0 and no a_used hold for lb = 0, for a slot that pass 1 took as invalid and
for a row read with an uncorrectable word. Such a slot enters the grant stage
with its remainder, draw and static bucket at 0.

The scratch RAM does not grow. Pass 3 takes b, w, A, F and the fractions from
the row that it reads again, which no write has changed since pass 1, and g1
and the poll flag from the scratch. The scratch holds g12 = g1 + g2 after
pass 2, which equals g1 for a slot of the class.

The shortfall is counted at the grant stage of pass 3 and takes no compare of
its own. Pass 2 gives the class no g2, so the active bit that the scratch holds
for pass 3 is set exactly when u > 0 after pass 1. A slot whose row pass 3
reads with an uncorrectable word must count no shortfall (Write-back), and that
is known only when pass 3 reads the row again. Pass 1, which forms u, could
not take back a count for such a row, so the count is taken in pass 3. A
computation reports the sum of a_used and the count of shortfalls with its end,
and the statistics add them to LB_CREDIT_WORDS and LB_SHORTFALLS.

Scheduler
---------

The scheduler keeps, per port, a boundary flywheel, the open window number, the
mode and the map deadline. It sees every marker twice. The marker's arrival
comes from its link as the RX FIFO accepts the word and reaches the scheduler a
fixed time after the pins, whatever ingest holds. The same marker comes again
when ingest takes it from the FIFO, in order with the reports. Arrivals time
the flywheels and close the windows. The markers that ingest takes open the
window that ingest accepts reports for, and request its clear. The scheduler
issues the clears of each link one at a time and tells ingest, per link, while
a clear is requested or running, so that ingest takes no word of the link from
the opening of its window until the clear has run. The flywheel counts engine
cycles at the measured frame period and is corrected by each arrival. When a
marker is more than a guard time of 2 µs late, the flywheel closes the window
itself. When a window closes, the port becomes ready. A static window can be
dispatched at once. A dynamic window is dispatched only after ingest has taken
the marker that closed it, so that every report sent before that marker is in
the report table. A ready port is dispatched only when no computation of it is
in progress. A window that closes during the computation of the previous
window leaves the port ready, and it is dispatched after that computation has
ended. A lane is offered no port in the cycle in which it reports the end of a
computation. The scheduler compares the dispatch keys of the ready ports once
per round of twelve visits and keeps the four smallest as candidates, one for
each lane. The dispatch choice takes them one cycle after the round ends, from
a copy registered beside it. The key is the latest start of the port's map such that it and
every later map of its link still meet their deadlines. A free lane takes the
candidate with the smallest key. When no candidate waits, a port that a visit
finds ready is taken at once, without its key, except in the two cycles in
which a round's candidates pass to the choice. Whether a visited port is taken
is decided from registers, once for the case that the first choice leaves in
that cycle and once for the case that it stays, so that the end of the live
check only selects between the two. That selection is an instantiated ECP5
LUT4 per bit of the first choice, of its one-hot copy and of the settle flag,
whose other inputs are the two prepared values. Synthesis keeps these cells as
written, so the shift decision passes one LUT on its way to each of these
registers and the placer can put that LUT beside its register. The three
later choices take a shift one cycle late. Their register holds them without
the shift of the cycle before, a register of that shift records it, and a
select on that register gives the later choices as they stand, so shift
reaches 20 registers, all of them read by the live check or beside it. The
register of the late shift takes shift and the reload through an instantiated
LUT4 as well. Inferred, that AND fits one LUT together with the inputs of
shift's own LUT, so ABC, which maps the flattened design as one network, can
map it from those inputs and leave shift out, and an edit of any unit can
change which mapping it takes. `tools/select_path.py` counts the LUTs on those
paths in the netlist and checks that shift reaches no other register.

Registers between the scheduler and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch decision sits with the scheduler, and the lanes, the receivers'
lock state and the host's posted batches lie across the die from it. The
registers below cut those paths, and one more cuts the scheduler's own path
from its key pipeline to the dispatch choice.

.. table:: Registers on the dispatch path

   ================================  ===========  ===============================================
   Register                          Unit         Contents
   ================================  ===========  ===============================================
   staged, staged_dispatch           engine core  per lane, the valid bit and the dispatch word
                                                  taken at the handshake
   lane_free, choice_free            sched_top    per lane, dispatch_ready and not done, as seen
                                                  by the scheduler, in two copies
   link_up_local                     sched_top    per link, the lock state, registered again in
                                                  front of the scheduler
   batch_pending_local               sched_top    per port, the hold of a posted batch
   port_config_local                 sched_top    per port, N_SLOTS, CAPACITY, BURST_OVERHEAD
                                                  and MODE_CONTROL in effect
   best_local, reload_local          scheduler    the four candidates of a round and their
                                                  load into the dispatch choice
   ================================  ===========  ===============================================

A dispatch is handed over when dispatch_valid and dispatch_ready of a lane are
both 1. The lane's dispatch register loads the scheduler's dispatch word in
every cycle in which the lane is ready, so that only the valid bit waits for
the decision, and it holds the word of the handshake, because the lane is
ready again only after that computation. The lane takes the dispatch from that
register in the next cycle. The lane's own ready
falls only when it takes the dispatch, so the engine core presents
dispatch_ready = lane_ready & ~staged, and the scheduler sees the lane busy
from the handshake on. Every computation therefore starts one cycle after its
handshake, and its first pass 1 grant comes three cycles after it. The budgets
chapter counts this cycle in the pass turnaround. Every margin that this chapter
gives from the end of a computation or the end of a batch to the first read of
the next computation is a lower bound, and the register only lengthens it. An
engine reset clears the valid bits of the dispatch registers.

The scheduler sees a lane free one cycle after dispatch_ready rises and its end
report has passed. lane_free is formed from dispatch_ready and done alone, so
that the dispatch decision does not loop back into it, and a lane dispatched in
one cycle still reads as free in the next. The scheduler cannot dispatch in
that cycle, because its choice settles for a cycle after every dispatch. A
lane that the scheduler sees free in a cycle in which it can dispatch is
therefore still ready and reports no end. The register is held in two
copies with the same inputs. choice_free is placed beside the dispatch choice
and gives the choice its readiness, and lane_free is placed beside the lanes
and picks the lane that takes the dispatch, so that the dispatch crosses the
die once in its cycle. Both copies pick the same lane, the lowest free one.
Three assertions in sched_top check in every simulation that no dispatch
follows another directly, that a dispatched lane is ready and reports no end,
and that the two copies are equal. The extra cycle lies between a
lane's end and its next dispatch, which the scheduler bench measures against
the deadline budget.

The posted writer raises a batch's hold in the cycle after the batch reaches
the head of the posted queue, and the hold reaches the scheduler one cycle
later. A dispatch of the port in either of these two cycles is taken as made
before the batch reached the head. The writer checks port_busy only after a
spare cycle, and computing is set in the cycle after a dispatch, so the writer
then waits for that computation. A batch reaches the head as the batch ahead
of it is released, or at its commit into an empty queue, and neither time is
seen at the pins to within a few engine cycles, so this is the order of a
commit that comes just after the dispatch.

A batch of the same port that is next in the queue in the cycle in which the
batch ahead of it is written (the cycle before its applied pulse) is taken in
that cycle in place of the release. The writer goes on to the spare cycle of
the next batch with the port's hold still up, so no dispatch of the port is
made between two such batches. A commit that reaches the queue in that cycle
or in the next is taken only after the release, like a batch behind another
port's batch. The hold is seen one cycle longer at its end, which only delays
the next dispatch of the port.

The port configuration reaches the scheduler one cycle after the posted writer
applies it. The writer changes a port's configuration only while its hold is
up, at least three cycles after the hold rises and at least three cycles before
it falls, so the scheduler's copy has settled before the registered hold lets
the port be dispatched again. An assertion in sched_top checks in every
simulation that the copy differs from the writer's value only while the
registered hold is up. With the registered hold tied to 0 in a copy of the
design, it stops the testbench's smoke test at the first batch.

The lock state of each link comes from a register beside its receiver, and
sched_top registers it once more before the scheduler, so the scheduler sees a
loss or a relock one engine cycle after LINK_STATUS shows it. That cycle is on
no path from a marker to its map, because a marker carries no lock state. A
marker that arrives or that ingest takes in that cycle after a loss was
accepted by the receive FIFO before the loss, so the window it closes holds
every report sent before it. The
open window is marked incomplete one cycle later, and no word received after
the loss reaches ingest, because the loss resets the receiver's word path and
its FIFO. After a relock the first marker arrives only once the MAC has left
training, long after the scheduler has seen the lock.

Markers and flywheels
~~~~~~~~~~~~~~~~~~~~~

The link signals each marker that its RX FIFO accepts by a toggle, with the
port and frame number held in one of two registers, and the engine side takes
them two cycles after the toggle reaches its synchronizer. sched_top registers
the arrival once more, and the scheduler dates it by the cycle in which it comes
and keeps it in a capture entry of its port until the port's visit. The
deadline budget derives the arrival path from the pins. The toggle changes
with the FIFO write pointer, and its path to the scheduler is a cycle shorter
than that of ingest, so the arrival comes a cycle before ingest takes the same
marker, or in the same cycle when the two synchronizers catch the change at
different edges. It never comes after the taken marker (clocking chapter,
section Clock-domain crossings), which matters because a taken marker that came
first could be applied before the close that its arrival brings. Only accepted
words are signalled, so ingest takes the same markers in the same order.

With K the open window and F the frame number of an arriving marker, the
scheduler acts as follows.

.. table:: Marker handling

   ==================  ==============================================================
   Arrival             Action
   ==================  ==============================================================
   F = K + 1           closes window K and opens F
   F = K               corrects the flywheel phase only, after the flywheel has
                       already advanced
   K − 16 ≤ F < K      stale, ignored, unless it is the port's first marker after
                       relock, which resynchronizes
   any other F         resynchronizes: window K is dropped without a computation
                       and F opens; the first marker after reset is a resync
   ==================  ==============================================================

Frame numbers and the differences F − K are taken modulo 2^32. The port's own
first marker after relock is never stale, so it always loads the flywheel's
boundary and leaves F as the open window. During a long loss the flywheel can
come to lead the MAC, and with a lead of more than a frame every later marker
would otherwise be stale and the flywheel would never be corrected. With such a
lead the flywheel has already closed window F, computed it static after loss and
sent its map, so the MAC receives a static map of frame F + 2 and later the
dynamic map of the same frame.

A marker that ingest takes is applied at the next visit of its port once an
arrival of the port has been counted, or at once while the link is down, when
its arrival may have come too late to count. It moves ingest's window as the
arrival moved the scheduler's and requests the clear of the new window's half,
which releases ingest. The first marker of a port that ingest takes after
relock sets ingest's window to its frame number whatever that is, as its
arrival did for the scheduler. Ingest holds its link after a marker until that
clear has run, so a link has at most one taken marker waiting. The two windows
differ only while arrivals are ahead of ingest.

A stale marker leaves ingest's window where it was, together with the reports
already written for it. Ingest is released only by a clear of the marker's
port, so the stale marker requests the clear of the port's other half. That
half holds the reports of the previous window or leftovers for a window that
ingest has not reached, and it is cleared again when that window opens. It is
not free while a dynamic window of the port on it is ready with all its
markers taken, or is being computed. The stale marker then requests the clear
of ingest's window's half instead, and the reports of that window sent before
it are lost.

A flywheel closes a window when the port's last boundary is older than the
period plus the guard. It does not wait for ingest, but it does not close a
window while an arrival of its port waits for its visit or while a marker that
has arrived has not been taken by ingest. The scheduler then opens ingest's
next window and requests its clear itself. A window that a flywheel closes
while ingest holds the link loses the reports sent before its boundary that are
still queued behind the hold, because ingest rejects them as reports of a
closed window.

The flywheel measures its period only from arrivals dated as they came. A
sample is the time from an arrival that closed or resynchronized a window to
the next arrival of the port, when that arrival closes the window that the
first one opened and comes more than the guard time and less than 2^16 engine
cycles later. A marker that only corrects the phase came late, and a window
that the flywheel closes has no arrival, so neither starts a sample. A
rejected arrival is timed by a visit, which follows ingest's holds and not the
MAC's boundaries, so it neither ends a sample nor starts one (Rejected
arrivals). The first sample after reset sets the period.
A later sample within 1/16 of the period moves it an eighth of the way, and an
outlier replaces it only when three outliers agree.

A window that closes while the previous window of the port is still waiting for
a lane drops the previous window. A dynamic window that waits for ingest to
take the marker that closed it is not yet waiting for a lane, and it is no
dispatch candidate, so that it takes no lane's place in a round. The next
arrival of its port then stays in its capture entry, dated as it came, until
ingest has taken that marker, and only then closes the next window. Each port
has two capture entries, because two of its markers can arrive a word apart. A
second waiting arrival is taken at the next visit whatever ingest holds. The mode is fixed at
dispatch: static by host if the host set static mode, otherwise static after
loss if the window opened while the link was down or before the port's first
marker after relock, otherwise dynamic. The window that the first marker after
relock opens or confirms is therefore dynamic. The generation advances by one
for each applied batch and by one at each dispatch whose mode differs from the
previous dispatch of the port. The rotating start is taken as 0 when n differs
from the n of the previous dispatch.

The wait of a dynamic window for ingest is the only wait between a marker and
the dispatch of its window. On a link whose four boundaries are aligned, ingest
takes the fourth marker three holds after the first, which the deadline budget
counts. A longer wait occurs only while a clear waits for the end of a
computation that reads its half, because ingest then holds the whole link. That
is a computation that outlasts the frame after its window, which needs frames
shorter than a computation and its dispatch wait, and the 125 µs frame does not
give one. The wait then lasts until that computation ends, one computation time
T at most, and the markers queued behind the clear follow one hold apart. The
other ports of the link keep their flywheels, their static windows and their
drops, because these follow the arrivals. When a computation of window K
outlasts two frames, for example, window K + 1 closes during K and waits for a
lane, the arrival of marker K + 3 closes K + 2 and drops K + 1, and K + 2 is
dispatched after K once ingest has taken marker K + 3.

For each other port of the link, the dispatch key counts its earliest map not
yet dispatched: its waiting window, else the map predicted for its open window.
A map already dispatched starts its pass 3 first and is sent first, so it is
not counted.

Rejected arrivals
~~~~~~~~~~~~~~~~~

An arrival that finds both capture entries of its port waiting is rejected,
also in the cycle in which a visit takes one of them. Every later arrival of the
port is rejected too until the marker of the last rejected one, taken by
ingest, has been handled at a visit (below), so that the rejected arrivals of a
port are always its latest. A MAC sends
markers this close only in error: a third waiting arrival needs three markers
of one port within the 12 cycles between two visits, or two markers while a
dynamic window of the port waits for ingest.

A rejected arrival is not stored, but it still counts among the arrivals that
ingest has not yet taken. The markers that ingest takes therefore stay paired
with the arrivals in order, a ready window waits only for the markers up to the
one that closed it, and a flywheel closes no window while a rejected arrival
waits for ingest. The scheduler sees the rejected marker when ingest takes it.
At the first visit of the port after that, once every arrival that the port
stored has been visited and every marker before it applied, the scheduler
handles the taken marker as an arrival timed by that visit, as given in the
marker handling table, and applies it to ingest's window in the same visit. The
scheduler's window therefore never falls behind ingest's, and a window that
still waits for a lane on the half that the marker's clear empties is dropped
by the close first, or the clear waits for its computation. The flywheel takes
its phase from the time of that visit, but never a period sample.

No counter counts a rejected arrival. The windows that the close drops count in
DEADLINE_MISSES as the deadline misses table gives. A link loss clears the
count of rejected arrivals with the count of arrivals that ingest has not
taken, and an engine reset clears both.

Map streaming
-------------

A streamer per link sends the maps of its link one at a time in deadline order.
It starts a map when pass 3 of that port starts, sends the header, then each
record once the builder has written it, and the trailer after the last record.
Among maps whose pass 3 has started it sends the earliest deadline first, and
the next header waits for the previous trailer. It writes the TX FIFO at the
link word rate, so that the deadline check at the FIFO write holds to within
the FIFO latency. The map half being built is never the standing half, which
holds the last complete map of the port.

The streamer decides each write from its own registers only. The FIFO's write
side is placed beside the link's pins, far from the streamer, so a decision
that read the FIFO's status in the same cycle would cross the die twice. The
streamer therefore copies the FIFO's full and in-reset flags and the
transmitter's training level into registers of its own, and the FIFO announces
both flags a cycle ahead. It raises full while one word is still free, which
covers the word that the streamer can write while its copy is a cycle old. It
raises in reset a cycle before its write side is held, because the write side
takes the reset command through one register more than its synchronizer. An
engine reset holds the write side without notice, and the streamer writes
nothing while it is in that reset itself. A word is therefore never offered to
a full or held write side, and assertions of the FIFO check both in every
testbench run. The streamer sees training up to four engine cycles after the
transmitter starts it, two synchronizer flops and its own register. A word
written in those cycles is dropped by the transmitter with the rest of the
FIFO.

Every trailer that enters the TX FIFO ends in one of three ways. Its last beat
enters the serializer and the map counts in MAPS_SENT, training drops it, or a
transmitter reset empties the FIFO or the transmitter's registers before that
beat. A dropped or lost trailer counts in DEADLINE_MISSES. The transmitter
flips one toggle per port for trailers sent on time, one for trailers sent
late and one for trailers dropped, and all three cross to the engine through
two flops each. A transmitter reset gives no sign of the words it takes, so
the link keeps a count per port of trailers written and not yet sent or
dropped. The FIFO's write side is held from the reset until the handshake has
crossed both ways, by which time every toggle flipped before the reset has
arrived, and the trailers still counted when the hold ends are lost. Lost
maps wait in a count of their own and join the port's other misses at most one
per engine cycle, because the statistics take at most three misses of a port
in a cycle.

A trailer that the streamer counts late when it enters the FIFO carries bit 61
of its payload set in the FIFO, and the transmitter clears the bit before the
word goes out. A trailer marked in this way is left out of the dropped toggle
and the count of trailers written, so its map counts once. The streamer
registers the late compare a cycle ahead, and the trailer leaves the queue at
least two cycles after it is closed, so the mark and the streamer's own count
agree.

A map that has not started when its port is dispatched again is dropped. A map
that has started goes on while the next computation of its port builds the
other half, and that computation's map waits behind it. It is abandoned when
the second computation of its port after its own is dispatched, because that
computation builds into the half being sent. A transmitter reset abandons the
map in flight without resending it.

A map whose deadline has already passed when its pass 3 starts is sent only
once the builder has written all of it. Sent from its pass 3 on, it would hold
the link until the late computation ends, while the maps of the link's other
ports could still meet their deadlines.

DEADLINE_MISSES of a port counts every map that its MAC does not receive
complete before the deadline, and alarm bit 5 follows it. A window that closes
and is dropped without a computation counts, because its MAC receives no map
for it.

The deadline of the map of window N is the boundary N + 2 that the scheduler
predicts when window N closes, less LEAD_TIME. The prediction is the time of
the closing arrival, 0.17 to 0.26 µs after the boundary at the MAC pins
(below, and budgets chapter, section Deadline and issue rate), or the flywheel's boundary
when the flywheel closes the window, plus the measured period.

.. table:: Deadline misses

   ======================================================  =========================
   Event                                                   DEADLINE_MISSES
   ======================================================  =========================
   trailer written into the TX FIFO later than the         +1, and the map counts in
   deadline less 0.5 µs                                    MAPS_SENT if its trailer
                                                           is sent
   map dropped before it started, at the next dispatch     +1
   of its port
   map abandoned in flight, at the second dispatch of its  +1
   port after its own
   map in flight, or its trailer still in the streamer's   +1
   queue, when a transmitter reset or training begins
   trailer in the TX FIFO or the transmitter, dropped by   +1 unless counted late,
   training                                                not in MAPS_SENT
   trailer in the TX FIFO or the transmitter, lost in a    +1 unless counted late,
   transmitter reset                                       not in MAPS_SENT
   map that comes due while the transmitter is in reset    no count, nor in MAPS_SENT
   or trains, discarded whole
   closed window waiting for a lane, dropped when the      +1
   next window of the port closes
   closed window waiting for a lane, dropped when a        +1
   resynchronizing marker opens a window of its half
   open window K dropped by a resynchronizing marker F,    +(F − K)
   K + 1 < F ≤ K + 16
   open window dropped by any other resynchronizing        no count
   marker
   ======================================================  =========================

A marker F that skips frame numbers within 16 of the open window K leaves
F − K windows without a map, window K and the F − K − 1 that never opened, and
these counts join the port's other misses one per engine cycle outside the
port's visits. Any other resynchronizing marker either goes back in frame
numbers or jumps so far that no map can be said to be missing, so its open
window is not counted.

The 0.5 µs covers the FIFO and serializer latency and up to nine status words
that the transmitter sends ahead of the map's last words. Every event counts on
its own, also when events of one port fall in the same cycle, so the dispatch
that abandons a map in flight and drops the map waiting behind it adds 2.

The MAC deadline of the map of window N is boundary N + 2 at the MAC pins less
LEAD_TIME. The scheduler's deadline lies one arrival path after it, so a map
whose last word reaches the MAC close to the MAC deadline can count either way.
Both ends of that span follow from two ranges:

* The arrival path runs from 0.17 to 0.26 µs. The largest, which the budgets
  chapter derives (section Deadline and issue rate), is three words on the
  link, 16 receive cycles and five engine cycles, three of them in the toggle
  synchronizer. The least is 173.3 ns, for a marker that leaves the MAC at its
  boundary with no word ahead of it: one word (33.3 ns), the 16 receive cycles
  (106.7 ns) and three engine cycles (33.3 ns), those of the synchronizer's
  second flop, the register of the port and frame number and the register in
  front of the scheduler, when the first flop takes the toggle as soon as it
  changes.
* From the FIFO write to the end of the last bit at the pins, a trailer that
  waits behind no status word takes from 0.11 to 0.2 µs. The largest is the
  FIFO and serializer latency of the deadline inputs, of which the transmit
  latency table derives 152.2 ns and leaves 47.8 ns to the output buffers and
  clock insertion delays. The least is 108.9 ns: the two engine cycles to the
  published pointer (22.2 ns) and 13 transmit cycles (86.7 ns), with the
  pointer synchronizer at one cycle, no wait for the choice beat, the 11 cycles
  from the choice beat to the last beat into the ODDRX2F, and one cycle for its
  four bits with the load at once. Up to nine status words ahead of the trailer
  add 0.3 µs.

A map counted on time has its trailer written into the TX FIFO no later than
0.5 µs before the scheduler's deadline, so its last word reaches the MAC at
most 0.2 + 0.3 − 0.5 + 0.26 = 0.26 µs after the MAC deadline. A map counted late
has its trailer written later than that, so its last word reaches the MAC no
earlier than 0.5 − 0.17 − 0.11 = 0.22 µs before the MAC deadline.

.. table:: Deadline miss at the MAC pins

   ================================================  ==============================
   Last word of the map at the MAC pins              DEADLINE_MISSES
   ================================================  ==============================
   more than 0.22 µs before the MAC deadline         no count
   from 0.22 µs before to 0.26 µs after it           +1 or no count, by the
                                                     closing marker's arrival
                                                     path, the transmit latency
                                                     and the status words sent
                                                     ahead of the trailer
   more than 0.26 µs after the MAC deadline          +1
   ================================================  ==============================

The span takes the measured period as the port's frame period. A different
measured period moves the scheduler's deadline and both ends of the span by the
difference.
