// ============================================================================
// DP16KD.v   Behavioural model of the ECP5 18 Kbit block RAM
// ============================================================================
`timescale 1ps/1ps

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // The array is held as 1024 words of 18 bits, two 9-bit bytes each, in
    // the packing that Yosys assumes for INITVAL and for the ports it maps.
    // Ports of 1, 2 and 4 bits reach only the low 8 bits of a byte, the
    // ninth being parity. In the 36-bit mode port A writes and port B reads,
    // word W being rows 2W (DIA, DOA) and 2W+1 (DIB, DOB), and ADA[3:0]
    // are the four byte enables.

    // ------------------------------------------------------------------------
    // Pins as vectors
    // ------------------------------------------------------------------------

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                       ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                       ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // "0b101" ends in the ASCII digits, whose low bits are the values
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    localparam WIDE = (DATA_WIDTH_A == 36);

    // ------------------------------------------------------------------------
    // Array and initial contents
    // ------------------------------------------------------------------------

    reg [17:0] memory [0:1023];

    wire [64*320-1:0] init_rows = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Each INITVAL row holds 16 words in 20-bit slots
    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = init_rows[20*word +: 18];

    // ------------------------------------------------------------------------
    // Address decoding by port width
    // ------------------------------------------------------------------------
    // Every width takes its row from address bits 13 to 4. Below them are the
    // byte, then the position in the byte.

    function integer base_of;
        input integer width;
        input [13:0] address;
        case (width)
            1:       base_of = 9 * address[3] + address[2:0];
            2:       base_of = 9 * address[3] + 2 * address[2:1];
            4:       base_of = 9 * address[3] + 4 * address[2];
            9:       base_of = 9 * address[3];
            default: base_of = 0;
        endcase
    endfunction

    function [17:0] mask_of;
        input integer width;
        case (width)
            1:       mask_of = 18'h00001;
            2:       mask_of = 18'h00003;
            4:       mask_of = 18'h0000F;
            9:       mask_of = 18'h001FF;
            default: mask_of = 18'h3FFFF;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------

    reg  [17:0] latch_a    = 18'h0;
    reg  [17:0] register_a = 18'h0;
    wire        reset_a    = RSTA & (RESETMODE == "ASYNC");
    reg  [17:0] old_a;
    reg  [17:0] new_a;
    reg   [8:0] row_a;
    integer     base_a;

    always @(posedge clock_a or posedge reset_a)
        if (reset_a) begin
            latch_a    <= 18'h0;
            register_a <= 18'h0;
        end else if (WIDE) begin
            // Write side of the 36-bit mode, ADA[4] unused
            if (CEA && WEA && select_a) begin
                row_a = ada[13:5];
                old_a = memory[{row_a, 1'b0}];
                new_a = {ada[1] ? dia[17:9] : old_a[17:9], ada[0] ? dia[8:0] : old_a[8:0]};
                memory[{row_a, 1'b0}] <= new_a;
                old_a = memory[{row_a, 1'b1}];
                new_a = {ada[3] ? dib[17:9] : old_a[17:9], ada[2] ? dib[8:0] : old_a[8:0]};
                memory[{row_a, 1'b1}] <= new_a;
            end
        end else begin
            if (RSTA && RESETMODE == "SYNC")
                latch_a <= 18'h0;
            else if (CEA && select_a) begin
                old_a  = memory[ada[13:4]];
                base_a = base_of(DATA_WIDTH_A, ada);
                if (WEA) begin
                    if (DATA_WIDTH_A == 18)
                        new_a = {ada[1] ? dia[17:9] : old_a[17:9], ada[0] ? dia[8:0] : old_a[8:0]};
                    else
                        new_a = (old_a & ~(mask_of(DATA_WIDTH_A) << base_a))
                              | ((dia & mask_of(DATA_WIDTH_A)) << base_a);
                    memory[ada[13:4]] <= new_a;
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= (new_a >> base_a) & mask_of(DATA_WIDTH_A);
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= (old_a >> base_a) & mask_of(DATA_WIDTH_A);
                end else
                    latch_a <= (old_a >> base_a) & mask_of(DATA_WIDTH_A);
            end
            if (RSTA && RESETMODE == "SYNC")
                register_a <= 18'h0;
            else if (OCEA)
                register_a <= latch_a;
        end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------

    reg  [35:0] latch_b    = 36'h0;
    reg  [35:0] register_b = 36'h0;
    wire        reset_b    = RSTB & (RESETMODE == "ASYNC");
    reg  [17:0] old_b;
    reg  [17:0] new_b;
    reg   [8:0] row_b;
    integer     base_b;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            latch_b    <= 36'h0;
            register_b <= 36'h0;
        end else if (WIDE) begin
            // Read side of the 36-bit mode
            if (RSTB && RESETMODE == "SYNC")
                latch_b <= 36'h0;
            else if (CEB && select_b) begin
                row_b = adb[13:5];
                latch_b <= {memory[{row_b, 1'b1}], memory[{row_b, 1'b0}]};
            end
            if (RSTB && RESETMODE == "SYNC")
                register_b <= 36'h0;
            else if (OCEB)
                register_b <= latch_b;
        end else begin
            if (RSTB && RESETMODE == "SYNC")
                latch_b <= 36'h0;
            else if (CEB && select_b) begin
                old_b  = memory[adb[13:4]];
                base_b = base_of(DATA_WIDTH_B, adb);
                if (WEB) begin
                    if (DATA_WIDTH_B == 18)
                        new_b = {adb[1] ? dib[17:9] : old_b[17:9], adb[0] ? dib[8:0] : old_b[8:0]};
                    else
                        new_b = (old_b & ~(mask_of(DATA_WIDTH_B) << base_b))
                              | ((dib & mask_of(DATA_WIDTH_B)) << base_b);
                    memory[adb[13:4]] <= new_b;
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= {18'h0, (new_b >> base_b) & mask_of(DATA_WIDTH_B)};
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= {18'h0, (old_b >> base_b) & mask_of(DATA_WIDTH_B)};
                end else
                    latch_b <= {18'h0, (old_b >> base_b) & mask_of(DATA_WIDTH_B)};
            end
            if (RSTB && RESETMODE == "SYNC")
                register_b <= 36'h0;
            else if (OCEB)
                register_b <= latch_b;
        end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire [35:0] out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;
    wire [17:0] out_a = WIDE ? out_b[17:0] : (REGMODE_A == "OUTREG") ? register_a : latch_a;
    wire [17:0] out_high = WIDE ? out_b[35:18] : out_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_high;

endmodule
