module map_path
  import dba_pkg::*;
#(
  parameter int WORD_CYCLES    = 3,
  parameter int MISS_ALLOWANCE = 45
) (
  input  logic                       clk,
  input  logic                       rst,
  input  cycle_time_t                now,

  // lanes
  input  logic [LANES-1:0]           dispatch_take,
  input  dispatch_t                  dispatch,
  input  logic [LANES-1:0]           pass3_start,
  input  logic [LANES-1:0]           record_valid,
  input  record_t [LANES-1:0]        record,
  input  logic [LANES-1:0]           done,
  input  logic [LANES-1:0][15:0]     done_map_end,
  input  logic [LANES-1:0][9:0]      done_count,

  // scheduler
  input  logic [PORTS-1:0]           map_dispatch,
  input  map_meta_t                  map_meta,

  // TX FIFO write sides
  output logic [LINKS-1:0]           tx_valid,
  output fifo_word_t [LINKS-1:0]     tx_word,
  input  logic [LINKS-1:0]           tx_full,
  input  logic [LINKS-1:0]           tx_reset,

  // statistics
  output logic [PORTS-1:0]           maps_sent,
  output logic [PORTS-1:0][1:0]      map_late,
  output logic [LANES-1:0]           map_built,
  output port_t [LANES-1:0]          map_built_port,
  output logic [LANES-1:0][15:0]     idle_words,
  output logic [LANES-1:0][15:0]     granted_words,
  output logic [LINKS-1:0]           header_valid,
  output logic [LINKS-1:0][1:0]      header_port,
  output logic [LINKS-1:0][31:0]     header_frame
);

  logic [PORTS-1:0]           port_pass3;
  logic [PORTS-1:0]           build_half;
  logic [PORTS-1:0][1:0][9:0] written;
  logic [PORTS-1:0][1:0]      complete;
  logic [PORTS-1:0]           read_enable;
  logic [LINKS-1:0][9:0]      read_address;
  logic [PORTS-1:0][63:0]     read_data;
  logic [LINKS-1:0]           crc_slot;
  logic [LINKS-1:0][31:0]     crc_state;
  logic [LINKS-1:0][63:0]     crc_payload;
  logic [31:0]                crc_result;

  map_crc u_crc (
    .clk     (clk),
    .rst     (rst),
    .slot    (crc_slot),
    .state   (crc_state),
    .payload (crc_payload),
    .result  (crc_result)
  );

  builder u_builder (
    .clk           (clk),
    .rst           (rst),
    .dispatch_take (dispatch_take),
    .dispatch      (dispatch),
    .pass3_start   (pass3_start),
    .record_valid  (record_valid),
    .record        (record),
    .done          (done),
    .done_map_end  (done_map_end),
    .done_count    (done_count),
    .port_pass3    (port_pass3),
    .build_half    (build_half),
    .written       (written),
    .complete      (complete),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .map_built      (map_built),
    .map_built_port (map_built_port),
    .idle_words    (idle_words),
    .granted_words (granted_words)
  );

  for (genvar m = 0; m < LINKS; m++) begin : g_link
    streamer #(
      .WORD_CYCLES    (WORD_CYCLES),
      .MISS_ALLOWANCE (MISS_ALLOWANCE)
    ) u_streamer (
      .clk           (clk),
      .rst           (rst),
      .now           (now),
      .map_dispatch  (map_dispatch[4*m +: 4]),
      .map_meta      (map_meta),
      .map_pass3     (port_pass3[4*m +: 4]),
      .build_half    (build_half[4*m +: 4]),
      .written       (written[4*m +: 4]),
      .complete      (complete[4*m +: 4]),
      .read_enable   (read_enable[4*m +: 4]),
      .read_address  (read_address[m]),
      .read_data     (read_data[4*m +: 4]),
      .crc_slot      (crc_slot[m]),
      .crc_state     (crc_state[m]),
      .crc_payload   (crc_payload[m]),
      .crc_result    (crc_result),
      .tx_valid      (tx_valid[m]),
      .tx_word       (tx_word[m]),
      .tx_full       (tx_full[m]),
      .tx_reset      (tx_reset[m]),
      .map_sent      (maps_sent[4*m +: 4]),
      .deadline_miss (map_late[4*m +: 4]),
      .header_valid  (header_valid[m]),
      .header_port   (header_port[m]),
      .header_frame  (header_frame[m])
    );
  end

endmodule
