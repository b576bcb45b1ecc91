`timescale 1ps / 1ps

// word checks at the pins
module wire_monitor #(
  parameter string NAME = "wire",
  parameter int SAMPLE_DELAY = 800
) (
  input  logic       eclk,
  input  logic [3:0] lanes,
  input  logic       expect_training,
  input  logic       expect_locked,
  input  logic       enable
);

  import "DPI-C" function void dpi_lanes_word(input int lane0, input int lane1, input int lane2,
                                              input int lane3, output shortint unsigned hi,
                                              output longint unsigned lo);
  import "DPI-C" function int dpi_word_crc_ok(input shortint unsigned hi, input longint unsigned lo);

  logic [3:0][19:0] history = '0;
  int  bit_count = 0;
  int  boundary = -1;
  int  words = 0;
  int  errors = 0;
  int  since_status = 0;
  int  last_seq = -1;
  int  fifo_words = 0;
  int  training_words = 0;
  int  status_words = 0;
  int  idle_words = 0;
  longint last_payload = -1;
  int  settle = 0;
  logic training_seen_low = 1'b0;

  // payload of the last FIFO word and a flag that it arrived, for the testbench
  logic [63:0] fifo_payload;
  logic [3:0]  fifo_kind;
  event        fifo_word;

  function automatic void check(shortint unsigned hi, longint unsigned lo);
    int kind, seq;
    longint unsigned payload;
    kind    = int'(hi[15:12]);
    seq     = int'(hi[11:8]);
    payload = {hi[7:0], lo[63:8]};

    if (dpi_word_crc_ok(hi, lo) == 0) begin
      $display("%s: check byte wrong in word %0d (%h_%h) at %0t", NAME, words, hi, lo, $time);
      errors++;
    end
    if (last_seq >= 0 && seq != ((last_seq + 1) % 16)) begin
      $display("%s: seq %0d after %0d at %0t", NAME, seq, last_seq, $time);
      errors++;
    end
    last_seq = seq;

    if (kind == 2) begin
      status_words++;
      since_status = 0;
      if (settle == 0 && payload != {63'd0, expect_locked}) begin
        $display("%s: status payload %h, receiver locked %b at %0t", NAME, payload, expect_locked, $time);
        errors++;
      end
    end else begin
      since_status++;
      if (since_status > 255) begin
        $display("%s: %0d words without a status word at %0t", NAME, since_status, $time);
        errors++;
      end
    end

    case (kind)
      0: idle_words++;
      1: begin
        training_words++;
        if (payload != (64'hB4D2_E1C3_A596_0F78 ^ {8'h00, 4'(seq), 4'h0, 4'(seq), 4'(seq), 40'h0})) begin
          $display("%s: training payload %h at %0t", NAME, payload, $time);
          errors++;
        end
      end
      2: ;
      default: begin
        fifo_words++;
        if (expect_training && settle == 0) begin
          $display("%s: type %0d sent while training at %0t", NAME, kind, $time);
          errors++;
        end
        fifo_payload = payload;
        fifo_kind = 4'(kind);
        -> fifo_word;
      end
    endcase
    if (kind == 0 && expect_training && settle == 0) begin
      $display("%s: idle sent while training at %0t", NAME, $time);
      errors++;
    end
    words++;
  endfunction

  logic last_training = 1'b1, last_locked = 1'b0;

  always @(posedge eclk or negedge eclk) begin
    shortint unsigned hi;
    longint unsigned lo;
    #(SAMPLE_DELAY);
    for (int lane = 0; lane < 4; lane++)
      history[lane] = {history[lane][18:0], lanes[lane]};
    bit_count++;

    if (!enable) begin
      boundary = -1;
      last_seq = -1;
    end else if (boundary < 0) begin
      if (bit_count > 20) begin
        dpi_lanes_word(int'(history[0]), int'(history[1]), int'(history[2]), int'(history[3]), hi, lo);
        if (dpi_word_crc_ok(hi, lo) != 0 &&
            ((hi[15:12] == 4'h1 && {hi[7:0], lo[63:8]} == 64'hB4D2_E1C3_A596_0F78) ||
             (hi[15:12] == 4'h2 && {hi[7:0], lo[63:9]} == 63'd0))) begin
          boundary = bit_count % 20;
          last_seq = -1;
          since_status = 0;
          check(hi, lo);
        end
      end
    end else if (bit_count % 20 == boundary) begin
      // the transmitter reacts a few words after its inputs change
      if (expect_training != last_training || expect_locked != last_locked)
        settle = 4;
      else if (settle > 0)
        settle--;
      last_training = expect_training;
      last_locked = expect_locked;
      dpi_lanes_word(int'(history[0]), int'(history[1]), int'(history[2]), int'(history[3]), hi, lo);
      check(hi, lo);
    end
  end

endmodule
