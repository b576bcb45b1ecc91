module link_tx_io (
  input  logic        sclk,
  input  logic        eclk,
  input  logic        rst,
  input  logic [15:0] beat,
  output logic        tx_clk,
  output logic [3:0]  tx_d
);

  // data lanes, most significant bit of each nibble first on the wire
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ODDRX2F #(
      .GSR ("DISABLED")
    ) serializer (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (rst),
      .D0   (beat[4*lane+3]),
      .D1   (beat[4*lane+2]),
      .D2   (beat[4*lane+1]),
      .D3   (beat[4*lane]),
      .Q    (tx_d[lane])
    );
  end

  // forwarded clock, 1010 edge-aligned with the data
  ODDRX2F #(
    .GSR ("DISABLED")
  ) clock_serializer (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk)
  );

endmodule
