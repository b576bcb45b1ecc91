`timescale 1ps / 1ps

// one end of a link, wired as in the top level
module link_side #(
  parameter bit MAC = 1'b0,
  parameter int EDGE_HALF = 1667,
  parameter int USER_HALF = 5556
) (
  input  logic        run_tx_clock,
  input  logic [3:0]  tx_word_late,
  input  logic        user_rst_in,
  input  logic        tx_rst_in,
  input  logic        rx_rst_in,

  // wires
  output logic        tx_clk,
  output logic [3:0]  tx_d,
  input  logic        rx_clk,
  input  logic [3:0]  rx_d,

  // user side
  output logic        user_clk,
  output logic        user_rst,
  input  logic        send,
  input  dba_pkg::fifo_word_t send_word,
  output logic        send_full,
  output logic        received,
  output dba_pkg::fifo_word_t received_word,
  output logic        rx_fifo_in_reset,
  output logic        rx_locked_user,
  output logic        peer_locked_user,
  output logic        clock_present
);

  import dba_pkg::*;

  // clocks
  logic edge_source = 1'b0;
  logic tx_eclk, tx_sclk;

  initial user_clk = 1'b0;
  always #(USER_HALF) user_clk = ~user_clk;
  always #(EDGE_HALF) edge_source = run_tx_clock ? ~edge_source : 1'b0;

  ECLKSYNCB u_tx_eclk (.ECLKI(edge_source), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  logic rx_eclk, rx_sclk;

  ECLKSYNCB u_rx_eclk (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_rx_divider (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // resets: asserted at once, released on the domain clock
  logic tx_rst, rx_rst;
  logic [2:0] user_chain = '0, tx_chain = '0, rx_chain = '0;

  always @(posedge user_clk or posedge user_rst_in)
    user_chain <= user_rst_in ? 3'b000 : {user_chain[1:0], 1'b1};
  always @(posedge tx_sclk or posedge tx_rst_in)
    tx_chain <= tx_rst_in ? 3'b000 : {tx_chain[1:0], 1'b1};
  always @(posedge rx_sclk or posedge rx_rst_in or negedge clock_present)
    rx_chain <= (rx_rst_in || !clock_present) ? 3'b000 : {rx_chain[1:0], 1'b1};

  assign user_rst = !user_chain[2];
  assign tx_rst   = !tx_chain[2];
  assign rx_rst   = !rx_chain[2];

  // activity monitor
  link_activity_monitor u_monitor (
    .rx_clk (rx_sclk), .eng_clk (user_clk), .eng_rst (user_rst), .clock_present (clock_present)
  );

  // receiver
  logic [15:0] rx_beat;
  logic [3:0]  delay_loadn, delay_move, delay_direction, delay_limit;
  logic        rx_write, rx_locked, rx_peer_locked, rx_training;
  fifo_word_t  rx_word;
  logic        format_error, crc_error, rx_status_toggle;
  logic [1:0]  loss_cause;

  link_rx_io u_rx_io (
    .sclk (rx_sclk), .eclk (rx_eclk), .rst (rx_rst), .rx_d (rx_d),
    .delay_loadn (delay_loadn), .delay_move (delay_move), .delay_direction (delay_direction),
    .delay_limit (delay_limit), .beat (rx_beat)
  );

  link_rx #(.ACCEPT_MAPS(MAC)) u_rx (
    .clk (rx_sclk), .rst (rx_rst), .beat (rx_beat),
    .delay_loadn (delay_loadn), .delay_move (delay_move), .delay_direction (delay_direction),
    .fifo_write (rx_write), .fifo_data (rx_word),
    .locked (rx_locked), .peer_locked (rx_peer_locked), .training (rx_training),
    .format_error (format_error), .crc_error (crc_error), .loss_cause (loss_cause),
    .status_toggle (rx_status_toggle)
  );

  // receive FIFO: the write side also resets while the receiver trains
  logic rx_fifo_wr_rst, rx_fifo_rd_rst;
  logic rx_full, rx_overflow, rx_wr_in_reset, rx_empty, rx_valid, rx_overflow_user;
  logic [15:0] rx_dropped;

  always_ff @(posedge rx_sclk)
    rx_fifo_wr_rst <= rx_rst || rx_training;

  assign rx_fifo_rd_rst = user_rst || !clock_present;

  async_fifo u_rx_fifo (
    .wr_clk (rx_sclk), .wr_rst (rx_fifo_wr_rst), .wr_en (rx_write), .wr_data (rx_word),
    .wr_full (rx_full), .wr_overflow (rx_overflow), .wr_in_reset (rx_wr_in_reset),
    .rd_clk (user_clk), .rd_rst (rx_fifo_rd_rst), .rd_en (1'b1), .rd_data (received_word),
    .rd_valid (received), .rd_empty (rx_empty), .rd_in_reset (rx_fifo_in_reset),
    .rd_dropped (rx_dropped), .rd_overflow (rx_overflow_user)
  );

  // lock state reaches the user domain, and from there the transmitter
  logic locked_sync, peer_sync;

  link_sync_bit #(.WIDTH(2)) u_lock_sync (
    .clk (user_clk), .in ({rx_locked, rx_peer_locked}), .out ({locked_sync, peer_sync})
  );

  assign rx_locked_user   = locked_sync && clock_present;
  assign peer_locked_user = peer_sync && clock_present;

  // transmitter
  logic       tx_read, tx_valid, tx_empty, tx_full_unused, tx_overflow, tx_wr_in_reset, tx_rd_in_reset;
  fifo_word_t tx_word;
  logic [15:0] tx_beat;
  logic        tx_training;
  logic [15:0] tx_dropped;
  logic        tx_overflow_read;

  async_fifo u_tx_fifo (
    .wr_clk (user_clk), .wr_rst (user_rst), .wr_en (send), .wr_data (send_word),
    .wr_full (send_full), .wr_overflow (tx_overflow), .wr_in_reset (tx_wr_in_reset),
    .rd_clk (tx_sclk), .rd_rst (tx_rst), .rd_en (tx_read), .rd_data (tx_word),
    .rd_valid (tx_valid), .rd_empty (tx_empty), .rd_in_reset (tx_rd_in_reset),
    .rd_dropped (tx_dropped), .rd_overflow (tx_overflow_read)
  );

  link_tx u_tx (
    .clk (tx_sclk), .rst (tx_rst),
    .fifo_empty (tx_empty), .fifo_read (tx_read), .fifo_data (tx_word), .fifo_valid (tx_valid),
    .rx_locked (rx_locked_user), .peer_locked (rx_peer_locked), .status_toggle (rx_status_toggle),
    .beat (tx_beat), .training (tx_training)
  );

  // lanes sent a whole word, five beats, late against the others
  logic [4:0][15:0] beat_line;
  logic [15:0]      line_beat;

  always_ff @(posedge tx_sclk)
    beat_line <= {beat_line[3:0], tx_beat};

  for (genvar lane = 0; lane < 4; lane++) begin : g_late
    assign line_beat[4*lane +: 4] = tx_word_late[lane] ? beat_line[4][4*lane +: 4] : tx_beat[4*lane +: 4];
  end

  link_tx_io u_tx_io (
    .sclk (tx_sclk), .eclk (tx_eclk), .rst (tx_rst), .beat (line_beat), .tx_clk (tx_clk), .tx_d (tx_d)
  );

endmodule
