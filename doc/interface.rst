Interfaces
==========

The DBA processor connects to three PON MAC devices through three
source-synchronous LVDS links and to the line-card processor through a QSPI
register port. This chapter specifies what is seen at the pins and in the
registers. The pin assignment is in the pin and bank plan.

Top-level ports
---------------

.. table:: Top-level ports

   ====================  =====  =====  =====  ==========  ======  ==============================
   Port                  Pin    Bank   Pair   Standard    Dir     Function
   ====================  =====  =====  =====  ==========  ======  ==============================
   refclk_25             A2     0             LVCMOS33    in      25 MHz card reference
   rst_n                 B4     0             LVCMOS33    in      board reset, active low
   qspi_sck              D5     0             LVCMOS33    in      QSPI clock, 10 MHz at most
   qspi_cs_n             C5     0             LVCMOS33    in      QSPI chip select, active low
   qspi_io[0]            E6     0             LVCMOS33    inout   QSPI data
   qspi_io[1]            D6     0             LVCMOS33    inout   QSPI data
   qspi_io[2]            C6     0             LVCMOS33    inout   QSPI data
   qspi_io[3]            B6     0             LVCMOS33    inout   QSPI data
   irq_n                 A5     0             LVCMOS33    out     alarm interrupt, active low
   link0_rx_clk          N6     7      CD     LVDS        in      forwarded 300 MHz clock from MAC 0
   link0_tx_clk          J6     7      AB     LVDS        out     forwarded 300 MHz clock to MAC 0
   link0_rx_d[0]         M6     7      CD     LVDS        in      data lane from MAC 0
   link0_tx_d[0]         K4     7      AB     LVDS        out     data lane to MAC 0
   link0_rx_d[1]         H4     7      CD     LVDS        in      data lane from MAC 0
   link0_tx_d[1]         K5     7      AB     LVDS        out     data lane to MAC 0
   link0_rx_d[2]         H5     7      CD     LVDS        in      data lane from MAC 0
   link0_tx_d[2]         F5     7      AB     LVDS        out     data lane to MAC 0
   link0_rx_d[3]         E4     7      CD     LVDS        in      data lane from MAC 0
   link0_tx_d[3]         F2     7      AB     LVDS        out     data lane to MAC 0
   link1_rx_clk          H2     6      CD     LVDS        in      forwarded 300 MHz clock from MAC 1
   link1_tx_clk          L2     6      AB     LVDS        out     forwarded 300 MHz clock to MAC 1
   link1_rx_d[0]         K3     6      CD     LVDS        in      data lane from MAC 1
   link1_tx_d[0]         H3     6      AB     LVDS        out     data lane to MAC 1
   link1_rx_d[1]         K1     6      CD     LVDS        in      data lane from MAC 1
   link1_tx_d[1]         K2     6      AB     LVDS        out     data lane to MAC 1
   link1_rx_d[2]         N3     6      CD     LVDS        in      data lane from MAC 1
   link1_tx_d[2]         N1     6      AB     LVDS        out     data lane to MAC 1
   link1_rx_d[3]         P6     6      CD     LVDS        in      data lane from MAC 1
   link1_tx_d[3]         P4     6      AB     LVDS        out     data lane to MAC 1
   link2_rx_clk          H25    3      CD     LVDS        in      forwarded 300 MHz clock from MAC 2
   link2_tx_clk          L25    3      AB     LVDS        out     forwarded 300 MHz clock to MAC 2
   link2_rx_d[0]         K24    3      CD     LVDS        in      data lane from MAC 2
   link2_tx_d[0]         H24    3      AB     LVDS        out     data lane to MAC 2
   link2_rx_d[1]         K26    3      CD     LVDS        in      data lane from MAC 2
   link2_tx_d[1]         K25    3      AB     LVDS        out     data lane to MAC 2
   link2_rx_d[2]         N24    3      CD     LVDS        in      data lane from MAC 2
   link2_tx_d[2]         N26    3      AB     LVDS        out     data lane to MAC 2
   link2_rx_d[3]         P21    3      CD     LVDS        in      data lane from MAC 2
   link2_tx_d[3]         P23    3      AB     LVDS        out     data lane to MAC 2
   ====================  =====  =====  =====  ==========  ======  ==============================

Every LVDS port is the true pin of its pair, and the complement pin follows
from the pair. The receive pairs are terminated on chip with 100 ohm. The pin
and bank plan gives the complement pins and the bank supplies.

M is 0, 1 or 2. Link M serves ports 4M to 4M + 3. Within a link word a port is
named by its local index 0 to 3.

MAC link
--------

Lanes and bit order
~~~~~~~~~~~~~~~~~~~

Each direction has four data lanes and a forwarded clock, at 600 Mb/s per lane
(300 MHz, both edges). The forwarded clock carries a 1010 pattern edge-aligned
with the data, and the receiver centres its capture point with DELAYF. Data is
moved in 16-bit beats, one per 150 MHz cycle. Lane L carries bits 4L + 3 down to
4L of each beat, most significant bit first in time.

A link word has 80 bits and takes five beats. Beat 0 is bits 79:64, beat 4 is
bits 15:0. Word boundaries are found in training. A link therefore carries
30 million words per second in each direction.

.. table:: Link word

   ======  =======  ===============================================
   Bits    Field    Meaning
   ======  =======  ===============================================
   79:76   type     word type
   75:72   seq      sequence number, +1 modulo 16 on every word sent
   71:8    payload  64 bits, by type
   7:0     crc8     CRC-8 over bits 79:8
   ======  =======  ===============================================

The CRC-8 has polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no
reflection and no final XOR, computed over bits 79 down to 8 in that order. The
check value of the nine bytes 0x31 to 0x39 is 0xF4.

.. table:: Word types

   ======  ================  ======================  =========================
   Type    Name              Direction               Payload
   ======  ================  ======================  =========================
   0x0     idle              both                    all zero
   0x1     training          both                    training pattern
   0x2     status            both                    link status
   0x4     report            MAC to processor        status report
   0x5     marker            MAC to processor        frame marker
   0x8     map header        processor to MAC        map header
   0x9     grant record      processor to MAC        grant record
   0xA     map trailer       processor to MAC        map trailer
   ======  ================  ======================  =========================

A word of any other type, or of a type that belongs to the other direction, is
dropped and counted as a format error. A receiver ignores the payload of idle
words.

Payloads toward the processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Report payload

   ======  ========  ===================================================
   Bits    Field     Meaning
   ======  ========  ===================================================
   63:62   port      local port, 0 to 3
   61:60   window    window number modulo 4
   59:51   slot      slot index, 0 to 511
   50:24   reserved  sent as 0, ignored
   23:0    demand    queue occupancy, words
   ======  ========  ===================================================

.. table:: Frame marker payload

   ======  ========  ===================================================
   Bits    Field     Meaning
   ======  ========  ===================================================
   63:62   port      local port, 0 to 3
   61:32   reserved  sent as 0, ignored
   31:0    frame     frame number N of the boundary
   ======  ========  ===================================================

The MAC sends the marker of port p at the port's frame boundary. It sends a
report in window N only after marker N of that port.

Payloads toward the MAC
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Map header payload

   ======  ==========  ===================================================
   Bits    Field       Meaning
   ======  ==========  ===================================================
   63:62   port        local port, 0 to 3
   61:60   mode        0 dynamic, 1 static by host, 2 static after link loss
   59:44   generation  SLA generation used by the computation
   43:32   reserved    sent as 0
   31:0    frame       frame number the map applies to
   ======  ==========  ===================================================

.. table:: Grant record payload

   ======  ==============  ================================================
   Bits    Field           Meaning
   ======  ==============  ================================================
   63:50   alloc_id        Alloc-ID
   49:48   burst_profile   burst profile index
   47      report_request  the Alloc-ID may send a status report
   46      poll            polling grant
   45:37   slot            slot index
   36:32   reserved        sent as 0
   31:16   start           start time, words from the frame start
   15:0    size            grant size, words
   ======  ==============  ================================================

.. table:: Map trailer payload

   ======  ========  ===================================================
   Bits    Field     Meaning
   ======  ========  ===================================================
   63:62   port      local port, 0 to 3
   61:42   reserved  sent as 0
   41:32   count     number of grant records, 0 to 512
   31:0    crc32     CRC-32 over the header and record payloads
   ======  ========  ===================================================

The map CRC-32 has polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final XOR (CRC-32/MPEG-2). It runs over the 64-bit payloads of
the header and of every record in the order sent, each most significant bit
first. The check value of the nine bytes 0x31 to 0x39 is 0x0376E6E7.

A map is the header, its records in emission order and the trailer, with only
idle and status words between them. The maps of one link leave one at a time. A
MAC uses a map only if its trailer count and CRC match. When a map fails its
check, the MAC keeps using the last map of the port if that map is static and
grants nothing in that frame otherwise. A static map stands: the MAC applies the
last complete static map of a port in every frame, whatever its frame number or
arrival time, until a dynamic map of that port arrives.

Status, idle and training
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Status payload

   ======  =========  =================================================
   Bits    Field      Meaning
   ======  =========  =================================================
   0       rx_locked  the sender's receiver is locked
   63:1    reserved   sent as 0
   ======  =========  =================================================

.. table:: Training payload of a word with sequence number seq

   ======  ===========================================================
   Bits    Value
   ======  ===========================================================
   63:56   0xB4
   55:52   0xD XOR seq
   51:48   0x2
   47:44   0xE XOR seq
   43:40   0x1 XOR seq
   39:0    0xC3_A596_0F78
   ======  ===========================================================

The payload is 0xB4D2_E1C3_A596_0F78 for seq = 0. Each lane therefore carries
its word's seq once in every training word: lane 2 in beat 0 (the seq field)
and lanes 3, 1 and 0 in beat 1 (payload bits 55:52, 47:44 and 43:40). A lane
that arrives a whole number of words early or late against the others brings
another word's seq in its nibble, so every training word of that alignment
fails the training check below. Displacements that are a multiple of 16 words
(320 bit times) are not told apart.

Each transmitter sends a status word at least once every 256 words in every
state, among training words too. It sends training words instead of all traffic
other than status words while the last status word received says that the peer's
receiver is not locked. The peer counts as not locked after a reset of the
transmitter, and the last state received is kept while the own receiver is out
of lock. While its own receiver is not locked, a transmitter goes on sending
other traffic with rx_locked = 0 in its status words, so the static maps of a
port whose inbound direction has failed still reach the MAC. While a transmitter
sends training words, its streamer discards each map whole, counting it neither
as sent nor as missed, and the transmitter drops the words already queued in its
FIFO, so no part of a map queued before training is sent after it. A map whose
trailer is among the dropped words counts in DEADLINE_MISSES. Training words also
carry seq and crc8, so a receiver aligns on them with the same check as on any
other word.

Lock and loss
~~~~~~~~~~~~~

A receiver out of lock slips each lane's bits and beats, lines up the lanes and
then checks the words that arrive. A word passes the training check when its
CRC-8 is good, its type is training, its payload is the training payload of its
own seq, and its seq is the previous word's plus one (any seq for the first
word of a run). The receiver declares lock when 32 training words in a row
pass. A status word whose CRC-8 is good and whose seq is the previous word's
plus one (any seq at the start of a run) neither passes nor breaks the run, and
the next training word is checked against its seq. Any other word starts the
run again. Every word counts toward the attempt, status words included. An
attempt is given up at the first word after 15 words with a bad CRC-8, and at
its 1,024th word at the latest, and the receiver then starts a new sweep. It
declares loss when 8 words within any 256 fail the CRC-8 check, when a word
that passes the check has a seq other than the last good word's seq plus the
number of words received since, or when the forwarded clock stops. The clock is
taken as stopped when the activity monitor sees no toggle in 64 engine cycles
(0.71 µs). Words from a receiver out of lock are never passed on. Ingest drops
all words after a lock until the first frame marker of the link. The same holds
after an engine reset, and the dropped words count in no counter.

Loss of link M puts ports 4M to 4M + 3 into static mode after link loss at their
next computation. Their flywheels go on closing windows at the last measured
period, so a static map follows every boundary.

A receiver locks in a fixed sequence of receive cycles, shown below for a
sweep that sees training words throughout. It sweeps every lane's DELAYF
through its 128 taps, measuring each tap for 64 beats after 16 beats of
settling, then moves each lane to the centre of its longest run of good taps,
measures there once more, deskews the lanes and waits for 32 training words in
a row. The figures allow for a first word that fails because it was assembled
across the deskew, and for 5 status words before the 32nd training word of the
run: 4 from a peer that sends at least 8 training words between two status
words, and one that the peer sends when its own receiver locks. Each further
status word adds 5 receive cycles.

.. table:: Receiver lock sequence

   ========================================================  ==============  ========
   Step                                                      Receive cycles  µs
   ========================================================  ==============  ========
   sweep of 128 taps, 84 cycles each, 4 per move and load    11,264          75.09
   load and move to the eye centre, at most 128 steps of 4   516             3.44
   check at the centre, deskew                               88              0.59
   one bad word, 32 training and 5 status words, at most     194             1.29
   lock after the start of a sweep                           12,062          80.41
   ========================================================  ==============  ========

A sweep starts when the receiver leaves reset, about 3.0 µs after a stopped
forwarded clock returns (256 engine cycles of the activity monitor and the
reset synchronizer), or at once after a loss on errors. A receiver that lost
lock on errors may sweep while the MAC still sends other words, until a status
word tells the MAC of the loss. Training that resumes during a sweep can cost
the rest of that sweep and the check that follows it, at most 11,868 cycles,
so on a link without bit errors a receiver locks within 23,930 receive cycles
(159.5 µs) after training resumes, and within 80.4 µs after the start of a
sweep that sees training throughout.

After relock, each port stays static after link loss until its own first marker.
That marker loads its flywheel directly and opens, or confirms when the flywheel
has already opened it, a window whose half has been cleared, whatever its frame
number. That window's computation is the port's first dynamic computation, and
a window opened while ingest dropped words is computed statically. The MAC
receives the first dynamic map before its third boundary after relock, or its
fourth if that first marker is lost, well within the ten frames allowed. A
flywheel that leads the MAC by more than a frame at the relock has already sent
a static map of the frame two after that marker, so the MAC receives two maps
of that frame, the static map first.

Lane skew
~~~~~~~~~

After its DELAYF and bit slip, each lane is delayed by zero to two beats so
that it lines up with the latest lane of its link. The receiver therefore
accepts any skew of up to 8 bit times (13.3 ns at 600 Mb/s) between the bits
that the lanes of one link capture. The DELAYF settings of two lanes differ by
at most 127 taps (3.2 ns with the assumed step of the clocking chapter), so
lanes that reach the pins within 6 bit times (10.0 ns) of each other are always
accepted, whatever the skew of the forwarded clock against them.

A larger skew is outside this specification. Lanes 9 to 11 bit times apart
after capture are lined up only at some positions of the beat boundary. At the
others, and for any larger skew, the deskew finds either no fit, and the
receiver starts a new sweep at once, or a fit in which some lanes are a whole
number of words out of place. The training payload gives every lane its own
copy of seq, so such a fit fails the training check in every word, the attempt
is given up, and the receiver sweeps again. A link whose lanes are
out of place by whole words, or skewed beyond the bound in any other way,
therefore never locks and passes no word on. Only a displacement by a multiple
of 16 words (533 ns) would pass.

A receiver that cannot lock reports it as follows:

- its bit of LINK_STATUS (receiver locked) stays 0,
- no ALARM bit is set, because no lock is lost,
- its status words carry rx_locked = 0, so the MAC goes on sending training,
- the link's ports are computed in static mode after link loss, as while the
  link is down.

The host tells such a link from a slow one by the lock time, since a receiver
without bit errors locks within 159.5 µs after training resumes.

QSPI host port
--------------

Signalling
~~~~~~~~~~

The port is a QSPI slave in SPI mode 0. Command, address and data all use the
four data lines, four bits per SCK cycle, most significant nibble first, with
qspi_io[3] as the most significant bit of each nibble. The host drives command,
address and write data after the falling edge of SCK and the slave takes them at
the rising edge. The slave changes read data within 75 ns after each rising edge
of SCK, and the host samples it at the next rising edge. SCK is at most 10 MHz,
because the slave oversamples SCK, CS and the data lines with the 50 MHz control
clock.

.. table:: QSPI transactions

   =======  ======================================================================
   Command  Sequence after CS falls
   =======  ======================================================================
   0x38     command (2 cycles), word address (4), data words (8 each)
   0xEB     command (2 cycles), word address (4), dummy (8), data words (8 each)
   =======  ======================================================================

Registers are 32 bits wide and word addressed. The address advances by one after
each data word and wraps from 0xFFFF to 0x0000. A write takes effect only when
its 32nd bit has been received. Any other command is ignored until CS rises, and
a transaction cut short by CS rising leaves its last partial word unwritten.
During the dummy cycles of a read, the slave fetches the first data word. A
register read never takes longer than the dummy cycles allow, because table
contents are not read through register reads but through the table access
registers below.

Register map
~~~~~~~~~~~~

.. table:: Global registers

   =======  ==============  ====  ================================================
   Address  Name            Type  Contents
   =======  ==============  ====  ================================================
   0x0000   ID              RO    0x42524F52
   0x0001   VERSION         RO    design version
   0x0002   CONTROL         RW    bit 0 engine reset, bits 3:1 receiver reset per
                                  link, bits 6:4 transmitter reset per link; each
                                  is held while the bit is 1
   0x0003   ALARM           W1C   alarm flags, set by the design
   0x0004   ALARM_MASK      RW    irq_n is low while ALARM and ALARM_MASK share a 1
   0x0005   LINK_STATUS     RO    bits 2:0 receiver locked, bits 6:4 peer locked
   0x0006   TABLE_ADDR      RW    bits 12:0 context c, bit 13 window half of a
                                  report read, bits 17:16 table (0 ID, 1 SLA,
                                  2 context, 3 report)
   0x0007   TABLE_DATA_LO   RW    data bits 31:0
   0x0008   TABLE_DATA_HI   RW    data bits 63:32
   0x0009   TABLE_CMD       WO    1 read, 2 post write, 3 commit port in bits 7:4
   0x000A   TABLE_STATUS    RO    bit 0 busy, bit 1 error, bits 15:8 posted entries
   0x000B   RX_DROPPED_0    RO    words dropped by the receive FIFO of link 0
   0x000C   RX_DROPPED_1    RO    words dropped by the receive FIFO of link 1
   0x000D   RX_DROPPED_2    RO    words dropped by the receive FIFO of link 2
   0x000E   FORMAT_ERROR_0  RO    words of link 0 dropped by type or format
   0x000F   FORMAT_ERROR_1  RO    the same for link 1
   0x0010   FORMAT_ERROR_2  RO    the same for link 2
   0x0011   ECC_CORRECTED   RO    corrected ECC errors in the banks
   0x0012   ECC_UNCORRECT   RO    uncorrectable ECC errors in the banks
   =======  ==============  ====  ================================================

Bits outside a register's fields read 0 and ignore writes. The registers that
hold a single number (N_SLOTS, CAPACITY, BURST_OVERHEAD and LEAD_TIME) take all
32 bits of a write as that number, and a number above the field's range sets
the field's largest value (65,535 for LEAD_TIME). An ID word and a report row
have 29 data bits, which are bits 28:0 of TABLE_DATA_LO. A post write of an ID
word drops the TABLE_DATA bits above them, and a table read of either word
returns those bits as 0.

.. table:: Alarm flags

   ====  ============================================================
   Bit   Condition
   ====  ============================================================
   2:0   link M lost lock
   3     corrected ECC error in a bank
   4     uncorrectable ECC error in a bank
   5     a miss counted in DEADLINE_MISSES of any port
   6     a receive FIFO overflowed and words were dropped
   7     the posted write queue was full and a write was dropped
   8     a batch held an entry for another port and was rejected
   ====  ============================================================

.. table:: Per-port registers, port p at 0x0100 + 16·p

   ======  =================  ====  ===============================================
   Offset  Name               Type  Contents
   ======  =================  ====  ===============================================
   0x0     N_SLOTS            PW    slots in use n, 1 to 512, reset 512
   0x1     CAPACITY           PW    C, words per frame, reset 38,880
   0x2     BURST_OVERHEAD     PW    h, words, reset 0
   0x3     LEAD_TIME          RW    map lead before the boundary, engine cycles,
                                    reset 990 (the 10 µs lead and the MAC
                                    receive allowance of 1.0 µs)
   0x4     MODE_CONTROL       PW    bit 0 static, bits 15:8 poll_interval (reset 8),
                                    bits 23:16 poll_words (reset 1)
   0x5     STATUS             RO    bits 1:0 mode of the port's last dispatch,
                                    bits 31:16 SLA generation in effect, which
                                    is that dispatch's generation advanced by
                                    one for each batch applied since
   0x6     FRAME              RO    frame number of the port's last map header
                                    written into the TX FIFO
   0x7     GRANTED_WORDS      RO    words granted, counter
   0x8     REPORTS_ACCEPTED   RO    reports accepted, counter
   0x9     REPORTS_REJECTED   RO    reports rejected by window or slot, counter
   0xA     MAPS_SENT          RO    maps whose trailer the transmitter sent,
                                    counter
   0xB     DEADLINE_MISSES    RO    maps late, dropped, abandoned or lost in the
                                    transmitter, and windows dropped without a
                                    computation, counter
   0xC     IDLE_WORDS         RO    words left idle (C minus map end), counter
   0xD     LB_CREDIT_WORDS    RO    words granted from credit to slots with
                                    lb = 1, the sum of a_used, counter
   0xE     LB_SHORTFALLS      RO    slots with lb = 1 in dynamic computations
                                    left with unmet demand after pass 1,
                                    counter
   ======  =================  ====  ===============================================

GRANTED_WORDS adds the sum of the grant sizes g of each map, without burst
overhead. GRANTED_WORDS and IDLE_WORDS add at the end of every computation,
static ones too. Both counters of the class add at the end of each dynamic
computation. LB_CREDIT_WORDS adds the sum of a_used over the computation's slots
with lb = 1. LB_SHORTFALLS adds the number of valid slots with lb = 1 whose
unmet demand u after pass 1 is not 0, so that g1 did not cover the burst in
full, whether the credit or the capacity fell short. On a port within the
provisioning rule of the allocation rules this is exactly the slots with
min(d, M_int) > F_int + credit, and a slot read without an uncorrectable word
that it does not count is granted all of min(d, M_int) in g1. A slot that pass 1
took as invalid, or whose row pass 3 read with an uncorrectable word, adds to
neither counter. Neither counter counts in a static computation.

MAPS_SENT counts a map when the last beat of its trailer enters the output
serializer of the link's transmitter. A map that training or a transmitter
reset stops before that beat is not counted, also when its trailer is already
in the TX FIFO, because the transmitter drops the words of its FIFO. On a link
without bit errors whose MAC receiver stays locked, MAPS_SENT of a port
therefore equals the number of the port's maps that the MAC has received whole
since the last engine reset, apart from trailers still on their way to the MAC
or to the statistics. The transmitter flips a toggle of the port at that beat,
and the toggle reaches the statistics through two synchronizer flops and an
edge detect, at most four engine cycles after the beat. A map whose toggle
reaches the statistics during an engine reset is not counted. A late map whose
trailer is sent counts in MAPS_SENT and in DEADLINE_MISSES.

DEADLINE_MISSES counts once every map that its MAC does not receive complete
before its deadline. The engine chapter, section Map streaming, defines that
deadline, lists the events that count and gives the span around the deadline
within which a map can count either way. A map whose trailer entered the TX FIFO
and which training or a transmitter reset then stops before the trailer's last
beat counts in DEADLINE_MISSES and not in MAPS_SENT. The transmitter flips a
second toggle of the port for each such trailer that training drops, and the
miss reaches the statistics at most eight engine cycles after the transmitter
reads the trailer from the FIFO. A transmitter reset empties the FIFO without
reading it, so the engine keeps a count per port of trailers written and neither
sent nor dropped, and counts them as misses, one per engine cycle, from the
fourth engine cycle after the FIFO's write side leaves the reset. A map that was
already counted late when its trailer entered the FIFO is not counted again when
it is dropped or lost.

Counters are 32 bits, wrap, and clear on an engine reset. The statistics visit
one counter per engine cycle and add what has changed since the last visit.
Eight counters per port and eight others make 104, and each host counter read
takes one cycle of the sweep. A host read comes at most once in seven cycles,
so a sweep takes at most 104 + ⌈122 / 7⌉ = 122 cycles (1.36 µs). A count reaches
the counter memory four cycles after its visit, so a counter read may lag its
events by up to 122 + 4 = 126 engine cycles (1.40 µs), and a read of MAPS_SENT
may lag the last beats of its trailers by up to 130 engine cycles (1.44 µs).
The engine takes a read after the SCK edge that samples its last address
nibble. A read therefore shows every event that reached the statistics at least
1.40 µs before that edge, and every map whose trailer's last beat left the
transmitter at least 1.44 µs before it.

PW registers are posted writes: the write enters the posted queue like a table
write and takes effect with the next commit of that port. Reads return the
value in effect. An N_SLOTS value of 0 sets 1.

Every register except CONTROL is in the engine domain. While the engine is in
reset, a read returns 0 (TABLE_STATUS returns error = 1) and a write is dropped,
and the transaction still completes within one handshake. An engine reset
clears ALARM and ALARM_MASK. Unmapped addresses read 0 and ignore writes. No
register has a read side effect, so the read prefetch of the next word is
harmless.

Table access and posted writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads go through the engine. The host writes TABLE_ADDR, then TABLE_CMD = 1,
polls TABLE_STATUS until busy is 0, and reads TABLE_DATA. A read uses the
TABLE_ADDR of its command, so TABLE_ADDR can be written while the read is busy.
A read of an ID, SLA or context word is granted at its bank, at the lowest
arbiter priority, within 16 engine cycles of its arrival there. A read of a
report row also waits in every cycle in which ingest writes that row, because
the design never uses data that a block RAM returns for an address written in
the same cycle. The lanes keep the bank while it waits, and from its 15th cycle
at the bank the read is granted in the first cycle in which ingest does not
write its row. A read checks, corrects and counts in ECC_CORRECTED and
ECC_UNCORRECT only the word it returns. A read that meets an engine reset
completes with error = 1 and busy = 0. Each table command sets error from its
own outcome: error = 1 for c ≥ 6,144, a commit naming a port above 11, a write
to the context or report table, or an uncorrectable read. An uncorrectable read
returns the data bits of the word as stored, with no bit changed by the check.
TABLE_CMD = 1 while busy is ignored, and so are command values other than
1 to 3. After an engine reset TABLE_STATUS reads busy = 0, error = 1 and no
posted entries, and error stays 1 until the first table command completes.

Ingest writes one row in consecutive cycles only while it drains a backlog of
its receive FIFO that holds reports of one slot, one word per cycle. It judges a
report against the open window and N_SLOTS when it takes the report from its
queue, and writes the row one cycle later. At the start of such a run at most
516 words wait, in the FIFO, the ingest queue and the judged report. During the
run, words reach the read side of the FIFO one link word apart, give or take the
spread of the pointer synchronizer, so at most ⌈(n + 2) / 3⌉ of them arrive in
n engine cycles. A run of n cycles therefore needs n ≤ 516 + ⌈(n + 2) / 3⌉,
which gives the bound below.

.. table:: Report row read wait

   ==============================================  =====  =============
   Figure                                          Value  Unit
   ==============================================  =====  =============
   receive FIFO                                    512    words
   ingest queue                                    3      words
   judged report                                   1      words
   words waiting at the start of a run, at most    516    words
   link word at the FIFO read side                 3      engine cycles
   spread of the pointer synchronizer              2      engine cycles
   run of ingest writes of one row, at most        776    engine cycles
   first cycle of a forced read at the bank        15
   grant after the arrival at the bank, latest     791    engine cycles
   grant after the arrival at the bank, in time    8.79   µs
   ==============================================  =====  =============

ID and SLA writes are posted. The host writes TABLE_ADDR and TABLE_DATA and then
TABLE_CMD = 2, which copies the entry into a posted queue of 64 entries. Writes
to PW registers enter the same queue. Nothing takes effect until TABLE_CMD = 3
names the port. A batch is the run of entries up to and including its commit,
and every entry of a batch must belong to the committed port, or the whole batch
is rejected and alarm bit 8 is set. A write dropped because the queue is full
sets alarm bit 7 and breaks its batch, which its commit then discards whole
without alarm bit 8. A commit that finds 64 committed batches still waiting
discards its batch too and sets alarm bit 7. The commit of a rejected or
discarded batch completes with error = 0, so the host finds the loss in ALARM
and in the generation. An engine reset empties the posted
queue, and a batch that the reset cuts short may be partly written, so the host
repeats every batch it committed after its last check of TABLE_STATUS.

Batches are applied one at a time in the order committed. The engine applies the
batch at the head of the queue only between two computations of its port. From
the time the batch reaches the head it holds the port's next dispatch until it
is written, and the engine then advances the port's SLA generation by one. A
batch of the same port that waits right behind it takes over the hold as it is
written, so batches of one port committed one after another are all applied
before the port's next computation. A commit that reaches the engine within two
engine cycles of the batch ahead being written can find the hold already
released, and its port may then be computed once before it, as when the queue
was empty. A batch waiting behind a batch of another port holds nothing, so its
own port is dispatched as usual with the entries in effect, and the batch then
waits for that computation to end. The next map header of the port names the
first computation that used the batch.

Only an applied batch advances the generation. A rejected or discarded batch
writes nothing and leaves the generation unchanged. An empty commit is applied
as a batch without entries, so it holds the port's dispatch in the same way
and advances the generation by one. Every change of mode advances the
generation too, whether link loss, rejoin or the host's static mode setting
caused it. After an engine reset the previous mode counts as dynamic, so a
first dispatch in a static mode advances the generation.

The engine applies an ID or SLA entry every six engine cycles and a PW register
entry every three, so a batch of 64 table entries holds its port's dispatch for
up to 4.4 µs. Batches of one port that follow each other hold it as one, each
batch adding four engine cycles, so 64 table entries committed as 64 batches
hold the port for up to 7.2 µs, and longer by whatever the host commits to that
port before they have all been applied. A batch committed as the port's window
closes delays that port's computation by as much, which can make its map miss
the deadline when the maps of its link are already close to theirs. The host
should therefore commit a port's batches away from the port's frame boundary.

ID, SLA and context words survive an engine reset. Contexts of a port whose
computation the reset cuts are left as the engine pipeline chapter states in
its Engine reset section.

Context and report rows are read only. A write to them is rejected with
error = 1.

The latency-bound class is provisioned through the SLA word like the other
classes. The host sets lb in TABLE_DATA_HI bit 31 and the depth w in bits
29:22, and the batch takes effect at the port's next computation. A read of the
context word returns the bucket as stored in TABLE_DATA_HI bits 31:12, before
the clamp, so it can exceed the depth after the host has lowered w. A slot that
leaves the class has its bucket written 0 by its next write-back. A slot that
joins the class starts from its stored bucket, which is 0 when its last
write-back was outside the class, and then its first credit is its assured
rate. Slots n to 511 are not written back, so a slot that is not below n
keeps its context, its bucket included, until n is raised above it. A host
that raises n to reuse such a slot for another Alloc-ID provisions the slot
with lb = 0, or valid = 0, in the batch that raises n, leaves it so for one
computation of the port, which writes its bucket 0, and only then sets lb.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Outcome where requests meet

   ===========================================  ================================================
   Requests                                     Outcome
   ===========================================  ================================================
   two lanes on one bank port in one cycle      round-robin between lanes, loser retries next
                                                cycle
   lane against host on a bank port             lane first, host served within 16 cycles, or
                                                as given above for a report row
   ingest write against lane read of the        no conflict: ingest writes port B of the report
   report EBR                                   EBR, lanes read port A, and a lane reads only the
                                                closed window's half
   ingest clear against arriving reports        from the close until the clear has run,
                                                including its wait, ingest takes no word
                                                of the link from its receive FIFO
   clear against the computation of the half    the clear waits until that computation ends;
                                                a static computation reads no report half
                                                and does not delay a clear
   posted batch against a computation           the batch waits for the computation to end, and
                                                the next dispatch of the port waits for the batch
   two batches of different ports               applied in the order committed; the later
                                                batch holds its port's dispatch only from
                                                the time it reaches the head of the queue
   two batches of one port                      applied in the order committed, with no
                                                dispatch of the port between them unless the
                                                later commit reaches the engine within two
                                                cycles of the earlier batch being written
   builder writing one map half against the     the streamer sends a record only after the
   streamer reading it                          builder has written it, and waits otherwise
   builder against the standing half            the builder never writes the half being sent
   alarm event in the cycle of its W1C clear    the flag stays set
   table read response against a host write of  the read response overwrites TABLE_DATA
   TABLE_DATA
   host table read against a write-back of the  order is free, the read returns either the old
   same context                                 or the new word, both with good ECC
   host table read of an ID or SLA word         the read returns the word in the table, which is
   against a committed batch that writes it     the old word until the batch is applied after the
                                                computation of its port; TABLE_STATUS shows the
                                                entries still posted
   host table read of a report row against an   order is free, the read is held while ingest writes
   ingest write of that row                     the row and returns the row before or after each
                                                write, with good ECC
   host table read against a write of another   no conflict: the read checks and counts only its
   word of the same row                         own word
   host write against a bank correction of the  the host's word stays: a correction still in the
   same word                                    bank is cancelled when the host write reaches the
                                                EBR, and one written earlier is overwritten
   ===========================================  ================================================
