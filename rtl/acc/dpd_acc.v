// ============================================================================
// dpd_acc.v   Least-squares accumulator with its register port
// ============================================================================

`default_nettype none

module dpd_acc (
    input  wire        cpu_clk,
    input  wire        bus_rst,
    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [15:0] bus_addr,
    // the widest register takes 18 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,

    input  wire        acc_clk,
    input  wire        acc_rst,
    output reg         acc_rd_en,
    output reg  [13:0] acc_ref_addr,
    output reg  [13:0] acc_obs_addr,
    input  wire [35:0] acc_ref_word,
    input  wire [35:0] acc_obs_word,
    output reg         acc_busy,
    input  wire        cap_busy,
    input  wire [14:0] cap_length
);

    localparam [15:0] ADDR_START    = 16'h0400;
    localparam [15:0] ADDR_STATUS   = 16'h0401;
    localparam [15:0] ADDR_OFFSET   = 16'h0402;
    localparam [15:0] ADDR_SCALE_I  = 16'h0403;
    localparam [15:0] ADDR_SCALE_Q  = 16'h0404;
    localparam [15:0] ADDR_ROWS     = 16'h0405;
    localparam [15:0] ADDR_EXCLUDED = 16'h0406;
    localparam [15:0] ADDR_E_LO     = 16'h0408;
    localparam [15:0] ADDR_E_HI     = 16'h0409;

    localparam [17:0] SCALE_I_RESET = 18'd16384;
    localparam [11:0] GRAM_ENTRIES  = 12'd2080;

    // ========================================================================
    // Register port, cpu_clk side
    // ========================================================================
    // ACC_OFFSET and the scale live here. Every other access is passed to
    // acc_clk by a toggle request and answered by a toggle acknowledge. The
    // request address and the registers stay still until the acknowledge,
    // because only one access is outstanding, so acc_clk reads them directly.

    reg  [4:0]  offset;
    reg  [17:0] scale_i;
    reg  [17:0] scale_q;
    reg         request;
    reg         request_we;
    reg  [15:0] request_addr;
    reg         waiting;
    reg         acknowledge;
    reg  [31:0] reply;
    wire        acknowledge_cpu;
    wire        acc_in_reset;

    dpd_sync u_reset_sync (
        .clk (cpu_clk),
        .d   (acc_rst),
        .q   (acc_in_reset)
    );

    dpd_sync u_acknowledge_sync (
        .clk (cpu_clk),
        .d   (acknowledge),
        .q   (acknowledge_cpu)
    );

    wire local_space = bus_addr == ADDR_OFFSET || bus_addr == ADDR_SCALE_I ||
                       bus_addr == ADDR_SCALE_Q;

    reg [7:0] reset_count;
    reg       in_reset_last;

    always @(posedge cpu_clk or posedge bus_rst)
        if (bus_rst) begin
            offset       <= 5'd0;
            scale_i      <= SCALE_I_RESET;
            scale_q      <= 18'd0;
            request      <= 1'b0;
            request_we   <= 1'b0;
            request_addr <= 16'd0;
            waiting      <= 1'b0;
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
        end else begin
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;

            // The offset and scale belong to the register bus and stay
            // writable in an acc_clk reset
            if (bus_req && local_space) begin
                bus_ack <= 1'b1;
                if (bus_we) begin
                    if (bus_addr == ADDR_OFFSET)
                        offset <= bus_wdata[4:0];
                    if (bus_addr == ADDR_SCALE_I)
                        scale_i <= bus_wdata[17:0];
                    if (bus_addr == ADDR_SCALE_Q)
                        scale_q <= bus_wdata[17:0];
                end else begin
                    if (bus_addr == ADDR_OFFSET)
                        bus_rdata <= {{27{offset[4]}}, offset};
                    if (bus_addr == ADDR_SCALE_I)
                        bus_rdata <= {{14{scale_i[17]}}, scale_i};
                    if (bus_addr == ADDR_SCALE_Q)
                        bus_rdata <= {{14{scale_q[17]}}, scale_q};
                end
            end else if (acc_in_reset) begin
                // Refused: acknowledged at once, read as zero, no write
                bus_ack <= bus_req || waiting;
                waiting <= 1'b0;
            end else if (bus_req) begin
                request      <= ~request;
                request_we   <= bus_we;
                request_addr <= bus_addr;
                waiting      <= 1'b1;
            end else if (waiting && acknowledge_cpu == request) begin
                bus_ack   <= 1'b1;
                bus_rdata <= reply | (!request_we && request_addr == ADDR_STATUS ?
                                      {reset_count, 24'd0} : 32'd0);
                waiting   <= 1'b0;
            end
        end

    // acc_clk resets seen from cpu_clk, for ACC_STATUS[31:24]. Every reset
    // of the register bus also resets acc_clk, so the bus reset counts that
    // reset itself and marks it as seen. Counting its edge through the
    // synchronizer instead misses it when acc_clk leaves reset first.
    always @(posedge cpu_clk or posedge bus_rst)
        if (bus_rst) begin
            reset_count   <= 8'd1;
            in_reset_last <= 1'b1;
        end else begin
            in_reset_last <= acc_in_reset;
            if (acc_in_reset && !in_reset_last)
                reset_count <= reset_count + 8'd1;
        end

    // ========================================================================
    // Register port, acc_clk side
    // ========================================================================

    localparam [2:0] PORT_IDLE   = 3'd0;
    localparam [2:0] PORT_SEARCH = 3'd1;
    localparam [2:0] PORT_ROW    = 3'd2;
    localparam [2:0] PORT_MAP    = 3'd3;
    localparam [2:0] PORT_READ   = 3'd4;
    localparam [2:0] PORT_DATA   = 3'd5;
    localparam [2:0] PORT_REPLY  = 3'd6;

    localparam [2:0] RUN_IDLE  = 3'd0;
    localparam [2:0] RUN_CLEAR = 3'd1;
    localparam [2:0] RUN_FRAME = 3'd2;
    localparam [2:0] RUN_DRAIN = 3'd3;

    // elaboration only, so the wide loop variable is harmless
    /* verilator lint_off UNUSEDSIGNAL */
    function [64*11-1:0] triangle_table;
        input integer columns;
        integer c;
        integer start;
        begin
            triangle_table = {64*11{1'b0}};
            for (c = 0; c < columns; c = c + 1) begin
                start = c * (c + 1) / 2;
                triangle_table[11*c +: 11] = start[10:0];
            end
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    localparam [64*11-1:0] TRIANGLE = triangle_table(64);

    wire        request_acc;
    reg   [2:0] port_state;
    reg   [2:0] run_state;
    reg         done;
    reg         refused;
    reg  [14:0] rows;
    reg   [7:0] start_count;
    reg  [14:0] excluded;
    wire [45:0] energy;

    dpd_sync u_request_sync (
        .clk (acc_clk),
        .d   (request),
        .q   (request_acc)
    );

    wire busy = run_state != RUN_IDLE;

    // ------------------------------------------------------------------------
    // Capture port, accumulator end
    // ------------------------------------------------------------------------
    // The input flops take no reset, so that synthesis names them after
    // this unit and the floorplan keeps them in its region

    reg  [35:0] ref_word_in;
    reg  [35:0] obs_word_in;
    reg         cap_busy_in;
    reg  [14:0] cap_length_in;

    always @(posedge acc_clk or posedge acc_rst)
        if (acc_rst)
            acc_busy <= 1'b0;
        else
            acc_busy <= busy;

    always @(posedge acc_clk) begin
        ref_word_in   <= acc_ref_word;
        obs_word_in   <= acc_obs_word;
        cap_busy_in   <= cap_busy;
        cap_length_in <= cap_length;
    end

    // Window decode
    wire        request_new    = port_state == PORT_IDLE && request_acc != acknowledge;
    wire        request_cross  = request_addr[15:8] == 8'h08;
    wire        request_gram   = request_addr[15:14] == 2'b01;
    wire [11:0] request_entry  = request_addr[13:2];
    wire        request_stored = !request_we && done &&
                                 (request_cross || (request_gram && request_entry < GRAM_ENTRIES));

    // A request that meets an acc_clk reset is dropped, and the acknowledge
    // follows the request so that no stale request is served after it
    wire reply_now = port_state == PORT_REPLY || (request_new && !request_stored);

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge acc_clk)
        if (acc_rst)
            acknowledge <= request_acc;
        else if (reply_now)
            acknowledge <= ~acknowledge;
    /* verilator lint_on SYNCASYNCNET */

    initial acknowledge = 1'b0;

    reg   [5:0] search_column;
    reg   [2:0] search_bit;
    reg  [11:0] search_rest;
    reg         host_cross;
    reg         host_same;
    reg         host_odd;
    reg         host_imag;
    reg   [5:0] host_row;
    reg   [5:0] host_column;
    wire  [2:0] host_bank_map;
    wire  [8:0] host_addr_map;
    reg   [2:0] host_bank;
    reg   [8:0] host_addr;
    wire [91:0] host_data;

    wire  [5:0] search_trial = search_column | (6'd1 << search_bit);
    wire [10:0] trial_start  = TRIANGLE[11*search_trial +: 11];
    wire [10:0] found_start  = TRIANGLE[11*search_column +: 11];
    // rows stop below 64
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] found_row    = search_rest - {1'b0, found_start};
    /* verilator lint_on UNUSEDSIGNAL */

    dpd_acc_map u_host_map (
        .is_cross (host_cross),
        .row    (host_row),
        .column (host_column),
        .bank   (host_bank_map),
        .addr   (host_addr_map)
    );

    // Entries of one tap are real. Taps 1 and 3 share the words of taps 0
    // and 2 and sit in their imaginary halves. The imaginary part of such an
    // entry addresses no bank, so every bank reads its zero spare word.
    wire        found_same = found_row[5:4] == search_column[5:4];
    wire        host_high  = host_same ? host_odd : host_imag;
    wire [45:0] host_part  = host_high ? host_data[45:0] : host_data[91:46];
    wire [63:0] host_value = {{18{host_part[45]}}, host_part};

    // Start request
    wire start_request = request_new && request_we && request_addr == ADDR_START;
    wire start_taken   = start_request && !busy && !cap_busy_in;

    always @(posedge acc_clk or posedge acc_rst)
        if (acc_rst) begin
            port_state    <= PORT_IDLE;
            reply         <= 32'd0;
            refused       <= 1'b0;
            search_column <= 6'd0;
            search_bit    <= 3'd0;
            search_rest   <= 12'd0;
            host_cross    <= 1'b0;
            host_same     <= 1'b0;
            host_odd      <= 1'b0;
            host_imag     <= 1'b0;
            host_row      <= 6'd0;
            host_column   <= 6'd0;
            host_bank     <= 3'd0;
            host_addr     <= 9'd0;
        end else begin
            case (port_state)
                PORT_IDLE:
                    if (request_new) begin
                        if (start_request)
                            refused <= !start_taken;

                        case (request_we ? 16'hFFFF : request_addr)
                            ADDR_STATUS:   reply <= {8'd0, start_count, 13'd0, refused, done, busy};
                            ADDR_ROWS:     reply <= {17'd0, rows};
                            ADDR_EXCLUDED: reply <= {17'd0, excluded};
                            ADDR_E_LO:     reply <= done ? energy[31:0] : 32'd0;
                            ADDR_E_HI:     reply <= done ? {18'd0, energy[45:32]} : 32'd0;
                            default:       reply <= 32'd0;
                        endcase

                        host_cross    <= request_cross;
                        host_same     <= 1'b0;
                        host_odd      <= 1'b0;
                        host_imag     <= request_addr[1];
                        host_row      <= request_addr[7:2];
                        host_column   <= 6'd0;
                        search_column <= 6'd0;
                        search_bit    <= 3'd5;
                        search_rest   <= request_entry;
                        if (request_stored)
                            port_state <= request_cross ? PORT_MAP : PORT_SEARCH;
                    end

                // Column j is the largest with j*(j+1)/2 <= entry
                PORT_SEARCH: begin
                    if ({1'b0, trial_start} <= search_rest)
                        search_column <= search_trial;
                    search_bit <= search_bit - 3'd1;
                    if (search_bit == 3'd0)
                        port_state <= PORT_ROW;
                end

                PORT_ROW: begin
                    host_column <= {search_column[5], search_column[4] & !found_same, search_column[3:0]};
                    host_row    <= {found_row[5], found_row[4] & !found_same, found_row[3:0]};
                    host_same   <= found_same;
                    host_odd    <= found_same && search_column[4];
                    port_state  <= PORT_MAP;
                end

                PORT_MAP: begin
                    host_bank  <= host_same && host_imag ? 3'd7 : host_bank_map;
                    host_addr  <= host_addr_map;
                    port_state <= PORT_READ;
                end

                PORT_READ:
                    port_state <= PORT_DATA;

                PORT_DATA:
                    port_state <= PORT_REPLY;

                default: begin
                    reply      <= request_addr[0] ? host_value[63:32] : host_value[31:0];
                    port_state <= PORT_IDLE;
                end
            endcase
        end

    // ========================================================================
    // Run control
    // ========================================================================

    localparam [5:0] LAST_CYCLE   = 6'd32;
    localparam [3:0] DRAIN_CYCLES = 4'd8;

    // The port takes three cycles and the input register a fourth, so the
    // words for cycle 2 are read in cycle 30 of the frame before
    localparam [5:0] READ_CYCLE   = 6'd30;
    localparam [8:0] READ_CLEAR   = 9'd509;

    reg               [5:0] cycle;
    reg              [15:0] frame;
    reg signed       [15:0] samples;
    reg              [13:0] obs_base;
    reg              [13:0] ref_base;
    reg signed       [17:0] run_scale_i;
    reg signed       [17:0] run_scale_q;
    reg               [8:0] clear_addr;
    reg               [3:0] drain_count;
    reg                     row_enable;
    wire                    row_touched;

    wire        [4:0]  offset_size   = offset[4] ? 5'd0 - offset : offset;
    wire signed [15:0] start_samples = {1'b0, cap_length_in} - {11'd0, offset_size};

    // Observation word k is tap 0 in frame k + 5, and the same-tap words of
    // the last rows are written in the three frames after them
    wire        [15:0] frame_next = frame + 16'd1;
    wire signed [15:0] last_row   = samples + 16'sd4;
    wire signed [15:0] last_frame = samples + 16'sd7;

    always @(posedge acc_clk or posedge acc_rst)
        if (acc_rst) begin
            run_state    <= RUN_IDLE;
            done         <= 1'b0;
            rows         <= 15'd0;
            excluded     <= 15'd0;
            start_count  <= 8'd0;
            cycle        <= LAST_CYCLE;
            frame        <= 16'd0;
            samples      <= 16'sd0;
            obs_base     <= 14'd0;
            ref_base     <= 14'd0;
            run_scale_i  <= 18'sd0;
            run_scale_q  <= 18'sd0;
            clear_addr   <= 9'd0;
            drain_count  <= 4'd0;
            row_enable   <= 1'b0;
            acc_rd_en    <= 1'b0;
            acc_ref_addr <= 14'd0;
            acc_obs_addr <= 14'd0;
        end else begin
            acc_rd_en <= 1'b0;

            case (run_state)
                RUN_IDLE:
                    if (start_taken) begin
                        run_state   <= RUN_CLEAR;
                        start_count <= start_count + 8'd1;
                        done        <= 1'b0;
                        rows        <= 15'd0;
                        excluded    <= 15'd0;
                        clear_addr  <= 9'd0;
                        samples     <= start_samples;
                        obs_base    <= offset[4] ? {9'd0, offset_size} : 14'd0;
                        ref_base    <= offset[4] ? 14'd0 : {9'd0, offset_size};
                        run_scale_i <= scale_i;
                        run_scale_q <= scale_q;
                    end

                RUN_CLEAR: begin
                    clear_addr <= clear_addr + 9'd1;
                    if (clear_addr == READ_CLEAR && samples > 16'sd3) begin
                        acc_rd_en    <= 1'b1;
                        acc_obs_addr <= obs_base;
                        acc_ref_addr <= ref_base;
                    end
                    if (clear_addr == 9'd511) begin
                        if (samples > 16'sd3) begin
                            run_state    <= RUN_FRAME;
                            cycle        <= 6'd0;
                            frame        <= 16'd0;
                        end else begin
                            run_state <= RUN_IDLE;
                            done      <= 1'b1;
                        end
                    end
                end

                RUN_FRAME: begin
                    cycle <= cycle == LAST_CYCLE ? 6'd0 : cycle + 6'd1;

                    if (cycle == 6'd0 && row_enable) begin
                        if (row_touched)
                            excluded <= excluded + 15'd1;
                        else
                            rows <= rows + 15'd1;
                    end

                    if (cycle == READ_CYCLE && $signed(frame_next) < samples) begin
                        acc_rd_en    <= 1'b1;
                        acc_obs_addr <= obs_base + frame_next[13:0];
                        acc_ref_addr <= ref_base + frame_next[13:0];
                    end

                    if (cycle == LAST_CYCLE) begin
                        frame      <= frame_next;
                        row_enable <= frame_next >= 16'd8 && $signed(frame_next) <= last_row;
                        if ($signed(frame) == last_frame) begin
                            run_state   <= RUN_DRAIN;
                            row_enable  <= 1'b0;
                            drain_count <= DRAIN_CYCLES;
                        end
                    end
                end

                default: begin
                    cycle       <= LAST_CYCLE;
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd1) begin
                        run_state <= RUN_IDLE;
                        done      <= 1'b1;
                    end
                end
            endcase
        end

    // ========================================================================
    // Engine
    // ========================================================================

    dpd_acc_engine u_engine (
        .clk         (acc_clk),
        .rst         (acc_rst),
        .run         (run_state == RUN_FRAME),
        .cycle       (cycle),
        .row_enable  (row_enable),
        .row_touched (row_touched),
        .scale_i     (run_scale_i),
        .scale_q     (run_scale_q),
        .ref_word    (ref_word_in),
        .obs_word    (obs_word_in),
        .clear       (run_state == RUN_CLEAR),
        .clear_addr  (clear_addr),
        .energy      (energy),
        .busy        (busy),
        .host_bank   (host_bank),
        .host_addr   (host_addr),
        .host_data   (host_data)
    );

endmodule

`default_nettype wire
