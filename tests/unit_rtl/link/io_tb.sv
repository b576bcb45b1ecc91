`timescale 1ps / 1ps

module io_tb;

  logic edge_source = 1'b0;
  logic tx_eclk, tx_sclk, rx_eclk, rx_sclk;
  logic rst = 1'b1;

  always #1667 edge_source = ~edge_source;

  ECLKSYNCB u_tx_eclk (.ECLKI(edge_source), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  // transmitter: a 16-bit LFSR per beat
  logic [15:0] tx_beat = 16'hACE1;
  logic        tx_clk;
  logic [3:0]  tx_d;

  always @(posedge tx_sclk)
    tx_beat <= {tx_beat[14:0], tx_beat[15] ^ tx_beat[13] ^ tx_beat[12] ^ tx_beat[10]};

  link_tx_io u_tx (.sclk(tx_sclk), .eclk(tx_eclk), .rst(rst), .beat(tx_beat), .tx_clk(tx_clk), .tx_d(tx_d));

  // board: the clock arrives 100 ps after the data, the delay lines centre it
  logic       rx_clk;
  logic [3:0] rx_d;
  logic [3:0] loadn = '0, move = '0, direction = '0, limit;
  logic [15:0] rx_beat;

  always @(tx_clk) rx_clk <= #100 tx_clk;
  assign rx_d = tx_d;

  ECLKSYNCB u_rx_eclk (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_rx_divider (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  link_rx_io #(.DELAY_VALUE(30)) u_rx (
    .sclk (rx_sclk), .eclk (rx_eclk), .rst (rst), .rx_d (rx_d),
    .delay_loadn (loadn), .delay_move (move), .delay_direction (direction),
    .delay_limit (limit), .beat (rx_beat)
  );

  // per-lane bit streams in time order, first bit of each nibble first
  bit sent [4][$];
  bit got [4][$];

  always @(posedge tx_sclk)
    for (int lane = 0; lane < 4; lane++)
      for (int i = 3; i >= 0; i--)
        sent[lane].push_back(tx_beat[4*lane+i]);

  always @(posedge rx_sclk)
    if (!rst)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 3; i >= 0; i--)
          got[lane].push_back(rx_beat[4*lane+i]);

  int errors = 0;

  // lag of each lane: received bit k equals sent bit k + lag over the last 200 bits
  function automatic int find_lag(int lane);
    int n;
    n = got[lane].size();
    for (int lag = -200; lag <= 200; lag++) begin
      bit match;
      match = 1'b1;
      for (int k = n - 200; k < n; k++)
        if (k + lag < 0 || k + lag >= sent[lane].size() || got[lane][k] != sent[lane][k + lag]) begin
          match = 1'b0;
          break;
        end
      if (match)
        return lag;
    end
    return 9999;
  endfunction

  task automatic pulse(ref logic [3:0] control, input int lane, input int times);
    repeat (times) begin
      @(posedge rx_sclk) control[lane] = 1'b1;
      @(posedge rx_sclk) control[lane] = 1'b0;
    end
  endtask

  int lag [4];
  int base;

  initial begin
    #20ns loadn = '1;
    #20ns rst = 1'b0;
    #2us;

    for (int lane = 0; lane < 4; lane++)
      lag[lane] = find_lag(lane);
    $display("io_tb: lags %0d %0d %0d %0d", lag[0], lag[1], lag[2], lag[3]);
    if (lag[0] == 9999 || lag[1] != lag[0] || lag[2] != lag[0] || lag[3] != lag[0]) begin
      $display("io_tb: lanes do not arrive intact with one lag");
      errors++;
    end
    base = lag[0];

    // 67 taps of 25 ps move lane 2 by one unit interval
    pulse(move, 2, 67);
    #2us;
    lag[2] = find_lag(2);
    if (lag[2] != base - 1 || find_lag(1) != base) begin
      $display("io_tb: lane 2 lag %0d after one unit interval of delay, expected %0d", lag[2], base - 1);
      errors++;
    end

    // LOADN restores the default delay
    @(posedge rx_sclk) loadn[2] = 1'b0;
    @(posedge rx_sclk) loadn[2] = 1'b1;
    #2us;
    if (find_lag(2) != base) begin
      $display("io_tb: lane 2 lag %0d after LOADN, expected %0d", find_lag(2), base);
      errors++;
    end

    // the limit flag rises at the last tap
    pulse(move, 1, 200);
    if (!limit[1] || limit[0]) begin
      $display("io_tb: limit flags %b at the last tap of lane 1", limit);
      errors++;
    end

    if (errors != 0) begin
      $display("FAIL io_tb");
      $fatal(1);
    end
    $display("PASS io_tb");
    $finish;
  end

endmodule
