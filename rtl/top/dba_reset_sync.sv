module dba_reset_sync #(
  parameter int STAGES = 3,
  parameter int DISTRIBUTION = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};

  // distribution flops
  // The synchronizer sits near the pins and host logic that drive arst_n, and
  // its output reaches thousands of flops across the die. Each stage below is
  // set by the one before it, so the reset still asserts at once, and releases
  // one cycle later, which lets the placer move the driver toward its loads.
  logic                    held;
  logic [DISTRIBUTION-1:0] stage;

  assign held = ~chain[STAGES-1];

  for (genvar i = 0; i < DISTRIBUTION; i++) begin : g_stage
    logic set;

    if (i == 0) begin : g_first
      assign set = held;
    end else begin : g_next
      assign set = stage[i-1];
    end

    always_ff @(posedge clk or posedge set)
      if (set)
        stage[i] <= 1'b1;
      else
        stage[i] <= 1'b0;
  end

  assign rst = stage[DISTRIBUTION-1];

endmodule
