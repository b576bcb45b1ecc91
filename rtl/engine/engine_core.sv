module engine_core
  import dba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clocked_rst,

  input  logic [LANES-1:0]            dispatch_valid,
  output logic [LANES-1:0]            dispatch_ready,
  input  dispatch_t [LANES-1:0]       dispatch,

  output logic [LANES-1:0]            record_valid,
  output record_t [LANES-1:0]         record,
  output logic [LANES-1:0]            pass3_start,

  output logic [LANES-1:0]            done,
  output port_t [LANES-1:0]           done_port,
  output slot_t [LANES-1:0]           done_rotating_start,
  output logic [LANES-1:0][15:0]      done_granted,
  output logic [LANES-1:0][15:0]      done_end,
  output logic [LANES-1:0][15:0]      done_idle,
  output logic [LANES-1:0][9:0]       done_records,
  output logic [LANES-1:0][15:0]      done_credit_words,
  output logic [LANES-1:0][9:0]       done_shortfalls,
  output logic [LANES-1:0]            read_stall,

  input  logic                        host_read_valid,
  input  logic [1:0]                  host_read_table,
  input  logic [12:0]                 host_read_index,
  input  logic                        host_read_half,
  output logic                        host_read_accepted,
  output logic                        host_response_valid,
  output logic [63:0]                 host_response_data,
  output logic                        host_response_uncorrectable,

  input  logic                        host_write_valid,
  input  logic                        host_write_sla,
  input  logic [12:0]                 host_write_index,
  input  logic [63:0]                 host_write_data,
  output logic                        host_write_accepted,

  input  logic [LINKS-1:0][BANKS-1:0] report_write_enable,
  input  logic [LINKS-1:0][8:0]       report_write_address,
  input  report_row_t [LINKS-1:0]     report_write_data,

  output logic [BANKS-1:0]            ecc_corrected,
  output logic [BANKS-1:0]            ecc_uncorrectable
);

  logic [LANES-1:0]            read_grant, response_valid, write_grant;
  logic [LANES-1:0][BANKS-1:0] read_head, read_next, write_head, write_next;
  logic [LANES-1:0]            read_push_granted, read_push_waiting;
  bank_t [LANES-1:0]           read_push_bank;
  read_request_t [LANES-1:0]   read_request;
  bank_row_t [LANES-1:0]       response;
  row_t [LANES-1:0]            write_row;
  logic [LANES-1:0]            write_row_match;
  context_word_t [LANES-1:0]   write_context;

  // dispatch registers
  // The scheduler's dispatch decision and the lanes lie on opposite sides of the die, so each lane
  // takes its dispatch from a register of its own one cycle after the handshake. The lane shows
  // itself busy in that cycle, because its own ready falls only when it takes the dispatch.
  logic [LANES-1:0] lane_ready, staged;
  dispatch_t [LANES-1:0] staged_dispatch;

  assign dispatch_ready = lane_ready & ~staged;

  // A ready lane loads the dispatch word in every cycle, so that only the one flop of staged waits
  // for the scheduler's decision. The word comes from the scheduler's registers, and it holds the
  // dispatched word from the handshake on, because the lane is not ready again until it is done.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (dispatch_ready[l])
        staged_dispatch[l] <= dispatch[l];
    staged <= rst ? '0 : dispatch_valid & dispatch_ready;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .dispatch_valid      (staged[l]),
      .dispatch_ready      (lane_ready[l]),
      .dispatch            (staged_dispatch[l]),
      .read_head           (read_head[l]),
      .read_next           (read_next[l]),
      .read_push_granted   (read_push_granted[l]),
      .read_push_waiting   (read_push_waiting[l]),
      .read_push_bank      (read_push_bank[l]),
      .read_request        (read_request[l]),
      .read_grant          (read_grant[l]),
      .response_valid      (response_valid[l]),
      .response            (response[l]),
      .write_head          (write_head[l]),
      .write_next          (write_next[l]),
      .write_row           (write_row[l]),
      .write_row_match     (write_row_match[l]),
      .write_context       (write_context[l]),
      .write_grant         (write_grant[l]),
      .host_read_row       (row_t'(host_read_index[12:3])),
      .record_valid        (record_valid[l]),
      .record              (record[l]),
      .pass3_start         (pass3_start[l]),
      .done                (done[l]),
      .done_port           (done_port[l]),
      .done_rotating_start (done_rotating_start[l]),
      .done_granted        (done_granted[l]),
      .done_end            (done_end[l]),
      .done_idle           (done_idle[l]),
      .done_records        (done_records[l]),
      .done_credit_words   (done_credit_words[l]),
      .done_shortfalls     (done_shortfalls[l]),
      .read_stall          (read_stall[l])
    );
  end

  banks u_banks (
    .clk                         (clk),
    .rst                         (rst),
    .clocked_rst                 (clocked_rst),
    .read_head                   (read_head),
    .read_next                   (read_next),
    .read_push_granted           (read_push_granted),
    .read_push_waiting           (read_push_waiting),
    .read_push_bank              (read_push_bank),
    .read_request                (read_request),
    .read_grant                  (read_grant),
    .response_valid              (response_valid),
    .response                    (response),
    .write_head                  (write_head),
    .write_next                  (write_next),
    .write_row                   (write_row),
    .write_row_match             (write_row_match),
    .write_context               (write_context),
    .write_grant                 (write_grant),
    .host_read_valid             (host_read_valid),
    .host_read_table             (host_read_table),
    .host_read_index             (host_read_index),
    .host_read_half              (host_read_half),
    .host_read_accepted          (host_read_accepted),
    .host_response_valid         (host_response_valid),
    .host_response_data          (host_response_data),
    .host_response_uncorrectable (host_response_uncorrectable),
    .host_write_valid            (host_write_valid),
    .host_write_sla              (host_write_sla),
    .host_write_index            (host_write_index),
    .host_write_data             (host_write_data),
    .host_write_accepted         (host_write_accepted),
    .report_write_enable         (report_write_enable),
    .report_write_address        (report_write_address),
    .report_write_data           (report_write_data),
    .ecc_corrected               (ecc_corrected),
    .ecc_uncorrectable           (ecc_uncorrectable)
  );

`ifndef SYNTHESIS
  // A host write reaches the EBR three cycles after its acceptance, and none may reach it while
  // a lane computes the port of its row.
  logic [LANES-1:0] computing;
  port_t [LANES-1:0] computing_port;
  logic [2:0]       landing;
  port_t [2:0]      landing_port;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      computing <= '0;
      landing   <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (dispatch_valid[l] && dispatch_ready[l])
          computing[l] <= 1'b1;
        else if (done[l])
          computing[l] <= 1'b0;
      landing <= {landing[1:0], host_write_accepted};
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (dispatch_valid[l] && dispatch_ready[l])
        computing_port[l] <= dispatch[l].port;
    landing_port <= {landing_port[1:0], port_t'(host_write_index[12:9])};
  end

  always_ff @(posedge clk or posedge rst)
    if (!rst)
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < 3; k++)
          assert (!(computing[l] && landing[k] && landing_port[k] == computing_port[l]))
            else $error("engine: host write of port %0d lands while lane %0d computes it", computing_port[l], l);
`endif

endmodule
