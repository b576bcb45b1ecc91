package dba_pkg;

  localparam int PORTS = 12;
  localparam int SLOTS = 512;
  localparam int LINKS = 3;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ROWS = PORTS * SLOTS / BANKS;

  typedef logic [3:0] port_t;
  typedef logic [8:0] slot_t;
  typedef logic [9:0] row_t;
  typedef logic [2:0] bank_t;

  // table words, data bits only; check bits are added inside the banks
  typedef struct packed {
    logic reserved;
    logic [1:0] burst_profile;
    logic valid;
    logic first;
    logic [9:0] onu_id;
    logic [13:0] alloc_id;
  } id_word_t;

  typedef struct packed {
    logic lb;
    logic na;
    logic [7:0] w;
    logic [17:0] m;
    logic [17:0] a;
    logic [17:0] f;
  } sla_word_t;

  typedef struct packed {
    logic [19:0] bucket;
    logic [11:0] reserved_high;
    logic [15:0] last_grant;
    logic [1:0] reserved_low;
    logic [7:0] poll_age;
    logic [1:0] frac_m;
    logic [1:0] frac_a;
    logic [1:0] frac_f;
  } context_word_t;

  typedef struct packed {
    logic [3:0] reserved;
    logic present;
    logic [23:0] demand;
  } report_row_t;

  typedef enum logic [1:0] {
    MODE_DYNAMIC = 2'd0,
    MODE_STATIC_HOST = 2'd1,
    MODE_STATIC_LOSS = 2'd2
  } mode_t;

  typedef struct packed {
    logic [9:0] n;
    logic [15:0] capacity;
    logic [7:0] overhead;
    logic static_mode;
    logic [7:0] poll_interval;
    logic [7:0] poll_words;
  } port_config_t;

  // link word types
  typedef enum logic [3:0] {
    WORD_IDLE = 4'h0,
    WORD_TRAINING = 4'h1,
    WORD_STATUS = 4'h2,
    WORD_REPORT = 4'h4,
    WORD_MARKER = 4'h5,
    WORD_MAP_HEADER = 4'h8,
    WORD_GRANT = 4'h9,
    WORD_MAP_TRAILER = 4'hA
  } word_type_t;

  localparam logic [63:0] TRAINING_PAYLOAD = 64'hB4D2_E1C3_A596_0F78;

  // A training word carries its seq on every lane: lane 2 in the seq field, lanes 3, 1 and 0 in
  // these nibbles of beat 1, so a lane that is a whole word out of place fails the check.
  localparam logic [63:0] TRAINING_SEQ_BITS = 64'h00F0_FF00_0000_0000;

  function automatic logic [63:0] training_payload(logic [3:0] seq);
    return TRAINING_PAYLOAD ^ ({16{seq}} & TRAINING_SEQ_BITS);
  endfunction

  // word as carried by the dual-clock FIFOs: type and payload; seq and crc8 stay in the link units
  typedef struct packed {
    word_type_t kind;
    logic [63:0] payload;
  } fifo_word_t;

  // lane to builder
  typedef struct packed {
    slot_t slot;
    logic [13:0] alloc_id;
    logic [1:0] burst_profile;
    logic report_request;
    logic poll;
    logic first_of_onu;
    logic [15:0] size;
  } record_t;

  // lane read request to a bank; report is 0 when the computation uses no report row
  typedef struct packed {
    logic report;
    row_t row;
    logic half;
    logic [1:0] link;
    logic [5:0] report_row;
  } read_request_t;

  // bank row returned to a lane
  typedef struct packed {
    id_word_t id;
    sla_word_t sla;
    context_word_t context_word;
    report_row_t report;
    logic id_corrected;
    logic sla_corrected;
    logic uncorrectable;
  } bank_row_t;

  // dispatch from the scheduler to a lane
  typedef struct packed {
    port_t port;
    mode_t mode;
    port_config_t port_config;
    slot_t rotating_start;
    logic half;
  } dispatch_t;

  function automatic logic [7:0] crc8_update(logic [7:0] crc, logic data_bit);
    logic feedback;
    feedback = crc[7] ^ data_bit;
    crc8_update = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_word(logic [71:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 71; i >= 0; i--) crc = crc8_update(crc, bits[i]);
    crc8_word = crc;
  endfunction

  function automatic logic [31:0] crc32_payload(logic [31:0] crc, logic [63:0] payload);
    logic [31:0] value;
    value = crc;
    for (int i = 63; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ payload[i]) ? 32'h04C1_1DB7 : 32'h0);
    crc32_payload = value;
  endfunction

  // scheduler to map streamers, captured at dispatch; times are engine cycles modulo 2^24
  typedef logic [23:0] cycle_time_t;

  typedef struct packed {
    mode_t mode;
    logic [15:0] generation;
    logic [31:0] frame;
    cycle_time_t deadline;
  } map_meta_t;

endpackage
