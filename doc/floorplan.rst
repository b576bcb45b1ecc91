Floorplan
=========

The design is placed on the LFE5U-85F-8 in CABGA554 with the committed LPF and
the bank floorplan of `flow/full_floorplan.py`. The pins, the PLLs, the edge
clocks and their dividers are fixed by the board and the clock plan. The bank
floorplan gives each block RAM and multiplier a region by function, and every
logic cell is placed by nextpnr's static placer. Without the floorplan the
placer gathers all eight banks in one quarter of the die, and router1 took
more than four hours on most seeds of the latency-bound class's netlist.

Fixed sites
-----------

.. table:: Sites fixed by the pinout and the clock plan

   ====================  ==============================================  ==========================================
   Resource              Site                                            Fixed by
   ====================  ==============================================  ==========================================
   link 0 pins           bank 7, left edge                               pin and bank plan
   link 1 pins           bank 6, left edge                               pin and bank plan
   link 2 pins           bank 3, right edge                              pin and bank plan
   QSPI, reset, alarm    bank 0, top edge                                pin and bank plan
   reference input       A2, dedicated input of PLL_UL                   pin and bank plan
   PLL_UL                upper left                                      left transmit edge clock and SCLK
   PLL_UR                upper right                                     eng_clk and ctrl_clk
   PLL_LR                lower right                                     right transmit edge clock
   receive edge clocks   ECLKSYNCB and CLKDIV_L0, CLKDIV_L1, CLKDIV_R0   forwarded clock on the PCLKT pin of a bank
   right transmit SCLK   CLKDIV_R1                                       bank 3 transmit edge clock
   QSPI input registers  I/O logic of qspi_sck, qspi_cs_n and qspi_io    attribute syn_useioff on the first
                                                                         synchronizer flop, checked by pack-check
   ====================  ==============================================  ==========================================

The receive dividers are checked in every run: the flow fails unless nextpnr
reports each receive edge clock promoted to the ECLK of its own bank, which
is the only one whose divider can reach it.

Global networks
---------------

Eight nets use the primary clock networks: the seven fabric clocks (eng_clk,
ctrl_clk, rx_sclk[0..2], tx_left_clk and tx_right_clk), which nextpnr
promotes, and the engine reset, which leaves its synchronizer through a DCCA
in the RTL (`u_eng_reset_global`). In the routed netlist of release 2.1
(commit 42a6646, seed 1) the engine reset reaches 4,980 flip-flop LSR inputs,
242 clock enables and 243 LUT inputs, spread over the whole engine. The bank
write stages take the clocked copy of the reset, clocked_rst, a fabric net with
176 LSR inputs and 27 LUT inputs. On fabric wires in run 3 the engine reset was
the worst path of the engine clock (11.71 ns, 10.30 ns of it routing) and the
single net with the most overuse in router2's heat map.

No other net can take a global. nextpnr-ecp5 0.11.1 routes a global that
drives logic inputs, such as a reset into LSR, only on one of the first eight
global numbers, and gives out the lowest free number to each global in turn,
the clocks included. With the seven clocks, one number is left. The link
resets were given DCCAs of their own in run 5, and in run 6 those nets were
left to the fabric router from the DCC at the top centre of the die, which
made the link clocks worse. The link resets are therefore fabric nets from
synchronizers that sit with the host logic that drives their inputs.

Link resets
-----------

Each link's receive and transmit resets leave their synchronizers through a
last stage that reaches about 60 and 100 cells of the link. The static placer
weighs timing only on nets of fewer than five users, so nothing holds that
stage near its loads, and its inputs from the host and the reset pin draw it
toward the top of the die. Run 13 seed 3 lost rx_sclk[2] with link 2's receiver
reset at X48/Y8, 73 columns from its receiver, and run 14 lost a transmit clock
on two seeds the same way.

`flow/reset_placement.py` runs between placement and routing in every
whole-design run. It moves the last stage of each of the six link reset
synchronizers to the free slice nearest the point that minimises the distance
to its farthest load, and every other slice of the synchronizer into the free
slices nearest to it. The synchronizer's input is asynchronous, so its route
from the host and the reset pin is bounded only by the 20 ns of the crossing
table. Moving the last two stages alone left the path into the first of them
at 6.53 ns against the 6.67 ns of tx_right_clk in run 15 seed 1. The script
writes one line per synchronizer into the seed's folder, and the flow fails
unless all six are there. A region on the same cells stalled the static
placer's final legalisation for more than 15 minutes, and the earlier binding
of the synchronizer flip-flops before placement failed on cells that the
packer had already paired with LUTs.

Bank floorplan
--------------

`flow/full_floorplan.py` runs before placement in every whole-design run
(`PRE_PLACE` of `flow/full.mk`). It binds each block RAM and multiplier to a
region by its instance name and leaves every logic cell to the placer, because
a region on a logic cell also binds the cells packed with it.

.. table:: Regions of the bank floorplan, counts from `make floorplan-check` at commit 9ff3ff6

   ==============  =============================================  =======================================  ================
   Region          Sites                                          Cells                                    Count
   ==============  =============================================  =======================================  ================
   bank0 to bank3  a quarter each of the block RAM row at y = 70  `u_engine.u_banks.g_bank[b]`             12 DP16KD each
   bank4 to bank7  a quarter each of the row at y = 22            `u_engine.u_banks.g_bank[b]`             12 DP16KD each
   lane0 to lane3  a quarter each of rows 33 to 59                `u_engine.g_lane[n]`                     2 DP16KD and 3
                                                                                                           MULT18X18D each
   maps0 to maps2  the link's stretch of the row at y = 82        `u_scheduler.u_map_path.u_builder        16 DP16KD each
                                                                  .g_port[p]` of link p div 4
   fifo0 to fifo2  the end of the row at y = 46 beside the        `u_link<m>.u_rx_fifo` and `u_tx_fifo`    4 DP16KD each
                   link's pins
   none            left to the placer                             `u_host.u_registers.u_posted` and        5 DP16KD
                                                                  `u_statistics`
   ==============  =============================================  =======================================  ================

The script stops place and route with an error when a block RAM or multiplier
of the netlist matches none of these names, or when a region matches no cell.
Either means that the RTL's names have moved away from the floorplan, and the
cells concerned would be placed anywhere. nextpnr then exits with a nonzero
status (125 in the trial), its log records that the script failed, and the
error on its standard error names the first six cells and every empty region.
The counts per region are written to `floorplan.txt` in the seed's folder and
to nextpnr's standard output. nextpnr 0.11.1 gives its Python scripts no call
into its own log, so the counts are not in `nextpnr.log`.

`make floorplan-check`, which is part of `make test`, runs the script with the
release flow's nextpnr command on the synthesized netlist and stops nextpnr
after it with a second script that exits with status 3. It then renames the 12
block RAMs of bank 3 (`g_bank[3]` to `g_banks[3]`) in a copy of the netlist and
requires the floorplan to fail there with 12 cells in no region and bank3
empty. The check took 50 s at commit 9ff3ff6, most of it nextpnr reading the
device and packing the design twice.

Regions tried
-------------

.. table:: Region constraints tried on the whole design

   ===========================================  ===================================  ======================================
   Script                                       Regions                              Outcome
   ===========================================  ===================================  ======================================
   `flow/full_floorplan.py`                     banks 0 to 3 in quarters of the      eng_clk estimate after placement 52.31
                                                block RAM row at y = 70, banks 4 to  against 56.55 MHz on seed 2 and 55.73
                                                7 in the row at y = 22, lane RAMs    against 61.49 MHz on seed 3 (run 3);
                                                and multipliers in rows 33 to 59,    router2 did not converge on it. With
                                                map RAMs at y = 82, link FIFOs at    the class (commit c4514cd) router1
                                                y = 46 beside their pins             took 5,716 to 6,418 s on four seeds
                                                                                     and the engine clock routed at 99.5
                                                                                     to 101.3 MHz; in the release flow
                                                                                     since
   `flow/floorplan.py`                          each link's FIFO block RAMs beside   eng_clk estimate 53.8 and 53.1 against
                                                its pins                             72.0 and 64.3 MHz on seeds 1 and 2 of
                                                                                     the run 4 design
   region constraints on logic cells            each link's cells beside its pins    placement did not finish: legalisation
                                                                                     still running after 15 minutes
   ===========================================  ===================================  ======================================

The bank regions spread the eight banks over the whole width of two block RAM
rows, so that every path of the crossbar between four lanes and eight banks
spans the die. The unconstrained placer gathers the banks in one band across
the upper half instead, where their own nets take 41 to 78 % of the span wires
of the busiest blocks (release 1.1, seed 3). On the latency-bound class's
netlist router1 finished within four hours on none of the sixteen
unconstrained seeds tried, and within two hours on all four with the bank regions, whose
routed engine clock is as fast as that of the unconstrained seeds that
finished (Release 2.0 run record, section Router1 and the bank floorplan).
The estimate after placement, which set the regions aside in run 3, does not
decide this. The out-of-context engine core gained from the same regions
(`flow/engine_floorplan.py`) only because it had the die to itself, and that
script stays with the out-of-context flow. Binding the FIFO block RAMs draws
the link logic to the edges but pushes the engine's own block RAMs together,
which lengthens the bank paths more than it shortens the link paths.

Closing run
-----------

Run 13 (commit 8eeb2fb) is the closing run of release 1.1's design, and the
third release run of release 2.0 that of the latency-bound class (section
Release runs). Seeds 1, 2 and 4 meet every clock,
with no hold violation and every crossing within its bound; seed 1 is the
committed seed and reaches 103.1 MHz on the engine clock. Seed 3 meets the
engine clock and misses rx_sclk[2], because the placer put link 2's receiver
reset synchronizer 73 columns from the receiver. No region is used. On seed 1
the placer gathers links 0 and 1 at their banks on the left edge, spreads link
2 over the lower right quarter, puts the control clock's logic at the top left
beside the host's pins, and gives the engine the rest: the banks across the
upper half right of column 52, the lanes below them, the map path at the lower
left and the scheduler spread from column 27 to 100 (tenth to ninetieth
percentile of its cells). The engine's worst paths on the met seeds are a
bank's SLA word into the registered row data and the scheduler's dispatch
loop.

.. figure:: ../runs/full/placement_run13_seed1.png

   Flip-flops by clock on the committed seed of run 13

The run records under `runs/full/` give the placement picture, the routed
frequency of every clock per seed and the worst paths of each run.

Release runs
------------

The release runs use the flow above: the static placer, the link reset
synchronizers moved by `flow/reset_placement.py`, router1 and four seeds side
by side (Release 1.1 and Release 2.0 run records). Up to commit c4e9aa0 they
used no region and committed seed 2, then seed 4. Since commit c4514cd they
use the bank floorplan and commit seed 1.

.. table:: Routed seeds of the release runs

   ==================  ==========================================  ================================================
   Commit              Seeds that finished routing                 Figures
   ==================  ==========================================  ================================================
   5c2f086             1, 2, 3 and 4                               seed 2 met every clock, engine 99.3 MHz; seeds
                                                                   1 and 3 missed the engine clock, seed 4
                                                                   rx_sclk[1]
   635dfe6, 3rd run    3                                           met every clock, engine 96.5 MHz; seeds 1, 2
                                                                   and 4 stopped unrouted
   635dfe6, 4th run    3 and 4                                     both met every clock, engine 96.5 and 101.2 MHz;
                                                                   seeds 1 and 2 unrouted after about 17,000 s
   804402e             4                                           engine 97.4 MHz, rx_sclk[2] missed by 0.17 ns;
                                                                   seeds 1 to 3 stopped after about 10,200 s
   c4e9aa0             none                                        seeds 1 and 2 stopped after about 9,800 s;
                                                                   seeds 3 and 4 had 44,125 and 11,831 arcs
                                                                   left after about 17,635 s
   c4514cd, bank       1, 2, 3 and 4                               seeds 1, 3 and 4 met every clock, engine 99.7,
   floorplan                                                       99.5 and 101.3 MHz; seed 2 missed rx_sclk[0]
                                                                   by 0.28 ns
   ==================  ==========================================  ================================================

Three receive clock misses have been seen in the release runs. In the second
run of release 1.1 (commit 5c2f086) rx_sclk[1], and in release 2.0 (commit
c4514cd, seed 2) rx_sclk[0], missed inside the receiver on the lane-skew
decision, seven LUT levels within a few tiles, which is logic depth rather than
placement. With the latency-bound class (commit 804402e, seed 4) the placer put
link 2's receiver near the die's middle while the LUT that inverted `locked`
into the clear of the receiver's 256-word failure window stayed beside link 2's
other logic at X90, and the clear crossed half the die twice. Since commit
c4e9aa0 the clear is a flip-flop of its own, loaded with `!locked` one cycle
later, which drives the window's LSR inputs with no LUT between, so the
placer keeps it beside the window.

Without the bank floorplan router1 set the length of a release run, with 2,540
to 16,498 s on the seeds that finished and more than 17,000 s on most seeds of
the class's netlist. With it the release run of commit c4514cd took 2 hours 11
minutes from a clean clone, 2 hours 5 minutes of it the slowest seed's place and
route.

.. figure:: ../runs/release-2.0/placement_c4514cd_seed1.png

   Flip-flops by clock on the committed seed of release 2.0
