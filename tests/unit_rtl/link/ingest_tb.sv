`timescale 1ps / 1ps

module ingest_tb;

  import dba_pkg::*;

  logic rx_clk = 1'b0, eng_clk = 1'b0;
  logic rx_rst = 1'b1, eng_rst = 1'b1;

  always #3333 rx_clk = ~rx_clk;
  always #5556 eng_clk = ~eng_clk;

  // receive FIFO
  logic       wr_en = 1'b0;
  fifo_word_t wr_data;
  logic       wr_full, wr_overflow, wr_in_reset;
  logic       rd_en, rd_valid, rd_empty, rd_in_reset, rd_overflow;
  fifo_word_t rd_data;
  logic [15:0] rd_dropped;

  async_fifo u_fifo (
    .wr_clk (rx_clk), .wr_rst (rx_rst), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (wr_full), .wr_overflow (wr_overflow), .wr_in_reset (wr_in_reset),
    .rd_clk (eng_clk), .rd_rst (eng_rst), .rd_en (rd_en), .rd_data (rd_data),
    .rd_valid (rd_valid), .rd_empty (rd_empty), .rd_in_reset (rd_in_reset),
    .rd_dropped (rd_dropped), .rd_overflow (rd_overflow)
  );

  // ingest
  logic [3:0][1:0] open_window;
  logic            marker_valid, marker_done, clear_valid, clear_half, clear_wait, clear_done;
  logic [1:0]      marker_port, clear_port;
  logic [31:0]     marker_frame;
  logic [3:0][9:0] slots;
  logic [7:0]      report_wr_en;
  logic [8:0]      report_wr_addr;
  report_row_t     report_wr_data;
  logic [3:0]      report_accepted, report_rejected;
  logic            format_error, overflow;

  ingest u_ingest (
    .clk (eng_clk), .rst (eng_rst),
    .fifo_empty (rd_empty), .fifo_read (rd_en), .fifo_data (rd_data), .fifo_valid (rd_valid),
    .fifo_in_reset (rd_in_reset), .fifo_overflow (rd_overflow),
    .open_window (open_window), .marker_valid (marker_valid), .marker_port (marker_port),
    .marker_frame (marker_frame), .marker_done (marker_done), .clear_valid (clear_valid),
    .clear_port (clear_port), .clear_half (clear_half), .clear_wait (clear_wait),
    .clear_done (clear_done), .slots (slots), .report_wr_en (report_wr_en),
    .report_wr_addr (report_wr_addr), .report_wr_data (report_wr_data),
    .report_accepted (report_accepted), .report_rejected (report_rejected),
    .format_error (format_error), .overflow (overflow)
  );

  int errors = 0;
  int overflows = 0, format_errors = 0;

  always @(posedge eng_clk) begin
    if (overflow) overflows++;
    if (format_error) format_errors++;
  end

  // report EBRs, filled with garbage that the clear after reset must remove
  report_row_t table_rows [8][512];

  initial
    for (int b = 0; b < 8; b++)
      for (int a = 0; a < 512; a++)
        table_rows[b][a] = report_row_t'(29'h1ABCDEF ^ 29'(a * 7 + b));

  always @(posedge eng_clk)
    for (int b = 0; b < 8; b++)
      if (report_wr_en[b])
        table_rows[b][report_wr_addr] <= report_wr_data;

  // scheduler model
  typedef struct {
    logic       valid;
    logic [1:0] port;
    logic       half;
  } clear_t;

  clear_t clears [$];
  time    computing_until [4][2];
  int     compute_cycles = 0;
  int     marker_closes = 0, marker_phase_only = 0, clears_done = 0, clear_waits = 0;

  task automatic close_window(int port);
    clear_t request;
    // the closed window is computed from now on, reading its own half
    computing_until[port][open_window[port][0]] = $time + time'(compute_cycles) * 11112;
    open_window[port] = open_window[port] + 1'b1;
    request.valid = 1'b1;
    request.port  = 2'(port);
    request.half  = open_window[port][0];
    clears.push_back(request);
  endtask

  always @(posedge eng_clk) begin
    marker_done <= 1'b0;
    if (eng_rst) begin
      clears.delete();
    end else begin
      if (marker_valid) begin
        if (marker_frame[1:0] == open_window[marker_port] + 2'd1) begin
          close_window(int'(marker_port));
          marker_closes++;
        end else begin
          marker_phase_only++;
        end
        marker_done <= 1'b1;
      end
      if (clear_done) begin
        void'(clears.pop_front());
        clears_done++;
      end
    end
  end

  always_comb begin
    clear_valid = clears.size() != 0;
    clear_port  = clear_valid ? clears[0].port : 2'd0;
    clear_half  = clear_valid ? clears[0].half : 1'b0;
    clear_wait  = clear_valid && $time < computing_until[clear_port][clear_half];
  end

  always @(posedge eng_clk)
    if (clear_valid && clear_wait)
      clear_waits++;

  // safety: no write lands in a half under computation, and no report is
  // written while a clear is pending
  always @(posedge eng_clk)
    if (report_wr_en != '0) begin
      logic [1:0] port;
      logic       half;
      half = report_wr_addr[8];
      port = report_wr_addr[7:6];
      if (!u_ingest.initial_clear && $time < computing_until[port][half]) begin
        $display("ingest_tb: write to half %0d of port %0d under computation at %0t", half, port, $time);
        errors++;
      end
      if (report_wr_data.present && clear_valid) begin
        $display("ingest_tb: report written while a clear is pending at %0t", $time);
        errors++;
      end
    end

  // words into the FIFO
  task automatic push(word_type_t kind, logic [63:0] payload);
    @(negedge rx_clk);
    while (wr_full) @(negedge rx_clk);
    wr_en = 1'b1;
    wr_data.kind = kind;
    wr_data.payload = payload;
    @(negedge rx_clk);
    wr_en = 1'b0;
  endtask

  function automatic logic [63:0] report(int port, int window, int slot, int demand);
    return {2'(port), 2'(window), 9'(slot), 27'd0, 24'(demand)};
  endfunction

  function automatic logic [63:0] marker(int port, int frame);
    return {2'(port), 30'd0, 32'(frame)};
  endfunction

  // reference: the same words in FIFO order
  report_row_t expected_rows [8][512];
  logic [1:0]  expected_open [4];
  logic        expected_dropping;
  int          expected_accepted [4], expected_rejected [4];
  int          accepted [4], rejected [4];

  always @(posedge eng_clk)
    for (int p = 0; p < 4; p++) begin
      if (report_accepted[p]) accepted[p]++;
      if (report_rejected[p]) rejected[p]++;
    end

  function automatic void expect_clear(int port, logic half);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 64; i++)
        expected_rows[b][{half, 2'(port), 6'(i)}] = '0;
  endfunction

  task automatic send_marker(int port, int frame);
    push(WORD_MARKER, marker(port, frame));
    expected_dropping = 1'b0;
    if (2'(frame) == expected_open[port] + 2'd1) begin
      expected_open[port] = expected_open[port] + 2'd1;
      expect_clear(port, expected_open[port][0]);
    end
  endtask

  task automatic send_report(int port, int window, int slot, int demand);
    push(WORD_REPORT, report(port, window, slot, demand));
    if (expected_dropping)
      return;
    if (2'(window) == expected_open[port] && slot < int'(slots[port])) begin
      expected_rows[slot % 8][{expected_open[port][0], 2'(port), 6'(slot / 8)}] =
        '{reserved: '0, present: 1'b1, demand: 24'(demand)};
      expected_accepted[port]++;
    end else begin
      expected_rejected[port]++;
    end
  endtask

  // wait until the FIFO and ingest are idle and every clear is done
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge eng_clk);
      if (rd_empty && u_ingest.count == 0 && clears.size() == 0 && !u_ingest.clearing &&
          !u_ingest.initial_clear && !u_ingest.marker_hold && !wr_en)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic compare(string what);
    int mismatches;
    mismatches = 0;
    for (int b = 0; b < 8; b++)
      for (int a = 0; a < 512; a++)
        if (table_rows[b][a] != expected_rows[b][a]) begin
          if (mismatches < 5)
            $display("ingest_tb: %s: bank %0d row %0d is %h, expected %h", what, b, a,
                     table_rows[b][a], expected_rows[b][a]);
          mismatches++;
        end
    for (int p = 0; p < 4; p++)
      if (accepted[p] != expected_accepted[p] || rejected[p] != expected_rejected[p]) begin
        $display("ingest_tb: %s: port %0d accepted %0d rejected %0d, expected %0d and %0d", what, p,
                 accepted[p], rejected[p], expected_accepted[p], expected_rejected[p]);
        mismatches++;
      end
    if (mismatches != 0)
      errors++;
    else
      $display("ingest_tb: %s: table matches", what);
  endtask

  // random traffic of one frame: reports of every port, mostly for the open
  // window, some for the windows around it and some beyond n, then markers
  task automatic frame_traffic(int reports, int frame);
    for (int i = 0; i < reports; i++) begin
      int port, window, slot;
      port = $urandom_range(3);
      window = int'(expected_open[port]);
      case ($urandom_range(9))
        0: window = (window + 1) % 4;
        1: window = (window + 3) % 4;
        default: ;
      endcase
      slot = $urandom_range(511);
      send_report(port, window, slot, int'($urandom_range(24'hFFFFFF)));
    end
    for (int port = 0; port < 4; port++)
      send_marker(port, frame);
  endtask

  time start;
  int  cycles;

  initial begin
    int seed, unused;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    unused = $urandom(seed);

    slots = {10'd512, 10'd300, 10'd64, 10'd1};
    open_window = '{default: 2'd0};
    for (int p = 0; p < 4; p++) begin
      computing_until[p][0] = 0;
      computing_until[p][1] = 0;
      expected_open[p] = 2'd0;
      expected_accepted[p] = 0;
      expected_rejected[p] = 0;
      accepted[p] = 0;
      rejected[p] = 0;
    end
    for (int b = 0; b < 8; b++)
      for (int a = 0; a < 512; a++)
        expected_rows[b][a] = '0;
    expected_dropping = 1'b1;

    repeat (4) @(posedge eng_clk);
    rx_rst = 1'b0;
    eng_rst = 1'b0;

    // reports before the first marker are dropped, the rows are cleared
    send_report(0, 0, 5, 100);
    send_report(1, 0, 6, 200);
    send_marker(2, 1);
    send_report(2, 1, 7, 300);
    send_report(3, 0, 0, 400);
    send_report(3, 0, 1, 401);
    send_report(2, 1, 7, 301);
    send_marker(0, 1);
    send_marker(1, 1);
    send_marker(3, 1);
    send_report(3, 1, 1, 402);
    send_report(0, 1, 511, 403);
    drain();
    compare("first marker");

    // frames with computations that end quickly
    compute_cycles = 20;
    for (int frame = 2; frame < 6; frame++) begin
      frame_traffic(300, frame);
      drain();
    end
    compare("short computations");

    // computations that overrun, so clears wait and the FIFO fills
    compute_cycles = 3000;
    for (int frame = 6; frame < 9; frame++)
      frame_traffic(400, frame);
    drain();
    compare("clears waiting for computations");
    if (clear_waits == 0) begin
      $display("ingest_tb: no clear waited");
      errors++;
    end

    // flywheel closes, then the late marker only corrects the phase
    compute_cycles = 20;
    drain();
    for (int port = 0; port < 4; port++) begin
      close_window(port);
      expected_open[port] = expected_open[port] + 2'd1;
      expect_clear(port, expected_open[port][0]);
    end
    drain();
    frame_traffic(200, 9);
    drain();
    compare("flywheel closes and late markers");

    // a word of the wrong direction
    push(WORD_MAP_HEADER, 64'd0);
    drain();
    if (format_errors != 1) begin
      $display("ingest_tb: %0d format errors for one word of the wrong direction", format_errors);
      errors++;
    end

    // one word per engine cycle once the held clears are released
    for (int port = 0; port < 4; port++) begin
      computing_until[port][~open_window[port][0]] = $time + 1ms;
      close_window(port);
      expected_open[port] = expected_open[port] + 2'd1;
      expect_clear(port, expected_open[port][0]);
    end
    for (int i = 0; i < 400; i++)
      send_report(i % 4, int'(expected_open[i % 4]), i, i);
    repeat (20) @(posedge eng_clk);
    for (int port = 0; port < 4; port++)
      computing_until[port][open_window[port][0]] = $time;
    start = $time;
    drain();
    cycles = int'(($time - start) / 11112) - 20;
    $display("ingest_tb: 400 waiting reports and 4 clears taken in %0d engine cycles", cycles);
    if (cycles > 400 + 4 * 66 + 20) begin
      $display("ingest_tb: slower than one word per engine cycle");
      errors++;
    end
    compare("throughput");

    // receiver reset: the FIFO is emptied and reports wait for a marker
    @(negedge rx_clk) rx_rst = 1'b1;
    repeat (4) @(negedge rx_clk);
    rx_rst = 1'b0;
    repeat (20) @(posedge eng_clk);
    expected_dropping = 1'b1;
    send_report(1, int'(expected_open[1]), 3, 77);
    send_marker(1, int'(expected_open[1]) + 1);
    send_report(1, int'(expected_open[1]), 3, 78);
    drain();
    compare("receiver reset");

    // engine reset: every row cleared, reports wait for a marker
    @(negedge eng_clk) eng_rst = 1'b1;
    repeat (3) @(negedge eng_clk);
    eng_rst = 1'b0;
    for (int b = 0; b < 8; b++)
      for (int a = 0; a < 512; a++)
        expected_rows[b][a] = '0;
    expected_dropping = 1'b1;
    send_report(0, int'(expected_open[0]), 9, 5);
    send_marker(0, int'(expected_open[0]) + 1);
    send_report(0, int'(expected_open[0]), 9, 6);
    drain();
    compare("engine reset");

    $display("ingest_tb: %0d marker closes, %0d phase-only markers, %0d clears, %0d cycles of clear wait",
             marker_closes, marker_phase_only, clears_done, clear_waits);
    if (marker_phase_only == 0 || clears_done < 40) begin
      $display("ingest_tb: coverage short");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL ingest_tb (%0d errors)", errors);
      $fatal(1);
    end
    $display("PASS ingest_tb");
    $finish;
  end

endmodule
