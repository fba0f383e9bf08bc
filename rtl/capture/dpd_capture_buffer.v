// ============================================================================
// dpd_capture_buffer.v   Capture buffer, 16,384 x 36 in 32 EBRs
// ============================================================================

`default_nettype none

module dpd_capture_buffer (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [13:0] wr_addr,
    input  wire [35:0] wr_data,

    input  wire        rd_clk,
    input  wire [13:0] rd_addr,
    output reg  [35:0] rd_word,
    output reg  [31:0] rd_flags
);

    // Word k sits in group k[3:0] at row k[13:4], each group being two
    // 1,024 x 18 blocks for bits 35:18 and 17:0. Every group reads the same
    // row, so the flags of eight neighbouring words come out of one read.
    // Sixteen groups of 18-bit blocks need half the read multiplexer of 32
    // blocks in their 36-bit mode.

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    // Each quarter of the groups (eight blocks) has its own copy of the row
    // and data, loaded only for a write to that quarter. The enables differ,
    // so synthesis keeps the copies, and no flop drives more than eight
    // blocks across the EBR rows.

    reg  [15:0] write_enable;
    reg  [39:0] write_row;
    reg [143:0] write_data;

    always @(posedge wr_clk)
        write_enable <= wr_en ? (16'd1 << wr_addr[3:0]) : 16'd0;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            localparam [1:0] QUARTER = q;

            always @(posedge wr_clk)
                if (wr_en && wr_addr[3:2] == QUARTER) begin
                    write_row[10*q +: 10]  <= wr_addr[13:4];
                    write_data[36*q +: 36] <= wr_data;
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Blocks
    // ------------------------------------------------------------------------

    wire [36*16-1:0] group_data;
    reg       [15:0] group_select;
    reg              half_select;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            reg [17:0] upper [0:1023];
            reg [17:0] lower [0:1023];
            reg [17:0] upper_data;
            reg [17:0] lower_data;

            always @(posedge wr_clk)
                if (write_enable[g]) begin
                    upper[write_row[10*(g/4) +: 10]] <= write_data[36*(g/4) + 18 +: 18];
                    lower[write_row[10*(g/4) +: 10]] <= write_data[36*(g/4) +: 18];
                end

            always @(posedge rd_clk) begin
                upper_data <= upper[rd_addr[13:4]];
                lower_data <= lower[rd_addr[13:4]];
            end

            assign group_data[36*g +: 36] = {upper_data, lower_data};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read selection
    // ------------------------------------------------------------------------
    // An AND-OR tree with a registered one-hot select keeps the path from
    // the blocks to three LUT levels.

    reg [35:0] word_or;
    reg [31:0] flags_half;
    integer    k;

    always @(posedge rd_clk) begin
        group_select <= 16'd1 << rd_addr[3:0];
        half_select  <= rd_addr[3];
    end

    always @* begin
        word_or = 36'd0;
        for (k = 0; k < 16; k = k + 1)
            word_or = word_or | (group_data[36*k +: 36] & {36{group_select[k]}});

        for (k = 0; k < 8; k = k + 1)
            flags_half[4*k +: 4] = half_select ? group_data[36*(k+8) + 32 +: 4] :
                                                 group_data[36*k + 32 +: 4];
    end

    always @(posedge rd_clk) begin
        rd_word  <= word_or;
        rd_flags <= flags_half;
    end

endmodule

`default_nettype wire
