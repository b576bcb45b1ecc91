`timescale 1ps / 1ps

// behavioural model of the ECP5 EHXPLLL, simulation only
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
/* verilator lint_off WAITCONST */

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // divider of the output that closes the loop
  function automatic int feedback_div();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP": return CLKOP_DIV;
      "CLKOS", "INT_OS": return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default: return 0;
    endcase
  endfunction

  function automatic int feedback_phase();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS": return 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      "CLKOS2", "INT_OS2": return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      "CLKOS3", "INT_OS3": return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
      default: return 8 * CLKOP_CPHASE + CLKOP_FPHASE;
    endcase
  endfunction

  localparam int FB_DIV = feedback_div();
  localparam int FB_PHASE = feedback_phase();

  initial begin
    if (FB_DIV == 0)
      $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE == "ENABLED")
      $fatal(1, "%m: dynamic phase adjustment is not modelled");
  end

  // reference tracking
  // The loop acquires after three input periods that agree within 0.1%, and
  // drops lock when a period moves by more than 1% or the input stops for
  // two periods.
  logic   held_in_reset;
  logic   acquired = 1'b0;
  int     epoch = 0;
  longint start_time = 0;
  longint reference_period = 0;

  assign held_in_reset = (PLLRST_ENA == "ENABLED" && RST === 1'b1)
                      || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  function automatic bit close(longint a, longint b, longint tolerance);
    longint difference;
    difference = a > b ? a - b : b - a;
    return difference * tolerance <= b;
  endfunction

  task automatic check_range(longint period);
    real pfd_mhz, vco_mhz;
    pfd_mhz = 1.0e6 / (real'(period) * CLKI_DIV);
    vco_mhz = pfd_mhz * CLKFB_DIV * FB_DIV;
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
      $fatal(1, "%m: PFD %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $fatal(1, "%m: VCO %0.3f MHz is outside 400 to 800 MHz", vco_mhz);
  endtask

  initial begin
    longint last_edge, candidate, period, timeout;
    int stable, lock_count;
    bit clock_edge;
    LOCK      = 1'b0;
    last_edge = -1;
    candidate = 0;
    stable    = 0;
    lock_count = 0;
    forever begin
      timeout = acquired ? 2 * reference_period : 1_000_000;
      clock_edge = 1'b0;
      fork
        begin
          @(posedge CLKI or posedge held_in_reset);
          clock_edge = 1'b1;
        end
        #(timeout);
      join_any
      disable fork;

      if (held_in_reset || !clock_edge) begin
        if (held_in_reset)
          wait (!held_in_reset);
        acquired  = 1'b0;
        LOCK      = 1'b0;
        stable    = 0;
        last_edge = -1;
      end else begin
        period = $time - last_edge;
        if (last_edge < 0) begin
          stable = 0;
        end else if (acquired && !close(period, reference_period, 100)) begin
          acquired  = 1'b0;
          LOCK      = 1'b0;
          stable    = 1;
          candidate = period;
        end else if (!acquired) begin
          if (stable > 0 && close(period, candidate, 1000)) begin
            stable++;
            if (stable == 3) begin
              check_range(period);
              reference_period = period;
              start_time       = $time;
              epoch            = epoch + 1;
              acquired         = 1'b1;
              lock_count       = 0;
            end
          end else begin
            candidate = period;
            stable    = 1;
          end
        end else if (lock_count < PLL_LOCK_DELAY) begin
          lock_count++;
        end else begin
          LOCK = 1'b1;
        end
        last_edge = $time;
      end
    end
  end

  // outputs
  // Edge k of an output lies at start_time + (k * half + offset) / denominator,
  // all in exact integers, so edges that coincide in theory coincide in time.
  localparam longint DENOMINATOR = 16 * CLKFB_DIV * FB_DIV;

  function automatic int phase_offset(int divider, int cphase, int fphase);
    int eighths;
    eighths = 8 * cphase + fphase - FB_PHASE;
    eighths = eighths % (8 * divider);
    return eighths < 0 ? eighths + 8 * divider : eighths;
  endfunction

  logic clkop_raw, clkos_raw, clkos2_raw, clkos3_raw;

  ehxplll_output #(
    .DIVIDER     (CLKOP_DIV),
    .OFFSET      (phase_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)),
    .CLKI_DIV    (CLKI_DIV),
    .DENOMINATOR (DENOMINATOR),
    .LEADING     (1)
  ) op (
    .enable (CLKOP_ENABLE == "ENABLED"),
    .run    (acquired),
    .epoch  (epoch),
    .start  (start_time),
    .period (reference_period),
    .clk    (clkop_raw)
  );

  ehxplll_output #(
    .DIVIDER     (CLKOS_DIV),
    .OFFSET      (phase_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE)),
    .CLKI_DIV    (CLKI_DIV),
    .DENOMINATOR (DENOMINATOR),
    .LEADING     (0)
  ) os (
    .enable (CLKOS_ENABLE == "ENABLED"),
    .run    (acquired),
    .epoch  (epoch),
    .start  (start_time),
    .period (reference_period),
    .clk    (clkos_raw)
  );

  ehxplll_output #(
    .DIVIDER     (CLKOS2_DIV),
    .OFFSET      (phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)),
    .CLKI_DIV    (CLKI_DIV),
    .DENOMINATOR (DENOMINATOR),
    .LEADING     (0)
  ) os2 (
    .enable (CLKOS2_ENABLE == "ENABLED"),
    .run    (acquired),
    .epoch  (epoch),
    .start  (start_time),
    .period (reference_period),
    .clk    (clkos2_raw)
  );

  ehxplll_output #(
    .DIVIDER     (CLKOS3_DIV),
    .OFFSET      (phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)),
    .CLKI_DIV    (CLKI_DIV),
    .DENOMINATOR (DENOMINATOR),
    .LEADING     (0)
  ) os3 (
    .enable (CLKOS3_ENABLE == "ENABLED"),
    .run    (acquired),
    .epoch  (epoch),
    .start  (start_time),
    .period (reference_period),
    .clk    (clkos3_raw)
  );

  assign CLKOP    = clkop_raw;
  assign CLKOS    = clkos_raw;
  assign CLKOS2   = clkos2_raw;
  assign CLKOS3   = clkos3_raw;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ? clkos_raw
                  : FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? clkos2_raw
                  : FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? clkos3_raw
                  : clkop_raw;

endmodule


module ehxplll_output #(
  parameter int     DIVIDER     = 8,
  parameter int     OFFSET      = 0,
  parameter int     CLKI_DIV    = 1,
  parameter longint DENOMINATOR = 16,
  parameter bit     LEADING     = 1
) (
  input  logic   enable,
  input  logic   run,
  input  int     epoch,
  input  longint start,
  input  longint period,
  output logic   clk
);

  // Outputs other than the leading one change in the NBA region, so where
  // their edges coincide with the leading output they follow it, as the
  // output of a CLKDIVF follows its edge clock.
  logic level = 1'b0;

  if (LEADING) begin : g_leading
    assign clk = level;
  end else begin : g_following
    initial clk = 1'b0;
    always @(level)
      clk <= level;
  end

  initial begin
    forever begin
      int     own_epoch;
      longint half, offset, count, edge_time;
      wait (run && enable);
      own_epoch = epoch;
      half      = 64'(8 * CLKI_DIV * DIVIDER) * period;
      offset    = 64'(2 * CLKI_DIV * OFFSET) * period;
      count     = 0;
      while (run && epoch == own_epoch) begin
        edge_time = start + (count * half + offset) / DENOMINATOR;
        if (edge_time > $time)
          #(edge_time - $time);
        if (!run || epoch != own_epoch)
          break;
        level = count[0] == 1'b0;
        count++;
      end
      level = 1'b0;
    end
  end

endmodule
