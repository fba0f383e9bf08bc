// ============================================================================
// tb_unit_bus.svh   Register bus master and script reader for unit benches
// ============================================================================
// Included inside a bench module that declares cpu_clk, bus_rst and the bus
// signals. Requests are driven and acknowledges sampled on the falling edge,
// so a latency of 1 is an acknowledge in the cycle after the request.
// An acknowledge later than ACK_LIMIT fails but is still awaited up to
// ACK_TIMEOUT, so that one slow access does not desynchronize the rest.

    localparam int ACK_LIMIT   = 16;
    localparam int ACK_TIMEOUT = 200;

    int    failures = 0;
    int    accesses = 0;
    int    log_file;
    string case_dir;

    task automatic fail(input string message);
        failures = failures + 1;
        $fdisplay(log_file, "FAIL %s", message);
        $display("FAIL %0t %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // One access
    // ------------------------------------------------------------------------

    task automatic bus_access(input bit we, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int latency);
        @(negedge cpu_clk);
        if (bus_ack)
            fail($sformatf("acknowledge longer than one cycle before 0x%04x", address));
        bus_req     = 1'b1;
        bus_we      = we;
        bus_addr    = address;
        bus_wdata   = data;
        latency     = 0;
        read_data   = 32'd0;
        forever begin
            @(negedge cpu_clk);
            bus_req = 1'b0;
            latency = latency + 1;
            if (bus_ack) begin
                read_data = bus_rdata;
                break;
            end
            if (latency >= ACK_TIMEOUT) begin
                fail($sformatf("no acknowledge within %0d cycles at 0x%04x", ACK_TIMEOUT, address));
                break;
            end
        end
        if (latency > ACK_LIMIT)
            fail($sformatf("acknowledge after %0d cycles at 0x%04x, limit %0d", latency, address, ACK_LIMIT));
        bus_we      = 1'b0;
        bus_wdata   = $urandom;
        accesses    = accesses + 1;
    endtask

    // Every acknowledge is one cycle long and answers one access, which the
    // count compares at the end
    int acknowledges = 0;

    always @(negedge cpu_clk)
        if (bus_ack && !bus_rst)
            acknowledges = acknowledges + 1;

    // ------------------------------------------------------------------------
    // Script commands shared by every bench
    // ------------------------------------------------------------------------
    // w ADDR DATA TAG, r ADDR TAG, p ADDR MASK VALUE LIMIT TAG and n CYCLES

    int script;

    task automatic shared_command(input string command, output bit known);
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] value;
        logic [31:0] read_data;
        int          limit;
        int          latency;
        int          count;
        int          code;
        string       tag;

        known = 1'b1;
        case (command)
            "w": begin
                code = $fscanf(script, "%h %h %s", address, data, tag);
                bus_access(1'b1, address, data, read_data, latency);
                $fdisplay(log_file, "w %s %04x %08x %0d %0d", tag, address, data, latency, $time);
            end
            "r": begin
                code = $fscanf(script, "%h %s", address, tag);
                bus_access(1'b0, address, 32'd0, read_data, latency);
                $fdisplay(log_file, "r %s %04x %08x %0d %0d", tag, address, read_data, latency, $time);
            end
            "p": begin
                code  = $fscanf(script, "%h %h %h %d %s", address, mask, value, limit, tag);
                count = 0;
                do begin
                    bus_access(1'b0, address, 32'd0, read_data, latency);
                    count = count + 1;
                end while ((read_data & mask) != value && count < limit);
                if ((read_data & mask) != value)
                    fail($sformatf("poll %s: 0x%08x after %0d reads", tag, read_data, count));
                $fdisplay(log_file, "p %s %04x %08x %0d %0d", tag, address, read_data, count, $time);
            end
            "n": begin
                code = $fscanf(script, "%d", count);
                repeat (count) @(negedge cpu_clk);
            end
            "bus_rst": begin
                code = $fscanf(script, "%d", count);
                @(negedge cpu_clk);
                bus_rst = 1'b1;
                repeat (count) @(negedge cpu_clk);
                bus_rst = 1'b0;
                $fdisplay(log_file, "bus_rst %0d", $time);
            end
            default: known = 1'b0;
        endcase
    endtask

    task automatic open_files(input string bench);
        if (!$value$plusargs("dir=%s", case_dir))
            case_dir = ".";
        script = $fopen({case_dir, "/script.txt"}, "r");
        log_file = $fopen({case_dir, "/sim.log"}, "w");
        if (script == 0) begin
            $display("FAIL %s: no script in %s", bench, case_dir);
            $finish;
        end
    endtask

    task automatic close_files(input string bench);
        @(negedge cpu_clk);
        if (acknowledges != accesses)
            fail($sformatf("%0d acknowledges for %0d accesses", acknowledges, accesses));
        $fdisplay(log_file, "end %0d accesses %0d failures", accesses, failures);
        $fclose(log_file);
        $display("%s: %0d accesses, %0d failures", bench, accesses, failures);
    endtask
