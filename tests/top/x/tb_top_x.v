// ============================================================================
// tb_top_x.v   Four-state check of dpd_top outputs after reset
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_top_x;

    parameter FIRMWARE = "firmware.hex";
    parameter RUN_PS   = 20000000;
    parameter LIMIT_PS = 100000000;

    // ========================================================================
    // Pins
    // ========================================================================

    reg         ref_clk   = 1'b0;
    reg         reset_n   = 1'b0;
    reg         mdm_clk   = 1'b0;
    reg         mdm_frame = 1'b0;
    reg  [15:0] mdm_data  = 16'h0;
    reg         obs_clk   = 1'b0;
    reg   [2:0] obs_data  = 3'h0;
    reg         spi_sck   = 1'b0;
    reg         spi_cs_n  = 1'b1;
    reg         spi_mosi  = 1'b0;
    wire        dac_clk;
    wire        dac_frame;
    wire [15:0] dac_data;
    wire        spi_miso;
    wire        irq_n;
    wire  [3:0] pa_en;
    wire  [1:0] obs_sel;
    wire        obs_tp_req;
    wire  [2:0] led;

    dpd_top #(.FIRMWARE(FIRMWARE)) dut (
        .ref_clk    (ref_clk),
        .reset_n    (reset_n),
        .mdm_clk    (mdm_clk),
        .mdm_frame  (mdm_frame),
        .mdm_data   (mdm_data),
        .obs_clk    (obs_clk),
        .obs_data   (obs_data),
        .dac_clk    (dac_clk),
        .dac_frame  (dac_frame),
        .dac_data   (dac_data),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq_n      (irq_n),
        .pa_en      (pa_en),
        .obs_sel    (obs_sel),
        .obs_tp_req (obs_tp_req),
        .led        (led)
    );

    // ========================================================================
    // Clocks and idle lanes
    // ========================================================================
    // Modem lanes at 480 Mb/s with zero samples and a valid frame, mdm_clk
    // centred in the bit. The observation lanes carry zero words.

    localparam HALF_BIT_PS = 1042;

    always #20000 ref_clk = ~ref_clk;

    reg [7:0] frame_bits = 8'b1111_0000;

    initial begin : modem
        integer bit_index;
        #10000;
        forever
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                mdm_frame = frame_bits[bit_index];
                #HALF_BIT_PS;
                mdm_clk = ~mdm_clk;
                obs_clk = ~obs_clk;
                #HALF_BIT_PS;
            end
    end

    // ========================================================================
    // Outputs and domain resets
    // ========================================================================

    wire [29:0] outputs = {dac_clk, dac_frame, dac_data, spi_miso, irq_n, pa_en, obs_sel, obs_tp_req, led};

    wire [5:0] resets = {dut.hold_rst, dut.cpu_rst, dut.acc_rst, dut.obs_rst, dut.rx_rst, dut.dsp_rst};

    reg     checking       = 1'b0;
    integer sampled_cycles = 0;
    integer unknown_cycles = 0;
    integer unknown_events = 0;
    integer muted_cycles   = 0;
    integer dac_clk_edges  = 0;
    integer known_ps       = -1;

    // Every change is checked, so a short unknown pulse between clock edges
    // is caught too
    always @(outputs)
        if (checking && ^outputs === 1'bx) begin
            unknown_events = unknown_events + 1;
            if (unknown_events <= 5)
                $display("FAIL %0t ps: unknown output bits %b", $time, outputs);
        end

    always @(outputs)
        if (reset_n && known_ps < 0 && ^outputs !== 1'bx)
            known_ps = $time;

    always @(posedge dac_clk)
        if (checking)
            dac_clk_edges = dac_clk_edges + 1;

    always @(negedge dut.dsp_clk)
        if (checking) begin
            sampled_cycles = sampled_cycles + 1;
            if (^outputs === 1'bx)
                unknown_cycles = unknown_cycles + 1;
            if (dut.mute === 4'hF)
                muted_cycles = muted_cycles + 1;
        end

    // ========================================================================
    // Run
    // ========================================================================

    integer released_ps;

    initial begin
        #1000000;
        reset_n = 1'b1;

        fork : wait_release
            begin
                wait (resets === 6'b000000);
                disable wait_release;
            end
            begin
                #LIMIT_PS;
                $display("FAIL domain resets %b not all released %0d ps after reset_n", resets, LIMIT_PS);
                $display("RESULT: FAIL");
                $finish;
            end
        join

        released_ps = $time;
        $display("reset_n rose at 1000000 ps, outputs all known from %0d ps, domain resets released at %0d ps",
                 known_ps, released_ps);
        checking = 1'b1;
        if (^outputs === 1'bx) begin
            unknown_events = unknown_events + 1;
            $display("FAIL %0t ps: unknown output bits %b at release", $time, outputs);
        end

        #RUN_PS;
        checking = 1'b0;
        $display("%0d dsp_clk cycles sampled, %0d with unknown outputs, %0d unknown output events",
                 sampled_cycles, unknown_cycles, unknown_events);
        $display("%0d of the cycles with all four elements muted, %0d rising dac_clk edges",
                 muted_cycles, dac_clk_edges);
        $display("outputs at the end %b", outputs);
        if (unknown_cycles != 0 || unknown_events != 0 || sampled_cycles < 2000 || dac_clk_edges < 2000)
            $display("RESULT: FAIL");
        else
            $display("RESULT: PASS");
        $finish;
    end

endmodule

`default_nettype wire
