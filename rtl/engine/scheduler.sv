module scheduler
  import dba_pkg::*;
#(
  parameter int GUARD = 180,
  parameter int T_MAP = 1542
) (
  input  logic                         clk,
  input  logic                         rst,

  // lanes
  output logic [LANES-1:0]             dispatch_valid,
  output logic [LANES-1:0]             dispatch_taken,
  output dispatch_t                    dispatch,
  input  logic [LANES-1:0]             dispatch_ready,
  input  logic [LANES-1:0]             lane_offer,
  input  logic [LANES-1:0]             done,
  input  slot_t [LANES-1:0]            done_rotating_start,

  // receivers: each marker as the RX FIFO takes it
  input  logic [LINKS-1:0]             arrival_valid,
  input  logic [LINKS-1:0][1:0]        arrival_port,
  input  logic [LINKS-1:0][31:0]       arrival_frame,

  // ingest: each marker as it is taken from the RX FIFO, in order with the reports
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
  input  logic [PORTS-1:0][9:0]        port_n_next,
  input  logic [PORTS-1:0][15:0]       lead_time,
  input  logic [PORTS-1:0]             batch_pending,
  input  logic [PORTS-1:0]             batch_applied,
  output logic [PORTS-1:0]             port_busy,
  output mode_t [PORTS-1:0]            port_mode,
  output logic [PORTS-1:0][15:0]       generation,

  // map path
  output cycle_time_t                  now,
  output logic [PORTS-1:0]             map_dispatch,
  output map_meta_t                    map_meta,
  output logic [PORTS-1:0]             window_dropped
);

  localparam int TIME_BITS = $bits(cycle_time_t);

  typedef enum logic [2:0] {NONE, CLOSE, PHASE, STALE, RESYNC} event_t;

  // flywheel and window of a port, kept in distributed RAM and updated when the port is visited
  typedef struct packed {
    logic [31:0] window;
    cycle_time_t boundary;
    logic [15:0] period;
    logic [16:0] period_low;
    logic [16:0] period_high;
    logic [16:0] outlier_low;
    logic [16:0] outlier_high;
    logic [1:0]  outliers;
    logic        synced;
    logic        anchored;
    logic        period_valid;
    logic        rejoined;
    logic        open_clean;
    cycle_time_t ready_deadline;
    logic [31:0] ingest_window;
    logic        ingest_synced;
  } port_state_t;

  typedef struct packed {
    logic [31:0] frame;
    cycle_time_t arrival;
    logic        up;
  } entry_t;

  typedef struct packed {
    logic [31:0] frame;
    cycle_time_t arrival;
    logic        dated;
    logic        up;
  } capture_t;

  typedef struct packed {
    logic [31:0] window;
    cycle_time_t deadline;
  } ready_entry_t;

  typedef struct packed {
    logic        valid;
    cycle_time_t key;
    port_t       port;
    logic        seq;
  } candidate_t;

  function automatic logic earlier(cycle_time_t a, cycle_time_t b);
    cycle_time_t difference;
    difference = a - b;
    earlier = difference[TIME_BITS-1];
  endfunction

  function automatic candidate_t smaller(candidate_t a, candidate_t b);
    smaller = (b.valid && (!a.valid || earlier(b.key, a.key))) ? b : a;
  endfunction

  function automatic logic [16:0] band_low(logic [16:0] value);
    band_low = value - {4'd0, value[16:4]};
  endfunction

  function automatic logic [16:0] band_high(logic [16:0] value);
    band_high = value + {4'd0, value[16:4]};
  endfunction

  cycle_time_t now_less_guard;

  always_ff @(posedge clk) begin
    now            <= rst ? '0 : now + 1'b1;
    now_less_guard <= rst ? cycle_time_t'(-GUARD) : now - cycle_time_t'(GUARD - 1);
  end

  // whether a port's N_SLOTS equals the n of its previous dispatch, kept in a register that takes
  // the next state of both, so that the dispatch's rotating start does not compare across the die
  logic [PORTS-1:0]        n_same;

  // per-port flags
  logic [PORTS-1:0]        arrival_pending, arrival_head, arrival_full, arrival_pop;
  logic [PORTS-1:0]        rejecting, late_arrival;
  logic [PORTS-1:0]        taken, waits_ingest;
  logic [PORTS-1:0][2:0]   unread, needed;
  logic [PORTS-1:0]        behind, incomplete;
  logic [PORTS-1:0]        ready, ready_half, ready_clean, ready_seq;
  logic [PORTS-1:0]        computing, computing_half, computing_dynamic;
  logic [PORTS-1:0]        eligible, ready_filled;
  logic [PORTS-1:0][1:0]   half_read;
  logic [PORTS-1:0][1:0]   clear_pending, clear_pending_next;
  logic [PORTS-1:0][1:0]   window_low;
  mode_t [PORTS-1:0]       last_mode;
  logic [PORTS-1:0][9:0]   n_used;
  slot_t [PORTS-1:0]       rotating_start;
  cycle_time_t [PORTS-1:0] pending_deadline;
  logic [PORTS-1:0]        pending_valid;

  assign port_busy = computing;
  assign port_mode = last_mode;

  for (genvar m = 0; m < LINKS; m++) begin : g_open
    for (genvar q = 0; q < 4; q++) begin : g_port
      assign open_window[m][q] = window_low[4*m+q];
      assign open_half[m][q]   = window_low[4*m+q][0];
    end
  end

  // Arrivals wait in a capture RAM per link until their port is visited, timed by the cycle in
  // which they reach the scheduler, a fixed latency after the pins whatever ingest holds. Each port
  // has two entries, because two of its markers can arrive a word apart. An arrival that finds both
  // waiting is rejected and seen again when ingest takes its marker.
  capture_t [LINKS-1:0]    capture_read;
  logic [3:0]              visit;

  for (genvar m = 0; m < LINKS; m++) begin : g_capture
    entry_t     capture_ram [0:7];
    entry_t     entry;
    logic [3:0] head, pending;
    logic       slot;

    for (genvar q = 0; q < 4; q++) begin : g_port
      assign head[q]    = arrival_head[4*m+q];
      assign pending[q] = arrival_pending[4*m+q];
    end

    // The entry after the older arrival of the port. The slot and the write enable do not depend on
    // the visit's pop, so that they come from registers, and an arrival in the cycle of a pop from
    // two waiting entries is rejected.
    logic refused;

    assign slot    = head[arrival_port[m]] ^ pending[arrival_port[m]];
    assign refused = arrival_full[{2'(m), arrival_port[m]}] || rejecting[{2'(m), arrival_port[m]}];

    always_ff @(posedge clk)
      if (arrival_valid[m] && !refused)
        capture_ram[{arrival_port[m], slot}] <= '{frame: arrival_frame[m], arrival: now, up: link_up[m]};

    // every stored arrival is dated as it came
    assign entry           = capture_ram[{visit[1:0], head[visit[1:0]]}];
    assign capture_read[m] = '{frame: entry.frame, arrival: entry.arrival, dated: 1'b1, up: entry.up};
  end

  // The marker that ingest takes waits for its visit too. Ingest holds its link after a marker
  // until a clear of that port has run, and the clear is requested at the visit, so a link has at
  // most one such marker waiting.
  logic [LINKS-1:0][31:0] taken_frame;

  always_ff @(posedge clk)
    for (int m = 0; m < LINKS; m++)
      if (marker_valid[m])
        taken_frame[m] <= marker_frame[m];

  // port state RAM, and a copy of the ready window for the dispatch
  port_state_t      state_ram [0:15];
  ready_entry_t     ready_ram [0:15];
  logic [PORTS-1:0] initialized;
  port_state_t      state_read;

  // the RAM is not reset, so the flags of a port not yet written read as zero
  always_comb begin
    state_read = state_ram[visit];
    if (!initialized[visit]) begin
      state_read.synced       = 1'b0;
      state_read.anchored     = 1'b0;
      state_read.period_valid = 1'b0;
      state_read.rejoined     = 1'b0;
      state_read.open_clean   = 1'b0;
      state_read.ingest_synced = 1'b0;
      state_read.outliers     = '0;
    end
  end

  // visit pipeline, one port per cycle
  port_t       s1_port, s2_port, s4_port, s5_port, s6_port;
  port_state_t s1_state, s2_state, s4_state, s5_state;
  capture_t    s1_capture, s2_capture, s4_capture, s5_capture;
  logic        s1_marker, s2_marker;
  logic        s1_taken, s2_taken;
  logic [1:0]  s1_half_read, s2_half_read;
  logic [31:0] s1_taken_frame, s2_taken_frame;
  logic [15:0] s1_lead, s2_lead, s4_lead;
  cycle_time_t s1_late;
  logic        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;

  logic [31:0] s2_delta, s2_window_next;
  logic [31:4] s2_taken_delta;
  cycle_time_t s2_elapsed, s2_late, s2_boundary_next;

  event_t      s4_kind, s5_kind;
  logic        s4_fire, s5_fire;
  logic        s4_measure, s5_measure;
  logic [4:0]  s4_skipped, s5_skipped;
  logic        s4_stale_apply, s5_stale_apply, s5_request_half;
  logic        s4_outlier, s5_outlier;
  logic        s4_agrees, s5_agrees;
  logic [16:0] s4_elapsed;
  logic [15:0] s4_period, s5_period;
  cycle_time_t s4_base, s5_base;
  logic [31:0] s4_window, s5_window;
  logic        s4_apply, s5_apply;
  logic [31:0] s4_ingest_window, s5_ingest_window;
  logic        s4_ingest_synced, s5_ingest_synced;

  cycle_time_t s5_sum;
  logic [15:0] s5_lead;
  logic [16:0] s5_period_low, s5_period_high, s5_outlier_low, s5_outlier_high;

  always_ff @(posedge clk) begin
    visit    <= (rst || visit == 4'(PORTS - 1)) ? 4'd0 : visit + 4'd1;
    s1_valid <= !rst;
    s2_valid <= s1_valid && !rst;
    s3_valid <= s2_valid && !rst;
    s4_valid <= s3_valid && !rst;
    s5_valid <= s4_valid && !rst;
    s6_valid <= s5_valid && !rst;

    // stage 1: read the port
    s1_port    <= visit;
    s1_state   <= state_read;
    s1_capture <= capture_read[visit[3:2]];
    s1_marker  <= (arrival_pending[visit] && !(waits_ingest[visit] && !arrival_full[visit]))
                  || (late_arrival[visit] && taken[visit]);
    // A rejected arrival is handled when ingest has taken its marker, at the time of this visit.
    // That time follows ingest's holds, not the MAC's boundary, so it gives the flywheel no period.
    if (late_arrival[visit])
      s1_capture <= '{frame: taken_frame[visit[3:2]], arrival: now, dated: 1'b0, up: link_up[visit[3:2]]};
    s1_taken   <= taken[visit];
    s1_half_read <= half_read[visit];
    s1_lead    <= lead_time[visit];
    s1_taken_frame <= taken_frame[visit[3:2]];
    s1_late    <= now_less_guard;

    // stage 2: differences
    s2_port          <= s1_port;
    s2_state         <= s1_state;
    s2_capture       <= s1_capture;
    s2_marker        <= s1_marker;
    s2_taken         <= s1_taken;
    s2_half_read     <= s1_half_read;
    s2_taken_frame   <= s1_taken_frame;
    s2_lead          <= s1_lead;
    s2_delta         <= s1_capture.frame - s1_state.window;
    s2_taken_delta   <= 28'((s1_taken_frame - s1_state.ingest_window) >> 4);
    s2_window_next   <= s1_state.window + 32'd1;
    s2_elapsed       <= s1_capture.arrival - s1_state.boundary;
    s2_late          <= s1_late - s1_state.boundary;
    s2_boundary_next <= s1_state.boundary + cycle_time_t'(s1_state.period);
  end

  // stage 3: comparisons
  port_t       s3_port;
  port_state_t s3_state;
  capture_t    s3_capture;
  logic        s3_marker;
  logic        s3_taken, s3_taken_stale, s3_other_free;
  logic [31:0] s3_taken_frame;
  logic [15:0] s3_lead;
  logic [31:0] s3_window_next;
  cycle_time_t s3_boundary_next;
  logic        s3_next, s3_same, s3_behind, s3_due, s3_near, s3_agrees;
  logic [4:0]  s3_skipped;
  logic [16:0] s3_elapsed, s3_drift;

  always_ff @(posedge clk) begin
    automatic logic [16:0] elapsed = |s2_elapsed[TIME_BITS-1:17] ? '1 : s2_elapsed[16:0];

    s3_port          <= s2_port;
    s3_state         <= s2_state;
    s3_capture       <= s2_capture;
    s3_marker        <= s2_marker;
    s3_taken         <= s2_taken;
    s3_taken_frame   <= s2_taken_frame;
    s3_taken_stale   <= s2_state.ingest_synced && s2_taken_delta == '1;
    s3_other_free    <= !s2_half_read[!s2_state.ingest_window[0]];
    s3_lead          <= s2_lead;
    s3_window_next   <= s2_window_next;
    s3_boundary_next <= s2_boundary_next;
    s3_next          <= s2_state.synced && s2_delta == 32'd1;
    s3_same          <= s2_state.synced && s2_delta == 32'd0;
    // the port's first marker after relock is never stale, so that a flywheel that has run ahead
    // during the loss is loaded again
    s3_behind        <= s2_state.synced && s2_delta[31:4] == '1 && (s2_state.rejoined || !s2_capture.up);
    s3_skipped       <= (s2_state.synced && s2_delta[31:5] == '0 && s2_delta[4:0] > 5'd1
                         && (!s2_delta[4] || s2_delta[3:0] == '0)) ? s2_delta[4:0] : 5'd0;
    s3_due           <= s2_state.period_valid && !s2_late[TIME_BITS-1]
                       && s2_late[TIME_BITS-2:0] >= (TIME_BITS-1)'(s2_state.period);
    s3_elapsed       <= elapsed;
    s3_near          <= elapsed >= s2_state.period_low && elapsed <= s2_state.period_high;
    s3_agrees        <= elapsed >= s2_state.outlier_low && elapsed <= s2_state.outlier_high;
    s3_drift         <= elapsed - 17'(s2_state.period);
  end

  // stage 4: what happened to the port since its last visit
  // A taken marker is the word of an arrival counted before it, so it is applied once an arrival is
  // counted, or while the link is down. A flywheel does not close a window while an arrived marker
  // of its port waits for ingest, so that ingest's window only lags the scheduler's.
  always_ff @(posedge clk) begin
    automatic logic        up       = link_up[s3_port[3:2]];
    automatic logic        apply    = s3_taken && (behind[s3_port] || !up);
    automatic logic        fire     = !s3_marker && s3_due && !s3_taken && !behind[s3_port];
    automatic logic        sample   = s3_marker && s3_next && s3_state.anchored && s3_capture.dated
                                      && !s3_elapsed[16] && s3_elapsed > 17'(GUARD);
    // a new period must be near the old one, or the third of three outliers that agree with each
    // other, so that a single odd marker cannot move the flywheel
    automatic logic        measure  = sample && (!s3_state.period_valid || s3_near
                                                 || (s3_state.outliers == 2'd2 && s3_agrees));
    // a period near the old one moves it an eighth of the way, which averages out the delays of
    // single markers; a first period or a confirmed outlier replaces it
    automatic logic [15:0] averaged = s3_state.period + 16'({{3{s3_drift[16]}}, s3_drift[16:3]});

    s4_port    <= s3_port;
    s4_state   <= s3_state;
    s4_capture <= s3_capture;
    s4_lead    <= s3_lead;
    s4_skipped <= s3_marker ? s3_skipped : 5'd0;
    s4_fire    <= fire;
    s4_measure <= measure;
    s4_outlier <= sample && !measure;
    s4_agrees  <= s3_agrees;
    s4_elapsed <= s3_elapsed;
    s4_period  <= !measure ? s3_state.period : (s3_state.period_valid && s3_near) ? averaged : s3_elapsed[15:0];
    if (s3_marker)
      s4_kind <= s3_next ? CLOSE : s3_same ? PHASE : s3_behind ? STALE : RESYNC;
    else
      s4_kind <= fire ? CLOSE : NONE;
    s4_base   <= fire ? s3_boundary_next : (s3_marker && !s3_behind) ? s3_capture.arrival : s3_state.boundary;
    s4_window <= (s3_marker && !s3_next && !s3_same && !s3_behind) ? s3_capture.frame : s3_window_next;

    s4_apply         <= apply;
    s4_stale_apply   <= apply && s3_taken_stale && s3_other_free;
    s4_ingest_synced <= s3_state.ingest_synced || apply;
    if (apply && !s3_taken_stale)
      s4_ingest_window <= s3_taken_frame;
    else if (fire)
      s4_ingest_window <= s3_window_next;
    else
      s4_ingest_window <= s3_state.ingest_window;
  end

  // stage 5: the boundary after next, and the acceptance bands of a new period
  always_ff @(posedge clk) begin
    s5_port         <= s4_port;
    s5_state        <= s4_state;
    s5_capture      <= s4_capture;
    s5_kind         <= s4_kind;
    s5_fire         <= s4_fire;
    s5_measure      <= s4_measure;
    s5_outlier      <= s4_outlier;
    s5_agrees       <= s4_agrees;
    s5_period       <= s4_period;
    s5_base         <= s4_base;
    s5_window       <= s4_window;
    s5_apply        <= s4_apply;
    s5_stale_apply  <= s4_stale_apply;
    s5_request_half <= s4_ingest_window[0] ^ s4_stale_apply;
    s5_ingest_window <= s4_ingest_window;
    s5_ingest_synced <= s4_ingest_synced;
    s5_lead         <= s4_lead;
    s5_skipped      <= s4_skipped;
    s5_sum          <= s4_base + cycle_time_t'(s4_period);
    s5_period_low   <= band_low(17'(s4_period));
    s5_period_high  <= band_high(17'(s4_period));
    s5_outlier_low  <= band_low(s4_elapsed);
    s5_outlier_high <= band_high(s4_elapsed);
  end

  // stage 6: write the port back
  cycle_time_t s5_deadline;
  port_state_t s5_next;
  logic        s5_event, s5_marker;
  logic        s5_up;
  logic [1:0]  s5_request;

  assign s5_deadline = s5_sum - cycle_time_t'(s5_lead);
  assign s5_event    = s5_valid && s5_kind != NONE && s5_kind != STALE;
  assign s5_marker   = s5_kind != NONE && !s5_fire;
  assign s5_up       = s5_capture.up && link_up[s5_port[3:2]];

  always_comb begin
    s5_next = s5_state;
    if (!link_up[s5_port[3:2]]) begin
      s5_next.rejoined   = 1'b0;
      s5_next.open_clean = 1'b0;
    end
    if (s5_event) begin
      s5_next.synced   = 1'b1;
      // A marker that only corrects the phase came late, and an undated one came at a visit, so the
      // next period is measured from neither.
      s5_next.anchored = s5_marker && s5_kind != PHASE && s5_capture.dated;
      s5_next.boundary = s5_base;
      if (s5_marker)
        s5_next.rejoined = s5_up;
    end
    if (s5_measure) begin
      s5_next.period       = s5_period;
      s5_next.period_valid = 1'b1;
      s5_next.period_low   = s5_period_low;
      s5_next.period_high  = s5_period_high;
      s5_next.outliers     = '0;
    end
    if (s5_outlier) begin
      s5_next.outliers     = s5_agrees ? s5_state.outliers + 2'd1 : 2'd1;
      s5_next.outlier_low  = s5_outlier_low;
      s5_next.outlier_high = s5_outlier_high;
    end
    if (s5_valid)
      case (s5_kind)
        CLOSE: begin
          s5_next.ready_deadline = s5_deadline;
          s5_next.window         = s5_window;
          s5_next.open_clean     = s5_fire ? s5_next.rejoined : s5_up;
        end
        PHASE:
          s5_next.open_clean = s5_up;
        RESYNC: begin
          s5_next.window     = s5_window;
          s5_next.open_clean = s5_up;
        end
        default: ;
      endcase

    // ingest's window, and the clear of its half that a taken marker or a flywheel requests
    s5_next.ingest_window = s5_ingest_window;
    s5_next.ingest_synced = s5_ingest_synced && link_up[s5_port[3:2]];
    s5_request = '0;
    // A stale marker leaves ingest's window, and its clear, which only releases ingest, goes to the
    // other half when no dynamic window there still needs its reports, so that the reports of
    // ingest's window are kept.
    if (s5_valid && (s5_apply || (s5_kind == CLOSE && s5_fire)))
      s5_request[s5_request_half] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (s5_valid)
      state_ram[s5_port] <= s5_next;
    if (s5_valid && s5_kind == CLOSE)
      ready_ram[s5_port] <= '{window: s5_state.window, deadline: s5_deadline};
  end

  // stage 7: the deadline of the port's earliest map not yet dispatched
  cycle_time_t s6_ready_deadline, s6_open_deadline;
  logic [15:0] s6_period;
  logic        s6_period_valid;

  always_ff @(posedge clk) begin
    s6_port           <= s5_port;
    s6_ready_deadline <= s5_next.ready_deadline;
    s6_open_deadline  <= s5_deadline;
    s6_period         <= s5_next.period;
    s6_period_valid   <= s5_next.period_valid;
  end

  cycle_time_t s6_upcoming, s6_pending;
  logic        s6_pending_valid;

  // A map already dispatched starts its pass 3 ahead of any port dispatched now and is sent first,
  // so it is not counted among the later maps of another port's key.
  assign s6_upcoming      = s6_open_deadline + cycle_time_t'(s6_period);
  assign s6_pending       = ready[s6_port] ? s6_ready_deadline : s6_upcoming;
  assign s6_pending_valid = ready[s6_port] || s6_period_valid;

  // key of a ready port: the latest start of its map such that every later map of its link still
  // meets its deadline
  localparam cycle_time_t MAP_1 = cycle_time_t'(T_MAP);
  localparam cycle_time_t MAP_2 = cycle_time_t'(2 * T_MAP);
  localparam cycle_time_t MAP_3 = cycle_time_t'(3 * T_MAP);
  localparam cycle_time_t MAP_4 = cycle_time_t'(4 * T_MAP);

  port_t             k1_port, k2_port, k3_port, k4_port;
  logic              k1_valid, k2_valid, k3_valid, k4_valid;
  logic              k1_seq, k2_seq, k3_seq, k4_seq;
  cycle_time_t [3:0] k1_entry, k2_entry;
  logic [3:0]        k1_present, k2_present;
  logic [3:0][3:0]   precedes;
  logic [3:0]        counted;
  candidate_t [3:0]  option;
  candidate_t [1:0]  pair;

  always_comb
    for (int j = 0; j < 4; j++)
      counted[j] = j == int'(k2_port[1:0]) || (k2_present[j] && precedes[k2_port[1:0]][j]);

  always_ff @(posedge clk) begin
    // stage 8: the port's ready deadline among the maps of its link; a window that waits for ingest
    // is no candidate yet, so that it does not hold a lane's place in the round
    k1_port     <= s6_port;
    k1_valid    <= s6_valid && ready[s6_port] && !waits_ingest[s6_port];
    k1_seq      <= ready_seq[s6_port];
    for (int j = 0; j < 4; j++) begin
      k1_entry[j]   <= (j == int'(s6_port[1:0])) ? s6_ready_deadline : pending_deadline[{s6_port[3:2], 2'(j)}];
      k1_present[j] <= (j == int'(s6_port[1:0])) || pending_valid[{s6_port[3:2], 2'(j)}];
    end

    // stage 9: order, ties by port
    k2_port    <= k1_port;
    k2_valid   <= k1_valid;
    k2_seq     <= k1_seq;
    k2_entry   <= k1_entry;
    k2_present <= k1_present;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        if (i < j)
          precedes[i][j] <= !earlier(k1_entry[j], k1_entry[i]);
        else if (i > j)
          precedes[i][j] <= earlier(k1_entry[i], k1_entry[j]);
        else
          precedes[i][j] <= 1'b0;

    // stage 10: latest start for each later map, counting the maps from the port up to it
    k3_port  <= k2_port;
    k3_valid <= k2_valid;
    k3_seq   <= k2_seq;
    for (int j = 0; j < 4; j++) begin
      automatic int count = 0;
      for (int i = 0; i < 4; i++)
        if (i != j && counted[i] && precedes[i][j])
          count++;
      option[j].valid <= counted[j];
      option[j].port  <= k2_port;
      option[j].seq   <= k2_seq;
      case (count)
        0:       option[j].key <= k2_entry[j] - MAP_1;
        1:       option[j].key <= k2_entry[j] - MAP_2;
        2:       option[j].key <= k2_entry[j] - MAP_3;
        default: option[j].key <= k2_entry[j] - MAP_4;
      endcase
    end

    // stage 11: minimum
    k4_port  <= k3_port;
    k4_valid <= k3_valid;
    k4_seq   <= k3_seq;
    pair[0]  <= smaller(option[0], option[1]);
    pair[1]  <= smaller(option[2], option[3]);

    if (rst) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      k4_valid <= 1'b0;
    end
  end

  // stage 12: the key
  candidate_t k5_result;
  port_t      k5_port;

  always_ff @(posedge clk) begin
    k5_result       <= smaller(pair[0], pair[1]);
    k5_result.valid <= k4_valid && !rst;
    k5_result.port  <= k4_port;
    k5_result.seq   <= k4_seq;
    k5_port         <= k4_port;
  end

  // the four smallest keys of a round of visits become the dispatch candidates, one for each lane
  candidate_t [LANES-1:0] best, choice;
  logic                   round_end;

  always_ff @(posedge clk) begin
    automatic candidate_t [LANES-1:0] list = round_end ? '0 : best;
    automatic logic [LANES-1:0]       ahead;

    // the list is sorted with empty entries last, so the new key goes before a suffix of it
    for (int i = 0; i < LANES; i++)
      ahead[i] = k5_result.valid && (!list[i].valid || earlier(k5_result.key, list[i].key));
    for (int i = 0; i < LANES; i++)
      if (!ahead[i])
        best[i] <= list[i];
      else if (i == 0 || !ahead[i-1])
        best[i] <= k5_result;
      else
        best[i] <= list[i-1];

    round_end <= k5_port == port_t'(PORTS - 1) && !rst;
    if (rst)
      for (int i = 0; i < LANES; i++)
        best[i].valid <= 1'b0;
  end

  // dispatch; the first choice settles for a cycle so that the dispatch leaves from registers
  logic [PORTS-1:0] clear_active;
  logic [PORTS-1:0][1:0] clear_issue;
  logic             go, shift, settled, reload;
  port_t            selected;
  logic [1:0]       lane;
  logic [PORTS-1:0] take;

  logic             selected_eligible;
  mode_t            selected_mode, selected_last_mode, next_mode;
  logic [15:0]      selected_generation, selected_base;
  port_config_t     selected_config;
  slot_t            selected_start;
  logic             selected_half;
  logic [31:0]      selected_frame;
  cycle_time_t      selected_deadline;

  // A dynamic window also waits until ingest has taken the marker that closed it. Meanwhile the next
  // arrival of its port stays in its capture entry, so that an ingest hold cannot drop the window.
  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    logic static_mode;
    assign static_mode     = port_config[p].static_mode || !ready_clean[p];
    assign waits_ingest[p] = ready[p] && incomplete[p] && !static_mode;
    assign ready_filled[p] = ready[p] && !incomplete[p] && !static_mode;

    // Halves of the port that a dynamic window still reads, taken by the visit a few cycles late.
    // A window only becomes ready or filled at its own port's visit, and a dispatch turns a
    // filled window into a computation of the same half, so the late copy errs only towards busy.
    always_ff @(posedge clk)
      for (int h = 0; h < 2; h++)
        half_read[p][h] <= (ready_filled[p] && ready_half[p] == 1'(h))
                           || (computing[p] && computing_dynamic[p] && computing_half[p] == 1'(h));
    assign eligible[p]     = ready[p] && !computing[p]
                             && (static_mode || (!clear_pending[p][ready_half[p]] && !incomplete[p]
                                                 && !(clear_active[p] && clear_half[p / 4] == ready_half[p])));
  end

  assign selected = choice[0].port;

  // batch_pending and the ready window are checked live, port by port against a one-hot copy of the
  // choice; a dynamic dispatch also needs the link
  logic [PORTS-1:0] chosen, still_ready, live;
  logic             selected_dynamic, go_common;

  for (genvar p = 0; p < PORTS; p++) begin : g_live
    assign still_ready[p] = chosen[p] && ready[p] && ready_seq[p] == choice[0].seq;
    assign live[p]        = still_ready[p] && !batch_pending[p]
                            && (!selected_dynamic || (ready_clean[p] && link_up[p / 4]));
  end

  assign go_common = choice[0].valid && settled && selected_eligible && |dispatch_ready;
  assign go        = go_common && |live;
  // a choice no longer ready is dropped at once, since still_ready needs no settling
  assign shift     = go || (choice[0].valid && (!(|still_ready) || (settled && !selected_eligible)));

  // a round without keys keeps the choices, because a port taken early has no key until the next
  assign reload = round_end && best[0].valid;

  // The candidates of a round are registered once more beside the dispatch choice, because the key
  // pipeline and the live check are placed apart, and the choice takes them one cycle after the
  // round ends. A port is not taken early in either cycle, so the new candidates do not overwrite
  // an early take.
  candidate_t [LANES-1:0] best_local;
  logic                   reload_local;

  always_ff @(posedge clk) begin
    best_local   <= best;
    reload_local <= reload && !rst;
  end

  // With no candidate left, an eligible port is taken as soon as a visit finds it ready, without
  // waiting for its key or for the end of the round. This takes up to 15 cycles off the dispatch
  // after a window closes or a lane ends. The key is not needed because nothing is compared with it.
  // The early take is decided twice, for a shift and for a hold, from registers alone, so that
  // shift, the end of the live check, only selects between the two next first choices.
  candidate_t             newcomer;
  logic                   visit_take, early_shifted, early_held;
  candidate_t             first_shifted, first_held;
  logic [PORTS-1:0]       chosen_shifted, chosen_held;

  // The visit's port, ready window and eligibility are registered for the early take beside the
  // choice, apart from stage 8 of the key pipeline, which holds the same values. The copy of the
  // port and the window holds during a reset so that synthesis does not merge it with stage 8.
  port_t visit_port;
  logic  visit_seq, visit_eligible;

  always_ff @(posedge clk) begin
    visit_eligible <= s6_valid && eligible[s6_port] && !rst;
    if (!rst) begin
      visit_port <= s6_port;
      visit_seq  <= ready_seq[s6_port];
    end
  end

  assign newcomer      = '{valid: 1'b1, key: '0, port: visit_port, seq: visit_seq};
  assign visit_take    = visit_eligible && !reload && !reload_local;
  assign early_shifted = visit_take && !choice[1].valid;
  assign early_held    = visit_take && !choice[0].valid;

  always_comb begin
    first_shifted  = choice[1];
    chosen_shifted = PORTS'(1) << choice[1].port;
    if (early_shifted) begin
      first_shifted  = newcomer;
      chosen_shifted = PORTS'(1) << visit_port;
    end
    first_held  = choice[0];
    chosen_held = chosen;
    if (early_held) begin
      first_held  = newcomer;
      chosen_held = PORTS'(1) << visit_port;
    end
    if (reload_local) begin
      first_shifted  = best_local[0];
      first_held     = best_local[0];
      chosen_shifted = PORTS'(1) << best_local[0].port;
      chosen_held    = PORTS'(1) << best_local[0].port;
    end
  end

  always_comb begin
    if (port_config[selected].static_mode)
      next_mode = MODE_STATIC_HOST;
    else if (!ready_clean[selected])
      next_mode = MODE_STATIC_LOSS;
    else
      next_mode = MODE_DYNAMIC;
  end

  // shift selects the next first choice in one instantiated LUT per bit. Synthesis otherwise
  // folds shift into the logic of the two next choices, whose LUTs are placed beside the visit and
  // best_local registers, across the die from the live check. The unused input is tied low.
  localparam logic [15:0] SELECT_BY_C = 16'hCACA;  // C ? B : A

  candidate_t       head_next;
  logic [PORTS-1:0] chosen_next;
  logic             settle_held, settled_next;
  logic [5:0]       head_shifted_bits, head_held_bits, head_bits;

  assign head_shifted_bits = {first_shifted.valid, first_shifted.port, first_shifted.seq};
  assign head_held_bits    = {first_held.valid, first_held.port, first_held.seq};

  for (genvar b = 0; b < 6; b++) begin : g_head_select
    LUT4 #(.INIT(SELECT_BY_C)) u_select (
      .A (head_held_bits[b]),
      .B (head_shifted_bits[b]),
      .C (shift),
      .D (1'b0),
      .Z (head_bits[b])
    );
  end

  // no key is read once it is a choice, so synthesis removes it
  assign head_next = '{valid: head_bits[5],
                       key:   shift ? first_shifted.key : first_held.key,
                       port:  head_bits[4:1],
                       seq:   head_bits[0]};

  for (genvar p = 0; p < PORTS; p++) begin : g_chosen_select
    LUT4 #(.INIT(SELECT_BY_C)) u_select (
      .A (chosen_held[p]),
      .B (chosen_shifted[p]),
      .C (shift),
      .D (1'b0),
      .Z (chosen_next[p])
    );
  end

  assign settle_held = !reload_local && !early_held && !batch_applied[selected];

  LUT4 #(.INIT(SELECT_BY_C)) u_settled_select (
    .A (settle_held),
    .B (1'b0),
    .C (shift),
    .D (1'b0),
    .Z (settled_next)
  );

  // The later choices take a shift one cycle late, so that shift reaches only registers that the
  // live check reads. Otherwise the placer puts the shift LUT between the live check and these
  // registers, which follow best_local across the die. queue holds them without the shift of the
  // cycle before, which queue_behind records and choice applies.
  candidate_t             head;
  candidate_t [LANES-1:1] queue;
  logic                   queue_behind, behind_next;

  always_comb begin
    choice[0]         = head;
    choice[LANES-1:1] = queue_behind ? {candidate_t'('0), queue[LANES-1:2]} : queue;
  end

  // The late shift is an instantiated LUT as well. Inferred, the AND fits one LUT with the inputs
  // of shift's own LUT, so ABC can map it without shift, and an edit of any unit of the flattened
  // design can change which mapping it takes.
  localparam logic [15:0] C_AND_NOT_A = 16'h5050;

  LUT4 #(.INIT(C_AND_NOT_A)) u_behind_select (
    .A (reload_local),
    .B (1'b0),
    .C (shift),
    .D (1'b0),
    .Z (behind_next)
  );

  always_ff @(posedge clk) begin
    queue        <= reload_local ? best_local[LANES-1:1] : choice[LANES-1:1];
    queue_behind <= behind_next;
    if (rst)
      for (int i = 1; i < LANES; i++)
        queue[i].valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    head   <= head_next;
    chosen <= chosen_next;

    settled             <= settled_next;
    selected_eligible   <= eligible[selected];
    selected_mode       <= next_mode;
    selected_dynamic    <= next_mode == MODE_DYNAMIC;
    selected_last_mode  <= last_mode[selected];
    selected_base       <= generation[selected];
    selected_config     <= port_config[selected];
    selected_start      <= n_same[selected] ? rotating_start[selected] : '0;
    selected_half       <= ready_half[selected];
    selected_frame      <= ready_ram[selected].window + 32'd2;
    selected_deadline   <= ready_ram[selected].deadline;

    if (rst) begin
      head.valid <= 1'b0;
      settled    <= 1'b0;
    end
  end

  assign selected_generation = selected_base + 16'(selected_mode != selected_last_mode);

  // The lanes' dispatch picks its lane from lane_offer, a copy of dispatch_ready placed beside the
  // lanes, and the scheduler's own registers take the same pick from dispatch_ready. A single copy
  // would be needed both beside the choice and beside the lanes, so the dispatch would cross the
  // die twice in its cycle.
  logic [1:0] offered;

  always_comb begin
    lane    = 2'd0;
    offered = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (dispatch_ready[l])
        lane = 2'(l);
      if (lane_offer[l])
        offered = 2'(l);
    end

    dispatch_taken = '0;
    dispatch_valid = '0;
    if (go) begin
      dispatch_taken[lane]    = 1'b1;
      dispatch_valid[offered] = 1'b1;
    end

    dispatch.port           = selected;
    dispatch.mode           = selected_mode;
    dispatch.port_config    = selected_config;
    dispatch.rotating_start = selected_start;
    dispatch.half           = selected_half;

    map_meta.mode       = selected_mode;
    map_meta.generation = selected_generation;
    map_meta.frame      = selected_frame;
    map_meta.deadline   = selected_deadline;

    // only the chosen port can be live, so its take needs no OR over the ports
    take = go_common ? live : '0;
  end

  assign map_dispatch = take;

  // lanes: the end of a computation is taken three cycles late, after the builder has turned its half
  port_t [LANES-1:0]      lane_port;
  logic [2:0][LANES-1:0]  finish;
  port_t [2:0][LANES-1:0] finish_port;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dispatch_taken[l])
        lane_port[l] <= selected;
      finish[0][l]      <= done[l];
      finish_port[0][l] <= lane_port[l];
    end
    finish[2:1]      <= finish[1:0];
    finish_port[2:1] <= finish_port[1:0];
    if (rst)
      finish <= '0;
  end

  // clears, one at a time per link
  logic [LINKS-1:0] clear_busy;

  for (genvar m = 0; m < LINKS; m++) begin : g_clear
    logic       found;
    logic [2:0] found_entry;

    always_comb begin
      found       = 1'b0;
      found_entry = '0;
      for (int j = 7; j >= 0; j--) begin
        automatic int p = 4 * m + j / 2;
        automatic logic h = 1'(j % 2);
        if (clear_pending[p][h] && !(computing[p] && computing_dynamic[p] && computing_half[p] == h)) begin
          found       = 1'b1;
          found_entry = 3'(j);
        end
      end
    end

    always_comb
      for (int q = 0; q < 4; q++) begin
        clear_issue[4*m+q][0] = !clear_busy[m] && found && found_entry == 3'(2*q);
        clear_issue[4*m+q][1] = !clear_busy[m] && found && found_entry == 3'(2*q+1);
        clear_active[4*m+q]   = clear_busy[m] && clear_port[m] == 2'(q);
      end

    // A request is set in the cycle in which ingest's window opens, or merged into the clear of
    // its half issued or running then, so from the opening of that window until the end of its
    // clear the link has a clear pending or busy, and ingest takes nothing from it.
    // It leaves from a register of its own, because ingest lies across the die: the register
    // takes the next state of the same flags, so it equals their OR in every cycle.
    logic busy_next;

    assign busy_next = !rst && ((!clear_busy[m] && found) || (clear_busy[m] && !clear_done[m]));

    always_ff @(posedge clk)
      clear_wait[m] <= busy_next || |clear_pending_next[4*m +: 4];

    always_ff @(posedge clk) begin
      clear_valid[m] <= 1'b0;
      if (clear_done[m])
        clear_busy[m] <= 1'b0;
      if (!clear_busy[m] && found) begin
        clear_valid[m] <= 1'b1;
        clear_busy[m]  <= 1'b1;
        clear_port[m]  <= found_entry[2:1];
        clear_half[m]  <= found_entry[0];
      end
      if (rst) begin
        clear_valid[m] <= 1'b0;
        clear_busy[m]  <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // A clear that a taken marker requests never meets a window still waiting on its half, other
  // than the window that the marker opens, because the arrival of every later marker of the port
  // reaches its visit first and closes the window after it.
  always_ff @(posedge clk)
    if (!rst && s5_valid && s5_apply && s5_kind != CLOSE && s5_kind != RESYNC)
      assert (!(ready[s5_port] && !take[s5_port] && ready_half[s5_port] == (s5_ingest_window[0] ^ s5_stale_apply)
                && ready_ram[s5_port].window != s5_ingest_window && (!s5_stale_apply || ready_filled[s5_port])))
        else $error("scheduler: port %0d: clear of half %0d for window %0d while window %0d waits on it",
                    s5_port, s5_ingest_window[0] ^ s5_stale_apply, s5_ingest_window, ready_ram[s5_port].window);
`endif

`ifndef SYNTHESIS
  // dispatch waits of the deadline budget
  // A candidate is a ready window that a round can take. It is held while its port computes, its
  // half waits for a clear, its batch is pending or just applied, or its dynamic window has lost
  // the link. Each bound applies only while a lane is free, no candidate is held and no window is
  // dropped, and a dispatch ends each wait.
  logic [PORTS-1:0] candidate, held;
  logic             any_dispatch, any_drop, unheld;
  logic [5:0]       waited;
  logic [4:0]       quiet, calm;
  logic             close_armed, turn_armed;
  logic [2:0]       close_wait, turn_wait;

  for (genvar p = 0; p < PORTS; p++) begin : g_candidate
    assign candidate[p] = ready[p] && !waits_ingest[p];
    assign held[p]      = candidate[p] && (!eligible[p] || batch_pending[p] || batch_applied[p]
                          || !(port_config[p].static_mode || !ready_clean[p] || link_up[p / 4]));
  end

  assign any_dispatch = |dispatch_taken;
  assign any_drop     = |window_dropped;
  assign unheld       = |candidate && !(|held) && !any_drop;

  always_ff @(posedge clk) begin
    // any candidate: a round with it settles within 17 cycles, the next takes its smallest key
    waited <= (rst || any_dispatch || !unheld || !(|dispatch_ready)) ? '0 : waited + 6'd1;

    // first candidate after 24 cycles without one: taken early at its visit
    quiet <= (rst || |candidate) ? '0 : (quiet == 5'd24 ? quiet : quiet + 5'd1);
    if (rst || any_dispatch || !unheld || !(|dispatch_ready))
      close_armed <= 1'b0;
    else if (quiet == 5'd24 && s6_valid && candidate == PORTS'(1) << s6_port)
      close_armed <= 1'b1;
    close_wait <= close_armed ? close_wait + 3'd1 : 3'd1;

    // lane end after 29 cycles of waiting candidates and no dispatch: the first choice is settled
    calm <= (rst || any_dispatch || !unheld) ? '0 : (calm == 5'd29 ? calm : calm + 5'd1);
    if (rst || any_dispatch || !unheld || (turn_armed && turn_wait >= 3'd2 && !(|dispatch_ready)))
      turn_armed <= 1'b0;
    else if (calm == 5'd29 && |done)
      turn_armed <= 1'b1;
    turn_wait <= turn_armed ? turn_wait + 3'd1 : 3'd1;

    if (!rst) begin
      assert (waited <= 6'd31)
        else $error("scheduler: no dispatch within 31 cycles while a lane is free and a candidate waits");
      assert (!close_armed || close_wait <= 3'd3)
        else $error("scheduler: the first candidate after a quiet time was not dispatched 3 cycles after its visit");
      assert (!turn_armed || turn_wait <= 3'd3)
        else $error("scheduler: no dispatch 3 cycles after a lane end that found a settled candidate");
    end
  end
`endif

  // per-port flags
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int M = p / 4;
    localparam int Q = p % 4;

    logic visited, arrived, marked;
    logic [5:0] skipped;

    assign visited = s5_valid && s5_port == port_t'(p);
    assign arrived = arrival_valid[M] && arrival_port[M] == 2'(Q);
    assign marked  = marker_valid[M] && marker_port[M] == 2'(Q);

    // The visit takes the older arrival unless the ready window still waits for ingest, which
    // leaves the arrival in its entry with its time. A second waiting arrival is taken anyway, so
    // that the port keeps an entry free while it waits.
    logic [1:0] arrivals, arrivals_next;
    logic       stored;

    assign stored         = arrived && !arrival_full[p] && !rejecting[p];
    assign arrival_pop[p] = s1_valid && visit == port_t'(p) && arrival_pending[p]
                            && !(waits_ingest[p] && !arrival_full[p]);
    assign arrivals_next  = rst ? '0 : arrivals + 2'(stored) - 2'(arrival_pop[p]);

    // Stored arrivals not yet taken by ingest, and of those the ones up to the marker that closed
    // the ready window, which are all but the arrivals still waiting for a visit. Ingest holds its
    // link at most for the rest of a computation of one of the link's ports, so fewer than eight
    // markers of a port wait.
    // Rejected arrivals are counted apart. They are always the latest of the port, so ingest takes
    // their markers after those of every stored arrival.
    logic [2:0] unread_next, needed_next, rejected, rejected_next;
    logic       applied;

    assign applied = visited && s5_apply;

    always_comb begin
      if (rst || !link_up[M]) begin
        unread_next   = '0;
        rejected_next = '0;
      end else begin
        unread_next   = unread[p] + 3'(stored) - 3'(applied && unread[p] != '0);
        rejected_next = rejected + 3'(arrived && !stored) - 3'(applied && unread[p] == '0 && rejected != '0);
      end

      if (rst || !link_up[M])
        needed_next = '0;
      else if (visited && s5_kind == CLOSE)
        needed_next = (s5_fire || unread_next <= 3'(arrivals_next)) ? '0 : unread_next - 3'(arrivals_next);
      else
        needed_next = needed[p] - 3'(applied && needed[p] != '0);
    end

    // clears; a request that meets a clear of the same half in progress is served by it
    always_comb
      for (int h = 0; h < 2; h++)
        if (rst)
          clear_pending_next[p][h] = 1'b0;
        else if (visited && s5_request[h] && !clear_issue[p][h] && !(clear_active[p] && clear_half[M] == 1'(h)))
          clear_pending_next[p][h] = 1'b1;
        else if (clear_issue[p][h])
          clear_pending_next[p][h] = 1'b0;
        else
          clear_pending_next[p][h] = clear_pending[p][h];

    always_ff @(posedge clk) begin
      window_dropped[p] <= 1'b0;

      // Windows that a resynchronizing marker skips count one a cycle outside the port's visits,
      // because a visit can drop a window of its own in the same cycle.
      if (skipped != '0 && !visited)
        window_dropped[p] <= 1'b1;
      skipped <= skipped - 6'(skipped != '0 && !visited) + ((visited && s5_kind == RESYNC) ? 6'(s5_skipped) : 6'd0);

      // markers, as they arrive and as ingest takes them
      arrivals           <= arrivals_next;
      arrival_pending[p] <= arrivals_next != '0;
      arrival_full[p]    <= arrivals_next == 2'd2;
      if (arrival_pop[p])
        arrival_head[p] <= !arrival_head[p];
      if (applied)
        taken[p] <= 1'b0;
      if (marked)
        taken[p] <= 1'b1;
      unread[p]     <= unread_next;
      behind[p]     <= unread_next != '0 || rejected_next != '0;
      rejected      <= rejected_next;
      rejecting[p]  <= rejected_next != '0;
      // every stored arrival taken, so the marker that ingest takes next is a rejected one
      late_arrival[p] <= rejected_next != '0 && unread_next == '0;
      needed[p]     <= needed_next;
      incomplete[p] <= needed_next != '0;

      // dispatch and end of computation
      if (take[p]) begin
        ready[p]             <= 1'b0;
        computing[p]         <= 1'b1;
        computing_half[p]    <= ready_half[p];
        computing_dynamic[p] <= selected_mode == MODE_DYNAMIC;
        last_mode[p]         <= selected_mode;
        n_used[p]            <= selected_config.n;
      end
      // port_n_next is the next state of port_config[p].n, and n_used takes n at dispatch
      n_same[p] <= rst ? port_n_next[p] == 10'd0
                 : take[p] ? port_n_next[p] == selected_config.n : port_n_next[p] == n_used[p];
      if (take[p])
        generation[p] <= selected_generation;
      else if (batch_applied[p])
        generation[p] <= generation[p] + 16'd1;
      for (int l = 0; l < LANES; l++) begin
        if (done[l] && lane_port[l] == port_t'(p))
          rotating_start[p] <= done_rotating_start[l];
        if (finish[2][l] && finish_port[2][l] == port_t'(p))
          computing[p] <= 1'b0;
      end

      clear_pending[p] <= clear_pending_next[p];

      // window events
      if (visited) begin
        initialized[p]    <= 1'b1;
        window_low[p] <= s5_next.ingest_window[1:0];
        case (s5_kind)
          CLOSE: begin
            if (ready[p] && !take[p])
              window_dropped[p] <= 1'b1;
            ready[p]       <= 1'b1;
            ready_half[p]  <= s5_state.window[0];
            ready_clean[p] <= s5_state.open_clean && link_up[M];
            ready_seq[p]   <= !ready_seq[p];
          end
          RESYNC:
            if (ready[p] && !take[p] && ready_half[p] == s5_window[0]) begin
              ready[p]          <= 1'b0;
              window_dropped[p] <= 1'b1;
            end
          default: ;
        endcase
      end

      // the deadline of the earliest unsent map, for the keys of the other ports of the link
      if (s6_valid && s6_port == port_t'(p)) begin
        pending_deadline[p]       <= s6_pending;
        pending_valid[p] <= s6_pending_valid;
      end

      // link loss
      if (!link_up[M])
        ready_clean[p] <= 1'b0;

      if (rst) begin
        arrival_head[p]   <= 1'b0;
        taken[p]          <= 1'b0;
        ready[p]          <= 1'b0;
        ready_clean[p]    <= 1'b0;
        ready_seq[p]      <= 1'b0;
        computing[p]      <= 1'b0;
        last_mode[p]      <= MODE_DYNAMIC;
        n_used[p]         <= '0;
        rotating_start[p] <= '0;
        generation[p]     <= '0;
        window_low[p]     <= '0;
        initialized[p]        <= 1'b0;
        pending_valid[p]      <= 1'b0;
        window_dropped[p] <= 1'b0;
        skipped           <= '0;
      end
    end
  end

endmodule
