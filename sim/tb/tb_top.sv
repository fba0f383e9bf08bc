// ============================================================================
// tb_top.sv   Self-checking top-level testbench of dpd_top
// ============================================================================
`timescale 1ps/1ps

module tb_top;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        ref_clk   = 1'b0;
  logic        reset_n   = 1'b0;
  logic        mdm_clk   = 1'b0;
  logic        mdm_frame = 1'b0;
  logic [15:0] mdm_data  = '0;
  logic        obs_clk   = 1'b0;
  logic [2:0]  obs_data  = '0;
  wire         dac_clk;
  wire         dac_frame;
  wire  [15:0] dac_data;
  logic        spi_sck   = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  wire  [3:0]  pa_en;
  wire  [1:0]  obs_sel;
  wire         obs_tp_req;
  wire  [2:0]  led;

`ifdef TB_LOOPBACK
  tb_loopback dut (.*);
`else
  dpd_top dut (.*);
`endif

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  scenario   = "basic";
  string  log_name   = "tb_top.log";
  string  vector_dir = ".";
  int     log_fd;
  longint unsigned rng_state;
  int     checks_passed = 0;
  int     checks_failed = 0;
  longint timeout_ps = 64'd100_000_000_000;

  function automatic void note(string text);
    $fwrite(log_fd, "E %0d %s\n", $time, text);
  endfunction

  function automatic void check(bit ok, string name, string detail = "");
    if (ok) begin
      checks_passed++;
      $fwrite(log_fd, "C %0d PASS %s\n", $time, name);
    end else begin
      checks_failed++;
      $fwrite(log_fd, "C %0d FAIL %s %s\n", $time, name, detail);
      $display("[%0t ps] FAIL %s: %s", $time, name, detail);
    end
  endfunction

  task automatic finish_run();
    release_margin_report();
    $fwrite(log_fd, "X %0d end %0d %0d\n", $time, checks_passed, checks_failed);
    $fclose(log_fd);
    $display("[%0t ps] %s: %0d testbench checks passed, %0d failed",
             $time, scenario, checks_passed, checks_failed);
    $finish;
  endtask

  // xorshift64, so a seed gives the same run on every simulator build
  function automatic longint unsigned random64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(delay);
  endtask

  task automatic wait_ns(real delay);
    wait_ps(longint'(delay * 1000.0));
  endtask

  // ==========================================================================
  // Release margin
  // ==========================================================================
  // Every word read from a crossing FIFO must take more than 80 dsp_clk
  // cycles to reach the mute stage of its framer, so that the words read
  // after a fill error leave muted. The loopback self-test and the netlist
  // (whose shell defines DPD_TOP_NETLIST) have no hierarchy to follow a word
  // through, and log the check as not made.
  int margin_required = 80;

  initial void'($value$plusargs("release_margin=%d", margin_required));

`ifdef TB_LOOPBACK
  `define TB_NO_HIERARCHY
`elsif DPD_TOP_NETLIST
  `define TB_NO_HIERARCHY
`endif

`ifdef TB_NO_HIERARCHY
  task automatic release_margin_report();
    note("release_margin not_checked no_hierarchy");
  endtask
`else
  longint margin_cycle  = 0;
  longint margin_reads [4][$];
  longint margin_low    = 64'd1 << 40;
  int     margin_words  = 0;
  int     margin_errors = 0;

  wire [3:0] margin_arrive = {dut.g_framer[3].u_framer.limited_valid, dut.g_framer[2].u_framer.limited_valid,
                              dut.g_framer[1].u_framer.limited_valid, dut.g_framer[0].u_framer.limited_valid};

  // Sampled on the falling edge, clear of the race with the read enables
  always @(negedge dut.dsp_clk) begin : release_margin
    longint distance;
    margin_cycle++;
    for (int e = 0; e < 4; e++) begin
      if (dut.dsp_rst) begin
        margin_reads[e].delete();
      end else begin
        if (margin_arrive[e] && margin_reads[e].size() == 0) begin
          margin_errors++;
        end else if (margin_arrive[e]) begin
          distance = margin_cycle - margin_reads[e].pop_front();
          margin_words++;
          if (distance < margin_low)
            margin_low = distance;
          if (distance <= margin_required)
            margin_errors++;
        end
        if (dut.fifo_read[e])
          margin_reads[e].push_back(margin_cycle);
      end
    end
  end

  task automatic release_margin_report();
    note($sformatf("release_margin %0d words least %0d cycles", margin_words, margin_low));
    check(margin_words > 0 && margin_errors == 0, "FIFO read to framer mute stage above the release margin",
          $sformatf("%0d of %0d words within %0d cycles of their read or without a read, least %0d",
                    margin_errors, margin_words, margin_required, margin_low));
  endtask
`endif

  // ==========================================================================
  // Reference clock
  // ==========================================================================
  // The oscillator holds its level while ref_stop is set, and both PLLs on
  // ref_clk drop their lock 150 ns later
  bit ref_stop = 1'b0;

  always #20000 if (!ref_stop) ref_clk = ~ref_clk;

  `include "tb_modem.svh"
  `include "tb_obs.svh"
  `include "tb_dac.svh"
  `include "tb_spi.svh"
  `include "tb_scenarios.svh"
`ifdef TB_LOOP
  `include "tb_loop.svh"
`endif

  // ==========================================================================
  // Start and time-out
  // ==========================================================================
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("log=%s", log_name));
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_ps=%d", timeout_ps));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'd2654435761);
    void'(random64());
    log_fd = $fopen(log_name, "w");
    if (log_fd == 0) begin
      $display("FAIL cannot open log %s", log_name);
      $fatal(1);
    end
    $fwrite(log_fd, "H scenario %s seed %0d\n", scenario, seed);
    load_stimulus();
`ifdef TB_LOOP
    if (scenario == "loop") begin
      note("scenario loop");
      scenario_loop();
    end else
`endif
      run_scenario();
    finish_run();
  end

  initial begin
    #1;
    wait_ps(timeout_ps);
    check(1'b0, "simulated-time limit", $sformatf("scenario %s not finished at %0d ps", scenario, timeout_ps));
    finish_run();
  end

endmodule
