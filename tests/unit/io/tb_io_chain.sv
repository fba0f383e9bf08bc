// ============================================================================
// tb_io_chain.sv   Modem lanes to DAC lanes through calibration and release
// ============================================================================
`timescale 1ps/1ps

module tb_io_chain #(
    parameter       PD_DELAY     = 34,
    parameter       FRAMER_DELAY = 30,
    parameter [3:0] LOSS_CYCLES  = 4'd0
);

    `include "tb_modem_lanes.svh"

    int  checks_passed = 0;
    int  checks_failed = 0;

    task automatic check(input bit ok, input string name);
        if (ok) begin
            checks_passed++;
        end else begin
            checks_failed++;
            $display("[%0t ps] FAIL %s", $time, name);
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic ref_clk  = 1'b0;
    logic reset_n  = 1'b0;
    logic soft_rx  = 1'b0;
    logic soft_dsp = 1'b0;

    always #20000 ref_clk = ~ref_clk;

    wire hold_eclk, hold_clk, dsp_feedback, dsp_pll_eclk, dsp_bridge, dsp_eclk, dsp_clk;
    wire rx_eclk, rx_sclk;
    wire pll_hold_lock, pll_dsp_lock;
    wire hold_select, dsp_stop, dsp_div_rst;
    wire rx_stop, rx_div_rst, rx_restart, rx_alignwd;
    wire obs_stop, obs_div_rst;
    wire clock_lost, phase_step;
    wire mdm_clk_primary;

    DCCA u_mdm_dcc (.CLKI(mdm_clk), .CE(1'b1), .CLKO(mdm_clk_primary));

    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(48), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED"),
              .FEEDBK_PATH("CLKOP")) u_pll_hold (
        .CLKI(ref_clk), .CLKFB(hold_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(hold_eclk), .CLKOS(hold_clk), .CLKOS2(), .CLKOS3(), .LOCK(pll_hold_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS_DIV(2), .CLKOS_ENABLE("ENABLED"),
              .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")) u_pll_dsp (
        .CLKI(mdm_clk_primary), .CLKFB(dsp_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(phase_step), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(dsp_feedback), .CLKOS(dsp_pll_eclk), .CLKOS2(), .CLKOS3(), .LOCK(pll_dsp_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    ECLKBRIDGECS u_bridge  (.CLK0(dsp_pll_eclk), .CLK1(hold_eclk), .SEL(hold_select), .ECSOUT(dsp_bridge));
    ECLKSYNCB    u_dsp_eck (.ECLKI(dsp_bridge), .STOP(dsp_stop), .ECLKO(dsp_eclk));
    CLKDIVF      u_dsp_div (.CLKI(dsp_eclk), .RST(dsp_div_rst), .ALIGNWD(1'b0), .CDIVX(dsp_clk));
    ECLKSYNCB    u_rx_eck  (.ECLKI(mdm_clk), .STOP(rx_stop), .ECLKO(rx_eclk));
    CLKDIVF      u_rx_div  (.CLKI(rx_eclk), .RST(rx_div_rst), .ALIGNWD(rx_alignwd), .CDIVX(rx_sclk));

    wire hold_rst, rx_rst, dsp_rst, lost_dsp;
    wire watchdog_rst, dsp_hold, tx_drained;

    dpd_reset_sync u_hold_rst (.clk(hold_clk), .rst_in(~reset_n | ~pll_hold_lock), .rst_out(hold_rst));
    dpd_reset_sync u_rx_rst   (.clk(rx_sclk), .rst_in(~reset_n | soft_rx | rx_restart), .rst_out(rx_rst));
    dpd_reset_sync u_dsp_rst  (.clk(dsp_clk), .rst_in(~reset_n | ~pll_hold_lock | soft_dsp | dsp_hold),
                               .rst_out(dsp_rst));
    dpd_sync       u_lost_dsp (.clk(dsp_clk), .d(clock_lost), .q(lost_dsp));

    dpd_reset_hold u_reset_hold (
        .clk(hold_clk), .rst(hold_rst), .pll_hold_lock(pll_hold_lock), .drained(tx_drained),
        .dsp_stop(dsp_stop), .watchdog_rst(watchdog_rst), .dsp_hold(dsp_hold));

    // ========================================================================
    // Blocks under test
    // ========================================================================

    wire watch_toggle;

    // LOSS_CYCLES of zero keeps the threshold of dpd_watchdog
    generate
        if (LOSS_CYCLES == 4'd0) begin : g_watchdog
            dpd_watchdog u_watchdog (
                .clk(hold_clk), .rst(watchdog_rst), .watch_toggle(watch_toggle), .pll_dsp_lock(pll_dsp_lock),
                .clock_lost(clock_lost), .hold_select(hold_select), .dsp_stop(dsp_stop),
                .dsp_div_rst(dsp_div_rst), .rx_stop(rx_stop),
                .rx_div_rst(rx_div_rst), .rx_restart(rx_restart), .obs_stop(obs_stop),
                .obs_div_rst(obs_div_rst));
        end else begin : g_watchdog_override
            dpd_watchdog #(.LOSS_CYCLES(LOSS_CYCLES)) u_watchdog (
                .clk(hold_clk), .rst(watchdog_rst), .watch_toggle(watch_toggle), .pll_dsp_lock(pll_dsp_lock),
                .clock_lost(clock_lost), .hold_select(hold_select), .dsp_stop(dsp_stop),
                .dsp_div_rst(dsp_div_rst), .rx_stop(rx_stop),
                .rx_div_rst(rx_div_rst), .rx_restart(rx_restart), .obs_stop(obs_stop),
                .obs_div_rst(obs_div_rst));
        end
    endgenerate

    wire  [67:0] rx_lane_q;
    genvar       lane;

    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : g_iddr
            wire pin = lane < 16 ? mdm_data[lane % 16] : mdm_frame;
            IDDRX2F u_iddr (.D(pin), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_div_rst), .ALIGNWD(1'b0),
                            .Q0(rx_lane_q[4*lane]), .Q1(rx_lane_q[4*lane+1]),
                            .Q2(rx_lane_q[4*lane+2]), .Q3(rx_lane_q[4*lane+3]));
        end
    endgenerate

    wire         rx_align, rx_write, rx_aligned, rx_bit_odd, rx_wr_en, rx_wr_clear, cal_toggle;
    wire [131:0] rx_wr_word;

    dpd_rx_lanes u_rx_lanes (
        .clk(rx_sclk), .rst(rx_rst), .lane_q(rx_lane_q), .align(rx_align), .write_run(rx_write),
        .aligned(rx_aligned), .bit_odd(rx_bit_odd), .alignwd(rx_alignwd), .wr_en(rx_wr_en),
        .wr_word(rx_wr_word), .wr_clear(rx_wr_clear), .cal_toggle(cal_toggle), .watch_toggle(watch_toggle));

    wire [131:0] fifo_data;
    wire  [39:0] fifo_fill;
    wire   [3:0] fifo_read;
    wire         fifo_clear, slot, released, release_mute, calibrated, fill_error;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_xfifo
            dpd_xfifo u_xfifo (
                .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_clear(rx_wr_clear), .wr_en(rx_wr_en),
                .wr_data(rx_wr_word[33*lane +: 33]), .rd_clk(dsp_clk), .rd_rst(dsp_rst),
                .rd_clear(fifo_clear), .rd_en(fifo_read[lane]), .rd_data(fifo_data[33*lane +: 33]),
                .fill(fifo_fill[10*lane +: 10]));
        end
    endgenerate

    dpd_clkcal u_clkcal (
        .clk(dsp_clk), .rst(dsp_rst), .clock_ok(~clock_lost), .rx_aligned(rx_aligned),
        .rx_bit_odd(rx_bit_odd), .cal_toggle(cal_toggle), .rx_align(rx_align), .rx_write(rx_write),
        .phase_step(phase_step), .fill(fifo_fill),
        .marker({fifo_data[131], fifo_data[98], fifo_data[65], fifo_data[32]}),
        .fifo_clear(fifo_clear), .fifo_read(fifo_read), .slot(slot), .released(released),
        .release_mute(release_mute), .calibrated(calibrated), .fill_error(fill_error));

    // ------------------------------------------------------------------------
    // Crossing route delays
    // ------------------------------------------------------------------------
    // +gray_delay_ps delays the write pointer into the count synchronizer of
    // FIFO +gray_fifo, or of all four, on the bits set in +gray_bits (hex).
    // +toggle_delay_ps delays the calibration toggle into its synchronizer,
    // which leaves every pointer that much ahead of it. A synchronizer input
    // is forced only when its plusarg is given, so the default run keeps the
    // event order of the undelayed bench.

`ifdef __ICARUS__
    // Icarus merges an input port with the signal that drives it, so a force
    // on the synchronizer input would also hold the pointer or toggle flop
    initial
        if ($test$plusargs("gray_delay_ps=") || $test$plusargs("toggle_delay_ps="))
            $fatal(1, "crossing route delays need Verilator");
`endif

    int       gray_delay_ps   = 0;
    int       toggle_delay_ps = 0;
    bit [9:0] gray_bits       = 10'h3ff;
    bit       toggle_delayed  = 1'b0;
    logic     late_toggle     = 1'b0;

    // Measured route delays, FIFOs 0 to 3 and the toggle as 4
    bit      route_delayed [0:4];
    int      route_changes [0:4];
    int      route_wrong   [0:4];
    realtime route_low     [0:4];
    realtime route_high    [0:4];

    function automatic bit pointer_delayed(input int fifo);
        int chosen;
        if (!$test$plusargs("gray_delay_ps="))
            return 1'b0;
        return !$value$plusargs("gray_fifo=%d", chosen) || chosen == fifo;
    endfunction

    // An arrival with nothing launched, or with another value than the
    // oldest launch, counts as wrong
    function automatic void route_arrival(input int route, input bit launched, input realtime delay, input bit same);
        route_changes[route]++;
        if (!launched || !same)
            route_wrong[route]++;
        if (launched && delay < route_low[route])  route_low[route]  = delay;
        if (launched && delay > route_high[route]) route_high[route] = delay;
    endfunction

    initial begin
        for (int route = 0; route < 5; route++) begin
            route_changes[route] = 0;
            route_wrong[route]   = 0;
            route_low[route]     = 1.0e12;
            route_high[route]    = -1.0e12;
        end
        void'($value$plusargs("gray_delay_ps=%d", gray_delay_ps));
        void'($value$plusargs("gray_bits=%h", gray_bits));
        toggle_delayed = $value$plusargs("toggle_delay_ps=%d", toggle_delay_ps);
        route_delayed[4] = toggle_delayed;
    end

    // Every change is carried by a process of its own. Verilator keeps one
    // pending value for an intra-assignment delay, so a second change within
    // the delay would overwrite the first.
    task automatic carry_toggle(input logic value);
        #(toggle_delay_ps) late_toggle = value;
    endtask

    initial forever begin
        @(u_rx_lanes.cal_toggle);
        if (toggle_delayed)
            fork
                carry_toggle(u_rx_lanes.cal_toggle);
            join_none
    end

    // Each change forces the input again, because Verilator does not pass on
    // a later change of the forced expression made by a delayed assignment
    always @(late_toggle or toggle_delayed)
        if (toggle_delayed)
            force u_clkcal.u_toggle_sync.d = late_toggle;

    // The watches wait on their events inside a loop, because Verilator takes
    // such always blocks as combinational logic and reads $realtime as zero.
    // Changes from an unknown value are not counted.
    realtime toggle_launch_time  [$];
    logic    toggle_launch_value [$];

    initial begin : toggle_launch
        logic previous;
        previous = u_rx_lanes.cal_toggle;
        forever begin
            @(u_rx_lanes.cal_toggle);
            if (toggle_delayed && !$isunknown(previous) && u_rx_lanes.cal_toggle !== previous) begin
                toggle_launch_time.push_back($realtime);
                toggle_launch_value.push_back(u_rx_lanes.cal_toggle);
            end
            previous = u_rx_lanes.cal_toggle;
        end
    end

    initial begin : toggle_arrival
        logic previous;
        previous = u_clkcal.u_toggle_sync.d;
        forever begin
            @(u_clkcal.u_toggle_sync.d);
            if (toggle_delayed && !$isunknown(previous) && u_clkcal.u_toggle_sync.d !== previous) begin
                if (toggle_launch_time.size() == 0)
                    route_arrival(4, 1'b0, 0.0, 1'b0);
                else
                    route_arrival(4, 1'b1, $realtime - toggle_launch_time.pop_front(),
                                  u_clkcal.u_toggle_sync.d === toggle_launch_value.pop_front());
            end
            previous = u_clkcal.u_toggle_sync.d;
        end
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_gray_delay
            logic [9:0] late_gray   = 10'd0;
            wire  [9:0] routed      = (late_gray & gray_bits) | (g_xfifo[lane].u_xfifo.wr_gray & ~gray_bits);
            wire  [9:0] source_bits = g_xfifo[lane].u_xfifo.wr_gray & gray_bits;
            wire  [9:0] sink_bits   = g_xfifo[lane].u_xfifo.u_count_sync.d & gray_bits;
            realtime    launch_time  [$];
            logic [9:0] launch_value [$];

            task automatic carry_gray(input logic [9:0] value);
                #(gray_delay_ps) late_gray = value;
            endtask

            initial forever begin
                @(g_xfifo[lane].u_xfifo.wr_gray);
                if (route_delayed[lane])
                    fork
                        carry_gray(g_xfifo[lane].u_xfifo.wr_gray);
                    join_none
            end

            initial route_delayed[lane] = pointer_delayed(lane);

            always @(routed or route_delayed[lane])
                if (route_delayed[lane])
                    force g_xfifo[lane].u_xfifo.u_count_sync.d = routed;

            initial begin : launch
                logic [9:0] previous;
                previous = source_bits;
                forever begin
                    @(source_bits);
                    if (route_delayed[lane] && !$isunknown(previous) && source_bits !== previous) begin
                        launch_time.push_back($realtime);
                        launch_value.push_back(source_bits);
                    end
                    previous = source_bits;
                end
            end

            initial begin : arrival
                logic [9:0] previous;
                previous = sink_bits;
                forever begin
                    @(sink_bits);
                    if (route_delayed[lane] && !$isunknown(previous) && sink_bits !== previous) begin
                        if (launch_time.size() == 0)
                            route_arrival(lane, 1'b0, 0.0, 1'b0);
                        else
                            route_arrival(lane, 1'b1, $realtime - launch_time.pop_front(),
                                          sink_bits === launch_value.pop_front());
                    end
                    previous = sink_bits;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Predistorter and framer timing, as in dpd_top with both as delay lines
    // ------------------------------------------------------------------------

    reg  [1:0] read_valid, read_slot;
    reg        pd_valid, pd_slot;
    reg [31:0] pd_in_i, pd_in_q;

    always @(posedge dsp_clk or posedge dsp_rst)
        if (dsp_rst) begin
            {read_valid, read_slot, pd_valid, pd_slot} <= 6'b000000;
            pd_in_i <= 32'd0;
            pd_in_q <= 32'd0;
        end else begin
            read_valid <= {read_valid[0], released};
            read_slot  <= {read_slot[0], slot};
            pd_valid   <= read_valid[1];
            pd_slot    <= read_slot[1];
            if (!read_valid[1]) begin
                pd_in_i <= 32'd0;
                pd_in_q <= 32'd0;
            end else if (read_slot[1]) begin
                pd_in_i <= {fifo_data[99+16 +: 16], fifo_data[33+16 +: 16]};
                pd_in_q <= {fifo_data[99    +: 16], fifo_data[33    +: 16]};
            end else begin
                pd_in_i <= {fifo_data[66+16 +: 16], fifo_data[16    +: 16]};
                pd_in_q <= {fifo_data[66    +: 16], fifo_data[0     +: 16]};
            end
        end

    localparam DELAY = PD_DELAY + FRAMER_DELAY;

    reg [65:0] delay_line [1:DELAY];
    integer    stage;

    always @(posedge dsp_clk)
        for (stage = DELAY; stage >= 1; stage = stage - 1)
            delay_line[stage] <= stage == 1 ? {pd_valid, pd_slot, pd_in_i, pd_in_q} : delay_line[stage-1];

    // The stand-in never mutes, so the DAC lanes show the clock-loss mute of
    // dpd_tx_lanes alone
    wire [65:0] delayed  = delay_line[DELAY];
    wire        fr_slot  = delayed[64];
    wire        fr_ok    = delayed[65];
    wire  [3:0] fr_valid = {fr_ok & fr_slot, fr_ok & ~fr_slot, fr_ok & fr_slot, fr_ok & ~fr_slot};
    wire [63:0] fr_i     = {delayed[63:48], delayed[63:48], delayed[47:32], delayed[47:32]};
    wire [63:0] fr_q     = {delayed[31:16], delayed[31:16], delayed[15:0],  delayed[15:0]};

    wire [63:0] tx_lane_d;
    wire  [3:0] tx_frame_d;

    dpd_tx_lanes u_tx_lanes (
        .clk(dsp_clk), .rst(dsp_rst), .in_valid(fr_valid), .in_i(fr_i), .in_q(fr_q), .mute(lost_dsp),
        .lane_d(tx_lane_d), .frame_d(tx_frame_d), .drained(tx_drained));

    wire [15:0] dac_data;
    wire        dac_frame, dac_clk;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_oddr
            ODDRX2F u_oddr (.SCLK(dsp_clk), .ECLK(dsp_eclk), .RST(dsp_div_rst),
                            .D0(tx_lane_d[4*lane]), .D1(tx_lane_d[4*lane+1]),
                            .D2(tx_lane_d[4*lane+2]), .D3(tx_lane_d[4*lane+3]), .Q(dac_data[lane]));
        end
    endgenerate

    ODDRX2F u_frame_oddr (.SCLK(dsp_clk), .ECLK(dsp_eclk), .RST(dsp_div_rst), .D0(tx_frame_d[0]),
                          .D1(tx_frame_d[1]), .D2(tx_frame_d[2]), .D3(tx_frame_d[3]), .Q(dac_frame));
    ODDRX2F u_clock_oddr (.SCLK(dsp_clk), .ECLK(dsp_eclk), .RST(dsp_div_rst), .D0(1'b1), .D1(1'b0),
                          .D2(1'b1), .D3(1'b0), .Q(dac_clk));

    // ========================================================================
    // Watchdog outputs
    // ========================================================================
    // Every edge clock is stopped while the watchdog is in reset, and each
    // divider reset is asserted and released only while its edge clock is
    // stopped. The outputs are read between hold_clk edges.

    int         order_errors = 0;
    logic [2:0] div_rst_last = 3'b000;

    always @(negedge hold_clk) begin : clock_order
        logic [2:0] stop;
        logic [2:0] div_rst;
        stop    = {obs_stop, rx_stop, dsp_stop};
        div_rst = {obs_div_rst, rx_div_rst, dsp_div_rst};
        if ((watchdog_rst && stop != 3'b111) || |(div_rst & ~stop) || |(div_rst_last & ~div_rst & ~stop)) begin
            order_errors++;
            if (order_errors <= 5)
                $display("[%0t ps] watchdog in reset %0b, stop obs/rx/dsp %03b, divider reset %03b, before %03b",
                         $time, watchdog_rst, stop, div_rst, div_rst_last);
        end
        div_rst_last = div_rst;
    end

    // ========================================================================
    // Phase step spacing
    // ========================================================================
    // The sweep takes a step every 32 dsp_clk cycles and the final move one
    // every 8. A step count starts again at each alignment request.

    int dsp_cycles  = 0;
    int step_cycle  = -1;
    bit final_move  = 1'b0;
    bit step_last   = 1'b0;
    int step_errors = 0;
    int sweep_steps = 0;
    int move_steps  = 0;

    always @(posedge dsp_clk) begin : step_spacing
        int interval;
        dsp_cycles++;
        if (!rx_align) begin
            step_cycle = -1;
            final_move = 1'b0;
        end else if (phase_step && !step_last) begin
            interval = dsp_cycles - step_cycle;
            if (step_cycle >= 0) begin
                if (interval == 32 && !final_move) begin
                    sweep_steps++;
                end else if (interval == 8) begin
                    final_move = 1'b1;
                    move_steps++;
                end else begin
                    step_errors++;
                    if (step_errors <= 5)
                        $display("[%0t ps] phase step %0d dsp_clk cycles after the last one, final move %0b",
                                 $time, interval, final_move);
                end
            end
            step_cycle = dsp_cycles;
        end
        step_last = phase_step;
    end

    // ========================================================================
    // DAC capture
    // ========================================================================
    // Lanes are sampled half a bit after every dac_clk edge. A word ends when
    // the last eight frame bits read 11110000, and its time is the edge of
    // its first bit.

    logic [7:0] dac_lane [0:15];
    logic [7:0] dac_frame_bits = 8'd0;
    realtime    dac_edges [0:7];
    bit         force_dac = 1'b0;

    realtime reference_latency = -1.0;
    realtime zero_from         = 1.0e15;
    realtime zero_until        = -1.0;
    int      data_words        = 0;
    int      zero_words        = 0;
    int      late_nonzero      = 0;
    int      element_mismatch  = 0;
    int      latency_errors    = 0;
    realtime latency_low       = 1.0e12;
    realtime latency_high      = -1.0e12;
    realtime last_word         = -1.0;
    realtime longest_word_gap  = 0.0;
    bit      gap_watch         = 1'b0;

    always @(dac_clk) begin : dac_capture
        realtime      edge_time;
        logic [15:0]  word_i [0:3];
        logic [15:0]  word_q [0:3];
        longint       n;
        realtime      latency;
        bit           zero;

        edge_time = $realtime;
        #1042;
        for (int k = 7; k > 0; k--)
            dac_edges[k] = dac_edges[k-1];
        dac_edges[0]   = edge_time;
        dac_frame_bits = {dac_frame_bits[6:0], dac_frame};
        for (int l = 0; l < 16; l++)
            dac_lane[l] = {dac_lane[l][6:0], dac_data[l] | (force_dac && l == 0)};

        if (dac_frame_bits == 8'b1111_0000) begin
            if (gap_watch && dac_edges[7] - last_word > longest_word_gap)
                longest_word_gap = dac_edges[7] - last_word;
            last_word = dac_edges[7];

            zero = 1'b1;
            for (int e = 0; e < 4; e++) begin
                word_i[e] = {dac_lane[4*e], dac_lane[4*e+1]};
                word_q[e] = {dac_lane[4*e+2], dac_lane[4*e+3]};
                if (word_i[e] != 16'd0 || word_q[e] != 16'd0)
                    zero = 1'b0;
            end

            if (zero) begin
                zero_words++;
            end else begin
                // Every element carries the same sample. I holds only 14 bits
                // of its number, so the rest is taken from the modem's count,
                // which runs less than 16,384 samples ahead.
                n = (modem_bit - modem_base) / 8;
                n = n - ((n - longint'(word_i[0][13:0])) % 16384);
                for (int e = 0; e < 4; e++)
                    if (word_i[e] != sample_i(e, n) || word_q[e] != sample_q(e, n))
                        element_mismatch++;
                latency = dac_edges[7] - sample_time[n % 16384];
                if (reference_latency < 0.0)
                    reference_latency = latency;
                if (latency < latency_low)  latency_low  = latency;
                if (latency > latency_high) latency_high = latency;
                if (latency - reference_latency > 0.5 * BIT_PS || reference_latency - latency > 0.5 * BIT_PS) begin
                    latency_errors++;
                    if (latency_errors <= 10)
                        $display("[%0t ps] DAC word of sample %0d at latency %0.0f ps, %0.0f ps from the first",
                                 $time, n, latency, latency - reference_latency);
                end
                data_words++;
            end

            if (dac_edges[7] >= zero_from && dac_edges[7] < zero_until && !zero)
                late_nonzero++;
        end
    end

    // ========================================================================
    // Release after a read error or loss
    // ========================================================================
    // A read whose fill differs from the release fill (4, or 5 for the odd
    // elements), a word without its frame marker or a synchronized loss of
    // the modem clock or lane alignment, seen in cycle E, must leave released
    // low and the release mute high from cycle E+2. A fill error therefore
    // lets one more pair of words out, and a marker error three more pairs.

    localparam [9:0] RELEASE_FILL = 10'd4;

    int       error_events  = 0;
    int       release_late  = 0;
    int       error_age     = -1;
    bit [3:0] reads_last    = 4'b0000;
    bit [3:0] reads_earlier = 4'b0000;

    // Sampled on the falling edge, clear of the race with the read enables
    always @(negedge dsp_clk) begin : read_error_watch
        bit       error_now;
        bit [3:0] marker_now;
        if (dsp_rst) begin
            error_age     = -1;
            reads_last    = 4'b0000;
            reads_earlier = 4'b0000;
        end else begin
            marker_now = {fifo_data[131], fifo_data[98], fifo_data[65], fifo_data[32]};
            error_now  = |(reads_earlier & ~marker_now) || !u_clkcal.clock_ok_sync || !u_clkcal.aligned_sync;
            for (int e = 0; e < 4; e++)
                if (fifo_read[e] && fifo_fill[10*e +: 10] != RELEASE_FILL + (e % 2 == 1 ? 10'd1 : 10'd0))
                    error_now = 1'b1;
            if (error_age >= 2 && (released || !release_mute)) begin
                release_late++;
                if (release_late <= 5)
                    $display("[%0t ps] still released or unmuted %0d cycles after a read error", $time, error_age);
            end
            if (!released && release_mute)
                error_age = -1;
            else if (error_age >= 0)
                error_age++;
            else if (error_now) begin
                error_events++;
                error_age = 1;
            end
            reads_earlier = reads_last;
            reads_last    = fifo_read;
        end
    end

    // ========================================================================
    // Scenario steps
    // ========================================================================

    int      releases  = 0;
    int      restarts  = 0;
    realtime last_release;

    always @(posedge released) begin
        releases++;
        last_release = $realtime;
    end

    always @(negedge released) restarts++;

    int      losses = 0;
    realtime lost_at;
    realtime select_at;
    realtime unlock_at = -1.0;

    always @(posedge clock_lost) begin
        losses++;
        lost_at = $realtime;
    end

    always @(posedge hold_select) select_at = $realtime;
    always @(negedge pll_dsp_lock) unlock_at = $realtime;

    task automatic wait_release(input string name);
        int count_before;
        realtime started;
        count_before = releases;
        started      = $realtime;
        while (releases == count_before && $realtime - started < 200_000_000.0)
            #10000;
        check(releases > count_before, {name, ": released again"});
    endtask

    task automatic expect_data(input string name);
        int words;
        words = data_words;
        #20_000_000;
        check(data_words > words + 1000, {name, ": data words reach the DAC"});
        check(released && !fill_error, {name, ": no fill error in steady traffic"});
    endtask

    // The DAC words must keep coming one sample period apart, with only the
    // stretch of the bridge switch, from the last modem edge to the restart.
    // The stretch is at most two edge clock periods, so a word spacing lasts
    // at most six. The longest DAC clock period of the DAC budget (assumed)
    // allows a spacing of 29.2 ns, and at least 4 ns of that must be left.
    // Each model edge lands within 1 ps of its ideal time.
    localparam real ECLK_PS           = 2.0 * BIT_PS;
    localparam real SPACING_WORST_PS  = 6.0 * ECLK_PS;
    localparam real SPACING_BUDGET_PS = SAMPLE_PS + 16_667.0 - ECLK_PS;
    localparam real MARGIN_PS         = 4_000.0;
    localparam real ROUNDING_PS       = 3.0;

    task automatic stop_modem(input realtime length, input string name);
        realtime stopped_at;
        int      zeros;
        #($urandom % 8333);
        modem_stopped    = 1'b1;
        longest_word_gap = 0.0;
        gap_watch        = 1'b1;
        #20000;
        stopped_at = modem_last_edge;
        zero_from  = stopped_at + 1_000_000.0;
        zero_until = 1.0e15;
        zeros      = zero_words;
        #(length);
        $display("%s: after the last modem edge, clock-loss mute at %0.0f ps, PLL_HOLD selected at %0.0f ps, PLL_DSP stopped at %0.0f ps; longest DAC word spacing %0.0f ps",
                 name, lost_at - stopped_at, select_at - stopped_at, unlock_at - stopped_at, longest_word_gap);
        check(lost_at > stopped_at && lost_at - stopped_at <= 100_000.0, {name, ": clock-loss mute within 100 ns"});
        check(select_at > stopped_at && (unlock_at < stopped_at || select_at < unlock_at),
              {name, ": PLL_HOLD selected before PLL_DSP stops"});
        check(longest_word_gap > 0.0 && longest_word_gap <= SPACING_WORST_PS + ROUNDING_PS &&
              SPACING_WORST_PS + MARGIN_PS <= SPACING_BUDGET_PS,
              {name, ": DAC clock and frame keep running"});
        check(zero_words > zeros + 100, {name, ": zero words with DAC clock and frame running"});
        gap_watch     = 1'b0;
        modem_stopped = 1'b0;
        wait_release(name);
        zero_until = last_release;
        check(late_nonzero == 0, {name, ": every DAC word zero from 1 us after the last modem edge"});
    endtask

    task automatic modem_gap(input realtime length, input bit trips, input string name);
        int lost_before;
        int restarts_before;
        lost_before     = losses;
        restarts_before = restarts;
        #($urandom % 8333);
        modem_clock_off = 1'b1;
        #(length);
        modem_clock_off = 1'b0;
        wait_release(name);
        check((losses > lost_before) == trips, {name, trips ? ": the watchdog mutes" : ": the watchdog stays quiet"});
        check(restarts > restarts_before, {name, ": the release is repeated"});
        expect_data(name);
    endtask

    // ========================================================================
    // Board reset in mid-traffic
    // ========================================================================
    // The watchdog reset stops dsp_eclk and resets the ODDRX2F cells, so the
    // DAC capture must frame a zero word between reset_n falling and the
    // dsp divider reset, and no word on the way may be cut.

    int      zeros_at_reset;
    realtime board_reset_at;
    bit      board_watch  = 1'b0;
    int      cell_resets  = 0;
    int      drain_errors = 0;

    always @(posedge dsp_div_rst) if (board_watch) begin
        cell_resets++;
        if (zero_words <= zeros_at_reset)
            drain_errors++;
        $display("[%0t ps] ODDRX2F reset %0.0f ps after reset_n fell, %0d zero words framed in between",
                 $time, $realtime - board_reset_at, zero_words - zeros_at_reset);
    end

    task automatic board_reset(input realtime length, input string name);
        int resets_before;
        int errors_before;
        #($urandom % 8333);
        resets_before  = cell_resets;
        errors_before  = drain_errors;
        zeros_at_reset = zero_words;
        board_reset_at = $realtime;
        board_watch    = 1'b1;
        reset_n        = 1'b0;
        #(length) reset_n = 1'b1;
        wait_release(name);
        board_watch = 1'b0;
        check(cell_resets == resets_before + 1 && drain_errors == errors_before,
              {name, ": a zero word leaves before the ODDRX2F reset"});
        expect_data(name);
    endtask

    // ========================================================================
    // Loss in the cycle of a release
    // ========================================================================
    // After an rx reset has restarted the sequence, the loss is forced onto a
    // synchronizer output of dpd_clkcal in cycle L, in which the release fill
    // is reached. The FIFOs must be released for exactly cycle L+1, with the
    // fill error set and the release mute high from L+2 until the next
    // release. The mute must stay high for more than the release margin of
    // 80 cycles, so that the words read in L+1 reach their framers muted.

    localparam [3:0] ST_FILL = 4'd5;

    task automatic loss_at_release(input bit alignment, input string name);
        int      released_cycles;
        int      muted_cycles;
        bit      mute_open;
        bit      error_late;
        int      errors_before;
        realtime started;

        soft_rx = 1'b1;
        #200_000 soft_rx = 1'b0;

        started = $realtime;
        do
            @(negedge dsp_clk);
        while (!(u_clkcal.state == ST_FILL && fifo_fill[9:0] == RELEASE_FILL) &&
               $realtime - started < 200_000_000.0);
        check(u_clkcal.state == ST_FILL, {name, ": release reached"});

        errors_before = error_events;
        if (alignment)
            force u_clkcal.aligned_sync = 1'b0;
        else
            force u_clkcal.clock_ok_sync = 1'b0;

        released_cycles = 0;
        muted_cycles    = 0;
        mute_open       = 1'b0;
        error_late      = 1'b0;
        for (int cycle = 1; cycle <= 120; cycle++) begin
            @(negedge dsp_clk);
            if (cycle == 4) begin
                release u_clkcal.aligned_sync;
                release u_clkcal.clock_ok_sync;
            end
            if (released)
                released_cycles++;
            if (cycle >= 2 && release_mute)
                muted_cycles++;
            if (cycle >= 2 && (released || !release_mute))
                mute_open = 1'b1;
            if (cycle >= 2 && !fill_error)
                error_late = 1'b1;
        end

        $display("%s: released for %0d cycle, fill error %0b, muted %0d of 119 cycles from L+2",
                 name, released_cycles, fill_error, muted_cycles);
        check(released_cycles == 1, {name, ": FIFOs released for exactly one cycle"});
        check(!error_late, {name, ": fill error set from L+2"});
        check(!mute_open && muted_cycles == 119, {name, ": release mute high from L+2 beyond the release margin"});
        check(error_events > errors_before, {name, ": the error watch saw the loss"});
        wait_release(name);
        expect_data(name);
    endtask

    int    offset;
    string route_name;

    initial begin
        if (!$value$plusargs("offset=%d", offset))
            offset = 0;
        force_dac = $test$plusargs("force_dac");
        modem_restart(offset);

        #2_000_000;
        reset_n = 1'b1;
        wait_release("power-up");
        expect_data("power-up");

        // +drop_bit_comp withholds the odd-bit phase correction from later
        // calibrations, which the latency check must catch for odd offsets
        if ($test$plusargs("drop_bit_comp"))
            force u_clkcal.bit_odd_sync = 1'b0;

        // A gap of the modem clock of four bit times (8.3 ns) never trips the
        // watchdog, and one of 48 bit times (100 ns) always does. Both are
        // even in bits, so the clock comes back with its rising edges on even
        // bits.
        modem_gap(4.0 * BIT_PS, 1'b0, "8 ns gap");
        modem_gap(48.0 * BIT_PS, 1'b1, "100 ns gap");

        stop_modem(5_000_000.0, "clock stop 1");
        expect_data("clock stop 1");
        stop_modem(3_000_000.0, "clock stop 2");
        expect_data("clock stop 2");

        // Each domain reset alone in mid-traffic
        soft_rx = 1'b1;
        #200_000 soft_rx = 1'b0;
        wait_release("rx reset");
        expect_data("rx reset");
        soft_dsp = 1'b1;
        #200_000 soft_dsp = 1'b0;
        wait_release("dsp reset");
        expect_data("dsp reset");

        // A pulse shorter than the drain and one longer
        board_reset(20_000.0, "short board reset");
        board_reset(400_000.0, "board reset");

        loss_at_release(1'b0, "lock loss at release");
        loss_at_release(1'b1, "alignment loss at release");

        for (int route = 0; route < 5; route++)
            if (route_delayed[route]) begin
                if (route == 4)
                    route_name = "toggle";
                else
                    route_name = $sformatf("FIFO %0d pointer", route);
                $display("%s route %0.0f to %0.0f ps over %0d changes, %0d wrong", route_name,
                         route_low[route], route_high[route], route_changes[route], route_wrong[route]);
                check(route_changes[route] > 100 && route_wrong[route] == 0 &&
                      route_low[route] == real'(route == 4 ? toggle_delay_ps : gray_delay_ps) &&
                      route_high[route] == route_low[route], {route_name, " route delayed as set"});
            end

        check(element_mismatch == 0, "all four elements leave with the same sample");
        check(order_errors == 0, "edge clocks stopped in watchdog reset and around every divider reset");
        check(step_errors == 0 && sweep_steps > 0 && move_steps > 0,
              $sformatf("phase steps 32 dsp_clk cycles apart in the sweep (%0d) and 8 in the final move (%0d)",
                        sweep_steps, move_steps));
        check(release_late == 0 && error_events > 0,
              $sformatf("release ended and muted two cycles after every read error or loss (%0d)", error_events));
        check(latency_errors == 0, $sformatf("latency unchanged, %0.0f to %0.0f ps over %0d releases",
                                             latency_low, latency_high, releases));
        $display("phase steps %0d in sweeps and %0d in final moves, %0d watchdog output order errors",
                 sweep_steps, move_steps, order_errors);
        if (toggle_delayed)
            $display("TOGGLE_DELAY %0d", toggle_delay_ps);
        $display("LATENCY offset %0d ref %0.0f low %0.0f high %0.0f releases %0d",
                 offset, reference_latency, latency_low, latency_high, releases);
        $display("tb_io_chain: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $fatal(1, "tb_io_chain failed");
        $finish;
    end

    initial begin
        #2_000_000_000;
        $fatal(1, "tb_io_chain time-out");
    end

endmodule
