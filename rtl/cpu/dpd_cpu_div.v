// ============================================================================
// dpd_cpu_div.v   Iterative 32-bit divider, two quotient bits per cycle
// ============================================================================

`default_nettype none

module dpd_cpu_div (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        take,
    input  wire        op_signed,
    input  wire [31:0] dividend,
    input  wire [31:0] divisor,
    output reg         running,
    output reg         finished,
    output wire [31:0] quotient,
    output wire [31:0] remainder
);

    reg   [3:0] count;
    reg  [31:0] quotient_abs;
    reg  [31:0] remainder_abs;
    reg  [31:0] divisor_abs;
    reg         negate_quotient;
    reg         negate_remainder;
    reg         last_valid;
    reg  [31:0] last_dividend;
    reg  [31:0] last_divisor;
    reg         last_signed;

    // A division of the operands of the last one, as in the DIVU and REMU
    // pair of a software 64-bit divide, takes its result from that one
    wire repeated = last_valid && dividend == last_dividend && divisor == last_divisor &&
                    op_signed == last_signed;

    wire dividend_negative = op_signed && dividend[31];
    wire divisor_negative  = op_signed && divisor[31];

    // Two restoring steps. The remainder stays below the divisor, so a
    // shifted remainder at or above 2^32 always fits and its difference
    // wraps to the right value.
    wire [32:0] shifted_1    = {remainder_abs, quotient_abs[31]};
    wire [32:0] difference_1 = {1'b0, shifted_1[31:0]} - {1'b0, divisor_abs};
    wire        fits_1       = shifted_1[32] || !difference_1[32];
    wire [31:0] remainder_1  = fits_1 ? difference_1[31:0] : shifted_1[31:0];

    wire [32:0] shifted_2    = {remainder_1, quotient_abs[30]};
    wire [32:0] difference_2 = {1'b0, shifted_2[31:0]} - {1'b0, divisor_abs};
    wire        fits_2       = shifted_2[32] || !difference_2[32];
    wire [31:0] remainder_2  = fits_2 ? difference_2[31:0] : shifted_2[31:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            running    <= 1'b0;
            finished   <= 1'b0;
            count      <= 4'd0;
            last_valid <= 1'b0;
        end else if (start) begin
            running    <= !repeated;
            finished   <= repeated;
            count      <= 4'd0;
            last_valid <= 1'b1;
        end else if (running) begin
            count <= count + 4'd1;
            if (count == 4'd15) begin
                running  <= 1'b0;
                finished <= 1'b1;
            end
        end else if (take) begin
            finished <= 1'b0;
        end

    // A zero divisor gives all ones and the dividend, so the quotient keeps
    // its sign only then
    always @(posedge clk)
        if (start && !repeated) begin
            quotient_abs     <= dividend_negative ? -dividend : dividend;
            remainder_abs    <= 32'd0;
            divisor_abs      <= divisor_negative ? -divisor : divisor;
            negate_quotient  <= (dividend_negative ^ divisor_negative) && divisor != 32'd0;
            negate_remainder <= dividend_negative;
            last_dividend    <= dividend;
            last_divisor     <= divisor;
            last_signed      <= op_signed;
        end else if (running) begin
            quotient_abs  <= {quotient_abs[29:0], fits_1, fits_2};
            remainder_abs <= remainder_2;
        end

    assign quotient  = negate_quotient  ? -quotient_abs  : quotient_abs;
    assign remainder = negate_remainder ? -remainder_abs : remainder_abs;

endmodule

`default_nettype wire
