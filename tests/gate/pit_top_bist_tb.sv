// =====================================================================
// pit_top_bist_tb.sv
// Memory BIST over the TAP on the final netlists
// =====================================================================

`timescale 1ns / 1ps

module pit_top_bist_tb;

    // =================================================================
    // Clocks and resets
    // =================================================================

    localparam real CORE_HIGH = 0.471;
    localparam real CORE_LOW  = 0.472;

    logic core_clk    = 1'b0;
    logic apb_pclk    = 1'b0;
    logic jtag_tck    = 1'b0;
    logic core_rst_n  = 1'b1;
    logic apb_presetn = 1'b1;
    logic jtag_trst_n = 1'b1;

    initial forever begin
        #(CORE_LOW) core_clk = 1'b1;
        #(CORE_HIGH) core_clk = 1'b0;
    end

    // The clocks are asynchronous, so APB and TCK start off the core grid
    initial begin
        #1.37;
        forever #5.0 apb_pclk = ~apb_pclk;
    end

    initial begin
        #3.11;
        forever #20.0 jtag_tck = ~jtag_tck;
    end

    // =================================================================
    // Design, functional mode with idle streams
    // =================================================================

    logic [5:0]   hst_tready;
    logic [5:0]   drd_tready;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         jtag_tms    = 1'b1;
    logic         jtag_tdi    = 1'b0;
    logic         jtag_tdo;
    logic         jtag_tdo_en;

    pit_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .apb_pclk        (apb_pclk),
        .apb_presetn     (apb_presetn),
        .jtag_tck        (jtag_tck),
        .jtag_trst_n     (jtag_trst_n),
        .scan_clk        (1'b0),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (6'd0),
        .scan_out        (),
        .hst_tdata       (768'd0),
        .hst_tkeep       (96'd0),
        .hst_tlast       (6'd0),
        .hst_tvalid      (6'd0),
        .hst_tready      (hst_tready),
        .dwr_tdata       (),
        .dwr_tkeep       (),
        .dwr_tlast       (),
        .dwr_tuser       (),
        .dwr_tvalid      (),
        .dwr_tready      (6'h3F),
        .drd_tdata       (768'd0),
        .drd_tkeep       (96'd0),
        .drd_tlast       (6'd0),
        .drd_tvalid      (6'd0),
        .drd_tready      (drd_tready),
        .cmd_req_valid   (1'b0),
        .cmd_req_ready   (),
        .cmd_req_tag     (8'd0),
        .cmd_req_lba     (64'd0),
        .cmd_req_count   (16'd0),
        .cmd_req_app_tag (16'd0),
        .cmd_run_valid   (),
        .cmd_run_ready   (1'b1),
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
        .cmd_sts_ready   (1'b1),
        .cmd_sts_tag     (),
        .cmd_sts_status  (),
        .cpl_in          (544'd0),
        .cpl_out         (),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (1'b0),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (32'd0),
        .apb_pstrb       (4'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .jtag_tms        (jtag_tms),
        .jtag_tdi        (jtag_tdi),
        .jtag_tdo        (jtag_tdo),
        .jtag_tdo_en     (jtag_tdo_en)
    );

    // =================================================================
    // Checks
    // =================================================================

    localparam logic [3:0]  IR_IDCODE      = 4'h1;
    localparam logic [3:0]  IR_BIST_START  = 4'h8;
    localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
    localparam logic [31:0] IDCODE         = pit_bist_expect::IDCODE;
    localparam logic [11:0] REG_STATUS     = 12'h00C;
    localparam logic [11:0] REG_BIST_FAIL0 = 12'h010;
    localparam logic [11:0] REG_BIST_FAIL1 = 12'h014;
    localparam int          POLLS          = 40;

    string macro_names [8] = '{"u_buf_a0_lo", "u_buf_a0_hi", "u_buf_a1_lo", "u_buf_a1_hi",
                               "u_buf_o0_lo", "u_buf_o0_hi", "u_buf_o1_lo", "u_buf_o1_hi"};

    int failures = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            failures++;
            $display("bist: FAIL %s", what);
        end
    endtask

    // Lane engines seen at the partition ports
    wire [5:0] lane_busy = {dut.u_lane5.bist_busy, dut.u_lane4.bist_busy, dut.u_lane3.bist_busy,
                            dut.u_lane2.bist_busy, dut.u_lane1.bist_busy, dut.u_lane0.bist_busy};
    int busy_cycles [6] = '{0, 0, 0, 0, 0, 0};
    int ready_in_bist = 0;

    always @(posedge core_clk) begin
        for (int lane = 0; lane < 6; lane++)
            if (lane_busy[lane] === 1'b1)
                busy_cycles[lane]++;
        if (lane_busy !== 6'd0 && (hst_tready !== 6'd0 || drd_tready !== 6'd0))
            ready_in_bist++;
    end

    // =================================================================
    // TAP and APB drivers
    // =================================================================

    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        @(negedge jtag_tck);
        jtag_tms = tms;
        jtag_tdi = tdi;
        @(posedge jtag_tck);
        tdo = jtag_tdo;
    endtask

    task automatic tap_reset();
        logic unused;
        repeat (6)
            tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through Shift-IR or Shift-DR back to Run-Test/Idle
    task automatic tap_shift(input bit instruction, input int width, input logic [63:0] data_in,
                             output logic [63:0] data_out);
        logic unused;
        data_out = '0;
        tap_step(1'b1, 1'b0, unused);
        if (instruction)
            tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < width; i++)
            tap_step(i == width - 1, data_in[i], data_out[i]);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic [63:0] captured;
        tap_shift(1'b1, 4, {60'd0, code}, captured);
        check(captured[3:0] === 4'b0001, $sformatf("IR captured %b", captured[3:0]));
    endtask

    task automatic read_bist_status(output logic [51:0] status);
        logic [63:0] captured;
        tap_instruction(IR_BIST_STATUS);
        tap_shift(1'b0, 52, 64'd0, captured);
        status = captured[51:0];
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        int waits = 0;
        @(posedge apb_pclk);
        apb_psel  <= 1'b1;
        apb_paddr <= address;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        do begin
            @(posedge apb_pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 400);
        check(apb_pready === 1'b1 && apb_pslverr === 1'b0,
              $sformatf("APB read of %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr));
        rdata = apb_prdata;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // =================================================================
    // Sequence
    // =================================================================

    initial begin
        logic [63:0] captured;
        logic [51:0] status;
        logic [47:0] fail_bits;
        logic [31:0] register;
        int          polls;
        int          failed_macros;
        string       failed_list;

        // Resets, longer than their minimum lengths with every clock running
        #0.01;
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        jtag_trst_n = 1'b0;
        #20.0 jtag_trst_n = 1'b1;
        #80.0;
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        #50.0;

        // TAP on the netlist
        tap_reset();
        tap_shift(1'b0, 32, 64'd0, captured);
        check(captured[31:0] === IDCODE, $sformatf("IDCODE read %h", captured[31:0]));
        read_bist_status(status);
        check(status === 52'd0, $sformatf("BIST_STATUS after reset %h", status));

        // Start
        tap_instruction(IR_BIST_START);
        tap_shift(1'b0, 1, 64'd1, captured);
        check(captured[0] === 1'b0, "BIST_START captured 1");
        repeat (3)
            @(posedge jtag_tck);
        read_bist_status(status);
        check(status[0] === 1'b1 && status[2] === 1'b0,
              $sformatf("start not running, BIST_STATUS bits 3:0 %b", status[3:0]));

        // Done
        polls = 0;
        while (status[1] !== 1'b1 && polls < POLLS) begin
            read_bist_status(status);
            polls++;
        end
        check(status[1] === 1'b1, $sformatf("done not seen in %0d reads of BIST_STATUS", POLLS));
        check(status[0] === 1'b0 && status[2] === 1'b0,
              $sformatf("BIST_STATUS bits 3:0 %b at done", status[3:0]));
        $display("bist: BIST_STATUS %h after %0d reads", status, polls + 1);
        for (int lane = 0; lane < 6; lane++)
            $display("bist: lane %0d engine busy for %0d core cycles", lane, busy_cycles[lane]);
        check(ready_in_bist == 0, $sformatf("a stream ready high in %0d core cycles of BIST", ready_in_bist));

        // Result per macro
        fail_bits = status[51:4];
        failed_macros = 0;
        failed_list = "";
        for (int lane = 0; lane < 6; lane++)
            for (int macro = 0; macro < 8; macro++)
                if (fail_bits[8 * lane + macro] !== 1'b0) begin
                    failed_macros++;
                    failed_list = {failed_list, $sformatf(" lane %0d macro %0d", lane, macro)};
                    $display("bist: lane %0d macro %0d (%s) fail bit %b", lane, macro,
                             macro_names[macro], fail_bits[8 * lane + macro]);
                end
        check(status[3] === (failed_macros == 0),
              $sformatf("pass bit %b with %0d failing macros", status[3], failed_macros));

        // The same result over APB
        apb_read(REG_STATUS, register);
        check(register[1] === status[0] && register[2] === status[1] && register[3] === status[2]
              && register[4] === status[3],
              $sformatf("STATUS %h against BIST_STATUS bits 3:0 %b", register, status[3:0]));
        apb_read(REG_BIST_FAIL0, register);
        check(register === fail_bits[31:0], $sformatf("BIST_FAIL0 %h against %h", register, fail_bits[31:0]));
        apb_read(REG_BIST_FAIL1, register);
        check(register === {16'd0, fail_bits[47:32]},
              $sformatf("BIST_FAIL1 %h against %h", register, fail_bits[47:32]));

        if (failed_macros != 0)
            $display("BIST FAIL %0d of 48 macros failed:%s", failed_macros, failed_list);
        else if (failures != 0)
            $display("BIST FAIL %0d checks", failures);
        else
            $display("BIST PASS 48 macros, engines busy %0d core cycles", busy_cycles[0]);
        $finish;
    end

    // Watchdog
    initial begin
        #200000.0;
        $display("BIST FAIL watchdog at %0t", $time);
        $finish;
    end

endmodule
