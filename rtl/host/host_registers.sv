module host_registers
  import dba_pkg::*;
  import host_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic                      clk,
  input  logic                      rst,

  // crossing from the control domain
  input  logic                      request_toggle,
  input  logic                      request_write,
  input  logic [15:0]               request_address,
  input  logic [31:0]               request_data,
  output logic                      acknowledge_toggle,
  output logic [31:0]               acknowledge_data,

  output logic                      irq_n,

  // scheduler
  output port_config_t [PORTS-1:0]  port_config,
  output logic [PORTS-1:0][15:0]    lead_time,
  output logic [PORTS-1:0]          batch_pending,
  output logic [PORTS-1:0]          batch_applied,
  input  logic [PORTS-1:0]          port_busy,
  input  logic [PORTS-1:0][15:0]    generation,
  input  mode_t [PORTS-1:0]         mode,
  input  logic [PORTS-1:0][31:0]    frame,

  // bank host port
  output logic                      bank_read_valid,
  output logic [1:0]                bank_read_table,
  output logic [12:0]               bank_read_index,
  output logic                      bank_read_half,
  input  logic                      bank_read_accepted,
  input  logic                      bank_response_valid,
  input  logic [63:0]               bank_response_data,
  input  logic                      bank_response_uncorrectable,
  output logic                      bank_write_valid,
  output logic                      bank_write_table,
  output logic [12:0]               bank_write_index,
  output logic [63:0]               bank_write_data,
  input  logic                      bank_write_accepted,

  // statistics and status
  input  logic [PORTS-1:0]          granted_valid,
  input  logic [PORTS-1:0][15:0]    granted_words,
  input  logic [PORTS-1:0]          idle_valid,
  input  logic [PORTS-1:0][15:0]    idle_words,
  input  logic [PORTS-1:0]          class_valid,
  input  logic [PORTS-1:0][15:0]    class_credit_words,
  input  logic [PORTS-1:0][9:0]     class_shortfalls,
  input  logic [PORTS-1:0]          report_accepted,
  input  logic [PORTS-1:0]          report_rejected,
  input  logic [PORTS-1:0]          map_sent,
  input  logic [PORTS-1:0][1:0]     deadline_miss,
  input  logic [LINKS-1:0]          rx_locked,
  input  logic [LINKS-1:0]          peer_locked,
  input  logic [LINKS-1:0]          rx_dropped,
  input  logic [LINKS-1:0]          format_error,
  input  logic                      ecc_corrected,
  input  logic                      ecc_uncorrectable
);

  localparam int CONTEXTS = PORTS * SLOTS;

  // request synchronizer
  (* async_reg = "true" *) logic [1:0] request_sync;

  always_ff @(posedge clk)
    request_sync <= {request_sync[0], request_toggle};

  logic request_pending;

  assign request_pending = request_sync[1] != acknowledge_toggle;

  // access sequence
  typedef enum logic [2:0] {IDLE, DECODE, EXECUTE, COUNTER, RESPOND} state_t;

  state_t      state;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_data;

  // decode
  logic           global_page, port_page;
  port_t          port;
  logic [3:0]     offset;
  logic           counter;
  counter_index_t counter_index;

  logic [4:0]     port_counter_offset;
  logic [7:0]     global_counter_offset;
  logic           is_global, is_port, is_counter;
  port_t          selected;
  counter_index_t index;

  assign selected              = bus_address[7:4];
  assign port_counter_offset   = 5'(bus_address[3:0]) - 5'(OFFSET_GRANTED_WORDS);
  assign global_counter_offset = bus_address[7:0] - 8'(ADDRESS_RX_DROPPED);
  assign is_global             = bus_address[15:8] == '0;
  assign is_port               = bus_address[15:8] == PORT_PAGE && selected < port_t'(PORTS);
  assign is_counter            = (is_global && global_counter_offset < 8'(COUNTERS - COUNTER_RX_DROPPED))
                                 || (is_port && bus_address[3:0] >= OFFSET_GRANTED_WORDS
                                     && bus_address[3:0] <= OFFSET_LB_SHORTFALLS);
  assign index                 = is_global
                                 ? counter_index_t'(COUNTER_RX_DROPPED) + counter_index_t'(global_counter_offset)
                                 : counter_index_t'({selected, 3'b000}) + counter_index_t'(port_counter_offset);

  // fields of the selected port, registered ahead of the offset mux
  typedef struct packed {
    port_config_t config_value;
    logic [15:0]  lead_time;
    logic [15:0]  generation;
    mode_t        mode;
    logic [31:0]  frame;
  } port_fields_t;

  port_fields_t selected_fields, gathered;

  always_comb begin
    gathered = '0;
    for (int p = 0; p < PORTS; p++)
      gathered |= {port_config[p], lead_time[p], generation[p], mode[p], frame[p]}
                  & {$bits(port_fields_t){selected == port_t'(p)}};
  end

  // registers
  logic [ALARM_BITS-1:0] alarm, alarm_mask;
  logic [12:0]           table_index;
  logic                  table_half;
  logic [1:0]            table_number;
  logic [63:0]           table_data;
  logic                  table_busy, table_error;
  logic [LINKS-1:0]      locked_last;
  logic [31:0]           read_value;

  // posted queue and statistics
  logic          entry_valid, commit_valid;
  posted_entry_t entry;
  port_t         commit_port;
  logic [6:0]    entries;
  logic          queue_full, batch_rejected;

  logic           statistics_read, statistics_done;
  logic [31:0]    statistics_data;

  host_posted u_posted (
    .clk                 (clk),
    .rst                 (rst),
    .entry_valid         (entry_valid),
    .entry               (entry),
    .commit_valid        (commit_valid),
    .commit_port         (commit_port),
    .entries             (entries),
    .queue_full          (queue_full),
    .batch_rejected      (batch_rejected),
    .port_config         (port_config),
    .batch_pending       (batch_pending),
    .batch_applied       (batch_applied),
    .port_busy           (port_busy),
    .bank_write_valid    (bank_write_valid),
    .bank_write_table    (bank_write_table),
    .bank_write_index    (bank_write_index),
    .bank_write_data     (bank_write_data),
    .bank_write_accepted (bank_write_accepted)
  );

  host_statistics u_statistics (
    .clk               (clk),
    .rst               (rst),
    .granted_valid     (granted_valid),
    .granted_words     (granted_words),
    .idle_valid        (idle_valid),
    .idle_words        (idle_words),
    .class_valid       (class_valid),
    .class_credit_words (class_credit_words),
    .class_shortfalls  (class_shortfalls),
    .report_accepted   (report_accepted),
    .report_rejected   (report_rejected),
    .map_sent          (map_sent),
    .deadline_miss     (deadline_miss),
    .rx_dropped        (rx_dropped),
    .format_error      (format_error),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .read_valid        (statistics_read),
    .read_index        (counter_index),
    .read_done         (statistics_done),
    .read_data         (statistics_data)
  );

  // global read values
  function automatic logic [31:0] global_value(logic [7:0] address);
    case (address)
      ADDRESS_ID[7:0]:            global_value = ID_VALUE;
      ADDRESS_VERSION[7:0]:       global_value = VERSION;
      ADDRESS_ALARM[7:0]:         global_value = 32'(alarm);
      ADDRESS_ALARM_MASK[7:0]:    global_value = 32'(alarm_mask);
      ADDRESS_LINK_STATUS[7:0]:   global_value = {25'd0, peer_locked, 1'b0, rx_locked};
      ADDRESS_TABLE_ADDR[7:0]:    global_value = {14'd0, table_number, 2'd0, table_half, table_index};
      ADDRESS_TABLE_DATA_LO[7:0]: global_value = table_data[31:0];
      ADDRESS_TABLE_DATA_HI[7:0]: global_value = table_data[63:32];
      ADDRESS_TABLE_STATUS[7:0]:  global_value = {16'd0, 1'b0, entries, 6'd0, table_error, table_busy};
      default:                    global_value = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] port_value(logic [3:0] field);
    case (field)
      OFFSET_N_SLOTS:        port_value = 32'(selected_fields.config_value.n);
      OFFSET_CAPACITY:       port_value = 32'(selected_fields.config_value.capacity);
      OFFSET_BURST_OVERHEAD: port_value = 32'(selected_fields.config_value.overhead);
      OFFSET_LEAD_TIME:      port_value = 32'(selected_fields.lead_time);
      OFFSET_MODE_CONTROL:   port_value = {8'd0, selected_fields.config_value.poll_words,
                                           selected_fields.config_value.poll_interval,
                                           7'd0, selected_fields.config_value.static_mode};
      OFFSET_STATUS:         port_value = {selected_fields.generation, 14'd0, selected_fields.mode};
      OFFSET_FRAME:          port_value = selected_fields.frame;
      default:               port_value = 32'd0;
    endcase
  endfunction

  function automatic logic [15:0] saturate(logic [31:0] value);
    saturate = value > 32'h0000_FFFF ? 16'hFFFF : value[15:0];
  endfunction

  // alarm events
  logic [ALARM_BITS-1:0] alarm_set;

  always_comb begin
    alarm_set = '0;
    alarm_set[LINKS-1:0]             = locked_last & ~rx_locked;
    alarm_set[ALARM_ECC_CORRECTED]   = ecc_corrected;
    alarm_set[ALARM_ECC_UNCORRECTED] = ecc_uncorrectable;
    alarm_set[ALARM_DEADLINE]        = |deadline_miss;
    alarm_set[ALARM_RX_DROPPED]      = |rx_dropped;
    alarm_set[ALARM_QUEUE_FULL]      = queue_full;
    alarm_set[ALARM_BATCH_REJECTED]  = batch_rejected;
  end

  logic clear_alarm;
  logic execute_write;

  assign execute_write = state == EXECUTE && bus_write;
  assign clear_alarm   = execute_write && global_page && bus_address[7:0] == ADDRESS_ALARM[7:0];

  always_ff @(posedge clk) begin
    entry_valid     <= 1'b0;
    commit_valid    <= 1'b0;
    statistics_read <= 1'b0;

    case (state)
      IDLE:
        if (request_pending) begin
          bus_write   <= request_write;
          bus_address <= request_address;
          bus_data    <= request_data;
          state       <= DECODE;
        end

      DECODE: begin
        global_page         <= is_global;
        port_page           <= is_port;
        port                <= selected;
        offset              <= bus_address[3:0];
        counter             <= is_counter;
        counter_index       <= index;
        selected_fields     <= gathered;
        state               <= EXECUTE;
      end

      EXECUTE: begin
        read_value <= global_page ? global_value(bus_address[7:0]) : port_page ? port_value(offset) : 32'd0;
        state      <= RESPOND;
        if (!bus_write && counter) begin
          statistics_read <= 1'b1;
          state           <= COUNTER;
        end
      end

      COUNTER:
        if (statistics_done) begin
          read_value <= statistics_data;
          state      <= RESPOND;
        end

      RESPOND: begin
        acknowledge_data   <= bus_write ? 32'd0 : read_value;
        acknowledge_toggle <= request_sync[1];
        state              <= IDLE;
      end

      default: state <= IDLE;
    endcase

    // register writes
    if (execute_write && global_page)
      case (bus_address[7:0])
        ADDRESS_ALARM_MASK[7:0]:    alarm_mask <= bus_data[ALARM_BITS-1:0];
        ADDRESS_TABLE_ADDR[7:0]: begin
          table_index  <= bus_data[12:0];
          table_half   <= bus_data[13];
          table_number <= bus_data[17:16];
        end
        ADDRESS_TABLE_DATA_LO[7:0]: table_data[31:0]  <= bus_data;
        ADDRESS_TABLE_DATA_HI[7:0]: table_data[63:32] <= bus_data;
        ADDRESS_TABLE_CMD[7:0]:
          case (bus_data[3:0])
            4'd1:
              if (!table_busy) begin
                table_error <= 1'b1;
                if (32'(table_index) < CONTEXTS) begin
                  table_error     <= 1'b0;
                  table_busy      <= 1'b1;
                  bank_read_valid <= 1'b1;
                  bank_read_table <= table_number;
                  bank_read_index <= table_index;
                  bank_read_half  <= table_half;
                end
              end
            4'd2: begin
              table_error <= 1'b1;
              if (32'(table_index) < CONTEXTS
                  && (table_number == TABLE_ID || table_number == TABLE_SLA)) begin
                table_error <= 1'b0;
                entry_valid <= 1'b1;
                entry       <= {table_number == TABLE_SLA ? ENTRY_SLA : ENTRY_ID, table_index, table_data};
              end
            end
            4'd3: begin
              table_error <= 1'b1;
              if (bus_data[7:4] < 4'(PORTS)) begin
                table_error  <= 1'b0;
                commit_valid <= 1'b1;
                commit_port  <= bus_data[7:4];
              end
            end
            default: ;
          endcase
        default: ;
      endcase

    for (int p = 0; p < PORTS; p++)
      if (execute_write && port_page && offset == OFFSET_LEAD_TIME && port == port_t'(p))
        lead_time[p] <= saturate(bus_data);

    if (execute_write && port_page)
      case (offset)
        OFFSET_N_SLOTS, OFFSET_CAPACITY, OFFSET_BURST_OVERHEAD, OFFSET_MODE_CONTROL: begin
          entry_valid <= 1'b1;
          entry       <= {ENTRY_REGISTER, port, 5'd0, offset, 32'd0, bus_data};
        end
        default: ;
      endcase

    // table reads
    if (bank_read_valid && bank_read_accepted)
      bank_read_valid <= 1'b0;
    if (table_busy && !bank_read_valid && bank_response_valid) begin
      table_data  <= bank_response_data;
      table_error <= bank_response_uncorrectable;
      table_busy  <= 1'b0;
    end

    // alarms, where a new event wins over a clear of the same flag
    locked_last <= rx_locked;
    alarm       <= (clear_alarm ? alarm & ~bus_data[ALARM_BITS-1:0] : alarm) | alarm_set;
    irq_n       <= ~|(alarm & alarm_mask);

    // Requests that arrive during a reset are answered with the reset read
    // value, so the control side never waits for a held engine. The
    // acknowledge toggle follows the request throughout the reset, so no
    // request is seen twice after the release.
    if (rst) begin
      if (request_pending)
        acknowledge_data <= reset_read_value(request_address);
      acknowledge_toggle <= request_sync[1];
      state           <= IDLE;
      entry_valid     <= 1'b0;
      commit_valid    <= 1'b0;
      statistics_read <= 1'b0;
      alarm           <= '0;
      alarm_mask      <= '0;
      irq_n           <= 1'b1;
      locked_last     <= '0;
      table_index     <= '0;
      table_half      <= 1'b0;
      table_number    <= '0;
      table_data      <= '0;
      table_busy      <= 1'b0;
      table_error     <= 1'b1;
      bank_read_valid <= 1'b0;
      lead_time       <= {PORTS{16'd990}};
    end
  end

endmodule
