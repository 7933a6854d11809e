// =====================================================================
// pit_top_xcheck_tb.sv
// Unknown control outputs after reset, four-state
// =====================================================================

`timescale 1ns / 1ps

module pit_top_xcheck_tb;

    // =================================================================
    // Clocks and resets
    // =================================================================

    logic core_clk    = 1'b0;
    logic apb_pclk    = 1'b0;
    logic jtag_tck    = 1'b0;
    logic scan_clk    = 1'b0;
    logic core_rst_n  = 1'b0;
    logic apb_presetn = 1'b0;
    logic jtag_trst_n = 1'b0;

    always #0.4715 core_clk = ~core_clk;
    always #5.0    apb_pclk = ~apb_pclk;
    always #20.0   jtag_tck = ~jtag_tck;
    always #5.0    scan_clk = ~scan_clk;

    // =================================================================
    // Design, every input at a known idle value
    // =================================================================

    logic [5:0]   scan_out;
    logic [5:0]   hst_tready;
    logic [767:0] dwr_tdata;
    logic [95:0]  dwr_tkeep;
    logic [5:0]   dwr_tlast;
    logic [11:0]  dwr_tuser;
    logic [5:0]   dwr_tvalid;
    logic [5:0]   drd_tready;
    logic         cmd_req_ready;
    logic         cmd_run_valid;
    logic [4:0]   cmd_run_id;
    logic [7:0]   cmd_run_tag;
    logic [2:0]   cmd_run_lane;
    logic [2:0]   cmd_run_drive;
    logic [63:0]  cmd_run_vlba;
    logic [15:0]  cmd_run_hcount;
    logic [63:0]  cmd_run_plba;
    logic [13:0]  cmd_run_dcount;
    logic [2:0]   cmd_run_offset;
    logic         cmd_run_head;
    logic         cmd_run_tail;
    logic         cmd_ack_ready;
    logic         cmd_sts_valid;
    logic [7:0]   cmd_sts_tag;
    logic [4:0]   cmd_sts_status;
    logic [543:0] cpl_out;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         jtag_tdo;
    logic         jtag_tdo_en;

    pit_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .apb_pclk        (apb_pclk),
        .apb_presetn     (apb_presetn),
        .jtag_tck        (jtag_tck),
        .jtag_trst_n     (jtag_trst_n),
        .scan_clk        (scan_clk),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (6'd0),
        .scan_out        (scan_out),
        .hst_tdata       ('0),
        .hst_tkeep       ('0),
        .hst_tlast       ('0),
        .hst_tvalid      ('0),
        .hst_tready      (hst_tready),
        .dwr_tdata       (dwr_tdata),
        .dwr_tkeep       (dwr_tkeep),
        .dwr_tlast       (dwr_tlast),
        .dwr_tuser       (dwr_tuser),
        .dwr_tvalid      (dwr_tvalid),
        .dwr_tready      ('1),
        .drd_tdata       ('0),
        .drd_tkeep       ('0),
        .drd_tlast       ('0),
        .drd_tvalid      ('0),
        .drd_tready      (drd_tready),
        .cmd_req_valid   (1'b0),
        .cmd_req_ready   (cmd_req_ready),
        .cmd_req_tag     ('0),
        .cmd_req_lba     ('0),
        .cmd_req_count   ('0),
        .cmd_req_app_tag ('0),
        .cmd_run_valid   (cmd_run_valid),
        .cmd_run_ready   (1'b1),
        .cmd_run_id      (cmd_run_id),
        .cmd_run_tag     (cmd_run_tag),
        .cmd_run_lane    (cmd_run_lane),
        .cmd_run_drive   (cmd_run_drive),
        .cmd_run_vlba    (cmd_run_vlba),
        .cmd_run_hcount  (cmd_run_hcount),
        .cmd_run_plba    (cmd_run_plba),
        .cmd_run_dcount  (cmd_run_dcount),
        .cmd_run_offset  (cmd_run_offset),
        .cmd_run_head    (cmd_run_head),
        .cmd_run_tail    (cmd_run_tail),
        .cmd_ack_valid   (1'b0),
        .cmd_ack_ready   (cmd_ack_ready),
        .cmd_ack_id      ('0),
        .cmd_sts_valid   (cmd_sts_valid),
        .cmd_sts_ready   (1'b1),
        .cmd_sts_tag     (cmd_sts_tag),
        .cmd_sts_status  (cmd_sts_status),
        .cpl_in          ('0),
        .cpl_out         (cpl_out),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       ('0),
        .apb_pwdata      ('0),
        .apb_pstrb       ('0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .jtag_tms        (1'b1),
        .jtag_tdi        (1'b0),
        .jtag_tdo        (jtag_tdo),
        .jtag_tdo_en     (jtag_tdo_en)
    );

    // =================================================================
    // Control outputs
    // =================================================================

    // One report line for each output, at its first unknown bit.
    string unknown_outputs[$];

    task automatic check(input string name, input int width, input logic [63:0] value);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                foreach (unknown_outputs[i])
                    if (unknown_outputs[i] == name)
                        return;
                unknown_outputs.push_back(name);
                $display("xcheck: %s[%0d] is %b at %0t", name, bit_index, value[bit_index], $time);
                return;
            end
        end
    endtask

    task automatic check_all();
        check("hst_tready",    6,  64'(hst_tready));
        check("dwr_tvalid",    6,  64'(dwr_tvalid));
        check("dwr_tlast",     6,  64'(dwr_tlast));
        check("dwr_tuser",     12, 64'(dwr_tuser));
        check("drd_tready",    6,  64'(drd_tready));
        check("cmd_req_ready", 1,  64'(cmd_req_ready));
        check("cmd_run_valid", 1,  64'(cmd_run_valid));
        check("cmd_ack_ready", 1,  64'(cmd_ack_ready));
        check("cmd_sts_valid", 1,  64'(cmd_sts_valid));
        check("apb_pready",    1,  64'(apb_pready));
        check("apb_pslverr",   1,  64'(apb_pslverr));
        check("jtag_tdo_en",   1,  64'(jtag_tdo_en));
        check("scan_out",      6,  64'(scan_out));
    endtask

    // =================================================================
    // Sequence
    // =================================================================

    // Every reset is held for its minimum length and released once. The
    // check starts when both synchronisers have passed the release and
    // samples on falling core edges for about 2 us, which no APB or TCK
    // edge meets in that time.
    int samples = 0;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        #10.0;
        jtag_trst_n = 1'b1;
        #40.0;
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        #25.0;

        repeat (2000) begin
            @(negedge core_clk);
            check_all();
            samples++;
        end

        if (unknown_outputs.size() != 0) begin
            $display("XCHECK FAIL %0d outputs unknown after reset", unknown_outputs.size());
            $error("unknown control outputs");
        end else begin
            $display("XCHECK PASS 13 outputs known in %0d samples", samples);
        end
        $finish;
    end

endmodule
