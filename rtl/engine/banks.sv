module banks
  import dba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clocked_rst,

  input  logic [LANES-1:0][BANKS-1:0] read_head,
  input  logic [LANES-1:0][BANKS-1:0] read_next,
  input  logic [LANES-1:0]            read_push_granted,
  input  logic [LANES-1:0]            read_push_waiting,
  input  bank_t [LANES-1:0]           read_push_bank,
  input  read_request_t [LANES-1:0]   read_request,
  output logic [LANES-1:0]            read_grant,
  output logic [LANES-1:0]            response_valid,
  output bank_row_t [LANES-1:0]       response,

  input  logic [LANES-1:0][BANKS-1:0] write_head,
  input  logic [LANES-1:0][BANKS-1:0] write_next,
  input  row_t [LANES-1:0]            write_row,
  input  logic [LANES-1:0]            write_row_match,
  input  context_word_t [LANES-1:0]   write_context,
  output logic [LANES-1:0]            write_grant,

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

  localparam logic [1:0] TABLE_ID = 2'd0;
  localparam logic [1:0] TABLE_SLA = 2'd1;
  localparam logic [1:0] TABLE_CONTEXT = 2'd2;
  localparam logic [1:0] TABLE_REPORT = 2'd3;

  // the context memory keeps only the fields that are not written 0; the check bits cover
  // the whole word
  typedef struct packed {
    logic [13:0] bucket;
    logic [15:0] last_grant;
    logic [7:0]  poll_age;
    logic [1:0]  frac_m;
    logic [1:0]  frac_a;
    logic [1:0]  frac_f;
  } context_live_t;

  function automatic context_word_t context_word(context_live_t live);
    context_word = '{bucket: 20'(live.bucket), reserved_high: '0, last_grant: live.last_grant, reserved_low: '0,
                     poll_age: live.poll_age, frac_m: live.frac_m, frac_a: live.frac_a, frac_f: live.frac_f};
  endfunction

  // grants registered at the banks, seen by the lanes one cycle after the decision
  logic [BANKS-1:0][LANES-1:0] granted_a, granted_b;
  logic [BANKS-1:0]            host_granted_a, host_write_go;

  always_comb begin
    read_grant  = '0;
    write_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_grant  |= granted_a[b];
      write_grant |= granted_b[b];
    end
  end

  assign host_read_accepted  = host_granted_a != '0;
  assign host_write_accepted = host_write_go != '0;

  // ingest writes reach the report EBRs three cycles after ingest presents them; the
  // first register is kept per bank, because a host read compares it when granted
  logic [LINKS-1:0][8:0]       ingest_address_1, ingest_address_2, ingest_address_3;
  report_row_t [LINKS-1:0]     ingest_data_1;
  logic [LINKS-1:0][35:0]      ingest_word_2, ingest_word_3;
  logic [LINKS-1:0][35:0]      ingest_word_1;

  always_ff @(posedge clk) begin
    ingest_address_1 <= report_write_address;
    ingest_data_1    <= report_write_data;
    ingest_address_2 <= ingest_address_1;
    ingest_word_2    <= ingest_word_1;
    ingest_address_3 <= ingest_address_2;
    ingest_word_3    <= ingest_word_2;
  end

  for (genvar m = 0; m < LINKS; m++) begin : g_ingest
    logic [6:0] check;
    secded_encoder #(.DATA(29)) u_encode (.data(ingest_data_1[m]), .check(check));
    assign ingest_word_1[m] = {check, ingest_data_1[m]};
  end

  // host write, registered on arrival and accepted at once; the host holds it until it
  // sees the acceptance, so it is not taken again while it is still presented
  logic        host_write_here, host_write_served, host_write_sla_1;
  logic [12:0] host_write_index_1;
  logic [63:0] host_write_data_1;
  logic        host_write_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_write_here   <= 1'b0;
      host_write_served <= 1'b0;
    end else begin
      host_write_here <= host_write_valid;
      if (host_write_take)
        host_write_served <= 1'b1;
      else if (!host_write_here)
        host_write_served <= 1'b0;
    end

  always_ff @(posedge clk) begin
    host_write_sla_1   <= host_write_sla;
    host_write_index_1 <= host_write_index;
    host_write_data_1  <= host_write_data;
  end

  assign host_write_take = host_write_here && !host_write_served;

  // rows leaving the SECDED stage, ahead of the crossbar
  logic [BANKS-1:0]            row_valid;
  logic [BANKS-1:0][LANES-1:0] row_lane;
  bank_row_t [BANKS-1:0]       row_data;
  logic [BANKS-1:0]            host_row_valid, host_word_valid;
  logic [BANKS-1:0][63:0]      host_word;
  logic [BANKS-1:0]            host_word_uncorrectable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // lane requests: the head, or the request behind a head granted in the cycle before
    logic [LANES-1:0] request_a, request_b, grant_a, grant_b;
    logic             host_grant_a;

    // each bank sees a lane's grant from its own copy of the OR over the banks. A granted
    // head is the head of its lane in the next cycle, so the other banks' terms may be masked
    // with the head's bank; the mask makes the eight copies differ, so synthesis keeps one
    // beside each arbiter instead of one shared copy across the die.
    logic [LANES-1:0] read_seen, write_seen;

    always_comb
      for (int l = 0; l < LANES; l++) begin
        read_seen[l]  = granted_a[b][l];
        write_seen[l] = granted_b[b][l];
        for (int k = 0; k < BANKS; k++)
          if (k != b) begin
            read_seen[l]  |= granted_a[k][l] && read_head[l][k];
            write_seen[l] |= granted_b[k][l] && write_head[l][k];
          end
      end

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request_a[l] = read_seen[l] ? read_next[l][b] : read_head[l][b];
      assign request_b[l] = write_seen[l] ? write_next[l][b] : write_head[l][b];
    end

    // host read request, registered at each bank; the load enable keeps the eight copies
    // apart, so that synthesis does not merge them into one far from most banks
    logic       host_read_here, host_read_settled, host_read_served;
    logic [1:0] host_table, host_link;
    row_t       host_row;
    logic [8:0] host_report_address;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        host_read_here    <= 1'b0;
        host_read_settled <= 1'b0;
        host_read_served  <= 1'b0;
      end else begin
        host_read_here    <= host_read_valid && host_read_index[2:0] == 3'(b);
        host_read_settled <= host_read_here;
        if (host_grant_a)
          host_read_served <= 1'b1;
        else if (!host_read_here)
          host_read_served <= 1'b0;
      end

    always_ff @(posedge clk)
      if (host_read_valid && host_read_index[2:0] == 3'(b)) begin
        host_table          <= host_read_table;
        host_link           <= host_read_index[12:11];
        host_row            <= host_read_index[12:3];
        host_report_address <= {host_read_half, host_read_index[10:3]};
      end

    logic [LINKS-1:0] ingest_here, ingest_write_2, ingest_write_3;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        ingest_here    <= '0;
        ingest_write_2 <= '0;
        ingest_write_3 <= '0;
      end else begin
        for (int m = 0; m < LINKS; m++)
          ingest_here[m] <= report_write_enable[m][b];
        ingest_write_2 <= ingest_here;
        ingest_write_3 <= ingest_write_2;
      end

    // write stages of the context and of the host
    logic        context_valid_1, context_valid_2, context_valid_3;
    row_t        context_row_1, context_row_2, context_row_3;
    context_live_t context_data_1;
    logic [51:0]   context_code_2, context_code_3;
    logic        host_valid_1, host_valid_2, host_valid_3;
    logic        host_sla_1, host_sla_2, host_sla_3;
    row_t        host_row_1, host_row_2, host_row_3;
    logic [63:0] host_data_1;
    logic [71:0] host_code_2, host_code_3;

    // A host read granted in the next cycle reaches the EBR together with the writes that enter
    // their first register now: the granted write-back, the accepted host write and the ingest
    // write presented now. The hold is registered so that the arbiters see no compare, and a read
    // joins the arbitration only once its own registers have been compared. The row of a context
    // write-back is compared at its lane a cycle ahead (write_row_match).
    logic host_hold, host_hold_next;
    row_t context_row;

    always_comb
      case (host_table)
        TABLE_ID:      host_hold_next = host_write_go[b] && !host_write_sla_1 && host_write_index_1[12:3] == host_row;
        TABLE_SLA:     host_hold_next = host_write_go[b] && host_write_sla_1 && host_write_index_1[12:3] == host_row;
        TABLE_CONTEXT: host_hold_next = (granted_b[b] & write_row_match) != '0;
        default:       host_hold_next = report_write_enable[host_link][b]
                                        && report_write_address[host_link] == host_report_address;
      endcase

    always_ff @(posedge clk or posedge rst)
      if (rst)
        host_hold <= 1'b0;
      else
        host_hold <= host_read_here && host_hold_next;

    // Lanes idle on this bank: no lane has a request for it at its head or behind. The flag is
    // registered beside the bank from each lane's queue of the next cycle, chosen by this bank's
    // copy of the lane's grant, so that it equals the decision on the lanes' own registers while
    // the host grant depends on registers of the bank alone.
    logic             lanes_idle, lanes_idle_next;
    logic [LANES-1:0] queued_granted, queued_waiting;

    always_comb begin
      lanes_idle_next = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        queued_granted[l] = read_next[l][b] || (read_push_granted[l] && read_push_bank[l] == 3'(b));
        queued_waiting[l] = read_head[l][b] || read_next[l][b]
                            || (read_push_waiting[l] && read_push_bank[l] == 3'(b));
        if (read_seen[l] ? queued_granted[l] : queued_waiting[l])
          lanes_idle_next = 1'b0;
      end
    end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        lanes_idle <= 1'b1;
      else
        lanes_idle <= lanes_idle_next;

    // arbiters: port A for lanes and host reads, port B of the context memory for lanes
    bank_arbiter #(.LANES(LANES)) u_arbiter_a (
      .clk          (clk),
      .rst          (rst),
      .request      (request_a),
      .lanes_idle   (lanes_idle),
      .host_request (host_read_settled && host_read_here && !host_read_served),
      .host_hold    (host_hold),
      .grant        (grant_a),
      .host_grant   (host_grant_a)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    bank_arbiter #(.LANES(LANES)) u_arbiter_b (
      .clk          (clk),
      .rst          (rst),
      .request      (request_b),
      .lanes_idle   (1'b0),
      .host_request (1'b0),
      .host_hold    (1'b0),
      .grant        (grant_b),
      .host_grant   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Every register from the grants to the ports of the ID, SLA and context memories takes
    // clocked_rst as a synchronous reset, so that no input of their write ports changes between
    // edges. rst reaches the grants' own inputs between edges, and a grant register can then take a
    // mixed value, but clocked_rst clears the stages behind it before that value reaches a memory.
    always_ff @(posedge clk)
      if (clocked_rst) begin
        granted_a[b]      <= '0;
        host_granted_a[b] <= 1'b0;
        granted_b[b]      <= '0;
        host_write_go[b]  <= 1'b0;
      end else begin
        granted_a[b]      <= grant_a;
        host_granted_a[b] <= host_grant_a;
        granted_b[b]      <= grant_b;
        host_write_go[b]  <= host_write_take && host_write_index_1[2:0] == 3'(b);
      end

    // the granted request is its lane's head in the cycle after the grant
    row_t       read_row;
    logic [8:0] report_address;
    logic [1:0] read_link;
    logic       read_report;

    always_comb begin
      read_row       = host_granted_a[b] ? host_row : '0;
      report_address = host_granted_a[b] ? host_report_address : '0;
      read_link      = host_granted_a[b] ? host_link : '0;
      read_report    = host_granted_a[b] && host_table == TABLE_REPORT;
      for (int l = 0; l < LANES; l++)
        if (granted_a[b][l]) begin
          read_row       |= read_request[l].row;
          report_address |= {read_request[l].half, read_request[l].row[7:6], read_request[l].report_row};
          read_link      |= read_request[l].link;
          read_report    |= read_request[l].report;
        end
    end

    // Each EBR is read only for a word that is used: a lane reads the ID, SLA and context words
    // and the report row of its link when it uses one, the host only the word of its table. An
    // idle port reads nothing, so no read whose data is dropped can meet a write.
    logic             read_valid_1, read_host_1, read_id_1, read_sla_1, read_context_1;
    logic [LINKS-1:0] read_report_1;
    logic [LANES-1:0] read_lane_1;
    logic [1:0]       link_1, table_1;
    row_t             read_row_1;
    logic [8:0]       report_address_1;

    always_ff @(posedge clk)
      if (clocked_rst) begin
        read_valid_1   <= 1'b0;
        read_id_1      <= 1'b0;
        read_sla_1     <= 1'b0;
        read_context_1 <= 1'b0;
        read_report_1  <= '0;
      end else begin
        read_valid_1   <= granted_a[b] != '0 || host_granted_a[b];
        read_id_1      <= granted_a[b] != '0 || (host_granted_a[b] && host_table == TABLE_ID);
        read_sla_1     <= granted_a[b] != '0 || (host_granted_a[b] && host_table == TABLE_SLA);
        read_context_1 <= granted_a[b] != '0 || (host_granted_a[b] && host_table == TABLE_CONTEXT);
        for (int m = 0; m < LINKS; m++)
          read_report_1[m] <= read_report && read_link == 2'(m);
      end

    always_ff @(posedge clk) begin
      read_lane_1      <= granted_a[b];
      read_host_1      <= host_granted_a[b];
      read_row_1       <= read_row;
      report_address_1 <= report_address;
      link_1           <= read_link;
      table_1          <= host_table;
    end

    // context write-back: the granted head, its check bits, and one more register
    context_live_t context_data;
    logic [7:0]    context_check;

    always_comb begin
      context_row  = '0;
      context_data = '0;
      for (int l = 0; l < LANES; l++)
        if (granted_b[b][l]) begin
          context_row  |= write_row[l];
          context_data |= {write_context[l].bucket[13:0], write_context[l].last_grant, write_context[l].poll_age,
                           write_context[l].frac_m, write_context[l].frac_a, write_context[l].frac_f};
        end
    end

    always_ff @(posedge clk)
      if (clocked_rst) begin
        context_valid_1 <= 1'b0;
        context_valid_2 <= 1'b0;
        context_valid_3 <= 1'b0;
      end else begin
        context_valid_1 <= granted_b[b] != '0;
        context_valid_2 <= context_valid_1;
        context_valid_3 <= context_valid_2;
      end

    always_ff @(posedge clk) begin
      context_row_1  <= context_row;
      context_data_1 <= context_data;
      context_row_2  <= context_row_1;
      context_code_2 <= {context_check, context_data_1};
      context_row_3  <= context_row_2;
      context_code_3 <= context_code_2;
    end

    secded_encoder #(.DATA(64)) u_encode_context (.data(context_word(context_data_1)), .check(context_check));

    // host write to the ID or SLA word, the same stages
    logic [6:0] host_id_check;
    logic [7:0] host_sla_check;

    always_ff @(posedge clk)
      if (clocked_rst) begin
        host_valid_1 <= 1'b0;
        host_valid_2 <= 1'b0;
        host_valid_3 <= 1'b0;
      end else begin
        host_valid_1 <= host_write_go[b];
        host_valid_2 <= host_valid_1;
        host_valid_3 <= host_valid_2;
      end

    always_ff @(posedge clk) begin
      host_sla_1  <= host_write_sla_1;
      host_row_1  <= host_write_index_1[12:3];
      host_data_1 <= host_write_data_1;
      host_sla_2  <= host_sla_1;
      host_row_2  <= host_row_1;
      host_code_2 <= host_sla_1 ? {host_sla_check, host_data_1} : 72'({host_id_check, host_data_1[28:0]});
      host_code_3 <= host_code_2;
    end

    // The stages before are the same in every bank, so synthesis keeps one copy of them. The
    // last row register loads only for this bank's own write, which keeps a copy beside each
    // bank for its compares and EBR addresses instead of one across the die.
    always_ff @(posedge clk)
      if (host_valid_2) begin
        host_sla_3 <= host_sla_2;
        host_row_3 <= host_row_2;
      end

    secded_encoder #(.DATA(29)) u_encode_host_id (.data(host_data_1[28:0]), .check(host_id_check));
    secded_encoder #(.DATA(64)) u_encode_host_sla (.data(host_data_1), .check(host_sla_check));

    // corrections waiting for port B of the ID and SLA memories
    logic        correction_id, correction_sla, correction_ready;
    row_t        correction_row;
    logic [28:0] correction_id_data;
    logic [63:0] correction_sla_data;
    logic [35:0] correction_id_code;
    logic [71:0] correction_sla_code;
    logic [6:0]  correction_id_check;
    logic [7:0]  correction_sla_check;
    logic        host_lands_id, host_lands_sla, fix_lands_id, fix_lands_sla;

    assign host_lands_id  = host_valid_3 && !host_sla_3;
    assign host_lands_sla = host_valid_3 && host_sla_3;

    // a correction waits for a cycle without a host write to its memory and without a read
    // in the bank, so it never meets a read; no row compare, to keep the EBR inputs short
    assign fix_lands_id  = correction_id && correction_ready && !host_lands_id && !read_valid_1;
    assign fix_lands_sla = correction_sla && correction_ready && !host_lands_sla && !read_valid_1;

    secded_encoder #(.DATA(29)) u_encode_fix_id (.data(correction_id_data), .check(correction_id_check));
    secded_encoder #(.DATA(64)) u_encode_fix_sla (.data(correction_sla_data), .check(correction_sla_check));

    always_ff @(posedge clk) begin
      correction_id_code  <= {correction_id_check, correction_id_data};
      correction_sla_code <= {correction_sla_check, correction_sla_data};
    end

    // EBRs: a read in the cycle after the address register is loaded, a write four cycles
    // after its grant; collisions are kept out by the read enables, ownership, the host hold and
    // the correction wait, so the memories carry no read-write bypass
    (* no_rw_check *) logic [35:0] id_memory [ROWS];
    (* no_rw_check *) logic [71:0] sla_memory [ROWS];
    (* no_rw_check *) logic [51:0] context_memory [ROWS];
    logic [35:0] id_read;
    logic [71:0] sla_read;
    logic [51:0] context_read;
    logic [LINKS-1:0][35:0] report_read;

    always_ff @(posedge clk) begin
      if (host_lands_id)
        id_memory[host_row_3] <= host_code_3[35:0];
      else if (fix_lands_id)
        id_memory[correction_row] <= correction_id_code;
      if (read_id_1)
        id_read <= id_memory[read_row_1];
    end

    always_ff @(posedge clk) begin
      if (host_lands_sla)
        sla_memory[host_row_3] <= host_code_3;
      else if (fix_lands_sla)
        sla_memory[correction_row] <= correction_sla_code;
      if (read_sla_1)
        sla_read <= sla_memory[read_row_1];
    end

    always_ff @(posedge clk) begin
      if (context_valid_3)
        context_memory[context_row_3] <= context_code_3;
      if (read_context_1)
        context_read <= context_memory[read_row_1];
    end

    for (genvar m = 0; m < LINKS; m++) begin : g_report
      (* no_rw_check *) logic [35:0] report_memory [512];

      always_ff @(posedge clk) begin
        if (ingest_write_3[m])
          report_memory[ingest_address_3[m]] <= ingest_word_3[m];
        if (read_report_1[m])
          report_read[m] <= report_memory[report_address_1];
      end
    end

    // reads of an EBR at the address that its other port writes in the same cycle
    logic             meet_id, meet_sla, meet_context;
    logic [LINKS-1:0] meet_report;

    always_comb begin
      meet_id      = read_id_1 && ((host_lands_id && host_row_3 == read_row_1)
                                   || (fix_lands_id && correction_row == read_row_1));
      meet_sla     = read_sla_1 && ((host_lands_sla && host_row_3 == read_row_1)
                                    || (fix_lands_sla && correction_row == read_row_1));
      meet_context = read_context_1 && context_valid_3 && context_row_3 == read_row_1;
      for (int m = 0; m < LINKS; m++)
        meet_report[m] = read_report_1[m] && ingest_write_3[m] && ingest_address_3[m] == report_address_1;
    end

    // id, SLA, context and report words read while written
    logic [3:0] undefined_2;

`ifdef SYNTHESIS
    assign undefined_2 = '0;
`else
    // A DP16KD returns undefined data to a read of an address that its other port writes in the
    // same cycle. The simulation returns the stored word with bit 0 inverted, so the SECDED stage
    // sees every such read.
    always_ff @(posedge clk)
      undefined_2 <= {meet_report[link_1], meet_context, meet_sla, meet_id};

    // no EBR of the bank is read at an address that its other port writes in the same cycle
    always_ff @(posedge clk or posedge rst)
      if (!rst) begin
        assert (!meet_id)
          else $error("banks: %s read of ID row %0d in bank %0d meets a write of the row",
                      read_host_1 ? "host" : "lane", read_row_1, b);
        assert (!meet_sla)
          else $error("banks: %s read of SLA row %0d in bank %0d meets a write of the row",
                      read_host_1 ? "host" : "lane", read_row_1, b);
        assert (!meet_context)
          else $error("banks: %s read of context row %0d in bank %0d meets a write of the row",
                      read_host_1 ? "host" : "lane", read_row_1, b);
        for (int m = 0; m < LINKS; m++)
          assert (!meet_report[m])
            else $error("banks: %s read of link %0d report row %0d in bank %0d meets a write of the row",
                        read_host_1 ? "host" : "lane", m, report_address_1, b);
      end

    // a registered grant names the lane's head in the next cycle, so no request is granted twice
    always_ff @(posedge clk or posedge rst)
      if (!rst)
        for (int l = 0; l < LANES; l++) begin
          assert (!granted_a[b][l] || read_head[l][b])
            else $error("banks: bank %0d read grant of lane %0d, whose head is in another bank", b, l);
          assert (!granted_b[b][l] || write_head[l][b])
            else $error("banks: bank %0d write-back grant of lane %0d, whose head is in another bank", b, l);
        end

    // A host read of an ID, SLA or context word is granted by the 16th cycle after its arrival
    // and a report read by the 791st. From the 15th cycle on, a read waits only in a cycle that a
    // write holds, and the lanes keep port A in such a cycle.
    logic [9:0] host_wait;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        host_wait <= '0;
      else if (!host_read_here || host_read_served)
        host_wait <= '0;
      else if (host_wait != '1)
        host_wait <= host_wait + 10'd1;

    always_ff @(posedge clk or posedge rst)
      if (!rst && host_read_here && !host_read_served && !host_grant_a) begin
        assert (host_wait < 10'd14 || host_hold)
          else $error("banks: forced host read of table %0d in bank %0d neither held nor granted", host_table, b);
        assert (host_wait < 10'd15 || host_table == TABLE_REPORT)
          else $error("banks: host read of table %0d in bank %0d waits past 16 cycles", host_table, b);
        assert (host_wait < 10'd790)
          else $error("banks: report read in bank %0d waits past 791 cycles", b);
      end

    // the registered flag is the decision on the lanes' queues as they stand
    logic [LANES-1:0] queued_here;

    always_comb
      for (int l = 0; l < LANES; l++)
        queued_here[l] = read_head[l][b] || read_next[l][b];

    always_ff @(posedge clk or posedge rst)
      if (!rst)
        assert (lanes_idle == (queued_here == '0))
          else $error("banks: lanes idle flag of bank %0d differs from the lanes' queues", b);

    // the hold from the lanes' row flags equals a compare of the granted write-back's row
    logic host_hold_compared;

    always_comb begin
      host_hold_compared = host_hold_next;
      if (host_table == TABLE_CONTEXT)
        host_hold_compared = granted_b[b] != '0 && context_row == host_row;
    end

    always_ff @(posedge clk or posedge rst)
      if (!rst)
        assert ((host_read_here && host_hold_next) == (host_read_here && host_hold_compared))
          else $error("banks: host hold of bank %0d differs from the compare of the write-back row %0d with %0d",
                      b, context_row, host_row);

    always_ff @(posedge clk or posedge rst)
      if (!rst)
        assert (request_a == '0 || grant_a != '0 || host_grant_a)
          else $error("banks: port A of bank %0d leaves a lane request ungranted without a host grant", b);
`endif

    // A host read checks, counts and corrects only the word of its table, because it reads no
    // other EBR of the row. A host write that lands from the EBR read of its row on keeps that
    // read from correcting the word.
    logic             read_valid_2, read_host_2, report_2, cancel_id_2, cancel_sla_2, cancel_id_3, cancel_sla_3;
    logic [LANES-1:0] read_lane_2;
    logic [1:0]       link_2, table_2;
    row_t             read_row_2;

    always_ff @(posedge clk)
      if (clocked_rst) begin
        read_valid_2 <= 1'b0;
        report_2     <= 1'b0;
      end else begin
        read_valid_2 <= read_valid_1;
        report_2     <= read_report_1 != '0;
      end

    always_ff @(posedge clk) begin
      read_lane_2 <= read_lane_1;
      read_host_2 <= read_host_1;
      link_2      <= link_1;
      table_2      <= table_1;
      read_row_2   <= read_row_1;
      cancel_id_2  <= host_lands_id && host_row_3 == read_row_1;
      cancel_sla_2 <= host_lands_sla && host_row_3 == read_row_1;
    end

    // EBR output register
    logic             read_valid_3, read_host_3;
    logic [3:0]       checked_3;
    logic [LANES-1:0] read_lane_3;
    logic [1:0]       table_3;
    row_t             read_row_3;
    logic [35:0]      id_out, report_out;
    logic [71:0]      sla_out;
    logic [51:0]      context_out;

    always_ff @(posedge clk)
      if (clocked_rst)
        read_valid_3 <= 1'b0;
      else
        read_valid_3 <= read_valid_2;

    always_ff @(posedge clk) begin
      read_lane_3  <= read_lane_2;
      read_host_3  <= read_host_2;
      table_3      <= table_2;
      read_row_3   <= read_row_2;
      checked_3    <= read_host_2 ? 4'b0001 << table_2 : 4'b1111;
      cancel_id_3  <= cancel_id_2 || (host_lands_id && host_row_3 == read_row_2)
                      || (read_host_2 && table_2 != TABLE_ID);
      cancel_sla_3 <= cancel_sla_2 || (host_lands_sla && host_row_3 == read_row_2)
                      || (read_host_2 && table_2 != TABLE_SLA);
      id_out       <= id_read ^ 36'(undefined_2[0]);
      sla_out      <= sla_read ^ 72'(undefined_2[1]);
      context_out  <= context_read ^ 52'(undefined_2[2]);
      // a row read without its report sees a report word of zeros, a valid codeword
      report_out   <= report_2 ? report_read[link_2] ^ 36'(undefined_2[3]) : '0;
    end

    // check and correct
    logic [3:0]  corrected, uncorrectable;
    logic [28:0] id_fixed, report_fixed;
    logic [63:0] sla_fixed, context_fixed;
    bank_row_t   row_fixed;

    secded_decoder #(.DATA(29)) u_decode_id (
      .data (id_out[28:0]), .check (id_out[35:29]),
      .corrected_data (id_fixed), .corrected (corrected[0]), .uncorrectable (uncorrectable[0]));
    secded_decoder #(.DATA(64)) u_decode_sla (
      .data (sla_out[63:0]), .check (sla_out[71:64]),
      .corrected_data (sla_fixed), .corrected (corrected[1]), .uncorrectable (uncorrectable[1]));
    secded_decoder #(.DATA(64)) u_decode_context (
      .data (context_word(context_out[43:0])), .check (context_out[51:44]),
      .corrected_data (context_fixed), .corrected (corrected[2]), .uncorrectable (uncorrectable[2]));
    secded_decoder #(.DATA(29)) u_decode_report (
      .data (report_out[28:0]), .check (report_out[35:29]),
      .corrected_data (report_fixed), .corrected (corrected[3]), .uncorrectable (uncorrectable[3]));

    assign row_fixed.id            = id_word_t'(id_fixed);
    assign row_fixed.sla           = sla_word_t'(sla_fixed);
    assign row_fixed.context_word  = context_word_t'(context_fixed);
    assign row_fixed.report        = report_row_t'(report_fixed);
    assign row_fixed.id_corrected  = corrected[0];
    assign row_fixed.sla_corrected = corrected[1];
    assign row_fixed.uncorrectable = uncorrectable != '0;

    // errors of the checked words, registered per word before they are counted
    logic [3:0] counted_corrected, counted_uncorrectable;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        counted_corrected     <= '0;
        counted_uncorrectable <= '0;
        ecc_corrected[b]      <= 1'b0;
        ecc_uncorrectable[b]  <= 1'b0;
        row_valid[b]          <= 1'b0;
        host_row_valid[b]     <= 1'b0;
        host_word_valid[b]    <= 1'b0;
      end else begin
        counted_corrected     <= corrected & checked_3 & {4{read_valid_3}};
        counted_uncorrectable <= uncorrectable & checked_3 & {4{read_valid_3}};
        ecc_corrected[b]      <= counted_corrected != '0;
        ecc_uncorrectable[b]  <= counted_uncorrectable != '0;
        row_valid[b]          <= read_valid_3 && !read_host_3;
        host_row_valid[b]     <= read_valid_3 && read_host_3;
        host_word_valid[b]    <= host_row_valid[b];
      end

    // the host takes one word of the row, chosen by its table a cycle after the SECDED stage
    logic [1:0] host_table_4;
    logic [3:0] uncorrectable_4;

    always_ff @(posedge clk) begin
      row_lane[b]     <= read_lane_3;
      row_data[b]     <= row_fixed;
      host_table_4    <= table_3;
      uncorrectable_4 <= uncorrectable;
      case (host_table_4)
        TABLE_ID:      {host_word[b], host_word_uncorrectable[b]} <= {64'(row_data[b].id), uncorrectable_4[0]};
        TABLE_SLA:     {host_word[b], host_word_uncorrectable[b]} <= {row_data[b].sla, uncorrectable_4[1]};
        TABLE_CONTEXT: {host_word[b], host_word_uncorrectable[b]} <= {row_data[b].context_word, uncorrectable_4[2]};
        default:       {host_word[b], host_word_uncorrectable[b]} <= {64'(row_data[b].report), uncorrectable_4[3]};
      endcase
    end

    // the correction register takes a corrected ID or SLA word when it is empty, unless a
    // host write of that word has landed since the read; a host write also cancels it later
    logic take_id, take_sla;

    assign take_id  = read_valid_3 && corrected[0] && !cancel_id_3 && !(host_lands_id && host_row_3 == read_row_3);
    assign take_sla = read_valid_3 && corrected[1] && !cancel_sla_3 && !(host_lands_sla && host_row_3 == read_row_3);

    always_ff @(posedge clk)
      if (clocked_rst) begin
        correction_id    <= 1'b0;
        correction_sla   <= 1'b0;
        correction_ready <= 1'b0;
      end else if (!correction_id && !correction_sla) begin
        correction_id    <= take_id;
        correction_sla   <= take_sla;
        correction_ready <= 1'b0;
      end else begin
        if (fix_lands_id || (host_lands_id && host_row_3 == correction_row))
          correction_id <= 1'b0;
        if (fix_lands_sla || (host_lands_sla && host_row_3 == correction_row))
          correction_sla <= 1'b0;
        correction_ready <= 1'b1;
      end

    always_ff @(posedge clk)
      if (!correction_id && !correction_sla) begin
        correction_row      <= read_row_3;
        correction_id_data  <= id_fixed;
        correction_sla_data <= sla_fixed;
      end

`ifndef SYNTHESIS
    // a correction writes the word that the EBR holds, corrected, and never an older one
    logic [28:0] stored_id;
    logic [63:0] stored_sla;

    /* verilator lint_off PINCONNECTEMPTY */
    secded_decoder #(.DATA(29)) u_stored_id (
      .data (id_memory[correction_row][28:0]), .check (id_memory[correction_row][35:29]),
      .corrected_data (stored_id), .corrected (), .uncorrectable ());
    secded_decoder #(.DATA(64)) u_stored_sla (
      .data (sla_memory[correction_row][63:0]), .check (sla_memory[correction_row][71:64]),
      .corrected_data (stored_sla), .corrected (), .uncorrectable ());
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk or posedge rst)
      if (!rst) begin
        assert (!fix_lands_id || correction_id_data == stored_id)
          else $error("banks: correction of ID row %0d in bank %0d writes another word than the EBR holds",
                      correction_row, b);
        assert (!fix_lands_sla || correction_sla_data == stored_sla)
          else $error("banks: correction of SLA row %0d in bank %0d writes another word than the EBR holds",
                      correction_row, b);
      end
`endif

  end

  // crossbar: each lane takes at most one bank per cycle
  bank_row_t [LANES-1:0] lane_row;
  logic [LANES-1:0]      lane_row_valid;

  always_comb begin
    lane_row       = '0;
    lane_row_valid = '0;
    for (int b = 0; b < BANKS; b++)
      for (int l = 0; l < LANES; l++)
        if (row_valid[b] && row_lane[b][l]) begin
          lane_row[l]       |= row_data[b];
          lane_row_valid[l] = 1'b1;
        end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      response_valid <= '0;
    else
      response_valid <= lane_row_valid;

  always_ff @(posedge clk)
    response <= lane_row;

  // host read data, gathered from the banks and registered again on the way out
  logic        gather_valid, gather_uncorrectable;
  logic [63:0] gather_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gather_valid        <= 1'b0;
      host_response_valid <= 1'b0;
    end else begin
      gather_valid        <= host_word_valid != '0;
      host_response_valid <= gather_valid;
    end

  logic [63:0] host_word_any;
  logic        host_uncorrectable_any;

  always_comb begin
    host_word_any          = '0;
    host_uncorrectable_any = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (host_word_valid[b]) begin
        host_word_any          |= host_word[b];
        host_uncorrectable_any |= host_word_uncorrectable[b];
      end
  end

  always_ff @(posedge clk) begin
    gather_word                 <= host_word_any;
    gather_uncorrectable        <= host_uncorrectable_any;
    host_response_data          <= gather_word;
    host_response_uncorrectable <= gather_uncorrectable;
  end

endmodule
