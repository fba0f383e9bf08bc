// ============================================================================
// tb_rv32im.sv   Control CPU running one directed test program
// ============================================================================
`timescale 1ps/1ps

module tb_rv32im #(
    parameter FIRMWARE = "program.hex"
);

    localparam longint HALF_PS    = 10000;
    localparam int     MAX_CYCLES = 400000;

    logic cpu_clk = 1'b0;
    logic cpu_rst = 1'b1;

    always #(HALF_PS) cpu_clk = ~cpu_clk;

    wire        bus_req;
    wire        bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    logic       bus_ack   = 1'b0;
    logic [31:0] bus_rdata = 32'd0;
    wire        halted;
    wire  [2:0] halt_cause;
    wire [31:0] halt_pc;

    dpd_cpu_sys #(.FIRMWARE(FIRMWARE)) dut (
        .cpu_clk    (cpu_clk),
        .cpu_rst    (cpu_rst),
        .bus_req    (bus_req),
        .bus_we     (bus_we),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata),
        .halted     (halted),
        .halt_cause (halt_cause),
        .halt_pc    (halt_pc)
    );

    // ========================================================================
    // Bus responder
    // ========================================================================
    // Every access is acknowledged after 1 to 16 cycles, drawn from the seed.
    // The request must hold its address and data until the acknowledge, and
    // the cycle of the acknowledge itself is not a new request.

    int          log_file;
    int          seed;
    int          wait_left = 0;
    bit          busy      = 1'b0;
    bit          acked     = 1'b0;
    logic        held_we;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    int          failures  = 0;

    function automatic logic [31:0] bus_word(input logic [15:0] word);
        return {word, ~word};
    endfunction

    always @(posedge cpu_clk) begin
        bus_ack <= 1'b0;
        if (cpu_rst) begin
            busy  <= 1'b0;
            acked <= 1'b0;
        end else if (acked) begin
            acked <= 1'b0;
        end else if (!busy && bus_req) begin
            busy       <= 1'b1;
            held_we    <= bus_we;
            held_addr  <= bus_addr;
            held_wdata <= bus_wdata;
            wait_left  <= $urandom_range(0, 15);
        end else if (busy) begin
            if (!bus_req || bus_we !== held_we || bus_addr !== held_addr || (held_we && bus_wdata !== held_wdata)) begin
                $fdisplay(log_file, "FAIL request changed before its acknowledge at word %04x", held_addr);
                failures++;
            end
            if (wait_left == 0) begin
                bus_ack   <= 1'b1;
                bus_rdata <= held_we ? 32'd0 : bus_word(held_addr);
                busy      <= 1'b0;
                acked     <= 1'b1;
                if (held_we)
                    $fdisplay(log_file, "W %04x %08x", held_addr, held_wdata);
                else
                    $fdisplay(log_file, "R %04x", held_addr);
            end else begin
                wait_left <= wait_left - 1;
            end
        end
    end

    // ========================================================================
    // Run to the halt
    // ========================================================================

    string log_path;
    int    cycles;

    initial begin
        if (!$value$plusargs("log=%s", log_path))
            log_path = "run.log";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        log_file = $fopen(log_path, "w");

        repeat (10) @(negedge cpu_clk);
        cpu_rst = 1'b0;

        cycles = 0;
        while (halted !== 1'b1 && cycles < MAX_CYCLES) begin
            @(negedge cpu_clk);
            cycles++;
            if (halted !== 1'b0 && halted !== 1'b1) begin
                $fdisplay(log_file, "FAIL halted unknown after reset");
                break;
            end
        end

        if (halted === 1'b1) begin
            $fdisplay(log_file, "HALT %0d %08x", halt_cause, halt_pc);
            $fdisplay(log_file, "CYCLES %0d", cycles);

            // A halted core stays halted and issues nothing
            repeat (200) begin
                @(negedge cpu_clk);
                if (bus_req !== 1'b0 || halted !== 1'b1) begin
                    $fdisplay(log_file, "FAIL activity after the halt");
                    break;
                end
            end
        end else begin
            $fdisplay(log_file, "FAIL no halt within %0d cycles", MAX_CYCLES);
        end

        $fclose(log_file);
        $finish;
    end

endmodule
