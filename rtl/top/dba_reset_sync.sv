module dba_reset_sync #(
  parameter int STAGES = 3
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

  assign rst = ~chain[STAGES-1];

endmodule
