Protocol models
===============

Two Murphi models check the protocols of the design before their RTL is
written. The link message model follows the words between one MAC and the
processor, from training to rejoin. The bank pipeline model follows the engine
banks cycle by cycle, with ingest and the host port. Both are checked with rumur
(Debian package rumur), whose generated verifier is compiled with
``cc -O2 -mcx16 -pthread`` and run with a limit of 300 s. They run outside CI:

.. code-block:: text

   make -f flow/model.mk model

The target builds under build/model and prints one line per run with its result
and the number of states and rules. When rumur is missing, the target installs
the Debian package with apt-get. It fails when rumur is still missing, when a
verifier cannot be built, times out or reports any error, and when a planted
fault is not caught by the check named for it.

Each model file holds the full model with its sizes as constants. A run sets its
size by a sed script on a copy of the file, because the full model does not
finish in 300 s. In both models a field that carries no meaning in a state is
undefined, and reading it is an error.

Link message model
------------------

Contents
~~~~~~~~

The model holds one MAC and the processor side of its link: the receivers and
transmitters of both directions with their status words, the receive FIFO,
ingest, the report halves, the flywheel, the two windows and the mode of each
port, the computations and their maps, and the map rule of the MAC.

The MAC sends the marker of each port at the port's boundary and reports of the
current window, each tagged with its window number modulo 4. A report carries
its slot and its position in the window, so the model can tell which report of
a slot is the last. The receive FIFO has a write pointer and a read pointer, and
each side sees the other's pointer through a synchronizer that lags by any
number of steps. The RAM keeps its words across a reset, and every word written
before a reset is marked as stale.

A receiver locks on training words and loses lock at any time, which stands
for a stopped clock or a run of CRC errors. A loss resets both sides of the
receive FIFO. The write side is released at the next lock, and the read side
after it. The processor's ports then become static after link loss, and ingest
drops words until the first marker of the link. A marker can also be lost alone,
which stands for a CRC error.

Each port has two windows, as the scheduler keeps them. A marker closes the scheduler's
window in the step in which the receive FIFO accepts it, which stands for the
marker's arrival, so arrivals time the flywheel and close the windows whatever
ingest holds. Ingest's window moves when ingest takes the same marker, in order
with the reports. Ingest judges reports against its own window, and the opening
of that window requests the clear of its half. A flywheel close moves both
windows and requests the clear itself, and it waits while ingest still has to
take a marker that closed a window of the port. After a loss, ingest's window
stays behind a window whose closing marker the reset removed from the FIFO,
until the next marker that ingest takes or the next flywheel close moves it to
the scheduler's, and the clear of the window between is skipped, as in the
scheduler.

A static window is computed at once. A dynamic window is computed only once
ingest has taken the marker that closed it. A computation takes the closed
window of its port, reads both report rows in one step and sends its map. It
owns its report half until it ends in a later step. The map of window N is for
frame N + 2. The MAC keeps the map of its next frame and applies it at the
boundary, or the last static map while no dynamic map has arrived since.

Time is replaced by four rules, each a consequence of the frame being long
against every latency of the link and the engine:

- A MAC boundary waits until the map of the new frame has left the processor,
  ingest has taken every marker before it, both synchronizers are up to date,
  the clear of the port is done, and every status word that can be delivered
  has arrived. Reports of the closing window may still wait in the receive
  FIFO in the one_port run. In the two_ports run the FIFO is empty at every
  boundary.
- The flywheel closes window K only after the MAC has passed boundary K + 1.
- The MAC holds a word while the receive FIFO is full.
- At most one marker is lost to a CRC error between two locks, and the number of
  lock losses in a run is bounded (FAULTS).

Window and frame numbers are kept relative to the frame of MAC port 0, which
removes states that differ only by a rotation of the numbers modulo 4.

.. table:: Link model sizes

   ============================  ============  ============  =====================
   Item                          one_port      two_ports     Design
   ============================  ============  ============  =====================
   ports on the link             1             2             4
   slots per port                2             1             up to 512
   reports per port per window   2             1             one per Alloc-ID
   receive FIFO depth            3 words       2 words       two EBRs
   window numbers                modulo 4      modulo 4      modulo 4
   lock losses per run           2             1             unbounded
   lost markers per lock         1             1             unbounded
   reports queued at a boundary  yes           no            yes
   ============================  ============  ============  =====================

Checks
~~~~~~

.. table:: Link model checks

   ==========================================================  ==============================================
   Message                                                     Rule checked
   ==========================================================  ==============================================
   computation reads a report of another window                a report is used only by the computation of
                                                               its own window
   report overwrites a report of another window or a later     the last report accepted for a slot in a
   one                                                         window wins, and reports keep their order
   clear destroys a report not yet used                        a clear never erases a report of the window
                                                               that waits for its computation
   clear of a half under computation                           ingest never clears a half being read
   report written into a half under computation                ingest never writes a half being read
   report written before the half was cleared                  a window's half is cleared before its reports
   ingest window opened before the previous clear              ingest opens its next window only after the
                                                               clear of the one before has run
   word from before the receiver reset delivered               no word written before a reset is read after it
   unexpected marker frame                                     markers arrive for the open window or the
                                                               next, and ingest takes them for its own window
                                                               or the next
   marker taken without its arrival                            every marker that ingest takes has arrived
   report for an unexpected window                             reports come for the window before ingest's,
                                                               ingest's window or the next one
   windows computed out of order                               every closed window is computed once, in order
   window closed before the previous one was dispatched        one closed window at most awaits its computation
   unexpected map at the mac                                   maps arrive in frame order, one per frame
   mac has no map for the frame                                the MAC has a map or a standing static map at
                                                               every boundary, unless its own receiver was
                                                               out of lock since the last map
   dynamic computation of an incomplete window                 a window that saw a loss or dropped words is
                                                               computed statically
   dynamic computation before ingest took a report of its      a window closed by a marker is computed
   window                                                      dynamically only after ingest has taken every
                                                               report sent before that marker
   port not back in dynamic mode in time                       the MAC receives a dynamic map before the
                                                               fourth boundary after relock
   deadlock                                                    the protocol always reaches a next state
   ==========================================================  ==============================================

The rejoin bound is tight. Without a lost marker the first dynamic map arrives
before the third boundary after relock, and with the first marker lost before
the fourth, which is within the ten frames of the requirements.

Left out
~~~~~~~~

The model leaves out the contents of reports and maps, map CRC errors at the
MAC, the transmit FIFO and its reset, host-forced static mode, SLA generations,
the 256-word status period, the 32-word lock run and the seq check. It leaves
out a flywheel that drifts by a whole frame during a loss, an overflow of the
receive FIFO, and the other two links. A receiver loss that lasts several
frames is in the model, but only up to the bounded number of losses per run.

An arrival is taken in the step in which the receive FIFO accepts the marker,
so the arrival path, its capture entries and the visit of the port are left
out, and the flywheel never races an arrival. Because a boundary waits until
ingest has taken every marker before it, at most one marker waits in the FIFO.
The MAC therefore sends the next marker of a port only after the port's
waiting window has been dispatched, so a close that drops a waiting window and
a second waiting arrival of one port are not reached. A flywheel close while
reports of the window are still queued loses them, as in the design, and the
model does not check that such a window has every report. With queued reports,
the two_ports run took 94,467,176 states and 311 s on three verifier threads,
so it keeps the empty FIFO at every boundary. The one_port run with queued
reports and three lock losses took 155,283,018 states and 400 s, while a
boundary did not yet wait for the synchronizers, so it has two lock losses.

Bank pipeline model
-------------------

Contents
~~~~~~~~

Two lanes share two banks, and two ports of one link have two slots each. Slot
s of port p is row p of bank s, so every sweep crosses both banks. One firing
of the rule "cycle" is one engine cycle, in which every arbiter, stage, queue,
ingest and the host move together.

.. table:: Read and write path in the model

   =====  ================================================================
   Cycle  Action
   =====  ================================================================
   0      the lane presents its head, or the entry behind a head granted in
          cycle −1, and the write-back queue likewise, and the port A or
          port B arbiter decides into its grant register
   1      the lane sees the grant and drops its head, and the bank
          registers the address or the write data
   2      EBR read, which stands for the EBR output register and the
          SECDED register as well
   3      crossbar register, data reach the lane, and a corrected read
          loads the correction register
   4      a write granted in cycle 0 reaches the EBR
   =====  ================================================================

A lane keeps its reads in a request queue of two entries. Each arbiter moves
its first turn to the next lane in every cycle in which the lanes may be
granted. The host read joins the arbitration in the cycle after its arrival at
the bank and takes port A when no lane has a request for the bank, or once it
has waited its bound, when it is forced. Its hold is a register of the bank,
loaded from the write-back and the host write in their first stage and the
ingest write being presented, which reach the EBR together with a read granted
in the next cycle. A forced read that no write holds is granted and holds the
lanes and their turn off in that cycle only, and a cycle in which a write holds
it goes to the lanes. A lane runs
pass 1 in slot order, one cycle of pass 2, and pass 3 from slot p for port p, so
both sweep orders occur. A static computation makes one sweep. Pass 3 and the
static sweep queue one context write-back per slot read, the static sweep one
cycle later than pass 3, so that lanes meet at port B. Each such read holds a
place from the request queue to the port B grant of its write-back, and a lane
queues one only while it holds fewer places than its queue has entries. The
write-back queue presents its head and the entry behind it, both refilled from
its RAM one entry per cycle.

Ingest takes reports of slot 0 of port 0 and judges each against the open
window in the cycle it takes it, as the design does. The report then waits one
cycle in the judged register and one in ingest's write register, from which the
bank's first ingest register takes it, and it reaches the EBR three cycles after
ingest presents it, five cycles after the take. A window of either port may
close in the cycle of a take, and the report judged against the window before
the close is then written into the half of the window just closed. After a
close ingest clears the half of the new window, once the computation that reads
that half has ended and no report waits in the judged or the write register,
and the clear reaches the EBR three cycles after ingest decides it. A closed window is
dispatched in the next cycle, except after a close in whose cycle a report of
the port was judged. That window waits as long as the scheduler's early take
needs, which hands a window to a lane four cycles after the visit that closed
it at the earliest, so that the lane's first read of the row reaches the EBR
three cycles after the judged report.

The host reads one word of port 0 in bank 0 at most once per run, or in the
judged_reads configuration the report row in any cycle from the take of a
report until ingest presents it, and it commits batches that write the config words of
both slots of a port, one row at a time and six cycles apart, as the host port
paces its writes. The config word stands
for the ID and SLA words. The SECDED stage checks every word of a lane read and
only the word of its table for a host read, and only a read that checks the
config word may correct it. A read may be taken as corrected, which loads the
bank's correction register if it is empty, and the register writes the config
word back once its check bits are registered, in a cycle without a host write
to that bank and without a read in it.

Table contents are held relative to what the engine has committed: a context
row is ahead while its write-back is on the way, and a config row is new while
a batch is being written. The stall of a lane is a busy cycle in which it has
nothing in the pipeline, is granted nothing, receives nothing and changes no
pass, and it is bounded by STALL_LIMIT, which stands in for deadlock detection
in a model whose cycle rule is always enabled.

.. table:: Bank pipeline model configurations

   ====================  ===========  ==============  ==============  ==============  ================  ===================
   Item                  reports      report_reads    judged_reads    batches         corrections       Design
   ====================  ===========  ==============  ==============  ==============  ================  ===================
   ports                 2            2               1               2               2                 12
   ingest reports        slot 0 of    none            slot 0 of       none            none              every slot
                         port 0                       port 0
   host reads            none         one report row  the report      one context     one config        every table, one
                                                      row, from a     word            word, while a     at a time
                                                      report's take                   batch of its
                                                      until ingest                    port is written
                                                      presents it
   batches               none         none            none            both ports      both ports        64 entries
   corrections           none         none            none            none            any read          any read
   ====================  ===========  ==============  ==============  ==============  ================  ===================

.. table:: Bank pipeline model sizes

   ==========================  ====================  ===================
   Item                        Model                 Design
   ==========================  ====================  ===================
   lanes, banks                2, 2                  4, 8
   ports, slots per port       2, 2                  12, up to 512
   read latency, decision to   3 cycles              5 cycles
   crossbar register
   write latency               4 cycles              4 cycles
   write-back queue            2 entries             16 entries
   host wait before forcing    1 cycle, 0 in         13 cycles
                               forced_reads
   host write pace             6 cycles              6 cycles at least
   report, take to EBR write   5 cycles              5 cycles
   close to dispatch           1 cycle, 4 after a    4 cycles at least
                               report judged in the
                               close cycle
   ==========================  ====================  ===================

The full model does not finish in 300 s, so it is checked in these five
configurations and in forced_reads, which is report_reads with no host wait
before forcing. With a wait of one cycle, a forced read that a write holds
while a lane waits for the bank needs lane requests for the bank in the cycle
before the forced one and in the forced one, together with a write of the
read's word, and no other configuration reaches it. A cycle that a write holds
therefore goes to the lanes only in forced_reads. Window closes and clears
occur in all of them. A host read holds the state of the model for as long as
it is in flight, so each further host read multiplied the runs. With one host
read at any time, the reports configuration with report row reads took
21,901,936 states and 331 s, and the
corrections configuration with config word reads 26,920,292 states and 512 s,
on three verifier threads. Reports are therefore split from the host reads of
report rows at any time, which meet ingest clears only, and a config word read
of the corrections configuration arrives only while a batch of its own port is
written, where it can meet host writes of its word and start a correction that
a host write cancels. With the registered hold the read waits one cycle longer,
and with reads during a batch of either port the corrections configuration took
14,413,872 states and 270 s on three verifier threads. Only writes of its own
port can hold the read or cancel its correction, so a batch of the other port
adds only the wait of that correction for a cycle without a host write, which
the corrections of lane reads in the same configuration also meet. With
the judged stage, reports and one host read of the report row that arrives only
between a report's take and its presentation took 38,977,196 states and 858 s
with two ports, and 49,215,912 states and 915 s with such a read at every
report, on three loaded verifier threads. The judged_reads configuration
therefore has one port, so that one lane computes at a time, and such a read
at every report, which meets the report in the bank's ingest registers. The EBR
output register and the SECDED register are part of the EBR read cycle in the
model, which shortens the read latency by two cycles and the window in which a
host write cancels a correction in flight from three EBR cycles to two. Reports
follow each other by three cycles at least, which is the link's word rate.

The bank pipeline model chapter describes a second model of the same pipeline,
with the same read latency and a history of report values and ID versions.
This model keeps the ingest registers, the early take's wait after a close and
the write-back queue's entry behind the head, reads report rows from the host
against ingest writes, reads context words against write-backs, and takes a
correction as a free choice.

Checks
~~~~~~

.. table:: Bank pipeline model checks

   ==========================================================  ==============================================
   Message                                                     Rule checked
   ==========================================================  ==============================================
   one lane per port                                           the rows of a port are read and written by one
                                                               lane at a time
   lane reads a stale context word                             a lane reads the last context written back
   lane reads a config word of another generation              a computation reads the committed ID and SLA
                                                               words
   lane reads a report of another window                       a lane reads only its own window's half
   entry changed between passes                                pass 3 sees the report row of pass 1
   report written into a half under computation                ingest judges a report only into a half that
                                                               no computation reads, and presents it to the
                                                               banks before a computation of its half starts
   report lands after its row was read                         a report reaches the EBR before a computation
                                                               of its window reads the row
   ingest clears a half under computation                      a clear reaches the EBR before a computation
                                                               of the half reads it
   clear destroys a report of the open window                  reports wait for the clear
   context write-back lost or repeated                         every write-back lands once
   corrected word overwrites a newer host value                a correction never puts back a config word
                                                               older than a host write
   correction written with stale check bits                    the correction register writes only once the
                                                               check bits of its word are registered
   host write lands twice in one batch                         a batch writes each row once
   batch completes before all its writes                       a batch ends after its last write has landed
   batch applied only between computations                     batches are applied between computations
   lane read collides with a write of its row                  no lane read meets a write of its row
   host read returns a collided word                           no host read meets a write of its word
   read counts a word written in its EBR cycle                 a host read checks and counts no word written
                                                               in its EBR cycle
   read data out of grant order                                data return in grant order
   read request granted twice                                  port A takes the entry behind a head granted
                                                               in the cycle before
   write-back request granted twice                            port B does the same
   waiting lane without the first turn                         a lane that lost port A has the first turn in
                                                               the next cycle the lanes may be granted
   write-back queue overflow                                   the queue never overflows
   host read not served in time                                a host read of a context or config word is
                                                               granted within its arrival cycle, its bound
                                                               and one held cycle
   forced host read held twice                                 a forced read of a context or config word is
                                                               held at most once
   forced host read neither held nor granted                   a forced read that no write holds is granted
   lane request ungranted without a host grant                 port A grants a lane in every cycle in which
                                                               a lane requests the bank, except the cycle
                                                               of a host grant
   lane stalled too long                                       a busy lane makes progress every three cycles
   ==========================================================  ==============================================

Left out
~~~~~~~~

The model leaves out an engine reset, uncorrectable ECC errors, the ECC
counters, invalid slots and slots beyond n, the rotating start's change, the
map builder and the streamers, and the dispatch key, so a free lane takes
either ready port. Every slot read by pass 3 or the static sweep is written
back whatever its valid bit and ECC outcome, so invalid slots and uncorrectable
rows would change only the data written, which the model does not carry. It has
one batch in the posted queue at a time, no rejected batches and no PW
registers, and a batch writes each row once. A window closes only after the
port's previous window has been dispatched and its clear has run.

The scheduler's dispatch path is left out, apart from the early take's wait
after a close in whose cycle a report of the port was judged. Every other
closed window is dispatched in the cycle after its close, three cycles sooner
than the early take can, and a lane's end is seen in the next cycle, where the
design takes it three cycles late. A window closes here when ingest opens the
next one, so the scheduler's window, which closes at the marker's arrival, and
the wait of a dynamic window until ingest has taken that marker are left out
with the dispatch path. The link message model checks that wait. Ingest's
markers and marker hold, its N_SLOTS compare and rejected reports are left out,
so every report judged fits its window. Ingest decides the clear of a whole half at once, in the first
cycle after the computation of the half has ended with no report in the judged
or the write register, and the clear reaches the EBR three cycles later. The
design issues it later and writes its 64 rows one per cycle.

A run has at most one host read, apart from the judged_reads configuration. A
second read would meet only what the first can meet, apart from a correction
that the first left in the register. A host read of a report row meets a report
write only in the judged_reads configuration, which has one port and reads the
row only between a report's take and its presentation, and there no second
lane competes for the bank. Host reads of the context word and the config word never
meet ingest, and a config word read never arrives outside a batch of its port. Reports that
ingest drains from its FIFO in consecutive cycles after a hold are left out, so
a report row is written in consecutive cycles only by a clear and the report
after it. The turn and queue faults of the host read are therefore caught on
clears, and the hold fault on clears and, in the judged_reads configuration, on
a report.

Decisions
---------

These rules were decided while writing the models and are rules of the
specification. L rules belong to the interfaces chapter and the allocation
rules, P rules to the engine pipeline chapter.

L1. A transmitter sends training words instead of reports, markers and maps
    only while the last status word it received says that the peer's receiver
    is not locked. It keeps that state while its own receiver is out of lock.

L2. Status words are sent at least once every 256 words in every state,
    among training words too.

L3. From the opening of ingest's window, by a marker that ingest takes or by a
    flywheel close, until the clear of its half has run, including the clear's
    wait for the computation, ingest takes no word of that link from its
    receive FIFO.

L4. After a relock, each port stays static after link loss until its own first
    marker. The window that this marker opens, or that the flywheel had opened
    with the same number, is the port's first dynamic computation. A window
    opened while ingest dropped words is computed statically.

L5. A marker whose frame number is that of the open window only corrects the
    flywheel. A marker whose frame number is one past the open window closes
    it. No other frame number arrives while the link is locked, and ingest
    takes each marker for its own window or the next.

L6. While its transmitter sends training words, a streamer discards each map
    whole, so a link never holds the engine.

L7. At a boundary the MAC applies the map of that frame if it holds one, and
    otherwise the last complete static map if no dynamic map has arrived since.

L8. A marker closes the scheduler's window when it arrives and moves ingest's
    window when ingest takes it. A dynamic window is dispatched only after
    ingest has taken the marker that closed it, and a flywheel does not close
    a window while such a marker waits for ingest.

P1. Every grant is registered at the bank. A lane presents its head and the
    entry behind it, and an arbiter takes the entry behind a head granted in the
    cycle before, so no request is granted twice. The bank takes the address or
    data of a granted request from the lane's head in the cycle after the grant.

P2. A write reaches the EBR four cycles after its grant, two cycles after a
    read granted in the same cycle, and ingest writes three cycles after it
    presents a write. Port A does not grant a host read whose word, in the EBR
    cycle of the read, is written by a write-back, a host write or ingest. The
    bank knows each such write a cycle before the grant and registers the
    compare as the hold, so a read joins the arbitration in the cycle after
    its arrival at the bank. Host writes reach a bank at most once every six
    cycles and a write-back writes its slot once per computation, so no ID,
    SLA or context word is written in two consecutive EBR cycles, and a forced
    read of one of them is held at most once. A forced read takes port A from
    the lanes only in the cycle of its grant, and a cycle in which a write
    holds it goes to the lanes, because ingest can write a report row in
    consecutive cycles. The forced grant starts after 13 cycles of waiting,
    which keeps the bound of 16 cycles.

P3. Port B of the ID and SLA memories belongs to the host and the bank's
    corrections, so a host write is never held. The host drops a request for a
    cycle after it has seen its grant.

P4. A write-back queue entry holds the row and the context word. The bank writes
    a corrected ID or SLA word back itself, from its correction register, in a
    cycle in which no host write reaches that memory and port A of the bank
    reads nothing, and once the check bits of the word are registered. A host
    write of the word cancels the correction in the register and in every read
    of the row from its EBR read on.

P5. The scheduler sees the end of a computation one cycle after the lane, and
    the batch logic sees it in the same cycle.

P6. A host read checks, counts and corrects only the word of its table. Its
    other words are not held against writes and may be read undefined.

P7. Pass 3 and the static sweep write back the context word of every slot they
    read, valid or not, and a read holds its place from the request queue to
    the port B grant of its write-back.

P6 and P7 were made in the design after the bank testbench found the faults
they remove. The models follow them, and their planted faults
pipeline_host_counts_row (this model) and invalid-skipped (the second bank
model) restore the earlier design. L8 and the registered hold of P2 were made in
the design with the marker arrival path and the registered host hold, and the
models follow them. The planted fault link_dispatch_early removes the wait of
L8, pipeline_held_blocks restores the lanes held off in a held cycle, and
pipeline_hold_late and pipeline_join_early move the compare of the hold a
cycle late or let a read join before its hold is registered.

Counterexamples and tests
-------------------------

Every counterexample that showed a fault of the specification became a test
description in tests/cases, in the form used there: a scenario, its events and
the expected outcome.

.. table:: Counterexamples

   ==============================================  ========  ========================================
   Counterexample                                  Rule      Test
   ==============================================  ========  ========================================
   a transmitter whose receiver lost lock trains,  L1        model_link_static_maps_during_loss.txt
   so no static map reaches the MAC
   status words suppressed during training leave   L2        model_link_status_during_training.txt
   both sides waiting for each other (deadlock)
   ingest accepts a report while its clear waits   L3        model_link_clear_stalls_ingest.txt
   for a computation, into the half being read
   the first marker of the link makes a port       L4        model_link_rejoin_own_marker.txt
   rejoin with a window that lost reports
   a host read of a report row meets an ingest     P2        model_pipeline_host_report_read.txt
   write of that row in one cycle
   a forced host read meets a write of its row     P2        model_pipeline_forced_host_read_held.txt
   when it is granted over the lanes
   a host read of a context word counts the        P6        model_pipeline_host_counts_row.txt
   ID/SLA word of its row in the cycle a host
   write reaches it
   ==============================================  ========  ========================================

The bank pipeline cases are generated from the error traces of the planted
faults that restore them, by tools/model_cases.py, and give the cycles of the
model as it now stands. The model of the registered grants, with the corrections
in the banks, found no fault of the specification in the rules P1 to P5, and
with P6 and P7 it found no fault of the design. The P6 case restores the design
before P6, which the bank testbench found first (the test bank_row_reads).

With the judged stage, a window that closes in the cycle of a take and is
dispatched in the next cycle has its judged report presented after the
computation of its half has started, 134 states deep (planted fault
pipeline_judged_dispatch, case model_pipeline_judged_dispatch.txt). The
design does not do this, because the early take hands a window to a lane four
cycles after the visit that closed it at the earliest. The judged report then
reaches the EBR in the fifth cycle after the take and the lane's first read of
its row in the eighth, so the margin of three cycles rests on the scheduler's
pipeline, which no rule of the engine pipeline chapter states.

Other counterexamples came from the model itself and were fixed there: a marker
written into a full FIFO when the write side's view of the read pointer lagged,
a next window closed before its clear, and a history variable that aliased
window numbers modulo 4. The first two led to the time rules above, and the
third was removed. With the marker arrivals, the clear check first required the
half to hold the window two before ingest's new one, which a clear that ingest
skips after a loss does not give, so it now fails only on a report of the
window that waits for its computation. The model found no fault of L8.

Planted faults
--------------

Each planted fault is a sed script on a sized copy of a model, made under
build/model and never committed. It passes only if its verifier fails with the
named check. These runs use one verifier thread, so the first error found is
always the same.

.. table:: Planted faults

   ============================  ==============================================  ==============================================
   Fault                         Change                                          Check that fires
   ============================  ==============================================  ==============================================
   link_training                 a transmitter trains while its receiver is out  mac has no map for the frame
                                 of lock
   link_fifo_reset               a receiver loss resets only the write side of   word from before the receiver reset delivered
                                 the receive FIFO
   link_clear_stall              ingest reads while a clear waits for its        report written before the half was cleared
                                 computation
   link_dispatch_early           a dynamic window is dispatched before ingest    dynamic computation before ingest took a
                                 has taken the marker that closed it             report of its window
   pipeline_host_hold            a host read is granted when its word is         host read returns a collided word
                                 written in its EBR cycle
   pipeline_clear_early          the clear does not wait for the computation     report written into a half under computation
   pipeline_dispatch_busy        dispatch ignores a computation of the port      one lane per port
   pipeline_batch_early          a batch does not wait for the computation       batch applied only between computations
   pipeline_double_grant         port A takes a lane's head after its grant      read request granted twice
   pipeline_double_write         port B takes a lane's head after its grant      write-back request granted twice
   pipeline_correction_stale     a host write cancels no correction              corrected word overwrites a newer host value
   pipeline_correction_collides  a correction does not wait for a cycle without  lane read collides with a write of its row
                                 a read
   pipeline_correction_early     the correction register writes before its       correction written with stale check bits
                                 check bits are registered
   pipeline_turn_held            the first turn moves on while a forced host     waiting lane without the first turn
                                 read holds the lanes off
   pipeline_queue_shift          the write-back queue drops the entry behind     context write-back lost or repeated
                                 the head instead of the granted head
   pipeline_forced_hold          a forced host read is granted when a write of   host read returns a collided word
                                 its word is two cycles from the EBR
   pipeline_host_counts_row      a host read checks every word of its row        read counts a word written in its EBR cycle
   pipeline_judged_dispatch      a window closed in the cycle of a take is       report written into a half under computation
                                 dispatched in the next cycle
   pipeline_judged_hold          as pipeline_host_hold, in the judged_reads      host read returns a collided word
                                 configuration
   pipeline_judged_half_late     ingest writes a judged report into the half     report lands after its row was read
                                 open when it presents it
   pipeline_hold_late            the hold is registered from the writes one      host read returns a collided word
                                 stage later
   pipeline_join_early           a host read joins the arbitration in its        host read returns a collided word
                                 arrival cycle, before its hold is registered
   pipeline_held_blocks          a forced read that a write holds holds the      lane request ungranted without a host grant
                                 lanes off (forced_reads)
   pipeline_host_ignored         the host read is never forced past the lanes    forced host read neither held nor granted
   ============================  ==============================================  ==============================================

The queue shift fault runs in the batches configuration without batches, so
that the verifier reaches a full queue within one thread's search. The judged
hold fault is caught on a report write, not on a clear. The four faults of the
registered hold run in report_reads, apart from pipeline_held_blocks, which
runs in forced_reads, the only configuration that reaches a held forced read
with a lane waiting.

Run figures
-----------

The figures below come from one run of ``make model`` at commit 25716e0 with
rumur 2025.02.02 and three verifier threads (MODEL_THREADS=3 and
BANK_THREADS=3), with ``--pack-state off`` for the bank pipeline model, on the
15-core build machine with a load average of 2 to 3, so the times vary from run
to run. The state counts are the same in every run.

.. table:: Run figures

   ======================  ============  ============  ======  ==============
   Run                     States        Rules fired   Time    Result
   ======================  ============  ============  ======  ==============
   link one_port           32,078,071    121,145,595   82 s    no error found
   link two_ports          67,814,564    272,191,964   222 s   no error found
   pipeline reports        6,825,620     14,123,252    106 s   no error found
   pipeline report_reads   2,870,948     5,252,296     38 s    no error found
   pipeline forced_reads   2,260,484     4,245,288     33 s    no error found
   pipeline judged_reads   134,936       337,528       3 s     no error found
   pipeline batches        11,660,288    30,099,076    241 s   no error found
   pipeline corrections    11,627,216    30,498,944    236 s   no error found
   ======================  ============  ============  ======  ==============

Every planted fault was caught within 1,090,000 states, the deepest being
pipeline_correction_stale at 1,081,259 states. The whole target, with the
second bank model and its planted faults, took 31 min 8 s and passed. In a run
of commit c84f190, which differs only in the second bank model, the batches run
took 219 s and the corrections run 205 s.

With the latency-bound class (commit bd15ff2) ``make model`` ran on six
verifier threads (MODEL_THREADS=6 and BANK_THREADS=6) beside two place and
route runs, with the limits raised to 900 s for that load. Every run found the
state counts of the table above and passed within the 300 s limit, the longest
being link two_ports at 211 s, batches at 198 s and corrections at 174 s. The
second bank model took 4,793,640 states and 100 s (reports) and 11,127,984
states and 166 s (batches), and all 24 planted faults of the two pipeline
models and the 14 of the second bank model were caught. The models leave out
the lane's own stages, where the class's bucket lives, so the class changes
none of them.

Before the marker arrivals and the registered hold, at commit 5623042 under a
load average of 9 to 16, the link runs took 35,495,860 states and 88 s
(one_port, three lock losses and an empty FIFO at every boundary) and
67,639,212 states and 234 s (two_ports). The pipeline report_reads run took
2,500,400 states and 36 s, judged_reads 122,768 states and 2 s, batches
10,236,792 states and 212 s and corrections 13,358,016 states and 260 s, the
last with config word reads during a batch of either port. The registered hold
adds the cycle of a read's arrival to every run with host reads. The link
two_ports run and the pipeline batches and corrections runs keep less than a
third of the 300 s limit in hand, the batches run 59 s in this run.

.. table:: Bank pipeline runs before and after the host read was limited

   ======================  ========================================  ========================================
   Run                     Host reads at any time                    Limited, before the judged stage
   ======================  ========================================  ========================================
   pipeline reports        31,652,016 states, 486 s, with report     2,668,776 states, 36 s, and
                           row reads                                 report_reads 2,500,400 states, 32 s
   pipeline batches        13,595,272 states, 229 s                  10,236,792 states, 227 s
   pipeline corrections    40,398,776 states, 680 s, config word     13,358,016 states, 246 s, config word
                           reads at any time                         read while a batch is written
   ======================  ========================================  ========================================

The earlier reports run is the model before the checks of P6 and P7 were added,
and the other two include them and the six-cycle host write pace. All were run
on three threads.
