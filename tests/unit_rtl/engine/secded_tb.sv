module secded_tb;

  int errors = 0;
  int trials = 0;

  // one width: every single flip corrects, every double flip is caught and
  // leaves the data bits as they arrived
  `define SECDED_CHECK(WIDTH) \
  begin : check_``WIDTH \
    localparam int CHECK = secded_pkg::hamming_bits(WIDTH) + 1; \
    logic [WIDTH-1:0] data, fixed; \
    logic [CHECK-1:0] check; \
    logic [WIDTH+CHECK-1:0] word, flipped; \
    logic corrected, uncorrectable; \
    secded_encoder #(.DATA(WIDTH)) encoder (.data(data), .check(check)); \
    secded_decoder #(.DATA(WIDTH)) decoder (.data(flipped[WIDTH-1:0]), .check(flipped[WIDTH+CHECK-1:WIDTH]), \
      .corrected_data(fixed), .corrected(corrected), .uncorrectable(uncorrectable)); \
    initial begin \
      #1; \
      for (int round = 0; round < 40; round++) begin \
        data = WIDTH'({$urandom, $urandom, $urandom}); \
        #1 word = {check, data}; \
        flipped = word; \
        #1 if (fixed != data || corrected || uncorrectable) begin errors++; $display("FAIL %0d clean", WIDTH); end \
        trials++; \
        for (int a = 0; a < WIDTH + CHECK; a++) begin \
          flipped = word ^ ((WIDTH+CHECK)'(1) << a); \
          #1 if (fixed != data || !corrected || uncorrectable) begin errors++; $display("FAIL %0d flip %0d", WIDTH, a); end \
          trials++; \
          for (int b = a + 1; b < WIDTH + CHECK; b++) begin \
            flipped = word ^ ((WIDTH+CHECK)'(1) << a) ^ ((WIDTH+CHECK)'(1) << b); \
            #1 if (fixed != flipped[WIDTH-1:0] || corrected || !uncorrectable) begin \
              errors++; $display("FAIL %0d flips %0d %0d", WIDTH, a, b); \
            end \
            trials++; \
          end \
        end \
      end \
    end \
  end

  `SECDED_CHECK(64)
  `SECDED_CHECK(29)

  initial begin
    #2000000;
    $display("secded: %0d words checked", trials);
    $display("%0d passed, %0d failed", errors == 0 ? trials : 0, errors == 0 ? 0 : errors);
    if (errors != 0)
      $fatal(1, "secded mismatches");
    $finish;
  end

endmodule
