module dba_reset_sync #(
  parameter int STAGES = 3,
  parameter int DISTRIBUTION = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic clocked_rst
);

  logic [STAGES-1:0] chain;

  // arst_n is 1 whenever the chain shifts, and stands in for a constant 1 for
  // the reason given at the distribution flops
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], arst_n};

  // distribution flops
  // The synchronizer sits near the pins and host logic that drive arst_n, and
  // its output reaches thousands of flops across the die. Each stage below is
  // set by the one before it, so the reset still asserts at once, and releases
  // one cycle later, which lets the placer move the driver toward its loads.
  // A stage also takes its data from the one before, which is 0 whenever it
  // is not setting, instead of a constant 0. The ECP5 packer pairs a flop
  // with the LUT that drives its data, and every constant 0 of the design
  // comes from one LUT, so a stage paired with it is placed wherever that
  // LUT goes.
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
        stage[i] <= set;
  end

  assign rst = stage[DISTRIBUTION-1];

  // clocked copy
  // clocked_rst is asserted as well as released on clk, for flops that must never change between
  // edges. It takes held through as many flops as there are distribution stages, so it falls at
  // the same edge as rst, and it rises at the second or third edge after held. held rises between
  // edges, so the first flop is a synchronizer and the copy needs at least two.
  if (DISTRIBUTION < 2) begin : g_too_short
    $error("dba_reset_sync: the clocked copy needs DISTRIBUTION of at least 2");
  end

  logic [DISTRIBUTION-1:0] clocked;

  always_ff @(posedge clk)
    clocked <= {clocked[DISTRIBUTION-2:0], held};

  assign clocked_rst = clocked[DISTRIBUTION-1];

endmodule
