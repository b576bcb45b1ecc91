package host_pkg;

  // global registers
  localparam logic [15:0] ADDRESS_ID                = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION           = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL           = 16'h0002;
  localparam logic [15:0] ADDRESS_ALARM             = 16'h0003;
  localparam logic [15:0] ADDRESS_ALARM_MASK        = 16'h0004;
  localparam logic [15:0] ADDRESS_LINK_STATUS       = 16'h0005;
  localparam logic [15:0] ADDRESS_TABLE_ADDR        = 16'h0006;
  localparam logic [15:0] ADDRESS_TABLE_DATA_LO     = 16'h0007;
  localparam logic [15:0] ADDRESS_TABLE_DATA_HI     = 16'h0008;
  localparam logic [15:0] ADDRESS_TABLE_CMD         = 16'h0009;
  localparam logic [15:0] ADDRESS_TABLE_STATUS      = 16'h000A;
  localparam logic [15:0] ADDRESS_RX_DROPPED        = 16'h000B;
  localparam logic [15:0] ADDRESS_FORMAT_ERRORS     = 16'h000E;
  localparam logic [15:0] ADDRESS_ECC_CORRECTED     = 16'h0011;
  localparam logic [15:0] ADDRESS_ECC_UNCORRECTABLE = 16'h0012;

  localparam logic [31:0] ID_VALUE = 32'h4252_4F52;

  // per-port registers at 0x0100 + 16p
  localparam logic [7:0] PORT_PAGE = 8'h01;

  localparam logic [3:0] OFFSET_N_SLOTS          = 4'h0;
  localparam logic [3:0] OFFSET_CAPACITY         = 4'h1;
  localparam logic [3:0] OFFSET_BURST_OVERHEAD   = 4'h2;
  localparam logic [3:0] OFFSET_LEAD_TIME        = 4'h3;
  localparam logic [3:0] OFFSET_MODE_CONTROL     = 4'h4;
  localparam logic [3:0] OFFSET_STATUS           = 4'h5;
  localparam logic [3:0] OFFSET_FRAME            = 4'h6;
  localparam logic [3:0] OFFSET_GRANTED_WORDS    = 4'h7;
  localparam logic [3:0] OFFSET_LB_SHORTFALLS    = 4'hE;

  // alarm flags
  localparam int ALARM_BITS            = 9;
  localparam int ALARM_ECC_CORRECTED   = 3;
  localparam int ALARM_ECC_UNCORRECTED = 4;
  localparam int ALARM_DEADLINE        = 5;
  localparam int ALARM_RX_DROPPED      = 6;
  localparam int ALARM_QUEUE_FULL      = 7;
  localparam int ALARM_BATCH_REJECTED  = 8;

  // table numbers of TABLE_ADDR
  localparam logic [1:0] TABLE_ID      = 2'd0;
  localparam logic [1:0] TABLE_SLA     = 2'd1;
  localparam logic [1:0] TABLE_CONTEXT = 2'd2;
  localparam logic [1:0] TABLE_REPORT  = 2'd3;

  // statistics counters: eight per port, then three per link and two for the banks
  localparam int PORT_COUNTERS     = 8;
  localparam int COUNTER_GRANTED   = 0;
  localparam int COUNTER_ACCEPTED  = 1;
  localparam int COUNTER_REJECTED  = 2;
  localparam int COUNTER_MAPS      = 3;
  localparam int COUNTER_MISSES    = 4;
  localparam int COUNTER_IDLE      = 5;
  localparam int COUNTER_LB_CREDIT     = 6;
  localparam int COUNTER_LB_SHORTFALLS = 7;
  localparam int COUNTER_RX_DROPPED      = 96;
  localparam int COUNTER_FORMAT_ERRORS   = 99;
  localparam int COUNTER_ECC_CORRECTED   = 102;
  localparam int COUNTER_ECC_UNCORRECTED = 103;
  localparam int COUNTERS          = 104;

  typedef logic [6:0] counter_index_t;

  // posted queue entry; index bits 12:9 name the port for every kind
  typedef enum logic [1:0] {
    ENTRY_ID       = 2'd0,
    ENTRY_SLA      = 2'd1,
    ENTRY_REGISTER = 2'd2
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [12:0] index;
    logic [63:0] data;
  } posted_entry_t;

  // what an engine register reads while the engine is held in reset, so that
  // a table command in flight is seen to end with busy 0 and error 1
  function automatic logic [31:0] reset_read_value(logic [15:0] address);
    reset_read_value = address == ADDRESS_TABLE_STATUS ? 32'h0000_0002 : 32'h0;
  endfunction

endpackage
