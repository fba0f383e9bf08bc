// ============================================================================
// dpd_obs.v   Observation path registers, correction and crossing
// ============================================================================

`default_nettype none

module dpd_obs #(
    parameter [9:0]  RELEASE_FILL  = 10'd8,
    parameter [11:0] SETTLE_CYCLES = 12'd2400
) (
    input  wire        cpu_clk,
    input  wire        bus_rst,
    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [15:0] bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,

    input  wire        obs_clk,
    input  wire        obs_rst,
    input  wire        obs_aligned,
    input  wire [23:0] obs_word,
    input  wire        obs_word_valid,
    output wire  [1:0] obs_sel,

    input  wire        dsp_clk,
    input  wire        dsp_rst,
    output wire        out_valid,
    output wire [15:0] out_i,
    output wire [15:0] out_q,
    output wire        out_full_scale,
    output wire        out_ready,
    output wire        out_epoch,
    output wire        out_released
);

    localparam [15:0] ADDR_SELECT = 16'h0200;
    localparam [15:0] ADDR_PHASE  = 16'h0201;
    localparam [15:0] ADDR_STATUS = 16'h0202;

    localparam [17:0] UNITY = 18'd16384;

    // ========================================================================
    // Status into cpu_clk
    // ========================================================================

    wire obs_rst_cpu;
    wire aligned_cpu;
    wire released_cpu;
    wire settling_dsp_cpu;
    wire acknowledge_cpu;
    wire error_toggle_cpu;

    wire released;
    wire settling;
    wire settle_acknowledge;
    wire error_toggle;

    assign out_released = released;

    dpd_sync #(.WIDTH(6)) u_status_sync (
        .clk (cpu_clk),
        .d   ({obs_rst, obs_aligned, released, settling, settle_acknowledge, error_toggle}),
        .q   ({obs_rst_cpu, aligned_cpu, released_cpu, settling_dsp_cpu, acknowledge_cpu, error_toggle_cpu})
    );

    // ========================================================================
    // Registers
    // ========================================================================
    // Coefficient word r of element e sits at 0x0210 + 8*e + r, so address
    // bits 5:3 run from 2 to 5 over the elements.

    reg  [1:0] select;
    reg  [5:0] phase;
    reg [17:0] m11  [0:3];
    reg [17:0] m12  [0:3];
    reg [17:0] m21  [0:3];
    reg [17:0] m22  [0:3];
    reg [15:0] dc_i [0:3];
    reg [15:0] dc_q [0:3];
    reg        settle_request;
    reg        copy_write;
    reg        error_last;
    reg [15:0] fill_errors;
    integer    e;

    wire       in_block     = bus_addr[15:6] == 10'h008;
    wire       is_coef      = in_block && bus_addr[5:3] >= 3'd2 && bus_addr[5:3] <= 3'd5 &&
                              bus_addr[2:0] <= 3'd5;
    wire [1:0] coef_element = bus_addr[4:3] - 2'd2;
    wire       write        = bus_req && bus_we && !obs_rst_cpu;

    wire starts_settle = write && (bus_addr == ADDR_SELECT || bus_addr == ADDR_PHASE ||
                                   (is_coef && coef_element == select));

    always @(posedge cpu_clk or posedge bus_rst)
        if (bus_rst) begin
            select         <= 2'd0;
            phase          <= 6'd0;
            settle_request <= 1'b0;
            copy_write     <= 1'b0;
            for (e = 0; e < 4; e = e + 1) begin
                m11[e]  <= UNITY;
                m12[e]  <= 18'd0;
                m21[e]  <= 18'd0;
                m22[e]  <= UNITY;
                dc_i[e] <= 16'd0;
                dc_q[e] <= 16'd0;
            end
        end else begin
            copy_write <= starts_settle;
            if (starts_settle)
                settle_request <= ~settle_request;

            if (write && bus_addr == ADDR_SELECT)
                select <= bus_wdata[1:0];
            if (write && bus_addr == ADDR_PHASE)
                phase <= bus_wdata[5:0];
            if (write && is_coef)
                case (bus_addr[2:0])
                    3'd0:    m11[coef_element]  <= bus_wdata[17:0];
                    3'd1:    m12[coef_element]  <= bus_wdata[17:0];
                    3'd2:    m21[coef_element]  <= bus_wdata[17:0];
                    3'd3:    m22[coef_element]  <= bus_wdata[17:0];
                    3'd4:    dc_i[coef_element] <= bus_wdata[15:0];
                    default: dc_q[coef_element] <= bus_wdata[15:0];
                endcase
        end

    assign obs_sel = select;

    // Fill errors arrive as toggles and are counted here, so the count
    // survives resets of the obs and dsp domains
    always @(posedge cpu_clk or posedge bus_rst)
        if (bus_rst) begin
            error_last  <= 1'b0;
            fill_errors <= 16'd0;
        end else begin
            error_last <= error_toggle_cpu;
            if (error_toggle_cpu != error_last)
                fill_errors <= fill_errors + 16'd1;
        end

    // ========================================================================
    // Bus read and acknowledge
    // ========================================================================
    // The settle time is shown from the write on, before the dsp side has
    // taken the request, because a request still in flight is pending here.

    wire settling_cpu = settle_request != acknowledge_cpu || settling_dsp_cpu;

    reg [31:0] read_value;

    always @* begin
        read_value = 32'd0;
        if (bus_addr == ADDR_SELECT)
            read_value = {30'd0, select};
        else if (bus_addr == ADDR_PHASE)
            read_value = {26'd0, phase};
        else if (bus_addr == ADDR_STATUS)
            read_value = {fill_errors, 13'd0, released_cpu, settling_cpu, aligned_cpu};
        else if (is_coef)
            case (bus_addr[2:0])
                3'd0:    read_value = {{14{m11[coef_element][17]}}, m11[coef_element]};
                3'd1:    read_value = {{14{m12[coef_element][17]}}, m12[coef_element]};
                3'd2:    read_value = {{14{m21[coef_element][17]}}, m21[coef_element]};
                3'd3:    read_value = {{14{m22[coef_element][17]}}, m22[coef_element]};
                3'd4:    read_value = {{16{dc_i[coef_element][15]}}, dc_i[coef_element]};
                default: read_value = {{16{dc_q[coef_element][15]}}, dc_q[coef_element]};
            endcase
    end

    always @(posedge cpu_clk or posedge bus_rst)
        if (bus_rst) begin
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            bus_ack   <= bus_req;
            bus_rdata <= bus_req && !bus_we && !obs_rst_cpu ? read_value : 32'd0;
        end

    // ========================================================================
    // Coefficient copy into obs_sclk
    // ========================================================================

    wire [109:0] copy_data;
    wire         copy_loaded;

    /* verilator lint_off PINCONNECTEMPTY */
    dpd_regs_cfg #(
        .WIDTH   (110),
        .DEFAULT ({6'd0, UNITY, 18'd0, 18'd0, UNITY, 16'd0, 16'd0})
    ) u_copy (
        .cpu_clk    (cpu_clk),
        .cpu_rst    (bus_rst),
        .cpu_data   ({phase, m11[select], m12[select], m21[select], m22[select],
                      dc_i[select], dc_q[select]}),
        .cpu_write  (copy_write),
        .cpu_ready  (),
        .dsp_clk    (obs_clk),
        .dsp_rst    (obs_rst),
        .dsp_data   (copy_data),
        .dsp_loaded (copy_loaded)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Correction and aligner
    // ========================================================================

    wire        aligned_valid;
    wire [15:0] aligned_i;
    wire [15:0] aligned_q;
    wire        aligned_full_scale;

    dpd_obs_align u_align (
        .clk            (obs_clk),
        .rst            (obs_rst),
        .word_valid     (obs_word_valid),
        .word           (obs_word),
        .phase          (copy_data[109:104]),
        .m11            (copy_data[103:86]),
        .m12            (copy_data[85:68]),
        .m21            (copy_data[67:50]),
        .m22            (copy_data[49:32]),
        .dc_i           (copy_data[31:16]),
        .dc_q           (copy_data[15:0]),
        .out_valid      (aligned_valid),
        .out_i          (aligned_i),
        .out_q          (aligned_q),
        .out_full_scale (aligned_full_scale)
    );

    // ========================================================================
    // Crossing FIFO into dsp_clk
    // ========================================================================

    reg  write_ready;
    wire write_run;
    wire write_run_obs;

    always @(posedge obs_clk or posedge obs_rst)
        if (obs_rst)
            write_ready <= 1'b0;
        else
            write_ready <= obs_aligned && copy_loaded;

    dpd_sync #(.WIDTH(1)) u_run_sync (
        .clk (obs_clk),
        .d   (write_run),
        .q   (write_run_obs)
    );

    wire  [9:0] fill;
    wire        rd_clear;
    wire        rd_en;
    wire [32:0] rd_data;

    dpd_xfifo #(
        .WIDTH (33),
        .DEPTH (9)
    ) u_fifo (
        .wr_clk   (obs_clk),
        .wr_rst   (obs_rst),
        .wr_clear (!write_run_obs),
        .wr_en    (aligned_valid && write_ready),
        .wr_data  ({aligned_full_scale, aligned_i, aligned_q}),
        .rd_clk   (dsp_clk),
        .rd_rst   (dsp_rst),
        .rd_clear (rd_clear),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .fill     (fill)
    );

    dpd_obs_release #(
        .RELEASE_FILL  (RELEASE_FILL),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) u_release (
        .clk                (dsp_clk),
        .rst                (dsp_rst),
        .write_ready        (write_ready),
        .write_run          (write_run),
        .fill               (fill),
        .rd_clear           (rd_clear),
        .rd_en              (rd_en),
        .rd_data            (rd_data),
        .settle_request     (settle_request),
        .settle_acknowledge (settle_acknowledge),
        .settling           (settling),
        .released           (released),
        .error_toggle       (error_toggle),
        .out_valid          (out_valid),
        .out_i              (out_i),
        .out_q              (out_q),
        .out_full_scale     (out_full_scale),
        .out_ready          (out_ready),
        .out_epoch          (out_epoch)
    );

endmodule

`default_nettype wire
