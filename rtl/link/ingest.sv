module ingest
  import dba_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // receive FIFO read side
  input  logic             fifo_empty,
  output logic             fifo_read,
  input  fifo_word_t       fifo_data,
  input  logic             fifo_valid,
  input  logic             fifo_in_reset,
  input  logic             fifo_overflow,

  // scheduler: open windows, markers and clears of the link's four ports
  input  logic [3:0][1:0]  open_window,
  output logic             marker_valid,
  output logic [1:0]       marker_port,
  output logic [31:0]      marker_frame,
  input  logic             marker_done,
  input  logic             clear_valid,
  input  logic [1:0]       clear_port,
  input  logic             clear_half,
  input  logic             clear_wait,
  output logic             clear_done,

  // host configuration, slots in use per port
  input  logic [3:0][9:0]  slots,

  // report EBRs, port B of the link's EBR in each bank
  output logic [7:0]       report_wr_en,
  output logic [8:0]       report_wr_addr,
  output report_row_t      report_wr_data,

  // statistics
  output logic [3:0]       report_accepted,
  output logic [3:0]       report_rejected,
  output logic             format_error,
  output logic             overflow
);

  // Words read from the FIFO wait in a three-entry queue, so that one word per
  // cycle is read and taken while the read latency is covered. A word in the
  // queue counts as still in the FIFO.
  localparam int DEPTH = 3;

  fifo_word_t queue [DEPTH];
  logic [1:0] count;
  logic       take;
  logic       blocked;

  // clears: every row after a reset, and one port's half on request
  logic       initial_clear;
  logic       clearing;
  logic       cooldown;
  logic [8:0] clear_index;
  logic [1:0] clearing_port;
  logic       clearing_half;

  // drop until the first marker after a reset of the FIFO, hold after a marker
  logic       dropping;
  logic       marker_hold;

  // A clear that the scheduler has requested but not yet issued, because its
  // half is still read or another clear of the link runs, holds the link as
  // well. Otherwise a report of the new window could be written and then
  // erased by the clear of its own half.
  assign blocked   = initial_clear || clearing || clear_valid || clear_wait || marker_hold;
  assign take      = count != '0 && !blocked;
  assign fifo_read = !fifo_empty && !fifo_in_reset && !rst && 3'(count) + 3'(fifo_valid) <= 3'(DEPTH - 1);

  // The slot counts come from the host block across the die and change only
  // in a posted batch, so a copy beside the queue is one cycle late at most.
  // It holds during a reset only so that synthesis does not merge it with the
  // scheduler's copy of the port configuration.
  logic [3:0][9:0] slots_local;

  always_ff @(posedge clk)
    if (!rst)
      slots_local <= slots;

  // head of the queue
  fifo_word_t  head;
  logic [1:0]  head_port, head_window;
  slot_t       head_slot;
  logic        head_fits;

  assign head        = queue[0];
  assign head_port   = head.payload[63:62];
  assign head_window = head.payload[61:60];
  assign head_slot   = head.payload[59:51];
  assign head_fits   = head_window == open_window[head_port] && {1'b0, head_slot} < slots_local[head_port];

  // A report is judged when it is taken and written one cycle later, so that
  // the window and slot compares end in a register beside the queue instead
  // of in the write address, which the placer puts beside the report EBRs.
  logic        judged;
  logic        judged_fits;
  logic [1:0]  judged_port;
  logic        judged_half;
  slot_t       judged_slot;
  logic [23:0] judged_demand;

  always_ff @(posedge clk) begin
    marker_valid    <= 1'b0;
    clear_done      <= 1'b0;
    report_wr_en    <= '0;
    report_accepted <= '0;
    report_rejected <= '0;
    format_error    <= 1'b0;
    overflow        <= fifo_overflow;
    cooldown        <= 1'b0;
    judged          <= 1'b0;

    if (rst) begin
      count         <= '0;
      initial_clear <= 1'b1;
      clearing      <= 1'b0;
      clear_index   <= '0;
      dropping      <= 1'b1;
      marker_hold   <= 1'b0;
    end else begin
      // queue: pop the head when taken, push the word arriving from the FIFO
      if (fifo_in_reset) begin
        count    <= '0;
        dropping <= 1'b1;
      end else begin
        if (take)
          for (int i = 0; i < DEPTH - 1; i++)
            queue[i] <= queue[i+1];
        if (fifo_valid)
          queue[2'(count) - 2'(take)] <= fifo_data;
        count <= count + 2'(fifo_valid) - 2'(take);
      end

      // all rows of both halves after a reset
      if (initial_clear) begin
        report_wr_en   <= '1;
        report_wr_addr <= clear_index;
        report_wr_data <= '0;
        clear_index    <= clear_index + 1'b1;
        if (clear_index == 9'd511)
          initial_clear <= 1'b0;
      end

      // one port's half, 64 rows in every bank, once the half is no longer read
      else if (clearing) begin
        report_wr_en   <= '1;
        report_wr_addr <= {clearing_half, clearing_port, clear_index[5:0]};
        report_wr_data <= '0;
        clear_index    <= clear_index + 1'b1;
        if (clear_index[5:0] == 6'd63) begin
          clearing   <= 1'b0;
          clear_done <= 1'b1;
          cooldown   <= 1'b1;
        end
      end else if (clear_valid && !cooldown) begin
        clearing      <= 1'b1;
        clear_index   <= '0;
        clearing_port <= clear_port;
        clearing_half <= clear_half;
      end

      if (marker_done)
        marker_hold <= 1'b0;

      // the report judged in the previous cycle
      if (judged) begin
        if (judged_fits) begin
          report_wr_en[judged_slot[2:0]] <= 1'b1;
          report_wr_addr  <= {judged_half, judged_port, judged_slot[8:3]};
          report_wr_data.reserved <= '0;
          report_wr_data.present  <= 1'b1;
          report_wr_data.demand   <= judged_demand;
          report_accepted[judged_port] <= 1'b1;
        end else begin
          report_rejected[judged_port] <= 1'b1;
        end
      end

      // the word at the head
      if (take && !fifo_in_reset)
        case (head.kind)
          WORD_MARKER: begin
            marker_valid <= 1'b1;
            marker_port  <= head_port;
            marker_frame <= head.payload[31:0];
            marker_hold  <= 1'b1;
            dropping     <= 1'b0;
          end
          WORD_REPORT:
            if (!dropping) begin
              judged        <= 1'b1;
              judged_fits   <= head_fits;
              judged_port   <= head_port;
              judged_half   <= head_window[0];
              judged_slot   <= head_slot;
              judged_demand <= head.payload[23:0];
            end
          default:
            format_error <= 1'b1;
        endcase
    end
  end

endmodule
