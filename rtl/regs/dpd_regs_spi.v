// ============================================================================
// dpd_regs_spi.v   Host SPI slave, oversampled in cpu_clk
// ============================================================================

`default_nettype none

module dpd_regs_spi (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         bus_req,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;
    localparam [6:0] WRITE_BITS    = 7'd56;
    localparam [6:0] HEADER_BITS   = 7'd24;
    localparam [6:0] DUMMY_END     = 7'd32;
    localparam [6:0] READ_BITS     = 7'd64;

    // ------------------------------------------------------------------------
    // Pin synchronizers and edges
    // ------------------------------------------------------------------------

    wire sck, cs_n, mosi;

    dpd_sync #(.WIDTH(3)) u_pin_sync (
        .clk (clk),
        .d   ({spi_sck, spi_cs_n, spi_mosi}),
        .q   ({sck, cs_n, mosi})
    );

    reg sck_last;
    reg cs_n_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sck_last  <= 1'b0;
            cs_n_last <= 1'b1;
        end else begin
            sck_last  <= sck;
            cs_n_last <= cs_n;
        end

    wire sck_rise   = sck & ~sck_last;
    wire frame_open = ~cs_n & cs_n_last;
    wire frame_shut = cs_n & ~cs_n_last;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    // A frame is only opened after CS_N has been seen high, so a frame that
    // began while this block was in reset is ignored to its end.

    reg        armed;
    reg        active;
    reg  [6:0] bit_count;
    reg [31:0] shift_in;
    reg        header_done;
    reg  [7:0] command;
    reg [31:0] read_data;
    reg [31:0] shift_out;

    wire bit_in = active & sck_rise;

    always @(posedge clk or posedge rst)
        if (rst) begin
            armed       <= 1'b0;
            active      <= 1'b0;
            bit_count   <= 7'd0;
            shift_in    <= 32'd0;
            header_done <= 1'b0;
            command     <= 8'd0;
        end else begin
            if (cs_n)
                armed <= 1'b1;

            if (frame_open && armed) begin
                active      <= 1'b1;
                bit_count   <= 7'd0;
                header_done <= 1'b0;
                command     <= 8'd0;
            end else if (cs_n) begin
                active <= 1'b0;
            end

            if (bit_in) begin
                shift_in <= {shift_in[30:0], mosi};
                if (bit_count != 7'h7F)
                    bit_count <= bit_count + 7'd1;
            end

            if (active && bit_count == HEADER_BITS && !header_done) begin
                header_done <= 1'b1;
                command     <= shift_in[23:16];
            end
        end

    // ------------------------------------------------------------------------
    // Bus requests
    // ------------------------------------------------------------------------
    // The read data is taken on the acknowledge, which the arbiter gives
    // within 34 cycles, before the dummy bits end.

    wire header_now  = active && bit_count == HEADER_BITS && !header_done;
    wire read_start  = header_now && shift_in[23:16] == COMMAND_READ;
    wire write_start = active && frame_shut && header_done &&
                       command == COMMAND_WRITE && bit_count == WRITE_BITS;

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_req   <= 1'b0;
            bus_we    <= 1'b0;
            bus_addr  <= 16'd0;
            bus_wdata <= 32'd0;
        end else begin
            bus_req <= read_start | write_start;
            if (header_now)
                bus_addr <= shift_in[15:0];
            if (read_start)
                bus_we <= 1'b0;
            if (write_start) begin
                bus_we    <= 1'b1;
                bus_wdata <= shift_in;
            end
        end

    always @(posedge clk or posedge rst)
        if (rst)
            read_data <= 32'd0;
        else if (read_start)
            read_data <= 32'd0;
        else if (bus_ack && !bus_we)
            read_data <= bus_rdata;

    // ------------------------------------------------------------------------
    // MISO
    // ------------------------------------------------------------------------
    // The next bit is launched after the SCK rising edge on which the host
    // sampled the current one. Launching from the falling edge would put the
    // change 40 to 60 ns after it, past the next rising edge at 10 MHz.

    always @(posedge clk or posedge rst)
        if (rst) begin
            spi_miso  <= 1'b0;
            shift_out <= 32'd0;
        end else if (!active) begin
            spi_miso <= 1'b0;
        end else if (bit_in && command == COMMAND_READ) begin
            if (bit_count == DUMMY_END - 7'd1) begin
                spi_miso  <= read_data[31];
                shift_out <= {read_data[30:0], 1'b0};
            end else if (bit_count >= DUMMY_END && bit_count < READ_BITS - 7'd1) begin
                spi_miso  <= shift_out[31];
                shift_out <= {shift_out[30:0], 1'b0};
            end else begin
                spi_miso <= 1'b0;
            end
        end

endmodule

`default_nettype wire
