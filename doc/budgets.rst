Budgets
=======

This chapter derives the main sizes and margins of the design. A figure marked
assumed is an estimate that a datasheet figure or a measurement must replace.
The script tools/budget.py recomputes every figure in the tables below and the
PLL settings of the clock plan, and it fails when a stated figure differs from
the computed one by more than the rounding of its last digit. Minimum issue
rates and word counts are rounded up.

Deadline and issue rate
-----------------------

.. table:: Deadline inputs

   ==============================================  ======  ==============
   Figure                                          Value   Unit
   ==============================================  ======  ==============
   engine clock                                    90      MHz
   link word rate                                  30      M words/s
   frame period                                    125     µs
   map lead before the boundary                    10      µs
   MAC receive allowance (assumed)                 1.0     µs
   FIFO and serializer latency (assumed)           0.2     µs
   pass turnaround per port (allowance)            144     engine cycles
   issue rate r (assumed until measured)           0.70
   status word period                              256     words
   first window close to dispatch (derived)        21      engine cycles
   any window close to dispatch (derived)          49      engine cycles
   lane end to dispatch, settled choice (derived)  3       engine cycles
   lane end to dispatch, any (derived)             33      engine cycles
   pass 3 start to the map header (measured)       10      engine cycles
   idle word slots in a stream of maps (measured)  1       words
   receive fabric clock                            150     MHz
   flywheel guard time                             180     engine cycles
   words on the link up to the end of a marker     3       words
   receiver, last beat to the FIFO pointer         16      receive cycles
   FIFO read side and ingest to the scheduler      6       engine cycles
   hold of a link after a marker                   86      engine cycles
   receiver, last beat to the arrival toggle       16      receive cycles
   arrival toggle to the scheduler                 5       engine cycles
   ==============================================  ======  ==============

A lane computes a port in T = (1,536 / r + 144) engine cycles at issue rate r,
three passes of 512 slots with a turnaround of 48 cycles each. T is counted from
the scheduler's dispatch handshake, so it contains the cycle that the dispatch
spends in the lane's dispatch register (Pass turnaround below). A map is 514
words (header, 512 records and trailer). The transmitter must also send a status
word at least once every 256 words, so a stream of n word slots carries up to
⌈n / 255⌉ status words. The last word of a map must leave the pins
125 − 10 − 1.0 − 0.2 = 113.8 µs after the boundary of the window it was
computed from.

Times are counted from the boundary at the MAC pins. A window closes when its
marker arrives at the scheduler, or when its flywheel closes it, and a dynamic
window is dispatched once ingest has taken its marker. The marker leaves the
MAC after the word in progress and possibly a status word, and it has arrived
at the pins when its own last beat has, three words after the boundary. The
receiver takes 16 receive cycles from that beat to the write pointer of the RX
FIFO: one for the IDDRX2F, six for the capture register, lane alignment and
deskew of up to two beats, one for word assembly, two for the word register,
which loads in the cycle after the last beat, three for the check, one for the
FIFO write and two for the stored word and its pointer. The read side takes six
engine cycles: three for the pointer synchronizer, one each for the read and
the ingest queue, and one for the marker register. Ingest therefore takes a
marker 0.27 µs after its boundary if nothing holds its link. The arrival of the
marker is registered once from the FIFO write and flips its toggle with the
write pointer, after 16 receive cycles, and takes five engine cycles to the
scheduler: three for the toggle synchronizer, one for the register of the port and frame number, and one for
the register in front of the scheduler. The marker therefore arrives at the
scheduler 0.26 µs after its boundary, whatever ingest holds. The markers of
four ports that share a boundary leave the MAC a word apart, so the fourth
arrives 0.36 µs after the boundary. The register of the lock state in front of
the scheduler is on neither path, because a marker carries no lock state.

Ingest holds its link after each marker until the clear of the port's new half
has run, so that no report of the new window is written before that clear. It
takes the next marker of the link at most 86 engine cycles after the previous
one: up to 12 until the visit of the port, 6 for the visit and the request, 2
for the clear to start, 64 rows, and 2 for the release and the next word.
Ingest therefore takes the markers of four ports that share a boundary up to
three holds apart, the fourth 3.14 µs after the boundary. Their windows close
at their arrivals, but a dynamic one is dispatched only after ingest has taken
its marker. A flywheel closes a window a guard time after the boundary that it
predicts from the previous marker's arrival, which already includes the arrival
path, and it does not wait for ingest.

Both cases below depend only on the first window of each link to close, and on
the second window of one link in the aligned case. The first marker of a link
waits behind no hold, so the first window of a link can be dispatched at most
2.26 µs after its boundary, once ingest has taken its marker or a guard time
after its arrival path when its flywheel closes it, and both cases add these
2.26 µs. The second window of a link can be dispatched one hold after the first
when ingest takes their markers, well inside that time, and a word after the
first when flywheels close them, which the aligned case adds. The later markers
of a link close windows whose ports wait for a lane anyway, so the holds are
bounded by this figure and ingest keeps holding the whole link. The only longer
wait for ingest, behind a computation that outlasts the frame after its window,
cannot occur with 125 µs frames (engine chapter, section Markers and
flywheels). Passing the other ports' markers instead would mean taking the
link's words out of order, with a buffer per link for the reports held behind
the clear, and would change the ownership of report halves that the link model
checks.

From the close, the scheduler adds the dispatch waits derived below (Dispatch
waits), and the builder and the streamer add the latencies measured by the
scheduler's full-size bench, which runs 125 µs frames and maps of 512 records
and models every lane at exactly the pass time of this budget. Each measured
figure is the longest seen where nothing else held the map back, over 34 link
staggers, four seeds and r = 0.72 and 0.75. The bench holds every map to its
deadline less the marker path, which it does not model, and it closes windows
by flywheels a guard time after their boundaries.
``make -f tests/unit_rtl/sched/sched.mk sched-deadline`` repeats these runs,
and tools/budget.py fails when a run misses a deadline, exceeds a measured
figure or shows a dispatch wait above its derived bound.

- The map header enters the TX FIFO at most 10 cycles after pass 3 starts.
- The streamer leaves one word slot idle after each header. In a stream of
  maps only the first of these costs link time, because the transmitter fills
  the later ones with words that its status words held back.

The link is slower than the lane, so a map ends one map time after its header,
or after the map before it on the same link ends.

Aligned boundaries
   With all twelve boundaries together, each lane computes three ports in turn.
   The last round holds four ports from three links, so one link has two maps
   left, and their stream starts when pass 3 of the last round starts, at
   3T minus one pass. The markers of a shared boundary arrive a word apart, so
   when flywheels close the windows, the second window of a link closes a word
   after the first, 2.30 µs after the boundary, and one lane of the first
   round starts that much later. That window and the two lane turnovers
   follow other dispatches, so they take the bounds for any window and any
   lane end. The dispatch, two lane turnovers and the map start add
   125 cycles. The condition is

   2.30 µs + (4,096 / r + 384 + 125) / 90 MHz + 34.47 µs ≤ 113.8 µs

   which holds for r ≥ 0.638.

Staggered boundaries
   The four boundaries of link 2 come 0.1 µs before those of links 0 and 1.
   The ports of link 2 then take all four lanes, and the first port of link 0
   starts one T and one lane turnover later. The dispatch key gives the second
   round two ports of each of links 0 and 1, and the four maps of link 0 can
   leave back to back from the start of its first pass 3. The first window of
   link 2 is the first candidate of the frame, and the first lane end finds
   the first port of link 0 settled in the dispatch choice, because the
   windows of links 0 and 1 have waited for a whole computation with no
   dispatch. The dispatch, the turnover and the map start therefore add
   21 + 3 + 10 = 34 cycles. The condition is

   2.26 µs + (2,560 / r + 240 + 34) / 90 MHz + 68.87 µs ≤ 113.8 µs

   which holds for r ≥ 0.718. Times are counted from the link 2 boundary,
   which is pessimistic by the 0.1 µs stagger. A smaller stagger gives the
   same result, and a larger one leaves links 0 and 1 more time. The four
   windows of link 2 can be dispatched together only when their flywheels
   close them, because ingest holds the link after each marker, and the bench
   produces this case by stopping the markers.

.. table:: Deadline budget

   ==========================================================  ======  =====
   Figure                                                      Value   Unit
   ==========================================================  ======  =====
   last word deadline after the boundary                       113.8   µs
   map length                                                  514     words
   marker arrival at the scheduler, first of its link          0.26    µs
   marker arrival at the scheduler, fourth of an aligned link  0.36    µs
   marker taken by ingest, first of its link                   0.27    µs
   marker taken by ingest, fourth of an aligned link           3.14    µs
   first window close of a link after its boundary             2.26    µs
   second window close of an aligned link                      2.30    µs
   one map without status words                                17.13   µs
   two maps in a stream with status words                      34.47   µs
   four maps in a stream with status words                     68.87   µs
   port computation T at r = 1                                 18.67   µs
   port computation T at r = 0.70                              25.98   µs
   aligned, last pass 3 start at r = 0.70                      72.86   µs
   aligned, last word at r = 0.70                              107.43  µs
   aligned, slack at r = 0.70                                  6.37    µs
   aligned, minimum r                                          0.638
   staggered, first pass 3 start of link 0 at r = 0.70         45.83   µs
   staggered, last word at r = 0.70                            114.81  µs
   staggered, slack at r = 0.70                                −1.01   µs
   staggered, slack at the pass mark                           0.12    µs
   staggered, minimum r                                        0.718
   staggered, minimum r without status words                   0.713
   staggered, minimum r without the scheduler's latencies      0.712
   pass mark for the measured issue rate                       0.72
   ==========================================================  ======  =====

The staggered case sets the bar. The issue rate measured in the full-length
runs must reach 0.72, which leaves 0.12 µs of slack in the staggered case,
about ten engine cycles, so eleven more cycles on its path raise the pass
mark to 0.73. With the bench's longest waits of 22 and 11 cycles in place of
the derived 21 and 3, the case kept 0.02 µs. The assumed rate of 0.70 no
longer meets the staggered case, which it misses by 1.01 µs, and it leaves
6.4 µs in the aligned case. Without the dispatch waits and the map start the
staggered case would need 0.712, and without the status words 0.713.

.. table:: Evaluation demand

   ==============================  ======  ==========
   Figure                          Value   Unit
   ==============================  ======  ==========
   evaluations per frame           18,432
   evaluations needed              147.5   M/s
   lane capacity at r = 1          360     M/s
   lane capacity at r = 0.70       252     M/s
   lane capacity at the pass mark  259.2   M/s
   lowest r for throughput alone   0.41
   ==============================  ======  ==========

Three passes over 6,144 contexts in every 125 µs frame need 147.5 million
evaluations per second. Throughput alone would allow r down to 0.41. The
deadline, not the evaluation rate, limits the issue rate.

Pass turnaround
~~~~~~~~~~~~~~~

Outside its three sweeps, a lane spends the cycles below on a computation,
counted from the scheduler's dispatch handshake to the end report without
stalls and with the reciprocal of W formed. A stall in pass 1 or pass 3 adds to
a sweep and is counted in r. The lane bench of the engine testbenches drives
the lane without the dispatch register and measures at most 76 cycles beyond
3n from the cycle after the lane takes its dispatch, which is the derived
figure less the register's cycle and the cycle of the take.

.. table:: Pass turnaround

   ===============================================  =====  =============
   Figure                                           Value  Unit
   ===============================================  =====  =============
   handshake to the lane start, dispatch register   1      engine cycles
   lane start to the first pass 1 grant             2      engine cycles
   pass 1, last grant to its last result            13     engine cycles
   S2, reciprocal of W and its product with S2      42     engine cycles
   pass 2, last scratch read to its last result     7      engine cycles
   pass 3 start to its first grant                  1      engine cycles
   pass 3, last grant to the end report             12     engine cycles
   turnaround per port, derived                     78     engine cycles
   turnaround before pass 3 starts, derived         65     engine cycles
   turnaround per port, allowance                   144    engine cycles
   turnaround before pass 3 starts, allowance       96     engine cycles
   ===============================================  =====  =============

Each lane takes its dispatch from a register of its own one cycle after the
handshake, which the engine pipeline chapter describes. A grant reaches the lane
one cycle after the arbiter's decision and its data five cycles later. Pass 1
then takes seven lane stages to its last result, and pass 3 takes the grant stage, the bucket stage of the latency-bound class, the
write-back queue, the port B grant, the cycle in which the lane sees it and the
release of the place. The budget's 144 cycles leave 66 cycles unused per port,
and the 96 cycles it allows before the pass 3 start of the staggered case leave
31, so one more cycle of turnaround does not move the pass mark. Pass 2 reads
only the scratch RAM at one slot per cycle, and the budget counts it at 512 / r
as well. The bucket stage adds one cycle after the last pass 3 grant and no
bank access. The deadline budget counts the 144-cycle allowance, not the
derived figure, so it and the bank conflict bound below are unchanged.

The full-length runs other than full_worst measure r without host table reads.
A table read takes at most one port A cycle of one bank from the lanes, the
cycle of its grant, also while ingest writes the report row it reads. The bank
conflict bound below counts it.

Dispatch waits
~~~~~~~~~~~~~~

The scheduler visits one port per engine cycle, so every port once in a round
of 12 cycles. A window that its visit makes ready is a dispatch candidate from
the visit's sixth stage on, unless it waits for ingest. A candidate is taken
into the dispatch choice at once by its visit when the choice is empty, and
otherwise by the key comparison of the round (engine chapter, section
Scheduler). The bounds below hold while a lane is free, no candidate is held
back and no window is dropped. A candidate is held back while its port
computes, its half waits for a clear, its posted batch is pending, or it is
dynamic and its link is down. A window is dropped when the next window of its
port closes or a resynchronizing marker arrives.

.. table:: Dispatch waits

   =========================================================  ======  =============
   Step                                                       Value   Unit
   =========================================================  ======  =============
   close at the scheduler's inputs to the visit               12      engine cycles
   visit to the candidate                                     6       engine cycles
   candidate to dispatch, taken at its visit                  3       engine cycles
   candidate to dispatch, taken by a round                    31      engine cycles
   lane end to the lane seen free                             2       engine cycles
   =========================================================  ======  =============

A close reaches the scheduler as an arrival or a taken marker, whose flag is
registered once before the visits read it, or as the time at which a
flywheel is due. The port's next visit comes at most 11 cycles later, so a
close waits up to 12 cycles for its visit. The visit writes the port's state
in its fifth stage, and the window is a candidate in the sixth.

A candidate whose visit finds the choice empty and no round passing its
candidates to the choice enters the choice in the next cycle, the choice
settles for a cycle, and the dispatch leaves in the cycle after that. This is
always so for the first candidate after 24 cycles without one, because the
keys that a round passes on were judged at visits 6 to 17 cycles before the
round ends, and a stale choice is dropped within 4 cycles. The first window
close to dispatch is therefore 12 + 6 + 3 = 21 cycles at most.

Any other candidate can miss the early take. The registered visits of ports 4
and 5 fall into the two cycles in which a round passes its candidates to the
choice, and a visit can find the choice still holding candidates that have
since been dispatched.
The first round whose keys were all judged after the wait began ends at most
17 + 11 cycles after it began. None of those keys can be stale, since nothing
was dispatched or dropped since, so the smallest is a port that can be
dispatched, and it leaves 3 cycles after the round ends. Any window close to
dispatch is therefore 12 + 6 + 31 = 49 cycles at most.

The scheduler sees a lane free two cycles after the lane reports its end.
When candidates have waited 29 cycles with no dispatch and no drop, the choice
holds the smallest key, settled, or takes it from a round in the cycle before
with one cycle to settle, so the lane is given a port at most 3 cycles after
its end. Otherwise the wait for a round applies from the cycle in which the
lane is seen free, 2 + 31 = 33 cycles at most.

Three simulation assertions in the scheduler check these bounds in every
testbench and bench run. The first fails when no dispatch follows within 31
cycles while a lane is free, a candidate waits, none is held back and none is
dropped. The second fails when the first candidate after 24 cycles without
one, with a lane free, is not dispatched 3 cycles after its visit's sixth
stage. The third fails when a lane end after 29 such cycles without a
dispatch is not followed by a dispatch within 3 cycles. Each was seen to
fire in the scheduler's bench (sched-bench) on a copy of the design with a
longer wait: the first choice settling for two cycles, a lane taken only after
three cycles free, and a round's candidates passed on every fourth round with
no early take while the round has a candidate. The
scheduler's full-size bench measured at most 22 cycles from a close at the
inputs of sched_top, one register before the scheduler, and 11 from a lane
end (commit 0035bdc), within the bounds for any window and any lane end, and
tools/budget.py checks its logs against those bounds.

Link occupancy
--------------

.. table:: Link occupancy per frame

   ===============================  ======  =====
   Figure                           Value   Unit
   ===============================  ======  =====
   words per frame, each direction  3,750   words
   status words                     15      words
   inbound reports and markers      2,052   words
   inbound total                    2,067   words
   inbound share                    55.1    %
   outbound maps                    2,056   words
   outbound total                   2,071   words
   outbound share                   55.2    %
   report payload rate              1.05    Gb/s
   raw rate                         2.4     Gb/s
   ===============================  ======  =====

Each direction carries 3,750 words per frame. Inbound, a MAC with 2,048
Alloc-IDs is assumed to send one report per Alloc-ID per window, with one
marker per port. Outbound, the four maps of a link take 2,056 words. Status
words are counted at one per 256 words. Both directions stay below 56%, and the
rest is idle.

FIFO depths
-----------

Receive FIFO
~~~~~~~~~~~~

.. table:: Receive FIFO fill

   ============================================  =====  ==============
   Figure                                        Value  Unit
   ============================================  =====  ==============
   ingest rate, one word per engine cycle        90     M words/s
   clear of one port                             64     engine cycles
   four clears in a row                          2.84   µs
   words arriving during four clears             86     words
   clear of all rows after an engine reset       5.69   µs
   words arriving during that clear              171    words
   synchronizer and pipeline latency (assumed)   8      words
   worst fill in operation                       94     words
   worst fill after an engine reset              179    words
   depth                                         512    words
   further stall absorbed in operation           13.9   µs
   drain time of the worst fill                  2.98   µs
   ============================================  =====  ==============

The RX FIFO is 512 × 72, two EBRs. A link delivers at most 30 million words per
second and ingest takes one word per engine cycle, so the FIFO fills only while
ingest stalls. Ingest stalls during clears of report rows. A clear covers the
64 rows of one port in each report EBR, all banks in parallel, and the four
ports of a link can close their windows together, so the longest stall in
operation is four clears in a row. After an engine reset, ingest clears all 512
rows of its report EBRs before it reads its FIFO, which is the longest stall of
all.

A clear can also wait for the computation that reads its half. The clear at
the close of window K waits for the computation of window K − 1. That window
closed at boundary K, and its last record is written before the last word of
its map leaves, which is by 113.8 µs after boundary K and so 11.2 µs before
window K closes. A clear therefore waits only after a missed deadline, and the
FIFO absorbs 13.9 µs of such a wait at the full link rate. A static computation
reads no report half and does not hold a clear back. A flywheel reloaded by the
first marker after relock therefore does not make a clear wait either.

When the FIFO is full, its write side drops each arriving word and counts it per
link. Ingest sees the count change, sets alarm bit 6 and goes on. A dropped
report is lost for its window only, and a dropped marker is covered by the
flywheel.

Transmit FIFO
~~~~~~~~~~~~~

.. table:: Transmit FIFO

   ========================================  =====  =============
   Figure                                    Value  Unit
   ========================================  =====  =============
   streamer rate, one word per engine cycle  90     M words/s
   transmitter drain                         30     M words/s
   depth                                     512    words
   age of the streamer's status copy         1      engine cycles
   words free when full is announced         1      words
   words the streamer queues, at most        511    words
   time to drain the streamer's words        17.03  µs
   ========================================  =====  =============

The TX FIFO is also 512 × 72 in two EBRs. The streamer writes only while the
FIFO has room and cannot overflow. It acts on a copy of the FIFO's status
that is one engine cycle old and writes at most one word a cycle, so the FIFO
announces full while one word is still free, and the streamer queues at most
511 words. The FIFO fills only while the transmitter takes fewer words than
the streamer paces, because the streamer writes at the link word rate. The
depth adds nothing to the time a map takes, because the link sends without a
gap while the FIFO holds words. A transmitter or engine reset discards at most
the 511 words that the streamer queues, 17.03 µs of link time.

The FIFO and serializer latency of the deadline inputs runs from the engine
cycle in which the streamer writes a word to the end of the word's last bit at
the ODDRX2F, for a word that finds the FIFO empty and waits behind no status
word. Status words are counted apart, in the allowance of the deadline check at
the FIFO write (engine chapter, section Map streaming).

.. table:: Transmit latency

   ==============================================  =====  ===============
   Figure                                          Value  Unit
   ==============================================  =====  ===============
   write to the published write pointer            2      engine cycles
   write pointer synchronizer, at most             3      transmit cycles
   wait for the choice beat, at most               4      transmit cycles
   choice beat to the last beat into the ODDRX2F   11     transmit cycles
   ODDRX2F load and last bit, at most              1.5    transmit cycles
   FIFO write to the end of the last bit           152.2  ns
   left of the FIFO and serializer latency         47.8   ns
   ==============================================  =====  ===============

The write side stores the word in the cycle after the write and publishes its
pointer after the store. The transmitter chooses the next word slot at phase 4,
a beat before the slot starts, and reads the FIFO in that cycle. The block RAM
presents the word at phase 0, a fabric register takes it at the end of that
beat with no logic in between, and the next word is loaded from the register
at phase 1.
The shift register loads the word at phase 4 and sends its five beats in the
slot after, so the last beat enters the ODDRX2F 11 cycles after the choice
beat. The ODDRX2F loads it on the first ECLK rising edge after the SCLK edge,
at most half a transmit cycle later, and sends its four bits in one cycle. The
47.8 ns left cover the output buffers and the clock insertion delays, which
are not derived here. ``make -C tests/unit_rtl/link tx`` measures the latency
to the sample of the last bit, at most 141.0 ns, and fails above 145.6 ns.
That bound leaves out the synchronizer's third cycle, because the simulation
models have no metastability.

QSPI timing
-----------

The QSPI slave samples qspi_sck, qspi_cs_n and qspi_io through two flops each
in the 50 MHz control clock, the first of them the pin's input register in the
I/O logic, and acts on a detected SCK edge in the cycle after
the second flop shows it. An edge is therefore acted on two to three control
cycles after it reaches the first flop. Pad, board and host figures are assumed.

.. table:: QSPI read timing

   ===============================================  =====  ====
   Figure                                           Value  Unit
   ===============================================  =====  ====
   SCK period                                       100    ns
   SCK high or low, least (assumed)                 45     ns
   control clock period                             20     ns
   input path, pin to first flop (assumed)          3      ns
   output path, flop to pin (assumed)               8      ns
   board delay each way (assumed)                   1      ns
   edge detection, earliest                         40     ns
   edge detection, latest                           60     ns
   read data change after the rising edge, latest   71     ns
   read data change, specified limit                75     ns
   host setup                                       27     ns
   host hold                                        40     ns
   ===============================================  =====  ====

Read data changes at most 71 ns after the rising edge at the pin, within the
75 ns the interface specifies. The host samples at the next rising edge and gets
27 ns of setup after both board delays, at least the 25 ns that the
specification leaves at the pins. Read data never changes earlier than 40 ns
after the rising edge, which is the host hold.

.. table:: QSPI write sampling

   ==================================================  =====  ====
   Figure                                              Value  Unit
   ==================================================  =====  ====
   host output delay after the falling edge (assumed)  15     ns
   data valid before the rising edge, least            30     ns
   sample after the rising edge, latest                23     ns
   setup margin                                        27     ns
   hold margin                                         22     ns
   ==================================================  =====  ====

Command, address and write data are taken from the same control clock sample
in which the first flop sees SCK high. That sample lies up to one control
period after the rising edge, plus up to 3 ns of skew between the input paths.
Data is stable from 30 ns before the rising edge to the next falling edge, so
the sample has 27 ns of setup and 22 ns of hold. Each SCK phase lasts at least
two control periods, and no level is missed.

.. table:: Read fetch in the dummy cycles

   ===========================================  =====  ====
   Figure                                       Value  Unit
   ===========================================  =====  ====
   dummy cycles at 10 MHz                       800    ns
   request into the engine domain, latest       33.3   ns
   register or statistics read, latest          200    ns
   acknowledge into the control domain, latest  60     ns
   shift register load                          20     ns
   fetch, latest                                313.3  ns
   margin                                       466.7  ns
   ===========================================  =====  ====

A read fetches its first word during the eight dummy cycles, 800 ns at 10 MHz.
The request crosses into the engine domain, waits at most 16 engine cycles for
the statistics RAM or register port and reads in two more, and the acknowledge
crosses back. The margin allows one control period of uncertainty in edge
detection. Each later word of a burst is fetched while the previous word is
shifted out, which also takes 800 ns.

Block RAM and multipliers
-------------------------

.. table:: Block RAM

   =============================  ====  ==================================================
   Unit                           EBRs  Basis
   =============================  ====  ==================================================
   MAC link receiver              6     RX FIFO 512 × 72, two per link
   MAC link transmitter           6     TX FIFO 512 × 72, two per link
   context and SLA banks          104   per bank: ID 2, SLA 4, context 4, report 3
   engine lanes                   8     scratch 512 × 72, two per lane
   port deadline scheduler        2     estimate
   timeline builder               48    12 ports × 2 map halves × 512 × 64 bits, two each
   host registers and statistics  12    estimate
   total                          186
   device                         208
   spare                          22
   use                            89.4  %
   =============================  ====  ==================================================

An EBR holds 18 kbit as 512 × 36 or 1,024 × 18. A bank holds 768 rows. Its
36-bit ID word takes two EBRs as 1,024 × 18, and its 72-bit SLA and context
words take four each. The report EBRs are 512 × 36, one per link.

.. table:: Logic and multipliers

   ===================================  ======  =====
   Figure                               Value   Unit
   ===================================  ======  =====
   LUT4, plan                           53,100
   LUT4, device                         83,640
   LUT4, use                            63.5    %
   MULT18X18D, plan                     80
   MULT18X18D, device                   156
   MULT18X18D, use                      51.3    %
   MULT18X18D, pass 2 product per lane  5
   ===================================  ======  =====

The pass 2 share S2 · w · R takes one multiplier for the 16 × 8-bit product
S2 · w and four for its 24 × 25-bit product with R, five per lane. The plan
allows 20 per lane, and the rest is held for the reciprocal of W. The
latency-bound class needs no multiplier.

Lane growth of the latency-bound class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class may grow each resource figure of a lane by less than a tenth. The bar
is the out-of-context run of the lane at commit 5c2f086 (Engine lane, out of
context, section Baseline for the latency-bound class), with 1,957
TRELLIS_COMB, 2,194 TRELLIS_FF, 11 TRELLIS_RAMW, 2 DP16KD and 3 MULT18X18D, so
a lane with the class must stay at or below 2,152 TRELLIS_COMB and 2,413
TRELLIS_FF and add no TRELLIS_RAMW, DP16KD or multiplier.

nextpnr reports more TRELLIS_COMB cells than synthesis reports LUT4 cells and
CCU2C halves. In the synthesized and placed netlists of the baseline run, the
packer adds one CCU2C at each end of every carry chain, and each TRELLIS_DPR16X4
of the write-back queue takes six TRELLIS_COMB cells, four for its RAM LUTs and
two for its write port. These counts account for the baseline exactly, as the
table below shows.

.. table:: TRELLIS_COMB of the baseline lane

   =====================================  =====  ====================================
   Part                                   Cells  Basis
   =====================================  =====  ====================================
   LUT4                                   1,049  synthesis
   CCU2C                                  668    334 CCU2C, two cells each
   carry chain ends                       172    43 chains, one CCU2C at each end
   write-back queue RAM                   66     11 TRELLIS_DPR16X4, six cells each
   constant drivers                       2      placed netlist
   total                                  1,957
   =====================================  =====  ====================================

The lane with the class was placed and routed out of context at commit
483fe90 on seeds 1 and 2 (Engine lane, out of context, section Latency-bound
class), with the same figures on both seeds.

.. table:: Lane growth of the latency-bound class

   ===========================================  =====  =====
   Figure                                       Value  Unit
   ===========================================  =====  =====
   TRELLIS_COMB of the baseline lane            1,957
   TRELLIS_FF of the baseline lane              2,194
   TRELLIS_COMB limit                           2,152
   TRELLIS_FF limit                             2,413
   TRELLIS_COMB with the class (measured)       2,134
   TRELLIS_FF with the class (measured)         2,406
   TRELLIS_RAMW with the class (measured)       11
   DP16KD with the class (measured)             2
   MULT18X18D with the class (measured)         3
   TRELLIS_COMB growth                          9.0    %
   TRELLIS_FF growth                            9.7    %
   TRELLIS_RAMW growth                          0      %
   DP16KD growth                                0      %
   MULT18X18D growth                            0      %
   TRELLIS_COMB under the limit                 18
   TRELLIS_FF under the limit                   7
   ===========================================  =====  =====

Every figure grows by less than a tenth. The margins are small, 18 logic cells
and 7 flip-flops, so any later addition to the lane needs another run. The
write-back queue keeps 11 TRELLIS_DPR16X4, because its entry holds 44 data bits
and no slot, in a RAM of 28 bits and one of 16. The class adds no EBR to the
banks either. The context memory stores 52 bits a row, the 44 bits that the
engine can write nonzero and 8 check bits, in three EBRs per bank, one fewer
than the Block RAM table allows, and the synthesized design takes 169 DP16KD,
as release 1.1 did.

Bank conflicts
--------------

The deadline budget takes the issue rate r from the full-length runs, and those
runs measure it on the traffic that they construct. This section bounds r from
below for any traffic, so that a measured figure can be judged against the
worst that a pattern could do.

A lane in a bank sweep (pass 1, pass 3 or the static sweep) presents one bank
per cycle and moves to the next bank in slot order when it is granted. Context
c is in bank c mod 8 and every port's slots begin on bank 0, so every sweep
visits the banks in the order s mod 8. The phase of a sweeping lane is its bank
less the engine cycle number, modulo 8. Two lanes meet on one bank only while
their phases are equal. The lane that loses presents the same bank in the next
cycle, so its phase drops by one, and the winner keeps its phase. Lanes on
different phases therefore never meet again, and every conflict follows a
change of phase that something else caused. Only three things change a phase:
the start of a sweep, a cycle in which a forced host read holds off the lanes
of its bank, and a read that a full write-back queue holds back.

.. table:: Bank traffic against lane reads

   ========================  =====================  =============================================
   Traffic                   Bank port              Lane read cycles it can take
   ========================  =====================  =============================================
   reads of other lanes      A                      one per lost arbitration
   host table reads          A                      only a forced read, in the cycle of its grant
   context write-back        B of the context       none while every computation is dynamic
   host ID and SLA writes    B of the ID and SLA    none
   ECC corrections           B of the ID and SLA    none, since a correction waits for a cycle in
                                                    which port A reads nothing
   ingest writes and clears  B of the report EBRs   none
   ========================  =====================  =============================================

Sweep starts
   A new phase that equals an occupied one moves down by one with every
   conflict and stops at the first free phase. At most three other lanes hold
   phases, so a sweep start costs at most three lost lane cycles. The phases
   that remain do not depend on which lane the arbiter lets through, so no
   arbiter order does worse. A dynamic computation starts two sweeps, pass 1 on
   bank 0 and pass 3 on the bank of its rotating start, and a static one starts
   one. Traffic can choose only when a sweep starts and on which bank, through
   the window closes, the rotating start and whether the lane divides before
   pass 2. It cannot make a lane skip a slot or leave slot order. Every sweep
   also has two cycles in which the lane wants a read and sees no grant,
   because the grant of its first request is registered and its wanting flag
   falls one cycle after its last grant. The issue-rate probes count both.

Host reads
   A host read takes a cycle in which no lane requests its bank at the head of
   its queue or behind it, and then costs the lanes nothing. A sweeping lane
   keeps two adjacent banks requested, so all eight banks are requested at once
   only while four lanes sweep on phases two apart, and only then is a read
   forced. A forced read holds off the lanes of its bank only in the cycle of
   its grant, and a cycle in which a write of its word holds it goes to the
   lanes. The lane held off loses a cycle and drops one phase, which can add
   three conflicts, so a forced read costs at most four lane cycles. That lane
   leaves the phases unevenly spaced, so another read can be forced only after
   another sweep start. The
   host starts a table read with each write of TABLE_CMD, which is a transaction
   of 14 SCK cycles, so at most one read starts every 1.4 µs.

Write-back
   A pass 3 write-back enters its lane's queue a fixed number of cycles after
   its read was granted and reaches port B two cycles later. Port A grants one
   read per bank and cycle, so two lanes in pass 3 never present write-backs for
   one bank in one cycle. No write-back waits and the credits never hold a read
   back. The static sweep writes back four cycles later than pass 3, because its
   rows pass the rate stages first, so a static computation can meet a dynamic
   one at port B. A lane that loses there holds its reads back only once its
   queue holds five entries more than it needs at full rate. The deadline cases
   have every port dynamic.

With n below 512 and not a multiple of eight, pass 3 also changes phase where
it wraps from slot n − 1 to slot 0, which counts as one more sweep start. Such a
port computes fewer slots than the budget assumes.

.. table:: Bank conflict bound

   ======================================================  ======  =============
   Figure                                                  Value   Unit
   ======================================================  ======  =============
   lane reads per frame                                    12,288
   sweeps per frame                                        24
   cycles without a grant at the start and end of a sweep  2       engine cycles
   conflicts after one sweep start, at most                3
   TABLE_CMD write                                         14      SCK cycles
   host table reads per frame, at most                     90
   forced host reads per frame, at most                    25
   lane cycles lost to one forced read, at most            4       engine cycles
   lost lane cycles per frame, at most                     220     engine cycles
   lowest issue rate                                       0.982
   staggered, last word with every lost cycle on its path  105.06  µs
   staggered, slack then                                   8.74    µs
   ======================================================  ======  =============

One forced read is counted for every sweep start and one more for the first
read of the frame. The bound also counts three conflicts after every sweep
start. The two cannot happen together, because a start that lands on three
occupied phases in a row leaves no spacing of two, so no pattern reaches the
bound. The lowest issue rate rounds down. The last two rows put every lane
cycle that a frame can lose on the path of the staggered case, at r = 1
otherwise, and the last word still leaves 8.74 µs before the deadline. Only the
sweeps of one frame can overlap that path, because the maps of the frame before
are complete 11.2 µs before its first boundary.

The testbench run full_worst applies the pattern built to come near this bound,
with host table reads at their QSPI bound. Run on the design whose forced host
reads hold off the lanes only in the cycle of their grant, it measured
r = 0.9955 (1,325 lane cycles lost in 24 frames, 172 of them to other lanes) with
1,935 host reads of context words, one of them forced, which held the lanes of
its bank off for one cycle. Before that change it measured r = 0.9954 (1,363
lost, 211 to other lanes) with no read forced. No run has therefore come near
the forced-read term of the bound, and none holds a read on a report row.

Report row holds
~~~~~~~~~~~~~~~~

A host read of a report row is held in every cycle in which ingest writes that
row, which can be hundreds of cycles in a row while ingest drains a backlog of
one slot's reports (interfaces chapter, Table access and posted writes). The
lanes of its bank keep port A in those cycles, and the read then takes the one
cycle of its grant, as any forced read does. A held read moves no phase, so it
allows no further forced read either. Ingest's writes therefore add nothing to
the bound above, which holds with report rows held: the lowest issue rate of
0.982 stays above the pass mark of 0.72, and the staggered case keeps 8.74 µs
with every lost cycle on its path.

The testbench runs full_stagger_report_hold and full_stagger_2us_report_hold
construct the case at staggers of 0.1 and 2 µs. Every MAC there sends the
report of one slot as each of the 128 words after a marker, so ingest writes
that row in every cycle of its drains, and the host reads the row at the QSPI
bound. Run on commit 2632f5a, whose held read still kept every other cycle of
its bank from the lanes, they forced 34 and 28 host reads in 24 frames, held
the lanes of a bank off in 664 and 599 cycles and lost 79 and 41 lane cycles to
host reads, at r = 0.9954 and 0.9957, with least map slack of 30.98 and
16.48 µs.
