// =====================================================================
// tb_tap_bist.sv
// TAP instructions, TRST and BIST start refusal
// =====================================================================

`timescale 1ns / 1ps

module tb_tap_bist;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic tck = 1'b0;
    logic trst_n = 1'b1;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;
    logic tdo_en;

    always #0.4715 core_clk = ~core_clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 30)
                $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // =================================================================
    // Devices under test
    // =================================================================

    logic            bist_request;
    logic            bist_acknowledge;
    logic            running;
    logic            done;
    logic            refused;
    logic            pass;
    logic [47:0]     fail;
    logic            command_open = 1'b0;
    logic            command_accept = 1'b0;
    logic [5:0]      lane_idle = 6'h3F;
    logic            lane_start;
    logic [5:0]      lane_busy = '0;
    logic [5:0]      lane_done = '0;
    logic [5:0][7:0] lane_fail = '0;

    pit_tap u_tap (
        .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo), .tdo_en (tdo_en),
        .bist_request (bist_request), .bist_acknowledge (bist_acknowledge),
        .bist_running (running), .bist_done (done), .bist_refused (refused),
        .bist_pass (pass), .bist_fail (fail)
    );

    pit_bist_control u_bist (
        .clk (core_clk), .rst_n (core_rst_n),
        .request (bist_request), .acknowledge (bist_acknowledge),
        .command_open (command_open), .command_accept (command_accept), .lane_idle (lane_idle),
        .lane_start (lane_start), .lane_busy (lane_busy), .lane_done (lane_done), .lane_fail (lane_fail),
        .running (running), .done (done), .refused (refused), .pass (pass), .fail (fail)
    );

    // Lane engines: busy for a while after a start, then done
    int              starts = 0;
    int              bist_cycles = 0;
    logic [5:0][7:0] fail_pattern = '0;

    always @(posedge core_clk) begin
        if (lane_start) begin
            starts++;
            bist_cycles = 20000;
            lane_busy  <= '1;
            lane_done  <= '0;
            lane_fail  <= '0;
        end else if (bist_cycles > 0) begin
            bist_cycles--;
            if (bist_cycles == 0) begin
                lane_busy <= '0;
                lane_done <= '1;
                lane_fail <= fail_pattern;
            end
        end
    end

    // =================================================================
    // TAP driver
    // =================================================================

    bit tdo_rising_ok = 1;
    logic tdo_before;

    // TDO may move only while TCK is low
    always @(posedge tck)
        tdo_before = tdo;
    always @(tdo)
        if (tck && $time > 0)
            tdo_rising_ok = 0;

    task automatic clock(input logic mode, input logic data, output logic sampled);
        #10;
        tms = mode;
        tdi = data;
        #10;
        sampled = tdo;
        tck = 1'b1;
        #20;
        tck = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        logic unused;
        for (int i = 0; i < count; i++)
            clock(0, 0, unused);
    endtask

    task automatic reset_by_tms();
        logic unused;
        for (int i = 0; i < 5; i++)
            clock(1, 0, unused);
        clock(0, 0, unused);
    endtask

    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic unused;
        clock(1, 0, unused);
        clock(1, 0, unused);
        clock(0, 0, unused);
        clock(0, 0, unused);
        #1;
        check(tdo_en, "tdo_en high in Shift-IR");
        for (int i = 0; i < 4; i++)
            clock(i == 3, code[i], captured[i]);
        #1;
        check(!tdo_en, "tdo_en low after Shift-IR");
        clock(1, 0, unused);
        clock(0, 0, unused);
    endtask

    task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
        logic unused;
        captured = '0;
        clock(1, 0, unused);
        clock(0, 0, unused);
        clock(0, 0, unused);
        #1;
        check(tdo_en, "tdo_en high in Shift-DR");
        for (int i = 0; i < length; i++)
            clock(i == length - 1, data[i], captured[i]);
        clock(1, 0, unused);
        clock(0, 0, unused);
        #1;
        check(!tdo_en, "tdo_en low in Run-Test/Idle");
    endtask

    logic [3:0]  ir_out;
    logic [63:0] dr_out;

    task automatic read_status(output logic [51:0] status);
        shift_ir(4'h9, ir_out);
        shift_dr(64'd0, 52, dr_out);
        status = dr_out[51:0];
    endtask

    task automatic request_start();
        shift_ir(4'h8, ir_out);
        shift_dr(64'd1, 1, dr_out);
        check(dr_out[0] == 1'b0, "BIST_START captures 0");
        idle_cycles(4);
    endtask

    // =================================================================
    // Sequence
    // =================================================================

    initial begin
        logic [51:0] status;
        int          count;
        #5;
        trst_n = 1'b0;
        #25;
        trst_n = 1'b1;
        #100;
        core_rst_n = 1'b1;

        // IDCODE after TRST, without any TMS reset
        idle_cycles(1);
        shift_dr(64'd0, 32, dr_out);
        check(dr_out[31:0] == 32'h200A_7001, $sformatf("IDCODE after TRST is %h", dr_out[31:0]));

        // Instruction capture and IDCODE selected by Test-Logic-Reset
        shift_ir(4'hF, ir_out);
        check(ir_out == 4'b0001, $sformatf("IR captures %b", ir_out));
        reset_by_tms();
        shift_dr(64'd0, 32, dr_out);
        check(dr_out[31:0] == 32'h200A_7001, "IDCODE after Test-Logic-Reset");
        shift_ir(4'h1, ir_out);
        shift_dr(64'hFFFF_FFFF, 32, dr_out);
        check(dr_out[31:0] == 32'h200A_7001, "IDCODE instruction");

        // Bypass: one bit of delay, capturing 0, for 0xF and unused codes
        shift_ir(4'hF, ir_out);
        shift_dr(64'hDEAD_BEEF_1234_5678, 40, dr_out);
        check(dr_out[39:0] == {64'hDEAD_BEEF_1234_5678, 1'b0}[39:0], $sformatf("BYPASS gave %h", dr_out[39:0]));
        shift_ir(4'h3, ir_out);
        shift_dr(64'h0000_0000_00F0_0F5A, 24, dr_out);
        check(dr_out[23:0] == 24'hE01EB4, $sformatf("code 3 bypass gave %h", dr_out[23:0]));

        // TRST with TCK stopped: bypass loaded, then TRST alone
        shift_ir(4'hF, ir_out);
        #200;
        trst_n = 1'b0;
        #10;
        trst_n = 1'b1;
        #200;
        check(!tdo_en && tdo == 1'b0, "TDO idle after TRST");
        idle_cycles(1);
        shift_dr(64'd0, 32, dr_out);
        check(dr_out[31:0] == 32'h200A_7001, "IDCODE after TRST with TCK stopped");

        // Status after reset
        read_status(status);
        check(status == 52'd0, $sformatf("status after reset %h", status));

        // Start on an idle block
        fail_pattern = '0;
        fail_pattern[2] = 8'h10;
        fail_pattern[5] = 8'h81;
        request_start();
        check(starts == 1, "BIST started when idle");
        read_status(status);
        check(status[0] == 1'b1 && status[1] == 1'b0, $sformatf("running after start, status %h", status[3:0]));

        // Refused while running, and the run goes on
        request_start();
        check(starts == 1, "second start while running refused");
        read_status(status);
        check(status[2] == 1'b1, "refused flagged while running");

        // TRST during the run: the result is kept
        trst_n = 1'b0;
        #10;
        trst_n = 1'b1;
        idle_cycles(2);
        count = 0;
        do begin
            read_status(status);
            count++;
        end while (status[0] && count < 40);
        check(status[1] == 1'b1 && status[3] == 1'b0, $sformatf("done without pass, status %h", status[3:0]));
        check(status[2] == 1'b1, "refused still shown after the run");
        check(status[51:4] == {8'h81, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00}, $sformatf("fail bits %h", status[51:4]));

        // Refused while a command is open
        command_open = 1'b1;
        request_start();
        check(starts == 1, "start with an open command refused");
        command_open = 1'b0;

        // Refused while a lane is not idle
        lane_idle = 6'b111011;
        request_start();
        check(starts == 1, "start with a busy lane refused");
        lane_idle = 6'h3F;

        // Refused while a command is being accepted
        command_accept = 1'b1;
        request_start();
        check(starts == 1, "start during command acceptance refused");
        command_accept = 1'b0;

        // Accepted again on an idle block, clearing the old result
        fail_pattern = '0;
        request_start();
        check(starts == 2, "start accepted once idle again");
        read_status(status);
        check(status[2] == 1'b0 && status[1] == 1'b0 && status[51:4] == 48'd0, $sformatf("start cleared status %h", status));
        count = 0;
        do begin
            read_status(status);
            count++;
        end while (status[0] && count < 40);
        check(status[3:0] == 4'b1010, $sformatf("passing run status %b", status[3:0]));

        // Core reset alone: the TAP keeps its instruction, the status clears
        shift_ir(4'h9, ir_out);
        #5;
        core_rst_n = 1'b0;
        #60;
        core_rst_n = 1'b1;
        #20;
        shift_dr(64'd0, 52, dr_out);
        check(dr_out[51:0] == 52'd0, $sformatf("status after core reset %h", dr_out[51:0]));
        check(starts == 2, "core reset started nothing");

        check(tdo_rising_ok, "TDO changed only while TCK was low");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

endmodule
