module dba_link
  import dba_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 9
) (
  input  logic        eng_clk,
  input  logic        eng_rst,
  input  logic        monitor_rst,

  // receive domain
  input  logic        rx_sclk,
  input  logic        rx_rst,
  input  logic [15:0] rx_beat,
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic [3:0]  delay_direction,

  // transmit domain
  input  logic        tx_sclk,
  input  logic        tx_rst,
  output logic [15:0] tx_beat,

  // engine domain
  output logic        clock_present,
  output logic        rx_locked,
  output logic        peer_locked,
  output logic        format_error,
  output logic        rx_overflow_read,

  output logic        arrival_valid,
  output logic [1:0]  arrival_port,
  output logic [31:0] arrival_frame,

  input  logic        rx_read,
  output fifo_word_t  rx_word,
  output logic        rx_valid,
  output logic        rx_empty,
  output logic        rx_in_reset,

  input  logic        tx_write,
  input  fifo_word_t  tx_word,
  output logic        tx_full,
  output logic        tx_in_reset,
  output logic        tx_training,
  output logic [3:0]  maps_sent,
  output logic [3:0]  maps_dropped,
  output logic [3:0]  maps_lost,
  output logic [3:0][8:0] lost_count
);

  // forwarded clock activity
  // The monitor takes only the pin and PLL reset, so that an engine reset
  // leaves the receivers locked.
  link_activity_monitor u_monitor (
    .rx_clk        (rx_sclk),
    .eng_clk       (eng_clk),
    .eng_rst       (monitor_rst),
    .clock_present (clock_present)
  );

  // receiver
  logic       rx_write, rx_locked_raw, rx_peer_locked, rx_training;
  fifo_word_t rx_write_word;
  logic       rx_format_error, rx_crc_error, rx_status_toggle;
  logic [1:0] rx_loss_cause;

  link_rx #(
    .ACCEPT_MAPS (1'b0)
  ) u_rx (
    .clk             (rx_sclk),
    .rst             (rx_rst),
    .beat            (rx_beat),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .fifo_write      (rx_write),
    .fifo_data       (rx_write_word),
    .locked          (rx_locked_raw),
    .peer_locked     (rx_peer_locked),
    .training        (rx_training),
    .format_error    (rx_format_error),
    .crc_error       (rx_crc_error),
    .loss_cause      (rx_loss_cause),
    .status_toggle   (rx_status_toggle)
  );

  // receive FIFO, write side also held while the receiver trains
  logic rx_fifo_wr_rst, rx_fifo_rd_rst;
  logic rx_full, rx_almost_full, rx_overflow, rx_wr_in_reset, rx_hold_ahead;
  logic [15:0] rx_dropped_count;

  always_ff @(posedge rx_sclk)
    rx_fifo_wr_rst <= rx_rst || rx_training;

  assign rx_fifo_rd_rst = eng_rst || !clock_present;

  async_fifo #(
    .ADDR_BITS (FIFO_ADDR_BITS)
  ) u_rx_fifo (
    .wr_clk      (rx_sclk),
    .wr_rst      (rx_fifo_wr_rst),
    .wr_en       (rx_write),
    .wr_data     (rx_write_word),
    .wr_full        (rx_full),
    .wr_almost_full (rx_almost_full),
    .wr_overflow    (rx_overflow),
    .wr_in_reset    (rx_wr_in_reset),
    .wr_hold_ahead  (rx_hold_ahead),
    .rd_clk      (eng_clk),
    .rd_rst      (rx_fifo_rd_rst),
    .rd_en       (rx_read),
    .rd_data     (rx_word),
    .rd_valid    (rx_valid),
    .rd_empty    (rx_empty),
    .rd_in_reset (rx_in_reset),
    .rd_dropped  (rx_dropped_count),
    .rd_overflow (rx_overflow_read)
  );

  // marker arrivals into the engine domain
  // Every marker that the RX FIFO accepts flips the toggle and leaves its port and frame in the
  // register that the toggle's new value names, which the next marker leaves alone. Only accepted
  // words count, so that ingest takes the same markers in the same order, and the toggle has no
  // reset for the reason given below for the format toggle.
  // The accepted marker is registered once before the toggle and the held copy take it, because
  // the FIFO's full compare and write decision leave no time for their clock enables in the same
  // receive cycle. The register starts at zero like the toggle, so that no unknown first value
  // can flip it.
  /* verilator lint_off PROCASSINIT */
  logic arrival_toggle = 1'b0;
  logic arrival_accepted = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [33:0]      arrival_marker;
  logic [1:0][33:0] arrival_held;

  always_ff @(posedge rx_sclk) begin
    arrival_accepted <= rx_write && !rx_full && rx_write_word.kind == WORD_MARKER;
    arrival_marker   <= {rx_write_word.payload[63:62], rx_write_word.payload[31:0]};
  end

  always_ff @(posedge rx_sclk)
    if (arrival_accepted) begin
      arrival_toggle                <= !arrival_toggle;
      arrival_held[!arrival_toggle] <= arrival_marker;
    end

  logic arrival_seen, arrival_last;

  link_sync_bit u_arrival_sync (
    .clk (eng_clk),
    .in  (arrival_toggle),
    .out (arrival_seen)
  );

  always_ff @(posedge eng_clk) begin
    arrival_last                  <= arrival_seen;
    arrival_valid                 <= !eng_rst && arrival_seen != arrival_last;
    {arrival_port, arrival_frame} <= arrival_held[arrival_seen];
  end

  // lock state into the engine domain
  // The status toggle takes the same hops as peer_locked, so that the
  // transmitter sees the two side by side. The lock state is registered after
  // the clock check, because it fans out across the die to the scheduler and
  // the host, and because the transmitter synchronizes it again.
  logic locked_sync, peer_sync, status_sync, status_toggle;

  link_sync_bit #(.WIDTH(3)) u_lock_sync (
    .clk (eng_clk),
    .in  ({rx_locked_raw, rx_peer_locked, rx_status_toggle}),
    .out ({locked_sync, peer_sync, status_sync})
  );

  always_ff @(posedge eng_clk) begin
    rx_locked     <= locked_sync && clock_present;
    peer_locked   <= peer_sync && clock_present;
    status_toggle <= status_sync;
  end

  // The flags above also fan out to the scheduler and the host. The
  // transmitter takes them from a copy with no other load, so that the placer
  // can put it beside the transmitter's synchronizer.
  logic [2:0] tx_status;

  always_ff @(posedge eng_clk)
    tx_status <= {rx_locked, peer_locked, status_toggle};

  // format errors cross as a toggle
  // The toggle has no reset, because a reset could flip it and count an error
  // that never happened. Errors come at most once per word, five receive cycles.
  /* verilator lint_off PROCASSINIT */
  logic format_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic format_sync, format_last;

  always_ff @(posedge rx_sclk)
    if (rx_format_error)
      format_toggle <= ~format_toggle;

  link_sync_bit u_format_sync (
    .clk (eng_clk),
    .in  (format_toggle),
    .out (format_sync)
  );

  always_ff @(posedge eng_clk) begin
    format_last  <= format_sync;
    format_error <= !monitor_rst && format_sync != format_last;
  end

  // transmit FIFO
  // The streamer registers tx_full and tx_in_reset before it uses them, so both are announced a
  // cycle ahead. tx_full rises with one word still free, the word that the streamer can write
  // while its copy is a cycle old, and tx_in_reset rises a cycle before the write side is held.
  logic       tx_read, tx_valid, tx_empty, tx_overflow, tx_rd_in_reset, tx_overflow_read;
  logic       tx_wr_full, tx_wr_in_reset;
  fifo_word_t tx_read_word;
  logic [15:0] tx_dropped_count;
  logic        training;

  async_fifo #(
    .ADDR_BITS    (FIFO_ADDR_BITS),
    .FULL_MARGIN  (1),
    .WRITER_WAITS (1'b1)
  ) u_tx_fifo (
    .wr_clk         (eng_clk),
    .wr_rst         (eng_rst),
    .wr_en          (tx_write),
    .wr_data        (tx_word),
    .wr_full        (tx_wr_full),
    .wr_almost_full (tx_full),
    .wr_overflow    (tx_overflow),
    .wr_in_reset    (tx_wr_in_reset),
    .wr_hold_ahead  (tx_in_reset),
    .rd_clk      (tx_sclk),
    .rd_rst      (tx_rst),
    .rd_en       (tx_read),
    .rd_data     (tx_read_word),
    .rd_valid    (tx_valid),
    .rd_empty    (tx_empty),
    .rd_in_reset (tx_rd_in_reset),
    .rd_dropped  (tx_dropped_count),
    .rd_overflow (tx_overflow_read)
  );

  // transmitter
  logic [3:0] sent_toggle, late_toggle, dropped_toggle;

  link_tx u_tx (
    .clk         (tx_sclk),
    .rst         (tx_rst),
    .fifo_empty  (tx_empty),
    .fifo_read   (tx_read),
    .fifo_data   (tx_read_word),
    .fifo_valid  (tx_valid),
    .rx_locked     (tx_status[2]),
    .peer_locked   (tx_status[1]),
    .status_toggle (tx_status[0]),
    .beat        (tx_beat),
    .training    (training),
    .sent_toggle    (sent_toggle),
    .late_toggle    (late_toggle),
    .dropped_toggle (dropped_toggle)
  );

  // training into the engine domain, where the streamer discards maps
  link_sync_bit u_training_sync (
    .clk (eng_clk),
    .in  (training),
    .out (tx_training)
  );

  // trailer outcomes into the engine domain, one toggle per port and outcome
  logic [3:0] sent_seen, sent_last, late_seen, late_last, dropped_seen, dropped_last;

  link_sync_bit #(.WIDTH(8)) u_trailer_sync (
    .clk (eng_clk),
    .in  ({late_toggle, sent_toggle}),
    .out ({late_seen, sent_seen})
  );

  link_sync_bit #(.WIDTH(4)) u_dropped_sync (
    .clk (eng_clk),
    .in  (dropped_toggle),
    .out (dropped_seen)
  );

  logic [3:0] on_time_sent;

  always_ff @(posedge eng_clk) begin
    sent_last    <= sent_seen;
    late_last    <= late_seen;
    dropped_last <= dropped_seen;
    on_time_sent <= eng_rst ? '0 : sent_seen ^ sent_last;
    maps_sent    <= eng_rst ? '0 : (sent_seen ^ sent_last) | (late_seen ^ late_last);
    maps_dropped <= eng_rst ? '0 : dropped_seen ^ dropped_last;
  end

  // trailers lost in a TX FIFO reset
  // Each port counts the trailers written without the late flag that have been neither sent nor
  // dropped. A transmitter reset empties the FIFO and the transmitter's own registers without a
  // word read, so the trailers still counted when the write side leaves its hold are lost. The
  // hold ends two clock crossings after the transmitter reset, and every toggle flipped before the
  // reset has reached this count by then. Outcomes of trailers from before an engine reset can
  // still arrive after it, so the count stops at zero.
  logic       written_valid, written_late;
  logic [1:0] written_port;
  logic [1:0] hold_seen;

  always_ff @(posedge eng_clk) begin
    written_valid <= tx_write && tx_word.kind == WORD_MAP_TRAILER;
    written_late  <= tx_word.payload[61];
    written_port  <= tx_word.payload[63:62];
    hold_seen     <= {hold_seen[0], tx_wr_in_reset};
  end

  logic hold_end;

  assign hold_end = hold_seen[1] && !hold_seen[0];

  for (genvar q = 0; q < 4; q++) begin : g_outstanding
    logic [8:0] outstanding, settled;
    logic       written;
    logic [1:0] resolved;

    assign written  = written_valid && !written_late && written_port == 2'(q);
    assign resolved = 2'(on_time_sent[q]) + 2'(maps_dropped[q]);
    assign settled  = outstanding + 9'(written) < 9'(resolved) ? '0 : outstanding + 9'(written) - 9'(resolved);

    always_ff @(posedge eng_clk) begin
      maps_lost[q]  <= !eng_rst && hold_end && outstanding != '0;
      lost_count[q] <= outstanding;

      if (eng_rst)
        outstanding <= '0;
      else if (hold_end)
        outstanding <= 9'(written);
      else
        outstanding <= settled;
    end
  end

endmodule
