module skeleton_host (
  input  logic        clk,
  input  logic        rst,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,
  input  logic [31:0] status,
  output logic        clear_alarm
);

  localparam logic [7:0] CLEAR_ALARM = 8'h01;

  // pin synchronizers
  logic [1:0]      sck_sync;
  logic [1:0]      cs_n_sync;
  logic [1:0][3:0] io_sync;
  logic            sck_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_sync  <= '0;
      cs_n_sync <= '1;
      io_sync   <= '0;
      sck_last  <= 1'b0;
    end else begin
      sck_sync  <= {sck_sync[0], qspi_sck};
      cs_n_sync <= {cs_n_sync[0], qspi_cs_n};
      io_sync   <= {io_sync[0], qspi_io_in};
      sck_last  <= sck_sync[1];
    end

  logic selected, sck_rise, sck_fall;

  assign selected = ~cs_n_sync[1];
  assign sck_rise = sck_sync[1] & ~sck_last;
  assign sck_fall = ~sck_sync[1] & sck_last;

  // command byte, then status nibbles on a read
  logic [3:0]  command_high;
  logic [1:0]  nibble_count;
  logic        reading;
  logic        loaded;
  logic [31:0] shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_high <= '0;
      nibble_count <= '0;
      reading      <= 1'b0;
      loaded       <= 1'b0;
      shift        <= '0;
      clear_alarm  <= 1'b0;
    end else begin
      clear_alarm <= 1'b0;
      if (!selected) begin
        nibble_count <= '0;
        reading      <= 1'b0;
        loaded       <= 1'b0;
      end else if (sck_rise && nibble_count < 2) begin
        command_high <= io_sync[1];
        nibble_count <= nibble_count + 1'b1;
        if (nibble_count == 1) begin
          reading     <= command_high[3];
          clear_alarm <= {command_high, io_sync[1]} == CLEAR_ALARM;
        end
      end else if (sck_fall && reading) begin
        shift  <= loaded ? shift << 4 : status;
        loaded <= 1'b1;
      end
    end

  assign qspi_io_out = shift[31:28];
  assign qspi_io_oe  = reading & loaded;

endmodule
