module dba_top
  import dba_pkg::*;
(
  input  wire       refclk_25,
  input  wire       rst_n,

  input  wire       qspi_sck,
  input  wire       qspi_cs_n,
  inout  wire [3:0] qspi_io,
  output wire       irq_n,

  input  wire       link0_rx_clk,
  input  wire [3:0] link0_rx_d,
  output wire       link0_tx_clk,
  output wire [3:0] link0_tx_d,

  input  wire       link1_rx_clk,
  input  wire [3:0] link1_rx_d,
  output wire       link1_tx_clk,
  output wire [3:0] link1_tx_d,

  input  wire       link2_rx_clk,
  input  wire [3:0] link2_rx_d,
  output wire       link2_tx_clk,
  output wire [3:0] link2_tx_d
);

  // clocks
  logic       ctrl_clk, eng_clk, core_locked;
  logic       tx_left_clk, tx_left_locked;
  logic       tx_right_clk, tx_right_locked;
  logic [2:0] tx_eclk, rx_eclk, rx_sclk;

  dba_clocks u_clocks (
    .refclk_25       (refclk_25),
    .rst_n           (rst_n),
    .rx_clk          ({link2_rx_clk, link1_rx_clk, link0_rx_clk}),
    .ctrl_clk        (ctrl_clk),
    .eng_clk         (eng_clk),
    .core_locked     (core_locked),
    .tx_left_clk     (tx_left_clk),
    .tx_left_locked  (tx_left_locked),
    .tx_right_clk    (tx_right_clk),
    .tx_right_locked (tx_right_locked),
    .tx_eclk         (tx_eclk),
    .rx_eclk         (rx_eclk),
    .rx_sclk         (rx_sclk)
  );

  // domain resets
  logic       eng_soft_reset;
  logic [2:0] rx_soft_reset, tx_soft_reset;
  logic       ctrl_rst, eng_rst, monitor_rst;
  logic [2:0] rx_rst, tx_rst;
  logic [2:0] clock_present;

  dba_reset_sync u_ctrl_reset (
    .clk    (ctrl_clk),
    .arst_n (rst_n & core_locked),
    .rst    (ctrl_rst)
  );

  dba_reset_sync u_monitor_reset (
    .clk    (eng_clk),
    .arst_n (rst_n & core_locked),
    .rst    (monitor_rst)
  );

  logic eng_rst_local, eng_clocked_rst;

  dba_reset_sync u_eng_reset (
    .clk         (eng_clk),
    .arst_n      (rst_n & core_locked & ~eng_soft_reset),
    .rst         (eng_rst_local),
    .clocked_rst (eng_clocked_rst)
  );

  // The engine reset reaches about 3,600 flip-flops in every part of the die. Routed as a fabric net
  // it was the most congested net of the design and held the placement of its driver, so it goes
  // onto a global network, which reaches the LSR input of every slice.
  DCCA u_eng_reset_global (
    .CLKI (eng_rst_local),
    .CE   (1'b1),
    .CLKO (eng_rst)
  );

  dba_reset_sync u_tx0_reset (
    .clk    (tx_left_clk),
    .arst_n (rst_n & tx_left_locked & ~tx_soft_reset[0]),
    .rst    (tx_rst[0])
  );

  dba_reset_sync u_tx1_reset (
    .clk    (tx_left_clk),
    .arst_n (rst_n & tx_left_locked & ~tx_soft_reset[1]),
    .rst    (tx_rst[1])
  );

  dba_reset_sync u_tx2_reset (
    .clk    (tx_right_clk),
    .arst_n (rst_n & tx_right_locked & ~tx_soft_reset[2]),
    .rst    (tx_rst[2])
  );

  // a receiver is held while its forwarded clock is absent
  for (genvar m = 0; m < LINKS; m++) begin : g_rx_reset
    dba_reset_sync u_reset (
      .clk    (rx_sclk[m]),
      .arst_n (rst_n & ~rx_soft_reset[m] & clock_present[m]),
      .rst    (rx_rst[m])
    );
  end

  // link i/o
  // nextpnr gives the two edge clocks of a bank to the IOLOGIC users in the
  // order of these instance names, and CLKDIV_L0, CLKDIV_L1 and CLKDIV_R0
  // divide only ECLK0 of bank 7, ECLK1 of bank 6 and ECLK0 of bank 3. The
  // eclk prefixes keep the receivers on those edge clocks.
  logic [2:0][15:0] rx_beat, tx_beat;
  logic [2:0][3:0]  delay_loadn, delay_move, delay_direction;
  logic [2:0][3:0]  delay_limit;
  logic [2:0]       tx_serial_clk;
  logic [2:0][3:0]  tx_serial_d;

  link_rx_io u_eclk0_link0_rx (
    .sclk            (rx_sclk[0]),
    .eclk            (rx_eclk[0]),
    .rst             (rx_rst[0]),
    .rx_d            (link0_rx_d),
    .delay_loadn     (delay_loadn[0]),
    .delay_move      (delay_move[0]),
    .delay_direction (delay_direction[0]),
    .delay_limit     (delay_limit[0]),
    .beat            (rx_beat[0])
  );

  link_tx_io u_eclk1_link0_tx (
    .sclk   (tx_left_clk),
    .eclk   (tx_eclk[0]),
    .rst    (tx_rst[0]),
    .beat   (tx_beat[0]),
    .tx_clk (tx_serial_clk[0]),
    .tx_d   (tx_serial_d[0])
  );

  dba_tx_delay u_eclk1_link0_tx_delay (
    .rst       (tx_rst[0]),
    .tx_clk_in (tx_serial_clk[0]),
    .tx_d_in   (tx_serial_d[0]),
    .tx_clk    (link0_tx_clk),
    .tx_d      (link0_tx_d)
  );

  link_tx_io u_eclk0_link1_tx (
    .sclk   (tx_left_clk),
    .eclk   (tx_eclk[1]),
    .rst    (tx_rst[1]),
    .beat   (tx_beat[1]),
    .tx_clk (tx_serial_clk[1]),
    .tx_d   (tx_serial_d[1])
  );

  dba_tx_delay u_eclk0_link1_tx_delay (
    .rst       (tx_rst[1]),
    .tx_clk_in (tx_serial_clk[1]),
    .tx_d_in   (tx_serial_d[1]),
    .tx_clk    (link1_tx_clk),
    .tx_d      (link1_tx_d)
  );

  link_rx_io u_eclk1_link1_rx (
    .sclk            (rx_sclk[1]),
    .eclk            (rx_eclk[1]),
    .rst             (rx_rst[1]),
    .rx_d            (link1_rx_d),
    .delay_loadn     (delay_loadn[1]),
    .delay_move      (delay_move[1]),
    .delay_direction (delay_direction[1]),
    .delay_limit     (delay_limit[1]),
    .beat            (rx_beat[1])
  );

  link_rx_io u_eclk0_link2_rx (
    .sclk            (rx_sclk[2]),
    .eclk            (rx_eclk[2]),
    .rst             (rx_rst[2]),
    .rx_d            (link2_rx_d),
    .delay_loadn     (delay_loadn[2]),
    .delay_move      (delay_move[2]),
    .delay_direction (delay_direction[2]),
    .delay_limit     (delay_limit[2]),
    .beat            (rx_beat[2])
  );

  link_tx_io u_eclk1_link2_tx (
    .sclk   (tx_right_clk),
    .eclk   (tx_eclk[2]),
    .rst    (tx_rst[2]),
    .beat   (tx_beat[2]),
    .tx_clk (tx_serial_clk[2]),
    .tx_d   (tx_serial_d[2])
  );

  dba_tx_delay u_eclk1_link2_tx_delay (
    .rst       (tx_rst[2]),
    .tx_clk_in (tx_serial_clk[2]),
    .tx_d_in   (tx_serial_d[2]),
    .tx_clk    (link2_tx_clk),
    .tx_d      (link2_tx_d)
  );

  // links
  logic [2:0]       rx_locked, peer_locked, rx_format_error, rx_overflow;
  logic [2:0]       rx_read, rx_valid, rx_empty, rx_in_reset;
  fifo_word_t [2:0] rx_word;
  logic [2:0]       arrival_valid;
  logic [2:0][1:0]  arrival_port;
  logic [2:0][31:0] arrival_frame;
  logic [2:0]       tx_write, tx_full, tx_in_reset, tx_training;
  fifo_word_t [2:0] tx_word;
  logic [2:0][3:0]  maps_sent, maps_dropped, maps_lost;
  logic [2:0][3:0][8:0] lost_count;

  dba_link u_link0 (
    .eng_clk         (eng_clk),
    .eng_rst         (eng_rst),
    .monitor_rst     (monitor_rst),
    .rx_sclk         (rx_sclk[0]),
    .rx_rst          (rx_rst[0]),
    .rx_beat         (rx_beat[0]),
    .delay_loadn     (delay_loadn[0]),
    .delay_move      (delay_move[0]),
    .delay_direction (delay_direction[0]),
    .tx_sclk         (tx_left_clk),
    .tx_rst          (tx_rst[0]),
    .tx_beat         (tx_beat[0]),
    .clock_present   (clock_present[0]),
    .rx_locked       (rx_locked[0]),
    .peer_locked     (peer_locked[0]),
    .format_error    (rx_format_error[0]),
    .rx_overflow_read (rx_overflow[0]),
    .arrival_valid   (arrival_valid[0]),
    .arrival_port    (arrival_port[0]),
    .arrival_frame   (arrival_frame[0]),
    .rx_read         (rx_read[0]),
    .rx_word         (rx_word[0]),
    .rx_valid        (rx_valid[0]),
    .rx_empty        (rx_empty[0]),
    .rx_in_reset     (rx_in_reset[0]),
    .tx_write        (tx_write[0]),
    .tx_word         (tx_word[0]),
    .tx_full         (tx_full[0]),
    .tx_in_reset     (tx_in_reset[0]),
    .tx_training     (tx_training[0]),
    .maps_sent       (maps_sent[0]),
    .maps_dropped    (maps_dropped[0]),
    .maps_lost       (maps_lost[0]),
    .lost_count      (lost_count[0])
  );

  dba_link u_link1 (
    .eng_clk         (eng_clk),
    .eng_rst         (eng_rst),
    .monitor_rst     (monitor_rst),
    .rx_sclk         (rx_sclk[1]),
    .rx_rst          (rx_rst[1]),
    .rx_beat         (rx_beat[1]),
    .delay_loadn     (delay_loadn[1]),
    .delay_move      (delay_move[1]),
    .delay_direction (delay_direction[1]),
    .tx_sclk         (tx_left_clk),
    .tx_rst          (tx_rst[1]),
    .tx_beat         (tx_beat[1]),
    .clock_present   (clock_present[1]),
    .rx_locked       (rx_locked[1]),
    .peer_locked     (peer_locked[1]),
    .format_error    (rx_format_error[1]),
    .rx_overflow_read (rx_overflow[1]),
    .arrival_valid   (arrival_valid[1]),
    .arrival_port    (arrival_port[1]),
    .arrival_frame   (arrival_frame[1]),
    .rx_read         (rx_read[1]),
    .rx_word         (rx_word[1]),
    .rx_valid        (rx_valid[1]),
    .rx_empty        (rx_empty[1]),
    .rx_in_reset     (rx_in_reset[1]),
    .tx_write        (tx_write[1]),
    .tx_word         (tx_word[1]),
    .tx_full         (tx_full[1]),
    .tx_in_reset     (tx_in_reset[1]),
    .tx_training     (tx_training[1]),
    .maps_sent       (maps_sent[1]),
    .maps_dropped    (maps_dropped[1]),
    .maps_lost       (maps_lost[1]),
    .lost_count      (lost_count[1])
  );

  dba_link u_link2 (
    .eng_clk         (eng_clk),
    .eng_rst         (eng_rst),
    .monitor_rst     (monitor_rst),
    .rx_sclk         (rx_sclk[2]),
    .rx_rst          (rx_rst[2]),
    .rx_beat         (rx_beat[2]),
    .delay_loadn     (delay_loadn[2]),
    .delay_move      (delay_move[2]),
    .delay_direction (delay_direction[2]),
    .tx_sclk         (tx_right_clk),
    .tx_rst          (tx_rst[2]),
    .tx_beat         (tx_beat[2]),
    .clock_present   (clock_present[2]),
    .rx_locked       (rx_locked[2]),
    .peer_locked     (peer_locked[2]),
    .format_error    (rx_format_error[2]),
    .rx_overflow_read (rx_overflow[2]),
    .arrival_valid   (arrival_valid[2]),
    .arrival_port    (arrival_port[2]),
    .arrival_frame   (arrival_frame[2]),
    .rx_read         (rx_read[2]),
    .rx_word         (rx_word[2]),
    .rx_valid        (rx_valid[2]),
    .rx_empty        (rx_empty[2]),
    .rx_in_reset     (rx_in_reset[2]),
    .tx_write        (tx_write[2]),
    .tx_word         (tx_word[2]),
    .tx_full         (tx_full[2]),
    .tx_in_reset     (tx_in_reset[2]),
    .tx_training     (tx_training[2]),
    .maps_sent       (maps_sent[2]),
    .maps_dropped    (maps_dropped[2]),
    .maps_lost       (maps_lost[2]),
    .lost_count      (lost_count[2])
  );

  // report ingest
  // A marker holds its link until the clear of the same port is done, which
  // every marker requests. A window opened by the flywheel holds the link
  // through clear_wait until the clear of its half has run.
  logic [LINKS-1:0]             marker_valid, marker_done;
  logic [LINKS-1:0][1:0]        marker_port, held_port;
  logic [LINKS-1:0][31:0]       marker_frame;
  logic [LINKS-1:0][3:0][1:0]   open_window;
  logic [LINKS-1:0][3:0]        open_half;
  logic [LINKS-1:0]             clear_valid, clear_half, clear_wait, clear_done;
  logic [LINKS-1:0][1:0]        clear_port;
  logic [LINKS-1:0][BANKS-1:0]  report_write;
  logic [LINKS-1:0][8:0]        report_address;
  report_row_t [LINKS-1:0]      report_data;
  logic [PORTS-1:0]             report_accepted, report_rejected;
  logic [LINKS-1:0]             ingest_format_error, format_error, rx_dropped;
  port_config_t [PORTS-1:0]     port_config;

  for (genvar m = 0; m < LINKS; m++) begin : g_ingest
    logic [3:0][9:0] slots;

    for (genvar q = 0; q < 4; q++) begin : g_slots
      assign slots[q] = port_config[4*m+q].n;
    end

    always_ff @(posedge eng_clk)
      if (marker_valid[m])
        held_port[m] <= marker_port[m];

    assign marker_done[m] = clear_done[m] && clear_port[m] == held_port[m];

    ingest u_ingest (
      .clk             (eng_clk),
      .rst             (eng_rst),
      .fifo_empty      (rx_empty[m]),
      .fifo_read       (rx_read[m]),
      .fifo_data       (rx_word[m]),
      .fifo_valid      (rx_valid[m]),
      .fifo_in_reset   (rx_in_reset[m]),
      .fifo_overflow   (rx_overflow[m]),
      .open_window     (open_window[m]),
      .marker_valid    (marker_valid[m]),
      .marker_port     (marker_port[m]),
      .marker_frame    (marker_frame[m]),
      .marker_done     (marker_done[m]),
      .clear_valid     (clear_valid[m]),
      .clear_port      (clear_port[m]),
      .clear_half      (clear_half[m]),
      .clear_wait      (clear_wait[m]),
      .clear_done      (clear_done[m]),
      .slots           (slots),
      .report_wr_en    (report_write[m]),
      .report_wr_addr  (report_address[m]),
      .report_wr_data  (report_data[m]),
      .report_accepted (report_accepted[4*m +: 4]),
      .report_rejected (report_rejected[4*m +: 4]),
      .format_error    (ingest_format_error[m]),
      .overflow        (rx_dropped[m])
    );

    assign format_error[m] = ingest_format_error[m] | rx_format_error[m];
  end

  // lanes and banks
  logic [LANES-1:0]             dispatch_valid, dispatch_ready;
  dispatch_t                    dispatch;
  logic [LANES-1:0]             record_valid, pass3_start, done, read_stall;
  record_t [LANES-1:0]          record;
  port_t [LANES-1:0]            done_port;
  slot_t [LANES-1:0]            done_rotating_start;
  logic [LANES-1:0][15:0]       done_granted, done_end, done_idle;
  logic [LANES-1:0][9:0]        done_records, done_shortfalls;
  logic [LANES-1:0][15:0]       done_credit_words;

  logic        bank_read_valid, bank_read_half, bank_read_accepted;
  logic [1:0]  bank_read_table;
  logic [12:0] bank_read_index, bank_write_index;
  logic        bank_response_valid, bank_response_uncorrectable;
  logic [63:0] bank_response_data, bank_write_data;
  logic        bank_write_valid, bank_write_table, bank_write_accepted;
  logic [BANKS-1:0] ecc_corrected, ecc_uncorrectable;

  engine_core u_engine (
    .clk                         (eng_clk),
    .rst                         (eng_rst),
    .clocked_rst                 (eng_clocked_rst),
    .dispatch_valid              (dispatch_valid),
    .dispatch_ready              (dispatch_ready),
    .dispatch                    ({LANES{dispatch}}),
    .record_valid                (record_valid),
    .record                      (record),
    .pass3_start                 (pass3_start),
    .done                        (done),
    .done_port                   (done_port),
    .done_rotating_start         (done_rotating_start),
    .done_granted                (done_granted),
    .done_end                    (done_end),
    .done_idle                   (done_idle),
    .done_records                (done_records),
    .done_credit_words           (done_credit_words),
    .done_shortfalls             (done_shortfalls),
    .read_stall                  (read_stall),
    .host_read_valid             (bank_read_valid),
    .host_read_table             (bank_read_table),
    .host_read_index             (bank_read_index),
    .host_read_half              (bank_read_half),
    .host_read_accepted          (bank_read_accepted),
    .host_response_valid         (bank_response_valid),
    .host_response_data          (bank_response_data),
    .host_response_uncorrectable (bank_response_uncorrectable),
    .host_write_valid            (bank_write_valid),
    .host_write_sla              (bank_write_table),
    .host_write_index            (bank_write_index),
    .host_write_data             (bank_write_data),
    .host_write_accepted         (bank_write_accepted),
    .report_write_enable         (report_write),
    .report_write_address        (report_address),
    .report_write_data           (report_data),
    .ecc_corrected               (ecc_corrected),
    .ecc_uncorrectable           (ecc_uncorrectable)
  );

`ifdef DBA_PROBES
  // issue-rate probes for the testbench
  // A lane raises read_stall in every cycle in which it wants a bank read and is
  // not granted, and read_grant is its read being granted, so the two together
  // are the cycles of passes 1 and 3 with a slot still to read.
  logic       probe_eng_clk;
  logic [3:0] probe_lane_in_read_pass, probe_lane_read_issued;

  assign probe_eng_clk = eng_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign probe_lane_read_issued[l]  = u_engine.g_lane[l].u_lane.read_grant;
    assign probe_lane_in_read_pass[l] = u_engine.g_lane[l].u_lane.read_stall | u_engine.g_lane[l].u_lane.read_grant;
  end

  // bank conflict probes: lane requests and grants at both bank ports, the cycles in which a
  // forced host read holds the lanes off, and the pushes that a full write-back queue holds back
  logic [BANKS-1:0][LANES-1:0] probe_bank_read_request, probe_bank_read_grant;
  logic [BANKS-1:0][LANES-1:0] probe_bank_write_request, probe_bank_write_grant;
  logic [BANKS-1:0]            probe_bank_blocked, probe_bank_host_grant;
  logic [LANES-1:0]            probe_lane_credit_stall;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe_bank
    assign probe_bank_read_request[b]  = u_engine.u_banks.g_bank[b].request_a;
    assign probe_bank_read_grant[b]    = u_engine.u_banks.g_bank[b].grant_a;
    assign probe_bank_write_request[b] = u_engine.u_banks.g_bank[b].request_b;
    assign probe_bank_write_grant[b]   = u_engine.u_banks.g_bank[b].grant_b;
    assign probe_bank_blocked[b]       = u_engine.u_banks.g_bank[b].u_arbiter_a.lanes_blocked;
    assign probe_bank_host_grant[b]    = u_engine.u_banks.g_bank[b].host_grant_a;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_probe_credit
    assign probe_lane_credit_stall[l] = u_engine.g_lane[l].u_lane.issuing
                                        && u_engine.g_lane[l].u_lane.request_writes
                                        && u_engine.g_lane[l].u_lane.credit_full
                                        && (!u_engine.g_lane[l].u_lane.next_valid
                                            || u_engine.g_lane[l].u_lane.read_grant);
  end
`else
  // the engine's stall flags have no other reader, and probe_ names are lint-waived
  logic [LANES-1:0] probe_read_stall;

  assign probe_read_stall = read_stall;
`endif

  // scheduler, builder and map streamers
  logic [PORTS-1:0][15:0]      lead_time, generation;
  logic [PORTS-1:0]            batch_pending, batch_applied, port_busy;
  mode_t [PORTS-1:0]           port_mode;
  logic [PORTS-1:0][1:0]       schedule_miss, deadline_miss;
  logic [LANES-1:0]            map_built;
  port_t [LANES-1:0]           map_built_port;
  logic [LANES-1:0][15:0]      idle_words, granted_words;
  logic [LINKS-1:0]            header_valid;
  logic [LINKS-1:0][1:0]       header_port;
  logic [LINKS-1:0][31:0]      header_frame;

  sched_top u_scheduler (
    .clk                 (eng_clk),
    .rst                 (eng_rst),
    .dispatch_valid      (dispatch_valid),
    .dispatch            (dispatch),
    .dispatch_ready      (dispatch_ready),
    .pass3_start         (pass3_start),
    .record_valid        (record_valid),
    .record              (record),
    .done                (done),
    .done_rotating_start (done_rotating_start),
    .done_map_end        (done_end),
    .done_count          (done_records),
    .arrival_valid       (arrival_valid),
    .arrival_port        (arrival_port),
    .arrival_frame       (arrival_frame),
    .marker_valid        (marker_valid),
    .marker_port         (marker_port),
    .marker_frame        (marker_frame),
    .link_up             (rx_locked),
    .open_window         (open_window),
    .open_half           (open_half),
    .clear_valid         (clear_valid),
    .clear_port          (clear_port),
    .clear_half          (clear_half),
    .clear_wait          (clear_wait),
    .clear_done          (clear_done),
    .port_config         (port_config),
    .lead_time           (lead_time),
    .batch_pending       (batch_pending),
    .batch_applied       (batch_applied),
    .port_busy           (port_busy),
    .port_mode           (port_mode),
    .generation          (generation),
    .tx_valid            (tx_write),
    .tx_word             (tx_word),
    .tx_full             (tx_full),
    .tx_reset            (tx_in_reset),
    .tx_training         (tx_training),
    // MAPS_SENT counts at the transmitters, so the streamers' count of trailers written is left open
    /* verilator lint_off PINCONNECTEMPTY */
    .maps_sent           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .deadline_miss       (schedule_miss),
    .map_built           (map_built),
    .map_built_port      (map_built_port),
    .idle_words          (idle_words),
    .granted_words       (granted_words),
    .header_valid        (header_valid),
    .header_port         (header_port),
    .header_frame        (header_frame)
  );

  // misses of the transmitters
  // A map that a transmitter drops or loses in a reset after its trailer reached the TX FIFO joins
  // the scheduler's misses here. The statistics and the alarm take at most three misses of a port
  // a cycle, so these wait in a count of their own and go one a cycle beside the scheduler's.
  for (genvar p = 0; p < PORTS; p++) begin : g_link_miss
    logic [9:0] waiting, arrived;
    logic       take;

    assign arrived = 10'(maps_dropped[p / 4][p % 4])
                     + (maps_lost[p / 4][p % 4] ? 10'(lost_count[p / 4][p % 4]) : 10'd0);
    assign take    = waiting != '0 && schedule_miss[p] != 2'd3;

    always_ff @(posedge eng_clk) begin
      waiting          <= eng_rst ? '0 : waiting + arrived - 10'(take);
      deadline_miss[p] <= eng_rst ? '0 : schedule_miss[p] + 2'(take);
    end
  end

  // map totals to the statistics, one lane per cycle
  // A lane finishes a map at most once per computation, so a total waits
  // here for at most three cycles and the words can share one bus. The class
  // sums are the lane's own, which it holds from its end until its next end.
  logic [LANES-1:0]       total_pending;
  port_t [LANES-1:0]      total_port;
  logic [LANES-1:0][15:0] total_idle, total_granted, total_credit;
  logic [LANES-1:0][9:0]  total_shortfalls;
  logic [1:0]             total_pick;
  logic                   total_any;
  logic [PORTS-1:0]       port_built;
  logic [PORTS-1:0][15:0] port_idle, port_granted, port_credit;
  logic [PORTS-1:0][9:0]  port_shortfalls;

  always_comb begin
    total_pick = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (total_pending[l])
        total_pick = 2'(l);
  end

  assign total_any = |total_pending;

  always_ff @(posedge eng_clk)
    for (int l = 0; l < LANES; l++)
      if (eng_rst) begin
        total_pending[l] <= 1'b0;
      end else if (map_built[l]) begin
        total_pending[l] <= 1'b1;
        total_port[l]    <= map_built_port[l];
        total_idle[l]    <= idle_words[l];
        total_granted[l] <= granted_words[l];
        total_credit[l]     <= done_credit_words[l];
        total_shortfalls[l] <= done_shortfalls[l];
      end else if (total_any && total_pick == 2'(l)) begin
        total_pending[l] <= 1'b0;
      end

  // the picked total is registered, so that the statistics add it up from flops
  logic [15:0] built_idle, built_granted, built_credit;
  logic [9:0]  built_shortfalls;

  always_ff @(posedge eng_clk) begin
    for (int p = 0; p < PORTS; p++)
      port_built[p] <= !eng_rst && total_any && total_port[total_pick] == port_t'(p);
    built_idle       <= total_idle[total_pick];
    built_granted    <= total_granted[total_pick];
    built_credit     <= total_credit[total_pick];
    built_shortfalls <= total_shortfalls[total_pick];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_total
    assign port_idle[p]       = built_idle;
    assign port_granted[p]    = built_granted;
    assign port_credit[p]     = built_credit;
    assign port_shortfalls[p] = built_shortfalls;
  end

  // frame number of the last map header per port
  logic [PORTS-1:0][31:0] frame;

  always_ff @(posedge eng_clk)
    for (int p = 0; p < PORTS; p++)
      if (eng_rst)
        frame[p] <= '0;
      else if (header_valid[p / 4] && header_port[p / 4] == 2'(p % 4))
        frame[p] <= header_frame[p / 4];

  // host port
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;

  host u_host (
    .ctrl_clk                    (ctrl_clk),
    .ctrl_rst                    (ctrl_rst),
    .qspi_sck                    (qspi_sck),
    .qspi_cs_n                   (qspi_cs_n),
    .qspi_io_in                  (qspi_io),
    .qspi_io_out                 (qspi_io_out),
    .qspi_io_oe                  (qspi_io_oe),
    .eng_soft_reset              (eng_soft_reset),
    .rx_soft_reset               (rx_soft_reset),
    .tx_soft_reset               (tx_soft_reset),
    .eng_clk                     (eng_clk),
    .eng_rst                     (eng_rst),
    .irq_n                       (irq_n),
    .port_config                 (port_config),
    .lead_time                   (lead_time),
    .batch_pending               (batch_pending),
    .batch_applied               (batch_applied),
    .port_busy                   (port_busy),
    .generation                  (generation),
    .mode                        (port_mode),
    .frame                       (frame),
    .bank_read_valid             (bank_read_valid),
    .bank_read_table             (bank_read_table),
    .bank_read_index             (bank_read_index),
    .bank_read_half              (bank_read_half),
    .bank_read_accepted          (bank_read_accepted),
    .bank_response_valid         (bank_response_valid),
    .bank_response_data          (bank_response_data),
    .bank_response_uncorrectable (bank_response_uncorrectable),
    .bank_write_valid            (bank_write_valid),
    .bank_write_table            (bank_write_table),
    .bank_write_index            (bank_write_index),
    .bank_write_data             (bank_write_data),
    .bank_write_accepted         (bank_write_accepted),
    .granted_valid               (port_built),
    .granted_words               (port_granted),
    .idle_valid                  (port_built),
    .idle_words                  (port_idle),
    .class_valid                 (port_built),
    .class_credit_words          (port_credit),
    .class_shortfalls            (port_shortfalls),
    .report_accepted             (report_accepted),
    .report_rejected             (report_rejected),
    .map_sent                    (maps_sent),
    .deadline_miss               (deadline_miss),
    .rx_locked                   (rx_locked),
    .peer_locked                 (peer_locked),
    .rx_dropped                  (rx_dropped),
    .format_error                (format_error),
    .ecc_corrected               (|ecc_corrected),
    .ecc_uncorrectable           (|ecc_uncorrectable)
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

endmodule
