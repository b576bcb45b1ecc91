Clocks and resets
=================

Three PLLs derive the internal clocks from the 25 MHz card reference, and each
MAC link brings its own forwarded receive clock. The fabric runs in seven clock
domains. Every link interface uses X2 gearing, in which a 300 MHz edge clock
drives the DDR registers of the I/O logic and a 150 MHz fabric clock, phase
related to it, moves one 16-bit beat per cycle.

Clock domains
-------------

.. table:: Clock domains

   =============  =========  ====================================================  ============================================
   Domain         Frequency  Source                                                Contents
   =============  =========  ====================================================  ============================================
   ctrl           50 MHz     PLL_UR CLKOS                                          QSPI slave, global registers
   eng            90 MHz     PLL_UR CLKOP                                          ingest, banks, lanes, scheduler, builder,
                                                                                   streamers, engine registers and statistics
   tx_left edge   300 MHz    PLL_UL CLKOP into ECLKSYNCB in banks 7 and 6          ODDRX2F ECLK of links 0 and 1
   tx_left        150 MHz    PLL_UL CLKOS                                          ODDRX2F SCLK and transmitters of links 0
                                                                                   and 1, read side of their TX FIFOs
   tx_right edge  300 MHz    PLL_LR CLKOP into ECLKSYNCB in bank 3                 ODDRX2F ECLK of link 2
   tx_right       150 MHz    CLKDIV_R1 from the bank 3 transmit edge clock         ODDRX2F SCLK and transmitter of link 2,
                                                                                   read side of its TX FIFO
   rx_m edge      300 MHz    forwarded clock on PCLKT7_0, PCLKT6_0 or PCLKT3_0     IDDRX2F ECLK of link m
                             into ECLKSYNCB
   rx_m           150 MHz    CLKDIV_L0, CLKDIV_L1 or CLKDIV_R0 from the rx_m edge  IDDRX2F SCLK and receiver of link m, write
                             clock                                                 side of its RX FIFO
   =============  =========  ====================================================  ============================================

The reference enters on A2, the dedicated input of PLL_UL. PLL_UR and PLL_LR
take it through general routing, and PLL_LL is spare. Jitter added on that route
reaches the link 2 edge clock, but the transmit clock is forwarded with the data,
so the MAC receiver sees it on both.

PLL settings
------------

The settings of PLL_UL and PLL_LR are those printed by ecppll for these command
lines:

.. code-block:: text

   ecppll -n pll_ul --clkin_name clkin -i 25 --clkout0_name clkop -o 300 --clkout1_name clkos --clkout1 150
   ecppll -n pll_lr --clkin_name clkin -i 25 --clkout0_name clkop -o 300

For PLL_UR, ecppll picks the exact CLKOP solution whose VCO is nearest 600 MHz
and divides that VCO for CLKOS. The command line

.. code-block:: text

   ecppll -n pll_ur --clkin_name clkin -i 25 --clkout0_name clkop -o 90 --clkout1_name clkos --clkout1 50

gives a VCO of 630 MHz and a CLKOS of 52.5 MHz. A VCO that divides exactly to
both 90 and 50 MHz must be a multiple of 450 MHz, and 450 MHz is the only one
inside the 400 to 800 MHz range. The PLL_UR settings below are therefore set by
hand, with the same relations ecppll uses (PFD = 25 MHz / CLKI_DIV, VCO = PFD ×
CLKFB_DIV × CLKOP_DIV, output = VCO / output divider) and its phase convention
(CLKOP_CPHASE = ⌊CLKOP_DIV / 2⌋, and an output at 0° relative to CLKOP has the
same CPHASE and FPHASE = 0). All three PLLs feed back from CLKOP, and all
outputs are exact.

.. table:: PLL settings

   ======  =====  ========  =========  =========  ============  =========  ============  ============  =====  =====  =====
   PLL     Input  CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOP_CPHASE  CLKOS_DIV  CLKOS_CPHASE  CLKOS_FPHASE  VCO    CLKOP  CLKOS
   ======  =====  ========  =========  =========  ============  =========  ============  ============  =====  =====  =====
   PLL_UL  25     1         12         2          1             4          1             0             600    300    150
   PLL_UR  25     5         18         5          2             9          2             0             450    90     50
   PLL_LR  25     1         12         2          1             –          –             –             600    300    –
   ======  =====  ========  =========  =========  ============  =========  ============  ============  =====  =====  =====

Frequencies are in MHz. The PFD runs at 25, 5 and 25 MHz. nextpnr derives the
output frequency constraints from these settings and the 25 MHz constraint on
refclk_25. The PLL_UL CLKOS phase in the table is the starting value, which the
next section replaces with the value measured after routing.

Link clocking
-------------

Each receiver takes its forwarded clock from a PCLKT pin of its own bank into an
ECLKSYNCB, and a CLKDIVF of the same side divides it by two for the IDDRX2F SCLK
and the rx_m domain. The right transmitter is built the same way from the
PLL_LR edge clock and CLKDIV_R1.

The left transmitters cannot follow that pattern. The device has two CLKDIVF on
each side, and each divides an edge clock of its own side. The left side carries
three X2 interfaces with unrelated edge clocks (receive 0, receive 1 and the
transmitters of links 0 and 1), one more than it has dividers, and X1 gearing
would need a 300 MHz fabric clock. The left transmit fabric clock is therefore
PLL_UL CLKOS, which comes from the same VCO as the edge clock and keeps a fixed
phase to it after lock.

nextpnr accepts a PLL output as IOLOGIC SCLK, but it does not time the SCLK to
ECLK hand-off inside the ODDRX2F. A wrong phase shows up only as bit errors or a
bit rotation at the MAC, and this hand-off stays on the risk list. The phase is
set from the routed design. The flow reads the arrival of ECLK and SCLK at every
transmit IOLOGIC of links 0 and 1, and at those of link 2, where CLKDIVF sets
the intended relation. CLKOS is then moved (ecppll --phase1, in degrees of
150 MHz) until each left SCLK-minus-ECLK offset lies within ±0.83 ns of the
link 2 offset. The window of a quarter edge-clock period is assumed, because the
internal timing of the gearing is not published. CLKOS moves in steps of one VCO
period (CPHASE, 1.667 ns or 90°) and one eighth of it (FPHASE, 208 ps or
11.25°). Any fixed bit rotation that remains is absorbed by link training at the
MAC.

Resets
------

The rst_n pin and each PLL lock feed a reset synchronizer in every domain they
reach. A synchronizer asserts its reset asynchronously and releases it on the
domain clock after three flops. nextpnr times the release as an ordinary path
into the asynchronous reset inputs. The host resets the engine, each receiver
and each transmitter through CONTROL, and each reset is held while its bit
is 1.

.. table:: Reset sources

   ====================  =======================================================  ============
   Reset                 Asserted by                                              Released on
   ====================  =======================================================  ============
   ctrl                  rst_n, PLL_UR not locked                                 ctrl
   eng                   rst_n, PLL_UR not locked, CONTROL bit 0                  eng
   transmitter M = 0, 1  rst_n, PLL_UL not locked, CONTROL bit 4 + M              tx_left
   transmitter 2         rst_n, PLL_LR not locked, CONTROL bit 6                  tx_right
   receiver m            rst_n, CONTROL bit 1 + m, forwarded clock absent         rx_m
   receiver m word path  receiver m reset, receiver m training                    rx_m
   RX FIFO m             receiver m reset or training, eng reset                  rx_m and eng
   TX FIFO M             transmitter M reset, eng reset                           tx and eng
   ====================  =======================================================  ============

The ctrl domain is reset only by rst_n or by loss of PLL_UR lock, and both also
reset eng. The ctrl domain is therefore never reset alone while eng runs.

A receiver is held in reset while its forwarded clock is absent. The activity
monitor declares the clock absent after 64 engine cycles without a toggle and
present again after toggles for 256 engine cycles without such a gap, and the
release then passes the rx_m synchronizer. While a receiver trains, only its
alignment logic runs, and its word path and both sides of its FIFO stay in reset.

Both sides of a dual-clock FIFO are reset by one decision, which the read side
makes. A reset of either side is passed to the read side as a request, the read
side commands both sides into reset and waits for the write side's
acknowledge, and the read side leaves reset last. For the RX FIFO that is the
engine side and for the TX FIFO the transmitter side. A word offered while a
side is in reset is dropped and not counted. No word written before a reset is
therefore read after it.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - eng
     - ctrl and host
     - Transmitters and MAC
     - Receivers
   * - eng
     - Scheduler, lanes, builder, streamers, posted queue and counters are
       cleared, and per-port registers return to their reset values. Rotating
       starts and SLA generations are 0. The ID, SLA and context contents of the
       EBRs are kept. After release, ingest clears all its report rows before
       reading its FIFO and then drops words until the first frame marker, which
       loads the port flywheel.
     - Table commands complete with error = 1 and busy = 0. Per-port registers
       and LINK_STATUS read as 0, and writes to them are dropped. QSPI
       transactions complete normally.
     - TX FIFOs are held in reset. A map in flight ends without a trailer, the
       MAC drops it and keeps its standing map. Transmitters send idle and
       status words, and training when required. No map is sent until the
       first computation after release.
     - Receivers stay locked. RX FIFO write sides are held in reset and the
       words they receive are dropped without counting.
   * - ctrl (always with eng)
     - As for an eng reset.
     - QSPI transactions in progress are abandoned and qspi_io is not driven, so
       the host reads all-ones from the pull-ups. CONTROL, ALARM and ALARM_MASK
       are 0 and irq_n is high.
     - As for an eng reset.
     - As for an eng reset.
   * - transmitter M
     - The streamer of link M abandons the map in flight, discards the maps
       that come due during the reset and restarts at a map header after
       release. Discarded maps count neither as sent nor as missed. Other links
       and all computations go on.
     - Nothing until the MAC reports loss, which clears the peer locked bit of
       LINK_STATUS.
     - The lanes and forwarded clock of link M stop. The MAC loses lock, drops
       the map in flight and keeps its standing map. After release the
       transmitter sends training until the MAC reports lock.
     - No change.
   * - receiver m
     - Ingest of link m sees an empty FIFO. The four ports go to static mode
       after link loss at their next computation and their flywheels go on.
       After lock, ingest drops words until the first frame marker.
     - Alarm bit m is set and the receiver locked bit of LINK_STATUS clears.
     - Transmitter m reports rx_locked = 0 in its status words and goes on
       sending maps, so static maps reach the MAC. The MAC sends training.
     - The other receivers are unaffected.

Loss of PLL_UL lock resets both left transmitters at once, and loss of PLL_UR
lock acts as a ctrl and eng reset. rst_n resets every domain.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. table:: Ports during reset

   ==================================  ================================================================
   Port                                While the logic behind it is in reset
   ==================================  ================================================================
   RX FIFO read side                   shows empty to ingest
   RX FIFO write side                  drops every word, which is not counted as an overflow
   TX FIFO write side                  shows in reset to the streamer, which discards the map
   TX FIFO read side                   shows empty, and the transmitter sends idle and status
   engine request from ctrl            completes at once with error = 1, read data 0
   QSPI slave                          ignores SCK and CS, and does not drive qspi_io
   ==================================  ================================================================

A table access that meets an eng reset completes with error status and never
hangs the QSPI port. The first access after any reset ends is served normally.

Clock-domain crossings
----------------------

Every RAM has all its ports in one domain except the RX and TX FIFOs, which are
512 × 72 dual-clock EBR pairs with 10-bit Gray pointers. Each synchronizer is two
flops in the destination domain.

.. table:: Clock-domain crossings

   ==========  ==========  ========================================  ================================  =========
   From        To          Signals                                   Method                            Bound
   ==========  ==========  ========================================  ================================  =========
   rx_m        eng         RX FIFO write pointer                     Gray code, two flops              6.67 ns
   eng         rx_m        RX FIFO read pointer                      Gray code, two flops              6.67 ns
   rx_m        eng         RX FIFO dropped-word count                Gray code, two flops              6.67 ns
   rx_m        eng         lock, loss cause, peer locked             level, two flops per bit          6.67 ns
   rx_m clock  eng         activity, a toggle every 8 rx_m cycles    two flops, edge detect            6.67 ns
   eng         tx          TX FIFO write pointer                     Gray code, two flops              6.67 ns
   tx          eng         TX FIFO read pointer                      Gray code, two flops              6.67 ns
   rx_m        tx          status word received from the peer        toggle, two flops                 6.67 ns
   rx_m        tx          own receiver locked, for status words     level, two flops                  6.67 ns
   tx          eng         transmitter training                      level, two flops                  6.67 ns
   read side   write side  FIFO reset request, command, acknowledge  handshake, two flops each way      6.67 ns
   ctrl        eng         request, with command, address and        toggle, two flops, data held      11.1 ns
                           write data
   eng         ctrl        acknowledge, with read data and status    toggle, two flops, data held      11.1 ns
                           snapshot (alarms, LINK_STATUS)
   pins, ctrl  every       rst_n, PLL lock, CONTROL resets           reset synchronizer                timed
   eng         rx_m, tx    FIFO reset from an eng reset              reset synchronizer                timed
   QSPI pins   ctrl        qspi_sck, qspi_cs_n, qspi_io              two flops, oversampled            3 ns
   tx_left     tx_left     ODDRX2F SCLK to ECLK                      same VCO, phase set after         ±0.83 ns
               edge                                                  routing
   ==========  ==========  ========================================  ================================  =========

nextpnr does not constrain paths between clocks, and the bounds are checked in
the routed delays instead. It reports the longest path for each pair of clocks,
and that figure must stay below the bound of each crossing between the pair. The
bound is the shorter of the two clock periods, which keeps the skew between the
bits of a Gray pointer below one period of either side. Handshake data is held
from before the request until the acknowledge returns and needs only the same
bound. Reset releases are timed by nextpnr inside each domain. The QSPI
input bound is the input path assumed in the QSPI budget, and the SCLK to ECLK
offset is checked as given under link clocking.

The activity toggle flop is outside the receiver reset. Otherwise the reset that
a stopped clock asserts would hold the toggle still and the clock would never be
seen again. Its half period of 53.3 ns covers more than two engine periods, so
no toggle is missed. The other toggles change at most once per four
destination cycles, and the request and acknowledge toggles at most once per
round trip.
