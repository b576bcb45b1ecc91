module host
  import dba_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  // control domain
  input  logic                      ctrl_clk,
  input  logic                      ctrl_rst,
  input  logic                      qspi_sck,
  input  logic                      qspi_cs_n,
  input  logic [3:0]                qspi_io_in,
  output logic [3:0]                qspi_io_out,
  output logic                      qspi_io_oe,
  output logic                      eng_soft_reset,
  output logic [2:0]                rx_soft_reset,
  output logic [2:0]                tx_soft_reset,

  // engine domain
  input  logic                      eng_clk,
  input  logic                      eng_rst,
  output logic                      irq_n,

  // scheduler
  output port_config_t [PORTS-1:0]  port_config,
  output logic [PORTS-1:0][15:0]    lead_time,
  output logic [PORTS-1:0]          batch_pending,
  output logic [PORTS-1:0]          batch_applied,
  input  logic [PORTS-1:0]          port_busy,
  input  logic [PORTS-1:0][15:0]    generation,
  input  mode_t [PORTS-1:0]         mode,
  input  logic [PORTS-1:0][31:0]    frame,

  // bank host port
  output logic                      bank_read_valid,
  output logic [1:0]                bank_read_table,
  output logic [12:0]               bank_read_index,
  output logic                      bank_read_half,
  input  logic                      bank_read_accepted,
  input  logic                      bank_response_valid,
  input  logic [63:0]               bank_response_data,
  input  logic                      bank_response_uncorrectable,
  output logic                      bank_write_valid,
  output logic                      bank_write_table,
  output logic [12:0]               bank_write_index,
  output logic [63:0]               bank_write_data,
  input  logic                      bank_write_accepted,

  // statistics and status
  input  logic [PORTS-1:0]          granted_valid,
  input  logic [PORTS-1:0][15:0]    granted_words,
  input  logic [PORTS-1:0]          idle_valid,
  input  logic [PORTS-1:0][15:0]    idle_words,
  input  logic [PORTS-1:0]          class_valid,
  input  logic [PORTS-1:0][15:0]    class_credit_words,
  input  logic [PORTS-1:0][9:0]     class_shortfalls,
  input  logic [PORTS-1:0]          report_accepted,
  input  logic [PORTS-1:0]          report_rejected,
  input  logic [PORTS-1:0]          map_sent,
  input  logic [PORTS-1:0][1:0]     deadline_miss,
  input  logic [LINKS-1:0]          rx_locked,
  input  logic [LINKS-1:0]          peer_locked,
  input  logic [LINKS-1:0]          rx_dropped,
  input  logic [LINKS-1:0]          format_error,
  input  logic                      ecc_corrected,
  input  logic                      ecc_uncorrectable
);

  // ctrl to eng crossing
  logic        request_toggle, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;

  host_ctrl u_ctrl (
    .clk                (ctrl_clk),
    .rst                (ctrl_rst),
    .qspi_sck           (qspi_sck),
    .qspi_cs_n          (qspi_cs_n),
    .qspi_io_in         (qspi_io_in),
    .qspi_io_out        (qspi_io_out),
    .qspi_io_oe         (qspi_io_oe),
    .eng_soft_reset     (eng_soft_reset),
    .rx_soft_reset      (rx_soft_reset),
    .tx_soft_reset      (tx_soft_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  host_registers #(
    .VERSION (VERSION)
  ) u_registers (
    .clk                         (eng_clk),
    .rst                         (eng_rst),
    .request_toggle              (request_toggle),
    .request_write               (request_write),
    .request_address             (request_address),
    .request_data                (request_data),
    .acknowledge_toggle          (acknowledge_toggle),
    .acknowledge_data            (acknowledge_data),
    .irq_n                       (irq_n),
    .port_config                 (port_config),
    .lead_time                   (lead_time),
    .batch_pending               (batch_pending),
    .batch_applied               (batch_applied),
    .port_busy                   (port_busy),
    .generation                  (generation),
    .mode                        (mode),
    .frame                       (frame),
    .bank_read_valid             (bank_read_valid),
    .bank_read_table             (bank_read_table),
    .bank_read_index             (bank_read_index),
    .bank_read_half              (bank_read_half),
    .bank_read_accepted          (bank_read_accepted),
    .bank_response_valid         (bank_response_valid),
    .bank_response_data          (bank_response_data),
    .bank_response_uncorrectable (bank_response_uncorrectable),
    .bank_write_valid            (bank_write_valid),
    .bank_write_table            (bank_write_table),
    .bank_write_index            (bank_write_index),
    .bank_write_data             (bank_write_data),
    .bank_write_accepted         (bank_write_accepted),
    .granted_valid               (granted_valid),
    .granted_words               (granted_words),
    .idle_valid                  (idle_valid),
    .idle_words                  (idle_words),
    .class_valid                 (class_valid),
    .class_credit_words          (class_credit_words),
    .class_shortfalls            (class_shortfalls),
    .report_accepted             (report_accepted),
    .report_rejected             (report_rejected),
    .map_sent                    (map_sent),
    .deadline_miss               (deadline_miss),
    .rx_locked                   (rx_locked),
    .peer_locked                 (peer_locked),
    .rx_dropped                  (rx_dropped),
    .format_error                (format_error),
    .ecc_corrected               (ecc_corrected),
    .ecc_uncorrectable           (ecc_uncorrectable)
  );

endmodule
