Pinout
======

The DBA processor is one LFE5U-85F-8 in the CABGA554 package. The board is
laid out, so the pin of every top-level port is fixed and is recorded once in
the board constraint file (``constraints/brora_dba.lpf``). Pins, banks and
pair positions are those of the Trellis I/O database for this device and
package.

The three MAC links use the left and right banks at 2.5 V with LVDS on every
pair. The host port, the reset and the card reference use bank 0 on the top
side at 3.3 V.

Bank supplies
-------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
   * - 0
     - top
     - 3.3 V
     - card reference, reset, host port
   * - 1
     - top
     - 3.3 V
     - no pins used
   * - 3
     - right
     - 2.5 V
     - MAC link 2
   * - 6
     - left
     - 2.5 V
     - MAC link 1
   * - 7
     - left
     - 2.5 V
     - MAC link 0

Banks 2 and 4 carry no design pins. Bank 8 holds the configuration interface,
and its supply is set by the configuration design of the board. nextpnr derives
the bank supply from the I/O standards of the placed pins and does not read
the ``BANK`` statements, so these statements document the plan and are checked
by ``tools/check_pinout.py``.

Host port and reference
-----------------------

All pins in this table are LVCMOS33 in bank 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Direction
     - Pull
     - Notes
   * - ``refclk_25``
     - A2
     - in
     - none
     - 25 MHz card reference on ULC_GPLL1T_IN, the dedicated input of PLL_UL
   * - ``rst_n``
     - B4
     - in
     - up
     -
   * - ``qspi_sck``
     - D5
     - in
     - down
     - at most 10 MHz
   * - ``qspi_cs_n``
     - C5
     - in
     - up
     -
   * - ``qspi_io[0]``
     - E6
     - inout
     - up
     - 8 mA
   * - ``qspi_io[1]``
     - D6
     - inout
     - up
     - 8 mA
   * - ``qspi_io[2]``
     - C6
     - inout
     - up
     - 8 mA
   * - ``qspi_io[3]``
     - B6
     - inout
     - up
     - 8 mA
   * - ``irq_n``
     - A5
     - out
     - up
     - open drain, 8 mA

The complement pin of the reference input (A3, ULC_GPLL1C_IN) is left
unused. ``irq_n`` only pulls low. Its internal pull-up keeps the pin defined,
and the board pull-up sets the rise time.

MAC links
---------

Every link port is an LVDS pair. Only the true pin is located, and the
complement pin follows from the pair. A/B pairs carry the true LVDS drivers of
the left and right banks and are used for all 15 outputs. The 15 receive pairs
use C/D pairs and are terminated on chip with 100 ohm (``DIFFRESISTOR=100``).
Outputs have no on-chip termination.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Bank
     - Pair
     - Direction
     - Termination
     - Pin function
   * - ``link0_rx_clk``
     - N6
     - N5
     - 7
     - C/D
     - in
     - 100 ohm
     - PCLKT7_0
   * - ``link0_rx_d[0]``
     - M6
     - M4
     - 7
     - C/D
     - in
     - 100 ohm
     - GR_PCLK7_0
   * - ``link0_rx_d[1]``
     - H4
     - L5
     - 7
     - C/D
     - in
     - 100 ohm
     -
   * - ``link0_rx_d[2]``
     - H5
     - H6
     - 7
     - C/D
     - in
     - 100 ohm
     - VREF1_7
   * - ``link0_rx_d[3]``
     - E4
     - F3
     - 7
     - C/D
     - in
     - 100 ohm
     -
   * - ``link0_tx_clk``
     - J6
     - K6
     - 7
     - A/B
     - out
     - none
     -
   * - ``link0_tx_d[0]``
     - K4
     - L4
     - 7
     - A/B
     - out
     - none
     - PCLKT7_1
   * - ``link0_tx_d[1]``
     - K5
     - J4
     - 7
     - A/B
     - out
     - none
     - GR_PCLK7_1
   * - ``link0_tx_d[2]``
     - F5
     - F4
     - 7
     - A/B
     - out
     - none
     -
   * - ``link0_tx_d[3]``
     - F2
     - F1
     - 7
     - A/B
     - out
     - none
     -
   * - ``link1_rx_clk``
     - H2
     - H1
     - 6
     - C/D
     - in
     - 100 ohm
     - PCLKT6_0
   * - ``link1_rx_d[0]``
     - K3
     - L3
     - 6
     - C/D
     - in
     - 100 ohm
     - GR_PCLK6_1
   * - ``link1_rx_d[1]``
     - K1
     - L1
     - 6
     - C/D
     - in
     - 100 ohm
     -
   * - ``link1_rx_d[2]``
     - N3
     - M3
     - 6
     - C/D
     - in
     - 100 ohm
     -
   * - ``link1_rx_d[3]``
     - P6
     - N4
     - 6
     - C/D
     - in
     - 100 ohm
     -
   * - ``link1_tx_clk``
     - L2
     - M1
     - 6
     - A/B
     - out
     - none
     -
   * - ``link1_tx_d[0]``
     - H3
     - J3
     - 6
     - A/B
     - out
     - none
     - PCLKT6_1
   * - ``link1_tx_d[1]``
     - K2
     - J1
     - 6
     - A/B
     - out
     - none
     - GR_PCLK6_0
   * - ``link1_tx_d[2]``
     - N1
     - N2
     - 6
     - A/B
     - out
     - none
     - complement is VREF1_6
   * - ``link1_tx_d[3]``
     - P4
     - P5
     - 6
     - A/B
     - out
     - none
     -
   * - ``link2_rx_clk``
     - H25
     - H26
     - 3
     - C/D
     - in
     - 100 ohm
     - PCLKT3_0
   * - ``link2_rx_d[0]``
     - K24
     - L24
     - 3
     - C/D
     - in
     - 100 ohm
     - GR_PCLK3_1
   * - ``link2_rx_d[1]``
     - K26
     - L26
     - 3
     - C/D
     - in
     - 100 ohm
     -
   * - ``link2_rx_d[2]``
     - N24
     - M24
     - 3
     - C/D
     - in
     - 100 ohm
     -
   * - ``link2_rx_d[3]``
     - P21
     - N23
     - 3
     - C/D
     - in
     - 100 ohm
     -
   * - ``link2_tx_clk``
     - L25
     - M26
     - 3
     - A/B
     - out
     - none
     -
   * - ``link2_tx_d[0]``
     - H24
     - J24
     - 3
     - A/B
     - out
     - none
     - PCLKT3_1
   * - ``link2_tx_d[1]``
     - K25
     - J26
     - 3
     - A/B
     - out
     - none
     - GR_PCLK3_0
   * - ``link2_tx_d[2]``
     - N26
     - N25
     - 3
     - A/B
     - out
     - none
     - complement is VREF1_3
   * - ``link2_tx_d[3]``
     - P23
     - P22
     - 3
     - A/B
     - out
     - none
     -

Each forwarded receive clock enters on the PCLKT pin of its bank, which
reaches the edge clock synchronizers of that bank without general routing. The
pairs of a link are taken from the pin groups nearest that PCLKT pin, which
are also nearest the edge clock synchronizers in the middle of the left and
right edges. In bank 7 the lower pin group bonds only four C/D pairs, one of
which is the forwarded clock, so lane 3 of link 0 (E4 and F2) sits in the
upper pin group. In banks 6 and 3 lane 3 sits in the next bonded group after
the unbonded rows.

Dual-purpose pins are used as ordinary pins. The PCLKT and GR_PCLK clock
inputs among the data pairs are free because each link has only one forwarded
clock. H5, N2 and N25 are VREF1 pins, which are free because no bank of the
design uses a referenced standard. No design pin is a configuration pin.

Pinout rules
------------

``tools/check_pinout.py`` reads the constraint file and the Trellis I/O
database and fails on any of these:

* a top-level port without exactly one ``LOCATE`` and one ``IOBUF``, or a
  constraint on a port that does not exist,
* a pin that is not bonded in CABGA554, or a pin or complement pin used twice,
* a pin outside the bank of its port, or a bank whose planned VCCIO does not
  suit the I/O standard,
* an I/O standard other than LVCMOS33 for the host port and reference, or
  LVDS for the links,
* an LVDS port located on its complement pin, an LVDS output that is not on
  an A/B pair of banks 2, 3, 6 or 7, or a receive data pair that is not on a
  C/D pair,
* a forwarded clock that is not on the PCLKTn_0 pin of its bank, or a
  reference that is not on A2,
* a receive pair without ``DIFFRESISTOR=100``, or termination on any other
  pin,
* a configuration pin, or a VREF pin in a bank that uses a referenced
  standard,
* a ``BANK`` supply that differs from the plan above, or a missing or wrong
  ``FREQUENCY`` on ``refclk_25`` (25 MHz) or a forwarded clock (300 MHz),
* any statement that it cannot parse.
