// ============================================================================
// dpd_obs_align.v   Observation IQ correction and Lagrange delay aligner
// ============================================================================

`default_nettype none

module dpd_obs_align (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    input  wire [23:0] word,

    input  wire [17:0] m11,
    input  wire [17:0] m12,
    input  wire [17:0] m21,
    input  wire [17:0] m22,
    input  wire [15:0] dc_i,
    input  wire [15:0] dc_q,
    input  wire  [5:0] phase,

    output reg         out_valid,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg         out_full_scale
);

    // A sample takes two cycles at every stage, I in the first and Q in the
    // second. stage[k] is high in the I cycle of stage k, which is k cycles
    // after the word arrived.

    reg [15:1] stage;
    reg  [7:1] flag_delay;

    wire [11:0] word_i = word[23:12];
    wire [11:0] word_q = word[11:0];
    wire        word_full_scale = word_i == 12'h800 || word_i == 12'h7FF ||
                                  word_q == 12'h800 || word_q == 12'h7FF;

    always @(posedge clk or posedge rst)
        if (rst)
            stage <= 15'd0;
        else
            stage <= {stage[14:1], word_valid};

    // ========================================================================
    // Weight table
    // ========================================================================
    // The six weights of the phase are read in turn, one word per cycle, and
    // kept in registers. A new phase is therefore in force after 10 cycles at
    // most, well inside the settle time that every OBS_PHASE write starts.

    reg         [2:0] rom_tap;
    reg         [2:0] rom_tap_read;
    reg         [2:0] load_tap;
    reg        [17:0] load_weight;
    wire       [17:0] rom_weight;
    reg signed [17:0] weight [0:5];
    integer           t;

    dpd_obs_weights u_weights (
        .clk     (clk),
        .address ({phase, rom_tap}),
        .weight  (rom_weight)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            rom_tap      <= 3'd0;
            rom_tap_read <= 3'd7;
            load_tap     <= 3'd7;
        end else begin
            rom_tap      <= rom_tap == 3'd5 ? 3'd0 : rom_tap + 3'd1;
            rom_tap_read <= rom_tap;
            load_tap     <= rom_tap_read;
        end

    always @(posedge clk) begin
        load_weight <= rom_weight;
        for (t = 0; t < 6; t = t + 1)
            if (load_tap == t[2:0])
                weight[t] <= load_weight;
    end

    // ========================================================================
    // IQ correction
    // ========================================================================

    reg signed [11:0] code_i;
    reg signed [11:0] code_q;

    always @(posedge clk)
        if (word_valid) begin
            code_i <= word_i;
            code_q <= word_q;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            flag_delay <= 7'd0;
        else
            flag_delay <= {flag_delay[6:1], word_valid && word_full_scale};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product_i;
    wire signed [35:0] product_q;
    /* verilator lint_on UNUSEDSIGNAL */

    dpd_mult u_mult_i (
        .clk (clk),
        .a   ({{6{code_i[11]}}, code_i}),
        .b   (stage[2] ? m21 : m11),
        .p   (product_i)
    );

    dpd_mult u_mult_q (
        .clk (clk),
        .a   ({{6{code_q[11]}}, code_q}),
        .b   (stage[2] ? m22 : m12),
        .p   (product_q)
    );

    // The products of a 12-bit code need 30 bits
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [30:0] correct_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [21:0] correct_offset;
    reg signed [15:0] correct;
    reg signed [15:0] correct_first;
    wire       [15:0] offset = stage[4] ? dc_i : dc_q;

    always @(posedge clk) begin
        correct_sum    <= {product_i[29], product_i[29:0]} + {product_q[29], product_q[29:0]} + 31'sd512;
        correct_offset <= {{1{correct_sum[30]}}, correct_sum[30:10]} + {{6{offset[15]}}, offset};

        if (correct_offset > 22'sd32767)
            correct <= 16'sh7FFF;
        else if (correct_offset < -22'sd32768)
            correct <= 16'sh8000;
        else
            correct <= correct_offset[15:0];

        if (stage[6])
            correct_first <= correct;
    end

    // ========================================================================
    // Delay line
    // ========================================================================

    reg signed [15:0] line_i [0:5];
    reg signed [15:0] line_q [0:5];
    reg         [5:0] line_flag;
    integer           k;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 0; k < 6; k = k + 1) begin
                line_i[k] <= 16'sd0;
                line_q[k] <= 16'sd0;
            end
            line_flag <= 6'd0;
        end else if (stage[7]) begin
            line_i[0] <= correct_first;
            line_q[0] <= correct;
            for (k = 1; k < 6; k = k + 1) begin
                line_i[k] <= line_i[k-1];
                line_q[k] <= line_q[k-1];
            end
            line_flag <= {line_flag[4:0], flag_delay[7]};
        end

    // ========================================================================
    // Aligner products
    // ========================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product [0:5];
    /* verilator lint_on UNUSEDSIGNAL */
    genvar             tap;

    generate
        for (tap = 0; tap < 6; tap = tap + 1) begin : g_tap
            dpd_mult u_mult (
                .clk (clk),
                .a   (stage[9] ? {{2{line_q[tap][15]}}, line_q[tap]} : {{2{line_i[tap][15]}}, line_i[tap]}),
                .b   (weight[tap]),
                .p   (product[tap])
            );
        end
    endgenerate

    // ========================================================================
    // Tap sum, rounding and saturation
    // ========================================================================

    reg signed [36:0] pair_01;
    reg signed [36:0] pair_23;
    reg signed [36:0] pair_45;
    reg signed [36:0] quad;
    reg signed [36:0] pair_round;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [36:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [15:0] aligned;
    reg signed [15:0] aligned_first;
    reg         [6:0] window_flag;

    always @(posedge clk) begin
        pair_01    <= {{3{product[0][33]}}, product[0][33:0]} + {{3{product[1][33]}}, product[1][33:0]};
        pair_23    <= {{3{product[2][33]}}, product[2][33:0]} + {{3{product[3][33]}}, product[3][33:0]};
        pair_45    <= {{3{product[4][33]}}, product[4][33:0]} + {{3{product[5][33]}}, product[5][33:0]};
        quad       <= pair_01 + pair_23;
        pair_round <= pair_45 + 37'sd32768;
        total      <= quad + pair_round;

        if (total[36:31] != {6{total[36]}})
            aligned <= total[36] ? 16'sh8000 : 16'sh7FFF;
        else
            aligned <= total[31:16];

        if (stage[14])
            aligned_first <= aligned;
    end

    // The full-scale OR of the six taps is formed as the line shifts and
    // delayed to the output with the sample
    always @(posedge clk or posedge rst)
        if (rst)
            window_flag <= 7'd0;
        else
            window_flag <= {window_flag[5:0], stage[8] && |line_flag};

    // ========================================================================
    // Output
    // ========================================================================

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid      <= 1'b0;
            out_i          <= 16'd0;
            out_q          <= 16'd0;
            out_full_scale <= 1'b0;
        end else begin
            out_valid <= stage[15];
            if (stage[15]) begin
                out_i          <= aligned_first;
                out_q          <= aligned;
                out_full_scale <= window_flag[6];
            end
        end

endmodule

`default_nettype wire
