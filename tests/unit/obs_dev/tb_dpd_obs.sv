// ============================================================================
// tb_dpd_obs.sv   Observation unit against the model's words
// ============================================================================
`timescale 1ps/1ps

module tb_dpd_obs;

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
    // Clocks and resets
    // ========================================================================
    // obs_sclk and dsp_clk share the sample rate, with a phase from the
    // plusargs, because the receiver is locked to the DAC rate

    localparam longint CPU_HALF = 10000;
    localparam longint OBS_HALF = 4167;

    logic   cpu_clk = 1'b0;
    logic   obs_clk = 1'b0;
    logic   dsp_clk = 1'b0;
    logic   bus_rst = 1'b1;
    logic   obs_rst = 1'b1;
    logic   dsp_rst = 1'b1;
    longint dsp_phase_ps;
    longint dsp_half_ps;

    initial begin
        if (!$value$plusargs("dsp_phase_ps=%d", dsp_phase_ps))
            dsp_phase_ps = 3100;
        if (!$value$plusargs("dsp_half_ps=%d", dsp_half_ps))
            dsp_half_ps = OBS_HALF;
    end

    always #(CPU_HALF) cpu_clk = ~cpu_clk;
    always #(OBS_HALF) obs_clk = ~obs_clk;

    initial begin
        #(dsp_phase_ps);
        forever #(dsp_half_ps) dsp_clk = ~dsp_clk;
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        bus_req   = 1'b0;
    logic        bus_we    = 1'b0;
    logic [15:0] bus_addr  = 16'd0;
    logic [31:0] bus_wdata = 32'd0;
    wire         bus_ack;
    wire  [31:0] bus_rdata;

    logic        obs_aligned    = 1'b0;
    logic [23:0] obs_word       = 24'd0;
    logic        obs_word_valid = 1'b0;
    wire   [1:0] obs_sel;

    wire         out_valid;
    wire  [15:0] out_i;
    wire  [15:0] out_q;
    wire         out_full_scale;
    wire         out_ready;
    wire         out_epoch;

    dpd_obs dut (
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

    // ========================================================================
    // Register bus master
    // ========================================================================

    task automatic bus_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int wait_cycles;
        @(negedge cpu_clk);
        bus_req   = 1'b1;
        bus_we    = we;
        bus_addr  = addr;
        bus_wdata = wdata;
        @(negedge cpu_clk);
        bus_req = 1'b0;
        wait_cycles = 1;
        while (!bus_ack && wait_cycles < 40) begin
            @(negedge cpu_clk);
            wait_cycles++;
        end
        check(bus_ack === 1'b1 && wait_cycles <= 24, $sformatf("ack of %s 0x%04x within 24 cycles",
              we ? "write" : "read", addr));
        rdata = bus_rdata;
    endtask

    task automatic bus_write(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        bus_access(1'b1, addr, wdata, unused);
    endtask

    task automatic bus_read(input logic [15:0] addr, output logic [31:0] rdata);
        bus_access(1'b0, addr, 32'd0, rdata);
    endtask

    // ========================================================================
    // Stimulus and configuration
    // ========================================================================

    localparam int MAX_WORDS = 65536;

    logic [23:0] words [0:MAX_WORDS-1];
    int          word_count;
    int          select;
    int          phase;
    int          phase_next;
    int          set_a [0:3][0:5];
    int          set_b [0:5];
    int          log_file;

    task automatic read_case(input string path);
        int file;
        int code;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        code = $fscanf(file, "%d %d %d %d", word_count, select, phase, phase_next);
        for (int e = 0; e < 4; e++)
            for (int r = 0; r < 6; r++)
                code = $fscanf(file, "%d", set_a[e][r]);
        for (int r = 0; r < 6; r++)
            code = $fscanf(file, "%d", set_b[r]);
        for (int n = 0; n < word_count; n++)
            code = $fscanf(file, "%h", words[n]);
        if (code != 1 || word_count > MAX_WORDS) begin
            $display("FAIL case file %s unreadable", path);
            $finish;
        end
        $fclose(file);
    endtask

    int current [0:5];
    int current_phase;

    task automatic log_config();
        $fdisplay(log_file, "config %0d %0d %0d %0d %0d %0d %0d", current_phase,
                  current[0], current[1], current[2], current[3], current[4], current[5]);
    endtask

    // ========================================================================
    // Receiver words
    // ========================================================================
    // One word every second obs_sclk cycle while the lanes are aligned. A
    // gap request withholds words for a few samples, which moves the fill.

    int  next_word    = 0;
    int  gap_samples  = 0;
    int  gap_request  = 0;
    int  gap_taken    = 0;
    bit  feeding      = 1'b0;
    bit  word_cycle   = 1'b0;
    bit  obs_rst_seen = 1'b0;

    // The first word after an obs reset starts a fresh history in the model
    always @(posedge obs_clk)
        if (obs_rst)
            obs_rst_seen <= 1'b1;

    always @(posedge obs_clk) begin
        obs_word_valid <= 1'b0;
        word_cycle     <= ~word_cycle;
        if (gap_request != gap_taken) begin
            gap_samples <= 4;
            gap_taken   <= gap_request;
        end else if (feeding && obs_aligned && word_cycle && next_word < word_count) begin
            if (gap_samples > 0) begin
                gap_samples <= gap_samples - 1;
            end else begin
                if (obs_rst_seen) begin
                    $fdisplay(log_file, "restart %0d", next_word);
                    obs_rst_seen <= 1'b0;
                end
                obs_word       <= words[next_word];
                obs_word_valid <= 1'b1;
                next_word      <= next_word + 1;
            end
        end
    end

    // ========================================================================
    // Output log
    // ========================================================================

    int  outputs_ready = 0;
    int  epoch_flips   = 0;
    bit  epoch_last    = 1'b0;

    // Fill seen by each read, for the margin of the fill check
    int  fill_low  = 1023;
    int  fill_high = 0;

    always @(posedge dsp_clk)
        if (dut.u_release.rd_en && dut.u_release.ready_sync && gap_request == 0) begin
            if (int'(dut.fill) < fill_low)
                fill_low <= int'(dut.fill);
            if (int'(dut.fill) > fill_high)
                fill_high <= int'(dut.fill);
        end

    int  low_count = 0;
    int  low_run   = 0;

    always @(posedge dsp_clk) begin
        if (out_ready !== 1'b1) begin
            low_count <= low_count + 1;
        end else begin
            if (low_count != 0)
                low_run <= low_count;
            low_count <= 0;
        end
        if (out_valid)
            $fdisplay(log_file, "out %0d %04x %04x %0d", out_ready, out_i, out_q, out_full_scale);
        if (out_valid && out_ready)
            outputs_ready++;
        if (!dsp_rst && out_epoch !== epoch_last)
            epoch_flips++;
        epoch_last <= out_epoch;
    end

    task automatic wait_samples(input int samples);
        repeat (2 * samples) @(negedge dsp_clk);
    endtask

    task automatic wait_ready(input string name);
        int cycles;
        cycles = 0;
        while (out_ready !== 1'b1 && cycles < 20000) begin
            @(negedge dsp_clk);
            cycles++;
        end
        @(negedge dsp_clk);
        check(out_ready === 1'b1, {"ready again after ", name});
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] value;
    logic [31:0] expected;
    int          settle_cycles;
    int          flips_before;
    string       case_path;
    string       log_path;

    initial begin
        if (!$value$plusargs("case=%s", case_path))
            case_path = "case.txt";
        if (!$value$plusargs("log=%s", log_path))
            log_path = "run.log";
        read_case(case_path);
        log_file = $fopen(log_path, "w");

        repeat (8) @(negedge cpu_clk);
        bus_rst = 1'b0;
        repeat (2) @(negedge obs_clk);
        obs_rst = 1'b0;
        repeat (2) @(negedge dsp_clk);
        dsp_rst = 1'b0;
        repeat (4) @(negedge cpu_clk);

        // Reset values
        bus_read(16'h0210, value);
        check(value == 32'd16384, "OBS_M11 of element 0 resets to 16384");
        bus_read(16'h022B, value);
        check(value == 32'd16384, "OBS_M22 of element 3 resets to 16384");
        bus_read(16'h0202, value);
        check(value[0] == 1'b0 && value[2] == 1'b0 && value[31:16] == 16'd0,
              "OBS_STATUS after reset: not aligned, not released, no fill errors");

        // Coefficients of every element, then select and phase
        for (int e = 0; e < 4; e++)
            for (int r = 0; r < 6; r++)
                bus_write(16'h0210 + 8 * e + r, set_a[e][r]);
        bus_write(16'h0200, select);
        bus_write(16'h0201, phase);
        bus_read(16'h0202, value);
        check(value[1] == 1'b1, "OBS_STATUS shows settling right after a write");
        check(obs_sel == select[1:0], "obs_sel follows OBS_SELECT");

        for (int e = 0; e < 4; e++)
            for (int r = 0; r < 6; r++) begin
                bus_read(16'h0210 + 8 * e + r, value);
                expected = r < 4 ? {{14{set_a[e][r][17]}}, set_a[e][r][17:0]}
                                 : {{16{set_a[e][r][15]}}, set_a[e][r][15:0]};
                check(value == expected, $sformatf("read back of 0x%04x, sign-extended: %08x, expected %08x", 16'h0210 + 8 * e + r, value, expected));
            end
        bus_read(16'h0230, value);
        check(value == 32'd0, "unmapped address inside the block reads zero");

        for (int r = 0; r < 6; r++)
            current[r] = set_a[select][r];
        current_phase = phase;
        log_config();

        // Live traffic and the first release
        repeat (200) @(negedge obs_clk);
        obs_aligned = 1'b1;
        feeding     = 1'b1;
        wait_ready("the first release");
        bus_read(16'h0202, value);
        check(value[2:0] == 3'b101 || value[2:0] == 3'b111, "OBS_STATUS: aligned, released");
        repeat (3) @(negedge cpu_clk);
        bus_read(16'h0202, value);
        check(value[2:0] == 3'b101 && value[31:16] == 16'd0,
              $sformatf("OBS_STATUS 3 cycles later: settled, no fill errors (%08x)", value));
        check(epoch_flips == 1, "one epoch toggle at the first release");
        wait_samples(1500);

        // Phase change: the settle time lasts exactly 1,200 samples from the
        // dsp side taking the request
        current_phase = phase_next;
        bus_write(16'h0201, phase_next);
        log_config();
        bus_read(16'h0202, value);
        check(value[1] == 1'b1, "settling shown after an OBS_PHASE write");
        wait_ready("an OBS_PHASE write");
        $display("out_ready low after OBS_PHASE: %0d dsp_clk cycles", low_run);
        check(low_run >= 2400 && low_run <= 2402, "settle time of 1,200 samples");
        wait_samples(1500);

        // A write to another element's coefficients starts no settle time
        bus_write(16'h0210 + 8 * ((select + 1) % 4) + 4, 16'h0123);
        bus_read(16'h0202, value);
        check(value[1] == 1'b0, "no settle time for another element's coefficients");

        // New coefficients of the selected element
        for (int r = 0; r < 6; r++)
            current[r] = set_b[r];
        for (int r = 0; r < 6; r++)
            bus_write(16'h0210 + 8 * select + r, set_b[r]);
        log_config();
        wait_ready("a coefficient write");
        wait_samples(1500);

        // obs reset in mid-traffic, with an access during it and one in the
        // first cycle after it
        flips_before = epoch_flips;
        @(negedge obs_clk);
        obs_rst = 1'b1;
        repeat (6) @(posedge cpu_clk);
        bus_read(16'h0200, value);
        check(value == 32'd0, "read during an obs reset returns zero");
        bus_write(16'h0201, (phase_next + 5) % 64);
        repeat (40) @(negedge obs_clk);
        obs_rst = 1'b0;
        bus_read(16'h0201, value);
        check(value == 32'd0 || value == phase_next, "first access after an obs reset");
        bus_read(16'h0201, value);
        check(value == phase_next, "write during an obs reset discarded, phase kept");
        bus_read(16'h0210 + 8 * select, value);
        check(value == {{14{set_b[0][17]}}, set_b[0][17:0]}, "coefficients kept through an obs reset");
        wait_ready("an obs reset");
        check(epoch_flips == flips_before + 1, "one epoch toggle at the release after an obs reset");
        wait_samples(1500);

        // dsp reset in mid-traffic
        flips_before = epoch_flips;
        @(negedge dsp_clk);
        dsp_rst = 1'b1;
        repeat (40) @(negedge dsp_clk);
        dsp_rst = 1'b0;
        bus_read(16'h0202, value);
        check(value[0] == 1'b1, "first access after a dsp reset");
        wait_ready("a dsp reset");
        check(epoch_flips == flips_before + 1, "one epoch toggle at the release after a dsp reset");
        wait_samples(1500);

        // A gap in the words is a fill error and leads to a new release
        flips_before = epoch_flips;
        gap_request++;
        wait_samples(50);
        bus_read(16'h0202, value);
        check(value[31:16] == 16'd1, "one fill error counted");
        wait_ready("a fill error");
        check(epoch_flips == flips_before + 1, "one epoch toggle at the release after a fill error");
        wait_samples(1500);

        bus_read(16'h0202, value);
        check(value[31:16] == 16'd1, "no other fill error");
        $display("fill at reads before the gap: %0d to %0d", fill_low, fill_high);
        check(outputs_ready > 8000, $sformatf("%0d settled outputs logged", outputs_ready));

        $fclose(log_file);
        $display("tb_dpd_obs: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

    initial begin
        #(1_000_000_000);
        $display("FAIL time-out");
        $display("tb_dpd_obs: %0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end

endmodule
