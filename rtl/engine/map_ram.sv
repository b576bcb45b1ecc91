module map_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  // two halves of 512 records, four DP16KD at 1024 x 18
  // a read that meets a write of the same address never happens, so no bypass is needed
  (* no_rw_check *)
  logic [63:0] memory [0:1023];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  // the output of a RAM that is not read is held at zero, so the ports of a link can be ORed
  always_ff @(posedge clk)
    if (!read_enable)
      read_data <= '0;
    else
      read_data <= memory[read_address];

endmodule
