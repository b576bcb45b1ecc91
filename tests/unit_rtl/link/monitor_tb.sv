`timescale 1ps / 1ps

module monitor_tb;

  logic rx_clk = 1'b0, eng_clk = 1'b0, eng_rst = 1'b1;
  logic rx_run = 1'b1;
  logic clock_present;
  int   errors = 0;

  always #3333 rx_clk = rx_run ? ~rx_clk : 1'b0;
  always #5556 eng_clk = ~eng_clk;

  link_activity_monitor u_monitor (.*);

  task automatic expect_state(string what, logic state);
    if (clock_present !== state) begin
      $display("monitor_tb: %s: clock_present %b at %0t", what, clock_present, $time);
      errors++;
    end
  endtask

  // stop the receive clock for a number of engine cycles
  task automatic stop_for(int eng_cycles);
    @(posedge rx_clk) rx_run = 1'b0;
    repeat (eng_cycles) @(posedge eng_clk);
    rx_run = 1'b1;
  endtask

  time stopped_at, absent_at, restarted_at;

  initial begin
    repeat (3) @(posedge eng_clk);
    eng_rst = 1'b0;

    // present from an engine reset, absent after a gap, present again after
    // 256 cycles of toggling
    expect_state("after engine reset", 1'b1);
    @(posedge rx_clk) rx_run = 1'b0;
    wait (!clock_present);
    rx_run = 1'b1;
    restarted_at = $time;
    repeat (200) @(posedge eng_clk);
    expect_state("too early after restart", 1'b0);
    wait (clock_present);
    $display("monitor_tb: present %0d ns after restart", ($time - restarted_at) / 1000);

    // a short stop is not an absence
    stop_for(40);
    repeat (100) @(posedge eng_clk);
    expect_state("short stop", 1'b1);

    // a long stop is seen within 64 cycles of the last toggle plus the synchronizer
    @(posedge rx_clk) rx_run = 1'b0;
    stopped_at = $time;
    wait (!clock_present);
    absent_at = $time;
    $display("monitor_tb: absent %0d ns after the clock stopped", (absent_at - stopped_at) / 1000);
    if (absent_at - stopped_at > 64'(64 + 8 + 4) * 11112 || absent_at - stopped_at < 64'(64 - 8) * 11112) begin
      $display("monitor_tb: absence seen after %0t", absent_at - stopped_at);
      errors++;
    end
    repeat (500) @(posedge eng_clk);
    expect_state("stopped clock", 1'b0);

    // bursts shorter than 256 cycles with gaps between them never make it present
    for (int i = 0; i < 4; i++) begin
      rx_run = 1'b1;
      repeat (150) @(posedge eng_clk);
      @(posedge rx_clk) rx_run = 1'b0;
      repeat (80) @(posedge eng_clk);
      expect_state("bursts", 1'b0);
    end

    // steady clock again
    rx_run = 1'b1;
    restarted_at = $time;
    wait (clock_present);
    $display("monitor_tb: present %0d ns after restart", ($time - restarted_at) / 1000);
    if ($time - restarted_at < 64'(256) * 11112) begin
      $display("monitor_tb: present too early");
      errors++;
    end

    // engine reset alone keeps the clock present
    @(negedge eng_clk) eng_rst = 1'b1;
    @(negedge eng_clk) eng_rst = 1'b0;
    repeat (300) @(posedge eng_clk);
    expect_state("engine reset", 1'b1);

    // engine reset with the clock stopped: absent after the gap
    @(posedge rx_clk) rx_run = 1'b0;
    @(negedge eng_clk) eng_rst = 1'b1;
    @(negedge eng_clk) eng_rst = 1'b0;
    repeat (70) @(posedge eng_clk);
    expect_state("engine reset with a stopped clock", 1'b0);

    if (errors != 0) begin
      $display("FAIL monitor_tb");
      $fatal(1);
    end
    $display("PASS monitor_tb");
    $finish;
  end

endmodule
