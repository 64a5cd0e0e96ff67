`timescale 1ns / 1ps

// block RAM model for gate-level runs, in the two configurations that synthesis maps to: 512 words of 36 bits
// written through port A and read through port B, and 2,048 words of 9 bits on two ports that read before they write
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
         DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
         DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
         DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
         DOB1, DOB0
);

  localparam [20479:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  localparam bit WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;
  localparam bit NARROW = DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9;
  localparam int WIDTH = NARROW ? 9 : 36;
  localparam int WORDS = 18432 / WIDTH;
  localparam int ADDRESS_BITS = NARROW ? 11 : 9;

  // any other configuration stops the build rather than simulate a mode the model does not have; gate.sh turns
  // these messages into errors, because its other warnings do not stop Verilator
  if (!(WIDE || NARROW)) begin : unsupported_width
    $fatal(1, "DP16KD model: port widths %0d and %0d not modelled, only 36 and 36 or 9 and 9", DATA_WIDTH_A,
           DATA_WIDTH_B);
  end
  if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin : unsupported_register
    $fatal(1, "DP16KD model: output registers %s and %s not modelled, only NOREG", REGMODE_A, REGMODE_B);
  end
  if (!(RESETMODE == "SYNC" && ASYNC_RESET_RELEASE == "SYNC" || RESETMODE == "ASYNC" &&
        ASYNC_RESET_RELEASE == "ASYNC")) begin : unsupported_reset
    $fatal(1, "DP16KD model: reset %s with release %s not modelled, only both SYNC or both ASYNC", RESETMODE,
           ASYNC_RESET_RELEASE);
  end
  if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin : unsupported_select
    $fatal(1, "DP16KD model: chip-select decodes %s and %s not modelled, only 0b000", CSDECODE_A, CSDECODE_B);
  end
  if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin : unsupported_clock
    $fatal(1, "DP16KD model: clock inputs %s and %s not modelled, only CLKA and CLKB", CLKAMUX, CLKBMUX);
  end
  if (NARROW && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE")) begin : unsupported_write
    $fatal(1, "DP16KD model: write modes %s and %s not modelled at 9 bits", WRITEMODE_A, WRITEMODE_B);
  end
  if (INITIAL != '0) begin : unsupported_initial
    $fatal(1, "DP16KD model: initial contents other than zero are not modelled");
  end

  logic [WIDTH-1:0] words [WORDS];

  initial foreach (words[i]) words[i] = '0;

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire [ADDRESS_BITS-1:0] word_a = address_a[13 -: ADDRESS_BITS];
  wire [ADDRESS_BITS-1:0] word_b = address_b[13 -: ADDRESS_BITS];
  wire        read_a = NARROW && CEA && select_a;
  wire        read_b = CEB && select_b;
  logic [35:0] latch_a = '0, latch_b = '0;

  // the word address is the top 9 bits of AD[13:0] at 36 bits, whose AD[3:0] are byte enables, and the top 11 bits
  // at 9 bits, whose AD[2:0] are unused; a read of the word written in the same cycle returns the old word
  if (WIDE) begin : wide
    wire [35:0] write_word = {data_b, data_a};

    always @(posedge CLKA)
      if (CEA && WEA && select_a)
        for (int b = 0; b < 4; b++)
          if (address_a[b]) words[word_a][9 * b +: 9] <= write_word[9 * b +: 9];

    // port B only reads in this configuration, so a netlist that writes through it is not simulated
    always @(posedge CLKB)
      if (CEB && WEB && select_b) $fatal(1, "DP16KD model: write through port B at 36 bits is not modelled");

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
            DOA3, DOA2, DOA1, DOA0} = latch_b;
  end else begin : narrow
    always @(posedge CLKA)
      if (CEA && WEA && select_a) words[word_a] <= data_a[8:0];

    always @(posedge CLKB)
      if (CEB && WEB && select_b) words[word_b] <= data_b[8:0];

    // a synchronous reset and a write on one port in the same cycle are not modelled, and synthesis ties them apart
    if (RESETMODE == "SYNC") begin : reset_check
      always @(posedge CLKA) if (RSTA && CEA && WEA) $fatal(1, "DP16KD model: reset during a write on port A");
      always @(posedge CLKB) if (RSTB && CEB && WEB) $fatal(1, "DP16KD model: reset during a write on port B");
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
            DOA1, DOA0} = latch_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0} = latch_b[17:0];
  end

  // the output latches clear on reset whether or not the port is enabled
  if (RESETMODE == "ASYNC") begin : async_reset
    always @(posedge CLKA or posedge RSTA)
      if (RSTA) latch_a <= '0;
      else if (read_a) latch_a <= 36'(words[word_a]);

    always @(posedge CLKB or posedge RSTB)
      if (RSTB) latch_b <= '0;
      else if (read_b) latch_b <= 36'(words[word_b]);
  end else begin : sync_reset
    always @(posedge CLKA)
      if (RSTA) latch_a <= '0;
      else if (read_a) latch_a <= 36'(words[word_a]);

    always @(posedge CLKB)
      if (RSTB) latch_b <= '0;
      else if (read_b) latch_b <= 36'(words[word_b]);
  end

endmodule
