// ============================================================================
// hold_pair.v   Register pair across a clock delayed in LUTs
// ============================================================================

module hold_pair #(
    parameter STAGES = 8,
    parameter LATE   = "capture"
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Clock delay line
    (* keep *) wire [STAGES:0] tap;
    assign tap[0] = clk;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : g_stage
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (
                .A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1])
            );
        end
    endgenerate

    wire launch_clk  = (LATE == "launch")  ? tap[STAGES] : clk;
    wire capture_clk = (LATE == "capture") ? tap[STAGES] : clk;

    // Reference pair on the undelayed clock
    reg first;
    reg echo;

    always @(posedge clk) begin
        first <= d;
        echo  <= first;
    end

    // Pair under test, with no logic between
    reg launch;
    reg capture;

    always @(posedge launch_clk)
        launch <= first;

    always @(posedge capture_clk)
        capture <= launch;

    assign q = capture ^ echo;

endmodule
