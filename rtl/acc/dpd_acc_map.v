// ============================================================================
// dpd_acc_map.v   Sum entry to bank and word address
// ============================================================================

`default_nettype none

module dpd_acc_map (
    input  wire       is_cross,
    input  wire [5:0] row,
    input  wire [5:0] column,
    output wire [2:0] bank,
    output wire [8:0] addr
);

    // Gram entry A(row, column) sits in bank (row + column) mod 5 at
    // BASE[column] + row / 5, where BASE[c] counts the words that columns
    // below c can take in one bank. Cross term b(row) sits in bank
    // (2 * row) mod 5 above every Gram word. Every bank then holds at most
    // 429 entries, and the four updates of one cycle meet four different banks.

    localparam [8:0] CROSS_BASE = 9'd442;

    // elaboration only, so the wide loop variables are harmless
    /* verilator lint_off UNUSEDSIGNAL */
    function [64*9-1:0] base_table;
        input integer columns;
        integer c;
        integer total;
        begin
            base_table = {64*9{1'b0}};
            total      = 0;
            for (c = 0; c < columns; c = c + 1) begin
                base_table[9*c +: 9] = total[8:0];
                total = total + (c + 5) / 5;
            end
        end
    endfunction

    function [128*3-1:0] mod5_table;
        input integer size;
        integer n;
        integer rest;
        begin
            mod5_table = {128*3{1'b0}};
            for (n = 0; n < size; n = n + 1) begin
                rest = n % 5;
                mod5_table[3*n +: 3] = rest[2:0];
            end
        end
    endfunction

    function [64*4-1:0] div5_table;
        input integer size;
        integer n;
        integer quotient;
        begin
            div5_table = {64*4{1'b0}};
            for (n = 0; n < size; n = n + 1) begin
                quotient = n / 5;
                div5_table[4*n +: 4] = quotient[3:0];
            end
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    localparam [64*9-1:0]  BASE = base_table(64);
    localparam [128*3-1:0] MOD5 = mod5_table(128);
    localparam [64*4-1:0]  DIV5 = div5_table(64);

    wire [6:0] bank_sum = is_cross ? {row, 1'b0} : {1'b0, row} + {1'b0, column};
    wire [8:0] base     = is_cross ? CROSS_BASE : BASE[9*column +: 9];

    assign bank = MOD5[3*bank_sum +: 3];
    assign addr = base + {5'd0, DIV5[4*row +: 4]};

endmodule

`default_nettype wire
