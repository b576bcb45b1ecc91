`timescale 1ps / 1ps

module fifo_check #(
  parameter int WR_HALF = 3333,
  parameter int RD_HALF = 5555,
  parameter int SEED = 1,
  parameter bit FIRST_READS = 1'b1,
  parameter string NAME = "fifo"
) (
  input  logic run,
  output logic done,
  output int   errors
);

  localparam int WIDTH = 68;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_clock_on = 1'b1;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_en = 1'b0, rd_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_full, wr_overflow, wr_in_reset;
  logic wr_almost_full, wr_hold_ahead;
  logic [WIDTH-1:0] rd_data;
  logic rd_valid, rd_empty, rd_in_reset;
  logic [15:0] rd_dropped;
  logic rd_overflow;

  always #(WR_HALF) wr_clk = wr_clock_on ? ~wr_clk : 1'b0;
  always #(RD_HALF) rd_clk = ~rd_clk;

  async_fifo dut (.*);

  // word: writer epoch in 31:24, count within the epoch in 23:0; the epoch
  // advances each time the write side leaves reset
  int writer_epoch = 0;
  int written = 0;
  int refused = 0;
  int overflows = 0;
  int epoch_overflows = 0;
  int overflow_pulses = 0;
  int allowed_epoch = 0;
  int expect_count = 0;
  int reads = 0;
  int epochs_read = 0;
  int first_cycle_reads = 0;
  int first_cycle_attempts = 0;
  int first_cycle_writes = 0;
  logic wr_hold_last = 1'b1, rd_hold_last = 1'b1;
  int write_percent = 90;
  int read_percent = 50;

  initial errors = 0;

  // every hold that wr_rst does not start is announced a cycle ahead, and with no margin
  // the FIFO is almost full exactly when it is full
  logic wr_ahead_last = 1'b1;
  int unannounced = 0;

  always @(posedge wr_clk) begin
    if (wr_in_reset && !wr_rst && !wr_ahead_last)
      unannounced <= unannounced + 1;
    if (!wr_in_reset && wr_almost_full != wr_full)
      unannounced <= unannounced + 1;
    wr_ahead_last <= wr_hold_ahead;
  end

  always @(posedge wr_clk) begin
    if (!wr_in_reset && wr_hold_last)
      writer_epoch <= writer_epoch + 1;
    if (wr_in_reset)
      written <= 0;

    if (wr_en && !wr_full) begin
      written <= written + 1;
      if (!wr_in_reset && wr_hold_last)
        first_cycle_writes <= first_cycle_writes + 1;
    end
    if (wr_en && wr_full && !wr_in_reset)
      refused <= refused + 1;
    if (wr_overflow)
      overflows <= overflows + 1;
    if (wr_in_reset)
      epoch_overflows <= 0;
    else if (wr_overflow)
      epoch_overflows <= epoch_overflows + 1;
    wr_hold_last <= wr_in_reset;
  end

  // the writer keeps offering words, and ignores full now and then
  always @(negedge wr_clk) begin
    wr_en   <= run && ($urandom_range(99) < write_percent);
    wr_data <= WIDTH'({8'(writer_epoch + int'(wr_hold_last && !wr_in_reset)), 24'(written)});
  end

  // after each release of the read side only words of the writer's current
  // epoch may appear, in order from count 0
  always @(posedge rd_clk) begin
    if (!rd_in_reset && rd_hold_last) begin
      allowed_epoch <= writer_epoch;
      expect_count  <= 0;
    end

    if (rd_valid) begin
      reads <= reads + 1;
      if (int'(rd_data[31:24]) != allowed_epoch) begin
        $display("%s: word of epoch %0d count %0d read in epoch %0d at %0t",
                 NAME, rd_data[31:24], rd_data[23:0], allowed_epoch, $time);
        errors <= errors + 1;
      end else if (int'(rd_data[23:0]) != expect_count) begin
        $display("%s: count %0d, expected %0d at %0t", NAME, rd_data[23:0], expect_count, $time);
        errors <= errors + 1;
      end
      expect_count <= expect_count + 1;
      if (rd_data[23:0] == 0)
        epochs_read <= epochs_read + 1;
    end

    if (rd_overflow)
      overflow_pulses <= overflow_pulses + 1;

    if (rd_en && !rd_in_reset && rd_hold_last) begin
      first_cycle_attempts <= first_cycle_attempts + 1;
      if (!rd_empty)
        first_cycle_reads <= first_cycle_reads + 1;
    end
    rd_hold_last <= rd_in_reset;
  end

  // the reader always tries the first cycle after its side leaves reset
  always @(negedge rd_clk)
    rd_en <= run && (($urandom_range(99) < read_percent) || (!rd_in_reset && rd_hold_last));

  // resets of either side, alone, overlapping, and with the write clock stopped
  task automatic pulse_wr(int cycles);
    @(negedge wr_clk) wr_rst = 1'b1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst = 1'b0;
  endtask

  task automatic pulse_rd(int cycles);
    @(negedge rd_clk) rd_rst = 1'b1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst = 1'b0;
  endtask

  initial begin
    int unused, seed;
    done = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    unused = $urandom(SEED * 7919 + seed);
    repeat (4) @(negedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait (run);

    for (int round = 0; round < 60; round++) begin
      write_percent = (round % 3 == 0) ? 100 : 90;
      read_percent  = (round % 4 == 1) ? 100 : (round % 4 == 2 ? 20 : 60);
      repeat ($urandom_range(2000, 200)) @(negedge rd_clk);
      case (round % 5)
        0: pulse_wr($urandom_range(20, 1));
        1: pulse_rd($urandom_range(20, 1));
        2: fork
             pulse_wr($urandom_range(12, 1));
             pulse_rd($urandom_range(12, 1));
           join
        3: begin
             // clock absent: read side held in reset while the write clock is stopped
             rd_rst = 1'b1;
             repeat (3) @(negedge rd_clk);
             wr_rst = 1'b1;
             repeat (2) @(negedge wr_clk);
             wr_clock_on = 1'b0;
             repeat (100) @(negedge rd_clk);
             wr_clock_on = 1'b1;
             repeat (3) @(negedge wr_clk);
             wr_rst = 1'b0;
             rd_rst = 1'b0;
           end
        default: begin
             pulse_rd(1);
             repeat ($urandom_range(8)) @(negedge rd_clk);
             pulse_wr(1);
           end
      endcase
    end

    // drain
    write_percent = 0;
    read_percent = 100;
    repeat (2000) @(negedge rd_clk);
    if (expect_count != written) begin
      $display("%s: %0d words written in the last epoch, %0d read", NAME, written, expect_count);
      errors = errors + 1;
    end
    if (int'(rd_dropped) != epoch_overflows || overflow_pulses == 0 || overflow_pulses > overflows) begin
      $display("%s: read side counts %0d dropped, %0d in the epoch, %0d pulses for %0d overflows",
               NAME, rd_dropped, epoch_overflows, overflow_pulses, overflows);
      errors = errors + 1;
    end
    if (unannounced != 0) begin
      $display("%s: %0d cycles held without notice or with almost full apart from full", NAME, unannounced);
      errors = errors + 1;
    end
    if (refused != overflows) begin
      $display("%s: %0d refused writes, %0d overflow pulses", NAME, refused, overflows);
      errors = errors + 1;
    end
    // The transmit FIFO's reader is faster than its writer, so it is always
    // empty in the first cycle after the read side leaves reset.
    if (refused == 0 || first_cycle_attempts < 40 || (FIRST_READS && first_cycle_reads == 0) ||
        first_cycle_writes == 0 || epochs_read < 40) begin
      $display("%s: coverage short: refused %0d, first-cycle read attempts %0d, reads %0d, writes %0d, epochs %0d",
               NAME, refused, first_cycle_attempts, first_cycle_reads, first_cycle_writes, epochs_read);
      errors = errors + 1;
    end
    $display("%s: %0d reads, %0d epochs, %0d overflows, first-cycle read attempts %0d reads %0d writes %0d, %0d errors",
             NAME, reads, epochs_read, overflows, first_cycle_attempts, first_cycle_reads, first_cycle_writes, errors);
    done = 1'b1;
  end

endmodule


module fifo_tb;

  logic run = 1'b0;
  logic done_rx, done_tx;
  int errors_rx, errors_tx;

  // receive FIFO: 150 MHz writer, 90 MHz reader; transmit FIFO the other way
  fifo_check #(.WR_HALF(3333), .RD_HALF(5555), .SEED(11), .NAME("rx fifo")) u_rx (
    .run(run), .done(done_rx), .errors(errors_rx));
  fifo_check #(.WR_HALF(5555), .RD_HALF(3331), .SEED(23), .FIRST_READS(1'b0), .NAME("tx fifo")) u_tx (
    .run(run), .done(done_tx), .errors(errors_tx));

  initial begin
    #100ns run = 1'b1;
    wait (done_rx && done_tx);
    if (errors_rx + errors_tx != 0) begin
      $display("FAIL fifo_tb");
      $fatal(1);
    end
    $display("PASS fifo_tb");
    $finish;
  end

endmodule
