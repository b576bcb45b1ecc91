module host_posted
  import dba_pkg::*;
  import host_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // host commands
  input  logic                        entry_valid,
  input  posted_entry_t               entry,
  input  logic                        commit_valid,
  input  port_t                       commit_port,
  output logic [6:0]                  entries,
  output logic                        queue_full,
  output logic                        batch_rejected,

  // scheduler
  output port_config_t [PORTS-1:0]    port_config,
  output logic [PORTS-1:0]            batch_pending,
  output logic [PORTS-1:0]            batch_applied,
  input  logic [PORTS-1:0]            port_busy,

  // bank host writes
  output logic                        bank_write_valid,
  output logic                        bank_write_table,
  output logic [12:0]                 bank_write_index,
  output logic [63:0]                 bank_write_data,
  input  logic                        bank_write_accepted
);

  localparam int DEPTH = 64;

  // n, capacity, overhead, static, poll_interval, poll_words
  localparam port_config_t CONFIG_RESET = {10'd512, 16'd38880, 8'd0, 1'b0, 8'd8, 8'd1};

  typedef struct packed {
    port_t      port;
    logic [6:0] length;
  } batch_t;

  // entry RAM
  (* no_rw_check *)
  posted_entry_t memory [0:DEPTH-1];
  posted_entry_t memory_q;
  posted_entry_t head_entry;

  logic [6:0] write_pointer, read_pointer;
  logic       write_enable;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_pointer[5:0]] <= entry;
    memory_q <= memory[read_pointer[5:0]];
  end

  assign entries = write_pointer - read_pointer;

  // open batch, the entries after the last commit
  logic [6:0] open_length;
  port_t      open_port;
  logic       open_mixed, open_broken;
  logic       accept, commit_good, commit_room;

  // batch descriptors, one per committed batch
  batch_t     batches [0:DEPTH-1];
  logic [6:0] batch_write, batch_read;
  logic       batch_push, batch_pop;
  batch_t     head;

  always_ff @(posedge clk)
    if (batch_push)
      batches[batch_write[5:0]] <= {commit_port, open_length};

  assign head = batches[batch_read[5:0]];

  assign accept       = entry_valid && entries != 7'(DEPTH);
  assign write_enable = accept;
  assign commit_room  = batch_write - batch_read != 7'(DEPTH);
  assign commit_good  = !open_broken && !open_mixed && (open_length == '0 || open_port == commit_port);
  assign batch_push   = commit_valid && commit_good && commit_room;

  // A batch that cannot be committed is taken back out of the queue at
  // once. Its entries sit behind every committed one, so only the write
  // pointer moves.
  always_ff @(posedge clk) begin
    queue_full     <= 1'b0;
    batch_rejected <= 1'b0;

    if (accept) begin
      write_pointer <= write_pointer + 1'b1;
      open_length   <= open_length + 1'b1;
      open_port     <= entry.index[12:9];
      if (open_length != '0 && entry.index[12:9] != open_port)
        open_mixed <= 1'b1;
    end else if (entry_valid) begin
      queue_full  <= 1'b1;
      open_broken <= 1'b1;
    end

    if (commit_valid) begin
      if (!batch_push)
        write_pointer <= write_pointer - open_length;
      queue_full     <= !commit_room;
      batch_rejected <= commit_room && !commit_good && !open_broken;
      open_length    <= '0;
      open_mixed     <= 1'b0;
      open_broken    <= 1'b0;
    end

    if (batch_push)
      batch_write <= batch_write + 1'b1;

    if (rst) begin
      queue_full     <= 1'b0;
      batch_rejected <= 1'b0;
      write_pointer  <= '0;
      open_length    <= '0;
      open_mixed     <= 1'b0;
      open_broken    <= 1'b0;
      batch_write    <= '0;
    end
  end

  // applying the batch at the head
  typedef enum logic [2:0] {IDLE, HOLD, WAIT, NEXT, FETCH, APPLY, FINISH, RELEASE} state_t;

  state_t     state;
  port_t      port;
  logic [6:0] remaining;
  logic       batch_follows;

  // A batch of the same port next in the queue is taken as the one ahead is written, so the
  // port's hold never falls between the two and no dispatch comes between them.
  assign batch_follows = state == FINISH && head.port == port;
  assign batch_pop     = (state == IDLE || batch_follows) && batch_write != batch_read;

  function automatic logic [15:0] limit(logic [31:0] value, logic [15:0] low, logic [15:0] high);
    if (value < 32'(low))
      limit = low;
    else if (value > 32'(high))
      limit = high;
    else
      limit = value[15:0];
  endfunction

  logic        register_write;
  logic [9:0]  n_value;
  logic [15:0] capacity_value;
  logic [7:0]  overhead_value;

  assign register_write = state == APPLY && head_entry.kind == ENTRY_REGISTER;
  assign n_value        = 10'(limit(head_entry.data[31:0], 16'd1, 16'd512));
  assign capacity_value = limit(head_entry.data[31:0], 16'd0, 16'hFFFF);
  assign overhead_value = 8'(limit(head_entry.data[31:0], 16'd0, 16'd255));

  always_ff @(posedge clk) begin
    if (batch_pop) begin
      batch_read <= batch_read + 1'b1;
      port       <= head.port;
      remaining  <= head.length;
    end

    case (state)
      IDLE:
        if (batch_pop)
          state <= HOLD;

      // a spare cycle, so port_busy may reach this block through one register
      HOLD:
        state <= WAIT;

      WAIT:
        if (!port_busy[port])
          state <= NEXT;

      NEXT:
        if (remaining == '0)
          state <= FINISH;
        else
          state <= FETCH;

      // the EBR output is slow, so the entry is registered before use
      FETCH: begin
        head_entry <= memory_q;
        state      <= APPLY;
      end

      APPLY:
        if (head_entry.kind == ENTRY_REGISTER) begin
          read_pointer <= read_pointer + 1'b1;
          remaining    <= remaining - 1'b1;
          state        <= NEXT;
        end else if (!bank_write_valid) begin
          bank_write_valid <= 1'b1;
          bank_write_table <= head_entry.kind == ENTRY_SLA;
          bank_write_index <= head_entry.index;
          bank_write_data  <= head_entry.data;
        end else if (bank_write_accepted) begin
          bank_write_valid <= 1'b0;
          read_pointer     <= read_pointer + 1'b1;
          remaining        <= remaining - 1'b1;
          state            <= NEXT;
        end

      // the hold stays up through the applied pulse, so no dispatch sees
      // the new entries with the old generation
      FINISH:
        if (batch_pop)
          state <= HOLD;
        else
          state <= RELEASE;

      RELEASE:
        state <= IDLE;

    endcase

    if (rst) begin
      state            <= IDLE;
      batch_read       <= '0;
      read_pointer     <= '0;
      bank_write_valid <= 1'b0;
    end
  end

  // per-port hold, applied pulse and values in effect
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         selected;
    port_config_t config_value;

    assign selected       = port == port_t'(p);
    assign port_config[p] = config_value;

    always_ff @(posedge clk) begin
      batch_applied[p] <= state == FINISH && selected;
      if (batch_pop && head.port == port_t'(p))
        batch_pending[p] <= 1'b1;
      if (state == RELEASE && selected)
        batch_pending[p] <= 1'b0;

      if (register_write && selected)
        case (head_entry.index[3:0])
          OFFSET_N_SLOTS:        config_value.n        <= n_value;
          OFFSET_CAPACITY:       config_value.capacity <= capacity_value;
          OFFSET_BURST_OVERHEAD: config_value.overhead <= overhead_value;
          OFFSET_MODE_CONTROL: begin
            config_value.static_mode   <= head_entry.data[0];
            config_value.poll_interval <= head_entry.data[15:8];
            config_value.poll_words    <= head_entry.data[23:16];
          end
          default: ;
        endcase

      if (rst) begin
        batch_pending[p] <= 1'b0;
        batch_applied[p] <= 1'b0;
        config_value     <= CONFIG_RESET;
      end
    end
  end

endmodule
