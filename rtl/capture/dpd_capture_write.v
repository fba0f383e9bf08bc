// ============================================================================
// dpd_capture_write.v   Capture start, stamp and buffer writes
// ============================================================================

`default_nettype none

module dpd_capture_write (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_released,
    input  wire  [1:0] pd_valid,
    input  wire  [1:0] pd_slot,
    input  wire [31:0] pd_i,
    input  wire [31:0] pd_q,
    input  wire  [1:0] pd_sat,
    input  wire  [3:0] fr_valid,
    input  wire  [3:0] fr_lim,
    input  wire  [3:0] elem_muted,
    input  wire  [3:0] pa_en,

    input  wire        obs_valid,
    input  wire [15:0] obs_i,
    input  wire [15:0] obs_q,
    input  wire        obs_full_scale,
    input  wire        obs_ready,
    input  wire        obs_epoch,
    input  wire        obs_released,
    output reg         obs_released_n,

    input  wire        start_req,
    input  wire  [1:0] start_element,
    input  wire  [7:0] start_delay,
    input  wire [14:0] start_length,
    output reg         done,
    output reg   [4:0] done_flags,
    output reg  [31:0] done_stamp,
    output reg         cut,

    output reg         ref_wr_en,
    output reg  [13:0] ref_wr_addr,
    output reg  [35:0] ref_wr_data,
    output reg         obs_wr_en,
    output reg  [13:0] obs_wr_addr,
    output reg  [35:0] obs_wr_data
);

    localparam [2:0] ST_WAIT_LOW = 3'd0;
    localparam [2:0] ST_IDLE     = 3'd1;
    localparam [2:0] ST_ARMED    = 3'd2;
    localparam [2:0] ST_RUN      = 3'd3;
    localparam [2:0] ST_REPORT   = 3'd4;

    localparam integer FIFO_BITS = 5;

    wire       request;
    wire [3:0] pa_en_dsp;

    dpd_sync #(.WIDTH(5)) u_sync (
        .clk (clk),
        .d   ({pa_en, start_req}),
        .q   ({pa_en_dsp, request})
    );

    // ========================================================================
    // Boundary registers
    // ========================================================================
    // Every input is registered here before any logic, so that the placer
    // can put these flops between the far sources and the capture. They hold
    // the inputs inverted, because synthesis would otherwise merge them with
    // flops of the sources that register the same signals and pull them back
    // to the sources. obs_released_n also feeds the start check in acc_clk.

    reg   [1:0] pd_valid_n;
    reg   [1:0] pd_slot_n;
    reg  [31:0] pd_i_n;
    reg  [31:0] pd_q_n;
    reg   [1:0] pd_sat_n;
    reg   [3:0] fr_valid_n;
    reg   [3:0] fr_lim_n;
    reg   [3:0] muted_n;
    reg         released_n;
    reg         obs_valid_n;
    reg  [15:0] obs_i_n;
    reg  [15:0] obs_q_n;
    reg         obs_full_scale_n;
    reg         obs_ready_n;
    reg         obs_epoch_n;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pd_valid_n     <= 2'b11;
            fr_valid_n     <= 4'hF;
            released_n     <= 1'b1;
            obs_valid_n    <= 1'b1;
            obs_ready_n    <= 1'b1;
            obs_epoch_n    <= 1'b1;
            obs_released_n <= 1'b1;
        end else begin
            pd_valid_n     <= ~pd_valid;
            fr_valid_n     <= ~fr_valid;
            released_n     <= ~fifo_released;
            obs_valid_n    <= ~obs_valid;
            obs_ready_n    <= ~obs_ready;
            obs_epoch_n    <= ~obs_epoch;
            obs_released_n <= ~obs_released;
        end

    always @(posedge clk) begin
        pd_slot_n        <= ~pd_slot;
        pd_i_n           <= ~pd_i;
        pd_q_n           <= ~pd_q;
        pd_sat_n         <= ~pd_sat;
        fr_lim_n         <= ~fr_lim;
        muted_n          <= ~elem_muted;
        obs_i_n          <= ~obs_i;
        obs_q_n          <= ~obs_q;
        obs_full_scale_n <= ~obs_full_scale;
    end

    // ========================================================================
    // Input stage
    // ========================================================================
    // The captured element's sample, framer flags and start condition are
    // selected from the boundary registers and registered once more. With
    // the boundary the whole capture is two cycles later than its inputs,
    // which changes no sample index. A start needs a cycle in the armed
    // state first, so that the selection was made with the new element.

    reg   [2:0] state;
    reg   [1:0] element;
    reg   [3:0] sample_in;
    reg   [3:0] frame_in;
    reg         released_in;
    reg         ready_in;
    reg         epoch_in;
    reg         muted_in;
    reg         take_sample;
    reg         take_frame;
    reg         limited_in;
    reg         start_ready;
    reg  [32:0] sample_word;
    reg         obs_valid_in;
    reg  [32:0] obs_word_in;

    wire [3:0] sample_now;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_sample
            localparam [0:0] SLOT = (e % 2 == 1) ? 1'b1 : 1'b0;

            assign sample_now[e] = !pd_valid_n[e/2] && pd_slot_n[e/2] != SLOT;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            sample_in    <= 4'd0;
            frame_in     <= 4'd0;
            released_in  <= 1'b0;
            ready_in     <= 1'b0;
            epoch_in     <= 1'b0;
            muted_in     <= 1'b0;
            take_sample  <= 1'b0;
            take_frame   <= 1'b0;
            limited_in   <= 1'b0;
            start_ready  <= 1'b0;
            obs_valid_in <= 1'b0;
        end else begin
            sample_in    <= sample_now;
            frame_in     <= ~fr_valid_n;
            released_in  <= !released_n;
            ready_in     <= !obs_ready_n;
            epoch_in     <= !obs_epoch_n;
            muted_in     <= !muted_n[element];
            take_sample  <= sample_now[element];
            take_frame   <= !fr_valid_n[element];
            limited_in   <= !fr_lim_n[element];
            start_ready  <= !released_n && !obs_ready_n && request && state == ST_ARMED;
            obs_valid_in <= !obs_valid_n;
        end

    always @(posedge clk) begin
        sample_word <= ~(element[1] ? {pd_sat_n[1], pd_i_n[31:16], pd_q_n[31:16]} :
                                      {pd_sat_n[0], pd_i_n[15:0], pd_q_n[15:0]});
        obs_word_in <= ~{obs_full_scale_n, obs_i_n, obs_q_n};
    end

    // ========================================================================
    // Element samples, sample counts and framer pairing
    // ========================================================================
    // The count restarts with the first sample after every release, as the
    // swap stamp does. Every framer output is the next sample of its element
    // that entered the framer, so the number in flight tells which framer
    // output carries the limiter flag of a given sample.

    wire [127:0] count;
    wire  [27:0] flight;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_element
            reg [31:0] sample_count;
            reg  [6:0] in_flight;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    sample_count <= 32'd0;
                    in_flight    <= 7'd0;
                end else begin
                    if (!released_in)
                        sample_count <= 32'd0;
                    else if (sample_in[e])
                        sample_count <= sample_count + 32'd1;
                    in_flight <= in_flight + {6'd0, sample_in[e]} - {6'd0, frame_in[e]};
                end

            assign count[32*e +: 32] = sample_count;
            assign flight[7*e +: 7]  = in_flight;
        end
    endgenerate

    // ========================================================================
    // Control
    // ========================================================================

    reg   [7:0] obs_skip;
    reg  [14:0] mark_left;
    reg  [14:0] ref_left;
    reg  [14:0] obs_left;
    reg   [6:0] frame_skip;
    reg         epoch;

    // Each count has a flag that is registered with it, so that no wide
    // compare sits in front of the write enables
    reg         obs_skipping;
    reg         frame_skipping;
    reg         mark_open;
    reg         ref_open;
    reg         obs_open;

    reg  [31:0] element_count;
    reg   [6:0] element_flight;

    always @* begin
        case (element)
            2'd0:    {element_count, element_flight} = {count[31:0],   flight[6:0]};
            2'd1:    {element_count, element_flight} = {count[63:32],  flight[13:7]};
            2'd2:    {element_count, element_flight} = {count[95:64],  flight[20:14]};
            default: {element_count, element_flight} = {count[127:96], flight[27:21]};
        endcase
    end

    wire        started     = state == ST_ARMED && take_sample && start_ready;
    wire        running     = state == ST_RUN;
    wire        lost        = !ready_in || epoch_in != epoch || !released_in;
    wire        complete    = !ref_open && !obs_open;
    wire [6:0]  start_skip  = element_flight - {6'd0, take_frame};

    // Pairing FIFO
    reg [32:0]          pair_memory [0:(1<<FIFO_BITS)-1];
    reg [FIFO_BITS-1:0] pair_write;
    reg [FIFO_BITS-1:0] pair_read;

    wire push      = started || (running && take_sample && mark_open);
    wire pop       = running && take_frame && !frame_skipping && ref_open;
    wire obs_write = running && obs_valid_in && !obs_skipping && obs_open;

    always @(posedge clk)
        if (push)
            pair_memory[pair_write] <= sample_word;

    wire [32:0] pair_head = pair_memory[pair_read];

    // Words, taken in every cycle and written only with their enables
    always @(posedge clk) begin
        ref_wr_data <= {2'b00, pair_head[32], limited_in, pair_head[31:0]};
        obs_wr_data <= {1'b0, obs_word_in[32], 2'b00, obs_word_in[31:0]};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= ST_WAIT_LOW;
            element        <= 2'd0;
            obs_skip       <= 8'd0;
            mark_left      <= 15'd0;
            ref_left       <= 15'd0;
            obs_left       <= 15'd0;
            frame_skip     <= 7'd0;
            obs_skipping   <= 1'b0;
            frame_skipping <= 1'b0;
            mark_open      <= 1'b0;
            ref_open       <= 1'b0;
            obs_open       <= 1'b0;
            epoch          <= 1'b0;
            pair_write     <= {FIFO_BITS{1'b0}};
            pair_read      <= {FIFO_BITS{1'b0}};
            done           <= 1'b0;
            cut            <= 1'b0;
            done_flags     <= 5'd0;
            done_stamp     <= 32'd0;
            ref_wr_en      <= 1'b0;
            ref_wr_addr    <= 14'd0;
            obs_wr_en      <= 1'b0;
            obs_wr_addr    <= 14'd0;
        end else begin
            ref_wr_en <= pop;
            obs_wr_en <= obs_write;

            if (push)
                pair_write <= pair_write + 1'b1;
            if (ref_wr_en)
                ref_wr_addr <= ref_wr_addr + 14'd1;
            if (obs_wr_en)
                obs_wr_addr <= obs_wr_addr + 14'd1;

            case (state)
                // A request still high after a reset is stale
                ST_WAIT_LOW:
                    if (!request)
                        state <= ST_IDLE;

                ST_IDLE:
                    if (request) begin
                        element <= start_element;
                        cut     <= 1'b0;
                        state   <= ST_ARMED;
                    end

                // A request withdrawn before the report is an acc reset
                ST_ARMED:
                    if (!request) begin
                        cut   <= 1'b1;
                        state <= ST_IDLE;
                    end else if (started) begin
                        done_stamp     <= element_count;
                        done_flags     <= {2'b00, !pa_en_dsp[element], muted_in, 1'b0};
                        epoch          <= epoch_in;
                        obs_skip       <= start_delay;
                        obs_skipping   <= start_delay != 8'd0;
                        mark_left      <= start_length - 15'd1;
                        mark_open      <= start_length != 15'd1;
                        ref_left       <= start_length;
                        ref_open       <= 1'b1;
                        obs_left       <= start_length;
                        obs_open       <= 1'b1;
                        frame_skip     <= start_skip;
                        frame_skipping <= element_flight != {6'd0, take_frame};
                        pair_read      <= pair_write;
                        ref_wr_addr    <= 14'd0;
                        obs_wr_addr    <= 14'd0;
                        state          <= ST_RUN;
                    end

                ST_RUN: begin
                    if (take_sample && mark_open) begin
                        mark_left <= mark_left - 15'd1;
                        mark_open <= mark_left != 15'd1;
                    end

                    // Reference words, completed by the framer's limiter flag
                    if (take_frame && frame_skipping) begin
                        frame_skip     <= frame_skip - 7'd1;
                        frame_skipping <= frame_skip != 7'd1;
                    end
                    if (pop) begin
                        pair_read <= pair_read + 1'b1;
                        ref_left  <= ref_left - 15'd1;
                        ref_open  <= ref_left != 15'd1;
                    end

                    // Observation words, D sample periods after the start
                    if (obs_valid_in && obs_skipping) begin
                        obs_skip     <= obs_skip - 8'd1;
                        obs_skipping <= obs_skip != 8'd1;
                    end
                    if (obs_write) begin
                        obs_left <= obs_left - 15'd1;
                        obs_open <= obs_left != 15'd1;
                    end

                    if (!request) begin
                        cut   <= 1'b1;
                        state <= ST_IDLE;
                    end else if (lost || complete) begin
                        done_flags[4:3] <= {!pa_en_dsp[element], muted_in};
                        done_flags[0]   <= !complete;
                        state           <= ST_REPORT;
                    end
                end

                ST_REPORT: begin
                    done <= request;
                    if (!request)
                        state <= ST_IDLE;
                end

                default:
                    state <= ST_WAIT_LOW;
            endcase
        end

endmodule

`default_nettype wire
