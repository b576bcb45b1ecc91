module lane
  import dba_pkg::*;
#(
  parameter int READ_LATENCY = 5
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           dispatch_valid,
  output logic           dispatch_ready,
  input  dispatch_t      dispatch,

  output logic [BANKS-1:0] read_head,
  output logic [BANKS-1:0] read_next,
  output logic           read_push_granted,
  output logic           read_push_waiting,
  output bank_t          read_push_bank,
  output read_request_t  read_request,
  input  logic           read_grant,
  input  logic           response_valid,
  input  bank_row_t      response,

  output logic [BANKS-1:0] write_head,
  output logic [BANKS-1:0] write_next,
  output row_t           write_row,
  output logic           write_row_match,
  output context_word_t  write_context,
  input  logic           write_grant,
  input  row_t           host_read_row,

  output logic           record_valid,
  output record_t        record,
  output logic           pass3_start,

  output logic           done,
  output port_t          done_port,
  output slot_t          done_rotating_start,
  output logic [15:0]    done_granted,
  output logic [15:0]    done_end,
  output logic [15:0]    done_idle,
  output logic [9:0]     done_records,
  output logic [15:0]    done_credit_words,
  output logic [9:0]     done_shortfalls,
  output logic           read_stall
);

  // scratch entry after pass 1
  typedef struct packed {
    logic [11:0] unused;
    logic [1:0]  burst_profile;
    logic [13:0] alloc_id;
    logic        valid;
    logic        first;
    logic        poll;
    logic        na;
    logic [7:0]  w;
    logic [15:0] unmet;
    logic [15:0] g1;
  } pass1_entry_t;

  // scratch entry after pass 2
  typedef struct packed {
    logic [1:0]  unused;
    logic [1:0]  burst_profile;
    logic [13:0] alloc_id;
    logic        onu_charged;
    logic        valid;
    logic        first;
    logic        poll;
    logic        active;
    logic [16:0] unmet_overhead;
    logic [15:0] unmet;
    logic [15:0] g12;
  } pass2_entry_t;

  // bank row fields that follow a slot down the pipeline
  typedef struct packed {
    slot_t       slot;
    logic        last;
    logic        first;
    logic        valid;
    logic        writable;
    id_word_t    id;
    sla_word_t   sla;
    logic [7:0]  poll_age;
    logic [5:0]  frac;
    logic [13:0] bucket;
  } carry_t;

  // write-back entry, context word without its zero fields; the engine writes a bucket of at
  // most 16,320, so only its 14 low bits are kept
  typedef struct packed {
    logic [13:0] bucket;
    logic [15:0] last_grant;
    logic [7:0]  poll_age;
    logic [5:0]  frac;
  } write_back_t;

  // the part of the entry written at the grant stage; the bucket and the grant's two top bits
  // follow a cycle later
  typedef struct packed {
    logic [13:0] last_grant;
    logic [7:0]  poll_age;
    logic [5:0]  frac;
  } write_low_t;

  // read request queue entry
  typedef struct packed {
    logic [BANKS-1:0] bank;
    slot_t            slot;
    logic             last;
  } request_entry_t;

  localparam int QUEUE = 16;

  typedef enum logic [3:0] {
    IDLE,
    SWEEP1,
    FORM,
    DIVIDE,
    MULTIPLY,
    SWEEP2,
    SWEEP3,
    STATIC_SWEEP,
    FINISH
  } state_t;

  state_t state;

  // computation parameters
  port_t       port;
  logic        dynamic;
  logic [9:0]  slots;
  slot_t       last_slot;
  logic [15:0] capacity;
  logic [7:0]  overhead;
  logic [7:0]  poll_interval;
  logic [7:0]  poll_words;
  logic [8:0]  poll_words_overhead;
  logic        half;
  slot_t       start_given;
  logic        start_is_first;
  slot_t       start_used;

  assign dispatch_ready = state == IDLE;

  logic accept;
  assign accept = dispatch_valid && dispatch_ready;

  always_ff @(posedge clk)
    if (accept) begin
      port                <= dispatch.port;
      dynamic             <= dispatch.mode == MODE_DYNAMIC && !dispatch.port_config.static_mode;
      slots               <= dispatch.port_config.n > 10'd512 ? 10'd512 : dispatch.port_config.n;
      last_slot           <= dispatch.port_config.n > 10'd512 ? 9'd511 : 9'(dispatch.port_config.n - 10'd1);
      capacity            <= dispatch.port_config.capacity;
      overhead            <= dispatch.port_config.overhead;
      poll_interval       <= dispatch.port_config.poll_interval;
      poll_words          <= dispatch.port_config.poll_words;
      poll_words_overhead <= 9'(dispatch.port_config.poll_words) + 9'(dispatch.port_config.overhead);
      half                <= dispatch.half;
      start_given         <= dispatch.rotating_start;
    end

  // pass completion, from the pipeline tails
  logic pass1_end, pass2_end, sweep3_end, static_end;
  logic [4:0] divide_count;
  logic [3:0] multiply_count;
  logic [4:0] credits;
  logic [16:0] weight_sum;
  logic [16:0] reserve;
  logic [15:0] rem;
  logic [15:0] surplus, surplus_now;

  assign surplus_now = 17'(rem) > reserve ? 16'(17'(rem) - reserve) : 16'd0;

  // sweep control
  logic sweep_load;
  slot_t sweep_from;
  logic sweep_writes;

  always_comb begin
    sweep_load   = 1'b0;
    sweep_from   = '0;
    sweep_writes = 1'b0;
    if (accept && dispatch.port_config.n != 0) begin
      sweep_load   = 1'b1;
      sweep_writes = !(dispatch.mode == MODE_DYNAMIC && !dispatch.port_config.static_mode);
    end
    if (state == SWEEP2 && pass2_end) begin
      sweep_load   = 1'b1;
      sweep_from   = start_used;
      sweep_writes = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (accept)
            if (dispatch.port_config.n == 0)
              state <= FINISH;
            else if (dispatch.mode == MODE_DYNAMIC && !dispatch.port_config.static_mode)
              state <= SWEEP1;
            else
              state <= STATIC_SWEEP;
        SWEEP1:
          if (pass1_end)
            state <= FORM;
        FORM:
          if (weight_sum == 0 || surplus_now == 0)
            state <= SWEEP2;
          else
            state <= DIVIDE;
        DIVIDE:
          if (divide_count == 0)
            state <= MULTIPLY;
        MULTIPLY:
          if (multiply_count == 0)
            state <= SWEEP2;
        SWEEP2:
          if (pass2_end)
            state <= SWEEP3;
        SWEEP3:
          if (sweep3_end)
            state <= FINISH;
        STATIC_SWEEP:
          if (static_end)
            state <= FINISH;
        FINISH:
          if (credits == 0)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

  logic static_sweep, sweep3;
  assign static_sweep = state == STATIC_SWEEP;
  assign sweep3       = state == SWEEP3;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pass3_start <= 1'b0;
    else
      pass3_start <= (accept && (dispatch.port_config.n == 0 || !(dispatch.mode == MODE_DYNAMIC && !dispatch.port_config.static_mode)))
                     || (state == SWEEP2 && pass2_end);

  // read requests: the sweep feeds a two-entry queue, whose head the banks take in the cycle
  // after its grant; the entry behind it lets the banks grant again in that cycle
  slot_t          issue_slot;
  logic [9:0]     issue_left;
  logic           request_writes;
  logic           head_valid, next_valid, wanting, issuing, credit_full;
  request_entry_t head, next, pushed;

  // issuing and credit_full are issue_left != 0 and a full queue, kept in registers because
  // the grant, which decides the push, arrives late from the banks. Every register that the
  // grant changes takes one of two outcomes, formed from registers for a granted and for a
  // waiting head, so that the grant only selects between them.
  logic push_granted, push_waiting;

  assign push_granted = issuing && !(request_writes && credit_full);
  assign push_waiting = push_granted && !next_valid;

  assign pushed.bank = BANKS'(1) << issue_slot[2:0];
  assign pushed.slot = issue_slot;
  assign pushed.last = issue_left == 10'd1;

  logic [9:0]     left_granted, left_waiting;
  logic           issuing_granted, issuing_waiting;
  logic           head_valid_granted, head_valid_waiting, next_valid_granted, next_valid_waiting;
  slot_t          issue_slot_step, slot_granted, slot_waiting;
  request_entry_t head_granted, head_waiting, next_granted, next_waiting;

  assign issue_slot_step = issue_slot == last_slot ? 9'd0 : issue_slot + 9'd1;

  always_comb begin
    left_granted       = push_granted ? issue_left - 10'd1 : issue_left;
    left_waiting       = push_waiting ? issue_left - 10'd1 : issue_left;
    issuing_granted    = push_granted ? issue_left != 10'd1 : issuing;
    issuing_waiting    = push_waiting ? issue_left != 10'd1 : issuing;
    slot_granted       = push_granted ? issue_slot_step : issue_slot;
    slot_waiting       = push_waiting ? issue_slot_step : issue_slot;
    // the banks take the head: the entry behind moves up, and the push fills the free place
    head_valid_granted = next_valid || push_granted;
    next_valid_granted = next_valid && push_granted;
    head_granted       = next_valid ? next : pushed;
    next_granted       = next_valid ? pushed : next;
    // the head waits: the push fills the first free place
    head_valid_waiting = head_valid || push_waiting;
    next_valid_waiting = head_valid ? next_valid || push_waiting : next_valid;
    head_waiting       = head_valid ? head : pushed;
    next_waiting       = head_valid && !next_valid ? pushed : next;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_left <= '0;
      issuing    <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      wanting    <= 1'b0;
    end else begin
      wanting <= head_valid || issuing;
      if (sweep_load) begin
        issue_left <= accept ? (dispatch.port_config.n > 10'd512 ? 10'd512 : dispatch.port_config.n) : slots;
        issuing    <= accept ? dispatch.port_config.n != 0 : slots != 0;
        head_valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        issue_left <= read_grant ? left_granted : left_waiting;
        issuing    <= read_grant ? issuing_granted : issuing_waiting;
        head_valid <= read_grant ? head_valid_granted : head_valid_waiting;
        next_valid <= read_grant ? next_valid_granted : next_valid_waiting;
      end
    end

  always_ff @(posedge clk)
    if (sweep_load) begin
      issue_slot     <= sweep_from;
      request_writes <= sweep_writes;
    end else
      issue_slot <= read_grant ? slot_granted : slot_waiting;

  // The entries load in every cycle, because a sweep starts with both places empty and their
  // contents are then unused. A hold on the sweep's reload became a clock enable of all the
  // entry flip-flops, which the placer puts beside the banks that read them.
  always_ff @(posedge clk) begin
    head <= read_grant ? head_granted : head_waiting;
    next <= read_grant ? next_granted : next_waiting;
  end

  assign read_head               = head_valid ? head.bank : '0;
  assign read_next               = next_valid ? next.bank : '0;

  // The push for a granted and for a waiting head, from which each bank forms the queue of the
  // next cycle and decides a cycle ahead whether the lanes leave it idle. A sweep starts only
  // with an empty queue and no push, so its reload needs no term of its own.
  assign read_push_granted       = push_granted;
  assign read_push_waiting       = push_waiting;
  assign read_push_bank          = issue_slot[2:0];

  assign read_request.report     = dynamic;
  assign read_request.row        = {port, head.slot[8:3]};
  assign read_request.half       = half;
  assign read_request.link       = port[3:2];
  assign read_request.report_row = head.slot[8:3];

  // a lane that wanted a read in the cycle before and sees no grant now was stalled
  assign read_stall = wanting && !read_grant;

  // granted slots, aligned with the response READ_LATENCY cycles after the grant is seen
  localparam int L = READ_LATENCY;

  logic [L:1]  tag_valid;
  slot_t [L:1] tag_slot;
  logic [L:1]  tag_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[L-1:1], read_grant};

  always_ff @(posedge clk) begin
    tag_slot <= {tag_slot[L-1:1], head.slot};
    tag_last <= {tag_last[L-1:1], head.last};
  end

  // scratch RAM
  logic [71:0] scratch [SLOTS];
  logic        scratch_write;
  slot_t       scratch_write_slot;
  logic [71:0] scratch_write_data;
  slot_t       scratch_read_slot;
  logic [71:0] scratch_read;
  logic [71:0] scratch_data;

  always_ff @(posedge clk) begin
    if (scratch_write)
      scratch[scratch_write_slot] <= scratch_write_data;
    scratch_read <= scratch[scratch_read_slot];
    scratch_data <= scratch_read;
  end

  pass1_entry_t first_view;
  pass2_entry_t second_view;
  assign first_view  = pass1_entry_t'(scratch_data);
  assign second_view = pass2_entry_t'(scratch_data);

  // stage a: response arrives
  logic        a_valid;
  carry_t      a_carry;
  logic [18:0] a_f_sum, a_m_sum;
  logic [2:0]  a_a_low;
  logic [13:0] a_depth, a_bucket;
  logic        a_full;

  assign a_valid = response_valid && !sweep3;
  assign a_f_sum = {1'b0, response.sla.f} + 19'(response.context_word.frac_f);
  assign a_a_low = {1'b0, response.sla.a[1:0]} + {1'b0, response.context_word.frac_a};
  assign a_m_sum = {1'b0, response.sla.m} + 19'(response.context_word.frac_m);

  // bucket clamped to the depth
  // The banks do not store bucket bits 19:14, which the engine never writes, so a read returns
  // them 0. D has six low zeros, so min(b, D) is D exactly when b[13:6] is at least w.
  assign a_depth  = {response.sla.w, 6'd0};
  assign a_full   = response.context_word.bucket[13:6] >= response.sla.w;
  assign a_bucket = !response.sla.lb ? 14'd0 : a_full ? a_depth : response.context_word.bucket[13:0];

  always_comb begin
    a_carry.slot          = tag_slot[L];
    a_carry.last          = tag_last[L];
    a_carry.first         = response.id.first || tag_slot[L] == 0;
    a_carry.valid         = response.id.valid && !response.uncorrectable;
    a_carry.writable      = !response.uncorrectable;
    a_carry.id            = response.id;
    a_carry.sla           = response.sla;
    a_carry.poll_age      = response.context_word.poll_age;
    a_carry.frac          = {a_m_sum[1:0], a_a_low[1:0], a_f_sum[1:0]};
    a_carry.bucket        = a_bucket;
  end

  // stage b: whole-word rates
  logic        b_valid;
  carry_t      b_carry;
  logic [16:0] b_f_int, b_rate, b_m_int;
  logic [13:0] b_bucket;
  logic [23:0] b_demand;
  logic        b_poll_due;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;

  always_ff @(posedge clk) begin
    b_carry    <= a_carry;
    b_f_int    <= a_f_sum[18:2];
    b_rate     <= {response.sla.a[17:2], a_a_low[2]};
    b_bucket   <= dynamic ? a_bucket : 14'd0;
    b_m_int    <= a_m_sum[18:2];
    b_demand   <= dynamic && response.report.present ? response.report.demand : 24'd0;
    b_poll_due <= dynamic && poll_interval != 0 && response.context_word.poll_age >= poll_interval;
  end

  // credit = A_int + b_eff, b_eff only in a dynamic computation; the carry of
  // A[1:0] + frac_a enters as carry in, through the low bit of both operands
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] b_credit_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] b_credit;

  assign b_credit_sum = {1'b0, b_rate[16:1], 1'b1} + {3'd0, b_bucket, b_rate[0]};
  assign b_credit     = b_credit_sum[17:1];

  // stage c: demand bounds
  logic        c_valid;
  carry_t      c_carry;
  logic [16:0] c_f_int, c_m_int, c_assured, c_bounded;
  logic [17:0] c_f_overhead;
  logic        c_poll_due;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;

  always_ff @(posedge clk) begin
    c_carry      <= b_carry;
    c_f_int      <= b_f_int;
    c_m_int      <= b_m_int;
    c_f_overhead <= 18'(b_f_int) + 18'(overhead);
    c_assured    <= !dynamic || 24'(b_credit) <= b_demand ? b_credit : b_demand[16:0];
    c_bounded    <= 24'(b_m_int) <= b_demand ? b_m_int : b_demand[16:0];
    c_poll_due   <= b_poll_due;
  end

  // stage d: fixed plus assured
  logic        d_valid;
  carry_t      d_carry;
  logic [17:0] d_fa;
  logic [18:0] d_fa_overhead;
  logic [16:0] d_m_int, d_bounded;
  logic [17:0] d_m_overhead;
  logic        d_poll_due;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;

  always_ff @(posedge clk) begin
    d_carry       <= c_carry;
    d_fa          <= 18'(c_f_int) + 18'(c_assured);
    d_fa_overhead <= 19'(c_f_overhead) + 19'(c_assured);
    d_m_int       <= c_m_int;
    d_m_overhead  <= 18'(c_m_int) + 18'(overhead);
    d_bounded     <= c_bounded;
    d_poll_due    <= c_poll_due;
  end

  // stage e: want, with polling
  logic        e_valid;
  carry_t      e_carry;
  logic [16:0] e_want;
  logic [17:0] e_want_overhead;
  logic        e_active;
  logic        e_poll;
  logic [16:0] e_bounded;

  logic fa_smaller, want_zero, polled;
  assign fa_smaller = d_fa < 18'(d_m_int);
  assign want_zero  = d_fa == 0 || d_m_int == 0;
  assign polled     = want_zero && d_poll_due;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      e_valid <= 1'b0;
    else
      e_valid <= d_valid;

  always_ff @(posedge clk) begin
    e_carry   <= d_carry;
    e_bounded <= d_bounded;
    e_poll    <= polled;
    e_active  <= d_carry.valid && (polled ? poll_words != 0 : !want_zero);
    if (polled) begin
      e_want          <= 17'(poll_words);
      e_want_overhead <= 18'(poll_words_overhead);
    end else if (fa_smaller) begin
      e_want          <= d_fa[16:0];
      e_want_overhead <= d_fa_overhead[17:0];
    end else begin
      e_want          <= d_m_int;
      e_want_overhead <= d_m_overhead;
    end
  end

  // running capacity and ONU charge, once per slot in sweep order
  logic        loop_valid, loop_active, loop_first, loop_onu;
  logic [16:0] loop_amount;
  logic [17:0] loop_amount_overhead;
  logic        charged, charged_now, loop_grant, loop_over;
  logic [17:0] loop_take;
  logic [18:0] loop_difference;

  always_comb
    if (sweep3) begin
      loop_valid           = response_valid;
      loop_active          = second_view.active;
      loop_first           = second_view.first;
      loop_onu             = second_view.onu_charged;
      loop_amount          = {1'b0, second_view.unmet};
      loop_amount_overhead = {1'b0, second_view.unmet_overhead};
    end else begin
      loop_valid           = e_valid;
      loop_active          = e_active;
      loop_first           = e_carry.first;
      loop_onu             = 1'b0;
      loop_amount          = e_want;
      loop_amount_overhead = e_want_overhead;
    end

  assign charged_now     = loop_first ? loop_onu : charged;
  assign loop_take       = charged_now ? 18'(loop_amount) : loop_amount_overhead;
  assign loop_difference = 19'(rem) - 19'(loop_take);
  assign loop_over       = loop_difference[18];
  assign loop_grant      = loop_active && (charged_now ? rem != 0 : rem > 16'(overhead));

  // pass 2 rem update, from its stage 6
  logic        pass2_rem_valid;
  logic [16:0] pass2_rem_take;

  always_ff @(posedge clk)
    if (accept)
      rem <= dispatch.port_config.capacity;
    else if (loop_valid && loop_grant && (state == SWEEP1 || sweep3 || static_sweep))
      rem <= loop_over ? 16'd0 : loop_difference[15:0];
    else if (pass2_rem_valid)
      rem <= rem - pass2_rem_take[15:0];

  always_ff @(posedge clk)
    if (loop_valid)
      charged <= charged_now || loop_grant;

  // stage lo: grant of this pass
  logic        lo_valid;
  carry_t      lo_carry;
  logic        lo_grant, lo_over, lo_charged_now, lo_charged_after;
  logic [15:0] lo_rem, lo_rem_overhead;
  logic [15:0] lo_amount;
  logic [15:0] lo_g12;
  logic        lo_g12_some;
  logic        lo_slot_valid;
  logic        lo_poll;
  logic [13:0] lo_alloc_id;
  logic [1:0]  lo_burst_profile;
  logic [16:0] lo_bounded;
  logic        lo_active;
  logic        lo_class;
  logic [13:0] lo_bucket;
  logic [15:0] lo_drawn;

  // pass 3 draws the bucket by the g1 above F_int, read again with the row; a polling grant
  // draws nothing
  // g12 - F_int in one subtraction: the carry of F[1:0] + frac_f enters as a borrow through
  // the low bit, and bit 18 is the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  a_f_low;
  logic [18:0] a_draw_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_f_low    = {1'b0, response.sla.f[1:0]} + {1'b0, response.context_word.frac_f};
  assign a_draw_sum = {2'b00, second_view.g12, 1'b0} - {2'b00, response.sla.f[17:2], a_f_low[2]};

  // a slot of the class whose rows were read without an uncorrectable word; any other slot
  // enters the grant stage with no refill and no draw, so it writes bucket 0
  logic class_next;

  assign class_next = sweep3 ? a_carry.sla.lb && second_view.valid && a_carry.writable
                             : e_carry.sla.lb && e_carry.valid && e_carry.writable;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      lo_valid <= 1'b0;
    else
      lo_valid <= loop_valid && (state == SWEEP1 || sweep3 || static_sweep);

  always_ff @(posedge clk) begin
    lo_grant         <= loop_grant;
    lo_over          <= loop_over;
    lo_charged_now   <= charged_now;
    lo_charged_after <= charged_now || loop_grant;
    lo_rem           <= rem;
    lo_rem_overhead  <= rem - 16'(overhead);
    lo_amount        <= loop_amount[15:0];
    lo_bounded       <= e_bounded;
    lo_active        <= loop_active;
    lo_class         <= sweep3 && class_next;
    lo_bucket        <= static_sweep && class_next ? e_carry.bucket : 14'd0;
    lo_drawn         <= sweep3 && class_next && !second_view.poll && !a_draw_sum[18] ? a_draw_sum[16:1] : 16'd0;
    if (sweep3) begin
      lo_carry         <= a_carry;
      lo_carry.first   <= second_view.first;
      lo_g12           <= second_view.g12;
      lo_g12_some      <= second_view.g12 != 16'd0;
      lo_slot_valid    <= second_view.valid;
      lo_poll          <= second_view.poll;
      lo_alloc_id      <= second_view.alloc_id;
      lo_burst_profile <= second_view.burst_profile;
    end else begin
      lo_carry         <= e_carry;
      lo_g12           <= '0;
      lo_g12_some      <= 1'b0;
      lo_slot_valid    <= e_carry.valid;
      lo_poll          <= e_poll;
      lo_alloc_id      <= e_carry.id.alloc_id;
      lo_burst_profile <= e_carry.id.burst_profile;
    end
  end

  logic [15:0] grant_part, grant_total;
  logic        granted;

  assign grant_part  = !lo_grant ? 16'd0 : !lo_over ? lo_amount : lo_charged_now ? lo_rem : lo_rem_overhead;
  assign grant_total = lo_g12 + grant_part;
  assign granted     = lo_g12_some || lo_grant;

  // records and write-back, pass 3 and static sweep
  // Every slot the sweep reads is written back, so that a stored error in the context word of an
  // invalid slot is rewritten too. An invalid slot, or one whose row this sweep read with an
  // uncorrectable word, restarts its fractions and poll age from 0.
  logic         emitting, emit, write_back, restart;
  logic         onu_emitted, onu_started;
  write_low_t   write_entry;

  assign emitting    = lo_valid && (sweep3 || static_sweep);
  assign emit        = emitting && lo_slot_valid && granted;
  assign write_back  = emitting;
  assign restart     = !lo_slot_valid || !lo_carry.writable;
  assign onu_started = !lo_carry.first && onu_emitted;

  always_ff @(posedge clk)
    if (sweep_load)
      onu_emitted <= 1'b0;
    else if (emitting)
      onu_emitted <= onu_started || emit;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= emit;

  always_ff @(posedge clk) begin
    record.slot           <= lo_carry.slot;
    record.alloc_id       <= lo_alloc_id;
    record.burst_profile  <= lo_burst_profile;
    record.report_request <= dynamic;
    record.poll           <= lo_poll;
    record.first_of_onu   <= !onu_started;
    record.size           <= grant_total;
  end

  // bucket banked up to the depth; pass 3 adds the credit less the draw, the static sweep keeps
  // the clamped bucket
  // Pass 3 takes the credit from the adder of stage b into c, whose registers hold the row of
  // the slot at the grant stage, since pass 3 does not use them otherwise. The remainder is
  // clamped to D one cycle later, in the bucket stage, and the entry completed there. The static
  // sweep completes its entry at the grant stage, which keeps its places to 15 cycles.
  logic class_slot;

  assign class_slot = lo_carry.sla.lb && !restart;

  always_comb begin
    write_entry.last_grant = grant_total[13:0];
    write_entry.poll_age   = granted || restart ? 8'd0
                             : lo_carry.poll_age == 8'd255 ? 8'd255 : lo_carry.poll_age + 8'd1;
    write_entry.frac       = restart ? 6'd0 : lo_carry.frac;
  end

  // computation sums
  logic [15:0] granted_sum, credit_sum;
  logic [9:0]  record_count, shortfall_count;

  always_ff @(posedge clk)
    if (accept) begin
      granted_sum  <= '0;
      record_count <= '0;
    end else if (emit) begin
      granted_sum  <= granted_sum + grant_total;
      record_count <= record_count + 10'd1;
    end

  // class sums of pass 3, from slots whose rows both sweeps read without an uncorrectable word
  always_ff @(posedge clk)
    if (accept) begin
      credit_sum      <= '0;
      shortfall_count <= '0;
    end else if (emitting && sweep3) begin
      credit_sum      <= credit_sum + lo_drawn;
      shortfall_count <= shortfall_count + 10'(class_slot && lo_active);
    end

  // rotating start, from the last pass 3 grant
  logic  seek, found;
  slot_t next_start;

  always_ff @(posedge clk)
    if (accept) begin
      seek  <= 1'b0;
      found <= 1'b0;
    end else if (lo_valid && sweep3) begin
      if (seek && lo_carry.first) begin
        next_start <= lo_carry.slot;
        found      <= 1'b1;
        seek       <= 1'b0;
      end
      if (lo_grant) begin
        seek  <= 1'b1;
        found <= 1'b0;
      end
    end

  assign sweep3_end = lo_valid && sweep3 && lo_carry.last;
  assign static_end = lo_valid && static_sweep && lo_carry.last;

  // pass 1 stage x: unmet demand
  logic        x_valid;
  carry_t      x_carry;
  logic [15:0] x_g1;
  logic [16:0] x_bounded;
  logic        x_charged_after;
  logic        x_poll;
  logic [17:0] x_unmet_full;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      x_valid <= 1'b0;
    else
      x_valid <= lo_valid && state == SWEEP1;

  always_ff @(posedge clk) begin
    x_carry         <= lo_carry;
    x_g1            <= grant_part;
    x_bounded       <= lo_bounded;
    x_charged_after <= lo_charged_after;
    x_poll          <= lo_poll && lo_grant;
  end

  assign x_unmet_full = 18'(x_bounded) - 18'(x_g1);

  // pass 1 stage y: ONU reservation, weight sum, scratch
  logic        y_valid;
  carry_t      y_carry;
  logic [15:0] y_g1;
  logic [15:0] y_unmet;
  logic        y_charged_after;
  logic        y_poll;
  logic        onu_unmet, onu_charged;
  logic        y_onu_unmet, close_previous, close_this;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      y_valid <= 1'b0;
    else
      y_valid <= x_valid;

  always_ff @(posedge clk) begin
    y_carry         <= x_carry;
    y_g1            <= x_g1;
    y_charged_after <= x_charged_after;
    y_poll          <= x_poll;
    if (!x_carry.valid || x_unmet_full[17] || x_unmet_full == 0)
      y_unmet <= '0;
    else if (x_unmet_full[16])
      y_unmet <= 16'hFFFF;
    else
      y_unmet <= x_unmet_full[15:0];
  end

  assign y_onu_unmet    = (!y_carry.first && onu_unmet) || y_unmet != 0;
  assign close_previous = y_carry.first && onu_unmet && !onu_charged;
  assign close_this     = y_carry.last && y_onu_unmet && !y_charged_after;

  always_ff @(posedge clk)
    if (accept) begin
      onu_unmet      <= 1'b0;
      onu_charged    <= 1'b0;
      reserve        <= '0;
      weight_sum     <= '0;
      start_is_first <= 1'b0;
    end else if (y_valid) begin
      onu_unmet   <= y_onu_unmet;
      onu_charged <= y_charged_after;
      reserve     <= reserve + (close_previous ? 17'(overhead) : 17'd0) + (close_this ? 17'(overhead) : 17'd0);
      if (y_carry.sla.na && !y_carry.sla.lb && y_carry.sla.w != 0 && y_unmet != 0)
        weight_sum <= weight_sum + 17'(y_carry.sla.w);
      if (y_carry.slot == start_given)
        start_is_first <= y_carry.first;
    end

  assign pass1_end = y_valid && y_carry.last;

  pass1_entry_t y_entry;

  always_comb begin
    y_entry               = '0;
    y_entry.g1            = y_g1;
    y_entry.unmet         = y_unmet;
    y_entry.w             = y_carry.sla.w;
    y_entry.na            = y_carry.sla.na && !y_carry.sla.lb;
    y_entry.poll          = y_poll;
    y_entry.first         = y_carry.first;
    y_entry.valid         = y_carry.valid;
    y_entry.alloc_id      = y_carry.id.alloc_id;
    y_entry.burst_profile = y_carry.id.burst_profile;
  end

  // surplus and reciprocal
  logic [17:0] divide_rest, divide_trial;
  logic [24:0] reciprocal;
  logic [39:0] share_scale;

  assign divide_trial = {divide_rest[16:0], divide_count == 5'd24};

  always_ff @(posedge clk) begin
    if (state == FORM) begin
      surplus        <= surplus_now;
      divide_rest    <= '0;
      divide_count   <= 5'd24;
      multiply_count <= 4'd15;
      share_scale    <= '0;
    end
    if (state == DIVIDE) begin
      if (divide_trial >= 18'(weight_sum)) begin
        divide_rest <= divide_trial - 18'(weight_sum);
        reciprocal  <= {reciprocal[23:0], 1'b1};
      end else begin
        divide_rest <= divide_trial;
        reciprocal  <= {reciprocal[23:0], 1'b0};
      end
      divide_count <= divide_count - 5'd1;
    end
    if (state == MULTIPLY) begin
      share_scale    <= {share_scale[38:0], 1'b0} + (surplus[multiply_count] ? 40'(reciprocal) : 40'd0);
      multiply_count <= multiply_count - 4'd1;
    end
  end

  // pass 2 sweeps the scratch from the last slot down, so an ONU's charge after pass 2 is complete
  // at its first slot, where pass 3 picks it up; pass 2 grants do not depend on the order
  slot_t      sweep2_slot;
  logic [9:0] sweep2_left;
  logic       sweep2_issue;

  assign sweep2_issue = state == SWEEP2 && sweep2_left != 0;

  always_ff @(posedge clk)
    if (state != SWEEP2) begin
      sweep2_slot <= last_slot;
      sweep2_left <= slots;
    end else if (sweep2_left != 0) begin
      sweep2_slot <= sweep2_slot - 9'd1;
      sweep2_left <= sweep2_left - 10'd1;
    end

  logic [7:1] q_valid;
  slot_t [7:1] q_slot;
  logic [7:1] q_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      q_valid <= '0;
    else
      q_valid <= {q_valid[6:1], sweep2_issue};

  always_ff @(posedge clk) begin
    q_slot <= {q_slot[6:1], sweep2_slot};
    q_last <= {q_last[6:1], sweep2_left == 10'd1};
  end

  // stage 3: partial products of share_scale times w
  pass1_entry_t q3_entry, q4_entry, q5_entry, q6_entry;
  logic [25:0]  q3_low, q3_middle;
  logic [11:0]  q3_high;

  always_ff @(posedge clk) begin
    q3_entry  <= first_view;
    q3_low    <= share_scale[17:0] * first_view.w;
    q3_middle <= share_scale[35:18] * first_view.w;
    q3_high   <= share_scale[39:36] * first_view.w;
  end

  // stage 4 and 5: sum of partial products
  logic [43:0] q4_sum;
  logic [11:0] q4_high;
  logic [23:0] q5_share;

  always_ff @(posedge clk) begin
    q4_entry <= q3_entry;
    q4_sum   <= 44'(q3_low) + {q3_middle, 18'd0};
    q4_high  <= q3_high;
    q5_entry <= q4_entry;
    q5_share <= 24'((48'(q4_sum) + {q4_high, 36'd0}) >> 24);
  end

  // stage 6: g2
  logic [15:0] q6_g2;

  always_ff @(posedge clk) begin
    q6_entry <= q5_entry;
    if (!q5_entry.na || q5_entry.w == 0 || q5_entry.unmet == 0)
      q6_g2 <= '0;
    else if (24'(q5_entry.unmet) <= q5_share)
      q6_g2 <= q5_entry.unmet;
    else
      q6_g2 <= q5_share[15:0];
  end

  // stage 6 also closes each ONU, which ends at its first slot in this order
  logic any_g1, any_g2, onu_g1, onu_g2;

  assign any_g1 = onu_g1 || q6_entry.g1 != 0;
  assign any_g2 = onu_g2 || q6_g2 != 0;

  always_ff @(posedge clk)
    if (state != SWEEP2) begin
      onu_g1 <= 1'b0;
      onu_g2 <= 1'b0;
    end else if (q_valid[6]) begin
      onu_g1 <= !q6_entry.first && any_g1;
      onu_g2 <= !q6_entry.first && any_g2;
    end

  // the take is registered and applied in stage 7, away from the ONU logic
  always_ff @(posedge clk) begin
    pass2_rem_valid <= state == SWEEP2 && q_valid[6];
    pass2_rem_take  <= 17'(q6_g2) + (q6_entry.first && !any_g1 && any_g2 ? 17'(overhead) : 17'd0);
  end

  // stage 7: pass 2 result to the scratch
  pass2_entry_t q7_entry;
  logic [15:0]  q7_unmet;

  always_ff @(posedge clk) begin
    q7_unmet                <= q6_entry.unmet - q6_g2;
    q7_entry                <= '0;
    q7_entry.g12            <= q6_entry.g1 + q6_g2;
    q7_entry.poll           <= q6_entry.poll;
    q7_entry.first          <= q6_entry.first;
    q7_entry.valid          <= q6_entry.valid;
    q7_entry.onu_charged    <= any_g1 || any_g2;
    q7_entry.alloc_id       <= q6_entry.alloc_id;
    q7_entry.burst_profile  <= q6_entry.burst_profile;
  end

  pass2_entry_t pass2_result;

  always_comb begin
    pass2_result                = q7_entry;
    pass2_result.unmet          = q7_unmet;
    pass2_result.unmet_overhead = 17'(q7_unmet) + 17'(overhead);
    pass2_result.active         = q7_entry.valid && q7_unmet != 0;
  end

  assign pass2_end = q_valid[7] && q_last[7];

  // scratch ports
  assign scratch_read_slot  = state == SWEEP2 ? sweep2_slot : tag_slot[L-2];
  assign scratch_write      = state == SWEEP2 ? q_valid[7] : y_valid;
  assign scratch_write_slot = state == SWEEP2 ? q_slot[7] : y_carry.slot;
  assign scratch_write_data = state == SWEEP2 ? 72'(pass2_result) : 72'(y_entry);

  // a start that is not the first slot of an ONU below n falls back to slot 0
  always_ff @(posedge clk)
    if (accept)
      start_used <= '0;
    else if (state == FORM)
      start_used <= start_is_first ? start_given : 9'd0;

  // bucket stage: the clamp to D, with w from the x registers and the grant's top bits from the
  // record, both loaded from the grant stage in every cycle
  logic        bucket_valid;
  logic [16:0] bucket_remainder;
  logic [13:0] bucket_depth, bucket_written;
  logic        bucket_full;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bucket_valid <= 1'b0;
    else
      bucket_valid <= write_back && sweep3;

  always_ff @(posedge clk)
    bucket_remainder <= lo_class ? b_credit - 17'(lo_drawn) : 17'd0;

  assign bucket_depth   = {x_carry.sla.w, 6'd0};
  assign bucket_full    = bucket_remainder[16:14] != 0 || bucket_remainder[13:6] >= x_carry.sla.w;
  assign bucket_written = bucket_full ? bucket_depth : bucket_remainder[13:0];

  // write-back queue: distributed RAM behind a head and the entry after it, both registered
  // and refilled one per cycle
  // A sweep writes back every slot it reads, in its read order, and the queue is empty when a
  // sweep that writes starts. The entries therefore hold no address: the slot of the entry at the
  // queue's output is counted from the sweep's first slot.
  write_low_t       write_queue_low [QUEUE];
  logic [15:0]      write_queue_high [QUEUE];
  logic [3:0]       queue_write_pointer, queue_read_pointer, bucket_pointer;
  logic [4:0]       queue_count;
  logic             queue_head_valid, queue_next_valid, refill;
  write_back_t      queue_out;
  write_back_t      queue_head, queue_next;
  logic [5:0]       queue_head_row, queue_next_row;
  logic [BANKS-1:0] queue_head_bank, queue_next_bank;
  logic             queue_filled;
  slot_t            drain_slot;

  assign queue_out = {write_queue_high[queue_read_pointer], write_queue_low[queue_read_pointer]};
  assign refill    = queue_filled && (write_grant || !queue_next_valid);

  always_ff @(posedge clk)
    if (sweep_load)
      drain_slot <= sweep_from;
    else if (refill)
      drain_slot <= drain_slot == last_slot ? 9'd0 : drain_slot + 9'd1;

  // an entry counts from the write of its bucket, in pass 3 a cycle after its grant stage
  // The static sweep leaves the remainder 0 and pass 3 leaves lo_bucket 0, so the bucket
  // stage and the static bucket share the write data through an OR.
  logic        high_write;
  logic [3:0]  high_pointer;
  logic [15:0] high_entry;

  assign high_write   = static_sweep ? write_back : bucket_valid;
  assign high_pointer = static_sweep ? queue_write_pointer : bucket_pointer;
  assign high_entry   = {bucket_written | lo_bucket, static_sweep ? grant_total[15:14] : record.size[15:14]};

  always_ff @(posedge clk) begin
    bucket_pointer <= queue_write_pointer;
    if (write_back)
      write_queue_low[queue_write_pointer] <= write_entry;
    if (high_write)
      write_queue_high[high_pointer] <= high_entry;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      queue_head_valid    <= 1'b0;
      queue_next_valid    <= 1'b0;
      queue_filled        <= 1'b0;
    end else begin
      if (write_back)
        queue_write_pointer <= queue_write_pointer + 4'd1;
      if (refill)
        queue_read_pointer <= queue_read_pointer + 4'd1;
      queue_count  <= queue_count + 5'(high_write) - 5'(refill);
      queue_filled <= high_write || queue_count > 5'(refill);
      if (write_grant) begin
        queue_head_valid <= queue_next_valid || refill;
        queue_next_valid <= queue_next_valid && refill;
      end else if (!queue_head_valid)
        queue_head_valid <= refill;
      else if (!queue_next_valid)
        queue_next_valid <= refill;
    end

  always_ff @(posedge clk) begin
    if (write_grant ? !queue_next_valid : !queue_head_valid) begin
      queue_head      <= queue_out;
      queue_head_row  <= drain_slot[8:3];
      queue_head_bank <= BANKS'(1) << drain_slot[2:0];
    end else if (write_grant) begin
      queue_head      <= queue_next;
      queue_head_row  <= queue_next_row;
      queue_head_bank <= queue_next_bank;
    end
    if (write_grant ? queue_next_valid : queue_head_valid && !queue_next_valid) begin
      queue_next      <= queue_out;
      queue_next_row  <= drain_slot[8:3];
      queue_next_bank <= BANKS'(1) << drain_slot[2:0];
    end
  end

  // A bank holds a host context read while it writes back the same row. The head's row is compared
  // here a cycle ahead with the row that the host presents, which is the row of any host read that
  // a bank registers in the next cycle. The bank then needs only this flag beside its grant, because
  // the queue can lie across the die from the bank.
  logic head_match, next_match, drain_match;

  always_comb begin
    head_match  = port == host_read_row[9:6] && queue_head_row == host_read_row[5:0];
    next_match  = port == host_read_row[9:6] && queue_next_row == host_read_row[5:0];
    drain_match = port == host_read_row[9:6] && drain_slot[8:3] == host_read_row[5:0];
  end

  always_ff @(posedge clk)
    if (write_grant ? !queue_next_valid : !queue_head_valid)
      write_row_match <= drain_match;
    else if (write_grant)
      write_row_match <= next_match;
    else
      write_row_match <= head_match;

  assign write_head    = queue_head_valid ? queue_head_bank : '0;
  assign write_next    = queue_next_valid ? queue_next_bank : '0;
  assign write_row     = {port, queue_head_row};
  assign write_context = '{bucket: 20'(queue_head.bucket), reserved_high: '0, last_grant: queue_head.last_grant,
                           reserved_low: '0, poll_age: queue_head.poll_age,
                           frac_m: queue_head.frac[5:4], frac_a: queue_head.frac[3:2],
                           frac_f: queue_head.frac[1:0]};

  // credits cover the write-back queue, every write-back read in flight and every
  // write-back request waiting in the request queue
  logic [4:0] credits_taken, credits_freed;

  // the outcomes of a push and of a write grant are formed ahead of both, because both follow
  // the grants of the banks late in the cycle
  assign credits_taken = credits + 5'd1;
  assign credits_freed = credits - 5'd1;

  // as in the request queue, the read grant selects between the outcomes for a granted and for
  // a waiting head
  logic [4:0] credits_granted, credits_waiting;
  logic       full_granted, full_waiting;

  always_comb begin
    case ({push_granted && request_writes, write_grant})
      2'b10:   {credits_granted, full_granted} = {credits_taken, credits_taken == 5'(QUEUE)};
      2'b01:   {credits_granted, full_granted} = {credits_freed, credits_freed == 5'(QUEUE)};
      default: {credits_granted, full_granted} = {credits, credits == 5'(QUEUE)};
    endcase
    case ({push_waiting && request_writes, write_grant})
      2'b10:   {credits_waiting, full_waiting} = {credits_taken, credits_taken == 5'(QUEUE)};
      2'b01:   {credits_waiting, full_waiting} = {credits_freed, credits_freed == 5'(QUEUE)};
      default: {credits_waiting, full_waiting} = {credits, credits == 5'(QUEUE)};
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credits     <= '0;
      credit_full <= 1'b0;
    end else begin
      credits     <= read_grant ? credits_granted : credits_waiting;
      credit_full <= read_grant ? full_granted : full_waiting;
    end

  // end of computation
  always_ff @(posedge clk or posedge rst)
    if (rst)
      done <= 1'b0;
    else
      done <= state == FINISH && credits == 0;

`ifndef SYNTHESIS
  // A place is held from the request queue until the port B grant of its write-back, so the
  // write-back queue never overflows, and a computation ends only when no place is held.
  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      assert (!(high_write && queue_count == 5'(QUEUE) && !refill))
        else $error("lane: write-back into a full queue");
      assert (!done || (credits == 0 && !issuing && !head_valid && tag_valid == '0 && !lo_valid
                        && !bucket_valid && queue_count == 0 && !queue_filled && !queue_head_valid && !queue_next_valid))
        else $error("lane: port %0d ends with a read or write-back outstanding", port);
      assert (!sweep_load || (!head_valid && !next_valid && !issuing))
        else $error("lane: port %0d starts a sweep with reads still queued", port);
    end

  // the queue's entries carry no slot, so every write-back must come in sweep order
  slot_t written_slot;

  always_ff @(posedge clk)
    if (sweep_load)
      written_slot <= sweep_from;
    else if (write_back)
      written_slot <= written_slot == last_slot ? 9'd0 : written_slot + 9'd1;

  always_ff @(posedge clk or posedge rst)
    if (!rst)
      assert (!write_back || lo_carry.slot == written_slot)
        else $error("lane: write-back of slot %0d where the sweep order gives %0d", lo_carry.slot, written_slot);
`endif

  always_ff @(posedge clk)
    if (state == FINISH && credits == 0) begin
      done_port           <= port;
      done_rotating_start <= !dynamic ? start_given : found ? next_start : start_used;
      done_granted        <= granted_sum;
      done_end            <= capacity - rem;
      done_idle           <= rem;
      done_records        <= record_count;
      done_credit_words   <= credit_sum;
      done_shortfalls     <= shortfall_count;
    end

endmodule
