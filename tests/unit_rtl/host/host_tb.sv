`timescale 1ps / 1ps

module host_tb;
  import dba_pkg::*;
  import host_pkg::*;

  localparam time CTRL_HALF = 10000;
  localparam time ENG_HALF  = 5556;
  localparam time SCK_HALF  = 50000;
  localparam time HOST_OUT  = 15000;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_word(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
  endtask

  // clocks and resets
  logic ctrl_clk = 1'b0, eng_clk = 1'b0;
  logic power_on = 1'b1;
  logic eng_hold = 1'b0;
  logic eng_soft_reset;
  logic [2:0] rx_soft_reset, tx_soft_reset;

  // clock phases come from the seed
  logic seeded = 1'b0;
  time  ctrl_phase, eng_phase;

  initial begin
    wait (seeded);
    #(ctrl_phase);
    forever #(CTRL_HALF) ctrl_clk = ~ctrl_clk;
  end

  initial begin
    wait (seeded);
    #(eng_phase);
    forever #(ENG_HALF) eng_clk = ~eng_clk;
  end

  // the reset synchronizers of the top level
  logic [2:0] ctrl_chain, eng_chain;
  logic       ctrl_rst, eng_rst;
  logic       eng_arst;

  assign eng_arst = power_on | eng_soft_reset | eng_hold;

  always @(posedge ctrl_clk or posedge power_on)
    if (power_on)
      ctrl_chain <= '0;
    else
      ctrl_chain <= {ctrl_chain[1:0], 1'b1};

  always @(posedge eng_clk or posedge eng_arst)
    if (eng_arst)
      eng_chain <= '0;
    else
      eng_chain <= {eng_chain[1:0], 1'b1};

  assign ctrl_rst = ~ctrl_chain[2];
  assign eng_rst  = ~eng_chain[2];

  // QSPI lines
  logic       qspi_sck = 1'b0, qspi_cs_n = 1'b1;
  logic [3:0] host_io = 4'h0;
  logic       host_drive = 1'b0;
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;
  logic [3:0] io_line;

  assign io_line = host_drive ? host_io : qspi_io_oe ? qspi_io_out : 4'hF;

  // design under test
  port_config_t [PORTS-1:0] port_config;
  logic [PORTS-1:0][15:0]   lead_time;
  logic [PORTS-1:0]         batch_pending, batch_applied;
  logic [PORTS-1:0]         port_busy = '0;
  logic [PORTS-1:0][15:0]   generation = '0;
  mode_t [PORTS-1:0]        mode;
  logic [PORTS-1:0][31:0]   frame;
  logic                     irq_n;

  logic        bank_read_valid, bank_read_half, bank_read_accepted = 1'b0;
  logic [1:0]  bank_read_table;
  logic [12:0] bank_read_index;
  logic        bank_response_valid = 1'b0, bank_response_uncorrectable = 1'b0;
  logic [63:0] bank_response_data = '0;
  logic        bank_write_valid, bank_write_table, bank_write_accepted = 1'b0;
  logic [12:0] bank_write_index;
  logic [63:0] bank_write_data;

  logic [PORTS-1:0]       granted_valid = '0, idle_valid = '0, class_valid = '0;
  logic [PORTS-1:0][15:0] granted_words = '0, idle_words = '0, class_credit_words = '0;
  logic [PORTS-1:0][9:0]  class_shortfalls = '0;
  logic [PORTS-1:0]       report_accepted = '0, report_rejected = '0, map_sent = '0;
  logic [PORTS-1:0][1:0]  deadline_miss = '0;
  logic [LINKS-1:0]       rx_locked = '0, peer_locked = '0, rx_dropped = '0, format_error = '0;
  logic                   ecc_corrected = 1'b0, ecc_uncorrectable = 1'b0;

  host #(.VERSION(VERSION)) dut (
    .ctrl_clk, .ctrl_rst, .qspi_sck, .qspi_cs_n,
    .qspi_io_in (io_line), .qspi_io_out, .qspi_io_oe,
    .eng_soft_reset, .rx_soft_reset, .tx_soft_reset,
    .eng_clk, .eng_rst, .irq_n,
    .port_config, .lead_time, .batch_pending, .batch_applied, .port_busy, .generation, .mode, .frame,
    .bank_read_valid, .bank_read_table, .bank_read_index, .bank_read_half, .bank_read_accepted,
    .bank_response_valid, .bank_response_data, .bank_response_uncorrectable,
    .bank_write_valid, .bank_write_table, .bank_write_index, .bank_write_data, .bank_write_accepted,
    .granted_valid, .granted_words, .idle_valid, .idle_words,
    .class_valid, .class_credit_words, .class_shortfalls,
    .report_accepted, .report_rejected, .map_sent, .deadline_miss,
    .rx_locked, .peer_locked, .rx_dropped, .format_error, .ecc_corrected, .ecc_uncorrectable
  );

  // QSPI host model
  time last_rise = 0;
  time last_change = 0;
  logic [3:0] last_out = 4'h0;
  logic last_oe = 1'b0;
  logic reading = 1'b0;
  logic allow_undriven = 1'b0;

  task automatic nibble_out(logic [3:0] value);
    #(HOST_OUT) host_io = value;
    host_drive = 1'b1;
    #(SCK_HALF - HOST_OUT) qspi_sck = 1'b1;
    last_rise = $time;
    #(SCK_HALF) qspi_sck = 1'b0;
  endtask

  task automatic clock_idle();
    #(SCK_HALF) qspi_sck = 1'b1;
    last_rise = $time;
    #(SCK_HALF) qspi_sck = 1'b0;
  endtask

  task automatic nibble_in(output logic [3:0] value);
    #(SCK_HALF) qspi_sck = 1'b1;
    value = io_line;
    checks++;
    if (!qspi_io_oe && !allow_undriven)
      fail("read data sampled while qspi_io is not driven");
    if (last_change > last_rise + 75000)
      fail($sformatf("read data changed %0t after the rising edge", last_change - last_rise));
    last_rise = $time;
    #(SCK_HALF) qspi_sck = 1'b0;
  endtask

  time select_delay = SCK_HALF;

  task automatic select();
    #(select_delay) qspi_cs_n = 1'b0;
    #(SCK_HALF);
  endtask

  task automatic deselect();
    #(HOST_OUT) host_drive = 1'b0;
    #(SCK_HALF) qspi_cs_n = 1'b1;
    reading = 1'b0;
    #(2 * SCK_HALF);
  endtask

  task automatic send_byte(logic [7:0] value);
    nibble_out(value[7:4]);
    nibble_out(value[3:0]);
  endtask

  task automatic send_address(logic [15:0] address);
    for (int i = 3; i >= 0; i--)
      nibble_out(address[4*i +: 4]);
  endtask

  task automatic qspi_write(logic [15:0] address, logic [31:0] words[$]);
    select();
    send_byte(8'h38);
    send_address(address);
    foreach (words[w])
      for (int i = 7; i >= 0; i--)
        nibble_out(words[w][4*i +: 4]);
    deselect();
  endtask

  task automatic qspi_write1(logic [15:0] address, logic [31:0] word);
    qspi_write(address, '{word});
  endtask

  task automatic qspi_read(logic [15:0] address, int count, output logic [31:0] words[$]);
    logic [3:0] value;
    logic [31:0] word;
    words = {};
    select();
    send_byte(8'hEB);
    send_address(address);
    #(HOST_OUT) host_drive = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (i == 0)
        #(SCK_HALF - HOST_OUT) qspi_sck = 1'b1;
      else
        #(SCK_HALF) qspi_sck = 1'b1;
      last_rise = $time;
      if (i == 7)
        reading = 1'b1;
      #(SCK_HALF) qspi_sck = 1'b0;
    end
    for (int w = 0; w < count; w++) begin
      for (int i = 0; i < 8; i++) begin
        nibble_in(value);
        word = {word[27:0], value};
      end
      words.push_back(word);
    end
    deselect();
  endtask

  task automatic read1(logic [15:0] address, output logic [31:0] word);
    logic [31:0] words[$];
    qspi_read(address, 1, words);
    word = words[0];
  endtask

  task automatic check_read(string what, logic [15:0] address, logic [31:0] want);
    logic [31:0] word;
    read1(address, word);
    expect_word(what, word, want);
  endtask

  // slave output timing and bus ownership
  always @(qspi_io_out or qspi_io_oe) begin
    if (qspi_io_oe && (qspi_io_out !== last_out || !last_oe)) begin
      if ($time - last_rise < 40000 || $time - last_rise > 60000)
        fail($sformatf("qspi_io changed %0t after the rising edge", $time - last_rise));
      last_change = $time;
    end
    last_out = qspi_io_out;
    last_oe  = qspi_io_oe;
  end

  always @(posedge qspi_io_oe)
    if (!reading)
      fail("qspi_io driven outside the read data phase");

  always @(host_drive or qspi_io_oe)
    if (host_drive && qspi_io_oe)
      fail("qspi_io driven by host and slave together");

  always @(posedge qspi_cs_n) begin
    #(80000);
    if (qspi_io_oe && qspi_cs_n)
      fail("qspi_io still driven 80 ns after CS rose");
  end

  // scheduler model: ports are dispatched at random unless held by a batch
  int   busy_left [PORTS];
  logic [PORTS-1:0] hold_busy = '0;
  int   dispatch_percent = 0;
  port_config_t [PORTS-1:0] config_last;
  int   applied_count [PORTS];

  always @(posedge eng_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (batch_applied[p]) begin
        generation[p] <= generation[p] + 16'd1;
        applied_count[p]++;
        if (!batch_pending[p])
          fail($sformatf("batch_applied[%0d] without batch_pending", p));
      end
      if (port_config[p] != config_last[p] && !eng_rst && !(batch_pending[p] && !port_busy[p]))
        fail($sformatf("port_config[%0d] changed outside an applied batch", p));
      config_last[p] <= port_config[p];

      if (hold_busy[p]) begin
        port_busy[p] <= 1'b1;
      end else if (busy_left[p] > 0) begin
        busy_left[p]--;
        if (busy_left[p] == 0)
          port_busy[p] <= 1'b0;
      end else if (!batch_pending[p] && $urandom_range(999) < dispatch_percent) begin
        busy_left[p] = $urandom_range(400, 20);
        port_busy[p] <= 1'b1;
      end else begin
        port_busy[p] <= 1'b0;
      end
    end
    if (eng_rst)
      generation <= '0;
  end

  // bank model
  logic [63:0] id_table [int];
  logic [63:0] sla_table [int];
  int          bank_writes [$];
  logic        bank_stall = 1'b0;
  int          uncorrectable_index = -1;
  int          read_wait = 0;
  int          write_wait = 0;
  int          response_delay = -1;
  logic [63:0] response_word;
  logic        response_bad;
  int          first_access_after_reset = 0;

  function automatic logic [63:0] pattern(logic [1:0] table_number, logic [12:0] index, logic half);
    return {16'hC0DE, 14'(table_number), half, index, 20'h5A5A5};
  endfunction

  always @(posedge eng_clk) begin
    bank_read_accepted  <= 1'b0;
    bank_write_accepted <= 1'b0;
    bank_response_valid <= 1'b0;

    if (bank_read_valid && !bank_read_accepted && !bank_stall) begin
      if (read_wait == 0)
        read_wait = $urandom_range(16, 1);
      read_wait--;
      if (read_wait == 0) begin
        bank_read_accepted <= 1'b1;
        response_delay = 4;
        response_bad   = int'(bank_read_index) == uncorrectable_index;
        case (bank_read_table)
          TABLE_ID:  response_word = id_table.exists(bank_read_index) ? id_table[bank_read_index]
                                                                      : pattern(TABLE_ID, bank_read_index, 1'b0);
          TABLE_SLA: response_word = sla_table.exists(bank_read_index) ? sla_table[bank_read_index]
                                                                       : pattern(TABLE_SLA, bank_read_index, 1'b0);
          default:   response_word = pattern(bank_read_table, bank_read_index, bank_read_half);
        endcase
      end
    end

    if (response_delay > 0) begin
      response_delay--;
      if (response_delay == 0) begin
        bank_response_valid         <= 1'b1;
        bank_response_data          <= response_word;
        bank_response_uncorrectable <= response_bad;
      end
    end

    if (bank_write_valid && !bank_write_accepted) begin
      if (write_wait == 0)
        write_wait = $urandom_range(16, 1);
      write_wait--;
      if (write_wait == 0) begin
        port_t p;
        bank_write_accepted <= 1'b1;
        p = bank_write_index[12:9];
        if (!batch_pending[p] || port_busy[p])
          fail($sformatf("bank write to context %0d while port %0d is busy or not held", bank_write_index, p));
        if (bank_write_table)
          sla_table[bank_write_index] = bank_write_data;
        else
          id_table[bank_write_index] = bank_write_data;
        bank_writes.push_back(int'(bank_write_index));
      end
    end

    if (eng_rst) begin
      bank_read_accepted  <= 1'b0;
      bank_write_accepted <= 1'b0;
      bank_response_valid <= 1'b0;
      response_delay = -1;
      read_wait = 0;
      write_wait = 0;
    end
  end

  // a request that the engine starts in the first cycle after its reset
  logic eng_rst_last = 1'b1;
  always @(posedge eng_clk) begin
    if (eng_rst_last && !eng_rst && dut.u_registers.state == dut.u_registers.IDLE
        && dut.u_registers.request_pending)
      first_access_after_reset++;
    eng_rst_last <= eng_rst;
  end

  // statistics events and the counts they should give
  logic [31:0] expected [COUNTERS];
  int   event_percent = 0;
  int   word_gap [PORTS];
  int   word_spacing = 300;
  int   word_chance = 5;
  bit   amounts_only = 1'b0;
  int   amounts_unswept [PORTS];
  int   amounts_shared = 0;
  int   inject_counter = -1;
  logic inject_on_clear = 1'b0;
  int   burst_port = 0;
  int   burst_cycles = 0;
  logic clear_coming;

  task automatic inject(int counter);
    inject_counter = counter;
    wait (inject_counter < 0);
  endtask

  // the event is placed in the cycle in which the engine applies an ALARM write
  assign clear_coming = dut.u_registers.state == dut.u_registers.DECODE && dut.u_registers.bus_write
                        && dut.u_registers.bus_address == ADDRESS_ALARM;

  always @(posedge eng_clk) begin
    report_accepted   <= '0;
    report_rejected   <= '0;
    map_sent          <= '0;
    deadline_miss     <= '0;
    granted_valid     <= '0;
    idle_valid        <= '0;
    class_valid       <= '0;
    rx_dropped        <= '0;
    format_error      <= '0;
    ecc_corrected     <= 1'b0;
    ecc_uncorrectable <= 1'b0;

    if (eng_rst) begin
      foreach (expected[i])
        expected[i] = 0;
    end else if (inject_counter >= 0 && (!inject_on_clear || clear_coming)) begin
      if (inject_counter >= COUNTER_ECC_UNCORRECTED)
        ecc_uncorrectable <= 1'b1;
      else if (inject_counter >= COUNTER_ECC_CORRECTED)
        ecc_corrected <= 1'b1;
      else if (inject_counter >= COUNTER_FORMAT_ERRORS)
        format_error[inject_counter - COUNTER_FORMAT_ERRORS] <= 1'b1;
      else if (inject_counter >= COUNTER_RX_DROPPED)
        rx_dropped[inject_counter - COUNTER_RX_DROPPED] <= 1'b1;
      else
        case (inject_counter % PORT_COUNTERS)
          COUNTER_ACCEPTED: report_accepted[inject_counter / PORT_COUNTERS] <= 1'b1;
          COUNTER_REJECTED: report_rejected[inject_counter / PORT_COUNTERS] <= 1'b1;
          COUNTER_MAPS:     map_sent[inject_counter / PORT_COUNTERS] <= 1'b1;
          COUNTER_MISSES:   deadline_miss[inject_counter / PORT_COUNTERS] <= 2'd1;
          default:          fail("no injection for word counters");
        endcase
      expected[inject_counter]++;
      inject_counter  = -1;
      inject_on_clear = 1'b0;
    end else if (burst_cycles > 0) begin
      deadline_miss[burst_port] <= 2'd3;
      expected[PORT_COUNTERS * burst_port + COUNTER_MISSES] += 3;
      burst_cycles--;
    end else if (event_percent > 0) begin
      for (int m = 0; m < LINKS; m++) begin
        // ingest takes at most one report per link and cycle
        if ($urandom_range(99) < event_percent) begin
          int p, j;
          p = 4 * m + $urandom_range(3);
          j = $urandom_range(1) == 0 ? COUNTER_ACCEPTED : COUNTER_REJECTED;
          if (j == COUNTER_ACCEPTED)
            report_accepted[p] <= 1'b1;
          else
            report_rejected[p] <= 1'b1;
          expected[PORT_COUNTERS * p + j]++;
        end
        if ($urandom_range(999) < event_percent) begin
          rx_dropped[m] <= 1'b1;
          expected[COUNTER_RX_DROPPED + m]++;
        end
        if ($urandom_range(999) < event_percent) begin
          format_error[m] <= 1'b1;
          expected[COUNTER_FORMAT_ERRORS + m]++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (word_gap[p] > 0)
          word_gap[p]--;
        else if ($urandom_range(999) < word_chance) begin
          logic [15:0] granted, idle, credit;
          logic [9:0]  shortfalls;
          granted    = 16'($urandom);
          idle       = 16'($urandom);
          credit     = 16'($urandom);
          shortfalls = 10'($urandom_range(512));
          word_gap[p] = word_spacing;
          granted_valid[p]      <= 1'b1;
          granted_words[p]      <= granted;
          idle_valid[p]         <= 1'b1;
          idle_words[p]         <= idle;
          class_valid[p]        <= 1'b1;
          class_credit_words[p] <= credit;
          class_shortfalls[p]   <= shortfalls;
          expected[PORT_COUNTERS * p + COUNTER_GRANTED]       += 32'(granted);
          expected[PORT_COUNTERS * p + COUNTER_IDLE]          += 32'(idle);
          expected[PORT_COUNTERS * p + COUNTER_LB_CREDIT]     += 32'(credit);
          expected[PORT_COUNTERS * p + COUNTER_LB_SHORTFALLS] += 32'(shortfalls);
          if (!amounts_only) begin
            map_sent[p] <= 1'b1;
            expected[PORT_COUNTERS * p + COUNTER_MAPS]++;
          end
          if (!amounts_only && $urandom_range(3) == 0) begin
            logic [1:0] misses;
            misses = 2'($urandom_range(3, 1));
            deadline_miss[p] <= misses;
            expected[PORT_COUNTERS * p + COUNTER_MISSES] += 32'(misses);
          end
        end
      end
      if ($urandom_range(999) < event_percent) begin
        ecc_corrected <= 1'b1;
        expected[COUNTER_ECC_CORRECTED]++;
      end
      if ($urandom_range(999) < event_percent) begin
        ecc_uncorrectable <= 1'b1;
        expected[COUNTER_ECC_UNCORRECTED]++;
      end
    end
  end

  // amounts of a port that arrive before the sweep has taken the previous one
  always @(posedge eng_clk)
    for (int p = 0; p < PORTS; p++) begin
      if (granted_valid[p] && amounts_unswept[p] > 0)
        amounts_shared++;
      if (dut.u_registers.u_statistics.sweep_select[PORT_COUNTERS * p + COUNTER_GRANTED]
          && !dut.u_registers.u_statistics.stall)
        amounts_unswept[p] = int'(granted_valid[p]);
      else if (granted_valid[p])
        amounts_unswept[p]++;
    end

  // counter read addresses
  function automatic logic [15:0] counter_address(int i);
    if (i < COUNTER_RX_DROPPED)
      return 16'h0100 + 16'(16 * (i / PORT_COUNTERS)) + 16'(OFFSET_GRANTED_WORDS) + 16'(i % PORT_COUNTERS);
    return ADDRESS_RX_DROPPED + 16'(i - COUNTER_RX_DROPPED);
  endfunction

  task automatic check_counters(string what);
    logic [31:0] words[$];
    for (int p = 0; p < PORTS; p++) begin
      qspi_read(16'h0100 + 16'(16 * p) + 16'(OFFSET_GRANTED_WORDS), PORT_COUNTERS, words);
      for (int j = 0; j < PORT_COUNTERS; j++)
        expect_word($sformatf("%s, port %0d counter %0d", what, p, j), words[j], expected[PORT_COUNTERS * p + j]);
    end
    qspi_read(ADDRESS_RX_DROPPED, COUNTERS - COUNTER_RX_DROPPED, words);
    for (int i = COUNTER_RX_DROPPED; i < COUNTERS; i++)
      expect_word($sformatf("%s, counter %0d", what, i), words[i - COUNTER_RX_DROPPED], expected[i]);
  endtask

  // helpers
  task automatic set_locked(logic [LINKS-1:0] locked, logic [LINKS-1:0] peer);
    @(negedge eng_clk);
    rx_locked   = locked;
    peer_locked = peer;
  endtask

  task automatic eng_cycles(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic post(logic [1:0] table_number, int index, logic [63:0] data);
    qspi_write(ADDRESS_TABLE_ADDR, '{{14'd0, table_number, 3'd0, 13'(index)}, data[31:0], data[63:32], 32'd2});
  endtask

  task automatic commit(int port);
    qspi_write1(ADDRESS_TABLE_CMD, 32'(port << 4) | 32'd3);
  endtask

  task automatic wait_table(output logic [31:0] status);
    int polls = 0;
    do begin
      read1(ADDRESS_TABLE_STATUS, status);
      polls++;
    end while (status[0] && polls < 20);
    if (status[0])
      fail("table access still busy after 20 polls");
  endtask

  task automatic table_read(logic [1:0] table_number, int index, logic half,
                            output logic [63:0] data, output logic [31:0] status);
    logic [31:0] words[$];
    qspi_write(ADDRESS_TABLE_ADDR, '{{14'd0, table_number, 2'd0, half, 13'(index)}});
    qspi_write1(ADDRESS_TABLE_CMD, 32'd1);
    wait_table(status);
    qspi_read(ADDRESS_TABLE_DATA_LO, 2, words);
    data = {words[1], words[0]};
  endtask

  function automatic logic [31:0] port_address(int p, logic [3:0] offset);
    return 32'(16'h0100 + 16'(16 * p) + 16'(offset));
  endfunction

  task automatic check_port_reset(string what, int p);
    logic [31:0] words[$];
    qspi_read(16'(port_address(p, OFFSET_N_SLOTS)), 5, words);
    expect_word({what, " N_SLOTS"}, words[0], 32'd512);
    expect_word({what, " CAPACITY"}, words[1], 32'd38880);
    expect_word({what, " BURST_OVERHEAD"}, words[2], 32'd0);
    expect_word({what, " LEAD_TIME"}, words[3], 32'd990);
    expect_word({what, " MODE_CONTROL"}, words[4], 32'h0001_0800);
  endtask

  task automatic eng_reset_by_host(int hold_ns);
    qspi_write1(ADDRESS_CONTROL, 32'h1);
    #(hold_ns * 1000);
    qspi_write1(ADDRESS_CONTROL, 32'h0);
  endtask

  // an access whose request reaches the engine shortly after a reset ends
  task automatic read_during_release(logic [15:0] address, time delay, output logic [31:0] value);
    eng_hold = 1'b1;
    fork
      read1(address, value);
      begin
        #(delay);
        eng_hold = 1'b0;
      end
    join
  endtask

  // the release follows the control side taking the write by the given delay
  task automatic write_during_release(logic [15:0] address, logic [31:0] value, time delay);
    eng_hold = 1'b1;
    fork
      qspi_write1(address, value);
      begin
        @(posedge dut.u_ctrl.access_valid);
        #(delay);
        eng_hold = 1'b0;
      end
    join
  endtask

  // a read burst cut by a control reset
  task automatic read_across_control_reset(output logic [31:0] words[$]);
    allow_undriven = 1'b1;
    fork
      qspi_read(ADDRESS_ID, 4, words);
      begin
        #(2500000);
        power_on = 1'b1;
        #(200000);
        checks++;
        if (qspi_io_oe !== 1'b0 || irq_n !== 1'b1 || tx_soft_reset !== 3'b000)
          fail("control reset: qspi_io driven, irq_n low or CONTROL kept");
        #(300000);
        power_on = 1'b0;
      end
    join
    allow_undriven = 1'b0;
  endtask

  // tests
  logic [31:0] word, status;
  logic [31:0] words[$];
  logic [63:0] data;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ctrl_phase = $urandom_range(19999);
    eng_phase  = $urandom_range(11111);
    seeded     = 1'b1;
    $display("seed %0d, ctrl phase %0t, eng phase %0t", seed, ctrl_phase, eng_phase);
    for (int p = 0; p < PORTS; p++) begin
      mode[p]  = mode_t'(p % 3);
      frame[p] = 32'h1000_0000 + 32'(p);
    end

    // power on
    #(500000);
    checks++;
    if (qspi_io_oe !== 1'b0 || irq_n !== 1'b1)
      fail("qspi_io driven or irq_n low during reset");
    power_on = 1'b0;
    #(300000);

    // identification and auto-increment
    qspi_read(ADDRESS_ID, 3, words);
    expect_word("ID", words[0], ID_VALUE);
    expect_word("VERSION", words[1], VERSION);
    expect_word("CONTROL after reset", words[2], 32'd0);
    check_read("unmapped address", 16'h0040, 32'd0);
    check_read("port 12 does not exist", 16'h01C0, 32'd0);
    check_read("TABLE_STATUS after reset", ADDRESS_TABLE_STATUS, 32'h2);

    // CONTROL in the control domain
    qspi_write1(ADDRESS_CONTROL, 32'h0000_007E);
    checks++;
    if (rx_soft_reset !== 3'b111 || tx_soft_reset !== 3'b111 || eng_soft_reset !== 1'b0)
      fail("CONTROL outputs");
    check_read("CONTROL", ADDRESS_CONTROL, 32'h7E);
    qspi_write1(ADDRESS_CONTROL, 32'h0);

    // burst write and read across registers
    qspi_write(ADDRESS_ALARM_MASK, '{32'h0000_01FF, 32'hFFFF_FFFF, 32'h0002_3FFF, 32'h89AB_CDEF, 32'h0123_4567});
    qspi_read(ADDRESS_ALARM, 7, words);
    expect_word("ALARM", words[0], 32'd0);
    expect_word("ALARM_MASK", words[1], 32'h1FF);
    expect_word("LINK_STATUS is read only", words[2], 32'd0);
    expect_word("TABLE_ADDR", words[3], 32'h0002_3FFF);
    expect_word("TABLE_DATA_LO", words[4], 32'h89AB_CDEF);
    expect_word("TABLE_DATA_HI", words[5], 32'h0123_4567);
    expect_word("TABLE_CMD reads 0", words[6], 32'd0);

    // link status
    set_locked(3'b101, 3'b011);
    check_read("LINK_STATUS", ADDRESS_LINK_STATUS, 32'h0000_0035);

    // per-port reset values, scheduler inputs and LEAD_TIME
    for (int p = 0; p < PORTS; p++)
      check_port_reset($sformatf("port %0d", p), p);
    qspi_read(16'(port_address(7, OFFSET_STATUS)), 2, words);
    expect_word("STATUS", words[0], {16'd0, 14'd0, 2'(7 % 3)});
    expect_word("FRAME", words[1], 32'h1000_0007);
    qspi_write1(16'(port_address(3, OFFSET_LEAD_TIME)), 32'd1234);
    qspi_write1(16'(port_address(4, OFFSET_LEAD_TIME)), 32'h0001_2345);
    checks++;
    if (lead_time[3] !== 16'd1234 || lead_time[4] !== 16'hFFFF || lead_time[5] !== 16'd990)
      fail("lead_time outputs");
    check_read("LEAD_TIME saturates", 16'(port_address(4, OFFSET_LEAD_TIME)), 32'hFFFF);

    // cut-short write and unknown command
    select();
    send_byte(8'h38);
    send_address(16'(port_address(3, OFFSET_LEAD_TIME)));
    for (int i = 0; i < 7; i++)
      nibble_out(4'h5);
    deselect();
    select();
    send_byte(8'h9F);
    for (int i = 0; i < 20; i++)
      nibble_out(4'hE);
    deselect();
    select();
    send_byte(8'h03);
    send_address(16'(port_address(3, OFFSET_LEAD_TIME)));
    for (int i = 0; i < 16; i++)
      clock_idle();
    deselect();
    check_read("partial word and other commands change nothing", 16'(port_address(3, OFFSET_LEAD_TIME)), 32'd1234);

    // posted batch held by a busy port
    hold_busy[5] = 1'b1;
    eng_cycles(4);
    bank_writes = {};
    post(TABLE_ID, 5 * 512 + 7, 64'h0000_0000_1234_5678);
    post(TABLE_SLA, 5 * 512 + 8, 64'h7FED_CBA9_8765_4321);
    qspi_write(16'(port_address(5, OFFSET_N_SLOTS)), '{32'd600, 32'd9720, 32'd300});
    qspi_write1(16'(port_address(5, OFFSET_MODE_CONTROL)), 32'h0003_0501);
    qspi_write1(16'(port_address(5, OFFSET_N_SLOTS)), 32'd0);
    check_read("five entries posted", ADDRESS_TABLE_STATUS, 32'h0000_0700);
    commit(5);
    #(3000000);
    checks++;
    if (!batch_pending[5] || bank_writes.size() != 0 || port_config[5].n != 10'd512)
      fail("batch applied while the port was busy");
    check_port_reset("port 5 while held", 5);
    hold_busy[5] = 1'b0;
    #(3000000);
    checks++;
    if (batch_pending[5] || bank_writes.size() != 2 || applied_count[5] != 1)
      fail($sformatf("batch of port 5: pending %0b, %0d bank writes, %0d applied",
                     batch_pending[5], bank_writes.size(), applied_count[5]));
    if (id_table[5 * 512 + 7] !== 64'h0000_0000_1234_5678 || sla_table[5 * 512 + 8] !== 64'h7FED_CBA9_8765_4321)
      fail("bank write data");
    qspi_read(16'(port_address(5, OFFSET_N_SLOTS)), 6, words);
    expect_word("N_SLOTS clamped to 1", words[0], 32'd1);
    expect_word("CAPACITY", words[1], 32'd9720);
    expect_word("BURST_OVERHEAD clamped", words[2], 32'd255);
    expect_word("MODE_CONTROL", words[4], 32'h0003_0501);
    expect_word("STATUS generation", words[5], {16'd1, 14'd0, 2'(5 % 3)});
    check_read("queue empty", ADDRESS_TABLE_STATUS, 32'h0);
    qspi_write1(16'(port_address(5, OFFSET_N_SLOTS)), 32'd700);
    commit(5);
    check_read("N_SLOTS clamped to 512", 16'(port_address(5, OFFSET_N_SLOTS)), 32'd512);

    // table reads
    table_read(TABLE_ID, 5 * 512 + 7, 1'b0, data, status);
    expect_word("ID read status", status, 32'h0);
    expect_word("ID read low", data[31:0], 32'h1234_5678);
    table_read(TABLE_SLA, 5 * 512 + 8, 1'b0, data, status);
    expect_word("SLA read high", data[63:32], 32'h7FED_CBA9);
    table_read(TABLE_CONTEXT, 6143, 1'b0, data, status);
    expect_word("context read", data[63:32], pattern(TABLE_CONTEXT, 13'd6143, 1'b0) >> 32);
    expect_word("context read low", data[31:0], 32'(pattern(TABLE_CONTEXT, 13'd6143, 1'b0)));
    table_read(TABLE_REPORT, 100, 1'b1, data, status);
    expect_word("report read of half 1", data[31:0], 32'(pattern(TABLE_REPORT, 13'd100, 1'b1)));
    uncorrectable_index = 33;
    table_read(TABLE_SLA, 33, 1'b0, data, status);
    expect_word("uncorrectable read status", status, 32'h2);
    table_read(TABLE_ID, 6144, 1'b0, data, status);
    expect_word("context out of range", status, 32'h2);
    post(TABLE_CONTEXT, 10, 64'h1);
    check_read("context write rejected", ADDRESS_TABLE_STATUS, 32'h2);
    post(TABLE_REPORT, 10, 64'h1);
    check_read("report write rejected", ADDRESS_TABLE_STATUS, 32'h2);
    qspi_write1(ADDRESS_TABLE_CMD, 32'h0000_00C3);
    check_read("commit of port 12 rejected", ADDRESS_TABLE_STATUS, 32'h2);

    // batch with an entry for another port
    bank_writes = {};
    check_read("no alarm yet", ADDRESS_ALARM, 32'h0);
    post(TABLE_ID, 2 * 512 + 1, 64'hAAAA);
    post(TABLE_ID, 3 * 512 + 1, 64'hBBBB);
    commit(3);
    check_read("rejected batch leaves the queue", ADDRESS_TABLE_STATUS, 32'h0);
    check_read("alarm bit 8", ADDRESS_ALARM, 32'h100);
    checks++;
    if (irq_n !== 1'b0)
      fail("irq_n high with alarm bit 8 set and unmasked");
    qspi_write1(ADDRESS_ALARM, 32'h100);
    check_read("alarm cleared", ADDRESS_ALARM, 32'h0);
    checks++;
    if (irq_n !== 1'b1 || bank_writes.size() != 0 || applied_count[3] != 0)
      fail("rejected batch changed something");

    // full queue: the batch that lost an entry is dropped at its commit
    for (int i = 0; i < 65; i++)
      post(TABLE_SLA, 512 + i, 64'(i));
    check_read("queue full", ADDRESS_TABLE_STATUS, 32'h0000_4000);
    check_read("alarm bit 7", ADDRESS_ALARM, 32'h80);
    commit(1);
    check_read("broken batch dropped", ADDRESS_TABLE_STATUS, 32'h0);
    check_read("no alarm bit 8 for a broken batch", ADDRESS_ALARM, 32'h80);
    qspi_write1(ADDRESS_ALARM, 32'hFFFF_FFFF);
    checks++;
    if (applied_count[1] != 0 || bank_writes.size() != 0)
      fail("broken batch applied");

    // exactly full queue, two batches in commit order with the first held
    dispatch_percent = 20;
    hold_busy[9] = 1'b1;
    post(TABLE_ID, 9 * 512 + 500, 64'h9);
    commit(9);
    for (int i = 0; i < 63; i++)
      post(TABLE_SLA, 512 + i, 64'(i) << 32);
    commit(1);
    check_read("both batches wait", ADDRESS_TABLE_STATUS, 32'h0000_4000);
    checks++;
    if (applied_count[1] != 0 || bank_writes.size() != 0)
      fail("second batch overtook the first");
    hold_busy[9] = 1'b0;
    #(20000000);
    checks++;
    if (applied_count[9] != 1 || applied_count[1] != 1 || bank_writes.size() != 64 || bank_writes[0] != 9 * 512 + 500)
      fail($sformatf("batches in order: %0d and %0d applied, %0d writes", applied_count[9], applied_count[1],
                     bank_writes.size()));
    for (int i = 0; i < 63; i++)
      if (sla_table[512 + i] !== 64'(i) << 32)
        fail($sformatf("SLA entry %0d", 512 + i));
    check_read("port 1 generation", 16'(port_address(1, OFFSET_STATUS)), {16'd1, 14'd0, 2'd1});

    // alarms and irq_n
    set_locked(3'b111, peer_locked);
    eng_cycles(4);
    set_locked(3'b101, peer_locked);
    inject(COUNTER_ECC_CORRECTED);
    check_read("link 1 lost and corrected ECC", ADDRESS_ALARM, 32'h0000_000A);
    qspi_write1(ADDRESS_ALARM_MASK, 32'h0000_0004);
    checks++;
    if (irq_n !== 1'b1)
      fail("irq_n low with the alarms masked");
    inject(COUNTER_ECC_UNCORRECTED);
    inject(PORT_COUNTERS * 11 + COUNTER_MISSES);
    inject(COUNTER_RX_DROPPED + 2);
    set_locked(3'b000, peer_locked);
    eng_cycles(4);
    checks++;
    if (irq_n !== 1'b0)
      fail("irq_n high with link 2 lost and unmasked");
    check_read("all alarm sources", ADDRESS_ALARM, 32'h0000_007F);
    qspi_write1(ADDRESS_ALARM, 32'h0000_0004);
    checks++;
    if (irq_n !== 1'b1)
      fail("irq_n low after the clear");
    check_read("W1C clears only the ones", ADDRESS_ALARM, 32'h0000_007B);
    inject_on_clear = 1'b1;
    fork
      inject(COUNTER_RX_DROPPED + 1);
      qspi_write1(ADDRESS_ALARM, 32'h0000_0040);
    join
    check_read("an event wins over a clear in the same cycle", ADDRESS_ALARM, 32'h0000_007B);
    qspi_write1(ADDRESS_ALARM, 32'h0000_01FF);

    // statistics under random traffic and dispatches
    event_percent = 30;
    for (int i = 0; i < 40; i++)
      read1(16'(port_address(i % PORTS, OFFSET_GRANTED_WORDS + 4'(i % PORT_COUNTERS))), word);
    event_percent = 0;
    #(3000000);
    check_counters("statistics");

    // several amounts of one port within one sweep, some in consecutive cycles; a
    // port's maps and misses come once per computation, so they stay out of it
    amounts_only = 1'b1;
    word_spacing = 0;
    word_chance  = 100;
    event_percent = 30;
    for (int i = 0; i < 12; i++)
      read1(16'(port_address(i % PORTS, OFFSET_GRANTED_WORDS + 4'(i % PORT_COUNTERS))), word);
    event_percent = 0;
    word_spacing  = 300;
    word_chance   = 5;
    amounts_only  = 1'b0;
    #(3000000);
    check_counters("statistics with amounts that share a sweep");
    checks++;
    if (amounts_shared == 0)
      fail("no two amounts of a port met within one sweep");

    // three misses of one port in each of ten cycles, all within one sweep
    burst_port   = 7;
    burst_cycles = 10;
    wait (burst_cycles == 0);
    #(3000000);
    check_counters("statistics after a burst of misses");

    // engine reset in the middle of a table read
    bank_stall = 1'b1;
    qspi_write(ADDRESS_TABLE_ADDR, '{{14'd0, TABLE_SLA, 3'd0, 13'd99}});
    qspi_write1(ADDRESS_TABLE_CMD, 32'd1);
    check_read("read held by the bank", ADDRESS_TABLE_STATUS, 32'h1);
    qspi_write1(ADDRESS_CONTROL, 32'h1);
    check_read("TABLE_STATUS in reset", ADDRESS_TABLE_STATUS, 32'h2);
    check_read("N_SLOTS in reset", 16'(port_address(5, OFFSET_N_SLOTS)), 32'h0);
    check_read("LINK_STATUS in reset", ADDRESS_LINK_STATUS, 32'h0);
    check_read("ID in reset", ADDRESS_ID, 32'h0);
    qspi_write1(16'(port_address(0, OFFSET_LEAD_TIME)), 32'd5);
    qspi_write1(ADDRESS_TABLE_CMD, 32'd1);
    check_read("CONTROL in reset", ADDRESS_CONTROL, 32'h1);
    bank_stall = 1'b0;
    qspi_write1(ADDRESS_CONTROL, 32'h0);
    check_read("TABLE_STATUS after reset", ADDRESS_TABLE_STATUS, 32'h2);
    check_read("write in reset dropped", 16'(port_address(0, OFFSET_LEAD_TIME)), 32'd990);
    for (int p = 0; p < PORTS; p++)
      check_port_reset($sformatf("port %0d after engine reset", p), p);
    foreach (expected[i])
      expected[i] = 0;
    check_counters("counters after engine reset");
    check_read("ALARM_MASK after engine reset", ADDRESS_ALARM_MASK, 32'h0);
    table_read(TABLE_ID, 5 * 512 + 7, 1'b0, data, status);
    expect_word("table read after reset", status, 32'h0);
    expect_word("ID table kept", data[31:0], 32'h1234_5678);

    // reset released around the arrival of a request, in small steps
    set_locked(3'b000, peer_locked);
    for (int step = 0; step < 40; step++) begin
      int hits;
      hits = first_access_after_reset;
      write_during_release(ADDRESS_ALARM_MASK, 32'h0000_0155, step * 1000);
      read1(ADDRESS_ALARM_MASK, word);
      checks++;
      if (first_access_after_reset != hits && word != 32'h155)
        fail("write in the first cycle after an engine reset was not served");
      if (word != 32'h0 && word != 32'h155)
        fail($sformatf("ALARM_MASK 0x%08h after a write at the reset release", word));
      qspi_write1(ADDRESS_ALARM_MASK, 32'h0);
    end
    checks++;
    if (first_access_after_reset == 0)
      fail("no request met the first cycle after an engine reset");

    // statistics across engine resets
    event_percent = 20;
    dispatch_percent = 50;
    for (int i = 0; i < 6; i++) begin
      #($urandom_range(20000, 2000) * 1000);
      eng_hold = 1'b1;
      #($urandom_range(3000, 100) * 1000);
      eng_hold = 1'b0;
    end
    #(20000000);
    event_percent = 0;
    dispatch_percent = 0;
    #(3000000);
    check_counters("statistics across resets");

    // a counter read before the sweep has passed it after a reset
    checks++;
    if (expected[COUNTERS - 1] == 0)
      fail("no uncorrectable ECC events counted");
    read_during_release(ADDRESS_ECC_UNCORRECTABLE, 400000, word);
    expect_word("counter read early after a reset", word, 32'd0);

    // control reset in the middle of a read burst
    qspi_write1(ADDRESS_CONTROL, 32'h0000_0070);
    qspi_write1(ADDRESS_ALARM_MASK, 32'h1FF);
    set_locked(3'b001, peer_locked);
    eng_cycles(4);
    set_locked(3'b000, peer_locked);
    eng_cycles(4);
    checks++;
    if (irq_n !== 1'b0)
      fail("irq_n before the control reset");
    read_across_control_reset(words);
    checks++;
    if (words[0] !== ID_VALUE || words[3] !== 32'hFFFF_FFFF)
      fail($sformatf("burst cut by a control reset read 0x%08h first and 0x%08h last", words[0], words[3]));
    #(1000000);
    qspi_read(ADDRESS_ID, 4, words);
    expect_word("ID after control reset", words[0], ID_VALUE);
    expect_word("CONTROL after control reset", words[2], 32'h0);
    expect_word("ALARM after control reset", words[3], 32'h0);

    // transactions that start in the first cycles after a control reset
    for (int step = 0; step < 16; step++) begin
      power_on = 1'b1;
      #(200000);
      power_on = 1'b0;
      @(negedge ctrl_rst);
      select_delay = step * 4000;
      qspi_read(ADDRESS_ID, 2, words);
      select_delay = SCK_HALF;
      expect_word($sformatf("ID read %0d ns after a control reset", step * 4), words[0], ID_VALUE);
      expect_word($sformatf("VERSION read %0d ns after a control reset", step * 4), words[1], VERSION);
    end

    $display("%0d checks, %0d errors, %0d requests in the first cycle after a reset",
             checks, errors, first_access_after_reset);
    if (errors == 0)
      $display("PASS host_tb");
    else
      $display("FAIL host_tb");
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    fail("time-out");
    $display("FAIL host_tb");
    $finish;
  end

endmodule
