// ============================================================================
// dpd_clkcal.v   PLL_DSP phase calibration and FIFO release
// ============================================================================

`default_nettype none

module dpd_clkcal #(
    parameter [9:0] RELEASE_FILL = 10'd4,
    parameter [5:0] HALF_STEPS   = 6'd16,
    parameter [5:0] BIT_STEPS    = 6'd8,
    parameter [5:0] SWEEP_LIMIT  = 6'd40,
    parameter [4:0] SETTLE       = 5'd8,
    parameter [4:0] MEASURE      = 5'd16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        clock_ok,
    input  wire        rx_aligned,
    input  wire        rx_bit_odd,
    input  wire        cal_toggle,
    output reg         rx_align,
    output reg         rx_write,
    output reg         phase_step,

    input  wire [39:0] fill,
    input  wire  [3:0] marker,
    output reg         fifo_clear,
    output wire  [3:0] fifo_read,
    output reg         slot,
    output reg         released,
    output reg         released_copy,
    output reg         release_mute,
    output reg         calibrated,
    output reg         fill_error
);

    // ------------------------------------------------------------------------
    // Inputs from other domains
    // ------------------------------------------------------------------------

    wire clock_ok_sync;
    wire aligned_sync;
    wire bit_odd_sync;
    wire toggle_sync;

    dpd_sync #(.WIDTH(3)) u_status_sync (
        .clk (clk),
        .d   ({clock_ok, rx_aligned, rx_bit_odd}),
        .q   ({clock_ok_sync, aligned_sync, bit_odd_sync})
    );

    dpd_sync #(.WIDTH(1)) u_toggle_sync (
        .clk (clk),
        .d   (cal_toggle),
        .q   (toggle_sync)
    );

    // ------------------------------------------------------------------------
    // Phase detector
    // ------------------------------------------------------------------------
    // The rx toggle is compared with a dsp toggle, so the detector output is
    // constant while the phase holds and flips once per dsp_clk period of
    // sweep, where a dsp_clk edge passes an rx_sclk edge.

    reg own_toggle;
    reg detect;

    always @(posedge clk or posedge rst)
        if (rst) begin
            own_toggle <= 1'b0;
            detect     <= 1'b0;
        end else begin
            own_toggle <= ~own_toggle;
            detect     <= toggle_sync ^ own_toggle;
        end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam [3:0] ST_RESTART = 4'd0,
                     ST_ALIGN   = 4'd1,
                     ST_STEP    = 4'd2,
                     ST_SETTLE  = 4'd3,
                     ST_MEASURE = 4'd4,
                     ST_FILL    = 4'd5,
                     ST_RUN     = 4'd6;

    reg [3:0] state;
    reg [4:0] timer;
    reg [5:0] steps;
    reg [5:0] remaining;
    reg       sweeping;
    reg       have_reference;
    reg       reference;
    reg       first;
    reg       steady;
    reg [3:0] read_last;
    reg [3:0] read_word;
    reg       read_error;
    reg       link_lost;

    wire [9:0] fill0 = fill[9:0];
    wire [9:0] fill1 = fill[19:10];
    wire [9:0] fill2 = fill[29:20];
    wire [9:0] fill3 = fill[39:30];

    wire fifos_empty = fill0 == 10'd0 && fill1 == 10'd0 && fill2 == 10'd0 && fill3 == 10'd0;

    assign fifo_read = released ? (slot ? 4'b1010 : 4'b0101) : 4'b0000;

    // Odd elements are read after the write count has moved, so their fill is one higher
    wire fill_wrong =
        (fifo_read[0] && fill0 != RELEASE_FILL) ||
        (fifo_read[2] && fill2 != RELEASE_FILL) ||
        (fifo_read[1] && fill1 != RELEASE_FILL + 10'd1) ||
        (fifo_read[3] && fill3 != RELEASE_FILL + 10'd1);

    // A word read in cycle R reaches the marker input in R+2
    wire marker_wrong = |(read_word & ~marker);

    // release_mute is the complement of released, in a flop of its own placed
    // near the framers. Its inverted polarity keeps synthesis from merging them.
    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= ST_RESTART;
            timer          <= 5'd0;
            steps          <= 6'd0;
            remaining      <= 6'd0;
            sweeping       <= 1'b1;
            have_reference <= 1'b0;
            reference      <= 1'b0;
            first          <= 1'b0;
            steady         <= 1'b0;
            rx_align       <= 1'b0;
            rx_write       <= 1'b0;
            phase_step     <= 1'b0;
            fifo_clear     <= 1'b1;
            slot           <= 1'b0;
            released       <= 1'b0;
            release_mute   <= 1'b1;
            released_copy  <= 1'b0;
            calibrated     <= 1'b0;
            fill_error     <= 1'b0;
            read_last      <= 4'b0000;
            read_word      <= 4'b0000;
        end else begin
            slot      <= ~slot;
            read_last <= fifo_read;
            read_word <= read_last;

            case (state)
                ST_RESTART: begin
                    rx_align     <= 1'b0;
                    rx_write     <= 1'b0;
                    fifo_clear   <= 1'b1;
                    released     <= 1'b0;
                    release_mute <= 1'b1;
                    calibrated   <= 1'b0;
                    phase_step   <= 1'b0;
                    if (clock_ok_sync && !aligned_sync && fifos_empty) begin
                        timer <= timer + 5'd1;
                        if (&timer)
                            state <= ST_ALIGN;
                    end else begin
                        timer <= 5'd0;
                    end
                end

                ST_ALIGN: begin
                    rx_align       <= 1'b1;
                    timer          <= 5'd0;
                    steps          <= 6'd0;
                    sweeping       <= 1'b1;
                    have_reference <= 1'b0;
                    if (aligned_sync)
                        state <= ST_SETTLE;
                end

                // One PLL phase step, four cycles high and four low
                ST_STEP: begin
                    timer      <= timer + 5'd1;
                    phase_step <= timer < 5'd4;
                    if (timer == 5'd7) begin
                        timer <= 5'd0;
                        steps <= steps + 6'd1;
                        if (sweeping) begin
                            state <= ST_SETTLE;
                        end else if (remaining == 6'd1) begin
                            calibrated <= 1'b1;
                            state      <= ST_FILL;
                        end else begin
                            remaining <= remaining - 6'd1;
                        end
                    end
                end

                ST_SETTLE: begin
                    timer <= timer + 5'd1;
                    if (timer == SETTLE - 5'd1) begin
                        timer <= 5'd0;
                        state <= ST_MEASURE;
                    end
                end

                // The detector must read the same over the whole window to
                // count, which skips the step next to the flip where the
                // synchronizer may resolve either way.
                ST_MEASURE: begin
                    timer <= timer + 5'd1;
                    if (timer == 5'd0) begin
                        first  <= detect;
                        steady <= 1'b1;
                    end else if (detect != first) begin
                        steady <= 1'b0;
                    end
                    if (timer == MEASURE - 5'd1) begin
                        timer <= 5'd0;
                        state <= ST_STEP;
                        if (steady && detect == first && have_reference && first != reference) begin
                            sweeping  <= 1'b0;
                            remaining <= HALF_STEPS + (bit_odd_sync ? BIT_STEPS : 6'd0);
                        end else if (steps == SWEEP_LIMIT) begin
                            state <= ST_RESTART;
                        end
                        if (steady && detect == first && !have_reference) begin
                            have_reference <= 1'b1;
                            reference      <= first;
                        end
                    end
                end

                ST_FILL: begin
                    rx_write   <= 1'b1;
                    fifo_clear <= 1'b0;
                    if (fill0 == RELEASE_FILL) begin
                        released     <= 1'b1;
                        release_mute <= 1'b0;
                        fill_error   <= 1'b0;
                        slot         <= 1'b0;
                        state        <= ST_RUN;
                    end
                end

                default: begin
                    if (read_error) begin
                        fill_error   <= 1'b1;
                        released     <= 1'b0;
                        release_mute <= 1'b1;
                        state        <= ST_RESTART;
                    end
                end
            endcase

            // The register block and the capture take a copy one cycle
            // late, so that their distance does not pull released away
            // from its own logic. Both restart their sample counts long
            // before the first sample reaches them.
            released_copy <= released;

            if (link_lost) begin
                if (state == ST_RUN)
                    fill_error <= 1'b1;
                released     <= 1'b0;
                release_mute <= 1'b1;
                state        <= ST_RESTART;
            end
        end

    // ------------------------------------------------------------------------
    // Error and loss terms
    // ------------------------------------------------------------------------
    // Both are registered before the release flag acts on them, which keeps
    // the fill comparisons off its enable. A fill or marker error is
    // therefore acted on one cycle after the read side sees it, and a link
    // loss one cycle after its synchronizer.

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_error <= 1'b0;
            link_lost  <= 1'b0;
        end else begin
            read_error <= fill_wrong || marker_wrong;
            link_lost  <= state != ST_RESTART && (!clock_ok_sync || (!aligned_sync && state != ST_ALIGN));
        end

endmodule

`default_nettype wire
