// ============================================================================
// dpd_acc_bank.v   One sum bank, 512 words of two 46-bit parts
// ============================================================================

`default_nettype none

module dpd_acc_bank (
    input  wire        clk,
    input  wire        wr_en,
    input  wire  [8:0] wr_addr,
    input  wire [91:0] wr_data,
    input  wire  [8:0] rd_addr,
    output reg  [91:0] rd_data
);

    reg [91:0] words [0:511];

    always @(posedge clk) begin
        if (wr_en)
            words[wr_addr] <= wr_data;
        rd_data <= words[rd_addr];
    end

endmodule

`default_nettype wire
