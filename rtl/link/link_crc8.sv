module link_crc8 (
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

  for (genvar j = 0; j < 8; j++) begin : g_bit
    assign crc[j] = ^(bits & MASKS[72*j +: 72]);
  end

endmodule
