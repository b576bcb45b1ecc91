module link_crc8 (
  input  logic        clk,
  input  logic        load,
  input  logic [71:0] bits,
  output logic [7:0]  crc
);

  // The CRC is linear with a zero start, so each check bit is the parity of a
  // fixed subset of the input. The bit-serial form maps to a deep chain.
  function automatic logic [575:0] crc_masks();
    logic [575:0] masks;
    logic [7:0]   column;
    masks = '0;
    for (int i = 0; i < 72; i++) begin
      column = dba_pkg::crc8_word(72'(1) << i);
      for (int j = 0; j < 8; j++)
        masks[72*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [575:0] MASKS = crc_masks();

  // Two registered steps, each at most two LUT levels: the parity of every
  // 18-bit group (at most 11 mask bits) when load is high, then the parity of
  // the four groups. crc follows the bits of a load two cycles later, and
  // holds while load stays low.
  logic [7:0][3:0] partial;

  for (genvar j = 0; j < 8; j++) begin : g_bit
    for (genvar g = 0; g < 4; g++) begin : g_group
      always_ff @(posedge clk)
        if (load)
          partial[j][g] <= ^(bits[18*g +: 18] & MASKS[72*j + 18*g +: 18]);
    end

    always_ff @(posedge clk)
      crc[j] <= ^partial[j];
  end

endmodule
