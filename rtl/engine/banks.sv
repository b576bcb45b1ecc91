module banks
  import dba_pkg::*;
#(
  parameter int READ_LATENCY = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0]            read_valid,
  input  bank_t [LANES-1:0]           read_bank,
  input  read_request_t [LANES-1:0]   read_request,
  output logic [LANES-1:0]            read_grant,
  output logic [LANES-1:0]            response_valid,
  output bank_row_t [LANES-1:0]       response,

  input  logic [LANES-1:0]            write_valid,
  input  bank_t [LANES-1:0]           write_bank,
  input  write_request_t [LANES-1:0]  write_request,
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

  // host request fields, context c = 512p + s at row c div 8 of bank c mod 8
  bank_t host_read_bank, host_write_bank;
  row_t  host_read_row, host_write_row;
  logic [1:0] host_read_link;
  logic [8:0] host_read_report_address;

  assign host_read_bank           = host_read_index[2:0];
  assign host_read_row            = host_read_index[12:3];
  assign host_read_link           = host_read_index[12:11];
  assign host_read_report_address = {host_read_half, host_read_index[10:3]};
  assign host_write_bank          = host_write_index[2:0];
  assign host_write_row           = host_write_index[12:3];

  // ingest writes, registered, encoded and registered again, so they land two cycles after ingest
  logic [LINKS-1:0][BANKS-1:0] ingest_enable, ingest_enable_2;
  logic [LINKS-1:0][8:0]       ingest_address, ingest_address_2;
  report_row_t [LINKS-1:0]     ingest_data;
  logic [LINKS-1:0][35:0]      ingest_word, ingest_word_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ingest_enable   <= '0;
      ingest_enable_2 <= '0;
    end else begin
      ingest_enable   <= report_write_enable;
      ingest_enable_2 <= ingest_enable;
    end

  always_ff @(posedge clk) begin
    ingest_address   <= report_write_address;
    ingest_data      <= report_write_data;
    ingest_address_2 <= ingest_address;
    ingest_word_2    <= ingest_word;
  end

  for (genvar m = 0; m < LINKS; m++) begin : g_ingest
    logic [6:0] check;
    secded_encoder #(.DATA(29)) u_encode (.data(ingest_data[m]), .check(check));
    assign ingest_word[m] = {check, ingest_data[m]};
  end

  // lane write-back heads and the host write, registered every cycle; at a grant they hold the
  // granted entry, which the bank selects in the next cycle
  typedef struct packed {
    logic        sla;
    row_t        row;
    logic [63:0] data;
  } host_write_t;

  write_request_t [LANES-1:0] write_head;
  host_write_t                host_write_head;

  always_ff @(posedge clk) begin
    write_head           <= write_request;
    host_write_head.sla  <= host_write_sla;
    host_write_head.row  <= host_write_row;
    host_write_head.data <= host_write_data;
  end

  // per-bank grants, collected per lane
  logic [BANKS-1:0][LANES-1:0] grant_a, grant_b;
  logic [BANKS-1:0]            host_grant_a, host_grant_b;

  // corrected rows ahead of the crossbar register
  logic [BANKS-1:0]                 row_valid;
  logic [BANKS-1:0][LANES-1:0]      row_lane;
  logic [BANKS-1:0]                 row_host;
  bank_row_t [BANKS-1:0]            row_data;
  logic [BANKS-1:0][63:0]           row_host_word;
  logic [BANKS-1:0]                 row_host_uncorrectable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // port A requests
    logic [LANES-1:0] request_a;
    logic             host_request_a, host_hold;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request_a[l] = read_valid[l] && read_bank[l] == bank_t'(b);
    end

    assign host_request_a = host_read_valid && host_read_bank == bank_t'(b);

    // port B arbiter: write-back queue heads round robin, host last with a bounded wait
    logic [LANES-1:0] request_b;

    for (genvar l = 0; l < LANES; l++) begin : g_write_request
      assign request_b[l] = write_valid[l] && write_bank[l] == bank_t'(b);
    end

    bank_arbiter #(.LANES(LANES)) u_arbiter_b (
      .clk          (clk),
      .rst          (rst),
      .request      (request_b),
      .host_request (host_write_valid && host_write_bank == bank_t'(b)),
      .host_hold    (1'b0),
      .grant        (grant_b[b]),
      .host_grant   (host_grant_b[b])
    );

    // stage 1: the winner's address, registered at the bank
    row_t       read_row;
    logic [8:0] report_address;

    always_comb begin
      read_row       = host_grant_a[b] ? host_read_row : '0;
      report_address = host_grant_a[b] ? host_read_report_address : '0;
      for (int l = 0; l < LANES; l++)
        if (grant_a[b][l]) begin
          read_row       |= read_request[l].row;
          report_address |= {read_request[l].half, read_request[l].row[7:6], read_request[l].report_row};
        end
    end

    logic             read_valid_1, read_host_1;
    logic [LANES-1:0] read_lane_1;
    logic [1:0]       link_1, table_1;
    row_t             read_row_1;
    logic [8:0]       report_address_1;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        read_valid_1 <= 1'b0;
      else
        read_valid_1 <= grant_a[b] != '0 || host_grant_a[b];

    always_ff @(posedge clk) begin
      read_lane_1      <= grant_a[b];
      read_host_1      <= host_grant_a[b];
      read_row_1       <= read_row;
      report_address_1 <= report_address;
      table_1          <= host_read_table;
      link_1           <= host_read_link;
      for (int l = 0; l < LANES; l++)
        if (grant_a[b][l])
          link_1 <= read_request[l].link;
    end

    // stage 1 of a write: the port B grant, with the heads registered beside it
    logic [LANES-1:0] granted_b;
    logic             host_granted_b;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        granted_b      <= '0;
        host_granted_b <= 1'b0;
      end else begin
        granted_b      <= grant_b[b];
        host_granted_b <= host_grant_b[b];
      end

    // stage 2: the granted head, an and-or of the one-hot grant
    logic        write_id_1, write_sla_1, write_context_1;
    row_t        write_row_1;
    id_word_t    write_id_data_1;
    sla_word_t   write_sla_data_1;
    logic [63:0] write_context_data_1;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        write_id_1      <= 1'b0;
        write_sla_1     <= 1'b0;
        write_context_1 <= 1'b0;
      end else begin
        write_id_1      <= host_granted_b && !host_write_head.sla;
        write_sla_1     <= host_granted_b && host_write_head.sla;
        write_context_1 <= 1'b0;
        for (int l = 0; l < LANES; l++)
          if (granted_b[l]) begin
            write_id_1      <= write_head[l].write_id;
            write_sla_1     <= write_head[l].write_sla;
            write_context_1 <= write_head[l].write_context;
          end
      end

    always_ff @(posedge clk) begin
      write_row_1          <= host_granted_b ? host_write_head.row : '0;
      write_id_data_1      <= host_granted_b ? id_word_t'(host_write_head.data[28:0]) : '0;
      write_sla_data_1     <= host_granted_b ? sla_word_t'(host_write_head.data) : '0;
      write_context_data_1 <= '0;
      for (int l = 0; l < LANES; l++)
        if (granted_b[l]) begin
          write_row_1          <= write_head[l].row;
          write_id_data_1      <= write_head[l].id;
          write_sla_data_1     <= write_head[l].sla;
          write_context_data_1 <= write_head[l].context_word;
        end
    end

    // a host read granted now meets in the EBR the write granted in the cycle before, so it is held
    always_comb begin
      host_hold = host_granted_b && host_write_head.row == host_read_row
                  && host_read_table == (host_write_head.sla ? TABLE_SLA : TABLE_ID);
      for (int l = 0; l < LANES; l++)
        if (granted_b[l] && write_head[l].row == host_read_row)
          host_hold |= host_read_table == TABLE_ID && write_head[l].write_id
                    || host_read_table == TABLE_SLA && write_head[l].write_sla
                    || host_read_table == TABLE_CONTEXT && write_head[l].write_context;
      if (host_read_table == TABLE_REPORT)
        host_hold = ingest_enable[host_read_link][b] && ingest_address[host_read_link] == host_read_report_address;
    end

    // port A arbiter: lanes round robin, host last with a bounded wait
    bank_arbiter #(.LANES(LANES)) u_arbiter_a (
      .clk          (clk),
      .rst          (rst),
      .request      (request_a),
      .host_request (host_request_a),
      .host_hold    (host_hold),
      .grant        (grant_a[b]),
      .host_grant   (host_grant_a[b])
    );

    // stage 3 of a write: encoded into the EBRs, two cycles after the grant
    logic [6:0] id_check;
    logic [7:0] sla_check, context_check;

    secded_encoder #(.DATA(29)) u_encode_id (.data(write_id_data_1), .check(id_check));
    secded_encoder #(.DATA(64)) u_encode_sla (.data(write_sla_data_1), .check(sla_check));
    secded_encoder #(.DATA(64)) u_encode_context (.data(write_context_data_1), .check(context_check));

    // EBR read one cycle after the grant, write two cycles after it; collisions are kept out by
    // ownership and the host hold, so the memories carry no read-write bypass
    (* no_rw_check *) logic [35:0] id_memory [ROWS];
    (* no_rw_check *) logic [71:0] sla_memory [ROWS];
    (* no_rw_check *) logic [71:0] context_memory [ROWS];
    logic [35:0] id_read;
    logic [71:0] sla_read, context_read;
    logic [LINKS-1:0][35:0] report_read;

    always_ff @(posedge clk) begin
      if (write_id_1)
        id_memory[write_row_1] <= {id_check, write_id_data_1};
      id_read <= id_memory[read_row_1];
    end

    always_ff @(posedge clk) begin
      if (write_sla_1)
        sla_memory[write_row_1] <= {sla_check, write_sla_data_1};
      sla_read <= sla_memory[read_row_1];
    end

    always_ff @(posedge clk) begin
      if (write_context_1)
        context_memory[write_row_1] <= {context_check, write_context_data_1};
      context_read <= context_memory[read_row_1];
    end

    for (genvar m = 0; m < LINKS; m++) begin : g_report
      (* no_rw_check *) logic [35:0] report_memory [512];

      always_ff @(posedge clk) begin
        if (ingest_enable_2[m][b])
          report_memory[ingest_address_2[m]] <= ingest_word_2[m];
        report_read[m] <= report_memory[report_address_1];
      end
    end

    logic             read_valid_2, read_host_2;
    logic [LANES-1:0] read_lane_2;
    logic [1:0]       link_2, table_2;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        read_valid_2 <= 1'b0;
      else
        read_valid_2 <= read_valid_1;

    always_ff @(posedge clk) begin
      read_lane_2 <= read_lane_1;
      read_host_2 <= read_host_1;
      link_2      <= link_1;
      table_2     <= table_1;
    end

    // EBR output register
    logic             read_valid_3, read_host_3;
    logic [LANES-1:0] read_lane_3;
    logic [1:0]       table_3;
    logic [35:0]      id_out, report_out;
    logic [71:0]      sla_out, context_out;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        read_valid_3 <= 1'b0;
      else
        read_valid_3 <= read_valid_2;

    always_ff @(posedge clk) begin
      read_lane_3 <= read_lane_2;
      read_host_3 <= read_host_2;
      table_3     <= table_2;
      id_out      <= id_read;
      sla_out     <= sla_read;
      context_out <= context_read;
      report_out  <= report_read[link_2];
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
      .data (context_out[63:0]), .check (context_out[71:64]),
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

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        ecc_corrected[b]     <= 1'b0;
        ecc_uncorrectable[b] <= 1'b0;
      end else begin
        ecc_corrected[b]     <= read_valid_3 && corrected != '0;
        ecc_uncorrectable[b] <= read_valid_3 && uncorrectable != '0;
      end

    // the host takes one word of the row, chosen by its table
    logic [63:0] host_word;
    logic        host_word_uncorrectable;

    always_comb
      case (table_3)
        TABLE_ID:      {host_word, host_word_uncorrectable} = {64'(id_fixed), uncorrectable[0]};
        TABLE_SLA:     {host_word, host_word_uncorrectable} = {sla_fixed, uncorrectable[1]};
        TABLE_CONTEXT: {host_word, host_word_uncorrectable} = {context_fixed, uncorrectable[2]};
        default:       {host_word, host_word_uncorrectable} = {64'(report_fixed), uncorrectable[3]};
      endcase

    // with a read latency of five the corrected row is registered once more ahead of the crossbar
    if (READ_LATENCY == 5) begin : g_decoded
      always_ff @(posedge clk or posedge rst)
        if (rst)
          row_valid[b] <= 1'b0;
        else
          row_valid[b] <= read_valid_3;

      always_ff @(posedge clk) begin
        row_lane[b]               <= read_lane_3;
        row_host[b]               <= read_host_3;
        row_data[b]               <= row_fixed;
        row_host_word[b]          <= host_word;
        row_host_uncorrectable[b] <= host_word_uncorrectable;
      end
    end else begin : g_direct
      assign row_valid[b]              = read_valid_3;
      assign row_lane[b]               = read_lane_3;
      assign row_host[b]               = read_host_3;
      assign row_data[b]               = row_fixed;
      assign row_host_word[b]          = host_word;
      assign row_host_uncorrectable[b] = host_word_uncorrectable;
    end

  end

  // grants back to the requesters in the same cycle
  always_comb begin
    read_grant  = '0;
    write_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_grant  |= grant_a[b];
      write_grant |= grant_b[b];
    end
  end

  assign host_read_accepted  = host_grant_a != '0;
  assign host_write_accepted = host_grant_b != '0;

  // crossbar: each lane and the host take at most one bank per cycle
  bank_row_t [LANES-1:0] lane_row;
  logic [LANES-1:0]      lane_row_valid;
  logic [63:0]           host_word;
  logic                  host_word_uncorrectable;
  logic                  host_row_valid;

  always_comb begin
    lane_row                = '0;
    lane_row_valid          = '0;
    host_word               = '0;
    host_word_uncorrectable = 1'b0;
    host_row_valid          = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++)
        if (row_valid[b] && row_lane[b][l]) begin
          lane_row[l]       |= row_data[b];
          lane_row_valid[l] = 1'b1;
        end
      if (row_valid[b] && row_host[b]) begin
        host_word               |= row_host_word[b];
        host_word_uncorrectable |= row_host_uncorrectable[b];
        host_row_valid          = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      response_valid      <= '0;
      host_response_valid <= 1'b0;
    end else begin
      response_valid      <= lane_row_valid;
      host_response_valid <= host_row_valid;
    end

  always_ff @(posedge clk) begin
    response                    <= lane_row;
    host_response_data          <= host_word;
    host_response_uncorrectable <= host_word_uncorrectable;
  end

endmodule
