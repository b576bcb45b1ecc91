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

   ==========================  ======================================  ===================
   Memory                      Port A                                  Port B
   ==========================  ======================================  ===================
   ID, SLA, context            reads by lanes and host                 writes by lanes and host
   report EBR of link M        reads by lanes and host                 writes by link M ingest
   ==========================  ======================================  ===================

Every bank port A and every bank port B of the ID, SLA and context memories has
its own arbiter. Ingest owns port B of its report EBRs and is never arbitrated.

Bank pipeline
-------------

A read proceeds as follows, one stage per engine cycle.

.. table:: Read pipeline

   =====  =================================================================
   Cycle  Action
   =====  =================================================================
   0      the lane holds the request (bank, row, half) in its request register
   1      the bank's port A arbiter grants one request and the grant returns
          to the lanes in the same cycle; the winner's address is registered
          at the bank
   2      EBR read
   3      EBR output register
   4      SECDED check and correction, result registered
   5      registered crossbar delivers the row to the lane
   =====  =================================================================

The read latency from grant to data is therefore fixed at four cycles, and data
returns to a lane in the order its requests were granted. A lane that loses
arbitration holds its request and retries in the next cycle, so it issues in
slot order and stalls on every loss. This stall is the only one on the read path.

A lane's sweep visits banks in the order s mod 8, so two lanes collide only when
their sweeps are aligned on a bank. The port A arbiter is round-robin among the
four lanes. The host request is served when no lane requests the bank, and in
any case within 16 cycles of its arrival, when it wins over the lanes for one
cycle.

Write-back
----------

Pass 3 and the static sweep write the context word, and any ID or SLA word whose
read was corrected, through port B. A write-back queue entry holds one row, the
context word and any corrected ID or SLA word, written by one port B grant, and
one arbiter per bank serves port B of its ID, SLA and context memories. A write
granted at port B in cycle 1 is written into the EBR in cycle 2. Each lane has a
write-back queue of 8 entries that drains into the port B arbiters, round-robin
among the lanes and then the host. A host write that has waited 15 cycles wins
over the lanes at port B for one cycle, as at port A. The lane stalls its reads
when the queue entries plus its reads in flight that will write back reach the
queue depth, so the queue never overflows. A computation ends after the data of
its last read have returned and its write-back queue is empty, and the lane
reports the end to the scheduler after that.

A DP16KD that reads and writes one address on its two ports in one cycle is
taken to return undefined read data. Port A therefore never grants a host read
of a row that, in the same EBR cycle, port B writes or ingest writes or clears,
and the read waits one cycle. No row is written in two consecutive cycles, so a
forced host read is held at most once, and the host wins over the lanes after
15 cycles of waiting to keep the bound of 16.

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
  computations of p, while the scheduler holds p's next dispatch.
- Host reads are unordered against write-back of the same row and return either
  the old or the new word.

The bank pipeline model checks these rules with two lanes, two banks and two
slots, including the arbiter, ingest clears, posted host writes and write-back.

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

Scheduler
---------

The scheduler keeps, per port, a boundary flywheel, the open window number, the
mode and the map deadline. The flywheel counts engine cycles at the measured
frame period and is corrected by each marker. When a marker is more than a guard
time of 2 µs late, the flywheel closes the window itself. When a window closes,
the port becomes ready. A ready port is dispatched only when no computation of
it is in progress. A window that closes during the computation of the previous
window leaves the port ready, and it is dispatched after that computation has
ended. A lane is offered no port in the cycle in which it reports the end of a
computation. The scheduler compares the dispatch keys of the ready ports once
per round of twelve visits and keeps the four smallest as candidates, one for
each lane. The key is the latest start of the port's map such that it and
every later map of its link still meet their deadlines. A free lane takes the
candidate with the smallest key. When no candidate waits, a port that a visit
finds ready is taken at once, without its key.

Markers and flywheels
~~~~~~~~~~~~~~~~~~~~~

With K the open window and F the frame number of an arriving marker, the
scheduler acts as follows.

.. table:: Marker handling

   ==================  ==============================================================
   Marker              Action
   ==================  ==============================================================
   F = K + 1           closes window K and opens F
   F = K               corrects the flywheel phase only, after the flywheel has
                       already advanced
   K − 16 ≤ F < K      stale, ignored apart from the clear that ingest waits for
   any other F         resynchronizes: window K is dropped without a computation
                       and F opens; the first marker after reset is a resync
   ==================  ==============================================================

A flywheel closes a window when the port's last boundary is older than the
period plus the guard. The period is taken from the first two markers after
reset. Later measurements within 1/16 of the period move it an eighth of the
way, and an outlier replaces it only when three outliers agree. A marker that
waits behind ingest holds is timed from the start of the hold, at most three
guard times back, because the fourth marker of an aligned link otherwise
arrives later than the guard.

A window that closes while the previous window of the port is still waiting
for a lane drops the previous window. The mode is fixed at dispatch: static by
host if the host set static mode, otherwise static after loss if the window
opened while the link was down or before the first marker after relock,
otherwise dynamic. The generation advances by one for each applied batch and
by one at each dispatch whose mode differs from the previous dispatch of the
port. The rotating start is taken as 0 when n differs from the n of the
previous dispatch.

For each other port of the link, the dispatch key counts its earliest map not
yet dispatched: its waiting window, else the map predicted for its open window.
A map already dispatched starts its pass 3 first and is sent first, so it is
not counted.

Map streaming
-------------

A streamer per link sends the maps of its link one at a time in deadline order.
It starts a map when pass 3 of that port starts, sends the header, then each
record once the builder has written it, and the trailer after the last record.
Among maps whose pass 3 has started it sends the earliest deadline first, and
the next header waits for the previous trailer. It writes the TX FIFO at the
link word rate, so that the deadline check at the FIFO write holds to within
the FIFO latency. A map still waiting when its port is dispatched again is
dropped, and a transmitter reset abandons the map in flight without resending
it. A map whose trailer is written later than the deadline less 0.5 µs counts
as a deadline miss, and so does a dropped or abandoned map. The 0.5 µs covers
the FIFO and serializer latency and up to nine status words that the
transmitter sends ahead of the map's last words.
The map half being built is never the standing half, which holds the last
complete map of the port.
