module skeleton_top (
  input  wire       refclk_25,
  input  wire       rst_n,

  input  wire       qspi_sck,
  input  wire       qspi_cs_n,
  inout  wire [3:0] qspi_io,
  output wire       irq_n,

  input  wire       link0_rx_clk,
  input  wire [3:0] link0_rx_d,
  output wire       link0_tx_clk,
  output wire [3:0] link0_tx_d,

  input  wire       link1_rx_clk,
  input  wire [3:0] link1_rx_d,
  output wire       link1_tx_clk,
  output wire [3:0] link1_tx_d,

  input  wire       link2_rx_clk,
  input  wire [3:0] link2_rx_d,
  output wire       link2_tx_clk,
  output wire [3:0] link2_tx_d
);

  // plls
  logic tx_left_edge, tx_left_clk, tx_left_locked;
  logic eng_clk, ctrl_clk, core_locked;
  logic tx_right_edge, tx_right_clk, tx_right_locked;

  // the left transmit fabric clock is pll_ul clkos because both left dividers serve the receivers
  pll_ul u_pll_ul (
    .clkin  (refclk_25),
    .clkop  (tx_left_edge),
    .clkos  (tx_left_clk),
    .locked (tx_left_locked)
  );

  pll_ur u_pll_ur (
    .clkin  (refclk_25),
    .clkop  (eng_clk),
    .clkos  (ctrl_clk),
    .locked (core_locked)
  );

  pll_lr u_pll_lr (
    .clkin  (refclk_25),
    .clkop  (tx_right_edge),
    .locked (tx_right_locked)
  );

  // domain resets
  logic ctrl_rst, eng_rst, tx_left_rst, tx_right_rst;
  logic [2:0] rx_rst;

  reset_sync u_ctrl_reset     (.clk(ctrl_clk),     .arst_n(rst_n & core_locked),     .rst(ctrl_rst));
  reset_sync u_eng_reset      (.clk(eng_clk),      .arst_n(rst_n & core_locked),     .rst(eng_rst));
  reset_sync u_tx_left_reset  (.clk(tx_left_clk),  .arst_n(rst_n & tx_left_locked),  .rst(tx_left_rst));
  reset_sync u_tx_right_reset (.clk(tx_right_clk), .arst_n(rst_n & tx_right_locked), .rst(tx_right_rst));

  // receivers
  logic [2:0]       rx_sclk;
  logic [2:0][15:0] rx_beat;
  logic [2:0]       rx_parity;
  logic [2:0]       rx_heartbeat;

  for (genvar m = 0; m < 3; m++) begin : g_rx
    logic [15:0] fold;
    logic [5:0]  count;

    reset_sync u_reset (.clk(rx_sclk[m]), .arst_n(rst_n), .rst(rx_rst[m]));

    always_ff @(posedge rx_sclk[m] or posedge rx_rst[m])
      if (rx_rst[m]) begin
        fold  <= '0;
        count <= '0;
      end else begin
        fold  <= fold ^ rx_beat[m];
        count <= count + 1'b1;
      end

    assign rx_parity[m]    = ^fold;
    assign rx_heartbeat[m] = count[5];
  end

  // transmitters
  logic [2:0]       tx_sclk;
  logic [2:0]       tx_rst;
  logic [2:0][15:0] tx_beat;
  logic             tx_right_eclk;

  assign tx_sclk = {tx_right_clk, tx_left_clk, tx_left_clk};
  assign tx_rst  = {tx_right_rst, tx_left_rst, tx_left_rst};

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) u_tx_right_divider (
    .CLKI    (tx_right_eclk),
    .RST     (~(rst_n & tx_right_locked)),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_right_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_tx
    logic [15:0] count;

    always_ff @(posedge tx_sclk[m] or posedge tx_rst[m])
      if (tx_rst[m])
        count <= '0;
      else
        count <= count + 16'(2 * m + 1);

    assign tx_beat[m] = count;
  end

  // link phys
  // nextpnr hands out the two edge clocks of a bank in instance name order, and
  // CLKDIV_Ln only divides ECLKn of banks 6 and 7. The eclk prefixes put link 0
  // receive on bank 7 ECLK0 (CLKDIV_L0), link 1 receive on bank 6 ECLK1
  // (CLKDIV_L1) and link 2 receive on bank 3 ECLK0 (CLKDIV_R0).
  link_rx_phy u_eclk0_link0_rx (
    .rx_clk          (link0_rx_clk),
    .rx_d            (link0_rx_d),
    .divider_reset   (~rst_n),
    .rst             (rx_rst[0]),
    .delay_loadn     (~rx_rst[0]),
    .delay_move      (4'b0000),
    .delay_direction (1'b0),
    .sclk            (rx_sclk[0]),
    .beat            (rx_beat[0])
  );

  link_tx_phy u_eclk1_link0_tx (
    .edge_source (tx_left_edge),
    .sclk        (tx_left_clk),
    .rst         (tx_left_rst),
    .delay_loadn (~tx_left_rst),
    .beat        (tx_beat[0]),
    .eclk        (),
    .tx_clk      (link0_tx_clk),
    .tx_d        (link0_tx_d)
  );

  link_tx_phy u_eclk0_link1_tx (
    .edge_source (tx_left_edge),
    .sclk        (tx_left_clk),
    .rst         (tx_left_rst),
    .delay_loadn (~tx_left_rst),
    .beat        (tx_beat[1]),
    .eclk        (),
    .tx_clk      (link1_tx_clk),
    .tx_d        (link1_tx_d)
  );

  link_rx_phy u_eclk1_link1_rx (
    .rx_clk          (link1_rx_clk),
    .rx_d            (link1_rx_d),
    .divider_reset   (~rst_n),
    .rst             (rx_rst[1]),
    .delay_loadn     (~rx_rst[1]),
    .delay_move      (4'b0000),
    .delay_direction (1'b0),
    .sclk            (rx_sclk[1]),
    .beat            (rx_beat[1])
  );

  link_rx_phy u_eclk0_link2_rx (
    .rx_clk          (link2_rx_clk),
    .rx_d            (link2_rx_d),
    .divider_reset   (~rst_n),
    .rst             (rx_rst[2]),
    .delay_loadn     (~rx_rst[2]),
    .delay_move      (4'b0000),
    .delay_direction (1'b0),
    .sclk            (rx_sclk[2]),
    .beat            (rx_beat[2])
  );

  link_tx_phy u_eclk1_link2_tx (
    .edge_source (tx_right_edge),
    .sclk        (tx_right_clk),
    .rst         (tx_right_rst),
    .delay_loadn (~tx_right_rst),
    .beat        (tx_beat[2]),
    .eclk        (tx_right_eclk),
    .tx_clk      (link2_tx_clk),
    .tx_d        (link2_tx_d)
  );

  // engine
  logic [23:0] eng_count;

  always_ff @(posedge eng_clk or posedge eng_rst)
    if (eng_rst)
      eng_count <= '0;
    else
      eng_count <= eng_count + 1'b1;

  // control status
  logic [1:0][2:0] rx_beat_sync;
  logic [2:0]      rx_beat_last;
  logic [1:0][2:0] rx_parity_sync;
  logic [1:0][2:0] locked_sync;
  logic [1:0]      eng_sync;
  logic [2:0][7:0] rx_silence;
  logic [2:0]      link_lost;
  logic [20:0]     ctrl_count;
  logic            alarm;
  logic            clear_alarm;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      rx_beat_sync   <= '0;
      rx_beat_last   <= '0;
      rx_parity_sync <= '0;
      locked_sync    <= '0;
      eng_sync       <= '0;
      ctrl_count     <= '0;
    end else begin
      rx_beat_sync   <= {rx_beat_sync[0], rx_heartbeat};
      rx_beat_last   <= rx_beat_sync[1];
      rx_parity_sync <= {rx_parity_sync[0], rx_parity};
      locked_sync    <= {locked_sync[0], tx_right_locked, core_locked, tx_left_locked};
      eng_sync       <= {eng_sync[0], eng_count[23]};
      ctrl_count     <= ctrl_count + 1'b1;
    end

  // a link is lost after 255 control cycles without a heartbeat edge
  for (genvar m = 0; m < 3; m++) begin : g_monitor
    always_ff @(posedge ctrl_clk or posedge ctrl_rst)
      if (ctrl_rst)
        rx_silence[m] <= '0;
      else if (rx_beat_sync[1][m] != rx_beat_last[m])
        rx_silence[m] <= '0;
      else if (rx_silence[m] != 8'hff)
        rx_silence[m] <= rx_silence[m] + 1'b1;

    assign link_lost[m] = rx_silence[m] == 8'hff;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)
      alarm <= 1'b0;
    else if (|link_lost || !(&locked_sync[1]))
      alarm <= 1'b1;
    else if (clear_alarm)
      alarm <= 1'b0;

  assign irq_n = ~alarm;

  // host port
  logic [31:0] status;
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;

  assign status = {link_lost, locked_sync[1], rx_parity_sync[1], eng_sync[1], alarm, ctrl_count};

  skeleton_host u_host (
    .clk         (ctrl_clk),
    .rst         (ctrl_rst),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io_in  (qspi_io),
    .qspi_io_out (qspi_io_out),
    .qspi_io_oe  (qspi_io_oe),
    .status      (status),
    .clear_alarm (clear_alarm)
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

endmodule
