// =====================================================================
// tb_registers.sv
// APB crossing, register rules and resets
// =====================================================================

`timescale 1ns / 1ps

module tb_registers;

    logic core_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_pin_n = 1'b0;
    logic apb_rst_pin_n = 1'b0;

    always #0.4715 core_clk = ~core_clk;
    always #5 apb_clk = ~apb_clk;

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
    // Devices under test, wired as in the top level
    // =================================================================

    logic core_rst_n;
    logic apb_rst_n;
    logic core_active;

    pit_reset_sync u_core_reset (.clk(core_clk), .rst_pin_n(core_rst_pin_n), .test_mode(1'b0), .rst_n(core_rst_n));
    pit_reset_sync u_apb_reset (.clk(apb_clk), .rst_pin_n(apb_rst_pin_n), .test_mode(1'b0), .rst_n(apb_rst_n));
    pit_reset_sync u_core_seen (.clk(apb_clk), .rst_pin_n(core_rst_pin_n), .test_mode(1'b0), .rst_n(core_active));

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [3:0]  pstrb = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        request;
    logic [9:0]  request_word;
    logic        request_write;
    logic [31:0] request_wdata;
    logic [3:0]  request_strb;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic        response_error;

    logic [2:0]  drive_count;
    logic [4:0]  strip_log2;
    logic [5:0]  lane_enable;
    logic        command_open = 1'b0;
    logic [5:0]  open_count = 6'd0;
    logic [5:0]  lane_idle = 6'h3F;
    logic        bist_running = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_refused = 1'b0;
    logic        bist_pass = 1'b0;
    logic [47:0] bist_fail = '0;
    logic [5:0]      done_valid = '0;
    logic [5:0][4:0] done_status = '0;

    pit_apb_bridge u_bridge (
        .clk (apb_clk), .rst_n (apb_rst_n), .core_active (core_active),
        .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr),
        .pwdata (pwdata), .pstrb (pstrb), .prdata (prdata), .pready (pready), .pslverr (pslverr),
        .request (request), .request_word (request_word), .request_write (request_write),
        .request_wdata (request_wdata), .request_strb (request_strb), .acknowledge (acknowledge),
        .response_rdata (response_rdata), .response_error (response_error)
    );

    pit_registers u_registers (
        .clk (core_clk), .rst_n (core_rst_n),
        .request (request), .request_word (request_word), .request_write (request_write),
        .request_wdata (request_wdata), .request_strb (request_strb), .acknowledge (acknowledge),
        .response_rdata (response_rdata), .response_error (response_error),
        .drive_count (drive_count), .strip_log2 (strip_log2), .lane_enable (lane_enable),
        .command_open (command_open), .open_count (open_count), .lane_idle (lane_idle),
        .bist_running (bist_running), .bist_done (bist_done), .bist_refused (bist_refused),
        .bist_pass (bist_pass), .bist_fail (bist_fail),
        .done_valid (done_valid), .done_status (done_status)
    );

    // =================================================================
    // APB master
    // =================================================================

    logic [31:0] read_value;
    logic        error_value;
    bit          access_ended;

    // Runs one transfer; gives up after limit cycles without pready.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input int limit);
        int waited;
        @(posedge apb_clk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        pstrb   = write ? strobes : 4'd0;
        @(posedge apb_clk);
        #1;
        penable = 1'b1;
        waited  = 0;
        access_ended = 0;
        while (waited < limit) begin
            @(posedge apb_clk);
            if (pready) begin
                access_ended = 1;
                read_value   = prdata;
                error_value  = pslverr;
                break;
            end
            waited++;
        end
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
        apb_access(1, address, data, strobes, 50);
        check(access_ended, $sformatf("write %h ended", address));
    endtask

    task automatic apb_read(input logic [11:0] address);
        apb_access(0, address, 32'd0, 4'd0, 50);
        check(access_ended, $sformatf("read %h ended", address));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error);
        apb_read(address);
        check(read_value == value && error_value == error,
              $sformatf("read %h gave %h err %b, expected %h err %b", address, read_value, error_value, value, error));
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, input bit error);
        apb_write(address, data, strobes);
        check(error_value == error, $sformatf("write %h error %b, expected %b", address, error_value, error));
    endtask

    // Lane completions on the core clock
    task automatic pulse_done(input logic [5:0] lanes, input logic [4:0] status);
        @(negedge core_clk);
        done_valid = lanes;
        for (int l = 0; l < 6; l++)
            done_status[l] = status;
        @(negedge core_clk);
        done_valid = '0;
    endtask

    // A clear of ERR_HOST_GUARD in the same cycle as an increment
    bit clear_race = 0;

    always @(negedge core_clk) begin
        if (clear_race && u_registers.error_clear[0]) begin
            done_valid     = 6'h3F;
            done_status[0] = 5'b00001;
        end else if (clear_race) begin
            done_valid = '0;
        end
    end

    // =================================================================
    // Sequence
    // =================================================================

    initial begin
        #55;
        core_rst_pin_n = 1'b1;
        apb_rst_pin_n  = 1'b1;
        #100;

        // Reset values
        expect_read(12'h000, 32'h5049_5401, 0);
        expect_read(12'h004, 32'h0000_0306, 0);
        expect_read(12'h008, 32'h0000_003F, 0);
        expect_read(12'h00C, 32'h0000_3F00, 0);
        expect_read(12'h010, 32'h0, 0);
        expect_read(12'h014, 32'h0, 0);
        for (int a = 12'h20; a <= 12'h30; a += 4)
            expect_read(12'(a), 32'h0, 0);

        // Other addresses
        expect_read(12'h018, 32'h0, 1);
        expect_read(12'h034, 32'h0, 1);
        expect_read(12'hFFC, 32'h0, 1);
        expect_write(12'h01C, 32'hFFFF_FFFF, 4'hF, 1);
        expect_read(12'h00B, 32'h0000_003F, 0);

        // Geometry and its refusals
        expect_write(12'h004, 32'h0000_0503, 4'hF, 0);
        expect_read(12'h004, 32'h0000_0503, 0);
        expect_write(12'h004, 32'h0000_0500, 4'hF, 1);
        expect_write(12'h004, 32'h0000_0507, 4'hF, 1);
        expect_write(12'h004, 32'h0000_0203, 4'hF, 1);
        expect_write(12'h004, 32'h0000_1103, 4'hF, 1);
        expect_read(12'h004, 32'h0000_0503, 0);
        expect_write(12'h004, 32'h0000_1006, 4'hF, 0);
        expect_read(12'h004, 32'h0000_1006, 0);
        expect_write(12'h004, 32'h0000_0304, 4'h1, 0);
        expect_read(12'h004, 32'h0000_1004, 0);
        command_open = 1'b1;
        open_count   = 6'd3;
        expect_write(12'h004, 32'h0000_0301, 4'hF, 1);
        expect_read(12'h00C, 32'h0003_3F01, 0);
        open_count   = 6'd32;
        expect_read(12'h00C, 32'h0020_3F01, 0);
        command_open = 1'b0;
        open_count   = 6'd0;
        bist_running = 1'b1;
        expect_write(12'h004, 32'h0000_0301, 4'hF, 1);
        bist_running = 1'b0;
        expect_read(12'h004, 32'h0000_1004, 0);

        // Lane enables honour the strobes
        expect_write(12'h008, 32'h0000_0015, 4'h2, 0);
        expect_read(12'h008, 32'h0000_003F, 0);
        expect_write(12'h008, 32'hFFFF_FF15, 4'h1, 0);
        expect_read(12'h008, 32'h0000_0015, 0);

        // Status and BIST fields
        bist_done    = 1'b1;
        bist_refused = 1'b1;
        bist_pass    = 1'b0;
        bist_fail    = 48'h00A5_0102_8001;
        lane_idle    = 6'h2A;
        expect_read(12'h00C, 32'h0000_2A0C, 0);
        expect_read(12'h010, 32'h0102_8001, 0);
        expect_read(12'h014, 32'h0000_00A5, 0);
        lane_idle = 6'h3F;

        // Error counters: one count per run and bit, any write clears
        pulse_done(6'b000111, 5'b00001);
        pulse_done(6'b100000, 5'b10110);
        pulse_done(6'b111111, 5'b01000);
        expect_read(12'h020, 32'd3, 0);
        expect_read(12'h024, 32'd1, 0);
        expect_read(12'h028, 32'd1, 0);
        expect_read(12'h02C, 32'd6, 0);
        expect_read(12'h030, 32'd1, 0);
        expect_write(12'h02C, 32'd0, 4'h0, 0);
        expect_read(12'h02C, 32'd0, 0);
        expect_read(12'h020, 32'd3, 0);

        // Saturation at 0xFFFF
        @(negedge core_clk);
        done_valid = 6'h3F;
        done_status[0] = 5'b10000;
        for (int l = 1; l < 6; l++)
            done_status[l] = 5'b10000;
        repeat (11000) @(negedge core_clk);
        done_valid = '0;
        expect_read(12'h030, 32'h0000_FFFF, 0);

        // A clear and an increment in one cycle leave zero
        clear_race = 1;
        expect_write(12'h020, 32'd0, 4'hF, 0);
        clear_race = 0;
        done_valid = '0;
        expect_read(12'h020, 32'd0, 0);

        // Core reset in the middle of accesses, at many offsets
        for (int offset = 0; offset < 40; offset++) begin
            fork
                apb_access(0, 12'h004, 32'd0, 4'd0, 60);
                begin
                    @(posedge apb_clk);
                    @(posedge apb_clk);
                    repeat (offset) @(posedge core_clk);
                    #0.1;
                    core_rst_pin_n = 1'b0;
                end
            join
            check(access_ended, $sformatf("access ended with core reset at offset %0d", offset));
            check((error_value && read_value == 0) || (!error_value && read_value == 32'h0000_1004)
                  || (!error_value && read_value == 32'h0000_0306),
                  $sformatf("access around core reset at offset %0d gave %h err %b", offset, read_value, error_value));
            // During the reset every access ends at once with an error
            expect_read(12'h000, 32'h0, 1);
            expect_write(12'h004, 32'h0000_0301, 4'hF, 1);
            #50;
            core_rst_pin_n = 1'b1;
            repeat (3) @(posedge apb_clk);
            expect_read(12'h004, 32'h0000_0306, 0);
            expect_write(12'h004, 32'h0000_1004, 4'hF, 0);
        end

        // APB reset in the middle of an access: the access is dropped,
        // the core ends its side, and the first access after it works
        for (int offset = 0; offset < 6; offset++) begin
            fork
                apb_access(0, 12'h000, 32'd0, 4'd0, 12);
                begin
                    @(posedge apb_clk);
                    repeat (offset) @(posedge core_clk);
                    #0.1;
                    apb_rst_pin_n = 1'b0;
                end
            join
            check(!pready, "pready low in APB reset");
            #50;
            check(!acknowledge, "core side ended its handshake");
            @(negedge apb_clk);
            apb_rst_pin_n = 1'b1;
            // First access once the synchroniser output is high
            @(posedge apb_clk);
            @(posedge apb_clk);
            expect_read(12'h000, 32'h5049_5401, 0);
        end
        expect_read(12'h004, 32'h0000_1004, 0);

        // Core and APB reset together
        core_rst_pin_n = 1'b0;
        apb_rst_pin_n  = 1'b0;
        #50;
        core_rst_pin_n = 1'b1;
        apb_rst_pin_n  = 1'b1;
        repeat (3) @(posedge apb_clk);
        expect_read(12'h004, 32'h0000_0306, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

endmodule
