// ============================================================================
// limiter_lemmas.sv   Stage invariants of the limiter pipeline
// ============================================================================

// Stage n is asserted for FIRST <= n <= LAST and assumed below FIRST. Every
// stage depends only on earlier stages, so runs that together cover 1 to 41
// prove all of them.
`define CHECK(stage, name, expr) \
    if ((stage) >= FIRST && (stage) <= LAST) name: assert (expr); \
    else if ((stage) < FIRST) name``_assumed: assume (expr)

module limiter_lemmas #(
    parameter integer CEILING = 32767,
    parameter integer FIRST   = 1,
    parameter integer LAST    = 41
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

    // ------------------------------------------------------------------------
    // Ghost copy of each sample, indexed by cycles since acceptance
    // ------------------------------------------------------------------------

    wire [14:0] in_bound = (in_limit > CEILING) ? 15'(CEILING) : in_limit[14:0];

    // The squares are formed once and then copied, so that no later stage
    // asks the solver to match two multipliers
    genvar n;
    generate
        for (n = 1; n <= 41; n = n + 1) begin : ghost
            reg signed [15:0] i;
            reg signed [15:0] q;
            reg        [14:0] bound;
            logic      [31:0] ii;
            logic      [31:0] qq;
            logic      [31:0] p;
            wire              here = (n == 41) ? out_valid : dut.valid[n];

            if (n == 1) begin : first
                wire signed [31:0] square_i = i * i;
                wire signed [31:0] square_q = q * q;

                assign ii = square_i;
                assign qq = square_q;
                assign p  = ii + qq;

                always @(posedge clk)
                    if (dut.accept) begin
                        i     <= in_i;
                        q     <= in_q;
                        bound <= in_bound;
                    end
            end else begin : next
                always @(posedge clk) begin
                    i     <= ghost[n-1].i;
                    q     <= ghost[n-1].q;
                    bound <= ghost[n-1].bound;
                    ii    <= ghost[n-1].ii;
                    qq    <= ghost[n-1].qq;
                    p     <= ghost[n-1].p;
                end
            end
        end
    endgenerate

    // Magnitude, decision and scale of each sample once they exist, kept in
    // plain shift registers (word n - 22 or n - 38 at stage n)
    reg [16*20-1:0] magnitude_line;
    reg [19:0]      scale_line;
    reg [16*4-1:0]  k_line;

    always @(posedge clk) begin
        magnitude_line <= {magnitude_line[16*19-1:0], dut.divisor_m};
        scale_line     <= {scale_line[18:0], dut.scale_m};
        k_line         <= {k_line[16*3-1:0], dut.divide_stage[8].quotient};
    end

`define MAGNITUDE(n) magnitude_line[16*((n)-22) +: 16]
`define SCALE(n)     scale_line[(n)-22]
`define K(n)         k_line[16*((n)-38) +: 16]

    // Ghost squares stay within 2^30, so p never exceeds 2^31
    generate
        for (n = 1; n <= 41; n = n + 1) begin : ghost_check
            always @(*) begin
                if (ghost[n].here) begin
                    `CHECK(n, ghost_ii, ghost[n].ii <= 32'h4000_0000);
                    `CHECK(n, ghost_qq, ghost[n].qq <= 32'h4000_0000);
                    `CHECK(n, ghost_p, ghost[n].p == ghost[n].ii + ghost[n].qq);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Data alignment
    // ------------------------------------------------------------------------

    // Samples are at least two cycles apart in every stage
    always @(*) begin
        spacing: assert ((dut.valid[39:1] & dut.valid[40:2]) == 39'd0);
        spacing_out: assert (!(dut.valid[40] && out_valid));
    end

    always @(*) begin
        if (ghost[1].here) begin
            `CHECK(1, part_1, dut.part == ghost[1].i);
            `CHECK(1, hold_q_1, dut.hold_q == ghost[1].q);
            `CHECK(1, hold_limit_1, dut.hold_limit == ghost[1].bound);
        end
        if (ghost[2].here) begin
            `CHECK(2, square_2, dut.square == ghost[2].ii);
            `CHECK(2, part_2, dut.part == ghost[2].q);
            `CHECK(2, hold_limit_2, dut.hold_limit == ghost[2].bound);
        end
        if (ghost[3].here) begin
            `CHECK(3, square_3, dut.square == ghost[3].qq);
            `CHECK(3, square_prev_3, dut.square_prev == ghost[3].ii);
            `CHECK(3, limit_3, dut.limit_2 == ghost[3].bound);
        end
        if (ghost[4].here) begin
            `CHECK(4, power_4, dut.power_3 == ghost[4].p);
            `CHECK(4, limit_4, dut.limit_3 == ghost[4].bound);
        end
    end

    generate
        for (n = 2; n <= 40; n = n + 1) begin : line_check
            if (n <= 39) begin : part_i
                always @(*)
                    if (ghost[n].here)
                        `CHECK(n, line_i, dut.part_line[16*(n-2) +: 16] == ghost[n].i);
            end
            if (n >= 3) begin : part_q
                always @(*)
                    if (ghost[n].here)
                        `CHECK(n, line_q, dut.part_line[16*(n-3) +: 16] == ghost[n].q);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Square root, after digit j in cycle 4 + j
    // ------------------------------------------------------------------------

    // Ghost square of the partial root, updated without a multiplier:
    // (2 r + b)^2 = 4 r^2 + b (4 r + 1). The solver never sees square =
    // root^2, so the root is also bounded by 3 * 2^(j-2) - 1, which keeps the
    // rounded-up magnitude within 16 bits.
    genvar j;
    generate
        for (j = 1; j <= 16; j = j + 1) begin : root_check
            localparam integer S = (j + 1) / 2;

            wire [35:0] root   = 36'(dut.root_stage[S].root);
            wire [35:0] rem    = 36'(dut.root_stage[S].rem);
            wire        digit  = dut.root_stage[S].digit;
            wire [35:0] prefix = 36'(ghost[4+j].p >> (32 - 2*j));
            wire [35:0] bound  = (j == 1) ? 36'd1 : 3 * (36'd1 << (j - 2)) - 1;
            reg  [35:0] square;
            reg  [35:0] expect_root;

            if (j == 1) begin : first
                always @(posedge clk)
                    if (dut.valid[3+j]) begin
                        square      <= 36'(digit);
                        expect_root <= 36'(digit);
                    end
            end else begin : next
                wire [35:0] root_prev = root_check[j-1].root;

                always @(posedge clk)
                    if (dut.valid[3+j]) begin
                        square      <= 4 * root_check[j-1].square
                                       + (digit ? 4 * root_prev + 1 : 36'd0);
                        expect_root <= 2 * root_prev + 36'(digit);
                    end
            end

            always @(*) begin
                if (ghost[4+j].here) begin
                    `CHECK(4+j, root_digits, root == expect_root);
                    `CHECK(4+j, root_bound, root <= bound);
                    `CHECK(4+j, root_square, square + rem == prefix);
                    `CHECK(4+j, root_no_wrap, square <= prefix);
                    `CHECK(4+j, root_rem, rem <= 2 * root);
                    `CHECK(4+j, root_limit, dut.root_stage[S].limit == ghost[4+j].bound);
                    `CHECK(4+j, root_rest, dut.root_stage[S].rest == ghost[4+j].p[33-4*S:0]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rounded-up magnitude and decision
    // ------------------------------------------------------------------------

    reg [35:0] root_21;
    reg [35:0] square_21;
    reg [35:0] rem_21;

    always @(posedge clk) begin
        root_21   <= root_check[16].root;
        square_21 <= root_check[16].square;
        rem_21    <= root_check[16].rem;
    end

    always @(*) begin
        if (ghost[21].here) begin
            `CHECK(21, magnitude_square, square_21 + rem_21 == 36'(ghost[21].p));
            `CHECK(21, magnitude_no_wrap, square_21 <= 36'(ghost[21].p));
            `CHECK(21, magnitude_rem, rem_21 <= 2 * root_21);
            `CHECK(21, magnitude_round, 36'(dut.divisor_m) == root_21 + 36'(rem_21 != 0));
            `CHECK(21, magnitude_scale, dut.scale_m == (dut.divisor_m > 16'(ghost[21].bound)));
            `CHECK(21, magnitude_limit, dut.limit_m == ghost[21].bound);
        end
        if (ghost[22].here) begin
            `CHECK(22, magnitude_held, dut.divisor_m == `MAGNITUDE(22));
            `CHECK(22, limit_held, dut.limit_m == ghost[22].bound);
        end
    end

    // ------------------------------------------------------------------------
    // Divider, after quotient bit j in cycle 21 + j
    // ------------------------------------------------------------------------

    // Ghost product of the partial quotient and m, updated without a
    // multiplier: (2 q + b) m = 2 q m + b m
    generate
        for (j = 1; j <= 16; j = j + 1) begin : divide_check
            localparam integer D = (j + 1) / 2;

            wire [47:0] rem       = 48'(dut.divide_stage[D].rem);
            wire [47:0] divisor   = 48'(`MAGNITUDE(21+j));
            wire [47:0] target    = 48'(ghost[21+j].bound) << j;
            wire        bit_j     = dut.divide_stage[D].quotient_bit;
            wire [47:0] step_m    = 48'(dut.divide_stage[D].divisor);
            wire [47:0] quotient  = (j % 2 == 1) ? 48'(dut.divide_stage[D].quotient >> 1)
                                                 : 48'(dut.divide_stage[D].quotient);
            reg  [47:0] product;
            reg  [47:0] expect_quotient;

            if (j == 1) begin : first
                always @(posedge clk)
                    if (dut.valid[20+j]) begin
                        product         <= bit_j ? step_m : 48'd0;
                        expect_quotient <= 48'(bit_j);
                    end
            end else begin : next
                always @(posedge clk)
                    if (dut.valid[20+j]) begin
                        product         <= 2 * divide_check[j-1].product + (bit_j ? step_m : 48'd0);
                        expect_quotient <= 2 * divide_check[j-1].quotient + 48'(bit_j);
                    end
            end

            if (j > 1) begin : held
                always @(*)
                    if (ghost[20+j].here)
                        `CHECK(20+j, divide_divisor, step_m == 48'(`MAGNITUDE(20+j)));
            end

            always @(*) begin
                if (ghost[21+j].here) begin
                    `CHECK(21+j, divide_scale, dut.divide_stage[D].scale == `SCALE(21+j));
                    `CHECK(21+j, divide_quotient, quotient == expect_quotient);
                    if (`SCALE(21+j)) begin
                        `CHECK(21+j, divide_product, product + rem == target);
                        `CHECK(21+j, divide_no_wrap, product <= target);
                        `CHECK(21+j, divide_rem, rem < divisor);
                    end
                end
            end
        end
    endgenerate

    always @(*)
        if (ghost[22].here)
            `CHECK(22, divide_start, !`SCALE(22) || 16'(ghost[22].bound) < `MAGNITUDE(22));

    // ------------------------------------------------------------------------
    // Scaling: every scaled part lies between zero and x k / 65536
    // ------------------------------------------------------------------------

    // The products are taken from the multiplier itself. Its operands are
    // the sample's part (line check) and k (below) in cycles 38 and 39, so
    // they hold x k without asking the solver to match two multipliers.
    reg signed [32:0] exact_i_40;
    reg signed [32:0] exact_i_41;
    reg signed [32:0] exact_q;

    always @(posedge clk) begin
        exact_i_40 <= dut.product;
        exact_i_41 <= exact_i_40;
        exact_q    <= dut.product;
    end

    function automatic toward_zero(input signed [15:0] word, input signed [32:0] exact);
        reg signed [32:0] shifted;
        begin
            shifted = $signed({word, 16'd0});
            if (exact >= 0)
                toward_zero = (shifted >= 0) && (shifted <= exact);
            else
                toward_zero = (shifted <= 0) && (shifted >= exact);
        end
    endfunction

    always @(*) begin
        if (ghost[38].here) begin
            `CHECK(38, k_held, dut.scale_k == `K(38));
            `CHECK(38, k_scale, dut.scale_8 == `SCALE(38));
        end
        if (ghost[39].here) begin
            `CHECK(39, product_k, dut.scale_k == `K(39));
            `CHECK(39, product_scale, dut.scale_8 == `SCALE(39));
        end
        if (ghost[40].here) begin
            `CHECK(40, word_scale, dut.scale_x == `SCALE(40));
            if (`SCALE(40))
                `CHECK(40, word_scaled, toward_zero(dut.word_i, exact_i_40));
            else
                `CHECK(40, word_passed, dut.word_i == ghost[40].i);
        end
        if (ghost[41].here) begin
            `CHECK(41, out_flag, out_lim == `SCALE(41));
            if (`SCALE(41)) begin
                `CHECK(41, out_scaled_i, toward_zero(out_i, exact_i_41));
                `CHECK(41, out_scaled_q, toward_zero(out_q, exact_q));
            end else begin
                `CHECK(41, out_passed_i, out_i == ghost[41].i);
                `CHECK(41, out_passed_q, out_q == ghost[41].q);
            end
        end
    end

endmodule
