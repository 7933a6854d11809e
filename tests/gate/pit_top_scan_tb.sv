// =====================================================================
// pit_top_scan_tb.sv
// Scan shift through the top chains and the lanes
// =====================================================================

`timescale 1ns / 1ps

module pit_top_scan_tb;

    `include "scan_chains.svh"

    // test_mode puts scan_clk on the core and APB roots and bypasses the
    // reset synchronisers. The functional clocks are stopped, and TRST
    // holds the TAP, which is outside the chains. test_mode and scan_en
    // follow the tester's sequence.
    logic              scan_clk  = 1'b0;
    logic              test_mode = 1'b0;
    logic              scan_en   = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    pit_top dut (
        .core_clk        (1'b0),
        .core_rst_n      (1'b1),
        .apb_pclk        (1'b0),
        .apb_presetn     (1'b1),
        .jtag_tck        (1'b0),
        .jtag_trst_n     (1'b0),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .hst_tdata       (768'd0),
        .hst_tkeep       (96'd0),
        .hst_tlast       (6'd0),
        .hst_tvalid      (6'd0),
        .hst_tready      (),
        .dwr_tdata       (),
        .dwr_tkeep       (),
        .dwr_tlast       (),
        .dwr_tuser       (),
        .dwr_tvalid      (),
        .dwr_tready      (6'd0),
        .drd_tdata       (768'd0),
        .drd_tkeep       (96'd0),
        .drd_tlast       (6'd0),
        .drd_tvalid      (6'd0),
        .drd_tready      (),
        .cmd_req_valid   (1'b0),
        .cmd_req_ready   (),
        .cmd_req_tag     (8'd0),
        .cmd_req_lba     (64'd0),
        .cmd_req_count   (16'd0),
        .cmd_req_app_tag (16'd0),
        .cmd_run_valid   (),
        .cmd_run_ready   (1'b0),
        .cmd_run_id      (),
        .cmd_run_tag     (),
        .cmd_run_lane    (),
        .cmd_run_drive   (),
        .cmd_run_vlba    (),
        .cmd_run_hcount  (),
        .cmd_run_plba    (),
        .cmd_run_dcount  (),
        .cmd_run_offset  (),
        .cmd_run_head    (),
        .cmd_run_tail    (),
        .cmd_ack_valid   (1'b0),
        .cmd_ack_ready   (),
        .cmd_ack_id      (5'd0),
        .cmd_sts_valid   (),
        .cmd_sts_ready   (1'b0),
        .cmd_sts_tag     (),
        .cmd_sts_status  (),
        .cpl_in          (544'd0),
        .cpl_out         (),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       (12'd0),
        .apb_pwdata      (32'd0),
        .apb_pstrb       (4'd0),
        .apb_prdata      (),
        .apb_pready      (),
        .apb_pslverr     (),
        .jtag_tms        (1'b1),
        .jtag_tdi        (1'b0),
        .jtag_tdo        (),
        .jtag_tdo_en     ()
    );

    `include "scan_shift.svh"

endmodule
