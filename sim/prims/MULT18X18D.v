// ============================================================================
// MULT18X18D.v   Behavioural model of the ECP5 18 x 18 multiplier
// ============================================================================
`timescale 1ps/1ps

module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // Only the multiplier path is modelled: input, pipeline and output
    // registers, each on its own CLKn, CEn and RSTn. The signed controls
    // travel with their operand. MULT_BYPASS and the cascade timing of
    // CAS_MATCH_REG are not modelled.

    // ------------------------------------------------------------------------
    // Pins as vectors
    // ------------------------------------------------------------------------

    wire [17:0] a   = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b   = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c   = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    wire [17:0] sra = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                       SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
    wire [17:0] srb = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                       SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    function integer index_of;
        input [8*4-1:0] name;
        // "CLK2", "CE2" and "RST2" end in the digit, whose low bits are the index
        index_of = name[1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Stage selection
    // ------------------------------------------------------------------------

    localparam A_REG = REG_INPUTA_CLK != "NONE";
    localparam B_REG = REG_INPUTB_CLK != "NONE";
    localparam C_REG = REG_INPUTC_CLK != "NONE";
    localparam M_REG = REG_PIPELINE_CLK != "NONE";
    localparam P_REG = REG_OUTPUT_CLK != "NONE";

    wire a_clock = A_REG ? clocks[index_of(REG_INPUTA_CLK)]   : 1'b0;
    wire b_clock = B_REG ? clocks[index_of(REG_INPUTB_CLK)]   : 1'b0;
    wire c_clock = C_REG ? clocks[index_of(REG_INPUTC_CLK)]   : 1'b0;
    wire m_clock = M_REG ? clocks[index_of(REG_PIPELINE_CLK)] : 1'b0;
    wire p_clock = P_REG ? clocks[index_of(REG_OUTPUT_CLK)]   : 1'b0;

    wire a_enable = enables[index_of(REG_INPUTA_CE)];
    wire b_enable = enables[index_of(REG_INPUTB_CE)];
    wire c_enable = enables[index_of(REG_INPUTC_CE)];
    wire m_enable = enables[index_of(REG_PIPELINE_CE)];
    wire p_enable = enables[index_of(REG_OUTPUT_CE)];

    localparam ASYNC = RESETMODE == "ASYNC";

    wire a_reset = resets[index_of(REG_INPUTA_RST)];
    wire b_reset = resets[index_of(REG_INPUTB_RST)];
    wire c_reset = resets[index_of(REG_INPUTC_RST)];
    wire m_reset = resets[index_of(REG_PIPELINE_RST)];
    wire p_reset = resets[index_of(REG_OUTPUT_RST)];

    wire a_clear = a_reset & ASYNC;
    wire b_clear = b_reset & ASYNC;
    wire c_clear = c_reset & ASYNC;
    wire m_clear = m_reset & ASYNC;
    wire p_clear = p_reset & ASYNC;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    wire [18:0] a_in = {SIGNEDA, SOURCEA ? sra : a};
    wire [18:0] b_in = {SIGNEDB, SOURCEB ? srb : b};

    reg  [18:0] a_held = 19'h0;
    reg  [18:0] b_held = 19'h0;
    reg  [17:0] c_held = 18'h0;

    always @(posedge a_clock or posedge a_clear)
        if (a_reset) a_held <= 19'h0; else if (a_enable) a_held <= a_in;

    always @(posedge b_clock or posedge b_clear)
        if (b_reset) b_held <= 19'h0; else if (b_enable) b_held <= b_in;

    always @(posedge c_clock or posedge c_clear)
        if (c_reset) c_held <= 18'h0; else if (c_enable) c_held <= c;

    wire [18:0] a_used = A_REG ? a_held : a_in;
    wire [18:0] b_used = B_REG ? b_held : b_in;
    wire [17:0] c_used = C_REG ? c_held : c;

    // ------------------------------------------------------------------------
    // Product, pipeline and output registers
    // ------------------------------------------------------------------------

    wire signed [18:0] a_value = {a_used[18] & a_used[17], a_used[17:0]};
    wire signed [18:0] b_value = {b_used[18] & b_used[17], b_used[17:0]};
    wire signed [37:0] full    = a_value * b_value;
    wire        [36:0] product = {a_used[18] | b_used[18], full[35:0]};

    reg  [36:0] m_held = 37'h0;
    reg  [36:0] p_held = 37'h0;

    always @(posedge m_clock or posedge m_clear)
        if (m_reset) m_held <= 37'h0; else if (m_enable) m_held <= product;

    wire [36:0] m_used = M_REG ? m_held : product;

    always @(posedge p_clock or posedge p_clear)
        if (p_reset) p_held <= 37'h0; else if (p_enable) p_held <= m_used;

    wire [36:0] p_used = P_REG ? p_held : m_used;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_used;

    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_used[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_used[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_used;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_used[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_used[17:0];

endmodule
