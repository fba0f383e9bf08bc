// ============================================================================
// dpd_framer.v   DAC framer with trim, limiter, mute and power
// ============================================================================

module dpd_framer #(
    parameter integer LIMIT_CEILING = 20000,
    parameter integer LATENCY       = 47
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               in_valid,
    input  wire signed [15:0] in_i,
    input  wire signed [15:0] in_q,
    input  wire               in_sat,

    input  wire signed [17:0] trim_i,
    input  wire signed [17:0] trim_q,
    input  wire        [15:0] limit,
    input  wire               mute,

    output reg                out_valid,
    output reg  signed [15:0] out_i,
    output reg  signed [15:0] out_q,
    output reg                out_lim,
    output reg                out_sat,

    output reg         [31:0] power,
    output reg         [31:0] clips,
    output reg                window_done
);

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    localparam integer TRIM_DEPTH  = 5;
    localparam integer LIMIT_DEPTH = 41;
    localparam integer POWER_DEPTH = 4;
    localparam integer DEPTH       = TRIM_DEPTH + LIMIT_DEPTH + 1;
    localparam integer MARK_DEPTH  = LIMIT_DEPTH - POWER_DEPTH;

    generate
        if (LATENCY != DEPTH) begin : latency_check
            $error("dpd_framer LATENCY must equal the pipeline depth");
        end
    endgenerate

    // The trim shares its multipliers between the I and Q parts, so a sample
    // one cycle after the last one is dropped
    reg  [TRIM_DEPTH:1] valid;
    wire                accept = in_valid & ~valid[1];

    always @(posedge clk or posedge rst) begin
        if (rst)
            valid <= {TRIM_DEPTH{1'b0}};
        else
            valid <= {valid[TRIM_DEPTH-1:1], accept};
    end

    // ------------------------------------------------------------------------
    // Trim
    // ------------------------------------------------------------------------

    // Sample and settings hold
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;
    reg signed [17:0] gain_i;
    reg signed [17:0] gain_q;
    reg        [15:0] limit_0;
    reg        [15:0] limit_2;
    reg        [15:0] limit_4;

    always @(posedge clk) begin
        if (accept) begin
            sample_i <= in_i;
            sample_q <= in_q;
            gain_i   <= trim_i;
            gain_q   <= trim_q;
            limit_0  <= limit;
        end
        if (valid[2])
            limit_2 <= limit_0;
        if (valid[4])
            limit_4 <= limit_2;
    end

    // I*gain_i and Q*gain_q first, then Q*gain_i and I*gain_q. The operand
    // registers feed the multipliers directly.
    reg  signed [15:0] across_i;
    reg  signed [15:0] across_q;

    always @(posedge clk) begin
        across_i <= accept ? in_i : sample_q;
        across_q <= accept ? in_q : sample_i;
    end

    // Products
    // The two top bits only repeat the sign of a 34-bit product
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product_i_full;
    wire signed [35:0] product_q_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [33:0] product_i = product_i_full[33:0];
    wire signed [33:0] product_q = product_q_full[33:0];

    dpd_mult #(.INPUT_REG(0)) u_product_i (
        .clk (clk),
        .a   ({{2{across_i[15]}}, across_i}),
        .b   (gain_i),
        .p   (product_i_full)
    );

    dpd_mult #(.INPUT_REG(0)) u_product_q (
        .clk (clk),
        .a   ({{2{across_q[15]}}, across_q}),
        .b   (gain_q),
        .p   (product_q_full)
    );

    // Real part subtracts, imaginary part adds
    wire        negate = valid[2];
    wire [34:0] augend = {product_i[33], product_i};
    wire [34:0] addend = {35{negate}} ^ {product_q[33], product_q};
    reg  [34:0] total;

    always @(posedge clk)
        total <= augend + addend + {34'd0, negate};

    // Round half up needs only bits 34:15 of the total
    wire [14:0]        unused_fraction = total[14:0];
    wire signed [18:0] rounded = total[34:16] + {18'd0, total[15]};
    wire               fits    = (rounded[18:15] == 4'b0000) ||
                                 (rounded[18:15] == 4'b1111);

    // Saturation, then the I part waits for the Q part
    reg  signed [15:0] trimmed;
    reg  signed [15:0] trimmed_i;

    always @(posedge clk) begin
        trimmed <= fits ? rounded[15:0] : {rounded[18], {15{~rounded[18]}}};
        if (valid[4])
            trimmed_i <= trimmed;
    end

    // ------------------------------------------------------------------------
    // Limiter
    // ------------------------------------------------------------------------

    wire               power_valid;
    wire        [31:0] power_sample;
    wire               limited_valid;
    wire signed [15:0] limited_i;
    wire signed [15:0] limited_q;
    wire               limited_lim;

    dpd_limiter #(
        .CEILING       (LIMIT_CEILING),
        .LATENCY       (LIMIT_DEPTH),
        .POWER_LATENCY (POWER_DEPTH)
    ) limiter (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (valid[TRIM_DEPTH]),
        .in_i        (trimmed_i),
        .in_q        (trimmed),
        .in_limit    (limit_4),
        .power_valid (power_valid),
        .power       (power_sample),
        .out_valid   (limited_valid),
        .out_i       (limited_i),
        .out_q       (limited_q),
        .out_lim     (limited_lim)
    );

    // ------------------------------------------------------------------------
    // Mute and output
    // ------------------------------------------------------------------------

    // Saturation flag delayed with the sample
    reg [DEPTH-2:0] sat_line;

    always @(posedge clk or posedge rst) begin
        if (rst)
            sat_line <= {(DEPTH-1){1'b0}};
        else
            sat_line <= {sat_line[DEPTH-3:0], in_sat};
    end

    // The mute is taken in every cycle, not only with a sample, so the word
    // is zero from the cycle after the mute rises
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_i     <= 16'sd0;
            out_q     <= 16'sd0;
            out_lim   <= 1'b0;
            out_sat   <= 1'b0;
        end else begin
            out_valid <= limited_valid;
            if (limited_valid) begin
                out_lim <= limited_lim;
                out_sat <= sat_line[DEPTH-2];
            end
            if (mute) begin
                out_i <= 16'sd0;
                out_q <= 16'sd0;
            end else if (limited_valid) begin
                out_i <= limited_i;
                out_q <= limited_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Power detector
    // ------------------------------------------------------------------------

    // A window ends where the power of its last sample is summed. The mark
    // travels on to the output, where the limiter flag of that sample closes
    // the clip count.
    localparam [15:0] WINDOW_LAST = 16'hFFFF;

    reg  [15:0]           window_count;
    reg  [47:0]           power_sum;
    reg  [31:0]           power_window;
    reg  [MARK_DEPTH-1:0] window_mark;
    reg  [16:0]           clip_count;

    wire                  window_end = power_valid && window_count == WINDOW_LAST;
    wire [47:0]           power_next = power_sum + {16'd0, power_sample};
    wire [16:0]           clips_next = clip_count + {16'd0, limited_lim};
    wire                  mark       = window_mark[MARK_DEPTH-1];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            window_count <= 16'd0;
            power_sum    <= 48'd0;
            power_window <= 32'd0;
            window_mark  <= {MARK_DEPTH{1'b0}};
            clip_count   <= 17'd0;
            power        <= 32'd0;
            clips        <= 32'd0;
            window_done  <= 1'b0;
        end else begin
            window_mark <= {window_mark[MARK_DEPTH-2:0], window_end};
            if (power_valid) begin
                window_count <= window_count + 16'd1;
                if (window_end) begin
                    power_window <= power_next[47:16];
                    power_sum    <= 48'd0;
                end else begin
                    power_sum    <= power_next;
                end
            end

            window_done <= limited_valid && mark;
            if (limited_valid) begin
                if (mark) begin
                    power      <= power_window;
                    clips      <= {15'd0, clips_next};
                    clip_count <= 17'd0;
                end else begin
                    clip_count <= clips_next;
                end
            end
        end
    end

endmodule
