`timescale 1ps / 1ps

module pll_check;

  logic refclk = 1'b0;
  int errors = 0;
  longint skew_ps = 0;

  always #20000 refclk = ~refclk;

  // settings of the clock plan, and one output moved by a VCO period
  logic ul_op, ul_os, ul_lock;
  logic ur_op, ur_os, ur_lock;
  logic lr_op, lr_os, lr_lock;
  logic sh_op, sh_os, sh_lock;

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (12), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (4), .CLKOS_CPHASE (1), .CLKOS_FPHASE (0),
    .FEEDBK_PATH ("CLKOP")
  ) pll_ul (
    .CLKI (refclk), .CLKFB (ul_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1),
    .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (ul_op), .CLKOS (ul_os), .CLKOS2 (), .CLKOS3 (), .LOCK (ul_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (5), .CLKFB_DIV (18), .CLKOP_DIV (5), .CLKOP_CPHASE (2), .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (9), .CLKOS_CPHASE (2), .CLKOS_FPHASE (0),
    .FEEDBK_PATH ("CLKOP")
  ) pll_ur (
    .CLKI (refclk), .CLKFB (ur_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1),
    .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (ur_op), .CLKOS (ur_os), .CLKOS2 (), .CLKOS3 (), .LOCK (ur_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (12), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .CLKOP_FPHASE (0),
    .FEEDBK_PATH ("CLKOP")
  ) pll_lr (
    .CLKI (refclk), .CLKFB (lr_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1),
    .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (lr_op), .CLKOS (lr_os), .CLKOS2 (), .CLKOS3 (), .LOCK (lr_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (12), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (4), .CLKOS_CPHASE (2), .CLKOS_FPHASE (3),
    .FEEDBK_PATH ("CLKOP")
  ) pll_shifted (
    .CLKI (refclk), .CLKFB (sh_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1),
    .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (sh_op), .CLKOS (sh_os), .CLKOS2 (), .CLKOS3 (), .LOCK (sh_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  // rising edge times after lock
  longint ul_op_rise[$], ul_os_rise[$], ur_op_rise[$], ur_os_rise[$];
  longint lr_op_rise[$], sh_op_rise[$], sh_os_rise[$], ref_rise[$];
  bit ul_os_at_op_rise[longint];

  always @(posedge refclk) if (ur_lock) ref_rise.push_back($time);
  always @(posedge ul_op) if (ul_lock) ul_op_rise.push_back($time);
  always @(posedge ul_os) if (ul_lock) ul_os_rise.push_back($time);
  always @(posedge ur_op) if (ur_lock) ur_op_rise.push_back($time);
  always @(posedge ur_os) if (ur_lock) ur_os_rise.push_back($time);
  always @(posedge lr_op) if (lr_lock) lr_op_rise.push_back($time);
  always @(posedge sh_op) if (sh_lock) sh_op_rise.push_back($time);
  always @(posedge sh_os) if (sh_lock) sh_os_rise.push_back($time);

  // what a process on the CLKOP edge sees of CLKOS; it must see the level from before the edge
  always @(posedge ul_op) ul_os_at_op_rise[$time] = ul_os;

  task automatic check_period(string name, longint rise[$], real expect_ps);
    real measured;
    if (rise.size() < 100) begin
      $display("FAIL pll_check: %s has %0d rising edges after lock", name, rise.size());
      errors++;
      return;
    end
    measured = real'(rise[$] - rise[0]) / (rise.size() - 1);
    if (measured > expect_ps + 0.01 || measured < expect_ps - 0.01) begin
      $display("pll_check: %s period %0.3f ps, expected %0.3f ps", name, measured, expect_ps);
      errors++;
    end
    for (int i = 1; i < rise.size(); i++)
      if (real'(rise[i] - rise[i - 1]) > expect_ps + 1.0 || real'(rise[i] - rise[i - 1]) < expect_ps - 1.0) begin
        $display("pll_check: %s period %0d ps at %0d ps", name, rise[i] - rise[i - 1], rise[i]);
        errors++;
        break;
      end
  endtask

  // every edge, or every few edges, of an output must meet an edge of the reference output
  task automatic check_phase(string name, longint rise[$], longint reference[$], longint offset_ps, int every, longint tolerance_ps = 0);
    bit on_edge[longint];
    int matched, considered;
    matched = 0;
    considered = 0;
    foreach (reference[j])
      on_edge[reference[j] + offset_ps] = 1'b1;
    foreach (rise[i])
      if (rise[i] > reference[0] + offset_ps && rise[i] < reference[$]) begin
        considered++;
        for (longint t = -tolerance_ps; t <= tolerance_ps; t++)
          if (on_edge.exists(rise[i] + t)) begin
            matched++;
            break;
          end
      end
    if (considered < 20 || matched < considered / every - 1) begin
      $display("pll_check: %s meets the expected phase on %0d of %0d rising edges", name, matched, considered);
      errors++;
    end
  endtask

  initial begin
    if ($value$plusargs("skew_ps=%d", skew_ps))
      $display("pll_check: expected phases moved by %0d ps", skew_ps);
    #60_000_000;
    if (!ul_lock || !ur_lock || !lr_lock || !sh_lock) begin
      $display("pll_check: lock ul %b ur %b lr %b shifted %b", ul_lock, ur_lock, lr_lock, sh_lock);
      errors++;
    end
    if (lr_os !== 1'b0) begin
      $display("pll_check: disabled CLKOS of pll_lr toggles");
      errors++;
    end
    check_period("pll_ul CLKOP", ul_op_rise, 1.0e6 / 300.0);
    check_period("pll_ul CLKOS", ul_os_rise, 1.0e6 / 150.0);
    check_period("pll_ur CLKOP", ur_op_rise, 1.0e6 / 90.0);
    check_period("pll_ur CLKOS", ur_os_rise, 1.0e6 / 50.0);
    check_period("pll_lr CLKOP", lr_op_rise, 1.0e6 / 300.0);
    check_phase("pll_ul CLKOS", ul_os_rise, ul_op_rise, skew_ps, 1);
    check_phase("pll_ur CLKOS", ur_os_rise, ur_op_rise, skew_ps, 5);
    check_phase("refclk", ref_rise, ur_op_rise, skew_ps, 5);
    // CPHASE 2 and FPHASE 3 is 11 eighths of the 600 MHz VCO after CLKOP
    check_phase("shifted CLKOS", sh_os_rise, sh_op_rise, 2292 + skew_ps, 1, 1);
    begin
      int stale;
      stale = 0;
      foreach (ul_os_rise[i])
        if (!ul_os_at_op_rise.exists(ul_os_rise[i]) || ul_os_at_op_rise[ul_os_rise[i]])
          stale++;
      if (stale != 0) begin
        $display("pll_check: pll_ul CLKOS rose ahead of CLKOP processes on %0d edges", stale);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS pll_check");
    else
    begin
      $display("FAIL pll_check: %0d errors", errors);
      $fatal(1, "pll_check failed");
    end
    $finish;
  end

endmodule
