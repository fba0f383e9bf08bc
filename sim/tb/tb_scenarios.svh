// ============================================================================
// tb_scenarios.svh   Top-level test scenarios
// ============================================================================

  // ==========================================================================
  // Testbench state
  // ==========================================================================
  logic [3:0]  bank_requested = 4'h0;
  logic [31:0] control_value  = 32'h0000_000F;
  logic  [1:0] obs_select_value = 2'd0;
  logic [31:0] irq_mask_value = 32'h0000_0000;
  real         link_timeout_us = 600.0;

  initial
    void'($value$plusargs("link_timeout_us=%f", link_timeout_us));

  // ==========================================================================
  // Mute bookkeeping
  // ==========================================================================
  // Zero DAC words are accepted only inside an allow window, and demanded
  // inside a require window. A release window marks an action that may
  // realign the lanes and restart the sample count.
  task automatic allow_mute(string tag, logic [3:0] elements);
    note($sformatf("allow_begin %s %1h", tag, elements));
  endtask

  task automatic allow_mute_end(string tag);
    note($sformatf("allow_end %s", tag));
  endtask

  task automatic require_mute(string tag, logic [3:0] elements);
    note($sformatf("require_begin %s %1h", tag, elements));
  endtask

  task automatic require_mute_end(string tag);
    note($sformatf("require_end %s", tag));
  endtask

  // ==========================================================================
  // Control and pins
  // ==========================================================================
  task automatic set_control(logic [31:0] value);
    reg_write(REG_CONTROL, value);
    control_value = value;
  endtask

  task automatic set_obs_select(logic [1:0] element);
    reg_write(16'h0200, {30'd0, element});
    obs_select_value = element;
  endtask

  task automatic check_control_pins();
    wait_ns(500.0);
    check(pa_en == control_value[7:4] && obs_sel == obs_select_value &&
          obs_tp_req == control_value[10] && led == control_value[13:11],
          "control pins follow CONTROL",
          $sformatf("CONTROL %08h, pins pa_en %h obs_sel %h obs_tp_req %b led %h",
                    control_value, pa_en, obs_sel, obs_tp_req, led));
  endtask

  task automatic host_mute(logic [3:0] elements);
    allow_mute("host", 4'hF);
    set_control({control_value[31:4], elements});
    wait_ns(1000.0);
    if (elements != 0)
      require_mute("host", elements);
  endtask

  task automatic host_unmute();
    require_mute_end("host");
    set_control({control_value[31:4], 4'h0});
    wait_ns(1000.0);
    allow_mute_end("host");
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================
  function automatic logic [11:0] row_address(int row);
    return table_mem[3 * row][11:0];
  endfunction

  function automatic int find_row(int element, int tap, int coef, int bank, int segment);
    logic [11:0] address;
    address = 12'(element) | 12'(tap) << 2 | 12'(coef) << 4 | 12'(bank) << 6 | 12'(segment) << 7;
    for (int row = 0; row < table_count; row++)
      if (row_address(row) == address)
        return row;
    return -1;
  endfunction

  task automatic table_write(logic [11:0] address, logic [17:0] data_i, logic [17:0] data_q);
    reg_write(REG_TBL_ADDR, {20'h0, address});
    reg_write(REG_TBL_DATA_I, {14'h0, data_i});
    reg_write(REG_TBL_DATA_Q, {14'h0, data_q});
  endtask

  task automatic write_row(int row, bit corrupt);
    logic [17:0] data_i;
    logic [17:0] data_q;
    data_i = table_mem[3 * row + 1][17:0];
    data_q = table_mem[3 * row + 2][17:0];
    if (corrupt) begin
      data_i = ~data_i;
      data_q = ~data_q;
    end
    table_write(row_address(row), data_i, data_q);
  endtask

  // Rows of one element and bank, tap 0 and coefficient 0 only when short,
  // which is enough to make every sample that reads them wrong. With a reset
  // requested, it is issued after half of the rows.
  function automatic bit row_selected(int row, int element, int bank, bit short_set);
    logic [11:0] address;
    address = row_address(row);
    return address[1:0] == 2'(element) && address[6] == bank[0] && (!short_set || address[5:2] == 4'h0);
  endfunction

  task automatic write_rows(int element, int bank, bit short_set, bit corrupt,
                            logic [4:0] reset_bits = 5'h0);
    int rows;
    int written;
    rows = 0;
    for (int row = 0; row < table_count; row++)
      rows += int'(row_selected(row, element, bank, short_set));
    written = 0;
    for (int row = 0; row < table_count; row++) begin
      if (!row_selected(row, element, bank, short_set))
        continue;
      if (reset_bits != 0 && written == rows / 2)
        domain_reset(reset_bits, "mid-write");
      write_row(row, corrupt);
      written++;
    end
  endtask

  task automatic check_table_counts(int accepted_before, int refused_before,
                                    int accepted_delta, int refused_delta, string name);
    int accepted;
    int refused;
    read_table_counts(accepted, refused);
    check(((accepted - accepted_before) & 16'hFFFF) == accepted_delta &&
          ((refused - refused_before) & 16'hFFFF) == refused_delta, name,
          $sformatf("accepted +%0d refused +%0d, expected +%0d and +%0d",
                    (accepted - accepted_before) & 16'hFFFF, (refused - refused_before) & 16'hFFFF,
                    accepted_delta, refused_delta));
  endtask

  // Bank 0 is applied after power-on, so bank 1 is written first. The
  // traffic bank is written for every element and the other bank only for
  // the spare elements, which are the ones a scenario swaps.
  int         traffic_bank = 0;
  logic [3:0] spare_banks  = 4'hF;

  initial begin
    int spare;
    void'($value$plusargs("traffic_bank=%d", traffic_bank));
    if ($value$plusargs("spare_banks=%h", spare))
      spare_banks = 4'(spare);
  end

  task automatic load_tables();
    int         accepted;
    int         refused;
    int         rows;
    logic [3:0] elements;
    bit         ok;
    rows = 0;
    read_table_counts(accepted, refused);
    for (int bank = 1; bank >= 0; bank--) begin
      elements = (bank == traffic_bank) ? 4'hF : spare_banks;
      for (int row = 0; row < table_count; row++)
        if (row_address(row)[6] == bank[0] && elements[row_address(row)[1:0]]) begin
          write_row(row, 1'b0);
          rows++;
        end
      if (bank == 1)
        request_swap(4'hF, ok);
    end
    if (traffic_bank == 0)
      request_swap(4'h0, ok);
    check_table_counts(accepted, refused, rows, 0, "every table load write accepted");
    note($sformatf("tables_loaded %0d", rows));
  endtask

  // ==========================================================================
  // Bank swap
  // ==========================================================================
  task automatic read_stamp(int element);
    logic [31:0] stamp;
    reg_read(element_reg(element, OFS_SWAP_STAMP), stamp);
  endtask

  task automatic request_swap(logic [3:0] banks, output bit ok);
    logic [3:0] changed;
    changed = banks ^ bank_requested;
    reg_write(REG_BANK_REQ, {28'h0, banks});
    bank_requested = banks;
    wait_applied(ok);
    for (int e = 0; e < 4; e++)
      if (changed[e])
        read_stamp(e);
  endtask

  task automatic wait_applied(output bit ok);
    poll_register(REG_STATUS, 32'h0000_FF00, {16'h0, bank_requested, bank_requested, 8'h00},
                  20.0, "applied bank follows requested bank", ok);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A reset of the rx or dsp domain mutes and re-releases the lanes, so it
  // opens a release window that closes once the link is back.
  task automatic domain_reset(logic [4:0] bits, string tag);
    bit realign;
    realign = bits[0] | bits[1];
    if (realign)
      allow_mute("release", 4'hF);
    reg_write(REG_RESET, {27'h0, bits});
    note($sformatf("domain_reset %02h %s", bits, tag));
    if (bits[4])
      wait_ns(1000.0);
    if (realign) begin
      wait_link(link_timeout_us, $sformatf("link back after domain reset %02h", bits));
      wait_ns(2000.0);
      allow_mute_end("release");
    end
  endtask

  task automatic settle_link(string name);
    wait_ns(5000.0);
    wait_link(link_timeout_us, name);
    wait_ns(2000.0);
    allow_mute_end("release");
  endtask

  // A LIMIT at the ceiling is written as a larger value, 32,767 on even
  // elements and 65,535 on odd ones. The framer must clamp it back, because
  // the expected DAC words are taken at the ceiling.
  function automatic logic [15:0] host_limit(int element);
    logic [15:0] limit = cfg_mem[3*element + 2][15:0];
    if (limit != 16'(LIMIT_CEILING))
      return limit;
    return (element % 2 == 0) ? 16'h7FFF : 16'hFFFF;
  endfunction

  task automatic write_config();
    for (int e = 0; e < 4; e++) begin
      reg_write(element_reg(e, OFS_TRIM_I), {14'h0, cfg_mem[3*e][17:0]});
      reg_write(element_reg(e, OFS_TRIM_Q), {14'h0, cfg_mem[3*e + 1][17:0]});
      reg_write(element_reg(e, OFS_LIMIT), {16'h0, host_limit(e)});
    end
  endtask

  task automatic check_config(string name);
    for (int e = 0; e < 4; e++) begin
      reg_expect(element_reg(e, OFS_TRIM_I), 32'h3FFFF, {14'h0, cfg_mem[3*e][17:0]}, name);
      reg_expect(element_reg(e, OFS_TRIM_Q), 32'h3FFFF, {14'h0, cfg_mem[3*e + 1][17:0]}, name);
      reg_expect(element_reg(e, OFS_LIMIT), 32'hFFFF, {16'h0, host_limit(e)}, name);
    end
  endtask

  task automatic power_on_reset(longint low_ps);
    reset_n = 1'b0;
    note("reset_n_low");
    wait_ps(low_ps);
    reset_n = 1'b1;
    note("reset_n_high");
    bank_requested = 4'h0;
    control_value  = 32'h0000_000F;
    irq_mask_value = 32'h0;
    wait_register_bus(link_timeout_us);
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // The modem is held off while the tables load, because the lanes cost
  // most of the simulation time and carry nothing before the release.
  task automatic bring_up();
    modem_stop     = 1'b1;
    dac_capture_on = 1'b0;
    power_on_reset(2_000_000);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F, "CONTROL reset value");
    reg_expect(REG_BANK_REQ, 32'hF, 32'h0, "BANK_REQ reset value");
    reg_expect(element_reg(0, OFS_TRIM_I), 32'h3FFFF, 32'd65536, "TRIM_I reset value");
    reg_expect(element_reg(3, OFS_LIMIT), 32'hFFFF, LIMIT_CEILING, "LIMIT reset value");
    check(irq_n === 1'b1, "irq_n high after reset", $sformatf("irq_n %b", irq_n));
    load_tables();
    write_config();
    check_config("configuration reads back");
    modem_stop     = 1'b0;
    dac_capture_on = 1'b1;
    wait_link(link_timeout_us, "link up after power-on reset");
    reg_expect(REG_STATUS, 32'hF, 32'hF, "host mute holds every element after reset");
    reg_write(REG_IRQ_STATUS, 32'h7);
    set_control(32'h0000_00F0);
    check_control_pins();
    reg_expect(REG_STATUS, 32'hF, 32'h0, "no element muted after unmute");
    note("check_begin");
    start_traffic();
  endtask

  task automatic final_status();
    reg_expect(REG_STATUS, 32'h0000_FFFF, {16'h0, bank_requested, bank_requested, 8'hE0},
               "final STATUS: linked, unmuted, banks settled");
    check(dac_nonzero_words > 0, "DAC carried traffic", "no non-zero DAC word was captured");
    note("check_end");
  endtask

  // ==========================================================================
  // Observation lanes
  // ==========================================================================
  task automatic check_observation(string name);
    logic [31:0] word;
    set_control(control_value | 32'h400);
    check_control_pins();
    wait_ns(2000.0);
    for (int n = 0; n < 3; n++) begin
      reg_read(REG_OBS_WORD, word);
      check(obs_word_is_pattern(word), {name, ": OBS_WORD holds the test pattern"},
            $sformatf("OBS_WORD %06h", word[23:0]));
    end
    set_control(control_value & ~32'h400);
    wait_ns(1000.0);
    for (int n = 0; n < 3; n++) begin
      reg_read(REG_OBS_WORD, word);
      check(obs_word_is_ramp(word), {name, ": OBS_WORD holds receiver data"},
            $sformatf("OBS_WORD %06h", word[23:0]));
    end
  endtask

  // ==========================================================================
  // Scenario: basic
  // ==========================================================================
  task automatic scenario_basic();
    int  run;
    bit  ok;
    run = 3000;
    void'($value$plusargs("run_samples=%d", run));
    bring_up();
    wait_samples(run / 3);
    request_swap(4'(random_range(1, 15)), ok);
    wait_samples(run / 3);
    request_swap(4'h0, ok);
    wait_samples(run / 3);
    check_observation("basic");
    reg_write(REG_IRQ_MASK, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "no interrupt in normal traffic");
    check(irq_n === 1'b1, "irq_n high in normal traffic", "irq_n low");
    final_status();
  endtask

  // ==========================================================================
  // Scenario: swap
  // ==========================================================================
  task automatic window_write(int element);
    int          accepted;
    int          refused;
    int          row;
    logic [3:0]  banks;
    logic [31:0] irq;
    bit          ok;

    // The write names the bank being requested, which is refused in the
    // window and refused again once that bank is applied.
    banks = bank_requested ^ (4'h1 << element);
    row   = find_row(element, 0, 0, banks[element], 1);
    if (row < 0)
      row = find_row(element, 0, 0, banks[element], 0);
    reg_write(REG_IRQ_STATUS, 32'h4);
    read_table_counts(accepted, refused);
    reg_write(REG_TBL_ADDR, {20'h0, row_address(row)});
    reg_write(REG_TBL_DATA_I, {14'h0, ~table_mem[3 * row + 1][17:0]});
    reg_write(REG_BANK_REQ, {28'h0, banks});
    reg_write(REG_TBL_DATA_Q, {14'h0, ~table_mem[3 * row + 2][17:0]});
    bank_requested = banks;
    wait_applied(ok);
    read_stamp(element);
    check_table_counts(accepted, refused, 0, 1, "write naming the requested bank refused");
    reg_read(REG_IRQ_STATUS, irq);
    check(irq[2], "refused write sets IRQ_STATUS[2]", $sformatf("IRQ_STATUS %08h", irq));
    check(irq_n === !irq_mask_value[2], "irq_n follows the masked refusal bit",
          $sformatf("irq_n %b with IRQ_MASK %08h", irq_n, irq_mask_value));
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS[2] clears on write of one");
    wait_ns(200.0);
    check(irq_n === 1'b1, "irq_n released after clear", "irq_n low");

    // Steady state: the applied bank refuses, the shadow bank accepts
    read_table_counts(accepted, refused);
    write_row(find_row(element, 0, 0, bank_requested[element], 0), 1'b1);
    check_table_counts(accepted, refused, 0, 1, "write naming the applied bank refused");
    write_row(find_row(element, 0, 0, !bank_requested[element], 0), 1'b0);
    check_table_counts(accepted, refused, 1, 1, "write naming the shadow bank accepted");
    reg_write(REG_IRQ_STATUS, 32'h4);
  endtask

  // From the pins the window between request and application is far
  // shorter than one SPI frame, so the dsp-side copy of the request is held
  // while a write to the requested bank is committed. This is the only step
  // that reaches into the design.
  logic [3:0] held_request = 4'h0;

  task automatic held_window_write(int element);
    int          accepted;
    int          refused;
    int          row;
    logic [3:0]  banks;
    logic [31:0] data;
    bit          ok;
    banks = bank_requested ^ (4'h1 << element);
    row   = find_row(element, 0, 0, banks[element], 1);
    if (row < 0)
      row = find_row(element, 0, 0, banks[element], 0);
    reg_write(REG_IRQ_STATUS, 32'h4);
    read_table_counts(accepted, refused);
    held_request = bank_requested;
`ifndef TB_LOOPBACK
    force dut.bank_req_dsp = held_request;
`endif
    note($sformatf("request_held %1h", held_request));
    reg_write(REG_BANK_REQ, {28'h0, banks});
    bank_requested = banks;
    reg_read(REG_STATUS, data);
    check(data[8 + element] != data[12 + element], "STATUS shows the request pending while held",
          $sformatf("STATUS %08h", data));
    write_row(row, 1'b1);
    check_table_counts(accepted, refused, 0, 1, "write in the request window refused");
    reg_read(REG_IRQ_STATUS, data);
    check(data[2], "write in the request window sets IRQ_STATUS[2]", $sformatf("IRQ_STATUS %08h", data));
`ifndef TB_LOOPBACK
    release dut.bank_req_dsp;
`endif
    note("request_released");
    wait_applied(ok);
    read_stamp(element);
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_samples(150);
  endtask

  // One swap of one element with a reset at the given step
  task automatic swap_with_reset(int element, logic [4:0] bits, int step);
    logic [3:0]  banks;
    int          shadow;
    bit          ok;
    banks  = bank_requested ^ (4'h1 << element);
    shadow = banks[element];
    note($sformatf("swap_step %0d element %0d reset %02h", step, element, bits));

    // Rewrite of the shadow bank, starting from a half-valid table
    write_rows(element, shadow, 1'b1, 1'b1);
    write_rows(element, shadow, 1'b1, 1'b0, step == 0 ? bits : 5'h0);

    reg_write(REG_BANK_REQ, {28'h0, banks});
    bank_requested = banks;
    if (step == 1)
      domain_reset(bits, "after request");
    wait_applied(ok);
    if (step == 2)
      domain_reset(bits, "after applied");
    read_stamp(element);

    // Writes to the bank just released
    write_rows(element, !shadow, 1'b1, 1'b0, step == 3 ? bits : 5'h0);
    reg_expect(REG_BANK_REQ, 32'hF, {28'h0, bank_requested}, "BANK_REQ kept through the reset");
    wait_samples(150);
  endtask

  task automatic old_bank_write(int element);
    logic [3:0] banks;
    int         accepted;
    int         refused;
    int         rows;
    bit         ok;
    banks = bank_requested ^ (4'h1 << element);
    read_table_counts(accepted, refused);
    reg_write(REG_BANK_REQ, {28'h0, banks});
    bank_requested = banks;
    wait_applied(ok);

    // Corrupt the released bank at once, then restore it, and only then
    // read the stamp
    write_rows(element, !banks[element], 1'b1, 1'b1);
    wait_samples(100);
    write_rows(element, !banks[element], 1'b1, 1'b0);
    read_stamp(element);
    rows = 0;
    for (int row = 0; row < table_count; row++)
      if (row_address(row)[1:0] == 2'(element) && row_address(row)[6] == !banks[element] &&
          row_address(row)[5:2] == 4'h0)
        rows++;
    check_table_counts(accepted, refused, 2 * rows, 0, "writes to the released bank accepted");
  endtask

  task automatic scenario_swap();
    bit ok;
    bring_up();
    irq_mask_value = 32'h4;
    reg_write(REG_IRQ_MASK, irq_mask_value);
    wait_samples(300);

    repeat (4) begin
      request_swap(bank_requested ^ 4'(random_range(1, 15)), ok);
      wait_samples(random_range(100, 300));
    end

    for (int e = 0; e < 4; e++)
      window_write(e);
    if (!$test$plusargs("no_whitebox"))
      for (int e = 0; e < 4; e++)
        held_window_write(e);

    for (int step = 0; step < 4; step++) begin
      swap_with_reset(random_range(0, 3), 5'h02, step);
      swap_with_reset(random_range(0, 3), 5'h10, step);
    end

    for (int e = 0; e < 4; e++)
      old_bank_write(e);

    request_swap(4'h0, ok);
    wait_samples(200);
    final_status();
  endtask

  // ==========================================================================
  // Scenario: relock
  // ==========================================================================
  task automatic scenario_relock();
    int relocks;
    relocks = 5;
    void'($value$plusargs("relocks=%d", relocks));
    bring_up();
    wait_samples(300);
    for (int n = 0; n < relocks; n++) begin
      wait_ps(longint'(random_range(0, 16666)));
      allow_mute("release", 4'hF);
      if (n % 2 == 0) begin
        note($sformatf("relock %0d modem_clock", n));
        stop_modem_clock(longint'(random_range(1000, 4000)) * 1000);
      end else begin
        note($sformatf("relock %0d reset_n", n));
        power_on_reset(longint'(random_range(200, 2000)) * 1000);
        write_config();
        set_control(32'h0000_00F0);
      end
      wait_link(link_timeout_us, $sformatf("link back after relock %0d", n));
      wait_ns(2000.0);
      allow_mute_end("release");
      wait_samples(random_range(200, 400));
    end
    final_status();
  endtask

  // ==========================================================================
  // Scenario: clockloss
  // ==========================================================================
  task automatic scenario_clockloss();
    int          stops;
    logic [31:0] data;
    stops = 6;
    void'($value$plusargs("stops=%d", stops));
    bring_up();
    irq_mask_value = 32'h1;
    reg_write(REG_IRQ_MASK, irq_mask_value);
    wait_samples(300);
    for (int n = 0; n < stops; n++) begin
      wait_ps(longint'(random_range(0, 16666)));
      allow_mute("release", 4'hF);
      note($sformatf("clockloss %0d", n));
      modem_stop = 1'b1;
      if (n % 2 == 0) begin
        wait_ps(longint'(random_range(1500, 4000)) * 1000);
      end else begin
        wait_ns(2000.0);
        reg_read(REG_STATUS, data);
        check(data[4] && data[3:0] == 4'hF, "STATUS shows clock lost and every element muted",
              $sformatf("STATUS %08h", data));
        reg_read(REG_IRQ_STATUS, data);
        check(data[0], "IRQ_STATUS[0] set on clock loss", $sformatf("IRQ_STATUS %08h", data));
        check(irq_n === 1'b0, "irq_n low on clock loss", "irq_n high");
      end
      modem_stop = 1'b0;
      wait_link(link_timeout_us, $sformatf("link back after clock loss %0d", n));
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h1F, 32'h00, "clock-lost status clears after recovery");
      wait_ns(200.0);
      check(irq_n === 1'b1, "irq_n high after recovery and clear", "irq_n low");
      wait_ns(2000.0);
      allow_mute_end("release");
      wait_samples(random_range(200, 400));
    end
    final_status();
  endtask

  // ==========================================================================
  // Scenario: gap
  // ==========================================================================
  task automatic scenario_gap();
    int gaps;
    gaps = 8;
    void'($value$plusargs("gaps=%d", gaps));
    bring_up();
    wait_samples(300);
    for (int n = 0; n < gaps; n++) begin
      wait_ps(longint'(random_range(0, 16666)));
      allow_mute("release", 4'hF);
      modem_clock_gap_for(100_000);
      settle_link($sformatf("link after gap %0d", n));
      wait_samples(random_range(200, 400));
    end
    final_status();
  endtask

  // ==========================================================================
  // Scenario: domainreset
  // ==========================================================================
  task automatic check_registers_kept(string name);
    reg_expect(REG_CONTROL, 32'h3FFF, control_value, {name, ": CONTROL kept"});
    reg_expect(REG_BANK_REQ, 32'hF, {28'h0, bank_requested}, {name, ": BANK_REQ kept"});
    reg_expect(REG_IRQ_MASK, 32'h7, irq_mask_value, {name, ": IRQ_MASK kept"});
    check_config({name, ": trim and limit kept"});
  endtask

  // Host access right after a CPU reset, swept in 20 ns steps across its end
  task automatic cpu_reset_sweep();
    logic [31:0] data;
    longint      saved_gap;
    bit          accepted_seen;
    saved_gap     = spi_gap_ps;
    accepted_seen = 1'b0;
    for (int step = 0; step <= 40; step++) begin
      logic [31:0] value;
      value = 32'(step % 2 ? 3 : 5);
      reg_write(REG_IRQ_MASK, irq_mask_value);
      reg_write(REG_RESET, 32'h10);
      spi_gap_ps = 20_000 * longint'(step) + 1000;
      reg_write(REG_IRQ_MASK, value);
      spi_gap_ps = saved_gap;
      wait_ns(1000.0);
      reg_read(REG_IRQ_MASK, data);
      check(data[2:0] == value[2:0] || data[2:0] == irq_mask_value[2:0],
            "access after CPU reset applied whole or not at all",
            $sformatf("gap %0d ns: IRQ_MASK %08h, wrote %08h over %08h", 20 * step, data, value, irq_mask_value));
      if (data[2:0] == value[2:0])
        accepted_seen = 1'b1;
      else
        check(!accepted_seen, "no refusal after the first accepted access",
              $sformatf("gap %0d ns refused after a shorter gap was accepted", 20 * step));
      reg_write(REG_IRQ_MASK, irq_mask_value);
    end
    check(accepted_seen, "access accepted once the CPU reset ends", "every access in the sweep was refused");
  endtask

  // ==========================================================================
  // Unit ports around a domain reset
  // ==========================================================================
  // The CPU side writes RESET, forced onto its bus port, k cycles before a
  // host access reaches the arbiter. No SPI frame can follow the host's own
  // RESET write within the reset, so this step reaches into the design like
  // the held bank request of the swap scenario. Port p is 0 obs, 1 capture,
  // 2 accumulator, and domain d follows the RESET bits.
  localparam logic [15:0] REG_PORT_REFUSED = 16'h0017;
  localparam logic [15:0] PORT_READ  [3] = '{16'h0210, 16'h0301, 16'h0403};
  localparam logic [15:0] PORT_WRITE [3] = '{16'h0229, 16'h0301, 16'h0404};
  localparam string       PORT_NAME  [3] = '{"obs", "capture", "accumulator"};
  localparam string       RESET_NAME [5] = '{"rx", "dsp", "obs", "acc", "CPU"};

  // Values of OBS_M11 of element 0, CAP_DELAY, ACC_SCALE_I, OBS_M12 of
  // element 3 and ACC_SCALE_Q as the host last left them
  logic [31:0] port_register [logic [15:0]];
  int          probe_lead [2] = '{0, 0};
  int          probe_value = 0;

  function automatic string frame_name(bit write_frame);
    if (write_frame)
      return "write";
    return "read";
  endfunction

  function automatic bit port_behind_reset(int domain, int port);
    case (domain)
      1:       return port == 0 || port == 1;
      2:       return port == 0;
      3:       return port == 1 || port == 2;
      default: return 1'b0;
    endcase
  endfunction

`ifndef TB_NO_HIERARCHY
  longint probe_cycle      = 0;
  bit     probe_watch      = 1'b0;
  int     probe_port       = 0;
  longint probe_host       = -1;
  longint probe_reset      = -1;
  bit     probe_closed [3] = '{1'b0, 1'b0, 1'b0};
  bit     probe_before     = 1'b0;
  longint probe_open       = -1;
  longint probe_edge       = 0;
  longint probe_release    = -1;
  longint probe_seen       = -1;
  bit     probe_near       = 1'b0;

  // The synchronizer model resolves a change this close before its edge
  // either way
  localparam longint SYNC_WINDOW_PS = 100;

  function automatic bit port_closed_now(int port);
    case (port)
      0:       return dut.u_regs.obs_closed;
      1:       return dut.u_regs.cap_closed;
      default: return dut.u_regs.acc_closed;
    endcase
  endfunction

  // Port state in the cycles before, of and after the host grant
  always @(posedge dut.cpu_clk) begin
    probe_edge = $time;
    probe_cycle++;
    #1000;
    if (probe_watch) begin
      if (probe_release >= 0 && probe_seen < 0 && probe_release <= probe_edge) begin
        probe_seen = probe_cycle;
        probe_near = probe_edge - probe_release < SYNC_WINDOW_PS;
      end
      if (probe_reset >= 0 && probe_open < 0 && probe_cycle > probe_reset && !port_closed_now(probe_port))
        probe_open = probe_cycle;
      if (probe_host >= 0 && probe_cycle == probe_host + 1)
        probe_closed[2] = port_closed_now(probe_port);
      if (dut.u_regs.host_grant && probe_host < 0) begin
        probe_host      = probe_cycle;
        probe_closed[0] = probe_before;
        probe_closed[1] = port_closed_now(probe_port);
      end
      probe_before = port_closed_now(probe_port);
    end
  end

  // Latest release of a domain behind the watched port
  always @(negedge dut.dsp_rst)
    if (probe_watch && port_behind_reset(1, probe_port)) begin
      probe_release = $time;
      probe_seen    = -1;
    end

  always @(negedge dut.obs_rst)
    if (probe_watch && port_behind_reset(2, probe_port)) begin
      probe_release = $time;
      probe_seen    = -1;
    end

  always @(negedge dut.acc_rst)
    if (probe_watch && port_behind_reset(3, probe_port)) begin
      probe_release = $time;
      probe_seen    = -1;
    end

  // The register block closes the obs and accumulator ports before their
  // own synchronizers show a reset, so neither unit may see a request then
  int unit_reset_meets = 0;

  always @(posedge dut.cpu_clk)
    if ((dut.u_obs.bus_req && dut.u_obs.obs_rst_cpu) || (dut.u_acc.bus_req && dut.u_acc.acc_in_reset))
      unit_reset_meets++;

  task automatic cpu_cycles_top(int count);
    repeat (count) @(posedge dut.cpu_clk);
    #1000;
  endtask

  // The CPU is held off the bus for three cycles, so that no acknowledge of
  // its own delays the write, which is then held until it is granted and
  // handed back. The CPU takes the acknowledge of the next cycle for an
  // access of its own, which costs the idle firmware nothing because it
  // only reads ADAPT and TIME.
  task automatic force_cpu_reset(logic [4:0] bits);
    int cycles = 0;
    force dut.cpu_bus_req = 1'b0;
    cpu_cycles_top(3);
    force dut.cpu_bus_req   = 1'b1;
    force dut.cpu_bus_we    = 1'b1;
    force dut.cpu_bus_addr  = REG_RESET;
    force dut.cpu_bus_wdata = {27'h0, bits};
    #1000;
    while (!dut.u_regs.write_reset && cycles < 20) begin
      cpu_cycles_top(1);
      #1000;
      cycles++;
    end
    if (dut.u_regs.write_reset)
      probe_reset = probe_cycle;
    cpu_cycles_top(1);
    release dut.cpu_bus_req;
    release dut.cpu_bus_we;
    release dut.cpu_bus_addr;
    release dut.cpu_bus_wdata;
    note($sformatf("cpu_side_reset %02h", bits));
  endtask

  // Cycles from the start of an aligned frame to its host request
  task automatic calibrate_probe(bit write_frame);
    int          cycles;
    logic [31:0] data;
    spi_align = 1'b1;
    fork
      if (write_frame)
        reg_write(PORT_WRITE[1], port_register[PORT_WRITE[1]]);
      else
        reg_read(PORT_READ[1], data);
      begin
        @(negedge spi_cs_n);
        cycles = 0;
        do begin
          cpu_cycles_top(1);
          cycles++;
        end while (!dut.u_regs.host_req && cycles < 4000);
      end
    join
    spi_align = 1'b0;
    probe_lead[write_frame] = cycles;
    note($sformatf("probe_lead %0d %0d", write_frame, cycles));
    check(cycles > 8 && cycles < 4000, "host request cycle of an aligned frame found",
          $sformatf("%0d cycles", cycles));
  endtask

  // One host access in cycle W + offset of a RESET write of one domain. At
  // offset 0 both requests meet in one cycle and the host goes first.
  task automatic port_probe(int domain, int port, int offset, bit write_frame, string when,
                            output bit closed_at_grant, output bit first_open, output bit last_closed);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] counts;
    logic [31:0] counts_after;
    logic [31:0] data;
    bit          realign;
    bit          cut;
    string       what;

    address = write_frame ? PORT_WRITE[port] : PORT_READ[port];
    realign = domain == 0 || domain == 1;
    cut     = domain == 4 && offset > 0;
    probe_value++;
    value = write_frame ? 32'(100 + probe_value % 150) : 32'h0;
    what  = $sformatf("%s reset: host %s %s %s", RESET_NAME[domain], PORT_NAME[port],
                      frame_name(write_frame), when);
    reg_read(REG_PORT_REFUSED, counts);
    if (realign)
      allow_mute("release", 4'hF);

    probe_port    = port;
    probe_host    = -1;
    probe_reset   = -1;
    probe_open    = -1;
    probe_release = -1;
    probe_seen    = -1;
    probe_watch   = 1'b1;
    spi_align     = 1'b1;
    fork
      if (write_frame)
        reg_write(address, value);
      else
        reg_read(address, data);
      begin
        @(negedge spi_cs_n);
        repeat (probe_lead[write_frame] - offset - 3) @(posedge dut.cpu_clk);
        #1000;
        force_cpu_reset(5'(1 << domain));
      end
    join
    spi_align = 1'b0;
    cpu_cycles_top(12);
    probe_watch = 1'b0;

    if (cut)
      check(probe_host < 0 && probe_reset >= 0, {what, ": frame cut by the CPU reset"},
            $sformatf("host grant %0d, RESET write %0d", probe_host, probe_reset));
    else if (offset == 0)
      check(probe_host >= 0 && probe_reset > probe_host, {what, ": host granted first"},
            $sformatf("host grant %0d, RESET write %0d", probe_host, probe_reset));
    else
      check(probe_host >= 0 && probe_host - probe_reset == offset, {what, ": placed"},
            $sformatf("host grant %0d, RESET write %0d", probe_host, probe_reset));

    closed_at_grant = !cut && probe_closed[1];
    first_open      = probe_closed[0] && !probe_closed[1];
    last_closed     = probe_closed[1] && !probe_closed[2];
    note($sformatf("port_probe %s %s %s offset %0d grant %0d closed %0d%0d%0d", RESET_NAME[domain], PORT_NAME[port],
                   frame_name(write_frame), offset, probe_host - probe_reset, probe_closed[0], probe_closed[1],
                   probe_closed[2]));

    if (domain == 4)
      wait_ns(20000.0);
    if (realign) begin
      wait_link(link_timeout_us, $sformatf("link back after %s reset", RESET_NAME[domain]));
      wait_ns(2000.0);
      allow_mute_end("release");
    end

    // Outcome: refused reads give zero and refused writes leave the register
    reg_read(REG_PORT_REFUSED, counts_after);
    if (closed_at_grant) begin
      check(counts_after[15:0] == counts[15:0] + 16'd1 && counts_after[16 + port],
            {what, ": refusal counted in PORT_REFUSED"},
            $sformatf("PORT_REFUSED %08h before, %08h after", counts, counts_after));
      if (!write_frame)
        check(data == 32'h0, {what, ": refused read gives zero"}, $sformatf("read %08h", data));
    end else begin
      check(counts_after[15:0] == counts[15:0], {what, ": no refusal counted"},
            $sformatf("PORT_REFUSED %08h before, %08h after", counts, counts_after));
      if (!write_frame)
        check(data == port_register[address], {what, ": read taken"},
              $sformatf("read %08h, expected %08h", data, port_register[address]));
      else if (!cut)
        port_register[address] = value;
    end
    if (write_frame)
      reg_expect(address, 32'hFFFF_FFFF, port_register[address], {what, ": register after the write"});
    if (counts_after[18:16] != 3'b000)
      reg_write(REG_PORT_REFUSED, 32'h0007_0000);
  endtask

  // Every domain alone against every port, in the cycle of the RESET write
  // and the three after it, then across the reopening of each port that
  // lies behind the domain
  task automatic port_resets();
    bit closed;
    bit first_open;
    bit last_closed;
    bit found_first;
    bit found_last;
    bit closed_seen;
    int offset;

    port_register[16'h0210] = 32'd16384;
    port_register[16'h0301] = 32'd8;
    port_register[16'h0403] = 32'd16384;
    port_register[16'h0229] = 32'd0;
    port_register[16'h0404] = 32'd0;
    calibrate_probe(1'b0);
    calibrate_probe(1'b1);
    reg_write(REG_PORT_REFUSED, 32'h0007_0000);

    for (int domain = 0; domain < 5; domain++)
      for (int port = 0; port < 3; port++)
        for (int offset = 0; offset < 4; offset++) begin
          port_probe(domain, port, offset, domain == 4 || offset % 2 == 1, $sformatf("in cycle W+%0d", offset),
                     closed, first_open, last_closed);
          if (domain != 4)
            check(closed == (offset > 0 && port_behind_reset(domain, port)),
                  $sformatf("%s reset: %s port %s in cycle W+%0d", RESET_NAME[domain], PORT_NAME[port],
                            offset > 0 && port_behind_reset(domain, port) ? "closed" : "open", offset),
                  $sformatf("closed %0d", closed));
        end

    for (int domain = 1; domain < 4; domain++)
      for (int port = 0; port < 3; port++) begin
        if (!port_behind_reset(domain, port))
          continue;
        found_first = 1'b0;
        found_last  = 1'b0;
        closed_seen = 1'b0;
        offset      = 17;

        // Each probe aims at the cycle before or at the opening that the last
        // probe saw. The random wait starts after the SPI frame gap, which
        // would otherwise absorb it and repeat the phase of the domain clock
        // from one probe to the next.
        for (int probe = 0; probe < 24 && !(found_first && found_last); probe++) begin
          if (spi_last_end + spi_gap_ps > $time)
            wait_ps(spi_last_end + spi_gap_ps - $time);
          cpu_cycles_top(random_range(1, 12));
          port_probe(domain, port, offset, 1'b0, "in the reopening sweep", closed, first_open, last_closed);
          closed_seen |= closed;
          found_first |= first_open;
          found_last  |= last_closed;

          check(probe_seen >= 0 && probe_open >= 0 &&
                (probe_open == probe_seen + 2 || (probe_near && probe_open == probe_seen + 3)),
                $sformatf("%s reset: %s port opens two cycles after the release reaches cpu_clk",
                          RESET_NAME[domain], PORT_NAME[port]),
                $sformatf("release seen at the edge of cycle W+%0d (near %0d), open from W+%0d",
                          probe_seen - probe_reset, probe_near, probe_open - probe_reset));

          if (probe_open >= 0)
            offset = int'(probe_open - probe_reset) - (found_last ? 0 : 1);
          else
            offset += 8;
          offset = offset < 1 ? 1 : offset > probe_lead[0] - 4 ? probe_lead[0] - 4 : offset;
        end

        check(closed_seen && found_first && found_last,
              $sformatf("%s reset: host reads of the %s port in its last closed cycle and in the first cycle after the reset",
                        RESET_NAME[domain], PORT_NAME[port]),
              $sformatf("closed seen %0d, last closed cycle %0d, first open cycle %0d", closed_seen, found_last, found_first));
      end

    check(unit_reset_meets == 0, "no obs or accumulator access reached its unit in reset",
          $sformatf("%0d requests met the unit's own reset", unit_reset_meets));

    // Registers back to their reset values
    reg_write(PORT_WRITE[0], 32'h0);
    reg_write(PORT_WRITE[1], 32'd8);
    reg_write(PORT_WRITE[2], 32'h0);
    port_register[PORT_WRITE[0]] = 32'h0;
    port_register[PORT_WRITE[1]] = 32'd8;
    port_register[PORT_WRITE[2]] = 32'h0;
  endtask
`endif

  task automatic scenario_domainreset();
    int          accepted;
    int          refused;
    int          accepted_after;
    int          refused_after;
    int          row;
    logic [31:0] data;
    bit          ok;
    bring_up();
    irq_mask_value = 32'h4;
    reg_write(REG_IRQ_MASK, irq_mask_value);
    wait_samples(300);

    // rx_sclk alone, then an access at once
    domain_reset(5'h01, "rx");
    reg_read(REG_STATUS, data);
    check_registers_kept("rx reset");
    wait_samples(200);

    // dsp_clk alone with a table write committed in the next frame. It names
    // the shadow bank with its own content, so either outcome keeps the data.
    row = find_row(1, 0, 0, !bank_requested[1], 1);
    reg_write(REG_TBL_ADDR, {20'h0, row_address(row)});
    reg_write(REG_TBL_DATA_I, {14'h0, table_mem[3 * row + 1][17:0]});
    reg_write(REG_IRQ_STATUS, 32'h4);
    read_table_counts(accepted, refused);
    allow_mute("release", 4'hF);
    reg_write(REG_RESET, 32'h02);
    note("domain_reset 02 dsp");
    reg_write(REG_TBL_DATA_Q, {14'h0, table_mem[3 * row + 2][17:0]});
    read_table_counts(accepted_after, refused_after);
    accepted_after = (accepted_after - accepted) & 16'hFFFF;
    refused_after  = (refused_after - refused) & 16'hFFFF;
    check(accepted_after + refused_after == 1, "table write after dsp reset accepted or refused once",
          $sformatf("accepted +%0d refused +%0d", accepted_after, refused_after));
    reg_read(REG_IRQ_STATUS, data);
    check(data[2] == (refused_after == 1), "refusal flag matches the refused count",
          $sformatf("IRQ_STATUS %08h, refused +%0d", data, refused_after));
    note($sformatf("dsp_reset_write accepted %0d refused %0d", accepted_after, refused_after));
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_link(link_timeout_us, "link back after dsp reset");
    wait_ns(2000.0);
    allow_mute_end("release");
    check_registers_kept("dsp reset");
    wait_samples(200);

    // The row written above is read once its bank is applied
    request_swap(bank_requested ^ 4'h2, ok);
    wait_samples(200);

    // Trim and limit after two updates each, then a dsp reset
    host_mute(4'hF);
    for (int e = 0; e < 4; e++) begin
      reg_write(element_reg(e, OFS_TRIM_I), 32'd40000);
      reg_write(element_reg(e, OFS_TRIM_Q), 32'h3F000);
      reg_write(element_reg(e, OFS_LIMIT), 32'd1000);
    end
    write_config();
    host_unmute();
    wait_samples(200);
    domain_reset(5'h02, "dsp after two updates");
    check_registers_kept("dsp reset after two updates");
    wait_samples(200);

    // Update racing the reset
    reg_write(element_reg(1, OFS_TRIM_Q), {14'h0, cfg_mem[4][17:0]});
    domain_reset(5'h02, "dsp after a trim write");
    wait_samples(200);

    // obs_sclk and acc_clk alone must leave the DAC words untouched
    domain_reset(5'h04, "obs");
    check_observation("after obs reset");
    domain_reset(5'h08, "acc");
    reg_read(REG_STATUS, data);
    check_registers_kept("acc reset");
    wait_samples(200);

    // CPU alone, then accesses across the end of its reset
    domain_reset(5'h10, "cpu");
    check_registers_kept("cpu reset");
    cpu_reset_sweep();

    // Host accesses around a reset of each domain
`ifndef TB_NO_HIERARCHY
    if (!$test$plusargs("no_whitebox"))
      port_resets();
    else
      note("port_resets not_checked no_whitebox");
`endif

    // A frame of the wrong length has no effect
    reg_write_truncated(REG_IRQ_MASK, 32'h3, 48);
    reg_expect(REG_IRQ_MASK, 32'h7, irq_mask_value, "truncated write frame ignored");
    wait_samples(200);
    final_status();
  endtask

  // ==========================================================================
  // Scenario: short
  // ==========================================================================
  task automatic scenario_short();
    bit ok;
    bring_up();
    fork
      drift_modem_clock(50.0, 60.0, 200.0);
    join_none
    wait_samples(100);

    allow_mute("release", 4'hF);
    modem_stall_for(300_000);
    settle_link("link back after stall");
    wait_samples(150);

    allow_mute("release", 4'hF);
    modem_frame_errors = 1;
    settle_link("link back after frame error");
    wait_samples(100);

    domain_reset(5'h02, "dsp");
    wait_samples(100);

    if (spare_banks != 0) begin
      request_swap(bank_requested ^ spare_banks, ok);
      wait_samples(200);
    end
    final_status();
  endtask

  // ==========================================================================
  // Scenario: contend
  // ==========================================================================
  // Host writes that meet a capture or a correlation, with the firmware idle
  // because ADAPT stays zero. None of them changes a DAC word.
  localparam logic [15:0] ADDR_OBS_STATUS  = 16'h0202;
  localparam logic [15:0] ADDR_CAP_ELEMENT = 16'h0300;
  localparam logic [15:0] ADDR_CAP_DELAY   = 16'h0301;
  localparam logic [15:0] ADDR_CAP_LENGTH  = 16'h0302;
  localparam logic [15:0] ADDR_CAP_START   = 16'h0303;
  localparam logic [15:0] ADDR_CAP_STATUS  = 16'h0304;
  localparam logic [15:0] ADDR_CAP_TAKEN   = 16'h0306;
  localparam logic [15:0] ADDR_COR_START   = 16'h0310;
  localparam logic [15:0] ADDR_COR_STATUS  = 16'h0311;
  localparam logic [15:0] ADDR_COR_EZ      = 16'h0314;
  localparam logic [15:0] ADDR_CAP_OBS     = 16'hC000;

  // The receiver ramp has Q equal to the complement of I, so every word of
  // the identity correction has I + Q = -16
  function automatic bit capture_word_is_ramp(logic [31:0] word);
    return 16'(word[31:16] + word[15:0]) == 16'hFFF0;
  endfunction

  task automatic start_capture(int length, string name);
    bit ok;
    reg_write(ADDR_CAP_LENGTH, length);
    poll_register(ADDR_OBS_STATUS, 32'h7, 32'h5, 100.0, {name, ": observation released and settled"}, ok);
    reg_write(ADDR_CAP_START, 32'h1);
    reg_expect(ADDR_CAP_STATUS, 32'h7, 32'h1, {name, ": capture busy after its start"});
  endtask

  task automatic wait_capture(logic [31:0] status, string name);
    bit ok;
    poll_register(ADDR_CAP_STATUS, 32'h1, 32'h0, 400.0, {name, ": capture ends"}, ok);
    reg_expect(ADDR_CAP_STATUS, 32'h3FF, status, {name, ": CAP_STATUS at the end"});
  endtask

  task automatic scenario_contend();
    logic [31:0] data;
    logic [31:0] energy;
    logic [31:0] status;
    bit          ok;
    bring_up();
    wait_samples(200);
    check_observation("contend");
    set_obs_select(2'd2);
    reg_write(ADDR_CAP_ELEMENT, 32'h2);
    reg_write(ADDR_CAP_DELAY, 32'h8);

    // CAP_LENGTH written in a capture reads back at once and leaves the
    // capture, CAP_TAKEN and the correlation on the N of the start
    start_capture(2048, "length");
    reg_write(ADDR_CAP_LENGTH, 32'd100);
    reg_expect(ADDR_CAP_LENGTH, 32'h7FFF, 32'd100, "length: CAP_LENGTH reads the value written in the capture");
    reg_expect(ADDR_CAP_STATUS, 32'h1, 32'h1, "length: capture still busy after the write");
    wait_capture(32'h202, "length");
    reg_expect(ADDR_CAP_TAKEN, 32'hF7FFF, 32'h0A0800, "length: CAP_TAKEN keeps N 2048, element and select 2");
    for (int word = 100; word < 2048; word += 1947) begin
      reg_read(ADDR_CAP_OBS + 16'(word), data);
      check(capture_word_is_ramp(data), $sformatf("length: observation word %0d written", word),
            $sformatf("CAP_OBS %0d is %08h", word, data));
    end
    reg_write(ADDR_COR_START, 32'h1);
    poll_register(ADDR_COR_STATUS, 32'h3, 32'h2, 600.0, "length: correlation ends", ok);
    reg_read(ADDR_COR_EZ, energy);
    check(energy != 0, "length: correlation over the captured words", "Ez is zero");

    // COR_START in a capture is refused without trace, so COR_STATUS and the
    // results still show the last correlation. A PA enable switched off and
    // a LIMIT rewritten with its own value do not abort the capture.
    start_capture(4096, "refused");
    reg_write(ADDR_COR_START, 32'h1);
    reg_expect(ADDR_COR_STATUS, 32'h3, 32'h2, "refused: COR_START in a capture leaves the last done");
    reg_expect(ADDR_COR_EZ, 32'hFFFF_FFFF, energy, "refused: results of the last correlation kept");
    set_control(control_value & ~32'h40);
    reg_write(element_reg(2, OFS_LIMIT), {16'h0, host_limit(2)});
    reg_expect(ADDR_CAP_STATUS, 32'h7, 32'h1, "refused: capture busy after the CONTROL and LIMIT writes");
    wait_capture(32'h282, "refused");
    set_control(control_value | 32'h40);
    check_control_pins();

    // Any OBS_SELECT write starts a settle time, which aborts the capture,
    // even with the value already selected
    start_capture(2048, "select");
    set_obs_select(2'd2);
    wait_capture(32'h204, "select");
    reg_expect(ADDR_CAP_TAKEN, 32'hF7FFF, 32'h0A0800, "select: CAP_TAKEN shows the start of the aborted capture");

    // CAP_ELEMENT and CAP_DELAY are taken at the start, so writes in the
    // capture change only the next start, which the select then refuses
    start_capture(2048, "element");
    reg_write(ADDR_CAP_ELEMENT, 32'h1);
    reg_write(ADDR_CAP_DELAY, 32'd200);
    wait_capture(32'h202, "element");
    reg_expect(ADDR_CAP_TAKEN, 32'hF7FFF, 32'h0A0800, "element: CAP_TAKEN keeps element 2 and N 2048");
    reg_read(ADDR_CAP_STATUS, status);
    reg_write(ADDR_CAP_START, 32'h1);
    reg_expect(ADDR_CAP_STATUS, 32'hFFFF_000F, {status[31:16] + 16'd1, 16'h000A},
               "element: start refused while OBS_SELECT differs from CAP_ELEMENT");
    reg_expect(ADDR_CAP_TAKEN, 32'hF7FFF, 32'h0A0800, "element: refused start leaves CAP_TAKEN");
    wait_samples(200);
    final_status();
  endtask

  // ==========================================================================
  // Scenario: resetcount
  // ==========================================================================
  // Every clock runs, and no table is loaded because only registers are
  // read. The reset_n edges are placed on a 100 ns grid, which holds exactly
  // five cpu_clk and eight acc_clk periods, so that the phase on the grid
  // sets the order of the clock edges after the release.
  localparam logic [15:0] ADDR_ACC_STATUS = 16'h0401;
  localparam longint      RESET_GRID_PS   = 100_000;
  localparam longint      RESET_WIDTH_NS [6] = '{500, 1000, 3000, 10000, 20000, 40000};

`ifndef TB_NO_HIERARCHY
  longint acc_release = -1;
  longint bus_release = -1;

  always @(negedge dut.acc_rst)
    acc_release = $time;

  always @(negedge dut.cpu_por_rst)
    bus_release = $time;
`endif

  task automatic note_release(string cause);
`ifdef TB_NO_HIERARCHY
    note($sformatf("reset_release %s not_observed", cause));
`else
    note($sformatf("reset_release %s %0d %0d", cause, acc_release, bus_release));
`endif
  endtask

  // Only STATUS is read between the reset and the ACC_STATUS read
  task automatic read_reset_count(string cause);
    logic [31:0] data;
    wait_link(link_timeout_us, $sformatf("link back after %s", cause));
    note_release(cause);
    reg_read(ADDR_ACC_STATUS, data);
  endtask

  // Falls and rises on the given grid phases, at least low_ps apart
  task automatic reset_pulse(longint low_ps, longint fall_phase_ps, longint rise_phase_ps);
    longint width;
    width = low_ps + ((rise_phase_ps - fall_phase_ps - low_ps) % RESET_GRID_PS + RESET_GRID_PS) % RESET_GRID_PS;
    wait_ps(RESET_GRID_PS - longint'($time) % RESET_GRID_PS + fall_phase_ps);
    reset_n = 1'b0;
    note("reset_n_low");
    wait_ps(width);
    reset_n = 1'b1;
    note("reset_n_high");
  endtask

  task automatic reference_stop(longint stop_ps);
    ref_stop = 1'b1;
    note("ref_stop");
    wait_ps(stop_ps);
`ifdef TB_NO_HIERARCHY
    note("ref_start not_observed");
`else
    note($sformatf("ref_start pll_sys_lock %0d", dut.pll_sys_lock));
`endif
    ref_stop = 1'b0;
  endtask

  task automatic acc_reset_count(string cause);
    logic [31:0] data;
    reg_write(REG_RESET, 32'h08);
    note($sformatf("domain_reset 08 %s", cause));
    reg_read(ADDR_ACC_STATUS, data);
  endtask

  task automatic scenario_resetcount();
    int     pulses;
    int     losses;
    longint stratum;
    longint rise_phase;
    pulses = 24;
    losses = 4;
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("losses=%d", losses));
    dac_capture_on = 1'b0;

    // Power-on, ended by the PLL_SYS lock
    note("reset_n_low");
    wait_ps(2_000_000);
    reset_n = 1'b1;
    note("reset_n_high");
    read_reset_count("power_on");

    // Pulses on stratified rise phases
    stratum = RESET_GRID_PS / longint'(pulses);
    for (int n = 0; n < pulses; n++) begin
      rise_phase = stratum * longint'(n) + longint'(random_range(0, int'(stratum) - 1));
      reset_pulse(RESET_WIDTH_NS[n % 6] * 1000, longint'(random_range(0, int'(RESET_GRID_PS) - 1)), rise_phase);
      read_reset_count($sformatf("pulse%0d", n));
      if (n == 2)
        acc_reset_count("after_pulse");
    end

    // PLL_SYS lock losses
    for (int n = 0; n < losses; n++) begin
      wait_ps(longint'(random_range(0, int'(RESET_GRID_PS) - 1)));
      reference_stop(longint'(random_range(500, 5000)) * 1000);
      read_reset_count($sformatf("loss%0d", n));
      if (n == 1)
        acc_reset_count("after_loss");
    end

    // A pulse on the PLL phases of the last relock
    reset_pulse(1_000_000, longint'(random_range(0, int'(RESET_GRID_PS) - 1)),
                longint'(random_range(0, int'(RESET_GRID_PS) - 1)));
    read_reset_count("pulse_last");
  endtask

  // ==========================================================================
  // Scenario: selftest (loopback fixture, no SPI slave)
  // ==========================================================================
  task automatic scenario_selftest();
    #(longint'(20 * SAMPLE_PS));
    note("check_begin");
    start_traffic();
    wait_samples(300);
    fork
      drift_modem_clock(80.0, 5.0, 10.0);
    join_none
    wait_samples(600);
    modem_traffic = 1'b0;
    note("traffic_pause");
    #(longint'(12 * SAMPLE_PS));
    start_traffic();
    wait_samples(300);
    note("check_end");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Each scenario has its own process, which keeps the generated code of
  // each one in a function of its own.
  bit scenario_start = 1'b0;
  bit scenario_done  = 1'b0;

  initial begin wait (scenario_start); if (scenario == "basic")       begin scenario_basic();       scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "swap")        begin scenario_swap();        scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "relock")      begin scenario_relock();      scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "clockloss")   begin scenario_clockloss();   scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "gap")         begin scenario_gap();         scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "domainreset") begin scenario_domainreset(); scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "short")       begin scenario_short();       scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "contend")     begin scenario_contend();     scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "selftest")    begin scenario_selftest();    scenario_done = 1'b1; end end
  initial begin wait (scenario_start); if (scenario == "resetcount")  begin scenario_resetcount();  scenario_done = 1'b1; end end

  task automatic run_scenario();
    note($sformatf("scenario %s", scenario));
    if (!(scenario inside {"basic", "swap", "relock", "clockloss", "gap", "domainreset", "short", "contend",
                         "selftest", "resetcount"})) begin
      check(1'b0, "scenario name", $sformatf("unknown scenario %s", scenario));
      return;
    end
    scenario_start = 1'b1;
    wait (scenario_done);
  endtask
