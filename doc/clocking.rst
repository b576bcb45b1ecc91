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

   ecppll -n pll_ul --clkin_name clkin -i 25 --clkout0_name clkop -o 300 --clkout1_name clkos --clkout1 150 --phase1 157.5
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
   PLL_UL  25     1         12         2          1             4          2             6             600    300    150
   PLL_UR  25     5         18         5          2             9          2             0             450    90     50
   PLL_LR  25     1         12         2          1             –          –             –             600    300    –
   ======  =====  ========  =========  =========  ============  =========  ============  ============  =====  =====  =====

Frequencies are in MHz. The PFD runs at 25, 5 and 25 MHz. nextpnr derives the
output frequency constraints from these settings and the 25 MHz constraint on
refclk_25. PLL_UL CLKOS runs 157.5° of 150 MHz (2.917 ns) after CLKOP, the
setting that the SCLK hand-off budget below derives. tools/budget.py checks that
the table, that budget and the parameters TX_LEFT_CPHASE and TX_LEFT_FPHASE of
rtl/top/dba_clocks.sv agree.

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
ECLK hand-off inside the ODDRX2F, and it takes every dedicated clock route as
zero delay. A wrong phase shows up only as bit errors or a bit rotation at the
MAC, and this hand-off stays on the risk list. The phase of CLKOS is therefore
derived from a budget of assumed figures.

Left transmit SCLK hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ODDRX2F registers its four bits on the SCLK rising edge and loads them into
its edge clock shift register on the next ECLK rising edge. The Trellis timing
database for speed grade 8 gives 0 ns of setup and 0 ns of hold for CLK against
ECLK in this mode, so the only rule it states is that the SCLK edge must not
meet an ECLK rising edge. The real load needs some setup and hold, which are
not published and are assumed here. The budget therefore puts the SCLK edge
midway between two ECLK rising edges at the left ODDRX2F, which leaves the
largest margin on both sides.

Both clocks leave the same VCO. CLKOP reaches the IOLOGIC ECLK through the
ECLKSYNCB of its bank and the bank edge clock. CLKOS reaches the IOLOGIC CLK
through a DCC at the top centre of the die and the primary clock network, a far
longer path. In the routed skeleton nextpnr gives both nets zero route delay at
the IOLOGIC pins, and the global network itself has no delay in its model, so
both insertion delays are assumed. The SCLK edge lands at the CLKOS delay plus
the insertion difference, counted modulo the ECLK period, and CLKOS moves in
steps of one eighth of the VCO period (FPHASE, 0.208 ns or 11.25°).

.. table:: Left transmit SCLK hand-off

   ==============================================================  ======  =======
   Figure                                                          Value   Unit
   ==============================================================  ======  =======
   ECLK period                                                     3.333   ns
   VCO period, one CPHASE step                                     1.667   ns
   FPHASE step                                                     0.208   ns
   ECLK insertion delay, CLKOP to a bank 6 or 7 ODDRX2F (assumed)  1.00    ns
   SCLK insertion delay, CLKOS to a bank 6 or 7 ODDRX2F (assumed)  3.00    ns
   insertion difference, SCLK less ECLK                            2.00    ns
   target, SCLK edge after the last ECLK rising edge               1.667   ns
   CLKOS delay for the target, modulo the ECLK period              3.000   ns
   CLKOS delay set, 14 FPHASE steps                                2.917   ns
   CLKOS phase set                                                 157.5   degrees
   CLKOS_CPHASE above CLKOP_CPHASE                                 1
   CLKOS_FPHASE                                                    6
   SCLK edge after the last ECLK rising edge                       1.583   ns
   insertion difference error (assumed)                            0.80    ns
   CLKOP to CLKOS static phase error (assumed)                     0.15    ns
   CLKOP to CLKOS jitter, peak (assumed)                           0.10    ns
   SCLK edge uncertainty                                           1.05    ns
   load setup or hold inside the ODDRX2F (assumed)                 0.20    ns
   margin to the earlier ECLK edge                                 0.333   ns
   margin to the later ECLK edge                                   0.500   ns
   least insertion difference that keeps a margin                  0.87    ns
   greatest insertion difference that keeps a margin               3.30    ns
   ==============================================================  ======  =======

The budget closes with 0.33 ns to spare on assumed figures. It holds for any
insertion difference from 0.87 to 3.30 ns with the other errors at their limits,
so the assumed 2.00 ns may be 1.1 ns low or 1.3 ns high. A CLKOS phase of 0°
would put the edge 2.00 ns after an ECLK edge and keep 0.08 ns to the later
edge. ecppll counts the CLKOS phase from CLKOP with the CPHASE that it gives
CLKOP, and the header of its output says that newer vendor tools reject its
PLLs, possibly for their CPHASE and FPHASE values. A convention that counts 0°
as CPHASE = DIV − 1 for each output differs from ecppll's for CLKOS by two VCO
periods, exactly one ECLK period. That would change only which ECLK edge loads
the word, a fixed bit rotation that link training at the MAC absorbs, and not
where the SCLK edge falls within the ECLK period.

The insertion delays can only be replaced by the vendor's timing analysis or by
a phase sweep on the board, and neither is available to this flow. The PLL
could also take its phase at run time (DPHASE_SOURCE, PHASESEL, PHASESTEP), so
that the host steps CLKOS until the MAC reports lock without errors. That is
not built.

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

The engine reset leaves its synchronizer through a DCCA (`u_eng_reset_global`)
and reaches the eng flip-flops, apart from the activity monitors, on a global
network, which drives the LSR input of every slice. It has about 3,600 loads
spread over the die, and routed as a fabric net it started the worst path of
the engine clock in run 3. nextpnr times its release like any other path, from
the last synchronizer flop to every LSR input, but it gives the global network
no delay (Left transmit SCLK hand-off, above), so the insertion delay of the
network is missing from the reported slack of these paths.

The engine reset synchronizer also gives a clocked copy of the reset
(clocked_rst), which is asserted as well as released on eng_clk. It takes the
chain's output through two flops of eng_clk without an asynchronous clear, the
first of which resolves the assertion. The copy therefore falls at the same
edge as the engine reset and rises two or three edges after it. The registers
of the banks from the grants to the EBRs take the copy as a synchronous reset
and not the engine reset, so no write port input of the ID, SLA or context
memories changes between eng_clk edges (engine chapter, section Engine reset).
The copy is a fabric net, timed like any eng_clk path.

``make write-port-reset-check`` traces every input of those write ports in the
synthesized netlist back through logic to its flops, and fails on a flop with
an asynchronous clear or set and on a pin or PLL lock. The read ports, whose
write enable is tied to 0, are left out. The check must also fail on a small
case whose write enable is cleared asynchronously.

The link resets are fabric nets from their synchronizers, which sit with the
host logic that drives their inputs. nextpnr-ecp5 routes only eight globals
that drive logic inputs, and the seven clocks and the engine reset take them
(floorplan chapter, section Global networks).

A receiver is held in reset while its forwarded clock is absent. The activity
monitor declares the clock absent after 64 engine cycles without a toggle and
present again after toggles for 256 engine cycles without such a gap, and the
release then passes the rx_m synchronizer. While a receiver trains, only its
alignment logic runs, and its word path and both sides of its FIFO stay in reset.

Both sides of a dual-clock FIFO are reset by one decision, which the read side
makes. A reset of either side is passed to the read side as a request, the read
side commands both sides into reset and waits for the write side's
acknowledge, and the read side leaves reset last. For the RX FIFO that is the
engine side and for the TX FIFO the transmitter side. The write side takes the
command through one register after its synchronizer, so that it can announce
its hold a cycle ahead to the streamer (engine chapter, section Map streaming). A word offered while a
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
       EBRs are kept, because the registers that drive their write ports take
       the clocked copy of the reset. After release, ingest clears all its
       report rows before reading its FIFO and then drops words until the
       first frame marker, which loads the port flywheel.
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
       the host reads all-ones from the pull-ups. A transaction whose CS is
       still low when the reset ends stays abandoned until CS rises. CONTROL,
       ALARM and ALARM_MASK are 0 and irq_n is high.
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
   TX FIFO write side                  shows in reset a cycle ahead, and the streamer discards the map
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
flops in the destination domain. Every crossing is listed with its bound in
flow/crossings.tsv, which the two checks below read.

.. table:: Clock-domain crossings

   ==========  ==========  ========================================  ================================  =========
   From        To          Signals                                   Method                            Bound ns
   ==========  ==========  ========================================  ================================  =========
   rx_m        eng         RX FIFO write pointer, dropped-word       Gray code, two flops              6.67
                           count
   eng         rx_m        RX FIFO read pointer                      Gray code, two flops              11.1
   eng         tx          TX FIFO write pointer                     Gray code, two flops              11.1
   tx          eng         TX FIFO read pointer                      Gray code, two flops              6.67
   rx_m        eng         RX FIFO reset request and acknowledge     level, two flops                  11.1
   eng         rx_m        RX FIFO reset command                     level, two flops                  6.67
   eng         tx          TX FIFO reset request and acknowledge     level, two flops                  6.67
   tx          eng         TX FIFO reset command                     level, two flops                  11.1
   rx_m        eng         lock, peer locked, status toggle          level and toggle, two flops each  11.1
   rx_m        eng         format error                              toggle, two flops                 11.1
   rx_m clock  eng         activity, a toggle every 8 rx_m cycles    two flops, edge detect            11.1
   rx_m        eng         marker arrival                            toggle, two flops                 11.1
   rx_m        eng         port and frame number of an arriving      held from before the toggle       11.1
                           marker
   eng         tx          own and peer locked, status toggle, from  level and toggle, two flops each  6.67
                           a copy register
   tx          eng         transmitter training                      level, two flops                  11.1
   tx          eng         trailers sent, on time and late apart     toggle per port, two flops        11.1
   tx          eng         trailers dropped in training, at most     toggle per port, two flops        11.1
                           one flip in two tx cycles
   ctrl        eng         request toggle                            two flops                         11.1
   ctrl        eng         command, address and write data           held from before the toggle       11.1
   eng         ctrl        acknowledge toggle                        two flops                         20.0
   eng         ctrl        read data and status snapshot (alarms,    held from before the toggle       20.0
                           LINK_STATUS)
   pins        every       rst_n, PLL lock                           reset synchronizer                20.0
   ctrl        eng, rx_m,  CONTROL resets                            reset synchronizer                20.0
               tx
   eng         rx_m        clock present                             reset synchronizer                20.0
   QSPI pins   ctrl        qspi_sck, qspi_cs_n, qspi_io              two flops, the first in the I/O   3.0
                                                                     logic
   ctrl        QSPI pins   qspi_io and its output enable             output flops                      8.0
   eng         irq_n pin   interrupt                                 output flop                       11.1
   tx_left     tx_left     ODDRX2F SCLK to ECLK                      same VCO, CLKOS phase from the    hand-off
               edge                                                  hand-off budget                   budget
   ==========  ==========  ========================================  ================================  =========

nextpnr does not constrain paths between clocks, so each bound is checked in the
routed delays instead. Each bound follows from what its synchronizer needs.

- A Gray-coded value changes one bit per source cycle. Its bits stay in order
  at the destination while every bit arrives within one source period, so the
  bound is the source period.
- A single level or toggle has no other bit to keep pace with, and its delay
  only adds latency. One destination period keeps the synchronizer latency
  within three destination cycles, the latency that the FIFO budgets count.
- The lock state and the status toggle must reach their destination side by
  side. One destination period keeps them within one cycle of each other.
- Request and acknowledge data, and the port and frame number of a marker
  arrival, are held from before their toggle, and the destination takes them
  two of its cycles after the toggle reaches the first synchronizer flop. One
  destination period leaves a cycle spare.
- A reset synchronizer asserts at once and releases through its three flops,
  which resolve the release whenever it arrives, and nothing depends on when
  its input changes. The bound of 20 ns, the period of the slowest clock, only
  flags a route gone astray. The reset pin rst_n has rows of its own for this
  reason, apart from the QSPI pins.
- The QSPI pins take the input path (3 ns) and the output path (8 ns) of the
  QSPI timing budget, both assumed there. The first flop of each QSPI input is
  the input register of its pin's I/O logic (attribute syn_useioff), so the
  pin-to-flop path lies inside the I/O cell and nextpnr reports no routed
  delay for it. make pack-check fails when any of the six is left in the
  fabric.
- irq_n is a level that the line-card processor does not time, and one engine
  period bounds its latency.

The lock state and the status toggle also fan out to the scheduler and the
host, which pulls their flops toward the engine. The transmitter therefore
takes them from a copy register in the engine domain whose only load is its
synchronizer, so that the placer can put the copy beside that synchronizer.
The copy adds one engine cycle to the status words.

tools/crossings.py finds every endpoint of the synthesized netlist whose fan-in
reaches another clock or a pin through logic, and fails when no row of
flow/crossings.tsv names it or when a row names nothing (make crossings-check,
in CI). tools/pnr_report.py reads the routed report of nextpnr, which gives the
worst path of each clock pair. It fails when no row covers the pair or the
endpoint of that path, when the path exceeds the row's bound, and when a row of
the same pair with a tighter bound is hidden behind the worst path without a
figure of its own. The whole-design flow asks nextpnr for its detailed timing
report, which gives the latest arrival at every endpoint, and each row is then
checked on its own endpoints (arrival plus 0.29 ns, the largest setup of a
fabric flop input, on LSR).

The activity toggle flop is outside the receiver reset. Otherwise the reset that
a stopped clock asserts would hold the toggle still and the clock would never be
seen again. Its half period of 53.3 ns covers more than two engine periods, so
no toggle is missed. The marker arrival toggle changes at most once per link
word, five receive cycles or three engine cycles, and each value is held in
one of two registers, which the next marker leaves alone. The toggle and its
held copy are loaded together from a register of the accepted marker, not from
the FIFO's write decision. The toggle changes in the same receive cycle as the
RX FIFO write pointer that shows ingest the marker. Its routed delay, at most
11.1 ns with the setup, exceeds that of the pointer by less than one engine
period, because the pointer's delay contains at least a clock to output delay.
Its synchronizer therefore catches the change at most one engine edge after
the pointer's, and the arrival path, a cycle shorter than that of ingest, never
brings the arrival to the scheduler after the marker that ingest takes. The other toggles
change at most once per four destination cycles, and the request and
acknowledge toggles at most once per round trip.

Hold and untimed paths
----------------------

nextpnr-ecp5 0.11.1 analyses hold on every run, with no option to turn it on or
off, and prints the result only in its final timing report after routing. It
checks every clocked input of a flop, block RAM, multiplier, distributed RAM
write port and I/O logic cell against the paths from registers on the same
clock and edge, with the least delay of every cell and route and the clock route
delay at both ends. It lists the worst ten violating paths under a line giving
their count and reports each as an error, so the run fails
(--timing-allow-fail, which the flow never uses, would make them warnings).
When no path violates, the report has no hold section at all, and it never
gives a hold slack for a clock that meets hold.

Paths from a pin, paths between two clocks and paths between the two edges of
one clock are not checked. Two clocks that nextpnr finds joined through logic
are checked as related, with a clock-to-clock delay that counts only the cells
between them and has the opposite sign to the physical one. In the case of
tests/cases/hold_case.sv a register on a clock taken through eight LUTs
launches into a register on the source clock. nextpnr counts the LUTs as
−1.44 ns and reports a hold slack of −0.74 ns, although the later launching
edge helps hold. The design has no such clocks, and the routed reports of run 2
have no "Clock to clock delay" line.

tools/pnr_report.py reads only the report after "Routing complete". It fails
when the log has no routed report, when the nextpnr version that the flow
writes beside the log is not one whose report was seen to list hold
violations, when a hold violation is listed or does not parse, and when nextpnr
relates two clocks through logic. It prints the worst hold slack of each clock
pair that has a violation. make pnr-report-check runs the hold case in CI and
requires the plain variant to pass and the gated one to fail on hold.

The paths below are not timed by nextpnr for hold or for setup, or are timed
with figures that nextpnr fixes for every I/O logic cell. Each has its budget
here or where the table says.

.. table:: Paths outside the nextpnr analysis

   ===================================  =========================================  ========================================
   Path                                 nextpnr                                    Budget
   ===================================  =========================================  ========================================
   link receive pins through DELAYF     not timed, a pin is an asynchronous        link receive capture, below
   into IDDRX2F on ECLK                 start and DELAYF has no delay model
   IDDRX2F ECLK to SCLK, and ODDRX2F    not timed, CLKDIVF output is a clock of    the vendor's gearing, ECLKSYNCB and
   SCLK to ECLK of link 2               its own                                    CLKDIVF of one edge clock
   ODDRX2F SCLK to ECLK of links 0, 1   not timed, PLL outputs are not related     left transmit SCLK hand-off, above
   ODDRX2F through DELAYF to the pins,  not timed                                  the MAC's capture, which trains on five
   five lanes of a link                                                            like paths from one bank
   fabric to ODDRX2F and DELAYF         timed with 0.1 ns setup and 0 ns hold      database figures 0.092 ns and 0 ns
   controls, on SCLK                    for every I/O logic input
   IDDRX2F to fabric, on SCLK           timed with 0.5 ns clock to output          database figure 0.353 ns
   CLKDIVF reset                        not timed, an asynchronous end             its release only sets the word
                                                                                   rotation, which training absorbs
   QSPI pins                            reported, not constrained                  QSPI timing budget (budgets chapter),
                                                                                   22 ns of hold margin on writes
   clock-domain crossings               not constrained                            the crossing table above
   ===================================  =========================================  ========================================

The database figures are those of the Trellis timing database for speed grade
8, for the I/O logic modes the design uses.

Link receive capture
~~~~~~~~~~~~~~~~~~~~

Each receiver steps the DELAYF of every lane through its 128 taps on the
training word and samples in the middle of the longest run of good taps, so
static skew between a lane and the forwarded clock is trained out. What remains
is the eye that the MAC and the board leave at the pins, less the IDDRX2F
window, one tap and the drift after training.

.. table:: Link receive capture

   ===================================================  ======  ====
   Figure                                               Value   Unit
   ===================================================  ======  ====
   bit period at 600 Mb/s                               1.667   ns
   eye at the pins, MAC output and board (assumed)      1.00    ns
   IDDRX2F setup to ECLK, database                      0.284   ns
   IDDRX2F hold to ECLK, database                       0.098   ns
   DELAYF step (assumed)                                0.025   ns
   drift after training (assumed)                       0.20    ns
   capture margin                                       0.393   ns
   DELAYF range, 128 steps                              3.20    ns
   ===================================================  ======  ====

The DELAYF range exceeds the bit period, so a sample point exists for any static
skew. The margin is shared between the two sides of the eye.
