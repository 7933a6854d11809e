// =====================================================================
// tb_strip_divider.sv
// Strip divider against a direct division
// =====================================================================

`timescale 1ns / 1ps

module tb_strip_divider;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [60:0] dividend = '0;
    logic [2:0]  divisor = 3'd1;
    logic        busy;
    logic [60:0] quotient;
    logic [2:0]  remainder;

    int passed = 0;
    int failed = 0;

    always #0.5 clk = ~clk;

    pit_strip_divider dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .dividend  (dividend),
        .divisor   (divisor),
        .busy      (busy),
        .quotient  (quotient),
        .remainder (remainder)
    );

    task automatic divide(input logic [60:0] value, input logic [2:0] by);
        int cycles;
        logic [63:0] expect_q;
        logic [63:0] expect_r;
        @(negedge clk);
        dividend = value;
        divisor  = by;
        start    = 1'b1;
        @(negedge clk);
        start    = 1'b0;
        dividend = '1;
        cycles   = 1;
        while (busy) begin
            @(negedge clk);
            cycles++;
        end
        expect_q = {3'b000, value} / {61'd0, by};
        expect_r = {3'b000, value} % {61'd0, by};
        if (quotient == expect_q[60:0] && remainder == expect_r[2:0] && cycles <= 17) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %h / %0d: got %h rem %0d in %0d cycles, expected %h rem %0d",
                     value, by, quotient, remainder, cycles, expect_q[60:0], expect_r[2:0]);
        end
    endtask

    initial begin
        logic [60:0] value;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int by = 1; by <= 6; by++) begin
            divide(61'd0, 3'(by));
            divide('1, 3'(by));
            divide(61'd5, 3'(by));
            divide({1'b1, 60'd0}, 3'(by));
            for (int n = 0; n < 300; n++) begin
                value = {$urandom, $urandom};
                if (n % 3 == 1)
                    value = value >> ($urandom % 61);
                divide(value, 3'(by));
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

endmodule
