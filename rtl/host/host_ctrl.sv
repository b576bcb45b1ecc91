module host_ctrl
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // pins
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // CONTROL to the reset logic
  output logic        eng_soft_reset,
  output logic [2:0]  rx_soft_reset,
  output logic [2:0]  tx_soft_reset,

  // crossing into the engine domain
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_data
);

  logic        access_valid, access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;

  qspi_slave u_slave (
    .clk            (clk),
    .rst            (rst),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_io_in),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // acknowledge synchronizer
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;

  always_ff @(posedge clk)
    acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};

  // The engine side answers every request, during its reset too, so the
  // control side needs no view of the engine reset and never waits for long.
  logic in_flight, acknowledge_last, arrival;

  assign in_flight = request_toggle != acknowledge_sync[1];
  assign arrival   = acknowledge_sync[1] != acknowledge_last;

  // CONTROL and access routing
  logic [6:0]  control;
  logic        waiting, waiting_write;
  logic [15:0] waiting_address;
  logic [31:0] waiting_data;
  logic        take, launch;

  // A request that finds the crossing busy waits in one holding register.
  // At 10 MHz SCK a word takes 800 ns against a round trip of about 130 ns,
  // so the holding register only matters for an out-of-range SCK.
  assign take   = access_valid && access_address != ADDRESS_CONTROL;
  assign launch = !in_flight && waiting;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_address == ADDRESS_CONTROL) begin
        if (access_write)
          control <= access_data[6:0];
        else
          read_data <= {25'd0, control};
      end else begin
        waiting         <= 1'b1;
        waiting_write   <= access_write;
        waiting_address <= access_address;
        waiting_data    <= access_data;
      end
    end

    if (launch) begin
      if (!take)
        waiting <= 1'b0;
      request_toggle  <= ~request_toggle;
      request_write   <= waiting_write;
      request_address <= waiting_address;
      request_data    <= waiting_data;
    end

    // acknowledge data is held by the engine side until the next request
    acknowledge_last <= acknowledge_sync[1];
    if (arrival && !request_write)
      read_data <= acknowledge_data;

    if (rst) begin
      control        <= '0;
      waiting        <= 1'b0;
      request_toggle <= 1'b0;
      read_data      <= '0;
    end
  end

  assign eng_soft_reset = control[0];
  assign rx_soft_reset  = control[3:1];
  assign tx_soft_reset  = control[6:4];

endmodule
