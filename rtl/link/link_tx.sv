module link_tx
  import dba_pkg::*;
#(
  parameter int STATUS_INTERVAL = 256
) (
  input  logic        clk,
  input  logic        rst,

  // transmit FIFO read side
  input  logic        fifo_empty,
  output logic        fifo_read,
  input  fifo_word_t  fifo_data,
  input  logic        fifo_valid,

  // own receiver: locked, last peer status, and a toggle per status word received
  input  logic        rx_locked,
  input  logic        peer_locked,
  input  logic        status_toggle,

  output logic [15:0] beat,
  output logic        training,
  output logic [3:0]  trailer_toggle
);

  typedef enum logic [1:0] {
    PICK_IDLE,
    PICK_TRAINING,
    PICK_STATUS,
    PICK_FIFO
  } pick_t;

  logic rx_locked_sync, peer_locked_sync, toggle_sync;

  link_sync_bit #(.WIDTH(3)) u_lock_sync (
    .clk (clk),
    .in  ({rx_locked, peer_locked, status_toggle}),
    .out ({rx_locked_sync, peer_locked_sync, toggle_sync})
  );

  // Training follows the last status word received and nothing else. The peer
  // counts as not locked after a reset of the transmitter until a status word
  // arrives, and the state is kept while the own receiver is out of lock. The
  // peer state is taken two cycles after the toggle, because it crosses beside
  // it.
  logic       toggle_last;
  logic [1:0] arrived;
  logic       peer_state;

  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
    if (rst) begin
      arrived    <= '0;
      peer_state <= 1'b0;
    end else begin
      arrived <= {arrived[0], toggle_sync != toggle_last};
      if (arrived[1])
        peer_state <= peer_locked_sync;
    end
  end

  // word slot, five beats
  logic [2:0] phase;
  logic [3:0] seq;

  always_ff @(posedge clk)
    if (rst || phase == 3'd4)
      phase <= '0;
    else
      phase <= phase + 1'b1;

  // The next slot is chosen at phase 4, a beat before its FIFO data is needed,
  // so that the word read from the block RAM reaches a flop before any logic.
  // The first slot after a reset is chosen in the cycle after the reset.
  logic starting;
  logic choose;

  always_ff @(posedge clk)
    starting <= rst;

  assign choose = phase == 3'd4 || starting;

  // Status cadence. status_due is registered, because it is used only when a
  // slot is chosen and its counter moves only then.
  logic [7:0] since_status;
  logic       sent_locked;
  logic       status_due;

  always_ff @(posedge clk)
    status_due <= since_status == 8'(STATUS_INTERVAL - 1) || sent_locked != rx_locked_sync;

  // choice at phase 4, FIFO word at phase 0, next word at phase 1
  pick_t      pick;
  word_type_t next_kind;
  logic [63:0] next_payload;
  fifo_word_t read_word;
  logic       read_valid;

  // While training, every word in the FIFO is read and dropped, so that no
  // part of a map queued before the training is sent after it. The FIFO
  // ignores a read while it is empty.
  assign fifo_read = !rst && (training || (choose && !status_due));

  // The FIFO output is taken in every cycle without an enable, so that nothing
  // but a route lies between the block RAM and this register.
  always_ff @(posedge clk) begin
    read_word  <= fifo_data;
    read_valid <= fifo_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      training     <= 1'b1;
      pick         <= PICK_TRAINING;
      since_status <= '0;
      sent_locked  <= 1'b0;
    end else if (choose) begin
      training <= !peer_state;
      if (status_due) begin
        pick         <= PICK_STATUS;
        since_status <= '0;
        sent_locked  <= rx_locked_sync;
      end else begin
        since_status <= since_status + 1'b1;
        if (training)
          pick <= PICK_TRAINING;
        else if (!fifo_empty)
          pick <= PICK_FIFO;
        else
          pick <= PICK_IDLE;
      end
    end

    if (phase == 3'd1)
      case (pick)
        PICK_TRAINING: begin
          next_kind    <= WORD_TRAINING;
          next_payload <= training_payload(seq);
        end
        PICK_STATUS: begin
          next_kind    <= WORD_STATUS;
          next_payload <= {63'd0, sent_locked};
        end
        PICK_FIFO:
          if (read_valid) begin
            next_kind    <= read_word.kind;
            next_payload <= read_word.payload;
          end else begin
            next_kind    <= WORD_IDLE;
            next_payload <= '0;
          end
        default: begin
          next_kind    <= WORD_IDLE;
          next_payload <= '0;
        end
      endcase
  end

  // check byte from phase 2 to phase 3, load at phase 4
  logic [7:0]  crc;
  logic [79:0] shift;

  link_crc8 u_crc (
    .clk  (clk),
    .load (phase == 3'd2),
    .bits ({next_kind, seq, next_payload}),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      seq   <= '0;
      shift <= '0;
    end else if (phase == 3'd4) begin
      shift <= {next_kind, seq, next_payload, crc};
      seq   <= seq + 1'b1;
    end else begin
      shift <= {shift[63:0], 16'd0};
    end
  end

  assign beat = shift[79:64];

  // trailers sent, for MAPS_SENT
  // A port's toggle flips when the last beat of its trailer goes to the serializer, the point
  // after which neither training nor a reset takes the word back. The toggles have no reset,
  // because a reset could flip one and count a map that was never sent.
  logic       trailer_loaded;
  logic [1:0] trailer_port;
  /* verilator lint_off PROCASSINIT */
  logic [3:0] trailer_flip = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst)
      trailer_loaded <= 1'b0;
    else if (phase == 3'd4) begin
      trailer_loaded <= next_kind == WORD_MAP_TRAILER;
      trailer_port   <= next_payload[63:62];
    end

    if (phase == 3'd4 && trailer_loaded && !rst)
      trailer_flip[trailer_port] <= !trailer_flip[trailer_port];
  end

  assign trailer_toggle = trailer_flip;

endmodule
