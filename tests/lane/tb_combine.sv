// =====================================================================
// tb_combine.sv
// Chunk shift and guard combine against a direct 4 KB CRC
// =====================================================================

module tb;

    typedef byte unsigned bytes_t[$];

    logic             clk = 1'b0;
    logic             new_done = 1'b0;
    logic [2:0]       new_position = '0;
    logic             new_first = 1'b0;
    logic             new_buffer = 1'b0;
    logic [15:0]      new_crc = '0;
    logic             old_done = 1'b0;
    logic [2:0]       old_position = '0;
    logic             old_first = 1'b0;
    logic             old_buffer = 1'b0;
    logic             old_take = 1'b0;
    logic [15:0]      old_crc = '0;
    logic [1:0][15:0] old_sector_crc;
    logic             guard_abuf = 1'b0;
    logic             guard_obuf = 1'b0;
    logic             guard_merged = 1'b0;
    logic [15:0]      drive_guard;

    int passed = 0;
    int failed = 0;

    always #5 clk = ~clk;

    pit_combine dut (
        .clk            (clk),
        .new_done       (new_done),
        .new_position   (new_position),
        .new_first      (new_first),
        .new_buffer     (new_buffer),
        .new_crc        (new_crc),
        .old_done       (old_done),
        .old_position   (old_position),
        .old_first      (old_first),
        .old_buffer     (old_buffer),
        .old_take       (old_take),
        .old_crc        (old_crc),
        .old_sector_crc (old_sector_crc),
        .guard_abuf     (guard_abuf),
        .guard_obuf     (guard_obuf),
        .guard_merged   (guard_merged),
        .drive_guard    (drive_guard)
    );

    function automatic logic [15:0] crc_of(input bytes_t data);
        logic [15:0] crc;
        crc = 16'h0000;
        foreach (data[k]) begin
            for (int i = 7; i >= 0; i--) begin
                if (crc[15] ^ data[k][i])
                    crc = {crc[14:0], 1'b0} ^ 16'h8BB7;
                else
                    crc = {crc[14:0], 1'b0};
            end
        end
        return crc;
    endfunction

    function automatic bytes_t chunk_of(input bytes_t data, input int c);
        bytes_t chunk;
        for (int k = 0; k < 512; k++) chunk.push_back(data[512 * c + k]);
        return chunk;
    endfunction

    task automatic check(input string name, input logic [15:0] got, input logic [15:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %04h want %04h", name, got, want);
        end
    endtask

    initial begin
        bytes_t      sector;
        bytes_t      old_sector;
        bytes_t      merged;
        bytes_t      chunk;
        logic [15:0] chunk_crc [8];
        logic [15:0] old_chunk_crc [8];
        logic [7:0]  host_mask;
        int          first;

        @(posedge clk);
        for (int t = 0; t < 24; t++) begin
            sector.delete();
            old_sector.delete();
            for (int k = 0; k < 4096; k++) begin
                sector.push_back(8'($urandom));
                old_sector.push_back(8'($urandom));
            end
            for (int c = 0; c < 8; c++) begin
                chunk = chunk_of(sector, c);
                chunk_crc[c] = crc_of(chunk);
                chunk = chunk_of(old_sector, c);
                old_chunk_crc[c] = crc_of(chunk);
            end

            // Host chunks form one contiguous range
            if (t < 4) begin
                host_mask = 8'hFF;
            end else begin
                int lo;
                int hi;
                lo = $urandom_range(7);
                hi = $urandom_range(7, lo);
                host_mask = 8'(((1 << (hi + 1)) - 1) & ~((1 << lo) - 1));
                if (host_mask == 8'hFF) host_mask = 8'h7E;
            end
            merged.delete();
            for (int c = 0; c < 8; c++) begin
                chunk = host_mask[c] ? chunk_of(sector, c) : chunk_of(old_sector, c);
                merged = {merged, chunk};
            end

            // New chunks in order, first one loads the sum
            first = 1;
            for (int c = 0; c < 8; c++) begin
                if (host_mask[c]) begin
                    @(negedge clk);
                    new_done     = 1'b1;
                    new_position = 3'(c);
                    new_first    = first;
                    new_buffer   = t[0];
                    new_crc      = chunk_crc[c];
                    first = 0;
                    @(negedge clk);
                    new_done = 1'b0;
                end
            end

            // Every old chunk, taking those the host does not cover
            if (host_mask != 8'hFF) begin
                for (int c = 0; c < 8; c++) begin
                    @(negedge clk);
                    old_done     = 1'b1;
                    old_position = 3'(c);
                    old_first    = (c == 0);
                    old_buffer   = t[1];
                    old_take     = !host_mask[c];
                    old_crc      = old_chunk_crc[c];
                end
                @(negedge clk);
                old_done = 1'b0;
            end
            @(negedge clk);
            guard_abuf   = t[0];
            guard_obuf   = t[1];
            guard_merged = host_mask != 8'hFF;
            #1;
            check($sformatf("sector %0d guard, host chunks %b", t, host_mask), drive_guard, crc_of(merged));
            if (host_mask != 8'hFF)
                check($sformatf("sector %0d old guard", t), old_sector_crc[t[1]], crc_of(old_sector));
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("BENCH PASS");
        else $error("BENCH FAIL");
        $finish;
    end

endmodule
