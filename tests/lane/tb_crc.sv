// =====================================================================
// tb_crc.sv
// CRC-16 engine against a bit-serial reference
// =====================================================================

module tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         beat_valid = 1'b0;
    logic         beat_first = 1'b0;
    logic         beat_last = 1'b0;
    logic [127:0] beat_data = '0;
    logic         chunk_done;
    logic [15:0]  chunk_crc;

    int passed = 0;
    int failed = 0;

    int          done_count = 0;
    logic [15:0] done_crc;

    always #5 clk = ~clk;

    // Result monitor
    always @(posedge clk) begin
        if (chunk_done) begin
            done_count <= done_count + 1;
            done_crc <= chunk_crc;
        end
    end

    pit_crc16_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .beat_data  (beat_data),
        .chunk_done (chunk_done),
        .chunk_crc  (chunk_crc)
    );

    // Bit-serial reference
    function automatic logic [15:0] ref_byte(input logic [15:0] crc, input logic [7:0] data);
        for (int i = 7; i >= 0; i--) begin
            if (crc[15] ^ data[i])
                crc = {crc[14:0], 1'b0} ^ 16'h8BB7;
            else
                crc = {crc[14:0], 1'b0};
        end
        return crc;
    endfunction

    task automatic check(input string name, input logic [15:0] got, input logic [15:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %04h want %04h", name, got, want);
        end
    endtask

    // One chunk of beats, with idle cycles between beats
    task automatic send_chunk(input logic [127:0] beats [], input int gaps, output logic [15:0] result);
        int count;
        count = done_count;
        for (int n = 0; n < beats.size(); n++) begin
            beat_valid <= 1'b1;
            beat_first <= (n == 0);
            beat_last  <= (n == beats.size() - 1);
            beat_data  <= beats[n];
            @(posedge clk);
            beat_valid <= 1'b0;
            repeat ($urandom_range(gaps)) @(posedge clk);
        end
        beat_valid <= 1'b0;
        repeat (3) @(posedge clk);
        if (done_count != count + 1) begin
            failed++;
            $display("FAIL chunk_done count %0d", done_count - count);
        end
        result = done_crc;
    endtask

    initial begin
        logic [15:0]  crc;
        logic [15:0]  result;
        logic [127:0] beats [];
        logic [7:0]   text [9];

        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Check value of the reference
        text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        crc = 16'h0000;
        foreach (text[i]) crc = ref_byte(crc, text[i]);
        check("reference check value", crc, 16'hD0DB);

        // Check value through the engine, leading zeros are neutral
        beats = new[1];
        beats[0] = '0;
        for (int i = 0; i < 9; i++) beats[0][8*(7+i) +: 8] = text[i];
        send_chunk(beats, 0, result);
        check("engine check value", result, 16'hD0DB);

        // Random chunks of 32 beats
        for (int t = 0; t < 40; t++) begin
            beats = new[32];
            crc = 16'h0000;
            for (int n = 0; n < 32; n++) begin
                beats[n] = {$urandom, $urandom, $urandom, $urandom};
                if (t == 1) beats[n] = '1;
                if (t == 2) beats[n] = '0;
                for (int b = 0; b < 16; b++) crc = ref_byte(crc, beats[n][8*b +: 8]);
            end
            send_chunk(beats, (t % 3 == 0) ? 3 : 0, result);
            check($sformatf("random chunk %0d", t), result, crc);
        end

        // Single random beats
        for (int t = 0; t < 60; t++) begin
            beats = new[1];
            beats[0] = {$urandom, $urandom, $urandom, $urandom};
            crc = 16'h0000;
            for (int b = 0; b < 16; b++) crc = ref_byte(crc, beats[0][8*b +: 8]);
            send_chunk(beats, 0, result);
            check($sformatf("random beat %0d", t), result, crc);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("BENCH PASS");
        else $error("BENCH FAIL");
        $finish;
    end

endmodule
