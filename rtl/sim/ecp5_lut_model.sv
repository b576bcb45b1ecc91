// behavioural model of the ECP5 LUT4, simulation only
/* verilator lint_off DECLFILENAME */

module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);

  // A table index would become a ROM in yosys, whose registered read the equivalence check cannot
  // follow, so the table is read through a tree of two-way selects.
  logic [7:0] half;
  logic [3:0] quarter;
  logic [1:0] pair;

  assign half    = D ? INIT[15:8] : INIT[7:0];
  assign quarter = C ? half[7:4] : half[3:0];
  assign pair    = B ? quarter[3:2] : quarter[1:0];
  assign Z       = A ? pair[1] : pair[0];

endmodule
