// ============================================================================
// dpd_correlator.v   Capture cross-correlation and lag estimate
// ============================================================================

`default_nettype none

module dpd_correlator (
    input  wire               clk,
    input  wire               rst,

    input  wire               start,
    input  wire        [14:0] length,
    output wire               busy,
    output reg                done,

    output reg                rd_en,
    output reg         [13:0] rd_ref_addr,
    output reg         [13:0] rd_obs_addr,
    input  wire        [23:0] ref_sample,
    input  wire        [23:0] obs_sample,

    output reg                interior,
    output reg                correlated,
    output reg                powered,
    output reg  signed  [4:0] lag,
    output reg  signed  [6:0] fraction,
    output reg         [25:0] ref_energy,
    output reg         [25:0] obs_energy,

    input  wire         [4:0] result_index,
    output wire        [51:0] result_r,
    output wire        [51:0] result_p
);

    localparam [3:0] ST_IDLE    = 4'd0;
    localparam [3:0] ST_PRELOAD = 4'd1;
    localparam [3:0] ST_ROWS    = 4'd2;
    localparam [3:0] ST_DRAIN   = 4'd3;
    localparam [3:0] ST_LAGS    = 4'd4;
    localparam [3:0] ST_ENERGY  = 4'd5;
    localparam [3:0] ST_WAIT    = 4'd6;
    localparam [3:0] ST_CURVE   = 4'd7;
    localparam [3:0] ST_SLOPE   = 4'd8;
    localparam [3:0] ST_OFFSET  = 4'd9;
    localparam [3:0] ST_DIVIDE  = 4'd10;
    localparam [3:0] ST_FINISH  = 4'd11;

    localparam integer LAGS = 17;

    reg  [3:0] state;

    assign busy = state != ST_IDLE;

    // ========================================================================
    // Sample window
    // ========================================================================
    // window holds z(k-8) to z(k+8) of row k and sample holds a(k), both
    // reduced to 12 bits. Entry j is {I, Q} at bits 24*j.

    reg [24*LAGS-1:0] window;
    reg        [23:0] sample;
    reg        [23:0] next_z;
    reg        [23:0] next_a;
    reg         [1:0] read_pipe;
    reg         [3:0] phase;
    reg        [14:0] rows_left;
    reg        [13:0] row;
    reg         [5:0] count;

    // ========================================================================
    // Multipliers
    // ========================================================================
    // Three pairs. In a row, pair p takes items 6p to 6p+5 two cycles each,
    // the real part in the even cycle and the imaginary part in the odd one.
    // Items 0 to 16 are the lags -8 to 8 and item 17 is the two energies.
    // After the rows the six products square R(l) in 13-bit pieces.

    reg  [17:0] op_a [0:5];
    reg  [17:0] op_b [0:5];
    wire [35:0] product [0:5];

    wire        issue_row = state == ST_ROWS;
    reg         issue_post;
    reg   [1:0] row_pipe;
    reg   [2:0] post_pipe;

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_mult
            dpd_mult #(.INPUT_REG(1)) u_mult (
                .clk (clk),
                .a   (op_a[m]),
                .b   (op_b[m]),
                .p   (product[m])
            );
        end
    endgenerate

    function [17:0] extend12;
        input [11:0] value;
        extend12 = {{6{value[11]}}, value};
    endfunction

    // Post operands, R(l) of the current lag or the two energies
    reg  [25:0] post_re;
    reg  [25:0] post_im;
    reg         post_energy;

    // The window side of every pair is (zi, zq) of its item and the sample
    // side is shared: (ai, aq) for the real part, (-aq, ai) for the
    // imaginary part, so that both sums are plain additions. Pair 2's last
    // item squares z(k) and then a(k).
    reg  [23:0] pick [0:2];
    reg  [17:0] shared_first;
    reg  [17:0] shared_second;

    wire energy_item = phase[3:1] == 3'd5;

    integer p;
    integer j;
    integer n;

    always @* begin
        for (p = 0; p < 3; p = p + 1) begin
            pick[p] = 24'd0;
            for (j = 0; j < 6; j = j + 1)
                if ({29'd0, phase[3:1]} == j && 6 * p + j < LAGS)
                    pick[p] = window[24*((6*p+j) % LAGS) +: 24];
        end
        if (energy_item)
            pick[2] = phase[0] ? sample : window[24*8 +: 24];

        shared_first  = phase[0] ? 18'd0 - extend12(sample[11:0]) : extend12(sample[23:12]);
        shared_second = phase[0] ? extend12(sample[23:12]) : extend12(sample[11:0]);
    end

    always @* begin
        for (n = 0; n < 6; n = n + 1) begin
            op_a[n] = 18'd0;
            op_b[n] = 18'd0;
        end

        if (issue_post && !post_energy) begin
            // P = hh << 26 + hl << 13 + ll for both parts, with 2*l as operand
            op_a[0] = {{5{post_re[25]}}, post_re[25:13]};
            op_b[0] = {{5{post_re[25]}}, post_re[25:13]};
            op_a[1] = {{5{post_re[25]}}, post_re[25:13]};
            op_b[1] = {4'd0, post_re[12:0], 1'b0};
            op_a[2] = {5'd0, post_re[12:0]};
            op_b[2] = {5'd0, post_re[12:0]};
            op_a[3] = {{5{post_im[25]}}, post_im[25:13]};
            op_b[3] = {{5{post_im[25]}}, post_im[25:13]};
            op_a[4] = {{5{post_im[25]}}, post_im[25:13]};
            op_b[4] = {4'd0, post_im[12:0], 1'b0};
            op_a[5] = {5'd0, post_im[12:0]};
            op_b[5] = {5'd0, post_im[12:0]};
        end else if (issue_post) begin
            // Ez * Ea, both unsigned
            op_a[0] = {5'd0, post_re[25:13]};
            op_b[0] = {5'd0, post_im[25:13]};
            op_a[1] = {5'd0, post_re[25:13]};
            op_b[1] = {5'd0, post_im[12:0]};
            op_a[2] = {5'd0, post_re[12:0]};
            op_b[2] = {5'd0, post_im[12:0]};
            op_a[4] = {5'd0, post_re[12:0]};
            op_b[4] = {5'd0, post_im[25:13]};
        end else if (issue_row) begin
            for (n = 0; n < 3; n = n + 1) begin
                op_a[2*n]   = extend12(pick[n][23:12]);
                op_a[2*n+1] = extend12(pick[n][11:0]);
                op_b[2*n]   = shared_first;
                op_b[2*n+1] = shared_second;
            end
            if (energy_item) begin
                op_b[4] = extend12(pick[2][23:12]);
                op_b[5] = extend12(pick[2][11:0]);
            end
        end
    end

    // ========================================================================
    // Row sums
    // ========================================================================
    // Each pair keeps its twelve sums in a ring that turns once per product,
    // so a ring is back in place after every row. The head is entry 0.

    reg              pair_valid;
    wire [3*26-1:0]  ring_head;
    wire [3*26-1:0]  ring_next;
    wire       [1:0] lag_ring = count < 6'd12 ? 2'd0 : count < 6'd24 ? 2'd1 : 2'd2;
    wire      [51:0] lag_sums = lag_ring == 2'd0 ? {ring_head[0 +: 26], ring_next[0 +: 26]} :
                                lag_ring == 2'd1 ? {ring_head[26 +: 26], ring_next[26 +: 26]} :
                                                   {ring_head[52 +: 26], ring_next[52 +: 26]};

    always @(posedge clk or posedge rst)
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= row_pipe[1];

    // A ring also turns, with nothing added, while its lags are read out
    wire [2:0] ring_turn = {3{pair_valid}} |
                           {3{state == ST_LAGS}} & {lag_ring == 2'd2, lag_ring == 2'd1, lag_ring == 2'd0};

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ring
            wire [24:0] first  = {product[2*g][35], product[2*g][23:0]};
            wire [24:0] second = {product[2*g+1][35], product[2*g+1][23:0]};
            reg  [24:0] pair_sum;
            reg  [12*38-1:0] entries;

            // The sums take no reset so that the clear and the turn map
            // onto the flip-flops' own set-reset and clock-enable inputs
            always @(posedge clk)
                if (!row_pipe[1])
                    pair_sum <= 25'd0;
                else
                    pair_sum <= first + second;

            always @(posedge clk)
                if (state == ST_IDLE && start)
                    entries <= {12*38{1'b0}};
                else if (ring_turn[g])
                    entries <= {entries[37:0] + {{13{pair_sum[24]}}, pair_sum},
                                entries[12*38-1:38]};

            // R(l) and the energies keep bits 37:12 of the sums
            assign ring_head[26*g +: 26] = entries[37:12];
            assign ring_next[26*g +: 26] = entries[75:50];
        end
    endgenerate

    // ========================================================================
    // Powers
    // ========================================================================

    reg  [26:0] power_high;
    reg  [29:0] power_middle;
    reg  [27:0] power_low;
    reg  [52:0] power;
    reg         power_valid;
    reg   [4:0] power_index;
    reg   [4:0] issue_index;
    reg  [14:0] index_pipe;
    reg   [3:0] energy_pipe;

    always @(posedge clk) begin
        power_high   <= product[0][26:0] + product[3][26:0];
        power_middle <= product[1][29:0] + product[4][29:0];
        power_low    <= product[2][27:0] + product[5][27:0];
        power        <= {power_high, 26'd0} + {{10{power_middle[29]}}, power_middle, 13'd0} +
                        {25'd0, power_low};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            power_valid <= 1'b0;
            power_index <= 5'd0;
            index_pipe  <= 15'd0;
            energy_pipe <= 4'd0;
        end else begin
            index_pipe  <= {index_pipe[9:0], issue_index};
            energy_pipe <= {energy_pipe[2:0], post_energy};
            power_valid <= post_pipe[2];
            power_index <= index_pipe[14:10];
        end

    // ------------------------------------------------------------------------
    // Result memory
    // ------------------------------------------------------------------------

    reg [51:0] r_memory [0:31];
    reg [51:0] p_memory [0:31];

    always @(posedge clk)
        if (issue_post && !post_energy)
            r_memory[issue_index] <= {post_re, post_im};

    always @(posedge clk)
        if (power_valid && !energy_pipe[3])
            p_memory[power_index] <= power[51:0];

    assign result_r = r_memory[result_index];
    assign result_p = p_memory[result_index];

    // ========================================================================
    // Sequence
    // ========================================================================

    reg  [51:0] best;
    reg  [51:0] previous;
    reg  [51:0] below;
    reg  [51:0] above;
    reg   [4:0] peak;
    reg         above_pending;
    reg  [52:0] energy_product;
    reg  signed [63:0] curvature;
    reg  signed [63:0] slope;
    reg  signed [63:0] remainder;
    reg  signed [63:0] divisor;
    reg   [6:0] quotient;
    reg   [2:0] bit_index;
    reg  [14:0] rows;

    wire signed [63:0] trial = remainder - divisor;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state         <= ST_IDLE;
            done          <= 1'b0;
            rd_en         <= 1'b0;
            rd_ref_addr   <= 14'd0;
            rd_obs_addr   <= 14'd0;
            window        <= {24*LAGS{1'b0}};
            sample        <= 24'd0;
            next_z        <= 24'd0;
            next_a        <= 24'd0;
            read_pipe     <= 2'b00;
            phase         <= 4'd0;
            rows_left     <= 15'd0;
            rows          <= 15'd0;
            row           <= 14'd0;
            count         <= 6'd0;
            issue_post    <= 1'b0;
            post_energy   <= 1'b0;
            issue_index   <= 5'd0;
            row_pipe      <= 2'b00;
            post_pipe     <= 3'b000;
            post_re       <= 26'd0;
            post_im       <= 26'd0;
            best          <= 52'd0;
            previous      <= 52'd0;
            below         <= 52'd0;
            above         <= 52'd0;
            peak          <= 5'd0;
            above_pending <= 1'b0;
            energy_product <= 53'd0;
            curvature     <= 64'sd0;
            slope         <= 64'sd0;
            remainder     <= 64'sd0;
            divisor       <= 64'sd0;
            quotient      <= 7'd0;
            bit_index     <= 3'd0;
            interior      <= 1'b0;
            correlated    <= 1'b0;
            powered       <= 1'b0;
            lag           <= 5'sd0;
            fraction      <= 7'sd0;
            ref_energy    <= 26'd0;
            obs_energy    <= 26'd0;
        end else begin
            rd_en         <= 1'b0;
            read_pipe     <= {read_pipe[0], rd_en};
            row_pipe      <= {row_pipe[0], issue_row};
            post_pipe     <= {post_pipe[1:0], issue_post};
            issue_post    <= 1'b0;

            // Powers in lag order, first maximum kept
            if (power_valid && !energy_pipe[3]) begin
                if (above_pending) begin
                    above         <= power[51:0];
                    above_pending <= 1'b0;
                end
                if (power_index == 5'd0 || power[51:0] > best) begin
                    best          <= power[51:0];
                    peak          <= power_index;
                    below         <= previous;
                    above_pending <= 1'b1;
                end
                previous <= power[51:0];
            end
            if (power_valid && energy_pipe[3])
                energy_product <= power[52:0];

            case (state)
                ST_IDLE:
                    if (start) begin
                        done     <= 1'b0;
                        rows     <= length;
                        count    <= 6'd0;
                        state    <= ST_PRELOAD;
                    end

                // z(0) to z(16) into the window, a(8) into the sample
                ST_PRELOAD: begin
                    if (count < 6'd17) begin
                        rd_en       <= 1'b1;
                        rd_ref_addr <= {8'd0, count};
                        rd_obs_addr <= 14'd8;
                        count       <= count + 6'd1;
                    end
                    if (read_pipe[1]) begin
                        window <= {ref_sample, window[24*LAGS-1:24]};
                        sample <= obs_sample;
                    end
                    if (count == 6'd17 && read_pipe == 2'b00 && !rd_en) begin
                        row       <= 14'd8;
                        rows_left <= rows > 15'd16 ? rows - 15'd16 : 15'd0;
                        phase     <= 4'd0;
                        state     <= rows > 15'd16 ? ST_ROWS : ST_DRAIN;
                        count     <= 6'd0;
                    end
                end

                // Twelve cycles per row, the next row's words read in the first
                ST_ROWS: begin
                    if (phase == 4'd0) begin
                        rd_en       <= 1'b1;
                        rd_ref_addr <= row + 14'd9;
                        rd_obs_addr <= row + 14'd1;
                    end
                    if (read_pipe[1]) begin
                        next_z <= ref_sample;
                        next_a <= obs_sample;
                    end
                    if (phase == 4'd11) begin
                        window    <= {next_z, window[24*LAGS-1:24]};
                        sample    <= next_a;
                        row       <= row + 14'd1;
                        rows_left <= rows_left - 15'd1;
                        phase     <= 4'd0;
                        if (rows_left == 15'd1) begin
                            count <= 6'd0;
                            state <= ST_DRAIN;
                        end
                    end else
                        phase <= phase + 4'd1;
                end

                ST_DRAIN: begin
                    count <= count + 6'd1;
                    if (count == 6'd6) begin
                        count <= 6'd0;
                        state <= ST_LAGS;
                    end
                end

                // Two cycles per lag, its ring turned by one entry in each
                ST_LAGS: begin
                    if (!count[0]) begin
                        post_re     <= lag_sums[51:26];
                        post_im     <= lag_sums[25:0];
                        issue_post  <= 1'b1;
                        issue_index <= count[5:1];
                    end
                    count <= count + 6'd1;
                    if (count == 6'd33) begin
                        count <= 6'd0;
                        state <= ST_ENERGY;
                    end
                end

                // Ring 2 now has Ez at its head and Ea after it
                ST_ENERGY: begin
                    count <= count + 6'd1;
                    if (count == 6'd0) begin
                        post_re     <= ring_head[52 +: 26];
                        post_im     <= ring_next[52 +: 26];
                        post_energy <= 1'b1;
                        issue_post  <= 1'b1;
                    end else begin
                        ref_energy <= post_re;
                        obs_energy <= post_im;
                        count      <= 6'd0;
                        state      <= ST_WAIT;
                    end
                end

                ST_WAIT: begin
                    count <= count + 6'd1;
                    if (count == 6'd8) begin
                        post_energy <= 1'b0;
                        state       <= ST_CURVE;
                    end
                end

                ST_CURVE: begin
                    interior   <= peak != 5'd0 && peak != 5'd16;
                    lag        <= peak - 5'd8;
                    correlated <= {best, 1'b0} >= energy_product;
                    powered    <= $signed({1'b0, obs_energy, 6'd0}) >=
                                  $signed({18'd0, rows}) - 33'sd16;
                    curvature  <= $signed({11'd0, best, 1'b0}) - $signed({12'd0, below}) -
                                  $signed({12'd0, above});
                    slope      <= $signed({12'd0, above}) - $signed({12'd0, below});
                    state      <= ST_SLOPE;
                end

                // q = floor((64 (Pp - Pm) + c) / 2c), shifted by 32 so that
                // the dividend is never negative
                ST_SLOPE: begin
                    remainder <= (slope <<< 6) + curvature + (curvature <<< 6);
                    divisor   <= curvature <<< 7;
                    quotient  <= 7'd0;
                    bit_index <= 3'd6;
                    state     <= interior && curvature > 64'sd0 ? ST_DIVIDE : ST_OFFSET;
                end

                ST_DIVIDE: begin
                    if (trial >= 64'sd0) begin
                        remainder <= trial;
                        quotient  <= quotient | (7'd1 << bit_index);
                    end
                    divisor   <= divisor >>> 1;
                    bit_index <= bit_index - 3'd1;
                    if (bit_index == 3'd0)
                        state <= ST_FINISH;
                end

                ST_OFFSET: begin
                    quotient <= 7'd32;
                    state    <= ST_FINISH;
                end

                ST_FINISH: begin
                    fraction <= $signed(quotient) - 7'sd32;
                    done     <= 1'b1;
                    state    <= ST_IDLE;
                end

                default:
                    state <= ST_IDLE;
            endcase
        end

endmodule

`default_nettype wire
