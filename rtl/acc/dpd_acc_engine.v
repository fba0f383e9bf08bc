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

    localparam [5:0] LAST_CYCLE = 6'd39;

    // Never written by an update, and cleared at every start
    localparam [8:0] SPARE_ADDR = 9'd511;

    // ========================================================================
    // Frame schedule
    // ========================================================================
    // A frame of 40 cycles makes the 136 Gram and 16 cross updates of one
    // row, four per cycle. Cycles 3, 15, 23 and 35 leave lanes 2 and 3 idle,
    // and the regressor pipeline uses their eight multipliers then.
    //
    // Slot code: [6] energy, [5:4] kind (0 idle, 1 Gram, 2 cross), [3:2]
    // basis on the left, [1:0] basis on the right. The taps on either side
    // follow from the group.

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] GRAM  = 2'd1;
    localparam [1:0] CROSS = 2'd2;

    localparam CODE = 7;

    function [CODE-1:0] gram_term;
        input [1:0] basis_a;
        input [1:0] basis_b;
        gram_term = {1'b0, GRAM, basis_a, basis_b};
    endfunction

    function [CODE-1:0] cross_term;
        input [1:0] basis;
        cross_term = {1'b0, CROSS, basis, 2'd0};
    endfunction

    // Diagonal block of one tap: ten Gram and four cross updates whose
    // banks differ within each cycle for any segment. The energy rides on
    // the first diagonal entry of tap 0.
    function [CODE-1:0] diagonal;
        input       first;
        input [1:0] step;
        input [1:0] lane;
        case ({step, lane})
            4'h0: diagonal = gram_term(2'd0, 2'd0) | {first, 6'd0};
            4'h1: diagonal = gram_term(2'd0, 2'd1);
            4'h2: diagonal = gram_term(2'd0, 2'd2);
            4'h3: diagonal = gram_term(2'd1, 2'd3);
            4'h4: diagonal = gram_term(2'd2, 2'd3);
            4'h5: diagonal = gram_term(2'd3, 2'd3);
            4'h6: diagonal = gram_term(2'd1, 2'd1);
            4'h7: diagonal = gram_term(2'd2, 2'd2);
            4'h8: diagonal = cross_term(2'd0);
            4'h9: diagonal = cross_term(2'd3);
            4'hA: diagonal = cross_term(2'd1);
            4'hB: diagonal = gram_term(2'd0, 2'd3);
            4'hC: diagonal = cross_term(2'd2);
            4'hD: diagonal = gram_term(2'd1, 2'd2);
            default: diagonal = {CODE{1'b0}};
        endcase
    endfunction

    // Groups in frame order: diagonal 0, (0,1), (0,2), diagonal 1, (0,3),
    // diagonal 2, (1,2), (1,3), diagonal 3, (2,3)
    function [CODE-1:0] slot;
        input [5:0] at;
        input [1:0] lane;
        case (at[5:2])
            4'd0:                   slot = diagonal(1'b1, at[1:0], lane);
            4'd3, 4'd5, 4'd8:       slot = diagonal(1'b0, at[1:0], lane);
            4'd1, 4'd2, 4'd4, 4'd6,
            4'd7, 4'd9:             slot = gram_term(at[1:0], lane);
            default:                slot = {CODE{1'b0}};
        endcase
    endfunction

    wire [5:0] cycle_next = cycle == LAST_CYCLE ? 6'd0 : cycle + 6'd1;

    // Decoded a cycle ahead
    reg [CODE*LANES-1:0] slot_q;
    reg                shared_q;
    reg          [1:0] shared_step_q;

    integer lane_index;

    always @(posedge clk) begin
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            slot_q[CODE*lane_index +: CODE] <= slot(cycle_next, lane_index[1:0]);
        shared_q      <= cycle_next == 6'd3 || cycle_next == 6'd15 ||
                         cycle_next == 6'd23 || cycle_next == 6'd35;
        shared_step_q <= cycle_next == 6'd3  ? 2'd0 :
                         cycle_next == 6'd15 ? 2'd1 :
                         cycle_next == 6'd23 ? 2'd2 : 2'd3;
    end

    // ========================================================================
    // Regressor pipeline
    // ========================================================================
    // One observation sample per frame. Each step loads at a fixed cycle of
    // the frame, and the later steps of a sample fall in the next frame:
    //
    //   cycle  2  words in            cycle 35  u*u, v*v
    //   cycle  3  normalize           cycle  3' u^3, v^3 partial products
    //   cycle 15  squares             cycle 15' times 43691
    //   cycle 18  square root, 16     cycle 23' regressors
    //                                 cycle 38' into the tap rings

    wire signed [35:0] product [0:4*LANES-1];

    // the cube and square steps use only the low bits of their products
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] shared_0 = product[8];
    wire signed [35:0] shared_1 = product[9];
    wire signed [35:0] shared_2 = product[10];
    wire signed [35:0] shared_3 = product[11];
    wire signed [35:0] shared_4 = product[12];
    wire signed [35:0] shared_5 = product[13];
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

    // the low 14 bits drop out in the shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [36:0] norm_i_shift = norm_i >>> 14;
    wire signed [36:0] norm_q_shift = norm_q >>> 14;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (run) begin
            if (cycle == 6'd5) begin
                norm_i <= {shared_0[35], shared_0} - {shared_1[35], shared_1} + NORM_HALF;
                norm_q <= {shared_2[35], shared_2} + {shared_3[35], shared_3} + NORM_HALF;
            end
            if (cycle == 6'd6) begin
                y1_i <= sat16(norm_i_shift[22:0]);
                y1_q <= sat16(norm_q_shift[22:0]);
            end
            if (cycle == LAST_CYCLE) begin
                y2_i <= y1_i;
                y2_q <= y1_q;
            end
        end

    // ------------------------------------------------------------------------
    // Magnitude, segment and fraction
    // ------------------------------------------------------------------------

    reg  [31:0] radicand;
    wire [15:0] magnitude;

    always @(posedge clk)
        if (run && cycle == 6'd17)
            radicand <= shared_0[31:0] + shared_1[31:0];

    dpd_acc_isqrt u_isqrt (
        .clk      (clk),
        .load     (run && cycle == 6'd18),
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
    wire [36:0] cube_u_full = {shared_4[28:0], 8'd0} + {17'd0, shared_5[19:0]};
    wire [36:0] cube_v_full = {shared_6[28:0], 8'd0} + {17'd0, shared_7[19:0]};
    wire signed [36:0] basis0_full = {shared_2[35], shared_2} + BASIS_HALF;
    wire signed [36:0] basis1_full = {shared_3[35], shared_3} + B1_OFFSET;
    wire signed [36:0] basis3_full = {shared_4[35], shared_4} + BASIS_HALF;
    /* verilator lint_on UNUSEDSIGNAL */

    // 3*u3 - 6*u2 + 4*65536 - 131073 stays inside 18 bits signed
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] six1_sum = {3'd0, cube_u} + {2'd0, cube_u, 1'b0}
                                - {3'd0, square_u, 1'b0} - {2'd0, square_u, 2'b0}
                                + 20'sd131071;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (run) begin
            if (cycle == 6'd37) begin
                square_u <= shared_0[23:8];
                rest_u   <= shared_0[7:0];
                square_v <= shared_1[24:8];
                rest_v   <= shared_1[7:0];
            end
            if (cycle == 6'd5) begin
                cube_u <= cube_u_full[36:20];
                cube_v <= cube_v_full[36:20];
            end
            if (cycle == 6'd6)
                six1_offset <= six1_sum[17:0];
            if (cycle == 6'd17) begin
                basis0 <= basis0_full[35:18];
                basis1 <= basis1_full[35:18];
                basis3 <= basis3_full[35:18];
            end
            if (cycle == 6'd18)
                basis2 <= 18'sd65536 - basis0 - basis1 - basis3;
        end

    // ------------------------------------------------------------------------
    // Regressors, flags and targets
    // ------------------------------------------------------------------------
    // Tap m of the row in the current frame is observation k - m: four
    // regressors on I and Q, the segment and the flag of the pair

    reg signed [15:0] phi_new [0:7];
    reg         [3:0] segment2;
    reg               flag1;
    reg signed [15:0] target1_i, target1_q;
    reg signed [15:0] target_i, target_q;

    reg        [3:0] history_flag;

    genvar phi_index;
    generate
        for (phi_index = 0; phi_index < 8; phi_index = phi_index + 1) begin : g_phi
            // the low 16 bits drop out in the shift
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [36:0] rounded = {product[8 + phi_index][35], product[8 + phi_index]} + PHI_HALF;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                if (run && cycle == 6'd25)
                    phi_new[phi_index] <= rounded[31:16];
        end
    endgenerate

    always @(posedge clk)
        if (run) begin
            if (cycle == LAST_CYCLE) begin
                segment2  <= magnitude[15:12];
                flag1     <= flag0;
                target1_i <= target0_i;
                target1_q <= target0_q;
                target_i  <= target1_i;
                target_q  <= target1_q;
                history_flag <= {history_flag[2:0], flag1};
            end
        end

    assign row_touched = |history_flag;

    wire write_row = row_enable && !row_touched;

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
            shared_a[shared_index] = extend(shared_index < 4 ? y2_i : y2_q);
            shared_b[shared_index] = shared_index % 4 == 0 ? basis0 :
                                     shared_index % 4 == 1 ? basis1 :
                                     shared_index % 4 == 2 ? basis2 : basis3;
        end
        case (shared_step_q)
            2'd0: begin
                shared_a[0] = extend(obs_i_q);            shared_b[0] = scale_i;
                shared_a[1] = extend(obs_q_q);            shared_b[1] = scale_q;
                shared_a[2] = extend(obs_i_q);            shared_b[2] = scale_q;
                shared_a[3] = extend(obs_q_q);            shared_b[3] = scale_i;
                shared_a[4] = {6'd0, fraction_u};         shared_b[4] = {2'd0, square_u};
                shared_a[5] = {6'd0, fraction_u};         shared_b[5] = {10'd0, rest_u};
                shared_a[6] = {5'd0, fraction_v};         shared_b[6] = {1'b0, square_v};
                shared_a[7] = {5'd0, fraction_v};         shared_b[7] = {10'd0, rest_v};
            end
            2'd1: begin
                shared_a[0] = extend(y1_i);               shared_b[0] = extend(y1_i);
                shared_a[1] = extend(y1_q);               shared_b[1] = extend(y1_q);
                shared_a[2] = {1'b0, cube_v};             shared_b[2] = SIXTH;
                shared_a[3] = six1_offset;                shared_b[3] = SIXTH;
                shared_a[4] = {1'b0, cube_u};             shared_b[4] = SIXTH;
            end
            2'd3: begin
                shared_a[0] = {6'd0, fraction_u};         shared_b[0] = {6'd0, fraction_u};
                shared_a[1] = {5'd0, fraction_v};         shared_b[1] = {5'd0, fraction_v};
            end
            default: ;
        endcase
    end

    // ========================================================================
    // Complex lanes
    // ========================================================================
    // Lane products: Re = ia*ib + qa*qb and Im = ia*qb - qa*ib. The energy
    // slot is a diagonal entry, whose imaginary part is zero, so its two
    // imaginary multipliers form |z|^2 as zi*zi - zq*(-zq) instead.

    // Gram products stay below 2^30 and cross products below 2^31
    reg  signed [31:0] lane_re [0:LANES-1];
    reg  signed [31:0] lane_im [0:LANES-1];
    reg  signed [33:0] energy_term;

    reg          [LANES-1:0] valid1, valid2;
    reg          [LANES-1:0] cross1;
    reg          [6*LANES-1:0] row1, column1;
    reg          [LANES-1:0] energy1, energy2;
    wire         [3*LANES-1:0] bank2;
    wire         [9*LANES-1:0] addr2;
    reg          [3*LANES-1:0] bank2_q;
    reg          [9*LANES-1:0] addr2_q;

    // ------------------------------------------------------------------------
    // Tap rings and group rows
    // ------------------------------------------------------------------------
    // Each four-cycle group reads one tap on the left and one on the right,
    // held in a row register for the group. The taps sit in two rings of four
    // words that rotate by one place per step, so the row always loads from
    // place 0 and no wide multiplexer is needed. In state k place 0 holds
    // tap k. A frame rotates each ring three places in all, and the new
    // sample then replaces tap 3 in place 0 at cycle 38, which leaves state 0.
    // The state count has no reset and moves with the words. Outside a run
    // the rings turn back to state 0, so a reset in mid-frame cannot leave
    // them misaligned.

    localparam WORD = 132;

    // Steps after each group, {left, right}
    function [3:0] group_steps;
        input [3:0] group;
        case (group)
            4'd0:    group_steps = {2'd0, 2'd1};
            4'd1:    group_steps = {2'd0, 2'd1};
            4'd2:    group_steps = {2'd1, 2'd3};
            4'd3:    group_steps = {2'd3, 2'd2};
            4'd4:    group_steps = {2'd2, 2'd3};
            4'd5:    group_steps = {2'd3, 2'd0};
            4'd6:    group_steps = {2'd0, 2'd1};
            4'd7:    group_steps = {2'd2, 2'd0};
            4'd8:    group_steps = {2'd3, 2'd0};
            default: group_steps = {2'd1, 2'd0};
        endcase
    endfunction

    wire [WORD-1:0] new_word = {segment2, phi_new[7], phi_new[6], phi_new[5], phi_new[4],
                                phi_new[3], phi_new[2], phi_new[1], phi_new[0]};

    wire [3:0] steps = group_steps(cycle[5:2]);

    reg [WORD-1:0] left_ring [0:3];
    reg [WORD-1:0] right_ring [0:3];
    reg      [1:0] left_state, right_state;
    reg [WORD-1:0] left_row, right_row;

    wire ring_load    = run && cycle == 6'd38;
    wire left_rotate  = run ? cycle[1:0] < steps[3:2] : left_state != 2'd0;
    wire right_rotate = run ? cycle[1:0] < steps[1:0] : right_state != 2'd0;

    initial begin
        left_state  = 2'd0;
        right_state = 2'd0;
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

        if (cycle_next[1:0] == 2'd0) begin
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

    // Taps of each group, {left, right}
    function [3:0] group_taps;
        input [3:0] group;
        case (group)
            4'd1:    group_taps = {2'd0, 2'd1};
            4'd2:    group_taps = {2'd0, 2'd2};
            4'd3:    group_taps = {2'd1, 2'd1};
            4'd4:    group_taps = {2'd0, 2'd3};
            4'd5:    group_taps = {2'd2, 2'd2};
            4'd6:    group_taps = {2'd1, 2'd2};
            4'd7:    group_taps = {2'd1, 2'd3};
            4'd8:    group_taps = {2'd3, 2'd3};
            4'd9:    group_taps = {2'd2, 2'd3};
            default: group_taps = {2'd0, 2'd0};
        endcase
    endfunction

    wire [3:0] taps = group_taps(cycle[5:2]);
    wire [1:0] left_tap  = taps[3:2];
    wire [1:0] right_tap = taps[1:0];

    genvar lane, unit;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [CODE-1:0] code = slot_q[CODE*lane +: CODE];
            wire        energy_slot = code[6];
            wire  [1:0] kind    = code[5:4];
            wire  [1:0] left    = code[3:2];
            wire  [1:0] right   = code[1:0];
            wire        is_cross = kind == CROSS;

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
                if (energy_slot) begin
                    operand_a[2] = extend(target_i);  operand_b[2] = extend(target_i);
                    operand_a[3] = extend(target_q);  operand_b[3] = -extend(target_q);
                end
                if (lane >= 2 && shared_q) begin
                    operand_a[0] = shared_a[4*(lane-2)];      operand_b[0] = shared_b[4*(lane-2)];
                    operand_a[1] = shared_a[4*(lane-2) + 1];  operand_b[1] = shared_b[4*(lane-2) + 1];
                    operand_a[2] = shared_a[4*(lane-2) + 2];  operand_b[2] = shared_b[4*(lane-2) + 2];
                    operand_a[3] = shared_a[4*(lane-2) + 3];  operand_b[3] = shared_b[4*(lane-2) + 3];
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
                    valid1[lane]  <= 1'b0;
                    valid2[lane]  <= 1'b0;
                    energy1[lane] <= 1'b0;
                    energy2[lane] <= 1'b0;
                end else begin
                    valid1[lane]  <= write_row && kind != IDLE && !(lane >= 2 && shared_q);
                    valid2[lane]  <= valid1[lane];
                    energy1[lane] <= write_row && energy_slot;
                    energy2[lane] <= energy1[lane];
                end

            always @(posedge clk) begin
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
                lane_re[lane] <= sum_re[31:0];
                lane_im[lane] <= energy2[lane] ? 32'sd0 : sum_im[31:0];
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

    reg energy3;

    always @(posedge clk or posedge rst)
        if (rst) begin
            energy3 <= 1'b0;
            energy  <= 46'd0;
        end else begin
            energy3 <= energy2[0];
            if (clear)
                energy <= 46'd0;
            else if (energy3)
                energy <= energy + {{12{energy_term[33]}}, energy_term};
        end

    // ========================================================================
    // Sum banks
    // ========================================================================
    // An update reads its word in the cycle after the map, adds in the next
    // and writes two cycles later. One entry is updated at most once per
    // frame and always within the same four-cycle group, so two updates of
    // one entry are at least 37 cycles apart and never overlap the four
    // cycles from read to write.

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
