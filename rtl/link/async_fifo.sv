module async_fifo #(
  parameter int WIDTH = $bits(dba_pkg::fifo_word_t),
  parameter int ADDR_BITS = 9,
  parameter int COUNT_BITS = 16,
  parameter int FULL_MARGIN = 0,
  parameter bit WRITER_WAITS = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_almost_full,
  output logic             wr_overflow,
  output logic             wr_in_reset,
  output logic             wr_hold_ahead,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_empty,
  output logic             rd_in_reset,
  output logic [COUNT_BITS-1:0] rd_dropped,
  output logic             rd_overflow
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic pointer_t to_gray(pointer_t value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic count_t count_to_gray(count_t value);
    count_to_gray = value ^ (value >> 1);
  endfunction

  function automatic count_t count_from_gray(count_t value);
    for (int i = COUNT_BITS - 1; i >= 0; i--)
      count_from_gray[i] = (i == COUNT_BITS - 1) ? value[i] : count_from_gray[i+1] ^ value[i];
  endfunction

  // storage, mapped to PDPW16KD
  logic [WIDTH-1:0] memory [DEPTH];

  // Reset handshake. The read side takes the decision: it raises command, the
  // write side zeroes its pointer and acknowledges, the read side zeroes its own
  // pointer, drops command and leaves reset only after the acknowledge falls.
  // A pointer is zeroed only while the other side is known to be held, so a
  // Gray synchronizer never feeds a jump into logic that uses it.
  logic     command, command_early, command_sync;
  logic     acknowledge, acknowledge_sync;
  logic     wr_request, wr_request_sync;

  link_sync_bit u_command_sync     (.clk(wr_clk), .in(command),     .out(command_early));
  link_sync_bit u_acknowledge_sync (.clk(rd_clk), .in(acknowledge), .out(acknowledge_sync));
  link_sync_bit u_request_sync     (.clk(rd_clk), .in(wr_request),  .out(wr_request_sync));

  pointer_t wr_binary, wr_gray, wr_gray_ahead, rd_gray_sync;
  pointer_t rd_binary, rd_gray, wr_gray_sync;

  // write side
  logic     wr_hold, full, write;
  logic     store;
  logic [ADDR_BITS-1:0] store_address;
  logic [WIDTH-1:0]     store_data;
  count_t   dropped, dropped_gray;

  link_sync_bit #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .in  (rd_gray),
    .out (rd_gray_sync)
  );

  // The write side takes the command a cycle after its synchronizer, so that wr_hold_ahead can
  // announce every hold a cycle before it starts. A writer that registers wr_hold_ahead, and
  // that stops itself while wr_rst is high, never offers a word to a held write side.
  always_ff @(posedge wr_clk)
    command_sync <= command_early;

  pointer_t full_pattern;

  assign full_pattern = {~rd_gray_sync[ADDR_BITS -: 2], rd_gray_sync[ADDR_BITS-2:0]};
  assign wr_hold      = wr_rst | wr_request | command_sync;
  assign full         = wr_gray_ahead == full_pattern;
  assign write        = wr_en & ~wr_hold & ~full;

  // almost full with FULL_MARGIN words free, from write pointers that many words ahead
  logic [FULL_MARGIN:0] near_full;

  assign near_full[0] = full;

  for (genvar k = 1; k <= FULL_MARGIN; k++) begin : g_margin
    pointer_t gray_ahead;

    always_ff @(posedge wr_clk)
      if (command_sync)
        gray_ahead <= to_gray(pointer_t'(k));
      else if (write)
        gray_ahead <= to_gray(wr_binary + pointer_t'(k + 1));

    assign near_full[k] = gray_ahead == full_pattern;
  end

  assign wr_almost_full = |near_full;
  assign wr_hold_ahead  = wr_rst | wr_request | command_early;

  always_ff @(posedge wr_clk) begin
    if (wr_rst)
      wr_request <= 1'b1;
    else if (command_sync)
      wr_request <= 1'b0;

    // once raised, the acknowledge stays up until command falls
    acknowledge <= command_sync & (acknowledge | (~wr_rst & ~wr_request));

    // The word is stored one cycle after it is accepted, to keep the EBR
    // inputs on flops, and the pointer the read side sees follows the store.
    if (command_sync) begin
      wr_binary     <= '0;
      wr_gray_ahead <= '0;
      wr_gray       <= '0;
    end else begin
      if (write) begin
        wr_binary     <= wr_binary + 1'b1;
        wr_gray_ahead <= to_gray(wr_binary + 1'b1);
      end
      wr_gray <= wr_gray_ahead;
    end

    store         <= write;
    store_address <= wr_binary[ADDR_BITS-1:0];
    store_data    <= wr_data;

    wr_overflow <= wr_en & ~wr_hold & full;

    // dropped words, Gray coded for the read side and cleared with the pointer
    // A drop is counted from the registered overflow a cycle later, which keeps the full compare
    // and the counter's carry out of one cycle. A drop still registered when the clear comes
    // belongs to the pointers being cleared.
    if (command_sync) begin
      dropped      <= '0;
      dropped_gray <= '0;
    end else if (wr_overflow) begin
      dropped      <= dropped + 1'b1;
      dropped_gray <= count_to_gray(dropped + 1'b1);
    end
  end

  always_ff @(posedge wr_clk)
    if (store)
      memory[store_address] <= store_data;

  assign wr_full     = wr_hold | full;
  assign wr_in_reset = wr_hold;

`ifndef SYNTHESIS
  // a writer that waits for room and for the end of a reset never meets either
  always_ff @(posedge wr_clk)
    if (WRITER_WAITS) begin
      assert (!(wr_en && full))
        else $error("async_fifo: a word written into a full FIFO");
      assert (!(wr_en && wr_hold))
        else $error("async_fifo: a word written while the write side is held");
    end
`endif

  // read side
  typedef enum logic [1:0] {
    RD_RUN     = 2'b00,
    RD_COMMAND = 2'b01,
    RD_RELEASE = 2'b10
  } rd_state_t;

  // command leaves straight from a state flop, so it cannot glitch on its way
  // to the other clock
  (* fsm_encoding = "none" *) rd_state_t rd_state;
  logic      rd_zeroed, rd_hold, read;

  link_sync_bit #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .in  (wr_gray),
    .out (wr_gray_sync)
  );

  assign rd_hold  = rd_rst | (rd_state != RD_RUN);
  assign rd_empty = rd_hold | (rd_gray == wr_gray_sync);
  assign read     = rd_en & ~rd_empty;
  assign command  = rd_state[0];

  always_ff @(posedge rd_clk) begin
    case (rd_state)
      RD_RUN:
        if (rd_rst | wr_request_sync) begin
          rd_state  <= RD_COMMAND;
          rd_zeroed <= 1'b0;
        end

      RD_COMMAND:
        if (acknowledge_sync) begin
          rd_zeroed <= 1'b1;
          // the pointer settles one cycle before command falls
          if (rd_zeroed & ~rd_rst & ~wr_request_sync)
            rd_state <= RD_RELEASE;
        end

      RD_RELEASE:
        if (!acknowledge_sync)
          rd_state <= RD_RUN;

      default:
        rd_state <= RD_COMMAND;
    endcase

    // a reset starts the handshake from any state, so an unknown state at power-up resolves
    if (rd_rst) begin
      rd_state  <= RD_COMMAND;
      rd_zeroed <= 1'b0;
    end

    if (rd_state == RD_COMMAND && acknowledge_sync) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (read) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end

    rd_valid <= read;
  end

  // The read port is always enabled, to keep the empty compare off the EBR
  // clock enable. rd_data holds the word only in the cycle rd_valid is high.
  always_ff @(posedge rd_clk)
    rd_data <= memory[rd_binary[ADDR_BITS-1:0]];

  assign rd_in_reset = rd_hold;

  // dropped-word count in the read domain; a change outside reset is an overflow
  count_t dropped_sync, dropped_last;

  link_sync_bit #(.WIDTH(COUNT_BITS)) u_dropped_sync (
    .clk (rd_clk),
    .in  (dropped_gray),
    .out (dropped_sync)
  );

  always_ff @(posedge rd_clk) begin
    rd_dropped   <= count_from_gray(dropped_sync);
    dropped_last <= rd_dropped;
    rd_overflow  <= !rd_hold && rd_dropped != dropped_last;
  end

endmodule
