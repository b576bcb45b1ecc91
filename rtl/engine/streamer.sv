module streamer
  import dba_pkg::*;
#(
  parameter int WORD_CYCLES    = 3,
  parameter int MISS_ALLOWANCE = 45
) (
  input  logic                 clk,
  input  logic                 rst,
  input  cycle_time_t          now,

  // maps of the link's four ports
  input  logic [3:0]           map_dispatch,
  input  map_meta_t            map_meta,
  input  logic [3:0]           map_pass3,
  input  logic [3:0]           build_half,
  input  logic [3:0][1:0][9:0] written,
  input  logic [3:0][1:0]      complete,
  output logic [3:0]           read_enable,
  output logic [9:0]           read_address,
  input  logic [3:0][63:0]     read_data,

  // map CRC, shared by the streamers in turn
  input  logic                 crc_slot,
  output logic [31:0]          crc_state,
  output logic [63:0]          crc_payload,
  input  logic [31:0]          crc_result,

  // TX FIFO write side
  output logic                 tx_valid,
  output fifo_word_t           tx_word,
  input  logic                 tx_full,
  input  logic                 tx_reset,

  // status
  output logic [3:0]           map_sent,
  output logic [3:0][1:0]      deadline_miss,
  output logic                 header_valid,
  output logic [1:0]           header_port,
  output logic [31:0]          header_frame
);

  localparam int DEPTH     = 4;
  localparam int PACE_FULL = 2 * WORD_CYCLES;

  typedef struct packed {
    mode_t       mode;
    logic [15:0] generation;
    logic [31:0] frame;
  } header_fields_t;

  function automatic logic earlier(cycle_time_t a, cycle_time_t b);
    cycle_time_t difference;
    difference = a - b;
    earlier = difference[$bits(cycle_time_t)-1];
  endfunction

  // dispatches arrive a cycle late, through a register, which keeps the scheduler's dispatch logic
  // off the streamer's paths
  logic [3:0] dispatched;
  map_meta_t  meta;

  always_ff @(posedge clk) begin
    dispatched <= rst ? '0 : map_dispatch;
    meta       <= map_meta;
  end

  // dispatched maps, one entry per port; the header fields sit in distributed RAM
  logic [3:0]            entry_valid;
  logic [3:0]            entry_pass3;
  logic [3:0]            entry_late;
  logic [3:0]            entry_half;
  cycle_time_t [3:0]     entry_deadline;
  header_fields_t        entry_fields [0:3];
  logic [1:0]            dispatch_port;

  always_comb begin
    dispatch_port = '0;
    for (int q = 0; q < 4; q++)
      if (dispatched[q])
        dispatch_port = 2'(q);
  end

  always_ff @(posedge clk)
    if (|dispatched)
      entry_fields[dispatch_port] <= '{mode: meta.mode, generation: meta.generation, frame: meta.frame};

  // Earliest deadline among maps whose pass 3 has started. A map whose deadline has passed when its
  // pass 3 starts waits until it is built, so that a computation that outlasts its frame does not
  // hold the link for the length of its pass 3 while the link's other maps could still be on time.
  // The builder's completion comes from across the die, so it is registered first. Its cycle of
  // delay never matters, because a map becomes startable only at its pass 3 start, long after its
  // half was chosen.
  logic [3:0] built;
  logic [3:0] startable;

  always_ff @(posedge clk)
    for (int q = 0; q < 4; q++)
      built[q] <= complete[q][entry_half[q]];

  logic [1:0] low_pick, high_pick, best;
  logic       low_any, high_any, best_any;
  logic [1:0] pick;
  logic       pick_valid;

  assign startable = entry_valid & entry_pass3 & (~entry_late | built);

  // two stages of comparison; a pick is checked against the entries again when it is used
  cycle_time_t low_deadline, high_deadline;

  always_ff @(posedge clk) begin
    low_any       <= startable[0] | startable[1];
    low_pick      <= (startable[1] && (!startable[0] || earlier(entry_deadline[1], entry_deadline[0]))) ? 2'd1 : 2'd0;
    high_any      <= startable[2] | startable[3];
    high_pick     <= (startable[3] && (!startable[2] || earlier(entry_deadline[3], entry_deadline[2]))) ? 2'd3 : 2'd2;
    low_deadline  <= (startable[1] && (!startable[0] || earlier(entry_deadline[1], entry_deadline[0])))
                     ? entry_deadline[1] : entry_deadline[0];
    high_deadline <= (startable[3] && (!startable[2] || earlier(entry_deadline[3], entry_deadline[2])))
                     ? entry_deadline[3] : entry_deadline[2];
  end

  assign best_any = low_any | high_any;
  assign best     = (high_any && (!low_any || earlier(high_deadline, low_deadline))) ? high_pick : low_pick;

  always_ff @(posedge clk) begin
    pick       <= best;
    pick_valid <= best_any && !rst;
  end

  // active map
  typedef enum logic {IDLE, STREAM} state_t;

  state_t      state;
  logic [1:0]  active_port;
  logic        active_half;
  cycle_time_t active_deadline;
  logic [9:0]  index;

  // read pipeline: address register, RAM output, selected word
  logic        read_stage, ram_stage, data_stage;
  logic [63:0] data_word;

  // load stage: the word written into the queue and added to the CRC
  logic        load_valid;
  fifo_word_t  load_word;
  logic [31:0] crc;

  // output queue in distributed RAM
  fifo_word_t  queue [0:DEPTH-1];
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [3:0]  pace;

  // the last trailer written into the queue and not yet taken by the FIFO
  logic        tail_pending;
  logic [1:0]  tail_port;
  cycle_time_t tail_limit;

  logic        pop;
  fifo_word_t  head_word;
  logic        resetting;

  // The link takes no map while the FIFO write side is in reset or the
  // transmitter trains, and tx_reset stands for both. The map in flight is
  // abandoned a cycle later, and every map that comes due meanwhile is
  // discarded whole, counted neither as sent nor as missed.
  // The FIFO status is copied into registers here before pop uses it, because pop would otherwise
  // reach the FIFO's write side at the link's pins and come back in one cycle. The FIFO announces
  // a hold and a full state a cycle ahead for this copy, and pop also stops in reset, which holds
  // the write side without notice.
  logic fifo_full, fifo_held;

  always_ff @(posedge clk) begin
    fifo_full <= tx_full;
    fifo_held <= tx_reset;
    resetting <= fifo_held && !rst;
  end

  assign head_word = queue[queue_head];
  assign pop       = queue_count != 0 && pace >= 4'(WORD_CYCLES) && !fifo_full && !fifo_held && !resetting && !rst;
  assign tx_valid  = pop;

  // late flag of the queued trailer
  // A trailer counted late here carries bit 61 into the TX FIFO, so that the link does not count
  // it again if the transmitter drops it. The flag is registered a cycle ahead and equals the late
  // compare of ended in the pop cycle, because the trailer pops at least two cycles after close.
  // Only a trailer has kind bit 1 set among the words written here, and the transmitter clears
  // the flag before the word goes out.
  logic tail_late;

  always_ff @(posedge clk)
    tail_late <= earlier(tail_limit, now + cycle_time_t'(1));

  always_comb begin
    tx_word             = head_word;
    tx_word.payload[61] = head_word.payload[61] | (head_word.kind[1] & tail_late);
  end

  logic [9:0]  available;
  logic        finished, primed, closing;
  logic [2:0]  reserved;
  logic        room;
  logic        start, issue, close, discard;
  logic        rebuild;
  logic [63:0] data_merged;

  assign crc_state   = load_word.kind == WORD_MAP_HEADER ? 32'hFFFF_FFFF : crc;
  assign crc_payload = load_word.payload;

  assign reserved  = queue_count + 3'(read_stage) + 3'(ram_stage) + 3'(data_stage) + 3'(load_valid);
  assign room      = reserved < 3'(DEPTH);

  // a new computation of the port overwrites the half still being sent only after a stall of a whole frame
  always_ff @(posedge clk)
    rebuild <= state == STREAM && !rst && map_dispatch[active_port] && build_half[active_port] == active_half;

  // every word enters the queue in the link's CRC cycle, so words are read and loaded only in the cycle before it
  assign start = crc_slot && state == IDLE && pick_valid && startable[pick] && !resetting && !tail_pending && room;
  // the builder's count is registered here and is therefore a cycle old, which is always safe; the
  // first cycle of a map has no count yet
  assign issue = crc_slot && state == STREAM && primed && !rebuild && !resetting && index != available && room;
  assign close = crc_slot && state == STREAM && closing && !rebuild && !resetting;
  assign discard = resetting && pick_valid && startable[pick];

  // One dispatch can drop a port's waiting map and give up the map that the port is sending, so
  // each port gets a count of 0 to 2 misses a cycle. A map ends in flight or behind its queued
  // trailer, never both. The rebuild flag is a cycle late and counts only while that map is still
  // being sent, because a map closed or reset in the dispatch cycle is not abandoned by it.
  logic [3:0] dropped, ended;

  always_comb
    for (int q = 0; q < 4; q++) begin
      dropped[q] = dispatched[q] && entry_valid[q] && !((start || discard) && pick == 2'(q));
      ended[q]   = (state == STREAM && active_port == 2'(q) && (rebuild || resetting))
                   || (tail_pending && tail_port == 2'(q) && resetting)
                   || (tail_port == 2'(q) && pop && head_word.kind == WORD_MAP_TRAILER && earlier(tail_limit, now));
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(state == STREAM && tail_pending))
        else $error("streamer: a map started while the previous trailer was queued");
      assert (tail_pending || !(load_valid && load_word.kind == WORD_MAP_TRAILER))
        else $error("streamer: a trailer loaded without its pending flag");
    end
`endif

  always_comb begin
    data_merged = '0;
    for (int q = 0; q < 4; q++)
      data_merged = data_merged | read_data[q];
  end

  always_ff @(posedge clk) begin
    map_sent     <= '0;
    header_valid <= 1'b0;

    for (int q = 0; q < 4; q++)
      deadline_miss[q] <= {dropped[q] && ended[q], dropped[q] != ended[q]};

    // entries; a map still waiting when its port is dispatched again is dropped
    if (start || discard)
      entry_valid[pick] <= 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (map_pass3[q]) begin
        entry_pass3[q] <= 1'b1;
        entry_late[q]  <= earlier(entry_deadline[q], now);
      end
      if (dispatched[q]) begin
        entry_valid[q]    <= 1'b1;
        entry_pass3[q]    <= 1'b0;
        entry_half[q]     <= build_half[q];
        entry_deadline[q] <= meta.deadline;
      end
    end

    // builder progress of the active map
    available <= written[active_port][active_half];
    finished  <= complete[active_port][active_half];
    primed    <= state == STREAM && !start;
    closing   <= state == STREAM && primed && !close && finished && index == available && !issue
                 && !read_stage && !ram_stage && !data_stage && !load_valid && room;

    // read pipeline
    read_stage <= issue;
    ram_stage  <= read_stage;
    data_stage <= ram_stage;
    data_word  <= data_merged;
    if (issue) begin
      read_address <= {active_half, index[8:0]};
      index        <= index + 10'd1;
    end
    if (start)
      read_enable <= 4'b0001 << pick;

    // load stage
    load_valid <= start || data_stage || close;
    if (start) begin
      state           <= STREAM;
      active_port     <= pick;
      active_half     <= entry_half[pick];
      active_deadline <= entry_deadline[pick];
      index           <= '0;
      load_word       <= '{kind: WORD_MAP_HEADER,
                           payload: {pick, entry_fields[pick].mode, entry_fields[pick].generation, 12'd0,
                                     entry_fields[pick].frame}};
    end else if (data_stage) begin
      load_word <= '{kind: WORD_GRANT, payload: data_word};
    end else if (close) begin
      state        <= IDLE;
      read_enable  <= '0;
      tail_pending <= 1'b1;
      tail_port    <= active_port;
      tail_limit   <= active_deadline - cycle_time_t'(MISS_ALLOWANCE);
      load_word    <= '{kind: WORD_MAP_TRAILER, payload: {active_port, 20'd0, index, crc}};
    end

    // CRC over the header and records as they enter the queue
    if (load_valid && load_word.kind != WORD_MAP_TRAILER)
      crc <= crc_result;
    if (load_valid)
      queue[queue_tail] <= load_word;

    // queue output, paced at the link word rate
    if (pop) begin
      queue_head <= queue_head + 2'd1;
      if (head_word.kind == WORD_MAP_HEADER) begin
        header_valid <= 1'b1;
        header_port  <= head_word.payload[63:62];
        header_frame <= head_word.payload[31:0];
      end
      if (head_word.kind == WORD_MAP_TRAILER) begin
        tail_pending        <= 1'b0;
        map_sent[tail_port] <= 1'b1;
      end
    end
    queue_tail  <= queue_tail + 2'(load_valid);
    queue_count <= queue_count + 3'(load_valid) - 3'(pop);
    pace        <= (pace < 4'(PACE_FULL) ? pace + 4'd1 : pace) - (pop ? 4'(WORD_CYCLES) : 4'd0);

    // a map in flight is abandoned when the FIFO write side resets or its half is rebuilt
    if (rebuild) begin
      state       <= IDLE;
      read_enable <= '0;
      read_stage  <= 1'b0;
      ram_stage   <= 1'b0;
      data_stage  <= 1'b0;
    end
    if (resetting) begin
      state        <= IDLE;
      read_enable  <= '0;
      read_stage   <= 1'b0;
      ram_stage    <= 1'b0;
      data_stage   <= 1'b0;
      load_valid   <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      tail_pending <= 1'b0;
    end

    if (rst) begin
      entry_valid   <= '0;
      entry_pass3   <= '0;
      state         <= IDLE;
      read_enable   <= '0;
      read_stage    <= 1'b0;
      ram_stage     <= 1'b0;
      data_stage    <= 1'b0;
      load_valid    <= 1'b0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      pace          <= '0;
      tail_pending  <= 1'b0;
      map_sent      <= '0;
      deadline_miss <= '0;
      header_valid  <= 1'b0;
    end
  end

endmodule
