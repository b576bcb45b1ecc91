# bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# card reference
LOCATE COMP "refclk_25" SITE "A2";
IOBUF PORT "refclk_25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "refclk_25" 25 MHZ;

# reset
LOCATE COMP "rst_n" SITE "B4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# host port
LOCATE COMP "qspi_sck" SITE "D5";
LOCATE COMP "qspi_cs_n" SITE "C5";
LOCATE COMP "qspi_io[0]" SITE "E6";
LOCATE COMP "qspi_io[1]" SITE "D6";
LOCATE COMP "qspi_io[2]" SITE "C6";
LOCATE COMP "qspi_io[3]" SITE "B6";
LOCATE COMP "irq_n" SITE "A5";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
# open drain, the internal pull-up only keeps the pin defined without the board pull-up
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;

# link 0, bank 7
FREQUENCY PORT "link0_rx_clk" 300 MHZ;
LOCATE COMP "link0_rx_clk" SITE "N6";
LOCATE COMP "link0_rx_d[0]" SITE "M6";
LOCATE COMP "link0_rx_d[1]" SITE "H4";
LOCATE COMP "link0_rx_d[2]" SITE "H5";
LOCATE COMP "link0_rx_d[3]" SITE "E4";
LOCATE COMP "link0_tx_clk" SITE "J6";
LOCATE COMP "link0_tx_d[0]" SITE "K4";
LOCATE COMP "link0_tx_d[1]" SITE "K5";
LOCATE COMP "link0_tx_d[2]" SITE "F5";
LOCATE COMP "link0_tx_d[3]" SITE "F2";
IOBUF PORT "link0_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d[0]" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d[1]" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d[2]" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d[3]" IO_TYPE=LVDS;

# link 1, bank 6
FREQUENCY PORT "link1_rx_clk" 300 MHZ;
LOCATE COMP "link1_rx_clk" SITE "H2";
LOCATE COMP "link1_rx_d[0]" SITE "K3";
LOCATE COMP "link1_rx_d[1]" SITE "K1";
LOCATE COMP "link1_rx_d[2]" SITE "N3";
LOCATE COMP "link1_rx_d[3]" SITE "P6";
LOCATE COMP "link1_tx_clk" SITE "L2";
LOCATE COMP "link1_tx_d[0]" SITE "H3";
LOCATE COMP "link1_tx_d[1]" SITE "K2";
LOCATE COMP "link1_tx_d[2]" SITE "N1";
LOCATE COMP "link1_tx_d[3]" SITE "P4";
IOBUF PORT "link1_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d[0]" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d[1]" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d[2]" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d[3]" IO_TYPE=LVDS;

# link 2, bank 3
FREQUENCY PORT "link2_rx_clk" 300 MHZ;
LOCATE COMP "link2_rx_clk" SITE "H25";
LOCATE COMP "link2_rx_d[0]" SITE "K24";
LOCATE COMP "link2_rx_d[1]" SITE "K26";
LOCATE COMP "link2_rx_d[2]" SITE "N24";
LOCATE COMP "link2_rx_d[3]" SITE "P21";
LOCATE COMP "link2_tx_clk" SITE "L25";
LOCATE COMP "link2_tx_d[0]" SITE "H24";
LOCATE COMP "link2_tx_d[1]" SITE "K25";
LOCATE COMP "link2_tx_d[2]" SITE "N26";
LOCATE COMP "link2_tx_d[3]" SITE "P23";
IOBUF PORT "link2_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d[0]" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d[1]" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d[2]" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d[3]" IO_TYPE=LVDS;
