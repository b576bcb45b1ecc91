module link_sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // each bit crosses alone; callers pass only independent bits or Gray codes
  (* async_reg = "true" *) logic [WIDTH-1:0] first;
  (* async_reg = "true" *) logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    first  <= in;
    second <= first;
  end

  assign out = second;

endmodule
