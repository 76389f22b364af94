// ECP5 block RAM and multiplier models

`timescale 1ns/1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */

// The installed Yosys library declares DP16KD and MULT18X18D as blackboxes only, so the gate-level
// run needs these behavioural versions. They cover the modes that synth_ecp5 emits: widths 1 to 36,
// NOREG or OUTREG, the three write modes, synchronous output reset and an inverted clock.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
        DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
         DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
        DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
         DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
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
  parameter WID = 0;
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // The array holds 2,048 units of nine bits (a byte and its parity bit). Widths of 9 and more address
  // whole units, narrower widths address the data bits of the units in order. Initial contents are
  // not modelled because the design never preloads a RAM.
  logic [8:0] unit [0:2047];

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                        DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                        DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Decode the chip selects, "0bXYZ" holds CS2 in X
  localparam logic [39:0] DECODE_A = CSDECODE_A;
  localparam logic [39:0] DECODE_B = CSDECODE_B;
  wire select_a = {CSA2, CSA1, CSA0} == {DECODE_A[16], DECODE_A[8], DECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {DECODE_B[16], DECODE_B[8], DECODE_B[0]};

  initial begin
    if (RESETMODE != "SYNC")
      $display("DP16KD %m: RESETMODE %s is modelled as SYNC", RESETMODE);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: a 36-bit read port needs a 36-bit write port");
  end

  // read one port's word
  function automatic logic [35:0] read_word(input integer width, input logic [13:0] address);
    logic [35:0] word;
    integer      base, bit_index;
    word = '0;
    case (width)
      36: begin
        base = 4 * address[13:5];
        for (int k = 0; k < 4; k++) word[9*k +: 9] = unit[base + k];
      end
      18: begin
        base = 2 * address[13:4];
        for (int k = 0; k < 2; k++) word[9*k +: 9] = unit[base + k];
      end
      9: word[8:0] = unit[address[13:3]];
      default: begin
        base = (width == 4) ? 4 * address[13:2] : (width == 2) ? 2 * address[13:1] : 32'(address);
        for (int k = 0; k < width; k++) begin
          bit_index = base + k;
          word[k] = unit[bit_index / 8][bit_index % 8];
        end
      end
    endcase
    return word;
  endfunction

  // write one port's word, byte enables on the low address bits at 18 and 36 bits
  task automatic write_word(input integer width, input logic [13:0] address, input logic [35:0] word);
    integer base, bit_index;
    case (width)
      36: begin
        base = 4 * address[13:5];
        for (int k = 0; k < 4; k++) if (address[k]) unit[base + k] = word[9*k +: 9];
      end
      18: begin
        base = 2 * address[13:4];
        for (int k = 0; k < 2; k++) if (address[k]) unit[base + k] = word[9*k +: 9];
      end
      9: unit[address[13:3]] = word[8:0];
      default: begin
        base = (width == 4) ? 4 * address[13:2] : (width == 2) ? 2 * address[13:1] : 32'(address);
        for (int k = 0; k < width; k++) begin
          bit_index = base + k;
          unit[bit_index / 8][bit_index % 8] = word[k];
        end
      end
    endcase
  endtask

  logic [35:0] latch_a = '0, latch_b = '0, register_a = '0, register_b = '0;

  // port A, which also takes DIB as the upper half of a 36-bit write
  always @(posedge clock_a) begin
    if (CEA && select_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
        write_word(DATA_WIDTH_A, address_a, (DATA_WIDTH_A == 36) ? {data_b, data_a} : {18'd0, data_a});
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
      if (RSTA && REGMODE_A == "NOREG") latch_a <= '0;
    end
    if (REGMODE_A == "OUTREG" && OCEA) register_a <= RSTA ? '0 : latch_a;
  end

  // port B
  always @(posedge clock_b) begin
    if (CEB && select_b) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, {18'd0, data_b});
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
      if (RSTB && REGMODE_B == "NOREG") latch_b <= '0;
    end
    if (REGMODE_B == "OUTREG" && OCEB) register_b <= RSTB ? '0 : latch_b;
  end

  // Drive the outputs. A 36-bit read port uses DOA for its low half and DOB for its high half.
  wire [35:0] out_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [35:0] out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;
  wire [17:0] pins_a = (DATA_WIDTH_B == 36) ? out_b[17:0] : out_a[17:0];
  wire [17:0] pins_b = (DATA_WIDTH_B == 36) ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0} = pins_b;

endmodule

// Only the combinational multiplier that synth_ecp5 maps $mul to is modelled. A registered mode
// stops the run instead of simulating wrongly.
module MULT18X18D (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input CE0, CE1, CE2, CE3, CLK0, CLK1, CLK2, CLK3, RST0, RST1, RST2, RST3,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter GSR = "ENABLED";

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: registered modes are not modelled");
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [35:0] a_extended = {{18{SIGNEDA & a[17]}}, a};
  wire signed [35:0] b_extended = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] product = 36'(a_extended * b_extended);

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;

endmodule
