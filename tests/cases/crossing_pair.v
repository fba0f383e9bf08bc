// ============================================================================
// crossing_pair.v   Handshake and Gray crossings for the crossing check
// ============================================================================

`default_nettype none

module crossing_pair #(
    parameter LOOSE = 1
) (
    input  wire       src_clk,
    input  wire       src_valid,
    input  wire [7:0] src_data,

    input  wire       dst_clk,
    output reg  [7:0] held_data,
    output reg  [7:0] loose_data,
    output reg  [3:0] count_dst
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    reg       request = 1'b0;
    reg [7:0] hold = 8'd0;
    reg       acknowledge = 1'b0;
    reg [3:0] count = 4'd0;
    reg [3:0] count_gray = 4'd0;

    (* keep *) reg acknowledge_meta = 1'b0;
    (* keep *) reg acknowledge_src = 1'b0;

    always @(posedge src_clk) begin
        acknowledge_meta <= acknowledge;
        acknowledge_src  <= acknowledge_meta;
        if (src_valid && request == acknowledge_src) begin
            hold    <= src_data;
            request <= ~request;
        end
    end

    always @(posedge src_clk) begin
        count      <= count + 4'd1;
        count_gray <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    (* keep *) reg       request_meta = 1'b0;
    (* keep *) reg       request_dst = 1'b0;
    (* keep *) reg [3:0] gray_meta = 4'd0;
    (* keep *) reg [3:0] gray_dst = 4'd0;

    always @(posedge dst_clk) begin
        request_meta <= request;
        request_dst  <= request_meta;
        gray_meta    <= count_gray;
        gray_dst     <= gray_meta;
    end

    always @(posedge dst_clk)
        if (request_dst != acknowledge) begin
            acknowledge <= request_dst;
            held_data   <= hold;
        end

    // This copy is taken in every cycle, with no enable from the request, so
    // the check must refuse it
    generate
        if (LOOSE != 0) begin : g_loose
            always @(posedge dst_clk)
                loose_data <= hold;
        end else begin : g_held
            always @(posedge dst_clk)
                loose_data <= held_data;
        end
    endgenerate

    always @(posedge dst_clk)
        count_dst <= gray_dst ^ (gray_dst >> 1) ^ (gray_dst >> 2) ^ (gray_dst >> 3);

endmodule

`default_nettype wire
