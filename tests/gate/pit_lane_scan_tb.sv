// =====================================================================
// pit_lane_scan_tb.sv
// Scan shift through the lane netlist's chains
// =====================================================================

`timescale 1ns / 1ps

module pit_lane_scan_tb;

    `include "scan_chains.svh"

    // The shift clock drives core_clk, as the top's clock mux does in
    // test. test_mode and scan_en follow the tester's sequence.
    logic              scan_clk  = 1'b0;
    logic              test_mode = 1'b0;
    logic              scan_en   = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    pit_lane dut (
        .core_clk        (scan_clk),
        .core_rst_n      (1'b1),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .run_valid       (1'b0),
        .run_ready       (),
        .run_id          (5'd0),
        .run_vlba        (32'd0),
        .run_plba        (32'd0),
        .run_offset      (3'd0),
        .run_hcount      (16'd0),
        .run_app_tag     (16'd0),
        .run_strip_log2  (5'd3),
        .run_drive_count (3'd1),
        .done_valid      (),
        .done_id         (),
        .done_status     (),
        .lane_idle       (),
        .hst_tdata       (128'd0),
        .hst_tkeep       (16'd0),
        .hst_tlast       (1'b0),
        .hst_tvalid      (1'b0),
        .hst_tready      (),
        .dwr_tdata       (),
        .dwr_tkeep       (),
        .dwr_tlast       (),
        .dwr_tuser       (),
        .dwr_tvalid      (),
        .dwr_tready      (1'b0),
        .drd_tdata       (128'd0),
        .drd_tkeep       (16'd0),
        .drd_tlast       (1'b0),
        .drd_tvalid      (1'b0),
        .drd_tready      (),
        .bist_start      (1'b0),
        .bist_busy       (),
        .bist_done       (),
        .bist_fail       (),
        .cpl_in          (544'd0),
        .cpl_out         ()
    );

    `include "scan_shift.svh"

endmodule
