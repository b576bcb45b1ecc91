`timescale 1ps / 1ps

module tb_top (
  input  logic       rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  input  logic [3:0] host_io_out,
  input  logic       host_io_oe,
  output logic [3:0] host_io_in,
  output logic       irq_n,

  input  logic       link0_rx_clk,
  input  logic [3:0] link0_rx_d,
  output logic       link0_tx_clk,
  output logic [3:0] link0_tx_d,
  input  logic       link1_rx_clk,
  input  logic [3:0] link1_rx_d,
  output logic       link1_tx_clk,
  output logic [3:0] link1_tx_d,
  input  logic       link2_rx_clk,
  input  logic [3:0] link2_rx_d,
  output logic       link2_tx_clk,
  output logic [3:0] link2_tx_d,

  input  logic       probe_enable,
  output logic [63:0] probe_lane_cycles,
  output logic [63:0] probe_issue_cycles
);

  // 25 MHz card reference
  logic refclk_25;

  initial begin
    refclk_25 = 1'b0;
    forever #20000 refclk_25 = ~refclk_25;
  end

  // host data lines with the board pull-ups
  tri1 [3:0] qspi_io;

  assign qspi_io    = host_io_oe ? host_io_out : 4'bzzzz;
  assign host_io_in = qspi_io;

  dba_top dut (
    .refclk_25    (refclk_25),
    .rst_n        (rst_n),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .irq_n        (irq_n),
    .link0_rx_clk (link0_rx_clk),
    .link0_rx_d   (link0_rx_d),
    .link0_tx_clk (link0_tx_clk),
    .link0_tx_d   (link0_tx_d),
    .link1_rx_clk (link1_rx_clk),
    .link1_rx_d   (link1_rx_d),
    .link1_tx_clk (link1_tx_clk),
    .link1_tx_d   (link1_tx_d),
    .link2_rx_clk (link2_rx_clk),
    .link2_rx_d   (link2_rx_d),
    .link2_tx_clk (link2_tx_clk),
    .link2_tx_d   (link2_tx_d)
  );

  // engine issue rate
  // The lane probes are the engine's own signals, so they are compiled in only
  // where the design provides them (DBA_PROBES).
`ifdef DBA_PROBES
  logic [3:0] lane_in_read_pass;
  logic [3:0] lane_read_issued;

  assign lane_in_read_pass = dut.probe_lane_in_read_pass;
  assign lane_read_issued  = dut.probe_lane_read_issued;

  initial begin
    probe_lane_cycles  = '0;
    probe_issue_cycles = '0;
  end

  always @(posedge dut.probe_eng_clk)
    if (probe_enable) begin
      probe_lane_cycles  <= probe_lane_cycles + 64'($countones(lane_in_read_pass));
      probe_issue_cycles <= probe_issue_cycles + 64'($countones(lane_in_read_pass & lane_read_issued));
    end
`else
  assign probe_lane_cycles  = '0;
  assign probe_issue_cycles = '0;

  logic unused_probe;
  assign unused_probe = probe_enable;
`endif

endmodule
