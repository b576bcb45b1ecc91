module bank_arbiter #(
  parameter int LANES = 4,
  parameter int FORCE_AFTER = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  input  logic             host_request,
  input  logic             host_hold,
  output logic [LANES-1:0] grant,
  output logic             host_grant
);

  localparam int INDEX = $clog2(LANES);

  logic [INDEX-1:0] first;
  logic [4:0]       waited;
  logic             host_urgent;

  // the host goes last until it has lost FORCE_AFTER times, then wins for one cycle; 14 keeps a
  // read that is held once by a write of its word within 16 cycles
  assign host_urgent = waited >= 5'(FORCE_AFTER);
  assign host_grant  = host_request && !host_hold && (request == '0 || host_urgent);

  // round robin from the lane after the last winner
  logic [INDEX-1:0] winner;
  logic             found;

  always_comb begin
    winner = first;
    found  = 1'b0;
    for (int i = LANES - 1; i >= 0; i--)
      if (request[INDEX'(first + INDEX'(i))]) begin
        winner = INDEX'(first + INDEX'(i));
        found  = 1'b1;
      end
    grant = '0;
    if (found && !host_grant)
      grant[winner] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first  <= '0;
      waited <= '0;
    end else begin
      if (grant != '0)
        first <= INDEX'(winner + 1'b1);
      if (!host_request || host_grant)
        waited <= '0;
      else if (waited != '1)
        waited <= waited + 5'd1;
    end

endmodule
