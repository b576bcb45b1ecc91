`timescale 1ps / 1ps

// The RTL and its netlist get the same random traffic on a few addresses, so
// that reads meet writes on the same word often. A netlist bit must equal the
// RTL bit wherever the RTL bit is known.
module block_check_tb;

  localparam CYCLES = 20_000;

  // the write clock is offset by 1 ps so that its edges never meet the read
  // clock, where the RTL would read old data and the RAM undefined data
  reg clock = 1'b0, write_clock = 1'b0;

  always #5_555 clock = ~clock;

  initial begin
    #1;
    forever #3_335 write_clock = ~write_clock;
  end

  reg        wide_write = 1'b0, narrow_write = 1'b0, narrow_reset = 1'b1, single_write = 1'b0;
  reg [3:0]  wide_bytes = 4'd0;
  reg [8:0]  wide_write_address = 9'd0, wide_read_address = 9'd0;
  reg [35:0] wide_write_data = 36'd0;
  reg [9:0]  narrow_address_a = 10'd0, narrow_address_b = 10'd0, single_address = 10'd0;
  reg [17:0] narrow_write_data = 18'd0, single_write_data = 18'd0, factor_a = 18'd0, factor_b = 18'd0;

  wire [35:0] wide_rtl, wide_netlist, product_rtl, product_netlist, signed_rtl, signed_netlist;
  wire [17:0] narrow_a_rtl, narrow_a_netlist, narrow_b_rtl, narrow_b_netlist, single_rtl, single_netlist;

  block_check rtl (
    .clock (clock), .write_clock (write_clock),
    .wide_write (wide_write), .wide_bytes (wide_bytes), .wide_write_address (wide_write_address),
    .wide_write_data (wide_write_data), .wide_read_address (wide_read_address), .wide_read_data (wide_rtl),
    .narrow_write (narrow_write), .narrow_address_a (narrow_address_a), .narrow_write_data (narrow_write_data),
    .narrow_read_a (narrow_a_rtl), .narrow_reset (narrow_reset), .narrow_address_b (narrow_address_b),
    .narrow_read_b (narrow_b_rtl),
    .single_write (single_write), .single_address (single_address), .single_write_data (single_write_data),
    .single_read_data (single_rtl),
    .factor_a (factor_a), .factor_b (factor_b), .product (product_rtl), .signed_product (signed_rtl)
  );

  block_check_netlist netlist (
    .clock (clock), .write_clock (write_clock),
    .wide_write (wide_write), .wide_bytes (wide_bytes), .wide_write_address (wide_write_address),
    .wide_write_data (wide_write_data), .wide_read_address (wide_read_address), .wide_read_data (wide_netlist),
    .narrow_write (narrow_write), .narrow_address_a (narrow_address_a), .narrow_write_data (narrow_write_data),
    .narrow_read_a (narrow_a_netlist), .narrow_reset (narrow_reset), .narrow_address_b (narrow_address_b),
    .narrow_read_b (narrow_b_netlist),
    .single_write (single_write), .single_address (single_address), .single_write_data (single_write_data),
    .single_read_data (single_netlist),
    .factor_a (factor_a), .factor_b (factor_b), .product (product_netlist), .signed_product (signed_netlist)
  );

  wire [197:0] from_rtl     = {wide_rtl, narrow_a_rtl, narrow_b_rtl, single_rtl, product_rtl, signed_rtl};
  wire [197:0] from_netlist = {wide_netlist, narrow_a_netlist, narrow_b_netlist, single_netlist, product_netlist,
                               signed_netlist};

  integer seed = 1, cycle, bit_index, known, writes;

  // stimulus
  always @(negedge write_clock) begin
    wide_write         <= $random(seed) % 2 == 0;
    wide_bytes         <= $random(seed);
    wide_write_address <= $random(seed) % 8;
    wide_write_data    <= {$random(seed), $random(seed)};
  end

  always @(negedge clock) begin
    wide_read_address <= $random(seed) % 8;
    narrow_write      <= $random(seed) % 2 == 0;
    narrow_address_a  <= $random(seed) % 8;
    narrow_address_b  <= $random(seed) % 8;
    narrow_write_data <= $random(seed);
    narrow_reset      <= $random(seed) % 16 == 0;
    single_write      <= $random(seed) % 2 == 0;
    single_address    <= $random(seed) % 8;
    single_write_data <= $random(seed);
    factor_a          <= $random(seed);
    factor_b          <= $random(seed);
  end

  // comparison, half a cycle after each read clock edge
  initial begin
    known  = 0;
    writes = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      for (bit_index = 0; bit_index < 198; bit_index = bit_index + 1)
        if (from_rtl[bit_index] !== 1'bx) begin
          known = known + 1;
          if (from_netlist[bit_index] !== from_rtl[bit_index])
            $fatal(1, "%0t: cycle %0d bit %0d: netlist %b, RTL %b\n  wide %h %h\n  narrow a %h %h\n  narrow b %h %h\n  single %h %h\n  product %h %h\n  signed %h %h",
                   $time, cycle, bit_index, from_netlist[bit_index], from_rtl[bit_index],
                   wide_netlist, wide_rtl, narrow_a_netlist, narrow_a_rtl, narrow_b_netlist, narrow_b_rtl,
                   single_netlist, single_rtl, product_netlist, product_rtl, signed_netlist, signed_rtl);
        end
    end
    if (known < CYCLES * 160)
      $fatal(1, "only %0d known RTL bits were compared", known);
    $display("%0d cycles, %0d known RTL bits compared", CYCLES, known);
    $display("PASS block_check_tb");
    $finish;
  end

endmodule
