module link_rx_io #(
  parameter int DELAY_VALUE = 0
) (
  input  logic        sclk,
  input  logic        eclk,
  input  logic        rst,
  input  logic [3:0]  rx_d,
  input  logic [3:0]  delay_loadn,
  input  logic [3:0]  delay_move,
  input  logic [3:0]  delay_direction,
  output logic [3:0]  delay_limit,
  output logic [15:0] beat
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_VALUE)
    ) delay (
      .A         (rx_d[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     (delay_limit[lane])
    );

    // word alignment is done in the fabric, so ALIGNWD stays low
    IDDRX2F #(
      .GSR ("DISABLED")
    ) capture (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (rst),
      .ALIGNWD (1'b0),
      .Q0      (beat[4*lane+3]),
      .Q1      (beat[4*lane+2]),
      .Q2      (beat[4*lane+1]),
      .Q3      (beat[4*lane])
    );
  end

endmodule
