// ============================================================================
// plain_sync.v   Two-flop dpd_sync without the metastability model
// ============================================================================

`default_nettype none
`timescale 1ps/1ps

module dpd_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta   = {WIDTH{1'b0}};
    reg [WIDTH-1:0] stable = {WIDTH{1'b0}};

    always @(posedge clk) begin
        meta   <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule

`default_nettype wire
