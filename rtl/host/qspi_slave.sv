module qspi_slave (
  input  logic        clk,
  input  logic        rst,

  // pins
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // register accesses
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h38;
  localparam logic [7:0] COMMAND_READ  = 8'hEB;

  typedef enum logic [2:0] {COMMAND, ADDRESS, DUMMY, WRITE_DATA, READ_DATA, IGNORE} phase_t;

  // pin synchronizers
  // The first flop of each input is packed into the pin's input register
  // (IOLOGIC), so that the skew between the input paths is fixed by the I/O
  // cell and not by the placement.
  (* syn_useioff, async_reg = "true" *) logic       sck_input;
  (* syn_useioff, async_reg = "true" *) logic       cs_n_input;
  (* syn_useioff, async_reg = "true" *) logic [3:0] io_input;
  (* async_reg = "true" *) logic       sck_sync;
  (* async_reg = "true" *) logic       cs_n_sync;
  (* async_reg = "true" *) logic [3:0] io_sync;
  logic sck_last;

  // CS is sampled through the reset, because a reset value would show the
  // slave a CS high that the host never gave and let it take up the rest of
  // an abandoned transfer as a new command.
  always_ff @(posedge clk) begin
    sck_input  <= qspi_sck;
    cs_n_input <= qspi_cs_n;
    io_input   <= qspi_io_in;
    if (rst)
      sck_input <= 1'b0;
  end

  always_ff @(posedge clk) begin
    sck_sync  <= sck_input;
    cs_n_sync <= cs_n_input;
    io_sync   <= io_input;
    sck_last  <= sck_sync;
    if (rst) begin
      sck_sync <= 1'b0;
      sck_last <= 1'b0;
    end
  end

  // io_sync holds the lines as sampled with the first SCK-high sample
  logic       selected, sck_rise;
  logic [3:0] nibble;

  assign selected = ~cs_n_sync;
  assign sck_rise = sck_sync & ~sck_last;
  assign nibble   = io_sync;

  // transaction
  phase_t      phase;
  logic [2:0]  count;
  logic        writing;
  logic [27:0] shift_in;
  logic [15:0] address;
  logic [31:0] shift_out;
  logic        drive;

  always_ff @(posedge clk) begin
    access_valid <= 1'b0;

    if (!selected) begin
      phase <= COMMAND;
      count <= '0;
      drive <= 1'b0;
    end else if (sck_rise) begin
      shift_in <= {shift_in[23:0], nibble};
      count    <= count + 1'b1;

      case (phase)
        COMMAND:
          if (count == 3'd1) begin
            count   <= '0;
            writing <= {shift_in[3:0], nibble} == COMMAND_WRITE;
            if ({shift_in[3:0], nibble} == COMMAND_WRITE || {shift_in[3:0], nibble} == COMMAND_READ)
              phase <= ADDRESS;
            else
              phase <= IGNORE;
          end

        ADDRESS:
          if (count == 3'd3) begin
            count <= '0;
            if (writing)
              phase <= WRITE_DATA;
            else
              phase <= DUMMY;
            address <= {shift_in[11:0], nibble};
            if (!writing) begin
              access_valid   <= 1'b1;
              access_write   <= 1'b0;
              access_address <= {shift_in[11:0], nibble};
            end
          end

        WRITE_DATA:
          if (count == 3'd7) begin
            access_valid   <= 1'b1;
            access_write   <= 1'b1;
            access_address <= address;
            access_data    <= {shift_in, nibble};
            address        <= address + 1'b1;
          end

        // the host samples a nibble on the rising edge that moves the slave
        // on to the next one, so each word is loaded on the last edge before it
        DUMMY, READ_DATA:
          if (count == 3'd7) begin
            phase          <= READ_DATA;
            drive          <= 1'b1;
            shift_out      <= read_data;
            access_valid   <= 1'b1;
            access_write   <= 1'b0;
            access_address <= address + 1'b1;
            address        <= address + 1'b1;
          end else begin
            shift_out <= {shift_out[27:0], 4'h0};
          end

        default: ;
      endcase
    end

    // a transfer still selected at the end of a reset is ignored until CS rises
    if (rst) begin
      access_valid <= 1'b0;
      phase        <= IGNORE;
      count        <= '0;
      drive        <= 1'b0;
    end
  end

  assign qspi_io_out = shift_out[31:28];
  assign qspi_io_oe  = drive;

endmodule
