Allocation rules
================

The engine computes one grant map per port per frame. A computation of port p
reads the port's provisioning, the ID, SLA and context words of slots 0 to
n_p − 1 and the demand reported in the port's closed window, and produces grant
records in emission order. The C++ reference model computes the same records
bit-exactly from the same inputs. This chapter is the rule set that both follow.

Units
-----

Every allocation quantity is counted in words of upstream time, where a word is
4 bytes, the allocation unit of the upstream burst map. A port of 9.95 Gb/s
upstream has 38,880 words per 125 µs frame and a port of 2.49 Gb/s has 9,720.
Rates in the SLA word are per-frame word counts in unsigned fixed point with two
fraction bits (quarter words). A quarter word per frame is 0.256 Mb/s.

The host converts a rate to quarter words. It rounds the fixed and assured rates
up and the maximum down, so that a provisioned assured rate is never undershot
and a provisioned maximum is never exceeded over time. For example, a maximum of
1 Mb/s is 3.906 words per frame and is provisioned as 15 quarter words
(0.96 Mb/s).

Table words
-----------

Context c = 512·p + s of port p and slot s lives in bank c mod 8 at row c div 8.
Data bits are listed below. Each word also carries SECDED check bits, which the
host never sees.

.. table:: ID word (29 data bits, 7 check bits, 36 stored)

   ========  =============  =====================================================
   Bits      Field          Meaning
   ========  =============  =====================================================
   13:0      alloc_id       Alloc-ID value sent in the grant record
   23:14     onu_id         ONU identifier, for statistics only
   24        first          slot is the first slot of its ONU
   25        valid          slot is provisioned
   27:26     burst_profile  burst profile index sent in the grant record
   28        reserved       written 0, read back as written
   ========  =============  =====================================================

.. table:: SLA word (64 data bits, 8 check bits)

   ========  ========  ========================================================
   Bits      Field     Meaning
   ========  ========  ========================================================
   17:0      F         fixed rate, quarter words per frame
   35:18     A         assured rate, quarter words per frame
   53:36     M         maximum rate, quarter words per frame
   61:54     w         weight for non-assured surplus, 0 to 255, or with lb = 1
                       the bucket depth in units of 64 words
   62        na        non-assured class, served by weight in pass 2
   63        lb        latency-bound class
   ========  ========  ========================================================

An Alloc-ID that must get no surplus is provisioned with M = F + A. An
Alloc-ID of the latency-bound class (lb = 1) gets no surplus by weight, whatever
its na bit, and its w sets the depth of its bucket.

.. table:: Context word (64 data bits, 8 check bits)

   ========  ==========  ======================================================
   Bits      Field       Meaning
   ========  ==========  ======================================================
   1:0       frac_f      fraction carried for F
   3:2       frac_a      fraction carried for A
   5:4       frac_m      fraction carried for M
   13:6      poll_age    frames since the last nonzero grant, saturating at 255
   15:14     reserved    written 0
   31:16     last_grant  total grant of the last computation, words
   43:32     reserved    written 0
   63:44     bucket      latency-bound bucket b, words
   ========  ==========  ======================================================

.. table:: Report row (29 data bits, 7 check bits, 36 stored)

   ========  ========  ========================================================
   Bits      Field     Meaning
   ========  ========  ========================================================
   23:0      demand    reported queue occupancy d, words
   24        present   a report was accepted in this window
   28:25     reserved  written 0
   ========  ========  ========================================================

The 18-bit rate fields hold up to 65,535.75 words per frame, which covers the
largest capacity with 16 bits to spare for the integer part. The 24-bit demand
matches the buffer occupancy field of the upstream status report. The context
word uses bits 31:0 and 63:44 and keeps bits 43:32 free. The 20-bit bucket is
wider than the deepest bucket of 16,320 words. The engine never writes bits
63:58 of it nonzero, and the banks do not store them, so a read returns them
as 0 except where the SECDED stage corrects one of them, which takes three or
more flipped bits in the stored word.

Per-port provisioning
---------------------

.. table:: Per-port parameters used by a computation

   =============  ======  ========================================================
   Parameter      Width   Meaning
   =============  ======  ========================================================
   n              10      slots in use, 1 to 512
   C              16      capacity, words per frame
   h              8       burst overhead, words charged once per transmitting ONU
   static         1       host-forced static mode
   poll_interval  8       frames without a grant before a polling grant, 0 is off
   poll_words     8       size of a polling grant, words
   =============  ======  ========================================================

The host keeps the slots of one ONU contiguous. An ONU is the run of slots from
a slot with first = 1 up to the slot before the next such slot, or up to slot
n − 1. Slot 0 always begins an ONU, whatever its first bit. An invalid slot
still delimits ONUs by its first bit, but it is never granted. N_SLOTS holds 1
to 512, and a write outside that range sets the nearest limit.

Per-frame rounding
------------------

At each computation, every valid slot turns its three rates into whole words
with the fraction it carries from the last frame:

.. code-block:: text

   F_int = (F + frac_f) >> 2      frac_f' = (F + frac_f) & 3
   A_int = (A + frac_a) >> 2      frac_a' = (A + frac_a) & 3
   M_int = (M + frac_m) >> 2      frac_m' = (M + frac_m) & 3

Over any run of frames the sum of M_int never exceeds the provisioned M by more
than the fraction carried in, and the sum of A_int never falls below it by more
than one word. The fractions advance every frame, whether or not the slot is
granted. Slots n to 511 are not read and their context is not written.

Latency-bound bucket
--------------------

A slot with lb = 1 banks the assured rate that it leaves unused in its bucket,
up to a depth D, so that a burst can be granted in one map. The depth is
D = 64·w words, 0 to 16,320. F, A and M keep their meaning, and A is also the
rate at which the bucket refills. Every read of the bucket is clamped to the
depth before it is used, and the clamp compares the whole field as read:

.. code-block:: text

   D      = 64 · w
   b_eff  = min(b, D)
   credit = A_int + b_eff        lb = 1, dynamic computation
   credit = A_int                lb = 0

A stored value above the depth, such as one left by a host that lowered w, is
therefore taken as D, and so is a field with all its stored bits set (16,383). A slot with
lb = 1 and w = 0 keeps no bucket and has the credit of its assured rate alone.
The credit is at most 65,536 + 16,320 = 81,856 words.

The bucket is written back at the end of each computation. A slot draws on it
only through g1, and only by the part of g1 above the fixed rate:

.. code-block:: text

   a_used = 0                    g1 is a polling grant
   a_used = max(0, g1 − F_int)   otherwise
   b'     = min(b_eff + A_int − a_used, D)

Because g1 ≤ F_int + min(d, credit), a_used never exceeds the credit and b' is
never negative. Unused assured rate thus accumulates up to the depth, and a
burst draws it down. Pass 2 gives the class nothing, and g3 never draws the
bucket. A static computation holds the bucket at b_eff. Every other slot writes
b' = 0: a valid slot with lb = 0 and every invalid slot. A port with no slot in
the class therefore computes every grant and every context word exactly as
without the class. The engine writes only values 0 to 16,320, so bits 63:58 of
a context word that it writes are 0, and they are not stored.

The bucket is written by the write-back of the computation that drew it, not
when the map is delivered. A map that is later dropped, abandoned, discarded by
transmitter training or cut by an engine reset has therefore spent the credit
that it drew, and the burst waits for the bucket to refill.

Dynamic computation
-------------------

The computation keeps one running quantity rem, the capacity not yet given out,
and one flag per ONU, charged, which is set when the ONU receives its first
nonzero grant and the burst overhead h is taken from rem. A grant to an ONU that
is not charged needs rem > h, and then charges it first. Demand d is the demand
field of the slot's report row for the closed window, or 0 when present is 0.

Pass 1, fixed and assured, in slot order 0 to n − 1
   For a valid slot, want = min(F_int + min(d, credit), M_int), where credit
   is A_int outside the latency-bound class. If want is 0,
   poll_interval is not 0 and poll_age ≥ poll_interval, the slot is polled:
   want = poll_words and the record's poll flag is set. A polled slot ignores M.

   If want > 0: when the ONU is charged, g1 = min(want, rem); when it is not and
   rem > h, the ONU is charged, rem −= h and g1 = min(want, rem); otherwise
   g1 = 0. Then rem −= g1.

   The unmet demand is u = max(0, min(d, M_int) − g1). At the end of each ONU, an ONU that is not charged and
   has a slot with u > 0 adds h to the reservation total resv. The weight sum W
   adds w of every slot with na = 1, lb = 0, w > 0 and u > 0.

   After the sweep, S2 = max(0, rem − resv).

Pass 2, non-assured by weight, in slot order 0 to n − 1
   Skipped when W = 0 or S2 = 0. Otherwise R = ⌊2^24 / W⌋, and each slot with
   na = 1, lb = 0, w > 0 and u > 0 gets

   .. code-block:: text

      g2 = min(u, (S2 · w · R) >> 24)

   computed exactly in 49 bits. Every other slot gets g2 = 0. If g2 > 0 and
   the ONU is not charged, it is
   charged and rem −= h, drawing on its reservation. Then rem −= g2 and
   u2 = u − g2.

   Because R ≤ 2^24 / W, the g2 sum never exceeds S2, and the overhead charged
   in pass 2 never exceeds resv. Reservations of ONUs that end pass 2 without a
   grant are never taken from rem, so they are free again for pass 3.

Pass 3, best effort, from the rotating start
   The port's rotating start s0 is the first slot of an ONU. A stored value that
   is not below n, or whose slot does not begin an ONU, is taken as 0. The sweep
   visits slots s0, s0 + 1, up to n − 1, then 0 up to s0 − 1, so every ONU is
   visited as one run. Every valid slot with u2 > 0 is granted like pass 1,
   where u2 = u − g2, or u for a slot that pass 2 did not serve:
   when its ONU is charged, g3 = min(u2, rem); when it is not and rem > h, the
   ONU is charged, rem −= h and g3 = min(u2, rem); otherwise g3 = 0. Then
   rem −= g3.

   Each valid slot with g = g1 + g2 + g3 > 0 emits one grant record, in sweep
   order, and every visited slot has its context written back.

   If some slot received g3 > 0, let L be the last such slot in sweep order.
   The next rotating start is the first slot after L in this sweep that begins
   an ONU. If no such slot follows L, or no slot received g3 > 0, the next
   rotating start is the start this sweep used. It is 0 after an engine reset and after n
   changes.

Surplus is therefore left idle only when no valid slot has demand left unmet
after pass 3 (u2 − g3 = 0), or when rem ≤ h and every ONU with unmet demand is
not yet charged, so that no grant
could carry its own overhead. Pass 3 also takes what the floor of pass 2 leaves,
and it serves slots whose weight share rounds to zero.

Static computation
------------------

A port computes statically when the host sets static or its link is lost or
rejoining. One sweep in slot order 0 to n − 1 gives each valid slot
want = min(F_int + A_int, M_int), charged and clamped exactly as in pass 1,
with no polling. A slot with lb = 1 is given the same want, so its bucket
is not used. Passes 2 and 3 are skipped, reports are not read and the
rotating start is unchanged. Records are emitted in slot order and contexts are
written back.

Context write-back
------------------

Every visited valid slot writes frac_f', frac_a' and frac_m', last_grant = g,
poll_age = 0 if g > 0, else min(poll_age + 1, 255), and the bucket b' of section
Latency-bound bucket. Every visited invalid slot writes the initial context,
with every field 0, so a slot that becomes valid below n starts from it. A slot
whose row is read with an uncorrectable word is written as the engine pipeline
chapter gives under Write-back, with its bucket at 0.

A slot not below n is not visited and keeps its context, its bucket included.
When n is raised, such a slot starts from the context that it kept, which can
hold a bucket of up to D that the Alloc-ID now provisioned there never banked.
The host procedure that avoids this is given in the interfaces chapter, section
Table access and posted writes.

Timeline
--------

The builder keeps a start time t, which is 0 at the beginning of each map. A
record is first of its ONU (first_of_onu) when it is the first record of the
map or its ONU differs from the previous record's ONU. For each record in
emission order, t += h when it is first of its ONU. The record's start
time is t, and then t += g. Because every ONU appears as one run of records and
is charged exactly once, the map ends at the charged total, which is at most C.

Grant flags
-----------

A record of a dynamic computation has report_request = 1, so every grant lets
its Alloc-ID report. A record of a static computation has report_request = 0,
because no report can reach the engine while the link is down. The poll flag is
set only on a record whose g1 is a polling grant, so a polled slot whose g1 is
0 but which gains g2 or g3 carries poll = 0.

Windows and reports
-------------------

The frame marker of port p with frame number N marks the start of frame N at the
MAC. Reports sent after marker N and before marker N + 1 belong to window N and
carry N mod 4. When window N closes, by marker N + 1 or by the flywheel, the
port is ready for the computation of window N, whose map is the map of frame
N + 2 and must reach the MAC before boundary N + 2 by the lead time.

Ingest keeps each port's open window number K. It accepts a report only if its
window field equals K mod 4 and its slot is below n, and writes the demand with
present = 1 into report half K mod 2. A later report for the same slot in the
same window overwrites the earlier one. Rejected reports are counted.

When window K closes, ingest clears the port's rows of half (K + 1) mod 2, which
held window K − 1, once the computation of window K − 1 has ended. From the
close until the clear has run, including its wait for that computation, ingest
takes no word of the link from its receive FIFO. A report is therefore used
by at most one computation, and a silent Alloc-ID never regains an old demand.

Polling
-------

Polling keeps an Alloc-ID reachable. An Alloc-ID sends its status report only
inside its own grant, so one with F = 0 that reports d = 0, or whose only report
was lost, would otherwise never be granted again. With the default
poll_interval of 8 frames and poll_words of 1, such an Alloc-ID is granted one
word with report_request = 1 every ninth frame. The polling grant and its burst
overhead are charged in pass 1, before surplus is formed.

Latency-bound guarantee
-----------------------

The guarantee of the class holds on a port that is provisioned within the rule
below, which is the admission condition of the class. Every slot with lb = 1
must have F ≥ 4 and M ≥ 4, and

.. code-block:: text

   Σ valid slots (⌈F/4⌉ + ⌈A/4⌉) + Σ valid slots with lb = 1 of D
     + poll_words · (valid slots with F < 4 or M < 4, when poll_interval ≠ 0)
     + h · (ONUs with a valid slot)  ≤  C

The host keeps every port within the rule, as it keeps the fixed and assured
rates within C, and the design does not check it. A reprovisioning that is
split over batches must keep the port within the rule after each batch.

A slot's want in pass 1 is at most F_int + A_int + b_eff, which is at most
⌈F/4⌉ + ⌈A/4⌉ + D, or poll_words when it is polled. Only a slot whose F_int or
M_int can be 0 can have a want of 0 and be polled. Each ONU is charged h at most
once. Within the rule pass 1 therefore never runs out of rem, every slot gets
its whole want as g1, and every assured rate holds. Because F ≥ 4 and M ≥ 4,
F_int and M_int are at least 1 in every frame, so an Alloc-ID of the class is
granted, and can report, in every map and is never polled.

Outside the rule pass 1 can run out of rem. It still serves slots in slot
order, so a burst granted from the bucket of one slot can leave a later slot,
of any class, less than its fixed and assured want, and which slot loses
depends only on slot order.

Take an Alloc-ID with lb = 1 on a port within the rule, whose report with
demand d was accepted in window N, where d ≤ credit and F_int + d ≤ M_int in the
computation of window N. Its want is F_int + d and pass 1 grants all of it, so
the map of frame N + 2 holds a record of the Alloc-ID with a grant of at least
F_int + d words. This is the property that is checked at the transmit pins.

The time follows when C is at most the port's words per frame and the map
reaches the MAC by its deadline. The MAC sends the report after marker N, which
it sends at boundary N. The map of frame N + 2 applies from boundary N + 2, and
with C within the frame every grant of it ends inside that frame, so the grant
starts before boundary N + 3 less its own length. The grant therefore starts
less than three nominal frames (375 µs) after the report left the MAC pins.

A computation with d = 0 draws nothing from the bucket, because its g1 is at
most F_int, and A_int ≥ ⌊A/4⌋ in every frame. After k such computations
b_eff ≥ min(k·⌊A/4⌋, D), so a burst of up to A_int + min(k·⌊A/4⌋, D) words
meets the figure. An Alloc-ID with lb = 0 gets at most A_int of its demand in
pass 1 of each map and needs ⌈d / A_int⌉ maps for the same burst unless surplus
serves it.

An Alloc-ID reports the occupancy of its queue, which still holds a burst whose
grant it has not yet used. A burst reported in window N and again in window
N + 1, before the grant of frame N + 2 is used, therefore draws on the bucket a
second time, in the map of frame N + 3. That extra grant is within the slot's
own D, which the rule counts, so no assured rate is cut, and it takes capacity
that would otherwise go to surplus.
