`timescale 1ps / 1ps

module tb_top (
  input  logic       rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  input  logic [3:0] host_io_out,
  input  logic       host_io_oe,
  output logic [3:0] host_io_in,
  output logic       irq_n,

  input  logic       link0_rx_clk,
  input  logic [3:0] link0_rx_d,
  output logic       link0_tx_clk,
  output logic [3:0] link0_tx_d,
  input  logic       link1_rx_clk,
  input  logic [3:0] link1_rx_d,
  output logic       link1_tx_clk,
  output logic [3:0] link1_tx_d,
  input  logic       link2_rx_clk,
  input  logic [3:0] link2_rx_d,
  output logic       link2_tx_clk,
  output logic [3:0] link2_tx_d,

  input  logic       pll_ur_unlock,
  input  logic [2:0] tx_stall,
  output logic [2:0][31:0] probe_tx_wait_cycles,
  input  logic       probe_enable,
  output logic [63:0] probe_lane_cycles,
  output logic [63:0] probe_issue_cycles,

  output logic [2:0]        probe_rx_locked,
  output logic [11:0][63:0] probe_marker_time,
  output logic [11:0][63:0] probe_arrival_time,
  output logic [11:0][63:0] probe_close_time,
  output logic [63:0] probe_conflict_losses,
  output logic [63:0] probe_blocked_losses,
  output logic [63:0] probe_blocked_cycles,
  output logic [63:0] probe_write_losses,
  output logic [63:0] probe_credit_stalls,
  output logic [63:0] probe_host_reads,
  output logic [63:0] probe_host_forced,

  output logic [31:0] probe_host_read_wait,
  output logic [1:0]  probe_host_read_table,
  output logic [63:0] probe_host_read_count,
  output logic [31:0] probe_report_read_wait_max,
  output logic [31:0] probe_report_run,

  // stored context word of one context, and a mask of stored bits inverted at a rising edge
  input  logic [12:0] context_probe_index,
  input  logic [63:0] context_flip_mask,
  input  logic        context_flip,
  output logic [63:0] probe_context_stored
);

  // 25 MHz card reference
  logic refclk_25;

  initial begin
    refclk_25 = 1'b0;
    forever #20000 refclk_25 = ~refclk_25;
  end

  // host data lines with the board pull-ups
  tri1 [3:0] qspi_io;

  assign qspi_io    = host_io_oe ? host_io_out : 4'bzzzz;
  assign host_io_in = qspi_io;

  dba_top dut (
    .refclk_25    (refclk_25),
    .rst_n        (rst_n),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .irq_n        (irq_n),
    .link0_rx_clk (link0_rx_clk),
    .link0_rx_d   (link0_rx_d),
    .link0_tx_clk (link0_tx_clk),
    .link0_tx_d   (link0_tx_d),
    .link1_rx_clk (link1_rx_clk),
    .link1_rx_d   (link1_rx_d),
    .link1_tx_clk (link1_tx_clk),
    .link1_tx_d   (link1_tx_d),
    .link2_rx_clk (link2_rx_clk),
    .link2_rx_d   (link2_rx_d),
    .link2_tx_clk (link2_tx_clk),
    .link2_tx_d   (link2_tx_d)
  );

`ifndef DBA_NETLIST
  // loss of PLL_UR lock, which resets the ctrl and eng domains together
  always @(pll_ur_unlock)
    if (pll_ur_unlock)
      force dut.core_locked = 1'b0;
    else
      release dut.core_locked;

  // table preload
  // Provisioning 6,144 contexts over QSPI takes 49 ms of simulated time, so with
  // +dba_table_init=FILE the ID and SLA words go straight into the bank memories
  // at time 0, with the check bits of the banks' own SECDED code.
`define DBA_BANK(b) dut.u_engine.u_banks.g_bank[b]

  localparam int CONTEXTS = dba_pkg::PORTS * dba_pkg::SLOTS;

  logic [35:0] preload_id [CONTEXTS];
  logic [71:0] preload_sla [CONTEXTS];
  bit          preload_id_valid [CONTEXTS];
  bit          preload_sla_valid [CONTEXTS];
  bit          preload_ready;

  function automatic logic [7:0] secded_check(logic [63:0] data, int width);
    int hamming = secded_pkg::hamming_bits(width);
    logic [7:0] check = '0;
    for (int i = 0; i < width; i++) begin
      int position = secded_pkg::data_position(i);
      for (int j = 0; j < hamming; j++)
        if (((position >> j) & 1) != 0)
          check[j] ^= data[i];
    end
    check[hamming] = ^check ^ ^data;
    return check;
  endfunction

  initial begin
    string path, flips_path, line;
    int file, line_number, fields, table_select, context_index, flip, flip_table;
    logic [63:0] data;
    logic [7:0] check;
    int words [2];

    preload_ready = 1'b0;
    if ($value$plusargs("dba_table_init=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "table preload: cannot open %s", path);
      words = '{0, 0};
      line_number = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        if (line == "\n")
          continue;
        // x and z are hexadecimal digits to $sscanf, so the characters are checked first
        foreach (line[i])
          if (!(line[i] inside {["0":"9"], ["a":"f"], ["A":"F"], " ", "\n"}))
            $fatal(1, "table preload: %s line %0d cannot be read: %s", path, line_number, line);
        fields = $sscanf(line, "%d %h %h", table_select, context_index, data);
        if (fields != 3 || table_select < 0 || table_select > 1 || context_index < 0
            || context_index >= CONTEXTS || (table_select == 0 && data[63:29] != '0))
          $fatal(1, "table preload: %s line %0d cannot be read: %s", path, line_number, line);
        if (table_select == 0 ? preload_id_valid[context_index] : preload_sla_valid[context_index])
          $fatal(1, "table preload: %s line %0d writes table %0d of context %0h again", path, line_number,
                 table_select, context_index);
        if (table_select == 0) begin
          check = secded_check(data, 29);
          preload_id[context_index]       = {check[6:0], data[28:0]};
          preload_id_valid[context_index] = 1'b1;
        end else begin
          check = secded_check(data, 64);
          preload_sla[context_index]       = {check, data};
          preload_sla_valid[context_index] = 1'b1;
        end
        words[table_select]++;
      end
      $fclose(file);

      // one stored bit flipped after encoding, which the banks must correct and count; the
      // first SLA word unless a table and context are given
      if ($value$plusargs("dba_table_flip=%d", flip)) begin
        if (!$value$plusargs("dba_table_flip_table=%d", flip_table))
          flip_table = 1;
        if (!$value$plusargs("dba_table_flip_context=%d", context_index))
          for (context_index = 0; context_index < CONTEXTS && !preload_sla_valid[context_index]; context_index++)
            ;
        if (context_index < 0 || context_index >= CONTEXTS || flip_table < 0 || flip_table > 1
            || !(flip_table == 0 ? preload_id_valid[context_index] : preload_sla_valid[context_index])
            || flip < 0 || flip > (flip_table == 0 ? 35 : 71))
          $fatal(1, "table preload: nothing to flip for +dba_table_flip=%0d", flip);
        if (flip_table == 0) begin
          preload_id[context_index][flip] = !preload_id[context_index][flip];
          $display("table preload: bit %0d of the ID word of context %0h flipped after encoding", flip,
                   context_index);
        end else begin
          preload_sla[context_index][flip] = !preload_sla[context_index][flip];
          $display("table preload: bit %0d of the SLA word of context %0h flipped after encoding", flip,
                   context_index);
        end
      end

      // stored bits of named words flipped after encoding, a line TABLE CONTEXT BIT each;
      // two flips in one word make it uncorrectable
      if ($value$plusargs("dba_table_flips=%s", flips_path)) begin
        file = $fopen(flips_path, "r");
        if (file == 0)
          $fatal(1, "table preload: cannot open %s", flips_path);
        line_number = 0;
        while ($fgets(line, file) != 0) begin
          line_number++;
          if (line == "\n" || line.substr(0, 0) == "#")
            continue;
          foreach (line[i])
            if (!(line[i] inside {["0":"9"], ["a":"f"], ["A":"F"], " ", "\n"}))
              $fatal(1, "table preload: %s line %0d cannot be read: %s", flips_path, line_number, line);
          fields = $sscanf(line, "%d %h %d", table_select, context_index, flip);
          if (fields != 3 || table_select < 0 || table_select > 1 || context_index < 0 || context_index >= CONTEXTS
              || flip < 0 || flip > (table_select == 0 ? 35 : 71))
            $fatal(1, "table preload: %s line %0d cannot be read: %s", flips_path, line_number, line);
          if (table_select == 0 ? !preload_id_valid[context_index] : !preload_sla_valid[context_index])
            $fatal(1, "table preload: %s line %0d flips a word that is not preloaded", flips_path, line_number);
          if (table_select == 0)
            preload_id[context_index][flip] = !preload_id[context_index][flip];
          else
            preload_sla[context_index][flip] = !preload_sla[context_index][flip];
          $display("table preload: bit %0d of the %s word of context %0h flipped after encoding", flip,
                   table_select == 0 ? "ID" : "SLA", context_index);
        end
        $fclose(file);
      end

      $display("table preload: %0d ID and %0d SLA words from %s", words[0], words[1], path);
      preload_ready = 1'b1;
    end
  end

  for (genvar b = 0; b < dba_pkg::BANKS; b++) begin : g_preload
    initial begin
      wait (preload_ready);
      for (int row = 0; row < dba_pkg::ROWS; row++) begin
        if (preload_id_valid[dba_pkg::BANKS * row + b])
          `DBA_BANK(b).id_memory[row] = preload_id[dba_pkg::BANKS * row + b];
        if (preload_sla_valid[dba_pkg::BANKS * row + b])
          `DBA_BANK(b).sla_memory[row] = preload_sla[dba_pkg::BANKS * row + b];
      end
    end
  end

  // one stored bit of a context word inverted at time 0, which the banks must correct and count
  initial begin
    int context_index, flip;
    if ($value$plusargs("dba_context_flip=%d", context_index)) begin
      if (!$value$plusargs("dba_context_bit=%d", flip))
        flip = 3;
      if (context_index < 0 || context_index >= CONTEXTS || flip < 0 || flip >= $bits(`DBA_BANK(0).context_memory[0]))
        $fatal(1, "context flip: context %0d bit %0d is out of range", context_index, flip);
      case (context_index % dba_pkg::BANKS)
        0: `DBA_BANK(0).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        1: `DBA_BANK(1).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        2: `DBA_BANK(2).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        3: `DBA_BANK(3).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        4: `DBA_BANK(4).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        5: `DBA_BANK(5).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        6: `DBA_BANK(6).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
        default: `DBA_BANK(7).context_memory[context_index / dba_pkg::BANKS][flip] ^= 1'b1;
      endcase
      $display("context flip: bit %0d of the context word of context %0d inverted", flip, context_index);
    end
  end

  // stored bits of a context word inverted in mid-run, with the stored word read back; the
  // test inverts only between the port's computations, when no write-back of the row is queued
  always @(posedge context_flip) begin
    if (context_probe_index >= CONTEXTS)
      $fatal(1, "context flip: context %0d is out of range", context_probe_index);
    case (context_probe_index % dba_pkg::BANKS)
      0: `DBA_BANK(0).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      1: `DBA_BANK(1).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      2: `DBA_BANK(2).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      3: `DBA_BANK(3).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      4: `DBA_BANK(4).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      5: `DBA_BANK(5).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      6: `DBA_BANK(6).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
      default: `DBA_BANK(7).context_memory[context_probe_index / dba_pkg::BANKS] ^= context_flip_mask;
    endcase
    $display("context flip: stored bits 0x%016h of the context word of context %0d inverted", context_flip_mask,
             context_probe_index);
  end

  always_comb
    case (context_probe_index % dba_pkg::BANKS)
      0: probe_context_stored = 64'(`DBA_BANK(0).context_memory[context_probe_index / dba_pkg::BANKS]);
      1: probe_context_stored = 64'(`DBA_BANK(1).context_memory[context_probe_index / dba_pkg::BANKS]);
      2: probe_context_stored = 64'(`DBA_BANK(2).context_memory[context_probe_index / dba_pkg::BANKS]);
      3: probe_context_stored = 64'(`DBA_BANK(3).context_memory[context_probe_index / dba_pkg::BANKS]);
      4: probe_context_stored = 64'(`DBA_BANK(4).context_memory[context_probe_index / dba_pkg::BANKS]);
      5: probe_context_stored = 64'(`DBA_BANK(5).context_memory[context_probe_index / dba_pkg::BANKS]);
      6: probe_context_stored = 64'(`DBA_BANK(6).context_memory[context_probe_index / dba_pkg::BANKS]);
      default: probe_context_stored = 64'(`DBA_BANK(7).context_memory[context_probe_index / dba_pkg::BANKS]);
    endcase

`undef DBA_BANK

  // marker path and lock time
  // Each port's last marker taken by ingest, its last marker arrival at the scheduler
  // and the last close of its window, in picoseconds, and the receivers' lock state in
  // the engine domain. All are the design's own signals, read by hierarchical names.
  logic [11:0] ready_last;

  assign probe_rx_locked = dut.rx_locked;

  initial begin
    probe_marker_time  = '0;
    probe_arrival_time = '0;
    probe_close_time   = '0;
    ready_last         = '0;
  end

  always @(posedge dut.eng_clk) begin
    for (int m = 0; m < 3; m++) begin
      if (dut.marker_valid[m])
        probe_marker_time[4 * m + int'(dut.marker_port[m])] <= 64'($time);
      if (dut.u_scheduler.arrival_valid_local[m])
        probe_arrival_time[4 * m + int'(dut.u_scheduler.arrival_port_local[m])] <= 64'($time);
    end
    for (int p = 0; p < 12; p++)
      if (dut.u_scheduler.u_scheduler.ready[p] && !ready_last[p])
        probe_close_time[p] <= 64'($time);
    ready_last <= dut.u_scheduler.u_scheduler.ready;
  end

  // transmitter stall
  // A transmitter in tx_stall sends no word of its FIFO and reads none, as if the
  // link took no words, so that the streamer fills the FIFO and waits for room. The
  // probe counts the engine cycles in which the streamer holds two words or more
  // while its copy of the FIFO status says full.
`define DBA_TX_STALL(m) \
  always @(tx_stall[m]) \
    if (tx_stall[m]) begin \
      force dut.u_link``m``.tx_empty = 1'b1; \
      force dut.u_link``m``.tx_read = 1'b0; \
    end else begin \
      release dut.u_link``m``.tx_empty; \
      release dut.u_link``m``.tx_read; \
    end \
  always @(posedge dut.eng_clk) \
    if (dut.u_scheduler.u_map_path.g_link[m].u_streamer.fifo_full && \
        dut.u_scheduler.u_map_path.g_link[m].u_streamer.queue_count > 3'd1) \
      probe_tx_wait_cycles[m] <= probe_tx_wait_cycles[m] + 1;

  initial probe_tx_wait_cycles = '0;

  `DBA_TX_STALL(0)
  `DBA_TX_STALL(1)
  `DBA_TX_STALL(2)

  // host table reads and report row writes
  // The wait of a table read counts the engine cycles from its request at the banks up
  // to and including the cycle in which the banks accept it, and the longest wait of a
  // report row read is kept. The run is the longest stretch of consecutive cycles in
  // which ingest writes one report row, clears apart.
  logic [31:0]      host_read_cycles;
  logic [2:0][31:0] report_run;
  logic [2:0][7:0]  report_bank_last;
  logic [2:0][8:0]  report_address_last;

  initial begin
    probe_host_read_wait       = '0;
    probe_host_read_table      = '0;
    probe_host_read_count      = '0;
    probe_report_read_wait_max = '0;
    probe_report_run           = '0;
    host_read_cycles           = '0;
    report_run                 = '0;
    report_bank_last           = '0;
  end

  always @(posedge dut.eng_clk) begin
    automatic logic [31:0] longest = probe_report_run;

    if (!dut.bank_read_valid) begin
      host_read_cycles <= '0;
    end else if (dut.bank_read_accepted) begin
      probe_host_read_wait  <= host_read_cycles + 1;
      probe_host_read_table <= dut.bank_read_table;
      probe_host_read_count <= probe_host_read_count + 1;
      host_read_cycles      <= '0;
      if (dut.bank_read_table == 2'd3 && host_read_cycles + 1 > probe_report_read_wait_max)
        probe_report_read_wait_max <= host_read_cycles + 1;
    end else begin
      host_read_cycles <= host_read_cycles + 1;
    end

    for (int m = 0; m < 3; m++) begin
      automatic logic [7:0]  banks = dut.report_write[m];
      automatic logic [31:0] run   = 0;
      if ($countones(banks) == 1)
        run = banks == report_bank_last[m] && dut.report_address[m] == report_address_last[m]
              ? report_run[m] + 1 : 1;
      report_run[m]          <= run;
      report_bank_last[m]    <= banks;
      report_address_last[m] <= dut.report_address[m];
      if (run > longest)
        longest = run;
    end
    probe_report_run <= longest;
  end
`else
  // hooks of the netlist build
  // The synthesized netlist is flat, so none of the design's own signals can be
  // reached by name. A run that asks for a hook stops, and the marker and lock
  // probes read 0; the tests that read them fail in this build.
  initial
    if ($test$plusargs("dba_table_init") || $test$plusargs("dba_context_flip"))
      $fatal(1, "the netlist build has no table preload and no context flip");

  always @(posedge pll_ur_unlock)
    $fatal(1, "the netlist build cannot force the PLL_UR lock low");

  always @(tx_stall)
    if (|tx_stall)
      $fatal(1, "the netlist build cannot stall a transmitter");

  always @(posedge context_flip)
    $fatal(1, "the netlist build cannot invert stored context bits");

  assign probe_rx_locked       = '0;
  assign probe_marker_time     = '0;
  assign probe_close_time      = '0;
  assign probe_host_read_wait  = '0;
  assign probe_host_read_table = '0;
  assign probe_host_read_count = '0;
  assign probe_report_read_wait_max = '0;
  assign probe_report_run      = '0;
  assign probe_arrival_time = '0;
  assign probe_tx_wait_cycles = '0;
  assign probe_context_stored  = '0;
`endif

  // engine issue rate
  // The lane probes are the engine's own signals, so they are compiled in only
  // where the design provides them (DBA_PROBES).
`ifdef DBA_PROBES
  logic [3:0] lane_in_read_pass;
  logic [3:0] lane_read_issued;

  assign lane_in_read_pass = dut.probe_lane_in_read_pass;
  assign lane_read_issued  = dut.probe_lane_read_issued;

  initial begin
    probe_lane_cycles  = '0;
    probe_issue_cycles = '0;
  end

  always @(posedge dut.probe_eng_clk)
    if (probe_enable) begin
      probe_lane_cycles  <= probe_lane_cycles + 64'($countones(lane_in_read_pass));
      probe_issue_cycles <= probe_issue_cycles + 64'($countones(lane_in_read_pass & lane_read_issued));
    end

  // lane requests that lost at a bank port, split by cause
  initial begin
    probe_conflict_losses = '0;
    probe_blocked_losses  = '0;
    probe_blocked_cycles  = '0;
    probe_write_losses    = '0;
    probe_credit_stalls   = '0;
    probe_host_reads      = '0;
    probe_host_forced     = '0;
  end

  always @(posedge dut.probe_eng_clk)
    if (probe_enable) begin
      automatic int conflicts = 0, blocked = 0, blocked_cycles = 0, writes = 0, reads = 0, forced = 0;
      for (int b = 0; b < dba_pkg::BANKS; b++) begin
        if (dut.probe_bank_blocked[b]) begin
          blocked += $countones(dut.probe_bank_read_request[b]);
          blocked_cycles++;
        end else begin
          conflicts += $countones(dut.probe_bank_read_request[b]) - $countones(dut.probe_bank_read_grant[b]);
        end
        writes += $countones(dut.probe_bank_write_request[b]) - $countones(dut.probe_bank_write_grant[b]);
        reads += int'(dut.probe_bank_host_grant[b]);
        forced += int'(dut.probe_bank_host_grant[b] && dut.probe_bank_blocked[b]);
      end
      probe_conflict_losses <= probe_conflict_losses + 64'(conflicts);
      probe_blocked_losses  <= probe_blocked_losses + 64'(blocked);
      probe_blocked_cycles  <= probe_blocked_cycles + 64'(blocked_cycles);
      probe_write_losses    <= probe_write_losses + 64'(writes);
      probe_credit_stalls   <= probe_credit_stalls + 64'($countones(dut.probe_lane_credit_stall));
      probe_host_reads      <= probe_host_reads + 64'(reads);
      probe_host_forced     <= probe_host_forced + 64'(forced);
    end

  // one line per bank sweep of a lane with +trace_sweeps: its start, and at its end the reads
  // and the cycles without a grant
  bit         trace_sweeps;
  longint     engine_cycle;
  int         sweep_reads [4];
  int         sweep_waits [4];
  bit         sweep_wanting [4];

  initial begin
    trace_sweeps = $test$plusargs("trace_sweeps");
    engine_cycle = 0;
  end

`define DBA_LANE(l) dut.u_engine.g_lane[l].u_lane

  for (genvar l = 0; l < 4; l++) begin : g_trace
    always @(posedge dut.probe_eng_clk) begin
      if (trace_sweeps && `DBA_LANE(l).sweep_load)
        $display("sweep start cycle %0d lane %0d port %0d pass %0d start %0d", engine_cycle, l,
                 `DBA_LANE(l).accept ? int'(`DBA_LANE(l).dispatch.port) : int'(`DBA_LANE(l).port),
                 `DBA_LANE(l).accept ? (`DBA_LANE(l).dispatch.mode == dba_pkg::MODE_DYNAMIC
                                        && !`DBA_LANE(l).dispatch.port_config.static_mode ? 1 : 0) : 3,
                 int'(`DBA_LANE(l).sweep_from));
      if (`DBA_LANE(l).sweep_load) begin
        sweep_reads[l] <= 0;
        sweep_waits[l] <= 0;
      end else if (`DBA_LANE(l).wanting) begin
        sweep_reads[l] <= sweep_reads[l] + int'(`DBA_LANE(l).read_grant);
        sweep_waits[l] <= sweep_waits[l] + int'(!`DBA_LANE(l).read_grant);
      end
      sweep_wanting[l] <= `DBA_LANE(l).wanting;
      if (trace_sweeps && sweep_wanting[l] && !`DBA_LANE(l).wanting)
        $display("sweep end cycle %0d lane %0d reads %0d waits %0d", engine_cycle, l, sweep_reads[l],
                 sweep_waits[l]);
    end
  end

`undef DBA_LANE

  always @(posedge dut.probe_eng_clk)
    engine_cycle <= engine_cycle + 1;
`else
  assign probe_lane_cycles     = '0;
  assign probe_issue_cycles    = '0;
  assign probe_conflict_losses = '0;
  assign probe_blocked_losses  = '0;
  assign probe_blocked_cycles  = '0;
  assign probe_write_losses    = '0;
  assign probe_credit_stalls   = '0;
  assign probe_host_reads      = '0;
  assign probe_host_forced     = '0;

  logic unused_probe;
  assign unused_probe = probe_enable;
`endif

endmodule
