// memories and multipliers in the forms the design uses, synthesized to check
// the block models against the RTL
module block_check (
  input             clock,
  input             write_clock,

  // 512 x 36, byte writes on one clock, reads on another
  input             wide_write,
  input      [3:0]  wide_bytes,
  input      [8:0]  wide_write_address,
  input      [35:0] wide_write_data,
  input      [8:0]  wide_read_address,
  output reg [35:0] wide_read_data,

  // 1,024 x 18, port A reads old data while it writes, port B reads with a reset
  input             narrow_write,
  input      [9:0]  narrow_address_a,
  input      [17:0] narrow_write_data,
  output reg [17:0] narrow_read_a,
  input             narrow_reset,
  input      [9:0]  narrow_address_b,
  output reg [17:0] narrow_read_b,

  // 1,024 x 18 on one port, read old data while it writes
  input             single_write,
  input      [9:0]  single_address,
  input      [17:0] single_write_data,
  output reg [17:0] single_read_data,

  input      [17:0] factor_a,
  input      [17:0] factor_b,
  output reg [35:0] product,
  output reg [35:0] signed_product
);

  reg [35:0] wide [0:511];
  reg [17:0] narrow [0:1023];
  reg [17:0] single [0:1023];

  always @(posedge write_clock)
    if (wide_write) begin
      if (wide_bytes[0]) wide[wide_write_address][8:0]   <= wide_write_data[8:0];
      if (wide_bytes[1]) wide[wide_write_address][17:9]  <= wide_write_data[17:9];
      if (wide_bytes[2]) wide[wide_write_address][26:18] <= wide_write_data[26:18];
      if (wide_bytes[3]) wide[wide_write_address][35:27] <= wide_write_data[35:27];
    end

  always @(posedge clock)
    wide_read_data <= wide[wide_read_address];

  always @(posedge clock) begin
    if (narrow_write)
      narrow[narrow_address_a] <= narrow_write_data;
    narrow_read_a <= narrow[narrow_address_a];
  end

  always @(posedge clock)
    if (narrow_reset)
      narrow_read_b <= 18'd0;
    else
      narrow_read_b <= narrow[narrow_address_b];

  always @(posedge clock) begin
    if (single_write)
      single[single_address] <= single_write_data;
    single_read_data <= single[single_address];
  end

  always @(posedge clock) begin
    product        <= factor_a * factor_b;
    signed_product <= $signed(factor_a) * $signed(factor_b);
  end

endmodule
