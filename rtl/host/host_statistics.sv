module host_statistics
  import dba_pkg::*;
  import host_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // events
  input  logic [PORTS-1:0]         granted_valid,
  input  logic [PORTS-1:0][15:0]   granted_words,
  input  logic [PORTS-1:0]         idle_valid,
  input  logic [PORTS-1:0][15:0]   idle_words,
  input  logic [PORTS-1:0]         class_valid,
  input  logic [PORTS-1:0][15:0]   class_credit_words,
  input  logic [PORTS-1:0][9:0]    class_shortfalls,
  input  logic [PORTS-1:0]         report_accepted,
  input  logic [PORTS-1:0]         report_rejected,
  input  logic [PORTS-1:0]         map_sent,
  input  logic [PORTS-1:0][1:0]    deadline_miss,
  input  logic [LINKS-1:0]         rx_dropped,
  input  logic [LINKS-1:0]         format_error,
  input  logic                     ecc_corrected,
  input  logic                     ecc_uncorrectable,

  // host reads
  input  logic                     read_valid,
  input  counter_index_t           read_index,
  output logic                     read_done,
  output logic [31:0]              read_data
);

  // Event counts and word sums run free in small counters. A sweep visits one
  // counter per cycle and adds the change since its last visit, kept next to the
  // count in the counter RAM. A sweep takes 104 cycles plus one per host read,
  // and a host read comes at most once in seven cycles, so a sweep takes at most
  // 122 cycles, under the 128 events a 7-bit count can tell apart. Maps come
  // once per computation, so a 2-bit count holds them. A port can miss a window
  // and two maps in one cycle, so its misses arrive as a count of up to three and
  // take the full event width. A port gets at most one word amount of 16 bits per
  // cycle, so a 23-bit sum changes by less than its range in a sweep. The class
  // shortfalls of a computation arrive as one amount, like its words.
  localparam int EVENT_BITS  = 7;
  localparam int AMOUNT_BITS = 23;

  function automatic int event_width(int i);
    if (i >= COUNTER_RX_DROPPED)
      return EVENT_BITS;
    case (i % PORT_COUNTERS)
      COUNTER_GRANTED, COUNTER_IDLE, COUNTER_LB_CREDIT, COUNTER_LB_SHORTFALLS: return 0;
      COUNTER_MAPS:                  return 2;
      default:                       return EVENT_BITS;
    endcase
  endfunction

  logic [COUNTERS-1:0][AMOUNT_BITS-1:0] pending;
  logic [COUNTERS-1:0]       words;
  logic [COUNTERS-1:0]       narrow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNTERS-1:0][1:0]  event_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // word amounts
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int BASE = PORT_COUNTERS * p;

    logic [AMOUNT_BITS-1:0] granted, idle, credit, shortfalls;

    always_ff @(posedge clk) begin
      if (granted_valid[p])
        granted <= granted + AMOUNT_BITS'(granted_words[p]);
      if (idle_valid[p])
        idle <= idle + AMOUNT_BITS'(idle_words[p]);
      if (class_valid[p]) begin
        credit     <= credit + AMOUNT_BITS'(class_credit_words[p]);
        shortfalls <= shortfalls + AMOUNT_BITS'(class_shortfalls[p]);
      end
      if (rst) begin
        granted    <= '0;
        idle       <= '0;
        credit     <= '0;
        shortfalls <= '0;
      end
    end

    assign pending[BASE + COUNTER_GRANTED]       = granted;
    assign pending[BASE + COUNTER_IDLE]          = idle;
    assign pending[BASE + COUNTER_LB_CREDIT]     = credit;
    assign pending[BASE + COUNTER_LB_SHORTFALLS] = shortfalls;

    assign event_count[BASE + COUNTER_ACCEPTED] = 2'(report_accepted[p]);
    assign event_count[BASE + COUNTER_REJECTED] = 2'(report_rejected[p]);
    assign event_count[BASE + COUNTER_MAPS]     = 2'(map_sent[p]);
    assign event_count[BASE + COUNTER_MISSES]   = deadline_miss[p];
  end

  for (genvar m = 0; m < LINKS; m++) begin : g_link
    assign event_count[COUNTER_RX_DROPPED + m]    = 2'(rx_dropped[m]);
    assign event_count[COUNTER_FORMAT_ERRORS + m] = 2'(format_error[m]);
  end

  assign event_count[COUNTER_ECC_CORRECTED]   = 2'(ecc_corrected);
  assign event_count[COUNTER_ECC_UNCORRECTED] = 2'(ecc_uncorrectable);

  // event counts
  for (genvar i = 0; i < COUNTERS; i++) begin : g_event
    localparam int WIDTH = event_width(i);

    assign words[i]  = WIDTH == 0;
    assign narrow[i] = WIDTH == 2;

    if (WIDTH == 0) begin : g_word
      assign event_count[i] = 2'd0;
    end else begin : g_count
      logic [WIDTH-1:0] count;

      always_ff @(posedge clk)
        count <= rst ? '0 : count + WIDTH'(event_count[i]);

      assign pending[i] = AMOUNT_BITS'(count);
    end
  end

  // sweep and host read slot
  logic                  read_waiting;
  counter_index_t        read_target;
  logic                  stall;
  counter_index_t        sweep;
  logic [COUNTERS-1:0]   sweep_select;
  counter_index_t        read_address;
  logic [AMOUNT_BITS-1:0] captured;
  logic                  captured_words, captured_narrow;

  typedef struct packed {
    logic [AMOUNT_BITS-1:0] seen;
    logic [31:0]            count;
  } entry_t;

  logic [COUNTERS-1:0]   written;
  logic                  sweep_valid_1, sweep_valid_2, sweep_valid_3;
  counter_index_t        sweep_index_1, sweep_index_2, sweep_index_3;
  logic [AMOUNT_BITS-1:0] captured_1, captured_2;
  logic                  words_1, words_2, narrow_1, narrow_2;
  logic                  known_1, known_2;
  logic                  host_1, host_2;
  entry_t                stored_2;
  logic [AMOUNT_BITS-1:0] difference_2;
  logic [AMOUNT_BITS-1:0] change_2;
  entry_t                update_3;

  // a host read never shares a cycle with the write of its own counter,
  // because the RAM leaves that read undefined
  assign stall        = read_waiting && !(sweep_valid_3 && sweep_index_3 == read_target);
  assign read_address = stall ? read_target : sweep;

  always_comb begin
    captured        = '0;
    captured_words  = 1'b0;
    captured_narrow = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      captured        |= sweep_select[i] ? pending[i] : '0;
      captured_words  |= sweep_select[i] & words[i];
      captured_narrow |= sweep_select[i] & narrow[i];
    end
  end

  // counter RAM
  (* no_rw_check *)
  entry_t memory [0:127];
  entry_t memory_q;

  always_ff @(posedge clk) begin
    if (sweep_valid_3)
      memory[sweep_index_3] <= update_3;
    memory_q <= memory[read_address];
  end

  // change since the last visit, then read, add, write back
  assign difference_2 = captured_2 - (known_2 ? stored_2.seen : '0);

  always_comb
    if (words_2)
      change_2 = difference_2;
    else if (narrow_2)
      change_2 = AMOUNT_BITS'(difference_2[1:0]);
    else
      change_2 = AMOUNT_BITS'(difference_2[EVENT_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_waiting <= 1'b1;
      read_target  <= read_index;
    end else if (stall) begin
      read_waiting <= 1'b0;
    end

    if (!stall) begin
      sweep        <= sweep == counter_index_t'(COUNTERS - 1) ? '0 : sweep + 1'b1;
      sweep_select <= {sweep_select[COUNTERS-2:0], sweep_select[COUNTERS-1]};
    end

    sweep_valid_1 <= !stall;
    host_1        <= stall;
    sweep_index_1 <= sweep;
    captured_1    <= captured;
    words_1       <= captured_words;
    narrow_1      <= captured_narrow;
    known_1       <= stall ? written[read_target] : written[sweep];

    sweep_valid_2 <= sweep_valid_1;
    host_2        <= host_1;
    sweep_index_2 <= sweep_index_1;
    captured_2    <= captured_1;
    words_2       <= words_1;
    narrow_2      <= narrow_1;
    known_2       <= known_1;
    stored_2      <= memory_q;

    sweep_valid_3  <= sweep_valid_2;
    sweep_index_3  <= sweep_index_2;
    update_3.seen  <= captured_2;
    update_3.count <= (known_2 ? stored_2.count : 32'd0) + 32'(change_2);
    if (sweep_valid_3)
      written[sweep_index_3] <= 1'b1;

    read_done <= host_2;
    read_data <= known_2 ? stored_2.count : 32'd0;

    // the RAM keeps old counts over a reset, and the written flags hide them
    if (rst) begin
      read_waiting  <= 1'b0;
      sweep         <= '0;
      sweep_select  <= COUNTERS'(1);
      sweep_valid_1 <= 1'b0;
      sweep_valid_2 <= 1'b0;
      sweep_valid_3 <= 1'b0;
      host_1        <= 1'b0;
      host_2        <= 1'b0;
      read_done     <= 1'b0;
      written       <= '0;
    end
  end

endmodule
