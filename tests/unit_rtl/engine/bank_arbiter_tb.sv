module bank_arbiter_tb;

  localparam int LANES = 4;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [LANES-1:0] request, grant;
  logic             host_request, host_hold, host_grant, lanes_idle;

  bank_arbiter #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycles = 0;
  int host_waited = 0;
  int host_served = 0;
  int longest_host = 0;
  int longest_report = 0;
  int lane_waited [LANES];
  logic host_taken = 1'b0;

  // requests: saturated spells and random ones; the host holds its request until granted and
  // drops it in the next cycle, as the banks present it
  int spell = 0;
  int since_hold = 5;
  int hold_run = 0;
  logic report_read = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (spell == 0)
        spell = $urandom_range(1, 200);
      spell--;
      if (spell > 100)
        request = '1;
      else
        request = LANES'($urandom);
      if (host_taken)
        host_request = 1'b0;
      else if (!host_request) begin
        host_request = $urandom_range(0, 3) == 0;
        report_read  = $urandom_range(0, 3) == 0;
        hold_run     = 0;
      end
      // A hold comes from a write of the host's word. An ID, SLA or context word is written at
      // most once in five cycles, and ingest can write a report row in a run of cycles.
      since_hold = since_hold < 5 ? since_hold + 1 : 5;
      if (hold_run > 0) begin
        hold_run--;
        host_hold = 1'b1;
      end else if (report_read && $urandom_range(0, 7) == 0) begin
        hold_run  = $urandom_range(0, 40);
        host_hold = 1'b1;
      end else begin
        host_hold = since_hold == 5 && $urandom_range(0, 15) == 0;
      end
      if (host_hold)
        since_hold = 0;
      // a bank without requests may still have a lane's request waiting for another cycle
      lanes_idle = request == '0 && $urandom_range(0, 3) != 0;
    end
  end

  always @(posedge clk)
    if (!rst) begin
      #1;
      cycles++;
    end

  // checks at the sampling edge
  always @(posedge clk)
    if (!rst) begin
      host_taken = host_grant;
      if ($countones(grant) + int'(host_grant) > 1) begin
        errors++;
        $display("FAIL two grants in one cycle");
      end
      if ((grant & ~request) != '0 || (host_grant && (!host_request || host_hold))) begin
        errors++;
        $display("FAIL grant without a request or against a hold");
      end
      // the lanes lose a cycle only to a host grant, a held one included
      if (request != '0 && grant == '0 && !host_grant) begin
        errors++;
        $display("FAIL idle with a lane request");
      end
      if (host_request && lanes_idle && !host_hold && !host_grant) begin
        errors++;
        $display("FAIL host not granted on an idle bank");
      end
      if (host_request && !host_hold && !host_grant && host_waited >= 13) begin
        errors++;
        $display("FAIL forced host read not granted in cycle %0d without a hold", host_waited + 1);
      end
      if (host_request && !host_grant) begin
        host_waited++;
      end else if (host_grant) begin
        // one held cycle may come on top of the forced grant, or a run of them for a report row
        if (host_waited + 1 > 15 && !report_read) begin
          errors++;
          $display("FAIL host granted in cycle %0d of its request", host_waited + 1);
        end
        if (!report_read && host_waited + 1 > longest_host)
          longest_host = host_waited + 1;
        if (report_read && host_waited + 1 > longest_report)
          longest_report = host_waited + 1;
        host_served++;
        host_waited = 0;
      end
      for (int l = 0; l < LANES; l++)
        if (request[l] && !grant[l]) begin
          lane_waited[l]++;
          // a waiting lane is passed over by each other lane once and by the host once
          if (lane_waited[l] > LANES) begin
            errors++;
            $display("FAIL lane %0d waited %0d cycles", l, lane_waited[l]);
          end
        end else
          lane_waited[l] = 0;
    end

  initial begin
    request      = '0;
    host_request = 1'b0;
    host_hold    = 1'b0;
    lanes_idle   = 1'b1;
    for (int l = 0; l < LANES; l++)
      lane_waited[l] = 0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    repeat (200000) @(posedge clk);
    $display("bank arbiter: %0d cycles, %0d host grants, longest host wait %0d cycles, %0d with runs of holds",
             cycles, host_served, longest_host, longest_report);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : errors);
    if (errors != 0)
      $fatal(1, "bank arbiter checks failed");
    $finish;
  end

endmodule
