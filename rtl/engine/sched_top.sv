module sched_top
  import dba_pkg::*;
#(
  parameter int GUARD          = 180,
  parameter int T_MAP          = 1542,
  parameter int WORD_CYCLES    = 3,
  parameter int MISS_ALLOWANCE = 45
) (
  input  logic                         clk,
  input  logic                         rst,

  // lanes
  output logic [LANES-1:0]             dispatch_valid,
  output dispatch_t                    dispatch,
  input  logic [LANES-1:0]             dispatch_ready,
  input  logic [LANES-1:0]             pass3_start,
  input  logic [LANES-1:0]             record_valid,
  input  record_t [LANES-1:0]          record,
  input  logic [LANES-1:0]             done,
  input  slot_t [LANES-1:0]            done_rotating_start,
  input  logic [LANES-1:0][15:0]       done_map_end,
  input  logic [LANES-1:0][9:0]        done_count,

  // receivers and ingest
  input  logic [LINKS-1:0]             arrival_valid,
  input  logic [LINKS-1:0][1:0]        arrival_port,
  input  logic [LINKS-1:0][31:0]       arrival_frame,
  input  logic [LINKS-1:0]             marker_valid,
  input  logic [LINKS-1:0][1:0]        marker_port,
  input  logic [LINKS-1:0][31:0]       marker_frame,
  input  logic [LINKS-1:0]             link_up,
  output logic [LINKS-1:0][3:0][1:0]   open_window,
  output logic [LINKS-1:0][3:0]        open_half,
  output logic [LINKS-1:0]             clear_valid,
  output logic [LINKS-1:0][1:0]        clear_port,
  output logic [LINKS-1:0]             clear_half,
  output logic [LINKS-1:0]             clear_wait,
  input  logic [LINKS-1:0]             clear_done,

  // host
  input  port_config_t [PORTS-1:0]     port_config,
  input  logic [PORTS-1:0][15:0]       lead_time,
  input  logic [PORTS-1:0]             batch_pending,
  input  logic [PORTS-1:0]             batch_applied,
  output logic [PORTS-1:0]             port_busy,
  output mode_t [PORTS-1:0]            port_mode,
  output logic [PORTS-1:0][15:0]       generation,

  // TX FIFO write sides
  output logic [LINKS-1:0]             tx_valid,
  output fifo_word_t [LINKS-1:0]       tx_word,
  input  logic [LINKS-1:0]             tx_full,
  input  logic [LINKS-1:0]             tx_reset,
  input  logic [LINKS-1:0]             tx_training,

  // statistics
  output logic [PORTS-1:0]             maps_sent,
  output logic [PORTS-1:0][1:0]        deadline_miss,
  output logic [LANES-1:0]             map_built,
  output port_t [LANES-1:0]            map_built_port,
  output logic [LANES-1:0][15:0]       idle_words,
  output logic [LANES-1:0][15:0]       granted_words,
  output logic [LINKS-1:0]             header_valid,
  output logic [LINKS-1:0][1:0]        header_port,
  output logic [LINKS-1:0][31:0]       header_frame
);

  // A lane is offered no port in the cycle it reports its end. The builder
  // takes either the end or the next dispatch of a lane in one cycle, and a
  // lost end would leave that map without its trailer.
  // The lanes' readiness is registered here, because it crosses the die from the lanes into the
  // dispatch decision. A lane is offered one cycle after it became free, and never in the cycle
  // after a dispatch, so a registered free lane is still ready and reports no end.
  // The register leaves the dispatch out, so that the dispatch decision does not loop back into
  // it. A lane just dispatched therefore reads as free for one more cycle, in which the scheduler
  // cannot dispatch, because its choice settles again after every dispatch.
  logic [LANES-1:0] lane_free;

  always_ff @(posedge clk)
    lane_free <= rst ? '0 : dispatch_ready & ~done;

  // A second copy of the readiness for the scheduler's choice, placed beside the choice while
  // lane_free stays beside the lanes. Its D input is an instantiated LUT4, so that synthesis does not
  // merge the two copies.
  localparam logic [15:0] A_AND_NOT_B_C = 16'h0002;

  logic [LANES-1:0] choice_free, choice_free_next;

  for (genvar l = 0; l < LANES; l++) begin : g_choice_free
    LUT4 #(.INIT(A_AND_NOT_B_C)) u_free (
      .A (dispatch_ready[l]),
      .B (done[l]),
      .C (rst),
      .D (1'b0),
      .Z (choice_free_next[l])
    );
  end

  always_ff @(posedge clk)
    choice_free <= choice_free_next;

`ifndef SYNTHESIS
  logic dispatched;

  always_ff @(posedge clk) begin
    dispatched <= !rst && |dispatch_valid;
    if (!rst) begin
      for (int l = 0; l < LANES; l++)
        assert (!dispatch_valid[l] || (dispatch_ready[l] && !done[l]))
          else $error("sched_top: lane %0d dispatched while busy or reporting its end", l);
      assert (!(dispatched && |dispatch_valid))
        else $error("sched_top: dispatch in the cycle after a dispatch, which lane_free does not see");
      assert (choice_free == lane_free)
        else $error("sched_top: the choice's copy of the lanes' readiness differs from lane_free");
    end
  end
`endif

  // The lock state comes from registers beside each link's receiver. Registered again here, it
  // reaches the dispatch decision one cycle later, which only lengthens the receiver's own
  // synchronizer latency, and the decision logic no longer starts at the die's edge.
  // It holds during an engine reset only so that synthesis does not merge it
  // with the transmitter's copy of the same flag, which is placed beside the
  // transmitter; a change during the reset is seen in the cycle after it.
  logic [LINKS-1:0] link_up_local;

  always_ff @(posedge clk)
    if (!rst)
      link_up_local <= link_up;

  // Marker arrivals come from beside each receiver and are registered here once for the same
  // reason. The arrival comes a cycle ahead of the same marker taken by ingest, whose word passes
  // the FIFO pointer synchronizer, the FIFO read, the ingest queue and its marker register, or in
  // the same cycle when the two synchronizers catch the change at different edges.
  logic [LINKS-1:0]        arrival_valid_local;
  logic [LINKS-1:0][1:0]   arrival_port_local;
  logic [LINKS-1:0][31:0]  arrival_frame_local;

  always_ff @(posedge clk) begin
    arrival_valid_local <= rst ? '0 : arrival_valid;
    arrival_port_local  <= arrival_port;
    arrival_frame_local <= arrival_frame;
  end

  // A posted batch's hold is registered here too, because it comes from the host block across the
  // die. A dispatch in the cycle the hold rises is still seen by the posted writer, which checks
  // port_busy only after a spare cycle, and the engine's assertion on host writes into a computed
  // port covers the rule.
  logic [PORTS-1:0] batch_pending_local;

  always_ff @(posedge clk)
    batch_pending_local <= rst ? '0 : batch_pending;

  // The port configuration is registered beside the scheduler for the same reason. It changes only
  // while the port's batch is held, at least three cycles after the hold rises and three before it
  // falls, so the copy settles while the registered hold still blocks the port.
  port_config_t [PORTS-1:0] port_config_local;

  always_ff @(posedge clk)
    port_config_local <= port_config;

  // N_SLOTS of each port as it will be in the copy one cycle later, for the scheduler's compare
  // with the n of the port's previous dispatch
  logic [PORTS-1:0][9:0] port_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_n
    assign port_n[p] = port_config[p].n;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int p = 0; p < PORTS; p++)
        assert (port_config_local[p] == port_config[p] || batch_pending_local[p])
          else $error("sched_top: configuration of port %0d changed outside its batch hold", p);
`endif

  cycle_time_t      now;
  logic [PORTS-1:0] map_dispatch;
  logic [LANES-1:0] dispatch_taken;
  map_meta_t        map_meta;
  logic [PORTS-1:0] window_dropped;
  logic [PORTS-1:0][1:0] map_late;

  scheduler #(
    .GUARD (GUARD),
    .T_MAP (T_MAP)
  ) u_scheduler (
    .clk                 (clk),
    .rst                 (rst),
    .dispatch_valid      (dispatch_valid),
    .dispatch_taken      (dispatch_taken),
    .dispatch            (dispatch),
    .dispatch_ready      (choice_free),
    .lane_offer          (lane_free),
    .done                (done),
    .done_rotating_start (done_rotating_start),
    .arrival_valid       (arrival_valid_local),
    .arrival_port        (arrival_port_local),
    .arrival_frame       (arrival_frame_local),
    .marker_valid        (marker_valid),
    .marker_port         (marker_port),
    .marker_frame        (marker_frame),
    .link_up             (link_up_local),
    .open_window         (open_window),
    .open_half           (open_half),
    .clear_valid         (clear_valid),
    .clear_port          (clear_port),
    .clear_half          (clear_half),
    .clear_wait          (clear_wait),
    .clear_done          (clear_done),
    .port_config         (port_config_local),
    .port_n_next         (port_n),
    .lead_time           (lead_time),
    .batch_pending       (batch_pending_local),
    .batch_applied       (batch_applied),
    .port_busy           (port_busy),
    .port_mode           (port_mode),
    .generation          (generation),
    .now                 (now),
    .map_dispatch        (map_dispatch),
    .map_meta            (map_meta),
    .window_dropped      (window_dropped)
  );

  map_path #(
    .WORD_CYCLES    (WORD_CYCLES),
    .MISS_ALLOWANCE (MISS_ALLOWANCE)
  ) u_map_path (
    .clk           (clk),
    .rst           (rst),
    .now           (now),
    .dispatch_take (dispatch_taken & choice_free),
    .dispatch      (dispatch),
    .pass3_start   (pass3_start),
    .record_valid  (record_valid),
    .record        (record),
    .done          (done),
    .done_map_end  (done_map_end),
    .done_count    (done_count),
    .map_dispatch  (map_dispatch),
    .map_meta      (map_meta),
    .tx_valid      (tx_valid),
    .tx_word       (tx_word),
    .tx_full       (tx_full),
    .tx_reset      (tx_reset | tx_training),
    .maps_sent     (maps_sent),
    .map_late      (map_late),
    .map_built      (map_built),
    .map_built_port (map_built_port),
    .idle_words    (idle_words),
    .granted_words (granted_words),
    .header_valid  (header_valid),
    .header_port   (header_port),
    .header_frame  (header_frame)
  );

  // a dropped window and two maps of one port can miss in the same cycle, and each counts
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      deadline_miss[p] <= rst ? 2'd0 : map_late[p] + 2'(window_dropped[p]);

endmodule
