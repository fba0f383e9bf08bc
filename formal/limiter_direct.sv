// ============================================================================
// limiter_direct.sv   Output power bound of the limiter
// ============================================================================

module limiter_direct #(
    parameter integer CEILING = 32767
) (
    input wire               clk,
    input wire               rst,
    input wire               in_valid,
    input wire signed [15:0] in_i,
    input wire signed [15:0] in_q,
    input wire        [15:0] in_limit
);

    wire               power_valid;
    wire        [31:0] power;
    wire               out_valid;
    wire signed [15:0] out_i;
    wire signed [15:0] out_q;
    wire               out_lim;

    dpd_limiter #(.CEILING(CEILING)) dut (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .in_limit    (in_limit),
        .power_valid (power_valid),
        .power       (power),
        .out_valid   (out_valid),
        .out_i       (out_i),
        .out_q       (out_q),
        .out_lim     (out_lim)
    );

    // Reset in the first cycle, free afterwards
    reg first_cycle = 1'b1;

    always @(posedge clk)
        first_cycle <= 1'b0;

    always @(*)
        if (first_cycle)
            assume (rst);

    // Effective limit of each sample, carried to the output
    wire [14:0]      in_bound = (in_limit > CEILING) ? 15'(CEILING) : in_limit[14:0];
    reg  [14:0]      bound_first;
    reg  [15*40-1:0] bound_line;

    always @(posedge clk) begin
        if (in_valid && !dut.valid[1])
            bound_first <= in_bound;
        bound_line <= {bound_line[15*39-1:0], bound_first};
    end

    wire [14:0] bound = bound_line[15*40-1:15*39];

    wire signed [31:0] square_i = out_i * out_i;
    wire signed [31:0] square_q = out_q * out_q;
    wire        [31:0] out_power = square_i + square_q;
    wire        [31:0] bound_power = bound * bound;

    always @(*) begin
        spacing: assert ((dut.valid[39:1] & dut.valid[40:2]) == 39'd0);
        spacing_out: assert (!(dut.valid[40] && out_valid));
        if (out_valid)
            output_bound: assert (out_power <= bound_power);
    end

endmodule
