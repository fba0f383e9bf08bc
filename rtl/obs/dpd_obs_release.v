// ============================================================================
// dpd_obs_release.v   Observation FIFO release and settle timer
// ============================================================================

`default_nettype none

module dpd_obs_release #(
    parameter [9:0]  RELEASE_FILL  = 10'd8,
    parameter [9:0]  FILL_MARGIN   = 10'd2,
    parameter [11:0] SETTLE_CYCLES = 12'd2400,
    parameter [4:0]  CLEAR_CYCLES  = 5'd16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        write_ready,
    output reg         write_run,
    input  wire  [9:0] fill,
    output reg         rd_clear,
    output wire        rd_en,
    input  wire [32:0] rd_data,

    input  wire        settle_request,
    output reg         settle_acknowledge,
    output reg         settling,
    output reg         released,
    output reg         error_toggle,

    output reg         out_valid,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg         out_full_scale,
    output reg         out_ready,
    output reg         out_epoch
);

    localparam [1:0] ST_CLEAR = 2'd0;
    localparam [1:0] ST_FILL  = 2'd1;
    localparam [1:0] ST_RUN   = 2'd2;

    wire ready_sync;
    wire request_sync;

    dpd_sync #(.WIDTH(2)) u_sync (
        .clk (clk),
        .d   ({write_ready, settle_request}),
        .q   ({ready_sync, request_sync})
    );

    // ========================================================================
    // Release sequence
    // ========================================================================
    // The write side is cleared until the fill has read zero for
    // CLEAR_CYCLES cycles, which outlasts the round trip of the clear through
    // both synchronizers. The fill is then read once per sample. It may move
    // by one word with the phase of the two clocks and by one more when a
    // synchronizer settles late, so only a step beyond FILL_MARGIN is an
    // error.

    reg [1:0] state;
    reg [4:0] clear_count;
    reg       read_slot;
    reg       release_now;

    assign rd_en = state == ST_RUN && !read_slot;

    wire fill_wrong = fill > RELEASE_FILL + FILL_MARGIN || fill + FILL_MARGIN < RELEASE_FILL;

    // The error toggle takes no reset, so a reset never counts as an error
    initial error_toggle = 1'b0;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!rst && state == ST_RUN && ready_sync && rd_en && fill_wrong)
            error_toggle <= ~error_toggle;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk or posedge rst)
        if (rst) begin
            state       <= ST_CLEAR;
            clear_count <= 5'd0;
            write_run   <= 1'b0;
            rd_clear    <= 1'b1;
            read_slot   <= 1'b0;
            released    <= 1'b0;
            release_now <= 1'b0;
            out_epoch   <= 1'b0;
        end else begin
            read_slot   <= ~read_slot;
            release_now <= 1'b0;

            case (state)
                ST_CLEAR: begin
                    write_run <= 1'b0;
                    rd_clear  <= 1'b1;
                    if (ready_sync && fill == 10'd0) begin
                        clear_count <= clear_count + 5'd1;
                        if (clear_count == CLEAR_CYCLES - 5'd1)
                            state <= ST_FILL;
                    end else begin
                        clear_count <= 5'd0;
                    end
                end

                ST_FILL: begin
                    write_run   <= 1'b1;
                    rd_clear    <= 1'b0;
                    clear_count <= 5'd0;
                    if (fill >= RELEASE_FILL) begin
                        state       <= ST_RUN;
                        read_slot   <= 1'b0;
                        released    <= 1'b1;
                        release_now <= 1'b1;
                        out_epoch   <= ~out_epoch;
                    end
                end

                default: begin
                    if (rd_en && fill_wrong)
                        state <= ST_CLEAR;
                end
            endcase

            if (state != ST_CLEAR && !ready_sync)
                state <= ST_CLEAR;

            if (state == ST_RUN && (!ready_sync || (rd_en && fill_wrong))) begin
                released  <= 1'b0;
                write_run <= 1'b0;
                rd_clear  <= 1'b1;
            end
        end

    // ========================================================================
    // Output
    // ========================================================================
    // A word read in cycle R is on rd_data in R+2

    reg [1:0] read_delay;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_delay     <= 2'b00;
            out_valid      <= 1'b0;
            out_i          <= 16'd0;
            out_q          <= 16'd0;
            out_full_scale <= 1'b0;
        end else begin
            read_delay <= {read_delay[0], rd_en};
            out_valid  <= read_delay[1];
            if (read_delay[1]) begin
                out_full_scale <= rd_data[32];
                out_i          <= rd_data[31:16];
                out_q          <= rd_data[15:0];
            end
        end

    // ========================================================================
    // Settle timer
    // ========================================================================
    // The acknowledge follows the settling level by one cycle, so the cpu
    // side never sees the request taken before it sees the settle time. It
    // takes no reset, so a dsp reset can neither take nor repeat a request.

    reg        request_taken;
    reg [11:0] settle_count;

    initial begin
        request_taken      = 1'b0;
        settle_acknowledge = 1'b0;
    end

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!rst) begin
            request_taken      <= request_sync;
            settle_acknowledge <= request_taken;
        end
    /* verilator lint_on SYNCASYNCNET */

    wire settle_start = release_now || request_sync != request_taken;

    always @(posedge clk or posedge rst)
        if (rst) begin
            settle_count <= 12'd0;
            settling     <= 1'b0;
            out_ready    <= 1'b0;
        end else begin
            if (settle_start) begin
                settle_count <= SETTLE_CYCLES - 12'd1;
                settling     <= 1'b1;
            end else if (settle_count != 12'd0) begin
                settle_count <= settle_count - 12'd1;
            end else begin
                settling <= 1'b0;
            end
            out_ready <= released && !settling && !settle_start;
        end

endmodule

`default_nettype wire
