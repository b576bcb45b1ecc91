`timescale 1ps / 1ps

module host_x_tb;
  import dba_pkg::*;

  logic ctrl_clk = 1'b0, eng_clk = 1'b0;
  logic ctrl_rst = 1'b1, eng_rst = 1'b1;

  always #10000 ctrl_clk = ~ctrl_clk;
  always #5556 eng_clk = ~eng_clk;

  logic       qspi_sck = 1'b0, qspi_cs_n = 1'b1;
  logic [3:0] host_io = 4'h0;
  logic       host_drive = 1'b0;
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;
  wire  [3:0] io_line = host_drive ? host_io : qspi_io_oe ? qspi_io_out : 4'hF;

  logic eng_soft_reset, irq_n;
  logic [2:0] rx_soft_reset, tx_soft_reset;
  port_config_t [PORTS-1:0] port_config;
  logic [PORTS-1:0][15:0] lead_time;
  logic [PORTS-1:0] batch_pending, batch_applied;
  logic bank_read_valid, bank_read_half, bank_write_valid, bank_write_table;
  logic [1:0] bank_read_table;
  logic [12:0] bank_read_index, bank_write_index;
  logic [63:0] bank_write_data;

  host dut (
    .ctrl_clk (ctrl_clk), .ctrl_rst (ctrl_rst),
    .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n), .qspi_io_in (io_line),
    .qspi_io_out (qspi_io_out), .qspi_io_oe (qspi_io_oe),
    .eng_soft_reset (eng_soft_reset), .rx_soft_reset (rx_soft_reset), .tx_soft_reset (tx_soft_reset),
    .eng_clk (eng_clk), .eng_rst (eng_rst), .irq_n (irq_n),
    .port_config (port_config), .lead_time (lead_time),
    .batch_pending (batch_pending), .batch_applied (batch_applied),
    .port_busy ('0), .generation ('0), .mode ('0), .frame ('0),
    .bank_read_valid (bank_read_valid), .bank_read_table (bank_read_table),
    .bank_read_index (bank_read_index), .bank_read_half (bank_read_half), .bank_read_accepted (1'b0),
    .bank_response_valid (1'b0), .bank_response_data ('0), .bank_response_uncorrectable (1'b0),
    .bank_write_valid (bank_write_valid), .bank_write_table (bank_write_table),
    .bank_write_index (bank_write_index), .bank_write_data (bank_write_data), .bank_write_accepted (1'b0),
    .granted_valid ('0), .granted_words ('0), .idle_valid ('0), .idle_words ('0),
    .class_valid ('0), .class_credit_words ('0), .class_shortfalls ('0),
    .report_accepted ('0), .report_rejected ('0), .map_sent ('0), .deadline_miss ('0),
    .rx_locked ('0), .peer_locked ('0), .rx_dropped ('0), .format_error ('0),
    .ecc_corrected (1'b0), .ecc_uncorrectable (1'b0)
  );

  integer errors = 0;

  task check_known;
    begin
      if ($isunknown(qspi_io_oe) || $isunknown(eng_soft_reset) || $isunknown(rx_soft_reset)
          || $isunknown(tx_soft_reset) || $isunknown(irq_n) || $isunknown(port_config) || $isunknown(lead_time)
          || $isunknown(batch_pending) || $isunknown(batch_applied) || $isunknown(bank_read_valid)
          || $isunknown(bank_write_valid)) begin
        $display("FAIL %0t: unknown control output: oe %b soft %b %b %b irq %b pending %b applied %b read %b write %b",
                 $time, qspi_io_oe, eng_soft_reset, rx_soft_reset, tx_soft_reset, irq_n, batch_pending,
                 batch_applied, bank_read_valid, bank_write_valid);
        errors = errors + 1;
      end
    end
  endtask

  task nibble_out(input [3:0] value);
    begin
      #15000 host_io = value;
      host_drive = 1'b1;
      #35000 qspi_sck = 1'b1;
      #50000 qspi_sck = 1'b0;
    end
  endtask

  reg [31:0] word;
  integer i;

  initial begin
    #200000;
    ctrl_rst = 1'b0;
    #30000;
    eng_rst = 1'b0;
    #100000;
    check_known;

    // read ID
    #50000 qspi_cs_n = 1'b0;
    #50000;
    nibble_out(4'hE);
    nibble_out(4'hB);
    for (i = 0; i < 4; i = i + 1)
      nibble_out(4'h0);
    #15000 host_drive = 1'b0;
    #35000;
    for (i = 0; i < 8; i = i + 1) begin
      qspi_sck = 1'b1;
      #50000 qspi_sck = 1'b0;
      #50000;
    end
    for (i = 0; i < 8; i = i + 1) begin
      qspi_sck = 1'b1;
      word = {word[27:0], io_line};
      #50000 qspi_sck = 1'b0;
      #50000;
    end
    qspi_cs_n = 1'b1;
    #200000;
    check_known;
    if (word !== 32'h4252_4F52) begin
      $display("FAIL: ID read 0x%08h", word);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("PASS host_x_tb");
    else
      $display("FAIL host_x_tb");
    $finish;
  end

endmodule
