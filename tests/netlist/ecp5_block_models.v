`timescale 1ps / 1ps

// Four-state models of the ECP5 flip-flop, block RAM and multiplier for the
// gate-level run. The yosys simulation library declares the block RAM and
// multiplier as empty black boxes, and its TRELLIS_FF builds each instance
// from generate blocks, which Icarus elaborates in a time that grows with the
// square of the instance count (over 20 minutes for this design). Only the
// modes that synth_ecp5 writes are modelled and any other setting stops the
// run.

// TRELLIS_FF as in the yosys model, with its generate blocks folded into
// constant conditions and the clock read directly. The netlist renames the
// cells to TRELLIS_FF_MODEL so that the yosys library can be read beside it.
// NETLIST_X_INIT starts every flop unknown except those marked RTL_INIT, whose
// register has an initial value in the RTL.
module TRELLIS_FF_MODEL (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);

  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";
  parameter RTL_INIT = 0;

  localparam SET = REGSET == "SET";

  wire async_lsr = SRMODE == "ASYNC" ? (LSRMUX == "INV" ? ~LSR : LSR) : 1'b0;

  initial begin
    if (CLKMUX != "CLK" || LSRMODE == "PRLD")
      $fatal(1, "%m: inverted clock and preload are not modelled");
`ifdef NETLIST_X_INIT
    Q = RTL_INIT ? SET : 1'bx;
`else
    Q = SET;
`endif
  end

  always @(posedge CLK or posedge async_lsr)
    if (LSRMUX == "INV" ? ~LSR : LSR)
      Q <= SET;
    else if (CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE)
      Q <= DI;

endmodule


module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";

  parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0;
  parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0;
  parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0;
  parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0;
  parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0;
  parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0;
  parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0;
  parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0;
  parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0;
  parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0;
  parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0;
  parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0;
  parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0;
  parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0;
  parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0;
  parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0;

  localparam [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // The array is 1,024 words of 18 bits, each INITVAL holding 16 words in
  // 20-bit fields. A 36-bit port is write-only on A and read-only on B, and
  // reaches an even and odd word pair, A data and outputs in the even word.
  localparam WIDE = DATA_WIDTH_A == 36;

  reg [17:0] memory [0:1023];
  integer    index;

  initial begin
    if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "%m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: chip-select decodes other than 0b000 are not modelled");
    if (WIDE && WRITEMODE_A != "NORMAL")
      $fatal(1, "%m: write modes of the 36-bit port are not modelled");
    for (index = 0; index < 1024; index = index + 1)
      memory[index] = INIT[20 * index +: 18];
  end

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Words are addressed by bits 13:4 (18-bit port) or 13:5 (36-bit pair),
  // and the low address bits are byte enables while writing.
  wire [9:0] word_a = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
  wire [9:0] word_b = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];
  wire [3:0] bytes_a = WIDE ? address_a[3:0] : {2'b00, address_a[1:0]};
  wire [3:0] bytes_b = {2'b00, address_b[1:0]};

  function [35:0] byte_mask(input [3:0] bytes);
    byte_mask = {{9{bytes[3]}}, {9{bytes[2]}}, {9{bytes[1]}}, {9{bytes[0]}}};
  endfunction

  // output latches, with the bits that met a write of the other port
  reg [35:0] out_a, out_b, clash_a, clash_b;

  // rdinit zero: synth_ecp5 relies on the output latches starting at zero
  initial begin
    out_a   = 36'd0;
    out_b   = 36'd0;
    clash_a = 36'd0;
    clash_b = 36'd0;
  end

  wire [35:0] shown_a = (out_a & ~clash_a) | ({36{1'bx}} & clash_a);
  wire [35:0] shown_b = (out_b & ~clash_b) | ({36{1'bx}} & clash_b);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? shown_b[17:0] : shown_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? shown_b[35:18] : shown_b[17:0];

  // Reads and writes of the two ports in one time step meet on the same word
  // only through these records. A read that meets a write of the other port
  // returns unknown bits in the written bytes, whichever port runs first,
  // because the array gives undefined data there.
  time       read_time_a, read_time_b, write_time_a, write_time_b;
  reg  [9:0] read_word_a, read_word_b, write_word_a, write_word_b;
  reg [35:0] write_mask_a, write_mask_b;

  initial begin
    read_time_a  = ~64'd0;
    read_time_b  = ~64'd0;
    write_time_a = ~64'd0;
    write_time_b = ~64'd0;
  end

  function [35:0] overlap(input [9:0] read_word, input [9:0] write_word, input [35:0] mask);
    overlap = read_word == write_word ? mask : (read_word != write_word ? 36'd0 : {36{1'bx}});
  endfunction

  function [35:0] enabled_bytes(input enable, input [35:0] mask);
    enabled_bytes = enable === 1'b1 ? mask : (enable === 1'b0 ? 36'd0 : {36{1'bx}} & mask);
  endfunction

  function [17:0] merge(input [17:0] old, input [17:0] data, input [17:0] mask);
    merge = (old & ~mask) | (data & mask);
  endfunction

  reg [35:0] old_a, old_b;

  // port A, the write port of a 36-bit RAM
  always @(posedge clock_a) begin
    if (RESETMODE == "SYNC" && RSTA === 1'b1) begin
      out_a   <= 36'd0;
      clash_a <= 36'd0;
    end

    if (CEA !== 1'b0 && select_a) begin
      old_a        = {memory[word_a | 10'd1], memory[word_a]};
      write_mask_a = enabled_bytes(WEA, byte_mask(bytes_a));

      if (write_mask_a !== 36'd0) begin
        write_time_a = $time;
        write_word_a = word_a;
        if (read_time_b == $time)
          clash_b <= overlap(read_word_b, word_a, WIDE ? write_mask_a : {18'd0, write_mask_a[17:0]});
        memory[word_a] <= merge(old_a[17:0], data_a, write_mask_a[17:0]);
        if (WIDE)
          memory[word_a | 10'd1] <= merge(old_a[35:18], data_b, write_mask_a[35:18]);
      end

      if (!WIDE && !(RESETMODE == "SYNC" && RSTA === 1'b1)) begin
        read_time_a = $time;
        read_word_a = word_a;
        if (WEA === 1'b0 || WRITEMODE_A == "READBEFOREWRITE")
          out_a <= {18'd0, old_a[17:0]};
        else if (WEA !== 1'b1)
          out_a <= {18'd0, {18{1'bx}}};
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= {18'd0, merge(old_a[17:0], data_a, write_mask_a[17:0])};
        clash_a <= write_time_b == $time ? overlap(word_a, write_word_b, {18'd0, write_mask_b[17:0]}) : 36'd0;
      end
    end
  end

  // port B, the read port of a 36-bit RAM
  always @(posedge clock_b) begin
    if (RESETMODE == "SYNC" && RSTB === 1'b1) begin
      out_b   <= 36'd0;
      clash_b <= 36'd0;
    end

    if (CEB !== 1'b0 && select_b) begin
      if (WIDE && WEB !== 1'b0)
        $fatal(1, "%m: a write on the read port of a 36-bit RAM is not modelled");
      old_b        = {memory[word_b | 10'd1], memory[word_b]};
      write_mask_b = WIDE ? 36'd0 : enabled_bytes(WEB, byte_mask(bytes_b));

      if (write_mask_b !== 36'd0) begin
        write_time_b = $time;
        write_word_b = word_b;
        if (read_time_a == $time)
          clash_a <= overlap(read_word_a, word_b, {18'd0, write_mask_b[17:0]});
        memory[word_b] <= merge(old_b[17:0], data_b, write_mask_b[17:0]);
      end

      if (!(RESETMODE == "SYNC" && RSTB === 1'b1)) begin
        read_time_b = $time;
        read_word_b = word_b;
        if (WIDE)
          out_b <= old_b;
        else if (WEB === 1'b0 || WRITEMODE_B == "READBEFOREWRITE")
          out_b <= {18'd0, old_b[17:0]};
        else if (WEB !== 1'b1)
          out_b <= {18'd0, {18{1'bx}}};
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= {18'd0, merge(old_b[17:0], data_b, write_mask_b[17:0])};
        if (write_time_a == $time)
          clash_b <= overlap(word_b, write_word_a, WIDE ? write_mask_a : {18'd0, write_mask_a[17:0]});
        else
          clash_b <= 36'd0;
      end
    end
  end

  // asynchronous output reset
  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") begin
      out_a   <= 36'd0;
      clash_a <= 36'd0;
    end

  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      out_b   <= 36'd0;
      clash_b <= 36'd0;
    end

endmodule


module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter GSR = "ENABLED";
  parameter RESETMODE = "SYNC";

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "%m: only the combinational multiplier is modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] shift_a = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                         SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] shift_b = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                         SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  wire [17:0] operand_a = SOURCEA ? shift_a : a;
  wire [17:0] operand_b = SOURCEB ? shift_b : b;

  wire signed [18:0] wide_a = {SIGNEDA & operand_a[17], operand_a};
  wire signed [18:0] wide_b = {SIGNEDB & operand_b[17], operand_b};
  wire signed [37:0] product = wide_a * wide_b;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;

  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = operand_a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = operand_b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = operand_a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = operand_b;

endmodule
