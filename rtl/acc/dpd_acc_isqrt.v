// ============================================================================
// dpd_acc_isqrt.v   Sequential floor square root, sixteen steps
// ============================================================================

`default_nettype none

module dpd_acc_isqrt (
    input  wire        clk,
    input  wire        load,
    input  wire [31:0] radicand,
    output wire [15:0] root
);

    // The first step is taken in the load cycle, so the root is complete
    // 16 cycles after load and then holds until the next load

    reg [31:0] shift_q;
    reg [16:0] remainder_q;
    reg [15:0] root_q;
    reg  [3:0] steps_q;

    wire [31:0] shift_in     = load ? radicand : shift_q;
    wire [16:0] remainder_in = load ? 17'd0 : remainder_q;
    wire [15:0] root_in      = load ? 16'd0 : root_q;

    wire [18:0] shifted    = {remainder_in, shift_in[31:30]};
    wire [18:0] trial      = {1'b0, root_in, 2'b01};
    // bits 18:17 of a fitting difference are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] difference = {1'b0, shifted} - {1'b0, trial};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits       = ~difference[19];

    always @(posedge clk)
        if (load || steps_q != 4'd0) begin
            shift_q     <= {shift_in[29:0], 2'b00};
            remainder_q <= fits ? difference[16:0] : shifted[16:0];
            root_q      <= {root_in[14:0], fits};
            steps_q     <= load ? 4'd15 : steps_q - 4'd1;
        end

    assign root = root_q;

    initial steps_q = 4'd0;

endmodule

`default_nettype wire
