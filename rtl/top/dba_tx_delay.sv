module dba_tx_delay (
  input  logic       rst,
  input  logic       tx_clk_in,
  input  logic [3:0] tx_d_in,
  output logic       tx_clk,
  output logic [3:0] tx_d
);

  // A DELAYF on every output makes it the first user of its IOLOGIC, as in the
  // receivers. nextpnr hands out the edge clocks of a bank in the order their
  // IOLOGIC were opened, and the instance names set that order.
  logic [4:0] serial, pad;

  assign serial = {tx_clk_in, tx_d_in};

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (serial[lane]),
      .LOADN     (~rst),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (pad[lane]),
      .CFLAG     ()
    );
  end

  assign tx_d   = pad[3:0];
  assign tx_clk = pad[4];

endmodule
