`timescale 1ps / 1ps

module wire_delay #(
  parameter int DELAY = 0
) (
  input  logic in,
  output logic out
);

  initial out = 1'b0;

  always @(in) begin
    automatic logic value = in;
    fork
      begin
        #(DELAY);
        out = value;
      end
    join_none
  end

endmodule


// processor end A, MAC end B
module link_tb;

  import dba_pkg::*;

  logic run_a = 1'b1, run_b = 1'b1;
  logic user_rst_a = 1'b1, user_rst_b = 1'b1;
  logic tx_rst_a = 1'b1, tx_rst_b = 1'b1;
  logic rx_rst_a = 1'b1, rx_rst_b = 1'b1;

  logic       a_tx_clk, b_tx_clk, a_rx_clk, b_rx_clk;
  logic [3:0] a_tx_d, b_tx_d, a_rx_d, b_rx_d;
  logic [3:0] flip_a = '0, flip_b = '0;

  logic a_clk, a_rst, a_send, a_full, a_received, a_fifo_reset, a_locked, a_peer, a_present;
  logic b_clk, b_rst, b_send, b_full, b_received, b_fifo_reset, b_locked, b_peer, b_present;
  fifo_word_t a_send_word, b_send_word, a_word, b_word;

  link_side #(.MAC(1'b0), .EDGE_HALF(1667), .USER_HALF(5556)) u_a (
    .run_tx_clock (run_a), .tx_word_late ('0), .user_rst_in (user_rst_a), .tx_rst_in (tx_rst_a), .rx_rst_in (rx_rst_a),
    .tx_clk (a_tx_clk), .tx_d (a_tx_d), .rx_clk (a_rx_clk), .rx_d (a_rx_d),
    .user_clk (a_clk), .user_rst (a_rst), .send (a_send), .send_word (a_send_word), .send_full (a_full),
    .received (a_received), .received_word (a_word), .rx_fifo_in_reset (a_fifo_reset),
    .rx_locked_user (a_locked), .peer_locked_user (a_peer), .clock_present (a_present)
  );

  link_side #(.MAC(1'b1), .EDGE_HALF(1668), .USER_HALF(4999)) u_b (
    .run_tx_clock (run_b), .tx_word_late (word_late_a), .user_rst_in (user_rst_b), .tx_rst_in (tx_rst_b), .rx_rst_in (rx_rst_b),
    .tx_clk (b_tx_clk), .tx_d (b_tx_d), .rx_clk (b_rx_clk), .rx_d (b_rx_d),
    .user_clk (b_clk), .user_rst (b_rst), .send (b_send), .send_word (b_send_word), .send_full (b_full),
    .received (b_received), .received_word (b_word), .rx_fifo_in_reset (b_fifo_reset),
    .rx_locked_user (b_locked), .peer_locked_user (b_peer), .clock_present (b_present)
  );

  // board: lane skew in ps, lane 3 of B to A more than two unit intervals late
  localparam int SKEW_AB [4] = '{0, 400, 2100, 900};
  localparam int SKEW_BA [4] = '{1200, 0, 300, 3900};

  // lanes that B sends a whole word late against its other lanes
  logic [3:0] word_late_a = '0;

  // transport delays: every edge is scheduled on its own, because a skew
  // longer than one bit must keep every bit
  wire_delay #(.DELAY(300)) u_clock_ab (.in(a_tx_clk), .out(b_rx_clk));
  wire_delay #(.DELAY(700)) u_clock_ba (.in(b_tx_clk), .out(a_rx_clk));

  for (genvar lane = 0; lane < 4; lane++) begin : g_wire
    logic ab, ba;
    wire_delay #(.DELAY(SKEW_AB[lane])) u_ab (.in(a_tx_d[lane]), .out(ab));
    wire_delay #(.DELAY(SKEW_BA[lane])) u_ba (.in(b_tx_d[lane]), .out(ba));
    assign b_rx_d[lane] = ab ^ flip_b[lane];
    assign a_rx_d[lane] = ba ^ flip_a[lane];
  end

  // error injection: a little more than one unit interval inverted on one
  // lane, so that one or two bits are hit
  int injected_a = 0;

  task automatic hit_a(int lane);
    flip_a[lane] = 1'b1;
    #1700;
    flip_a[lane] = 1'b0;
    injected_a++;
  endtask

  // traffic with a running count; the payload carries it twice so that a
  // corrupted word cannot pass as a gap
  function automatic fifo_word_t make(longint count, bit to_mac);
    make.kind    = to_mac ? word_type_t'(4'h8 + 4'(count % 3)) : (count % 7 == 0 ? WORD_MARKER : WORD_REPORT);
    make.payload = {32'(count), ~32'(count)};
  endfunction

  longint sent_a = 0, sent_b = 0;
  int rate_a = 30, rate_b = 30;

  always @(posedge a_clk)
    if (a_send && !a_full)
      sent_a <= sent_a + 1;
  always @(negedge a_clk) begin
    a_send      <= !a_rst && ($urandom_range(99) < rate_a);
    a_send_word <= make(sent_a, 1'b1);
  end

  always @(posedge b_clk)
    if (b_send && !b_full)
      sent_b <= sent_b + 1;
  always @(negedge b_clk) begin
    b_send      <= !b_rst && ($urandom_range(99) < rate_b);
    b_send_word <= make(sent_b, 1'b0);
  end

  // checker of one direction
  int errors = 0;

  // A gap is allowed for 10 us after an injected error, a loss, a FIFO reset
  // or a flush of the far transmitter's FIFO; a word may never go backwards,
  // repeat or arrive corrupted.
  localparam time GAP_WINDOW = 10us;

  // receive side of A, with no word from before a FIFO reset after it
  longint fence_a = -1, armed_a = -1, last_written_a = -1, expect_a = -1;
  time    gap_until_a = 0;
  int     words_a = 0, gaps_a = 0, injected_seen_a = 0;
  logic   wr_hold_last_a = 1'b0;

  always @(posedge u_a.rx_sclk) begin
    if (u_a.rx_write && !u_a.rx_full)
      last_written_a <= longint'(u_a.rx_word.payload[63:32]);
    if (u_a.rx_wr_in_reset && !wr_hold_last_a)
      fence_a <= last_written_a;
    wr_hold_last_a <= u_a.rx_wr_in_reset;
  end

  int   fences_a = 0;
  logic fifo_reset_last_a = 1'b0;

  always @(posedge a_clk) begin
    if (a_fifo_reset) armed_a <= fence_a;
    if (a_fifo_reset && !fifo_reset_last_a) fences_a <= fences_a + 1;
    fifo_reset_last_a <= a_fifo_reset;
    injected_seen_a <= injected_a;
    if (a_fifo_reset || !a_locked || injected_seen_a != injected_a || u_b.tx_wr_in_reset || u_b.tx_rd_in_reset)
      gap_until_a <= $time + GAP_WINDOW;
    if (a_received) begin
      longint count;
      count = longint'(a_word.payload[63:32]);
      words_a <= words_a + 1;
      if (a_word.payload[31:0] != ~a_word.payload[63:32] || a_word != make(count, 1'b0)) begin
        $display("link_tb: A received a corrupted word %h at %0t", a_word, $time);
        errors++;
      end else if (armed_a >= 0 && count <= armed_a) begin
        $display("link_tb: A received stale word %0d (fence %0d) at %0t", count, armed_a, $time);
        errors++;
      end else if (expect_a >= 0 && count != expect_a && !($time < gap_until_a && count > expect_a)) begin
        $display("link_tb: A received %0d, expected %0d at %0t", count, expect_a, $time);
        errors++;
      end
      if (expect_a >= 0 && count != expect_a)
        gaps_a <= gaps_a + 1;
      expect_a <= count + 1;
    end
  end

  // receive side of B
  longint expect_b = -1;
  time    gap_until_b = 0;
  int     words_b = 0;

  always @(posedge b_clk) begin
    if (b_fifo_reset || !b_locked || u_a.tx_wr_in_reset || u_a.tx_rd_in_reset)
      gap_until_b <= $time + GAP_WINDOW;
    if (b_received) begin
      longint count;
      count = longint'(b_word.payload[63:32]);
      words_b <= words_b + 1;
      if (b_word != make(count, 1'b1)) begin
        $display("link_tb: B received a corrupted word %h at %0t", b_word, $time);
        errors++;
      end else if (expect_b >= 0 && count != expect_b && !($time < gap_until_b && count > expect_b)) begin
        $display("link_tb: B received %0d, expected %0d at %0t", count, expect_b, $time);
        errors++;
      end
      expect_b <= count + 1;
    end
  end

  // loss and lock events of A, and its lock attempts after a deskew
  int losses_a = 0, locks_a = 0, crc_errors_a = 0, attempts_a = 0;
  logic locked_last_a = 1'b0;

  always @(posedge u_a.rx_sclk) begin
    if (u_a.u_rx.state == u_a.u_rx.S_DESKEW && u_a.u_rx.skew_found) attempts_a <= attempts_a + 1;
    if (u_a.u_rx.locked && !locked_last_a) locks_a <= locks_a + 1;
    if (!u_a.u_rx.locked && locked_last_a) losses_a <= losses_a + 1;
    if (u_a.u_rx.crc_error) crc_errors_a <= crc_errors_a + 1;
    locked_last_a <= u_a.u_rx.locked;
  end

  task automatic expect_up(string what, time limit);
    time start;
    start = $time;
    while (!(a_locked && a_peer && b_locked && b_peer)) begin
      #1us;
      if ($time - start > limit) begin
        $display("link_tb: link not up %0t after %s", limit, what);
        errors++;
        return;
      end
    end
    $display("link_tb: link up %0t after %s", $time - start, what);
  endtask

  task automatic check(string what, bit condition);
    if (!condition) begin
      $display("link_tb: check failed: %s", what);
      errors++;
    end
  endtask

  int before_losses, before_words;

  initial begin
    int seed, unused;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    unused = $urandom(seed);

    #50ns;
    {user_rst_a, user_rst_b, tx_rst_a, tx_rst_b, rx_rst_a, rx_rst_b} = '0;

    // training from reset; each lane's eye must be about one unit interval of
    // 25 ps taps wide
    expect_up("reset", 400us);
    for (int lane = 0; lane < 4; lane++) begin
      $display("link_tb: A lane %0d eye %0d taps from tap %0d, slip %0d, skew %0d", lane,
               u_a.u_rx.best_length[lane], u_a.u_rx.best_start[lane], u_a.u_rx.slip[lane],
               u_a.u_rx.skew[lane]);
      check("eye width", u_a.u_rx.best_length[lane] >= 60 && u_a.u_rx.best_length[lane] <= 70);
    end
    #100us;
    check("clean traffic reaches A", words_a > 1000 && gaps_a == 0);
    check("clean traffic reaches B", words_b > 1000);
    check("no loss in clean traffic", losses_a == 0);

    // single errors, far apart: words dropped, lock kept
    before_losses = losses_a;
    for (int i = 0; i < 5; i++) begin
      hit_a(i % 4);
      #20us;
    end
    check("single errors counted", crc_errors_a >= 5);
    check("single errors keep lock", losses_a == before_losses);

    // eight errors within 256 words: loss and relock
    for (int i = 0; i < 8; i++) begin
      hit_a(i % 4);
      #500ns;
    end
    #2us;
    check("burst of errors is a loss", losses_a == before_losses + 1);
    check("loss cause is the check byte", u_a.loss_cause == 2'b01);
    expect_up("burst of errors", 400us);
    #50us;

    // MAC transmitter reset: sequence break or errors, loss and relock
    before_losses = losses_a;
    tx_rst_b = 1'b1;
    #30ns tx_rst_b = 1'b0;
    #2us;
    check("transmitter reset is a loss", losses_a == before_losses + 1);
    expect_up("MAC transmitter reset", 400us);
    #50us;

    // forwarded clock stops for 5 us
    run_b = 1'b0;
    #5us;
    check("stopped clock seen", !a_present);
    run_b = 1'b1;
    expect_up("stopped clock", 450us);
    #50us;

    // processor engine-side reset in mid-traffic: the receiver stays locked
    before_words = words_a;
    before_losses = losses_a;
    @(negedge a_clk) user_rst_a = 1'b1;
    #40ns user_rst_a = 1'b0;
    #60us;
    check("traffic after engine reset", words_a > before_words + 100);
    check("receiver locked through an engine reset", losses_a == before_losses);

    // receiver reset in mid-traffic: while it retrains, A goes on sending its
    // words to B with rx_locked = 0 in its status words
    rx_rst_a = 1'b1;
    #100ns rx_rst_a = 1'b0;
    before_words = words_b;
    #40us;
    check("receiver still training", !a_locked);
    check("traffic to the MAC goes on while the receiver trains", words_b > before_words + 500);
    expect_up("receiver reset", 400us);
    #50us;

    // A lane of B to A a whole word out of place, late and then early against the other lanes.
    // The deskew fits the lanes one word wrong, and every training word must fail the check,
    // so A never locks and sweeps again after each attempt.
    for (int round = 0; round < 2; round++) begin
      int before_locks, before_attempts;
      word_late_a = round == 0 ? 4'b1000 : 4'b1011;
      before_locks = locks_a;
      before_attempts = attempts_a;
      rx_rst_a = 1'b1;
      #100ns rx_rst_a = 1'b0;
      #400us;
      $display("link_tb: A with lanes %b a word late: %0d lock attempts, %0d locks", word_late_a,
               attempts_a - before_attempts, locks_a - before_locks);
      check("no lock with a lane a whole word out of place", locks_a == before_locks && !a_locked);
      check("lock attempts with a lane a whole word out of place", attempts_a >= before_attempts + 2);
      word_late_a = '0;
      expect_up("lanes back in place", 400us);
      #50us;
    end

    // peak rate in both directions
    rate_a = 100;
    rate_b = 100;
    #100us;

    check("stale-word fence exercised", fences_a >= 3);
    $display("link_tb: A received %0d words, B %0d; A locks %0d, losses %0d, check-byte errors %0d, fences %0d",
             words_a, words_b, locks_a, losses_a, crc_errors_a, fences_a);
    if (errors != 0) begin
      $display("FAIL link_tb (%0d errors)", errors);
      $fatal(1);
    end
    $display("PASS link_tb");
    $finish;
  end

endmodule
