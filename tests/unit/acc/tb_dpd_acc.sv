// ============================================================================
// tb_dpd_acc.sv   Least-squares accumulator unit bench
// ============================================================================

`timescale 1ps/1ps
`default_nettype none

module tb_dpd_acc;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam int CPU_HALF_PS = 10000;
    localparam int ACC_HALF_PS = 6250;

    logic cpu_clk = 1'b0;
    logic acc_clk = 1'b0;
    int   seed;
    int   acc_phase_ps;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        acc_phase_ps = $urandom % (2 * ACC_HALF_PS);
    end

    always #(CPU_HALF_PS) cpu_clk = ~cpu_clk;

    initial begin
        #1;
        #(acc_phase_ps);
        forever #(ACC_HALF_PS) acc_clk = ~acc_clk;
    end

    // The domain reset is asserted at any time and released on a clock edge
    logic       bus_rst = 1'b1;
    logic       acc_rst_request = 1'b1;
    logic [1:0] acc_rst_chain = 2'b11;
    wire        acc_rst = acc_rst_chain[1];
    longint     acc_release = 0;

    always @(posedge acc_clk or posedge acc_rst_request)
        if (acc_rst_request)
            acc_rst_chain <= 2'b11;
        else
            acc_rst_chain <= {acc_rst_chain[0], 1'b0};

    always @(negedge acc_rst)
        acc_release = $time;

    // ========================================================================
    // Unit under test
    // ========================================================================

    logic        bus_req = 1'b0;
    logic        bus_we = 1'b0;
    logic [15:0] bus_addr = 16'd0;
    logic [31:0] bus_wdata = 32'd0;
    wire         bus_ack;
    wire  [31:0] bus_rdata;

    wire         acc_rd_en;
    wire  [13:0] acc_ref_addr;
    wire  [13:0] acc_obs_addr;
    logic [35:0] acc_ref_word;
    logic [35:0] acc_obs_word;
    wire         acc_busy;
    logic        cap_busy = 1'b0;
    logic [14:0] cap_length = 15'd16384;

    dpd_acc u_acc (
        .cpu_clk      (cpu_clk),
        .bus_rst      (bus_rst),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (bus_ack),
        .bus_rdata    (bus_rdata),
        .acc_clk      (acc_clk),
        .acc_rst      (acc_rst),
        .acc_rd_en    (acc_rd_en),
        .acc_ref_addr (acc_ref_addr),
        .acc_obs_addr (acc_obs_addr),
        .acc_ref_word (acc_ref_word),
        .acc_obs_word (acc_obs_word),
        .acc_busy     (acc_busy),
        .cap_busy     (cap_busy),
        .cap_length   (cap_length)
    );

    `include "tb_unit_bus.svh"

    // ========================================================================
    // Capture buffers
    // ========================================================================
    // Three registered stages, as the capture's input register, an EBR and
    // its output register. A cycle without a read request returns noise,
    // which stands for the bus reads that the capture serves in those cycles.

    logic [35:0] ref_buffer [0:16383];
    logic [35:0] obs_buffer [0:16383];
    logic [13:0] ref_address;
    logic [13:0] obs_address;
    logic [35:0] ref_stage;
    logic [35:0] obs_stage;
    logic        read_input = 1'b0;
    logic        read_stage = 1'b0;
    longint      port_reads = 0;

    always @(posedge acc_clk) begin
        read_input  <= acc_rd_en;
        ref_address <= acc_ref_addr;
        obs_address <= acc_obs_addr;
        read_stage  <= read_input;
        ref_stage   <= ref_buffer[ref_address];
        obs_stage   <= obs_buffer[obs_address];
        if (read_stage) begin
            acc_ref_word <= ref_stage;
            acc_obs_word <= obs_stage;
        end else begin
            acc_ref_word <= {$urandom, $urandom};
            acc_obs_word <= {$urandom, $urandom};
        end
        if (acc_rd_en)
            port_reads <= port_reads + 1;
    end

    // ========================================================================
    // Busy intervals in acc_clk cycles
    // ========================================================================

    longint acc_cycle = 0;
    longint busy_since = 0;
    logic   busy_last = 1'b0;

    always @(posedge acc_clk) begin
        acc_cycle <= acc_cycle + 1;
        busy_last <= acc_busy;
        if (acc_busy && !busy_last)
            busy_since <= acc_cycle;
        if (!acc_busy && busy_last)
            $fdisplay(log_file, "busy %0d %0d", acc_cycle - busy_since, port_reads);
    end

    // ========================================================================
    // Power-on reset
    // ========================================================================
    // Both domains are reset, as reset_n resets them. The acc_clk request is
    // released offset_ps after the register bus, or before it when negative.

    task automatic power_on_reset(input int cycles, input int offset_ps);
        longint bus_release;
        @(negedge cpu_clk);
        bus_rst         = 1'b1;
        acc_rst_request = 1'b1;
        fork
            begin
                repeat (cycles) @(negedge cpu_clk);
                bus_rst     = 1'b0;
                bus_release = $time;
            end
            begin
                #(longint'(cycles) * 2 * CPU_HALF_PS + longint'(offset_ps));
                acc_rst_request = 1'b0;
            end
        join
        if (acc_rst) begin
            @(negedge acc_rst);
            acc_release = $time;
        end
        $fdisplay(log_file, "power_on %0d %0d %0d", bus_release, acc_release, offset_ps);
    endtask

    // ========================================================================
    // Script
    // ========================================================================
    // load NAME, cap_length N, cap_busy B, rst_on, rst_off, bus_rst CYCLES
    // OFFSET_PS

    initial begin : run
        string command;
        string name;
        int    code;
        int    count;
        int    offset;
        bit    known;

        open_files("tb_dpd_acc");
        power_on_reset(20, int'($urandom % 120001) - 60000);
        repeat (10) @(negedge cpu_clk);

        forever begin
            code = $fscanf(script, "%s", command);
            if (code != 1 || command == "end")
                break;
            if (command == "bus_rst") begin
                code = $fscanf(script, "%d %d", count, offset);
                power_on_reset(count, offset);
                continue;
            end
            shared_command(command, known);
            if (known)
                continue;
            case (command)
                "load": begin
                    code = $fscanf(script, "%s", name);
                    $readmemh({case_dir, "/", name, "_ref.hex"}, ref_buffer);
                    $readmemh({case_dir, "/", name, "_obs.hex"}, obs_buffer);
                end
                "cap_length": begin
                    code = $fscanf(script, "%d", count);
                    cap_length = 15'(count);
                end
                "cap_busy": begin
                    code = $fscanf(script, "%d", count);
                    cap_busy = count != 0;
                end
                "rst_on": begin
                    #($urandom % 20000);
                    acc_rst_request = 1'b1;
                    $fdisplay(log_file, "rst_on %0d", $time);
                end
                "rst_off": begin
                    // The next access is driven in the first cpu_clk cycle
                    // after the reset ends
                    acc_rst_request = 1'b0;
                    @(negedge acc_rst);
                    $fdisplay(log_file, "rst_off %0d", $time);
                end
                default: begin
                    fail($sformatf("unknown script command %s", command));
                    break;
                end
            endcase
        end

        close_files("tb_dpd_acc");
        $finish;
    end

endmodule

`default_nettype wire
