// ============================================================================
// dpd_top_shell.v   Synthesized netlist under the name dpd_top
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

// The testbench reads this after the shell, and leaves out the checks that
// follow a word through the RTL hierarchy
`define DPD_TOP_NETLIST

module dpd_top #(
    parameter FIRMWARE = "firmware.hex"
) (
    input  wire        ref_clk,
    input  wire        reset_n,
    input  wire        mdm_clk,
    input  wire        mdm_frame,
    input  wire [15:0] mdm_data,
    input  wire        obs_clk,
    input  wire  [2:0] obs_data,
    output wire        dac_clk,
    output wire        dac_frame,
    output wire [15:0] dac_data,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,
    output wire  [3:0] pa_en,
    output wire  [1:0] obs_sel,
    output wire        obs_tp_req,
    output wire  [2:0] led
);

    // The program memory holds the image given at synthesis, so FIRMWARE
    // has no effect here
    dpd_top_gate netlist (.*);

    // ========================================================================
    // Internal nets named by the testbench
    // ========================================================================
    // The loop scenario and the held swap request read or force nets inside
    // the RTL hierarchy, which flattening renames or removes. They are held
    // at zero, so those scenarios are not run on the netlist.

    wire        cpu_clk        = 1'b0;
    wire        cpu_bus_req    = 1'b0;
    wire        cpu_bus_ack    = 1'b0;
    wire        cpu_bus_we     = 1'b0;
    wire [15:0] cpu_bus_addr   = 16'h0;
    wire [31:0] cpu_bus_wdata  = 32'h0;
    wire [31:0] cpu_bus_rdata  = 32'h0;
    wire        cpu_halted     = 1'b0;
    wire  [2:0] cpu_halt_cause = 3'h0;
    wire [31:0] cpu_halt_pc    = 32'h0;
    wire [14:0] cap_length     = 15'h0;
    wire  [1:0] tbl_wr_en      = 2'h0;
    wire        tbl_wr_elem    = 1'b0;
    wire  [1:0] tbl_wr_tap     = 2'h0;
    wire  [1:0] tbl_wr_coef    = 2'h0;
    wire        tbl_wr_bank    = 1'b0;
    wire  [3:0] tbl_wr_seg     = 4'h0;
    wire [35:0] tbl_wr_data    = 36'h0;
    wire  [3:0] bank_req_dsp   = 4'h0;

    dpd_top_shell_regs    u_regs ();
    dpd_top_shell_capture u_capture ();

endmodule

module dpd_top_shell_regs;
    wire [31:0] stamp_cpu [0:3];

    assign stamp_cpu[0] = 32'h0;
    assign stamp_cpu[1] = 32'h0;
    assign stamp_cpu[2] = 32'h0;
    assign stamp_cpu[3] = 32'h0;
endmodule

module dpd_top_shell_capture;
    wire [31:0] cap_stamp = 32'h0;

    dpd_top_shell_buffer u_ref_buffer ();
    dpd_top_shell_buffer u_obs_buffer ();
endmodule

module dpd_top_shell_buffer;
    genvar group;

    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            reg [17:0] upper [0:1023];
            reg [17:0] lower [0:1023];
        end
    endgenerate
endmodule

`default_nettype wire
