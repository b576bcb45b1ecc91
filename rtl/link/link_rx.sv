module link_rx
  import dba_pkg::*;
#(
  parameter bit ACCEPT_MAPS = 1'b0,
  parameter int SETTLE_BEATS = 16,
  parameter int WINDOW_BEATS = 64,
  parameter int MIN_HITS = 8,
  parameter int LOCK_WORDS = 32,
  parameter int LOCK_TIMEOUT = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] beat,

  // DELAYF of each lane
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic [3:0]  delay_direction,

  // receive FIFO write side
  output logic        fifo_write,
  output fifo_word_t  fifo_data,

  output logic        locked,
  output logic        peer_locked,
  output logic        training,
  output logic        status_toggle,
  output logic        format_error,
  output logic        crc_error,
  output logic [1:0]  loss_cause
);

  localparam int TAPS = 128;

  // The last peer state received is kept through a loss and a reset of the
  // receiver, because the transmitter must go on sending maps while its own
  // receiver is out of lock. Both flops therefore have no reset.
  /* verilator lint_off PROCASSINIT */
  logic last_peer = 1'b0;
  logic last_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign peer_locked   = last_peer;
  assign status_toggle = last_toggle;

  typedef logic [2:0] phase_t;

  // lane bits of the training word, first bit in time at the top, with the
  // seq, its copies and the check byte masked
  function automatic logic [19:0] lane_bits(logic [79:0] word, int lane);
    logic [19:0] bits;
    for (int k = 0; k < 5; k++)
      bits[19-4*k -: 4] = word[64-16*k+4*lane +: 4];
    return bits;
  endfunction

  localparam logic [79:0] TRAINING_WORD = {WORD_TRAINING, 4'h0, TRAINING_PAYLOAD, 8'h00};
  localparam logic [79:0] TRAINING_MASK = {4'hF, 4'h0, ~TRAINING_SEQ_BITS, 8'h00};

  function automatic phase_t phase_plus(phase_t a, phase_t b);
    return (a + b >= 3'd5) ? phase_t'(a + b - 3'd5) : phase_t'(a + b);
  endfunction

  // capture and beat phase
  logic [15:0] beat_q;
  phase_t      phase, phase_q;

  always_ff @(posedge clk) begin
    beat_q  <= beat;
    phase_q <= phase;
    if (rst || phase == 3'd4)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  // Lane alignment is done in the fabric. Each lane looks for its part of the
  // training word at all four bit slips at once, so no slip has to be tried
  // and waited for, and the logic behaves the same in simulation.
  logic [3:0][23:0] history;
  logic [3:0][3:0]  match;
  logic [3:0][1:0]  slip;
  logic [3:0][2:0]  skew;
  logic [3:0][3:0]  aligned;
  logic [3:0][15:0] line;
  logic [3:0][3:0]  deskewed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [19:0] PATTERN = lane_bits(TRAINING_WORD, lane);
    localparam logic [19:0] MASK = lane_bits(TRAINING_MASK, lane);

    always_ff @(posedge clk) begin
      history[lane] <= {history[lane][19:0], beat_q[4*lane +: 4]};

      for (int b = 0; b < 4; b++)
        match[lane][b] <= ((history[lane][b +: 20] ^ PATTERN) & MASK) == '0;

      aligned[lane] <= history[lane][{3'd0, slip[lane]} +: 4];
      line[lane]    <= {line[lane][11:0], aligned[lane]};

      case (skew[lane])
        3'd0:    deskewed[lane] <= aligned[lane];
        3'd1:    deskewed[lane] <= line[lane][3:0];
        3'd2:    deskewed[lane] <= line[lane][7:4];
        3'd3:    deskewed[lane] <= line[lane][11:8];
        default: deskewed[lane] <= line[lane][15:12];
      endcase
    end
  end

  // training sequencer
  typedef enum logic [3:0] {
    S_LOAD,
    S_SETTLE,
    S_MEASURE,
    S_EVALUATE,
    S_ALIGN,
    S_RUN,
    S_RECORD,
    S_MOVE,
    S_CENTER_LOAD,
    S_CENTER_MOVE,
    S_SKEW,
    S_DESKEW,
    S_LOCKING,
    S_LOCKED
  } state_t;

  state_t state;
  logic   aligning;
  logic [6:0] tap;
  logic [6:0] count;
  logic [1:0] pulse;

  // per-lane measurement of one tap: the slip and phase of the matches
  logic [3:0]       key_valid, conflict;
  logic [3:0][4:0]  key;
  logic [3:0][3:0]  hits;
  logic [3:0]       lane_ok;

  // per-lane eye: the longest run of taps with one good key, and the centre
  logic [3:0]       tap_ok, tap_continues, run_active, longer;
  logic             last_tap;

  logic [3:0][4:0]  run_key;
  logic [3:0][6:0]  run_start, best_start;
  logic [3:0][7:0]  run_length, best_length;
  logic [3:0][6:0]  remaining;

  // Decisions on the eye, registered beside the values they test. Each value
  // is still for at least one cycle before the sequencer looks at its flag,
  // and the centring moves pulse in the second and third cycles of a step.
  logic [3:0] to_move;
  logic       centred, eye_found;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      longer[lane]  <= run_length[lane] > best_length[lane];
      to_move[lane] <= remaining[lane] != '0;
    end
    last_tap  <= tap == 7'(TAPS - 1);
    centred   <= remaining == '0;
    eye_found <= best_length[0] != '0 && best_length[1] != '0 && best_length[2] != '0 &&
                 best_length[3] != '0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_ok
    assign lane_ok[lane] = key_valid[lane] && !conflict[lane] && hits[lane] >= 4'(MIN_HITS);
  end

  // matches of each lane as slip and phase, registered before they are counted
  logic [3:0]      seen, seen_several;
  logic [3:0][4:0] seen_key;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] found;
      logic [1:0] b;
      found = match[lane];
      b = '0;
      for (int i = 3; i >= 0; i--)
        if (found[i]) b = 2'(i);
      seen[lane]         <= found != '0;
      seen_several[lane] <= (found & (found - 1'b1)) != '0;
      seen_key[lane]     <= {b, phase_q};
    end

  // Measurement of one tap. It runs from a flag rather than the state, to keep
  // the state decode off the counters, and starts from clear in every window.
  logic measuring, measuring_last;

  always_ff @(posedge clk) begin
    measuring_last <= measuring;
    for (int lane = 0; lane < 4; lane++)
      if (measuring && !measuring_last) begin
        key_valid[lane] <= 1'b0;
        conflict[lane]  <= 1'b0;
        hits[lane]      <= '0;
      end else if (measuring && seen[lane]) begin
        if (seen_several[lane])
          conflict[lane] <= 1'b1;
        if (!key_valid[lane]) begin
          key_valid[lane] <= 1'b1;
          key[lane]       <= seen_key[lane];
          hits[lane]      <= 4'd1;
        end else if (key[lane] == seen_key[lane]) begin
          if (hits[lane] != 4'hF)
            hits[lane] <= hits[lane] + 1'b1;
        end else begin
          conflict[lane] <= 1'b1;
        end
      end
  end

  // word check
  // The word is loaded one cycle after its last beat, so that the load enable
  // of the 80 word flops comes straight from a flop.
  logic        capture, word_valid, check_valid, crc_valid, checked_valid;
  logic [79:0] assembled, word_q;
  logic [79:8] checked;
  phase_t      capture_phase;

  always_ff @(posedge clk) begin
    assembled  <= {assembled[63:0], deskewed[3], deskewed[2], deskewed[1], deskewed[0]};
    capture    <= phase == capture_phase;
    word_valid <= capture;
    if (capture)
      word_q <= assembled;
  end

  // The check byte of the word is computed in two registered steps and
  // compared in a third.
  logic [7:0] crc_value;
  logic       crc_ok;

  link_crc8 u_crc (
    .clk  (clk),
    .load (1'b1),
    .bits (word_q[79:8]),
    .crc  (crc_value)
  );

  always_ff @(posedge clk)
    crc_ok <= crc_value == word_q[7:0];

  // The other checks are registered from the word, which stays for five
  // cycles. The training pattern of the word's own seq is matched in 16-bit
  // pieces first.
  logic [63:0] training_expected;
  logic [4:0]  training_match;

  assign training_expected = training_payload(word_q[75:72]);

  logic       seq_ok, is_accepted, is_status, is_quiet, first_word, training_good, status_good;
  logic [3:0] expected;
  logic [5:0] good_words;

  always_ff @(posedge clk) begin
    check_valid   <= word_valid && (state == S_LOCKING || state == S_LOCKED);
    crc_valid     <= check_valid;
    checked_valid <= crc_valid;
    checked       <= word_q[79:8];
    seq_ok        <= word_q[75:72] == expected;
    is_status     <= word_q[79:76] == WORD_STATUS;
    is_quiet      <= word_q[79:76] == WORD_IDLE || word_q[79:76] == WORD_TRAINING;
    if (ACCEPT_MAPS)
      is_accepted <= word_q[79:76] == WORD_MAP_HEADER || word_q[79:76] == WORD_GRANT ||
                     word_q[79:76] == WORD_MAP_TRAILER;
    else
      is_accepted <= word_q[79:76] == WORD_REPORT || word_q[79:76] == WORD_MARKER;

    for (int piece = 0; piece < 4; piece++)
      training_match[piece] <= word_q[8 + 16*piece +: 16] == training_expected[16*piece +: 16];
    training_match[4] <= word_q[79:76] == WORD_TRAINING;
    first_word        <= good_words == '0;
    training_good     <= training_match == '1 && (first_word || seq_ok);
    status_good       <= is_status && (first_word || seq_ok);
  end

  word_type_t  kind;
  logic [3:0]  seq;
  logic [63:0] payload;

  assign kind    = word_type_t'(checked[79:76]);
  assign seq     = checked[75:72];
  assign payload = checked[71:8];

  // check-byte failures in the last 256 words, cleared while not locked. The clear of these
  // 260 flip-flops is a flip-flop of its own, !locked one cycle later, that drives their LSR
  // inputs with no LUT between, so the lock flip-flop drives one load into this window instead
  // of a high-fanout clear across the die. Words are at least two cycles apart, so no word
  // arrives while the copy lags: the assertion below checks it in every simulation.
  logic [255:0] failures;
  logic [3:0]   failure_count;
  logic         limit_armed, failure_limit, window_clear;

  always_ff @(posedge clk)
    window_clear <= !locked;

  // armed when one more failure makes eight; words are five cycles apart, so
  // the registered flag is current at every word
  assign failure_limit = !crc_ok && limit_armed;

  always_ff @(posedge clk)
    limit_armed <= !failures[255] && failure_count == 4'd7;

  always_ff @(posedge clk)
    if (window_clear) begin
      failures      <= '0;
      failure_count <= '0;
    end else if (checked_valid) begin
      failures      <= {failures[254:0], !crc_ok};
      failure_count <= failure_count + {3'd0, !crc_ok} - {3'd0, failures[255]};
    end

  // lock attempt, with its end conditions registered between words
  logic [10:0] attempt_words;
  logic [3:0]  attempt_failures;
  logic        last_good_word, attempt_over;

  always_ff @(posedge clk) begin
    last_good_word <= good_words == 6'(LOCK_WORDS - 1);
    attempt_over   <= attempt_failures == 4'hF || attempt_words == 11'(LOCK_TIMEOUT - 1);
  end

  // Deskew: the latest lane is the reference, and the others wait up to two
  // beats. The phases stay still from S_ALIGN on, so the search is a chain of
  // registered steps that S_SKEW waits out: candidates, fit per reference, the
  // first fitting reference, and its skews and capture phase. S_ALIGN also
  // stores each phase one-hot, with the reach of the phases that may take it as
  // reference, so a fit or a skew is an AND-OR of ten flops, two LUT levels,
  // where the modulo-5 difference of two binary phases took seven.
  localparam int SKEW_STEPS = 4;

  logic [3:0][2:0]      lane_phase;
  logic [3:0][4:0]      phase_hot, reach;
  logic [3:0][3:0][2:0] skew_of, candidate_skew;
  logic [3:0][2:0]      capture_of, candidate_capture;
  logic [3:0][3:0]      lane_fits;
  logic [3:0]           candidate_ok, chosen;
  logic [3:0][2:0]      chosen_skew;
  logic [2:0]           chosen_capture;
  logic                 skew_found;

  // reference phases p that see a lane of phase q at skew 0, 1 or 2
  function automatic logic [4:0] reach_of(logic [2:0] q);
    logic [4:0] hot;
    hot = 5'b00001 << q;
    return hot | {hot[3:0], hot[4]} | {hot[2:0], hot[4:3]};
  endfunction

  for (genvar reference = 0; reference < 4; reference++) begin : g_candidate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [4:0] wait_one, wait_two;

      assign wait_one = {phase_hot[lane][3:0], phase_hot[lane][4]};
      assign wait_two = {phase_hot[lane][2:0], phase_hot[lane][4:3]};
      assign skew_of[reference][lane] = {1'b0, |(phase_hot[reference] & wait_two),
                                         |(phase_hot[reference] & wait_one)};

      always_ff @(posedge clk)
        lane_fits[reference][lane] <= |(phase_hot[reference] & reach[lane]);
    end
    assign capture_of[reference] = phase_plus(lane_phase[reference], 3'd2);
  end

  always_ff @(posedge clk) begin
    candidate_skew    <= skew_of;
    candidate_capture <= capture_of;
    for (int reference = 0; reference < 4; reference++)
      candidate_ok[reference] <= &lane_fits[reference];

    // the lowest fitting reference wins
    for (int reference = 0; reference < 4; reference++)
      chosen[reference] <= candidate_ok[reference] && (candidate_ok & 4'((1 << reference) - 1)) == '0;

    // chosen is one-hot or zero, so the selection is an OR of masked candidates
    begin
      logic [3:0][2:0] skews;
      logic [2:0]      phase_at_capture;
      skews            = '0;
      phase_at_capture = '0;
      for (int reference = 0; reference < 4; reference++) begin
        skews            = skews | ({12{chosen[reference]}} & candidate_skew[reference]);
        phase_at_capture = phase_at_capture | ({3{chosen[reference]}} & candidate_capture[reference]);
      end
      chosen_skew    <= skews;
      chosen_capture <= phase_at_capture;
    end
    skew_found <= chosen != '0;
  end

  // the FIFO takes the word only with fifo_write, so its data needs no enable
  always_ff @(posedge clk) begin
    fifo_data.kind    <= kind;
    fifo_data.payload <= payload;
  end

  always_ff @(posedge clk) begin
    fifo_write   <= 1'b0;
    format_error <= 1'b0;
    crc_error    <= 1'b0;

    if (rst) begin
      state         <= S_LOAD;
      count         <= '0;
      locked        <= 1'b0;
      loss_cause    <= '0;
      delay_loadn   <= '1;
      delay_move    <= '0;
      capture_phase <= '0;
      measuring     <= 1'b0;
    end else begin
      case (state)
        // all delays back to tap 0, then one tap at a time up to the last
        S_LOAD: begin
          delay_loadn <= '0;
          delay_move  <= '0;
          count       <= count + 1'b1;
          aligning    <= 1'b0;
          tap         <= '0;
          best_length <= '0;
          run_length  <= '0;
          run_active  <= '0;
          pulse       <= '0;
          if (count[1:0] == 2'd3) begin
            delay_loadn <= '1;
            count       <= '0;
            state       <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          count <= count + 1'b1;
          if (count == 7'(SETTLE_BEATS - 1)) begin
            count     <= '0;
            measuring <= 1'b1;
            state     <= S_MEASURE;
          end
        end

        S_MEASURE: begin
          count <= count + 1'b1;
          if (count == 7'(WINDOW_BEATS - 1)) begin
            count     <= '0;
            measuring <= 1'b0;
            state     <= S_EVALUATE;
          end
        end

        // the tap's result per lane, registered before the run is updated
        S_EVALUATE: begin
          for (int lane = 0; lane < 4; lane++) begin
            tap_ok[lane]        <= lane_ok[lane];
            tap_continues[lane] <= lane_ok[lane] && run_active[lane] && key[lane] == run_key[lane];
          end
          if (aligning)
            state <= S_ALIGN;
          else
            state <= S_RUN;
        end

        S_ALIGN:
          if (tap_ok == 4'hF) begin
            for (int lane = 0; lane < 4; lane++) begin
              logic [4:0] final_key;
              final_key = key[lane];
              slip[lane]       <= final_key[4:3];
              lane_phase[lane] <= final_key[2:0];
              phase_hot[lane]  <= 5'b00001 << final_key[2:0];
              reach[lane]      <= reach_of(final_key[2:0]);
            end
            state <= S_SKEW;
          end else begin
            state <= S_LOAD;
          end

        S_RUN: begin
          for (int lane = 0; lane < 4; lane++) begin
            run_active[lane] <= tap_ok[lane];
            run_key[lane]    <= key[lane];
            if (tap_continues[lane]) begin
              run_length[lane] <= run_length[lane] + 1'b1;
            end else begin
              run_length[lane] <= 8'(tap_ok[lane]);
              run_start[lane]  <= tap;
            end
          end
          state <= S_RECORD;
        end

        // the longest run so far; the compare is registered in the first
        // cycle and used in the second
        S_RECORD: begin
          count <= count + 1'b1;
          if (count[0]) begin
            for (int lane = 0; lane < 4; lane++)
              if (longer[lane]) begin
                best_length[lane] <= run_length[lane];
                best_start[lane]  <= run_start[lane];
              end
            count <= '0;
            if (last_tap)
              state <= S_CENTER_LOAD;
            else
              state <= S_MOVE;
          end
        end

        S_MOVE: begin
          pulse <= pulse + 1'b1;
          delay_move <= (pulse < 2'd2) ? 4'hF : 4'h0;
          if (pulse == 2'd3) begin
            tap   <= tap + 1'b1;
            state <= S_SETTLE;
          end
        end

        // back to tap 0 and up to the centre of each lane's eye
        S_CENTER_LOAD: begin
          delay_loadn <= '0;
          count       <= count + 1'b1;
          for (int lane = 0; lane < 4; lane++)
            remaining[lane] <= best_start[lane] + 7'(best_length[lane] >> 1);
          if (count == 7'd3) begin
            delay_loadn <= '1;
            count       <= '0;
            pulse       <= '0;
            if (eye_found)
              state <= S_CENTER_MOVE;
            else
              state <= S_LOAD;
          end
        end

        S_CENTER_MOVE: begin
          pulse <= pulse + 1'b1;
          for (int lane = 0; lane < 4; lane++)
            delay_move[lane] <= (pulse == 2'd1 || pulse == 2'd2) && to_move[lane];
          if (pulse == 2'd3) begin
            for (int lane = 0; lane < 4; lane++)
              if (to_move[lane])
                remaining[lane] <= remaining[lane] - 1'b1;
            if (centred) begin
              aligning <= 1'b1;
              state    <= S_SETTLE;
            end
          end
        end

        S_SKEW: begin
          count <= count + 1'b1;
          if (count == 7'(SKEW_STEPS)) begin
            count <= '0;
            state <= S_DESKEW;
          end
        end

        S_DESKEW: begin
          good_words       <= '0;
          attempt_words    <= '0;
          attempt_failures <= '0;
          if (skew_found) begin
            skew          <= chosen_skew;
            capture_phase <= chosen_capture;
            state         <= S_LOCKING;
          end else begin
            state <= S_LOAD;
          end
        end

        // 32 training words in a row with good check bytes and sequence
        // A lock on the last word of an attempt wins over the attempt's end, so
        // that locked is never set on the way back to a sweep.
        // A status word in sequence neither adds to the run nor breaks it, because
        // a peer may send one more often than every 32 words.
        S_LOCKING:
          if (checked_valid) begin
            attempt_words <= attempt_words + 1'b1;
            expected      <= seq + 1'b1;
            if (attempt_over)
              state <= S_LOAD;
            if (crc_ok && training_good) begin
              good_words <= good_words + 1'b1;
              if (last_good_word) begin
                state  <= S_LOCKED;
                locked <= 1'b1;
              end
            end else if (!crc_ok || !status_good) begin
              good_words <= '0;
              if (!crc_ok)
                attempt_failures <= attempt_failures + 1'b1;
            end
          end

        S_LOCKED:
          if (checked_valid) begin
            expected <= expected + 1'b1;

            if (!crc_ok) begin
              crc_error <= 1'b1;
            end else if (!seq_ok) begin
              loss_cause <= 2'b10;
            end else if (is_accepted) begin
              fifo_write <= 1'b1;
            end else if (is_status) begin
              last_peer   <= payload[0];
              last_toggle <= !last_toggle;
            end else if (!is_quiet) begin
              format_error <= 1'b1;
            end

            if (failure_limit)
              loss_cause <= 2'b01;
            if (failure_limit || (crc_ok && !seq_ok)) begin
              state  <= S_LOAD;
              locked <= 1'b0;
            end
          end

        default:
          state <= S_LOAD;
      endcase
    end
  end

  assign training        = !locked;

`ifndef SYNTHESIS
  // The window is cleared one cycle after locked falls and counts from one cycle after it rises,
  // so it holds the same words as a window cleared by locked itself only if no checked word comes
  // while the two differ. Outside reset and the cycle after it, a word in such a cycle is an error.
  // A word in the cycle after a reset shifts a window that the next cycle clears.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
    if (!rst && !reset_q)
      assert (!(checked_valid && locked == window_clear))
        else $error("link_rx: checked word while the failure window's lock copy lags");
  end
`endif

  assign delay_direction = '0;

endmodule
