`timescale 1ps / 1ps

module tx_tb;

  import dba_pkg::*;

  logic edge_clock = 1'b0, eng_clk = 1'b0;
  logic sclk, eclk;
  logic tx_rst = 1'b1, eng_rst = 1'b1;

  always #1667 edge_clock = ~edge_clock;
  always #5556 eng_clk = ~eng_clk;

  ECLKSYNCB u_eclk (.ECLKI(edge_clock), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  // FIFO from the engine side
  logic       wr_en = 1'b0;
  fifo_word_t wr_data;
  logic       wr_full, wr_overflow, wr_in_reset;
  logic       rd_en, rd_valid, rd_empty, rd_in_reset;
  fifo_word_t rd_data;

  async_fifo u_fifo (
    .wr_clk (eng_clk), .wr_rst (eng_rst), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (wr_full), .wr_overflow (wr_overflow), .wr_in_reset (wr_in_reset),
    .rd_clk (sclk), .rd_rst (tx_rst), .rd_en (rd_en), .rd_data (rd_data),
    .rd_valid (rd_valid), .rd_empty (rd_empty), .rd_in_reset (rd_in_reset)
  );

  logic rx_locked = 1'b0, peer_locked = 1'b0, status_toggle = 1'b0;

  always #5us status_toggle = ~status_toggle;
  logic [15:0] beat;
  logic training;

  link_tx u_tx (
    .clk (sclk), .rst (tx_rst),
    .fifo_empty (rd_empty), .fifo_read (rd_en), .fifo_data (rd_data), .fifo_valid (rd_valid),
    .rx_locked (rx_locked), .peer_locked (peer_locked), .status_toggle (status_toggle),
    .beat (beat), .training (training)
  );

  logic       tx_clk;
  logic [3:0] tx_d;

  link_tx_io u_io (.sclk(sclk), .eclk(eclk), .rst(tx_rst), .beat(beat), .tx_clk(tx_clk), .tx_d(tx_d));

  logic monitor_enable = 1'b0;

  wire_monitor #(.NAME("tx wire")) u_monitor (
    .eclk (eclk), .lanes (tx_d), .expect_training (!peer_locked),
    .expect_locked (rx_locked), .enable (monitor_enable)
  );

  // engine writer: map-like words with a running count in the payload
  longint written = 0;
  int write_percent = 100;

  // start of the write cycle of every FIFO word, and the status words on the wire by then
  longint write_time [longint];
  int     write_status [longint];

  always @(posedge eng_clk)
    if (wr_en && !wr_full) begin
      write_time[written]   = $time - 11112;
      write_status[written] = u_monitor.status_words;
      written <= written + 1;
    end

  always @(negedge eng_clk) begin
    wr_en        <= !eng_rst && ($urandom_range(99) < write_percent);
    wr_data.kind <= word_type_t'(4'h8 + 4'(written % 3));
    wr_data.payload <= 64'(written);
  end

  // every FIFO word must arrive once and in order; after the read side of the
  // FIFO has been in reset, or the transmitter has trained and dropped the
  // words queued, one forward jump is allowed
  longint expected = 0;
  int received = 0, errors_order = 0, jumps = 0;
  logic flushed = 1'b1;

  always @(posedge sclk)
    if (rd_in_reset || training)
      flushed <= 1'b1;

  // Transmit latency of the slow writer's words, from the write cycle to the
  // sample of the last bit. Only words written after the previous FIFO word had
  // left and passed by no status word are taken, because the bound counts
  // neither a queue nor a status slot. The bound is the budget's less the
  // synchronizer's third cycle, which the models cannot take.
  localparam longint LATENCY_BOUND = 2 * 11112 + 18 * 6668 + 6668 / 2;
  logic   measuring = 1'b0;
  longint last_arrival = 0, latency_least = -1, latency_most = -1;
  int     latency_words = 0, errors_latency = 0;

  always @(u_monitor.fifo_word) begin
    longint payload, latency;
    payload = longint'(u_monitor.fifo_payload);
    if (measuring && write_time.exists(payload) && write_time[payload] > last_arrival &&
        write_status[payload] == u_monitor.status_words) begin
      latency = $time - write_time[payload];
      latency_words++;
      if (latency_least < 0 || latency < latency_least)
        latency_least = latency;
      if (latency > latency_most)
        latency_most = latency;
      if (latency > LATENCY_BOUND) begin
        $display("tx_tb: payload %0d took %0d ps from the FIFO write to the pins, bound %0d ps",
                 payload, latency, LATENCY_BOUND);
        errors_latency++;
      end
    end
    last_arrival = $time;
  end

  always @(u_monitor.fifo_word) begin
    if (longint'(u_monitor.fifo_payload) != expected) begin
      if (flushed && longint'(u_monitor.fifo_payload) > expected) begin
        flushed = 1'b0;
        jumps++;
      end else begin
        $display("tx_tb: payload %0d, expected %0d at %0t", u_monitor.fifo_payload, expected, $time);
        errors_order++;
      end
    end
    if (u_monitor.fifo_kind != 4'(4'h8 + 4'(u_monitor.fifo_payload % 3))) begin
      $display("tx_tb: kind %h for payload %0d", u_monitor.fifo_kind, u_monitor.fifo_payload);
      errors_order++;
    end
    expected = longint'(u_monitor.fifo_payload) + 1;
    received++;
  end

  initial begin
    repeat (4) @(posedge eng_clk);
    eng_rst = 1'b0;
    repeat (4) @(posedge sclk);
    tx_rst = 1'b0;
    monitor_enable = 1'b1;

    // training, own receiver locked, then traffic once the peer reports lock
    #20us rx_locked = 1'b1;
    #20us peer_locked = 1'b1;
    status_toggle = ~status_toggle;
    #200us;

    // peer reports loss, maps must stop, then resume
    peer_locked = 1'b0;
    status_toggle = ~status_toggle;
    #20us peer_locked = 1'b1;
    status_toggle = ~status_toggle;
    #50us;

    // own receiver out of lock: traffic goes on with rx_locked = 0 in the status
    rx_locked = 1'b0;
    #30us rx_locked = 1'b1;
    #20us;

    // slow writer: gaps filled with idle, and the transmit latency measured
    write_percent = 3;
    #1us measuring = 1'b1;
    #49us write_percent = 100;
    measuring = 1'b0;

    // transmitter reset in mid-traffic, the monitor re-aligns afterwards
    @(negedge sclk) tx_rst = 1'b1;
    monitor_enable = 1'b0;
    repeat (7) @(negedge sclk);
    tx_rst = 1'b0;
    monitor_enable = 1'b1;
    #100us;

    // engine reset alone
    @(negedge eng_clk) eng_rst = 1'b1;
    repeat (3) @(negedge eng_clk);
    eng_rst = 1'b0;
    #100us;

    $display("tx_tb: %0d words, %0d FIFO words (%0d written, %0d jumps), %0d training, %0d status, %0d idle, errors %0d + %0d + %0d",
             u_monitor.words, received, written, jumps, u_monitor.training_words, u_monitor.status_words,
             u_monitor.idle_words, u_monitor.errors, errors_order, errors_latency);
    $display("tx_tb: transmit latency of %0d words from an empty FIFO, %0d to %0d ps, bound %0d ps",
             latency_words, latency_least, latency_most, LATENCY_BOUND);
    if (u_monitor.errors + errors_order + errors_latency != 0 || received < 10000 || u_monitor.idle_words == 0 ||
        u_monitor.status_words < 20 || latency_words < 50) begin
      $display("FAIL tx_tb");
      $fatal(1);
    end
    $display("PASS tx_tb");
    $finish;
  end

endmodule
