// ============================================================================
// crossing_pair.v   Handshake and Gray crossings for the crossing check
// ============================================================================

`default_nettype none

module crossing_pair #(
    parameter LOOSE        = 1,
    parameter CROSSED      = 0,
    parameter BINARY       = 0,
    parameter BINARY_WIDTH = 8,
    parameter TOGGLE       = 1
) (
    input  wire       src_clk,
    input  wire       src_valid,
    input  wire [7:0] src_data,
    input  wire       mode_valid,
    input  wire [7:0] mode_data,

    input  wire       dst_clk,
    output reg  [7:0] held_data,
    output reg  [7:0] loose_data,
    output reg  [7:0] mode_dst,
    output reg  [3:0] count_dst,
    output wire [7:0] binary_dst,
    output wire       toggle_dst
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

    // A second protocol between the same clocks
    reg       mode_request = 1'b0;
    reg [7:0] mode_hold = 8'd0;
    reg       mode_acknowledge = 1'b0;

    (* keep *) reg mode_acknowledge_meta = 1'b0;
    (* keep *) reg mode_acknowledge_src = 1'b0;

    always @(posedge src_clk) begin
        mode_acknowledge_meta <= mode_acknowledge;
        mode_acknowledge_src  <= mode_acknowledge_meta;
        if (mode_valid && mode_request == mode_acknowledge_src) begin
            mode_hold    <= mode_data;
            mode_request <= ~mode_request;
        end
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    (* keep *) reg       request_meta = 1'b0;
    (* keep *) reg       request_dst = 1'b0;
    (* keep *) reg       mode_request_meta = 1'b0;
    (* keep *) reg       mode_request_dst = 1'b0;
    (* keep *) reg [3:0] gray_meta = 4'd0;
    (* keep *) reg [3:0] gray_dst = 4'd0;

    always @(posedge dst_clk) begin
        request_meta      <= request;
        request_dst       <= request_meta;
        mode_request_meta <= mode_request;
        mode_request_dst  <= mode_request_meta;
        gray_meta         <= count_gray;
        gray_dst          <= gray_meta;
    end

    // With BINARY set, a binary count crosses bit by bit, so the check must
    // refuse it. Synthesis builds an eight-bit count from an adder and a
    // count of four bits or fewer from LUTs alone.
    generate
        if (BINARY != 0) begin : g_binary
            reg [BINARY_WIDTH-1:0] binary_count = {BINARY_WIDTH{1'b0}};

            (* keep *) reg [BINARY_WIDTH-1:0] binary_meta = {BINARY_WIDTH{1'b0}};
            (* keep *) reg [BINARY_WIDTH-1:0] binary_sync = {BINARY_WIDTH{1'b0}};

            always @(posedge src_clk)
                binary_count <= binary_count + 1'b1;

            always @(posedge dst_clk) begin
                binary_meta <= binary_count;
                binary_sync <= binary_meta;
            end

            assign binary_dst = binary_sync;
        end else begin : g_none
            assign binary_dst = 8'd0;
        end
    endgenerate

    // With TOGGLE set, a free-running src_clk toggle crosses into dst_clk as
    // the reference of the Gray pointer. Without it the check must fail.
    generate
        if (TOGGLE != 0) begin : g_toggle
            reg toggle = 1'b0;

            (* keep *) reg toggle_meta = 1'b0;
            (* keep *) reg toggle_sync = 1'b0;

            always @(posedge src_clk)
                toggle <= ~toggle;

            always @(posedge dst_clk) begin
                toggle_meta <= toggle;
                toggle_sync <= toggle_meta;
            end

            assign toggle_dst = toggle_sync;
        end else begin : g_no_toggle
            assign toggle_dst = 1'b0;
        end
    endgenerate

    always @(posedge dst_clk)
        if (request_dst != acknowledge)
            acknowledge <= request_dst;

    always @(posedge dst_clk)
        if (mode_request_dst != mode_acknowledge) begin
            mode_acknowledge <= mode_request_dst;
            mode_dst         <= mode_hold;
        end

    // With CROSSED set, the data is taken under the request of the other
    // protocol, so the check must refuse it
    generate
        if (CROSSED != 0) begin : g_crossed
            always @(posedge dst_clk)
                if (mode_request_dst != mode_acknowledge)
                    held_data <= hold;
        end else begin : g_own
            always @(posedge dst_clk)
                if (request_dst != acknowledge)
                    held_data <= hold;
        end
    endgenerate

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
