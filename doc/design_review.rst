Design review
=============

Every row below is a fault of the architecture shown by a concrete failing
case, with the fix that the specification now carries and the test or run that
covers it. A fault is high when a requirement fails in ordinary
operation or at a stated limit, and medium when it fails in a rarer case or
leaves a result that cannot be checked. Test names are those of the testbench,
the model tests and the full-length runs.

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

Protocol models
---------------

Findings of the link message model and the bank pipeline model are listed here
in the same columns, numbered on from the table above.
