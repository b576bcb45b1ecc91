module bank_arbiter #(
  parameter int LANES = 4,
  parameter int FORCE_AFTER = 13
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  input  logic             lanes_idle,
  input  logic             host_request,
  input  logic             host_hold,
  output logic [LANES-1:0] grant,
  output logic             host_grant
);

  // the host takes a cycle in which no lane has a request for the bank at the head of its
  // queue or behind it, so that its grant does not wait for the lanes' grant flags. Once it
  // has waited FORCE_AFTER cycles, it is granted in the first cycle that no write holds, and
  // the lanes get nothing in that cycle only. A held cycle goes to the lanes, because ingest
  // may write a report row in consecutive cycles. host_hold must come from a register, like
  // host_first, so that the lane grants wait for neither the address compares nor the host grant.
  logic [4:0] waited;
  logic       host_first, lanes_blocked;

  assign lanes_blocked = host_first && !host_hold;
  assign host_grant    = host_request && !host_hold && (lanes_idle || host_first);

  // the lane with the first turn moves on in every cycle that the lanes may use, so a waiting
  // lane has it within LANES - 1 of them and no grant feeds back into the arbiter's state
  logic [LANES-1:0] first;

  always_comb begin
    grant = '0;
    for (int offset = LANES - 1; offset >= 0; offset--)
      for (int l = 0; l < LANES; l++)
        if (first[l] && request[(l + offset) % LANES]) begin
          grant = '0;
          grant[(l + offset) % LANES] = 1'b1;
        end
    if (lanes_blocked)
      grant = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first      <= LANES'(1);
      waited     <= '0;
      host_first <= 1'b0;
    end else begin
      if (!lanes_blocked)
        first <= {first[LANES-2:0], first[LANES-1]};
      // a granted host request is dropped in the next cycle, so the count needs no grant
      if (!host_request) begin
        waited     <= '0;
        host_first <= 1'b0;
      end else begin
        if (waited != '1)
          waited <= waited + 5'd1;
        host_first <= !host_grant && waited >= 5'(FORCE_AFTER - 1);
      end
    end

endmodule
