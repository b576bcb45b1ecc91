module link_activity_monitor #(
  parameter int ABSENT_CYCLES = 64,
  parameter int PRESENT_CYCLES = 256
) (
  input  logic rx_clk,

  input  logic eng_clk,
  input  logic eng_rst,
  output logic clock_present
);

  // The receive side has no reset, because the reset it would take is the one
  // this monitor drives. The divider is 8 receive cycles per level, so every
  // level lasts more than two engine cycles.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk)
    divider <= divider + 1'b1;

  // engine side
  logic toggle_sync, toggle_last;
  logic edge_seen;

  link_sync_bit u_toggle_sync (
    .clk (eng_clk),
    .in  (divider[3]),
    .out (toggle_sync)
  );

  assign edge_seen = toggle_sync != toggle_last;

  // absent after a gap of ABSENT_CYCLES, present after PRESENT_CYCLES of
  // toggling without such a gap
  logic [$clog2(ABSENT_CYCLES)-1:0]    quiet;
  logic [$clog2(PRESENT_CYCLES+1)-1:0] running;
  logic                                gap;

  assign gap = !edge_seen && quiet == $bits(quiet)'(ABSENT_CYCLES - 1);

  always_ff @(posedge eng_clk) begin
    toggle_last <= toggle_sync;

    if (eng_rst || edge_seen)
      quiet <= '0;
    else if (!gap)
      quiet <= quiet + 1'b1;

    // An engine reset alone must not reset a locked receiver, so the clock is
    // taken as present from an engine reset until a gap is seen.
    if (eng_rst) begin
      running       <= $bits(running)'(PRESENT_CYCLES);
      clock_present <= 1'b1;
    end else if (gap) begin
      running       <= '0;
      clock_present <= 1'b0;
    end else if (running == $bits(running)'(PRESENT_CYCLES)) begin
      clock_present <= 1'b1;
    end else begin
      running <= running + 1'b1;
    end
  end

endmodule
