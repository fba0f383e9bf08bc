// ============================================================================
// tb_dac_switch.sv   DAC word spacing over the PLL_HOLD switch
// ============================================================================
`timescale 1ps/1ps

module tb_dac_switch;

    int checks_passed = 0;
    int checks_failed = 0;

    task automatic check(input bit ok, input string name);
        if (ok) begin
            checks_passed++;
        end else begin
            checks_failed++;
            $display("[%0t ps] FAIL %s", $time, name);
        end
    endtask

    // ========================================================================
    // Figures
    // ========================================================================
    // The edge clocks run at 4,166 ps here, because a delay is rounded to
    // 1 ps. The limits are taken from that period, so they are exact for the
    // bench. Each edge of the models lands within 1 ps of its ideal time.

    localparam int ECLK_PS     = 4166;
    localparam int HALF_PS     = ECLK_PS / 2;
    localparam int WORD_PS     = 4 * ECLK_PS;
    localparam int ROUNDING_PS = 3;

    // Longest dsp_eclk period at the switch, three periods, so the word that
    // holds it lasts at most six
    localparam int PERIOD_WORST_PS  = 3 * ECLK_PS;
    localparam int SPACING_WORST_PS = WORD_PS + 2 * ECLK_PS;

    // Longest DAC clock period of the DAC output budget (assumed)
    localparam int PERIOD_BUDGET_PS  = 16667;
    localparam int SPACING_BUDGET_PS = WORD_PS + PERIOD_BUDGET_PS - ECLK_PS;

    // ========================================================================
    // PLL_DSP and PLL_HOLD stand-ins
    // ========================================================================
    // Both run at the same rate. PLL_HOLD is moved by shift_ps while the
    // bridge has it gated off, which sweeps the phase between the two.

    logic clk_dsp  = 1'b0;
    logic clk_hold = 1'b0;
    int   shift_ps = 0;

    always #(HALF_PS) clk_dsp = ~clk_dsp;

    initial begin
        #(HALF_PS / 3);
        forever begin
            #(HALF_PS) clk_hold = ~clk_hold;
            if (shift_ps != 0 && !clk_hold) begin
                #(shift_ps);
                shift_ps = 0;
            end
        end
    end

    // ========================================================================
    // Clock path and DAC lanes as in dpd_top
    // ========================================================================

    logic hold_select = 1'b0;
    logic dsp_rst     = 1'b1;
    logic div_rst     = 1'b1;
    wire  dsp_bridge, dsp_eclk, dsp_clk;

    ECLKBRIDGECS u_bridge (.CLK0(clk_dsp), .CLK1(clk_hold), .SEL(hold_select), .ECSOUT(dsp_bridge));
    ECLKSYNCB    u_eck    (.ECLKI(dsp_bridge), .STOP(1'b0), .ECLKO(dsp_eclk));
    CLKDIVF      u_div    (.CLKI(dsp_eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(dsp_clk));

    wire [63:0] lane_d;
    wire  [3:0] frame_d;

    dpd_tx_lanes u_tx_lanes (
        .clk(dsp_clk), .rst(dsp_rst), .in_valid(4'b0000), .in_i(64'd0), .in_q(64'd0), .mute(1'b1),
        .lane_d(lane_d), .frame_d(frame_d));

    wire dac_frame, dac_clk;

    ODDRX2F u_frame_oddr (.SCLK(dsp_clk), .ECLK(dsp_eclk), .RST(div_rst), .D0(frame_d[0]),
                          .D1(frame_d[1]), .D2(frame_d[2]), .D3(frame_d[3]), .Q(dac_frame));
    ODDRX2F u_clock_oddr (.SCLK(dsp_clk), .ECLK(dsp_eclk), .RST(div_rst), .D0(1'b1), .D1(1'b0),
                          .D2(1'b1), .D3(1'b0), .Q(dac_clk));

    // ========================================================================
    // DAC capture
    // ========================================================================
    // As in the I/O chain bench, a word ends when the last eight frame bits
    // read 11110000, and its time is the edge of its first bit

    logic [7:0] frame_bits  = 8'd0;
    realtime    edges [0:7];
    realtime    last_word   = -1.0;
    realtime    last_rise   = -1.0;
    realtime    last_edge   = -1.0;
    bit         watch       = 1'b0;
    realtime    spacing_max = 0.0;
    realtime    spacing_min = 1.0e12;
    realtime    period_max  = 0.0;
    realtime    pulse_min   = 1.0e12;
    realtime    window_max  = 0.0;

    always @(dac_clk) begin : capture
        realtime edge_time;
        edge_time = $realtime;
        if (watch && last_edge >= 0.0 && edge_time - last_edge < pulse_min)
            pulse_min = edge_time - last_edge;
        if (dac_clk) begin
            if (watch && last_rise >= 0.0 && edge_time - last_rise > period_max)
                period_max = edge_time - last_rise;
            last_rise = edge_time;
        end
        last_edge = edge_time;

        #1042;
        for (int k = 7; k > 0; k--)
            edges[k] = edges[k-1];
        edges[0]   = edge_time;
        frame_bits = {frame_bits[6:0], dac_frame};
        if (frame_bits == 8'b1111_0000) begin
            if (watch && last_word >= 0.0) begin
                if (edges[7] - last_word > window_max)
                    window_max = edges[7] - last_word;
                if (edges[7] - last_word < spacing_min)
                    spacing_min = edges[7] - last_word;
            end
            last_word = edges[7];
        end
    end

    // ========================================================================
    // Gate-off edge and the next PLL_HOLD falling edge
    // ========================================================================

    realtime select_time   = -1.0;
    realtime gate_off_time = -1.0;
    realtime hold_fall     = -1.0;

    always @(negedge clk_dsp)
        if (hold_select && gate_off_time < select_time)
            gate_off_time = $realtime;

    always @(negedge clk_hold)
        if (gate_off_time >= select_time && gate_off_time >= 0.0 && hold_fall < gate_off_time &&
            $realtime > gate_off_time)
            hold_fall = $realtime;

    // ========================================================================
    // Sweep
    // ========================================================================
    // Every switch moves PLL_HOLD by 1 ps, so the phase between the clocks
    // takes every value of a whole period. The select rises on a PLL_HOLD
    // edge, as it does from hold_clk, 0 to 3 edge clock cycles into a word.

    int switches;
    int formula_errors = 0;
    int ties           = 0;

    initial begin
        realtime delay;
        realtime expected;

        if (!$value$plusargs("switches=%d", switches))
            switches = ECLK_PS;

        #(20 * ECLK_PS) div_rst = 1'b0;
        #(20 * ECLK_PS) dsp_rst = 1'b0;
        #(40 * ECLK_PS);

        for (int n = 0; n < switches; n++) begin
            @(posedge dsp_clk);
            while (u_tx_lanes.half)
                @(posedge dsp_clk);
            repeat (n % 4) @(posedge clk_hold);
            @(posedge clk_hold);
            #100;
            window_max  = 0.0;
            watch       = 1'b1;
            select_time = $realtime;
            hold_select = 1'b1;

            #(12 * WORD_PS);
            watch = 1'b0;
            if (window_max > spacing_max)
                spacing_max = window_max;

            // The stretch is the wait from the gate-off edge to the next
            // PLL_HOLD falling edge plus one period. A tie of the two edges
            // may count either way, so it is only held to the worst case.
            delay = hold_fall - gate_off_time;
            if (delay < 0.5 || delay > ECLK_PS - 0.5) begin
                ties++;
            end else begin
                expected = WORD_PS + delay + ECLK_PS;
                if (window_max > expected + ROUNDING_PS || window_max < expected - ROUNDING_PS) begin
                    formula_errors++;
                    if (formula_errors <= 5)
                        $display("switch %0d: word spacing %0.0f ps, %0.0f ps expected from a wait of %0.0f ps",
                                 n, window_max, expected, delay);
                end
            end

            hold_select = 1'b0;
            #(12 * WORD_PS);
            shift_ps = 1;
            #(4 * WORD_PS);
        end

        $display("%0d switches over a %0d ps phase sweep: word spacing %0.0f to %0.0f ps, longest DAC clock period %0.0f ps, shortest DAC clock pulse %0.0f ps",
                 switches, switches, spacing_min, spacing_max, period_max, pulse_min);
        $display("worst case %0d ps spacing and %0d ps period, budget %0d ps and %0d ps, margin %0d ps",
                 SPACING_WORST_PS, PERIOD_WORST_PS, SPACING_BUDGET_PS, PERIOD_BUDGET_PS,
                 SPACING_BUDGET_PS - SPACING_WORST_PS);

        check(formula_errors == 0, $sformatf("stretch follows the PLL_HOLD edge wait, %0d ties", ties));
        check(spacing_max <= SPACING_WORST_PS + ROUNDING_PS, "word spacing within the worst case");
        check(period_max <= PERIOD_WORST_PS + ROUNDING_PS, "DAC clock period within the worst case");
        check(switches < ECLK_PS || spacing_max >= SPACING_WORST_PS - 1 - ROUNDING_PS,
              "the sweep reaches the worst case");
        check(spacing_max <= SPACING_BUDGET_PS && period_max <= PERIOD_BUDGET_PS,
              "word spacing and DAC clock period within the DAC budget");
        check(spacing_min >= WORD_PS - ROUNDING_PS && pulse_min >= HALF_PS - ROUNDING_PS,
              "no word or clock pulse cut short");
        $display("tb_dac_switch: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $fatal(1, "tb_dac_switch failed");
        $finish;
    end

endmodule
