module link_tx_phy (
  input  logic        edge_source,
  input  logic        sclk,
  input  logic        rst,
  input  logic        delay_loadn,
  input  logic [15:0] beat,
  output logic        eclk,
  output logic        tx_clk,
  output logic [3:0]  tx_d
);

  ECLKSYNCB eclk_sync (
    .ECLKI (edge_source),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  // lane 4 is the forwarded clock, sent as 1010
  logic [4:0][3:0] nibble;
  logic [4:0]      serial;
  logic [4:0]      pad;

  assign nibble[0] = beat[3:0];
  assign nibble[1] = beat[7:4];
  assign nibble[2] = beat[11:8];
  assign nibble[3] = beat[15:12];
  assign nibble[4] = 4'b0101;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    ODDRX2F #(
      .GSR ("DISABLED")
    ) serializer (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (rst),
      .D0   (nibble[lane][0]),
      .D1   (nibble[lane][1]),
      .D2   (nibble[lane][2]),
      .D3   (nibble[lane][3]),
      .Q    (serial[lane])
    );

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (serial[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (pad[lane]),
      .CFLAG     ()
    );
  end

  assign tx_d   = pad[3:0];
  assign tx_clk = pad[4];

endmodule
