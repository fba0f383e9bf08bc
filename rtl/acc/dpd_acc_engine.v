// ============================================================================
// dpd_acc_engine.v   Regressors, complex lanes and sum banks
// ============================================================================

`default_nettype none

module dpd_acc_engine (
    input  wire               clk,
    input  wire               rst,

    input  wire               run,
    input  wire         [5:0] cycle,
    input  wire               row_enable,
    output wire               row_touched,
    input  wire signed [17:0] scale_i,
    input  wire signed [17:0] scale_q,
    input  wire        [35:0] ref_word,
    input  wire        [35:0] obs_word,

    input  wire               clear,
    input  wire         [8:0] clear_addr,
    output reg         [45:0] energy,

    input  wire               busy,
    input  wire         [2:0] host_bank,
    input  wire         [8:0] host_addr,
    output reg         [91:0] host_data
);

    localparam LANES = 4;
    localparam BANKS = 5;

    localparam [5:0] LAST_CYCLE = 6'd32;

    // Never written by an update, and cleared at every start
    localparam [8:0] SPARE_ADDR = 9'd511;

    // ========================================================================
    // Frame schedule
    // ========================================================================
    // A frame of 33 cycles makes the 96 cross-tap Gram updates and the 16
    // cross updates of one row, and the 20 updates of the same-tap words,
    // four per cycle. In the five same-tap cycles (28 to 32) units 2 and 3
    // of every lane are free, and the regressor pipeline and the energy use
    // them.
    //
    // Slot code: [6:5] kind, [4] tap pair of a same-tap word, [3:2] basis on
    // the left, [1:0] basis on the right. The taps follow from the group.

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] GRAM  = 2'd1;
    localparam [1:0] CROSS = 2'd2;
    localparam [1:0] SAME  = 2'd3;

    localparam CODE = 7;

    function [CODE-1:0] gram_term;
        input [1:0] basis_a;
        input [1:0] basis_b;
        gram_term = {GRAM, 1'b0, basis_a, basis_b};
    endfunction

    function [CODE-1:0] cross_term;
        input [1:0] basis;
        cross_term = {CROSS, 1'b0, basis, 2'd0};
    endfunction

    function [CODE-1:0] same_term;
        input       pair;
        input [1:0] basis_a;
        input [1:0] basis_b;
        same_term = {SAME, pair, basis_a, basis_b};
    endfunction

    // Same-tap words of tap 3: ten entries for each tap pair, and the four
    // banks of one cycle differ for any segment
    function [CODE-1:0] same_block;
        input [2:0] step;
        input [1:0] lane;
        case ({step, lane})
            5'h00: same_block = same_term(1'b0, 2'd0, 2'd0);
            5'h01: same_block = same_term(1'b0, 2'd0, 2'd1);
            5'h02: same_block = same_term(1'b0, 2'd0, 2'd2);
            5'h03: same_block = same_term(1'b0, 2'd0, 2'd3);
            5'h04: same_block = same_term(1'b0, 2'd1, 2'd1);
            5'h05: same_block = same_term(1'b0, 2'd1, 2'd2);
            5'h06: same_block = same_term(1'b0, 2'd1, 2'd3);
            5'h07: same_block = same_term(1'b0, 2'd2, 2'd3);
            5'h08: same_block = same_term(1'b0, 2'd2, 2'd2);
            5'h09: same_block = same_term(1'b0, 2'd3, 2'd3);
            5'h0A: same_block = same_term(1'b1, 2'd0, 2'd1);
            5'h0B: same_block = same_term(1'b1, 2'd0, 2'd3);
            5'h0C: same_block = same_term(1'b1, 2'd0, 2'd0);
            5'h0D: same_block = same_term(1'b1, 2'd0, 2'd2);
            5'h0E: same_block = same_term(1'b1, 2'd1, 2'd2);
            5'h0F: same_block = same_term(1'b1, 2'd1, 2'd3);
            5'h10: same_block = same_term(1'b1, 2'd1, 2'd1);
            5'h11: same_block = same_term(1'b1, 2'd2, 2'd2);
            5'h12: same_block = same_term(1'b1, 2'd2, 2'd3);
            5'h13: same_block = same_term(1'b1, 2'd3, 2'd3);
            default: same_block = {CODE{1'b0}};
        endcase
    endfunction

    // Groups in frame order: (0,1) and cross 0, (0,2), (0,3), (1,2) and
    // cross 1, (1,3), (2,3) and cross 2, cross 3 and the same-tap words
    // Decoded by value, because comparisons against constants become carry
    // chains
    function [CODE-1:0] slot;
        input [5:0] at;
        input [1:0] lane;
        case (at)
            6'd0, 6'd1, 6'd2, 6'd3:
                slot = gram_term(at[1:0], lane);
            6'd4, 6'd17, 6'd26, 6'd27:
                slot = cross_term(lane);
            6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16:
                slot = gram_term(at[1:0] - 2'd1, lane);
            6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25:
                slot = gram_term(at[1:0] - 2'd2, lane);
            6'd28, 6'd29, 6'd30, 6'd31, 6'd32:
                slot = same_block(at[2:0] - 3'd4, lane);
            default:
                slot = {CODE{1'b0}};
        endcase
    endfunction

    // Taps of each cycle, {left, right}
    function [3:0] cycle_taps;
        input [5:0] at;
        case (at)
            6'd0, 6'd1, 6'd2, 6'd3, 6'd4:             cycle_taps = {2'd0, 2'd1};
            6'd5, 6'd6, 6'd7, 6'd8:                   cycle_taps = {2'd0, 2'd2};
            6'd9, 6'd10, 6'd11, 6'd12:                cycle_taps = {2'd0, 2'd3};
            6'd13, 6'd14, 6'd15, 6'd16, 6'd17:        cycle_taps = {2'd1, 2'd2};
            6'd18, 6'd19, 6'd20, 6'd21:               cycle_taps = {2'd1, 2'd3};
            6'd22, 6'd23, 6'd24, 6'd25, 6'd26:        cycle_taps = {2'd2, 2'd3};
            default:                                  cycle_taps = {2'd3, 2'd3};
        endcase
    endfunction

    wire [5:0] cycle_next = cycle == LAST_CYCLE ? 6'd0 : cycle + 6'd1;

    // Decoded a cycle ahead
    reg [CODE*LANES-1:0] slot_q;
    reg                  shared_q;
    reg            [2:0] shared_step_q;

    integer lane_index;

    always @(posedge clk) begin
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            slot_q[CODE*lane_index +: CODE] <= slot(cycle_next, lane_index[1:0]);
        shared_q      <= cycle_next[5] || cycle_next[4:2] == 3'b111;  // 28 to 32
        shared_step_q <= cycle_next[2:0] - 3'd4;
    end

    // ========================================================================
    // Regressor pipeline
    // ========================================================================
    // One observation sample per frame. Each step loads at a fixed cycle of
    // the shared cycles, and a sample takes four frames to the tap rings:
    //
    //   frame f    cycle  2  words in        frame f+2  cycle 29  times 43691
    //              cycle 28  normalize       frame f+3  cycle 30  regressors
    //              cycle 32  squares of y    frame f+4  cycle 30  into the rings
    //   frame f+1  cycle  2  square root, 16
    //              cycle 28  u*u, v*v
    //              cycle 31  cube partial products

    wire signed [35:0] product [0:4*LANES-1];

    // Shared product k is unit 2 + k%2 of lane k/2. The cube and square
    // steps use only the low bits of their products.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] shared_0 = product[2];
    wire signed [35:0] shared_1 = product[3];
    wire signed [35:0] shared_2 = product[6];
    wire signed [35:0] shared_3 = product[7];
    wire signed [35:0] shared_4 = product[10];
    wire signed [35:0] shared_5 = product[11];
    wire signed [35:0] shared_6 = product[14];
    wire signed [35:0] shared_7 = product[15];
    /* verilator lint_on UNUSEDSIGNAL */

    localparam signed [17:0] SIXTH      = 18'sd43691;
    localparam signed [36:0] NORM_HALF  = 37'sd8192;
    localparam signed [36:0] BASIS_HALF = 37'sd131072;
    // 131073*43691 + 131072, because b1 is formed from six1 - 131073 to
    // keep the operand inside 18 bits
    localparam signed [36:0] B1_OFFSET  = 37'sd5726841515;
    localparam signed [36:0] PHI_HALF   = 37'sd32768;

    localparam DELAY = 5;

    // ------------------------------------------------------------------------
    // Words in
    // ------------------------------------------------------------------------

    reg signed [15:0] obs_i_q, obs_q_q;
    reg signed [15:0] target0_i, target0_q;
    reg               flag0;

    always @(posedge clk)
        if (run && cycle == 6'd2) begin
            obs_i_q   <= obs_word[31:16];
            obs_q_q   <= obs_word[15:0];
            target0_i <= ref_word[31:16];
            target0_q <= ref_word[15:0];
            flag0     <= |ref_word[35:32] || |obs_word[35:32];
        end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------

    function signed [17:0] extend;
        input signed [15:0] value;
        extend = {{2{value[15]}}, value};
    endfunction

    function signed [15:0] sat16;
        input signed [22:0] value;
        sat16 = value > 23'sd32767  ? 16'sd32767 :
                value < -23'sd32768 ? -16'sd32768 : value[15:0];
    endfunction

    reg signed [36:0] norm_i, norm_q;
    reg signed [15:0] y1_i, y1_q;
    reg signed [15:0] y2_i, y2_q;
    reg signed [15:0] y3_i, y3_q;
    reg signed [15:0] y4_i, y4_q;

    // the low 14 bits drop out in the shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [36:0] norm_i_shift = norm_i >>> 14;
    wire signed [36:0] norm_q_shift = norm_q >>> 14;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (run) begin
            if (cycle == 6'd30) begin
                norm_i <= {shared_2[35], shared_2} - {shared_3[35], shared_3} + NORM_HALF;
                norm_q <= {shared_4[35], shared_4} + {shared_5[35], shared_5} + NORM_HALF;
            end
            if (cycle == 6'd31) begin
                y1_i <= sat16(norm_i_shift[22:0]);
                y1_q <= sat16(norm_q_shift[22:0]);
            end
            if (cycle == LAST_CYCLE) begin
                y2_i <= y1_i;
                y2_q <= y1_q;
                y3_i <= y2_i;
                y3_q <= y2_q;
                y4_i <= y3_i;
                y4_q <= y3_q;
            end
        end

    // ------------------------------------------------------------------------
    // Magnitude, segment and fraction
    // ------------------------------------------------------------------------

    reg  [31:0] radicand;
    wire [15:0] magnitude;

    always @(posedge clk)
        if (run && cycle == 6'd1)
            radicand <= shared_0[31:0] + shared_1[31:0];

    dpd_acc_isqrt u_isqrt (
        .clk      (clk),
        .load     (run && cycle == 6'd2),
        .radicand (radicand),
        .root     (magnitude)
    );

    wire [11:0] fraction_u = magnitude[11:0];
    wire [12:0] fraction_v = 13'd4096 - {1'b0, fraction_u};

    // ------------------------------------------------------------------------
    // Basis values
    // ------------------------------------------------------------------------

    reg        [15:0] square_u;
    reg         [7:0] rest_u;
    reg        [16:0] square_v;
    reg         [7:0] rest_v;
    reg        [16:0] cube_u, cube_v;
    reg signed [17:0] six1_offset;
    reg signed [17:0] basis0, basis1, basis2, basis3;

    // v*(v*v >> 8) reaches 2^28 at u = 0, so 29 bits are kept. The low 20
    // bits of the cubes drop out in the shift.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] cube_u_full = {shared_0[28:0], 8'd0} + {17'd0, shared_1[19:0]};
    wire [36:0] cube_v_full = {shared_2[28:0], 8'd0} + {17'd0, shared_3[19:0]};
    wire signed [36:0] basis0_full = {shared_0[35], shared_0} + BASIS_HALF;
    wire signed [36:0] basis1_full = {shared_1[35], shared_1} + B1_OFFSET;
    wire signed [36:0] basis3_full = {shared_2[35], shared_2} + BASIS_HALF;
    /* verilator lint_on UNUSEDSIGNAL */

    // 3*u3 - 6*u2 + 4*65536 - 131073 stays inside 18 bits signed
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] six1_sum = {3'd0, cube_u} + {2'd0, cube_u, 1'b0}
                                - {3'd0, square_u, 1'b0} - {2'd0, square_u, 2'b0}
                                + 20'sd131071;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (run) begin
            if (cycle == 6'd30) begin
                square_u <= shared_6[23:8];
                rest_u   <= shared_6[7:0];
                square_v <= shared_7[24:8];
                rest_v   <= shared_7[7:0];
            end
            if (cycle == 6'd0) begin
                cube_u <= cube_u_full[36:20];
                cube_v <= cube_v_full[36:20];
            end
            if (cycle == 6'd1)
                six1_offset <= six1_sum[17:0];
            if (cycle == 6'd31) begin
                basis0 <= basis0_full[35:18];
                basis1 <= basis1_full[35:18];
                basis3 <= basis3_full[35:18];
            end
            if (cycle == LAST_CYCLE)
                basis2 <= 18'sd65536 - basis0 - basis1 - basis3;
        end

    // ------------------------------------------------------------------------
    // Regressors, segments, flags and targets
    // ------------------------------------------------------------------------
    // Tap m of the row in the current frame is observation k - m: four
    // regressors on I and Q and the segment. A row is written when none of
    // its four word pairs carries a flag.

    reg signed [15:0] phi_new [0:7];
    reg         [3:0] segment_delay [0:2];
    reg signed [15:0] target_i_delay [0:DELAY-1];
    reg signed [15:0] target_q_delay [0:DELAY-1];
    reg         [7:0] flag_delay;

    genvar phi_index;
    generate
        for (phi_index = 0; phi_index < 8; phi_index = phi_index + 1) begin : g_phi
            wire signed [35:0] phi_product = phi_index == 0 ? shared_0 : phi_index == 1 ? shared_1 :
                                             phi_index == 2 ? shared_2 : phi_index == 3 ? shared_3 :
                                             phi_index == 4 ? shared_4 : phi_index == 5 ? shared_5 :
                                             phi_index == 6 ? shared_6 : shared_7;
            // the low 16 bits drop out in the shift
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [36:0] rounded = {phi_product[35], phi_product} + PHI_HALF;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                if (run && cycle == LAST_CYCLE)
                    phi_new[phi_index] <= rounded[31:16];
        end
    endgenerate

    integer delay_index;

    always @(posedge clk)
        if (run && cycle == LAST_CYCLE) begin
            segment_delay[0] <= magnitude[15:12];
            segment_delay[1] <= segment_delay[0];
            segment_delay[2] <= segment_delay[1];
            target_i_delay[0] <= target0_i;
            target_q_delay[0] <= target0_q;
            for (delay_index = 1; delay_index < DELAY; delay_index = delay_index + 1) begin
                target_i_delay[delay_index] <= target_i_delay[delay_index - 1];
                target_q_delay[delay_index] <= target_q_delay[delay_index - 1];
            end
            flag_delay <= {flag_delay[6:0], flag0};
        end

    wire signed [15:0] target_i = target_i_delay[DELAY-1];
    wire signed [15:0] target_q = target_q_delay[DELAY-1];

    // Word pairs k to k - 3 of the row
    assign row_touched = |flag_delay[7:4];

    wire write_row = row_enable && !row_touched;

    // ------------------------------------------------------------------------
    // Same-tap word enables
    // ------------------------------------------------------------------------
    // Tap 3 of row k is observation k - 3, which was tap 0 of row k - 3,
    // tap 1 of row k - 2 and tap 2 of row k - 1. Its same-tap products are
    // therefore added once, in the frame of row k, to all four taps, each
    // half of a word enabled by the row that the tap belongs to. The history
    // is cleared outside a run, so rows before the first add nothing.

    reg [2:0] written;

    always @(posedge clk or posedge rst)
        if (rst)
            written <= 3'd0;
        else if (!run)
            written <= 3'd0;
        else if (cycle == LAST_CYCLE)
            written <= {written[1:0], write_row};

    // {pair 1 high, pair 1 low, pair 0 high, pair 0 low}
    wire [3:0] same_enable = {write_row, written[0], written[1], written[2]};

    // ------------------------------------------------------------------------
    // Shared multiplier operands
    // ------------------------------------------------------------------------

    reg signed [17:0] shared_a [0:7];
    reg signed [17:0] shared_b [0:7];

    integer shared_index;

    // The regressor step is the background, so a multiplier idle in a step
    // adds no multiplexer input
    always @* begin
        for (shared_index = 0; shared_index < 8; shared_index = shared_index + 1) begin
            shared_a[shared_index] = extend(shared_index < 4 ? y4_i : y4_q);
            shared_b[shared_index] = shared_index % 4 == 0 ? basis0 :
                                     shared_index % 4 == 1 ? basis1 :
                                     shared_index % 4 == 2 ? basis2 : basis3;
        end
        case (shared_step_q)
            3'd0: begin
                shared_a[0] = extend(target_i);           shared_b[0] = extend(target_i);
                shared_a[1] = extend(target_q);           shared_b[1] = -extend(target_q);
                shared_a[2] = extend(obs_i_q);            shared_b[2] = scale_i;
                shared_a[3] = extend(obs_q_q);            shared_b[3] = scale_q;
                shared_a[4] = extend(obs_i_q);            shared_b[4] = scale_q;
                shared_a[5] = extend(obs_q_q);            shared_b[5] = scale_i;
                shared_a[6] = {6'd0, fraction_u};         shared_b[6] = {6'd0, fraction_u};
                shared_a[7] = {5'd0, fraction_v};         shared_b[7] = {5'd0, fraction_v};
            end
            3'd1: begin
                shared_a[0] = {1'b0, cube_v};             shared_b[0] = SIXTH;
                shared_a[1] = six1_offset;                shared_b[1] = SIXTH;
                shared_a[2] = {1'b0, cube_u};             shared_b[2] = SIXTH;
            end
            3'd3: begin
                shared_a[0] = {6'd0, fraction_u};         shared_b[0] = {2'd0, square_u};
                shared_a[1] = {6'd0, fraction_u};         shared_b[1] = {10'd0, rest_u};
                shared_a[2] = {5'd0, fraction_v};         shared_b[2] = {1'b0, square_v};
                shared_a[3] = {5'd0, fraction_v};         shared_b[3] = {10'd0, rest_v};
            end
            3'd4: begin
                shared_a[0] = extend(y1_i);               shared_b[0] = extend(y1_i);
                shared_a[1] = extend(y1_q);               shared_b[1] = extend(y1_q);
            end
            default: ;
        endcase
    end

    // ========================================================================
    // Complex lanes
    // ========================================================================
    // Lane products: Re = ia*ib + qa*qb and Im = ia*qb - qa*ib. A same-tap
    // slot uses only the real pair and writes it to either half of its word.
    // The energy takes units 2 and 3 of lane 0 in cycle 28 as
    // zi*zi - zq*(-zq).

    // Gram products stay below 2^30 and cross products below 2^31
    reg  signed [31:0] lane_re [0:LANES-1];
    reg  signed [31:0] lane_im [0:LANES-1];
    reg  signed [33:0] energy_term;

    reg          [LANES-1:0] valid1, valid2;
    reg          [LANES-1:0] low1, low2, high1, high2;
    reg          [LANES-1:0] same1, same2;
    reg          [LANES-1:0] cross1;
    reg          [6*LANES-1:0] row1, column1;
    wire         [3*LANES-1:0] bank2;
    wire         [9*LANES-1:0] addr2;
    reg          [3*LANES-1:0] bank2_q;
    reg          [9*LANES-1:0] addr2_q;
    reg                      energy1, energy2, energy3;

    // ------------------------------------------------------------------------
    // Tap rings and group rows
    // ------------------------------------------------------------------------
    // Each group reads one tap on the left and one on the right, held in a
    // row register for the group. The taps sit in two rings of four words
    // that rotate by one place per step, so the row always loads from place
    // 0 and no wide multiplexer is needed. In state k place 0 holds tap k.
    // The new sample replaces tap 3 in place 0 at cycle 30, after the last
    // group has loaded its rows, which leaves state 0. The right ring then
    // turns once more, because the first group reads tap 1 on the right.
    // The state counts have no reset and move with the words. Outside a run
    // the rings turn back to their frame start, so a reset in mid-frame
    // cannot leave them misaligned.

    localparam WORD = 132;

    localparam [5:0] RING_LOAD = 6'd30;

    wire [WORD-1:0] new_word = {segment_delay[2], phi_new[7], phi_new[6], phi_new[5], phi_new[4],
                                phi_new[3], phi_new[2], phi_new[1], phi_new[0]};

    reg [WORD-1:0] left_ring [0:3];
    reg [WORD-1:0] right_ring [0:3];
    reg      [1:0] left_state, right_state;
    reg [WORD-1:0] left_row, right_row;

    // The ring enables drive the 1,056 ring flip-flops, so the steps are
    // decoded a cycle ahead. The row load decodes the cycle itself, because
    // it must also fire in every cycle of the clearing.
    reg left_step, right_step, ring_step;

    always @(posedge clk) begin
        left_step  <= cycle_next == 6'd9 || cycle_next == 6'd18 || cycle_next == 6'd22;
        right_step <= cycle_next == 6'd0 || cycle_next == 6'd5 || cycle_next == 6'd9 ||
                      cycle_next == 6'd10 || cycle_next == 6'd11 || cycle_next == 6'd13 ||
                      cycle_next == 6'd31;
        ring_step  <= cycle_next == RING_LOAD;
    end

    wire row_load     = cycle == LAST_CYCLE || cycle == 6'd4 || cycle == 6'd8 || cycle == 6'd12 ||
                        cycle == 6'd17 || cycle == 6'd21 || cycle == 6'd26;
    wire ring_load    = run && ring_step;
    wire left_rotate  = run ? left_step : left_state != 2'd0;
    wire right_rotate = run ? right_step : right_state != 2'd1;

    initial begin
        left_state  = 2'd0;
        right_state = 2'd1;
    end

    always @(posedge clk) begin
        if (left_rotate) begin
            left_ring[0] <= left_ring[1];
            left_ring[1] <= left_ring[2];
            left_ring[2] <= left_ring[3];
            left_ring[3] <= left_ring[0];
        end else if (ring_load) begin
            left_ring[0] <= new_word;
        end
        if (left_rotate || ring_load)
            left_state <= left_state + 2'd1;

        if (right_rotate) begin
            right_ring[0] <= right_ring[1];
            right_ring[1] <= right_ring[2];
            right_ring[2] <= right_ring[3];
            right_ring[3] <= right_ring[0];
        end else if (ring_load) begin
            right_ring[0] <= new_word;
        end
        if (right_rotate || ring_load)
            right_state <= right_state + 2'd1;

        if (row_load) begin
            left_row  <= left_ring[0];
            right_row <= right_ring[0];
        end
    end

    wire [63:0] left_i        = left_row[63:0];
    wire [63:0] left_q        = left_row[127:64];
    wire  [3:0] left_segment  = left_row[131:128];
    wire [63:0] right_i       = right_row[63:0];
    wire [63:0] right_q       = right_row[127:64];
    wire  [3:0] right_segment = right_row[131:128];

    wire [3:0] taps = cycle_taps(cycle);

    genvar lane, unit;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [CODE-1:0] code = slot_q[CODE*lane +: CODE];
            wire  [1:0] kind     = code[6:5];
            wire        pair     = code[4];
            wire  [1:0] left     = code[3:2];
            wire  [1:0] right    = code[1:0];
            wire        is_cross = kind == CROSS;
            wire        is_same  = kind == SAME;

            // A same-tap word of pair p sits where the entries of tap 2p were
            wire  [1:0] left_tap  = is_same ? {pair, 1'b0} : taps[3:2];
            wire  [1:0] right_tap = is_same ? {pair, 1'b0} : taps[1:0];
            wire        low_on    = is_same ? same_enable[2*pair] : write_row;
            wire        high_on   = is_same ? same_enable[2*pair + 1] : write_row;

            wire signed [15:0] a_i = left_i[16*left +: 16];
            wire signed [15:0] a_q = left_q[16*left +: 16];
            wire signed [15:0] b_i = is_cross ? target_i : right_i[16*right +: 16];
            wire signed [15:0] b_q = is_cross ? target_q : right_q[16*right +: 16];

            reg signed [17:0] operand_a [0:3];
            reg signed [17:0] operand_b [0:3];

            always @* begin
                operand_a[0] = extend(a_i);  operand_b[0] = extend(b_i);
                operand_a[1] = extend(a_q);  operand_b[1] = extend(b_q);
                operand_a[2] = extend(a_i);  operand_b[2] = extend(b_q);
                operand_a[3] = extend(a_q);  operand_b[3] = extend(b_i);
                if (shared_q) begin
                    operand_a[2] = shared_a[2*lane];      operand_b[2] = shared_b[2*lane];
                    operand_a[3] = shared_a[2*lane + 1];  operand_b[3] = shared_b[2*lane + 1];
                end
            end

            for (unit = 0; unit < 4; unit = unit + 1) begin : g_mult
                dpd_mult #(.INPUT_REG(1)) u_mult (
                    .clk (clk),
                    .a   (operand_a[unit]),
                    .b   (operand_b[unit]),
                    .p   (product[4*lane + unit])
                );
            end

            // Columns of the update, 16 m + segment + basis
            wire [5:0] row_column  = {left_tap, 4'd0} + {2'd0, left_segment} + {4'd0, left};
            wire [5:0] col_column  = {right_tap, 4'd0} + {2'd0, right_segment} + {4'd0, right};

            always @(posedge clk or posedge rst)
                if (rst) begin
                    valid1[lane] <= 1'b0;
                    valid2[lane] <= 1'b0;
                end else begin
                    valid1[lane] <= kind != IDLE && (low_on || high_on);
                    valid2[lane] <= valid1[lane];
                end

            always @(posedge clk) begin
                low1[lane]            <= low_on;
                low2[lane]            <= low1[lane];
                high1[lane]           <= high_on;
                high2[lane]           <= high1[lane];
                same1[lane]           <= is_same;
                same2[lane]           <= same1[lane];
                cross1[lane]          <= is_cross;
                row1[6*lane +: 6]     <= row_column;
                column1[6*lane +: 6]  <= col_column;
                bank2_q[3*lane +: 3]  <= bank2[3*lane +: 3];
                addr2_q[9*lane +: 9]  <= addr2[9*lane +: 9];
            end

            dpd_acc_map u_map (
                .is_cross (cross1[lane]),
                .row    (row1[6*lane +: 6]),
                .column (column1[6*lane +: 6]),
                .bank   (bank2[3*lane +: 3]),
                .addr   (addr2[9*lane +: 9])
            );

            // the top product bits are sign copies
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [35:0] sum_re = product[4*lane] + product[4*lane + 1];
            wire signed [35:0] sum_im = product[4*lane + 2] - product[4*lane + 3];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                lane_re[lane] <= low2[lane] ? sum_re[31:0] : 32'sd0;
                lane_im[lane] <= !high2[lane] ? 32'sd0 : same2[lane] ? sum_re[31:0] : sum_im[31:0];
            end

            if (lane == 0) begin : g_energy
                always @(posedge clk)
                    energy_term <= sum_im[33:0];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reference energy
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst) begin
            energy1 <= 1'b0;
            energy2 <= 1'b0;
            energy3 <= 1'b0;
            energy  <= 46'd0;
        end else begin
            energy1 <= write_row && shared_q && shared_step_q == 3'd0;
            energy2 <= energy1;
            energy3 <= energy2;
            if (clear)
                energy <= 46'd0;
            else if (energy3)
                energy <= energy + {{12{energy_term[33]}}, energy_term};
        end

    // ========================================================================
    // Sum banks
    // ========================================================================
    // An update reads its word in the cycle after the map, adds in the next
    // and writes two cycles later. A word is updated at most once per frame
    // and always within the same group of at most five cycles, so two
    // updates of one word are at least 29 cycles apart and never overlap the
    // four cycles from read to write.

    wire [92*BANKS-1:0] bank_data;

    generate
        for (unit = 0; unit < BANKS; unit = unit + 1) begin : g_bank
            wire [LANES-1:0] hit;
            reg  [LANES-1:0] hit_q;
            reg        [8:0] read_addr;
            reg  signed [31:0] term_re, term_im;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_hit
                assign hit[lane] = valid2[lane] && bank2_q[3*lane +: 3] == unit;
            end

            integer address_select;
            integer term_select;

            always @* begin
                read_addr = 9'd0;
                for (address_select = 0; address_select < LANES; address_select = address_select + 1)
                    if (hit[address_select])
                        read_addr = read_addr | addr2_q[9*address_select +: 9];
                if (!busy)
                    read_addr = host_bank == unit ? host_addr : SPARE_ADDR;
            end

            always @* begin
                term_re = 32'sd0;
                term_im = 32'sd0;
                for (term_select = 0; term_select < LANES; term_select = term_select + 1)
                    if (hit_q[term_select]) begin
                        term_re = term_re | lane_re[term_select];
                        term_im = term_im | lane_im[term_select];
                    end
            end

            reg         [8:0] addr3, addr4;
            reg               write3, write4;
            reg signed [45:0] old_re, old_im;
            reg signed [31:0] add_re, add_im;
            reg        [91:0] sum4;
            wire       [91:0] read_data;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    hit_q  <= {LANES{1'b0}};
                    write3 <= 1'b0;
                    write4 <= 1'b0;
                end else begin
                    hit_q  <= hit;
                    write3 <= |hit_q;
                    write4 <= write3 || clear;
                end

            reg [8:0] addr2b;

            always @(posedge clk) begin
                addr2b <= read_addr;
                addr3  <= addr2b;
                addr4  <= clear ? clear_addr : addr3;
                old_re <= read_data[91:46];
                old_im <= read_data[45:0];
                add_re <= term_re;
                add_im <= term_im;
                if (clear)
                    sum4 <= 92'd0;
                else
                    sum4 <= {old_re + {{14{add_re[31]}}, add_re}, old_im + {{14{add_im[31]}}, add_im}};
            end

            dpd_acc_bank u_bank (
                .clk     (clk),
                .wr_en   (write4),
                .wr_addr (addr4),
                .wr_data (sum4),
                .rd_addr (read_addr),
                .rd_data (read_data)
            );

            assign bank_data[92*unit +: 92] = read_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Host read
    // ------------------------------------------------------------------------

    // The other banks read their spare word, which is zero, so an OR of all
    // banks gives the addressed one
    reg [91:0] host_pick;
    integer    host_index;

    always @* begin
        host_pick = 92'd0;
        for (host_index = 0; host_index < BANKS; host_index = host_index + 1)
            host_pick = host_pick | bank_data[92*host_index +: 92];
    end

    always @(posedge clk)
        host_data <= host_pick;

endmodule

`default_nettype wire
