module link_rx_phy (
  input  logic        rx_clk,
  input  logic [3:0]  rx_d,
  input  logic        divider_reset,
  input  logic        rst,
  input  logic        delay_loadn,
  input  logic [3:0]  delay_move,
  input  logic        delay_direction,
  output logic        sclk,
  output logic [15:0] beat
);

  logic eclk;

  // edge clock and divider
  ECLKSYNCB eclk_sync (
    .ECLKI (rx_clk),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (rx_d[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );

    // q0 is the earliest bit on the wire
    IDDRX2F #(
      .GSR ("DISABLED")
    ) capture (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (rst),
      .ALIGNWD (1'b0),
      .Q0      (beat[4*lane]),
      .Q1      (beat[4*lane+1]),
      .Q2      (beat[4*lane+2]),
      .Q3      (beat[4*lane+3])
    );
  end

endmodule
