// ============================================================================
// tb_dpd_obs.sv   Observation path unit bench
// ============================================================================

`timescale 1ps/1ps
`default_nettype none

module tb_dpd_obs;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    // obs_clk and dsp_clk share one period, with a phase drawn from the seed

    localparam int CPU_HALF_PS    = 10000;
    localparam int SAMPLE_HALF_PS = 4167;

    logic cpu_clk = 1'b0;
    logic obs_clk = 1'b0;
    logic dsp_clk = 1'b0;
    int   seed;
    int   dsp_phase_ps;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        dsp_phase_ps = $urandom % (2 * SAMPLE_HALF_PS);
    end

    always #(CPU_HALF_PS) cpu_clk = ~cpu_clk;

    initial begin
        #1;
        forever #(SAMPLE_HALF_PS) obs_clk = ~obs_clk;
    end

    initial begin
        #1;
        #(dsp_phase_ps);
        forever #(SAMPLE_HALF_PS) dsp_clk = ~dsp_clk;
    end

    logic       bus_rst = 1'b1;
    logic       obs_rst_request = 1'b1;
    logic       dsp_rst_request = 1'b1;
    logic [1:0] obs_rst_chain = 2'b11;
    logic [1:0] dsp_rst_chain = 2'b11;
    wire        obs_rst = obs_rst_chain[1];
    wire        dsp_rst = dsp_rst_chain[1];

    always @(posedge obs_clk or posedge obs_rst_request)
        if (obs_rst_request)
            obs_rst_chain <= 2'b11;
        else
            obs_rst_chain <= {obs_rst_chain[0], 1'b0};

    always @(posedge dsp_clk or posedge dsp_rst_request)
        if (dsp_rst_request)
            dsp_rst_chain <= 2'b11;
        else
            dsp_rst_chain <= {dsp_rst_chain[0], 1'b0};

    // ========================================================================
    // Unit under test
    // ========================================================================

    logic        bus_req = 1'b0;
    logic        bus_we = 1'b0;
    logic [15:0] bus_addr = 16'd0;
    logic [31:0] bus_wdata = 32'd0;
    wire         bus_ack;
    wire  [31:0] bus_rdata;

    logic        obs_aligned = 1'b0;
    logic [23:0] obs_word = 24'd0;
    logic        obs_word_valid = 1'b0;
    wire   [1:0] obs_sel;
    wire         out_valid;
    wire  [15:0] out_i;
    wire  [15:0] out_q;
    wire         out_full_scale;
    wire         out_ready;
    wire         out_epoch;

    dpd_obs u_obs (
        .cpu_clk        (cpu_clk),
        .bus_rst        (bus_rst),
        .bus_req        (bus_req),
        .bus_we         (bus_we),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_ack        (bus_ack),
        .bus_rdata      (bus_rdata),
        .obs_clk        (obs_clk),
        .obs_rst        (obs_rst),
        .obs_aligned    (obs_aligned),
        .obs_word       (obs_word),
        .obs_word_valid (obs_word_valid),
        .obs_sel        (obs_sel),
        .dsp_clk        (dsp_clk),
        .dsp_rst        (dsp_rst),
        .out_valid      (out_valid),
        .out_i          (out_i),
        .out_q          (out_q),
        .out_full_scale (out_full_scale),
        .out_ready      (out_ready),
        .out_epoch      (out_epoch)
    );

    `include "tb_unit_bus.svh"

    // ========================================================================
    // Receiver words
    // ========================================================================
    // One word every second obs_clk cycle while aligned, as the lanes give
    // them. Word m of the table is {I, Q} of 12 bits each. The time of every
    // 1024th word and of the first after a gap is logged, at the edge where
    // the unit takes it.

    localparam int WORDS = 1 << 18;

    logic [23:0] words [0:WORDS-1];
    int          word_index = 0;
    logic        word_cycle = 1'b0;
    logic        streaming = 1'b0;

    always @(posedge obs_clk) begin
        word_cycle     <= ~word_cycle;
        obs_word_valid <= 1'b0;
        if (!obs_aligned)
            streaming <= 1'b0;
        if (obs_aligned && word_cycle) begin
            obs_word       <= words[word_index % WORDS];
            obs_word_valid <= 1'b1;
            word_index     <= word_index + 1;
            streaming      <= 1'b1;
            if (word_index % 1024 == 0 || !streaming)
                $fdisplay(log_file, "in %0d %0d", word_index, $time + 2 * SAMPLE_HALF_PS);
        end
    end

    // ========================================================================
    // Output monitor
    // ========================================================================

    logic ready_last = 1'b0;
    logic epoch_last = 1'b0;
    logic [1:0] select_last = 2'd0;

    always @(posedge dsp_clk) begin
        if (out_valid)
            $fdisplay(log_file, "o %0d %04x %04x %0d %0d %0d", $time, out_i, out_q, out_full_scale,
                      out_ready, out_epoch);
        ready_last <= out_ready;
        epoch_last <= out_epoch;
        if (out_ready != ready_last)
            $fdisplay(log_file, "ready %0d %0d", out_ready, $time);
        if (out_epoch != epoch_last)
            $fdisplay(log_file, "epoch %0d %0d", out_epoch, $time);
    end

    always @(posedge cpu_clk) begin
        select_last <= obs_sel;
        if (obs_sel != select_last)
            $fdisplay(log_file, "sel %0d %0d", obs_sel, $time);
    end

    // ========================================================================
    // Script
    // ========================================================================
    // aligned B, obs_rst_on, obs_rst_off, dsp_rst_on, dsp_rst_off

    initial begin : run
        string command;
        int    code;
        int    value;
        bit    known;

        open_files("tb_dpd_obs");
        $readmemh({case_dir, "/words.hex"}, words);
        repeat (20) @(negedge cpu_clk);
        bus_rst         = 1'b0;
        obs_rst_request = 1'b0;
        dsp_rst_request = 1'b0;
        repeat (10) @(negedge cpu_clk);

        forever begin
            code = $fscanf(script, "%s", command);
            if (code != 1 || command == "end")
                break;
            shared_command(command, known);
            if (known)
                continue;
            case (command)
                "aligned": begin
                    code = $fscanf(script, "%d", value);
                    @(posedge obs_clk);
                    obs_aligned <= value != 0;
                end
                "obs_rst_on": begin
                    #($urandom % 20000);
                    obs_rst_request = 1'b1;
                    $fdisplay(log_file, "obs_rst_on %0d", $time);
                end
                "obs_rst_off": begin
                    obs_rst_request = 1'b0;
                    @(negedge obs_rst);
                    $fdisplay(log_file, "obs_rst_off %0d", $time);
                end
                "dsp_rst_on": begin
                    #($urandom % 20000);
                    dsp_rst_request = 1'b1;
                    $fdisplay(log_file, "dsp_rst_on %0d", $time);
                end
                "dsp_rst_off": begin
                    dsp_rst_request = 1'b0;
                    @(negedge dsp_rst);
                    $fdisplay(log_file, "dsp_rst_off %0d", $time);
                end
                default: begin
                    fail($sformatf("unknown script command %s", command));
                    break;
                end
            endcase
        end

        close_files("tb_dpd_obs");
        $finish;
    end

endmodule

`default_nettype wire
