package secded_pkg;

  // Hamming bits for a data width, before the overall parity bit
  function automatic int hamming_bits(int data);
    int bits = 1;
    while ((1 << bits) < data + bits + 1)
      bits++;
    return bits;
  endfunction

  // codeword position of data bit index, skipping the powers of two
  function automatic int data_position(int index);
    int count = 0;
    for (int position = 3; position < 1024; position++)
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          return position;
        count++;
      end
    return 0;
  endfunction

endpackage

module secded_encoder #(
  parameter int DATA = 64,
  localparam int HAMMING = secded_pkg::hamming_bits(DATA),
  localparam int CHECK = HAMMING + 1
) (
  input  logic [DATA-1:0]  data,
  output logic [CHECK-1:0] check
);

  function automatic logic [HAMMING-1:0][DATA-1:0] make_masks();
    logic [HAMMING-1:0][DATA-1:0] masks;
    for (int j = 0; j < HAMMING; j++)
      for (int i = 0; i < DATA; i++)
        masks[j][i] = ((secded_pkg::data_position(i) >> j) & 1) != 0;
    return masks;
  endfunction

  localparam logic [HAMMING-1:0][DATA-1:0] MASKS = make_masks();

  logic [HAMMING-1:0] hamming;

  for (genvar j = 0; j < HAMMING; j++) begin : g_check
    assign hamming[j] = ^(data & MASKS[j]);
  end

  assign check = {^{hamming, data}, hamming};

endmodule

module secded_decoder #(
  parameter int DATA = 64,
  localparam int HAMMING = secded_pkg::hamming_bits(DATA),
  localparam int CHECK = HAMMING + 1
) (
  input  logic [DATA-1:0]  data,
  input  logic [CHECK-1:0] check,
  output logic [DATA-1:0]  corrected_data,
  output logic             corrected,
  output logic             uncorrectable
);

  function automatic logic [HAMMING-1:0][DATA-1:0] make_masks();
    logic [HAMMING-1:0][DATA-1:0] masks;
    for (int j = 0; j < HAMMING; j++)
      for (int i = 0; i < DATA; i++)
        masks[j][i] = ((secded_pkg::data_position(i) >> j) & 1) != 0;
    return masks;
  endfunction

  function automatic logic [DATA-1:0][HAMMING-1:0] make_positions();
    logic [DATA-1:0][HAMMING-1:0] positions;
    for (int i = 0; i < DATA; i++)
      positions[i] = HAMMING'(secded_pkg::data_position(i));
    return positions;
  endfunction

  // syndromes that name a codeword position, one bit per syndrome value
  function automatic logic [(1 << HAMMING)-1:0] make_reachable();
    logic [(1 << HAMMING)-1:0] reachable;
    for (int i = 0; i < (1 << HAMMING); i++)
      reachable[i] = i <= DATA + HAMMING;
    return reachable;
  endfunction

  localparam logic [HAMMING-1:0][DATA-1:0] MASKS = make_masks();
  localparam logic [DATA-1:0][HAMMING-1:0] POSITIONS = make_positions();
  localparam logic [(1 << HAMMING)-1:0] REACHABLE = make_reachable();

  logic [HAMMING-1:0] syndrome;
  logic [DATA-1:0]    flip;
  logic               parity_error;

  for (genvar j = 0; j < HAMMING; j++) begin : g_syndrome
    assign syndrome[j] = check[j] ^ ^(data & MASKS[j]);
  end

  // With the overall parity even, a nonzero syndrome marks two flips and can
  // name an intact data bit, so the correction waits for the parity.
  for (genvar i = 0; i < DATA; i++) begin : g_flip
    assign flip[i] = parity_error && syndrome == POSITIONS[i];
  end

  // a syndrome past the last codeword position can only come from three or more flips
  assign parity_error   = ^{check, data};
  assign corrected_data = data ^ flip;
  assign corrected      = parity_error && REACHABLE[syndrome];
  assign uncorrectable  = parity_error ? !REACHABLE[syndrome] : syndrome != 0;

endmodule
