`timescale 1ps / 1ps

module netlist_tb;

  // All times are in ps. The PLLs lock about 0.9 us after the start when
  // the run sets +pll_lock_delay=20, and the domain resets follow within
  // 0.2 us.
  localparam RESET_RELEASE = 500_000;
  localparam KNOWN_AFTER   = 2_000_000;
  localparam HOST_START    = 2_000_000;
  localparam TIME_LIMIT    = 20_000_000;
  localparam SCK_HALF      = 50_000;

  localparam [15:0] ADDRESS_ID         = 16'h0000;
  localparam [15:0] ADDRESS_ALARM_MASK = 16'h0004;

  // link word check byte, polynomial 0x07, MSB first
  function [7:0] crc8(input [71:0] bits);
    integer i;
    reg [7:0] crc;
    begin
      crc = 8'd0;
      for (i = 71; i >= 0; i = i - 1)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
      crc8 = crc;
    end
  endfunction

  // VERSION as the RTL sets it comes from the command line, and a wrong ID
  // can be given there to see the check fail
  reg [31:0] expect_id, expect_version;

  initial begin
    expect_id = 32'h4252_4F52;
    if ($value$plusargs("expect_id=%h", expect_id))
      $display("expecting ID 0x%08h", expect_id);
    if (!$value$plusargs("expect_version=%h", expect_version))
      $fatal(1, "no +expect_version given");
  end

  // 25 MHz card reference
  reg refclk_25 = 1'b0;

  always #20_000 refclk_25 = ~refclk_25;

  reg rst_n = 1'b0;

  initial #(RESET_RELEASE) rst_n = 1'b1;

  // host port with the board pull-ups
  reg        qspi_sck = 1'b0;
  reg        qspi_cs_n = 1'b1;
  reg  [3:0] host_io = 4'h0;
  reg        host_drive = 1'b0;
  tri1 [3:0] qspi_io;
  wire       irq_n;

  assign qspi_io = host_drive ? host_io : 4'bzzzz;

  // MAC links
  wire       link0_rx_clk, link1_rx_clk, link2_rx_clk;
  wire [3:0] link0_rx_d, link1_rx_d, link2_rx_d;
  wire       link0_tx_clk, link1_tx_clk, link2_tx_clk;
  wire [3:0] link0_tx_d, link1_tx_d, link2_tx_d;

  // The MAC clocks run slightly off 300 MHz and apart from each other, as
  // they come from their own oscillators.
  link_source #(.HALF_PERIOD(1667), .START(200_000), .FIRST_SEQ(4'd3)) mac0_source (
    .clk (link0_rx_clk), .d (link0_rx_d));
  link_source #(.HALF_PERIOD(1666), .START(230_000), .FIRST_SEQ(4'd9)) mac1_source (
    .clk (link1_rx_clk), .d (link1_rx_d));
  link_source #(.HALF_PERIOD(1668), .START(260_000), .FIRST_SEQ(4'd0)) mac2_source (
    .clk (link2_rx_clk), .d (link2_rx_d));

  link_sink #(.LINK(0)) mac0_sink (.clk (link0_tx_clk), .d (link0_tx_d));
  link_sink #(.LINK(1)) mac1_sink (.clk (link1_tx_clk), .d (link1_tx_d));
  link_sink #(.LINK(2)) mac2_sink (.clk (link2_tx_clk), .d (link2_tx_d));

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

  // unknown outputs
  // Every output must be known from KNOWN_AFTER past the release of rst_n to
  // the end. A value is taken 1 ps after each change, because the zero-delay
  // netlist passes through unknown values within a time step where an enable
  // and its data change on the same clock edge.
  wire [19:0] outputs = {irq_n, qspi_io, link0_tx_clk, link0_tx_d, link1_tx_clk, link1_tx_d,
                         link2_tx_clk, link2_tx_d};
  reg         watching = 1'b0, outputs_known = 1'b0;
  time        known_since = 0;

  initial #(RESET_RELEASE + KNOWN_AFTER) begin
    if (!outputs_known || ^outputs === 1'bx)
      $fatal(1, "%0t: outputs unknown %0.2f us after reset release: irq_n %b qspi_io %b tx0 %b %b tx1 %b %b tx2 %b %b",
             $time, KNOWN_AFTER / 1.0e6, irq_n, qspi_io, link0_tx_clk, link0_tx_d, link1_tx_clk, link1_tx_d,
             link2_tx_clk, link2_tx_d);
    watching = 1'b1;
  end

  always @(outputs) begin
    #1;
    if (^outputs === 1'bx) begin
      if (watching)
        $fatal(1, "%0t: output went unknown: irq_n %b qspi_io %b tx0 %b %b tx1 %b %b tx2 %b %b",
               $time, irq_n, qspi_io, link0_tx_clk, link0_tx_d, link1_tx_clk, link1_tx_d,
               link2_tx_clk, link2_tx_d);
      outputs_known = 1'b0;
    end else if (!outputs_known) begin
      outputs_known = 1'b1;
      known_since   = $time;
    end
  end

  // time-out
  initial #(TIME_LIMIT) $fatal(1, "%0t: time-out", $time);

  // QSPI host, mode 0, four lines
  reg [31:0] read_words [0:7];
  integer    word, nibble;

  task send_nibble(input [3:0] value);
    begin
      #15_000 host_io = value;
      host_drive = 1'b1;
      #(SCK_HALF - 15_000) qspi_sck = 1'b1;
      #(SCK_HALF) qspi_sck = 1'b0;
    end
  endtask

  task send_header(input [7:0] command, input [15:0] address);
    begin
      qspi_cs_n = 1'b0;
      #(SCK_HALF);
      send_nibble(command[7:4]);
      send_nibble(command[3:0]);
      for (nibble = 3; nibble >= 0; nibble = nibble - 1)
        send_nibble(address[4*nibble +: 4]);
    end
  endtask

  task end_transaction;
    begin
      #15_000 host_drive = 1'b0;
      #(SCK_HALF) qspi_cs_n = 1'b1;
      #(4 * SCK_HALF);
    end
  endtask

  task quad_write(input [15:0] address, input [31:0] data);
    begin
      send_header(8'h38, address);
      for (nibble = 7; nibble >= 0; nibble = nibble - 1)
        send_nibble(data[4*nibble +: 4]);
      end_transaction;
    end
  endtask

  // the host samples each nibble at the rising edge after the one that
  // moved the slave on to it
  task quad_read(input [15:0] address, input integer count);
    begin
      send_header(8'hEB, address);
      #15_000 host_drive = 1'b0;
      #(SCK_HALF - 15_000);
      repeat (8) begin
        qspi_sck = 1'b1;
        #(SCK_HALF) qspi_sck = 1'b0;
        #(SCK_HALF);
      end
      for (word = 0; word < count; word = word + 1)
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
          read_words[word] = {read_words[word][27:0], qspi_io};
          qspi_sck = 1'b1;
          #(SCK_HALF) qspi_sck = 1'b0;
          #(SCK_HALF);
        end
      #(SCK_HALF) qspi_cs_n = 1'b1;
      #(4 * SCK_HALF);
    end
  endtask

  task check_word(input [8*24-1:0] name, input [31:0] value, input [31:0] expected);
    begin
      if (value !== expected)
        $fatal(1, "%0t: %0s read 0x%08h, expected 0x%08h", $time, name, value, expected);
      $display("%0t: %0s 0x%08h", $time, name, value);
    end
  endtask

  // register checks
  initial begin
    if (crc8(72'h31_32_33_34_35_36_37_38_39) !== 8'hF4)
      $fatal(1, "the testbench CRC-8 misses its check value");

    #(HOST_START);

    // ID, VERSION, CONTROL, ALARM and ALARM_MASK in one burst
    quad_read(ADDRESS_ID, 5);
    check_word("ID", read_words[0], expect_id);
    check_word("VERSION", read_words[1], expect_version);
    check_word("CONTROL", read_words[2], 32'd0);
    $display("%0t: ALARM 0x%08h", $time, read_words[3]);
    check_word("ALARM_MASK", read_words[4], 32'd0);

    // with ALARM_MASK zero irq_n is high whatever ALARM holds
    if (irq_n !== 1'b1)
      $fatal(1, "%0t: irq_n is %b with ALARM_MASK zero", $time, irq_n);

    quad_write(ADDRESS_ALARM_MASK, 32'h0000_01A5);
    quad_read(ADDRESS_ALARM_MASK, 1);
    check_word("ALARM_MASK written", read_words[0], 32'h0000_01A5);

    // every link must have sent a status word, at most 256 words apart
    wait (mac0_sink.status > 0 && mac1_sink.status > 0 && mac2_sink.status > 0);
    mac0_sink.report;
    mac1_sink.report;
    mac2_sink.report;
    $display("outputs known from %0.3f us, reset released at %0.3f us", known_since / 1.0e6,
             RESET_RELEASE / 1.0e6);
    $display("PASS netlist_tb");
    $finish;
  end

endmodule


// MAC transmitter: training words with a status word (rx_locked = 0) every
// 200 words, each bit launched half a bit after its forwarded clock edge so
// that the capture at delay tap 0 does not race it
module link_source (
  output reg       clk,
  output reg [3:0] d
);

  parameter HALF_PERIOD = 1667;
  parameter START = 200_000;
  parameter [3:0] FIRST_SEQ = 4'd0;

  reg [79:0] word;
  reg [3:0]  seq;
  integer    bit_index, count, lane;

  function [79:0] link_word(input [3:0] kind, input [3:0] number, input [63:0] payload);
    link_word = {kind, number, payload, netlist_tb.crc8({kind, number, payload})};
  endfunction

  initial begin
    clk       = 1'b0;
    d         = 4'h0;
    seq       = FIRST_SEQ;
    count     = 0;
    bit_index = 0;
    word      = link_word(4'h1, seq, 64'hB4D2_E1C3_A596_0F78);
    #(START);
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(clk) begin
    for (lane = 0; lane < 4; lane = lane + 1)
      d[lane] <= #(HALF_PERIOD / 2) word[64 - 16 * (bit_index / 4) + 4 * lane + 3 - bit_index % 4];
    bit_index = bit_index + 1;
    if (bit_index == 20) begin
      bit_index = 0;
      count     = count + 1;
      seq       = seq + 4'd1;
      word      = count % 200 == 0 ? link_word(4'h2, seq, 64'd0) : link_word(4'h1, seq, 64'hB4D2_E1C3_A596_0F78);
    end
  end

endmodule


// MAC receiver: finds the word boundary on a training word, then checks the
// CRC-8, sequence and type of every word
module link_sink (
  input       clk,
  input [3:0] d
);

  parameter LINK = 0;

  localparam [63:0] TRAINING = 64'hB4D2_E1C3_A596_0F78;

  // the seq of a training word is repeated in the nibbles of lanes 3, 1 and 0
  function [63:0] training_of(input [3:0] seq);
    training_of = TRAINING ^ ({16{seq}} & 64'h00F0_FF00_0000_0000);
  endfunction

  reg [19:0] lanes [0:3];
  reg [79:0] word;
  reg [3:0]  last_seq;
  reg        aligned = 1'b0;
  integer    phase, words, training, status, since_status, lane, position;
  time       first_word;

  initial begin
    words        = 0;
    training     = 0;
    status       = 0;
    since_status = 0;
    phase        = 0;
  end

  // lane L carries bits 4L+3 to 4L of each beat, first in time at the top
  task assemble;
    begin
      for (position = 0; position < 20; position = position + 1)
        for (lane = 0; lane < 4; lane = lane + 1)
          word[64 - 16 * (position / 4) + 4 * lane + 3 - position % 4] = lanes[lane][19 - position];
    end
  endtask

  // sample a quarter bit after each forwarded clock edge
  always @(posedge clk or negedge clk) begin
    #(417);
    for (lane = 0; lane < 4; lane = lane + 1)
      lanes[lane] = {lanes[lane][18:0], d[lane]};
    phase = phase + 1;
    if (!aligned) begin
      assemble;
      if (word[79:76] === 4'h1 && word[71:8] === training_of(word[75:72]) && word[7:0] === netlist_tb.crc8(word[79:8])) begin
        aligned    = 1'b1;
        phase      = 0;
        last_seq   = word[75:72];
        first_word = $time;
        words      = 1;
        training   = 1;
        $display("%0t: link %0d transmit word boundary found, seq %0d", $time, LINK, last_seq);
      end
    end else if (phase == 20) begin
      phase = 0;
      assemble;
      if (^word === 1'bx)
        $fatal(1, "%0t: link %0d word %0d is unknown: %h", $time, LINK, words, word);
      if (word[7:0] !== netlist_tb.crc8(word[79:8]))
        $fatal(1, "%0t: link %0d word %0d fails CRC-8: %h, expected check byte %02h",
               $time, LINK, words, word, netlist_tb.crc8(word[79:8]));
      if (word[75:72] !== last_seq + 4'd1)
        $fatal(1, "%0t: link %0d word %0d has seq %0d after %0d", $time, LINK, words, word[75:72], last_seq);
      last_seq = word[75:72];
      words    = words + 1;
      case (word[79:76])
        4'h1: begin
          if (word[71:8] !== training_of(word[75:72]))
            $fatal(1, "%0t: link %0d training payload %h", $time, LINK, word[71:8]);
          training     = training + 1;
          since_status = since_status + 1;
          if (since_status > 255)
            $fatal(1, "%0t: link %0d sent 256 words without a status word", $time, LINK);
        end
        4'h2: begin
          if (word[71:9] !== 63'd0)
            $fatal(1, "%0t: link %0d status payload %h", $time, LINK, word[71:8]);
          status       = status + 1;
          since_status = 0;
          $display("%0t: link %0d status word, rx_locked %b", $time, LINK, word[8]);
        end
        default:
          $fatal(1, "%0t: link %0d sent type %h while its peer is not locked", $time, LINK, word[79:76]);
      endcase
    end
  end

  task report;
    begin
      if (!aligned)
        $fatal(1, "link %0d: no training word found", LINK);
      if (words < 64 || status < 1)
        $fatal(1, "link %0d: only %0d words, %0d of them status, after %0t", LINK, words, status, first_word);
      $display("link %0d: %0d words from %0.3f us, %0d training and %0d status, all with good CRC-8 and seq",
               LINK, words, first_word / 1.0e6, training, status);
    end
  endtask

endmodule
