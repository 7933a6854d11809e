// =====================================================================
// tb_lane.sv
// Lane runs, throughput, errors and BIST with a DMA model
// =====================================================================

module tb;

    typedef byte unsigned bytes_t[$];

    typedef struct {
        logic [127:0] data;
        logic [15:0]  keep;
        logic         last;
        logic [1:0]   user;
        int           run;
    } beat_t;

    typedef struct {
        logic [4:0]  id;
        logic [31:0] vlba;
        logic [31:0] plba;
        logic [2:0]  offset;
        logic [15:0] hcount;
        logic [15:0] app_tag;
        logic [4:0]  strip_log2;
        logic [2:0]  drive_count;
        int          old_latency;
    } run_t;

    // ------------------------------------------------------------------
    // Clock, reset, DUT
    // ------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #1 clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    logic         run_valid = 1'b0;
    logic         run_ready;
    logic [4:0]   run_id = '0;
    logic [31:0]  run_vlba = '0;
    logic [31:0]  run_plba = '0;
    logic [2:0]   run_offset = '0;
    logic [15:0]  run_hcount = '0;
    logic [15:0]  run_app_tag = '0;
    logic [4:0]   run_strip_log2 = '0;
    logic [2:0]   run_drive_count = '0;
    logic         done_valid;
    logic [4:0]   done_id;
    logic [4:0]   done_status;
    logic         lane_idle;
    logic [127:0] hst_tdata = '0;
    logic [15:0]  hst_tkeep = '0;
    logic         hst_tlast = 1'b0;
    logic         hst_tvalid = 1'b0;
    logic         hst_tready;
    logic [127:0] dwr_tdata;
    logic [15:0]  dwr_tkeep;
    logic         dwr_tlast;
    logic [1:0]   dwr_tuser;
    logic         dwr_tvalid;
    logic         dwr_tready = 1'b0;
    logic [127:0] drd_tdata = '0;
    logic [15:0]  drd_tkeep = '0;
    logic         drd_tlast = 1'b0;
    logic         drd_tvalid = 1'b0;
    logic         drd_tready;
    logic         bist_start = 1'b0;
    logic         bist_busy;
    logic         bist_done;
    logic [7:0]   bist_fail;
    logic [543:0] cpl_in = '0;
    logic [543:0] cpl_out;
    logic [7:0]   scan_out;

    pit_lane dut (
        .core_clk        (clk),
        .core_rst_n      (rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
        .run_valid       (run_valid),
        .run_ready       (run_ready),
        .run_id          (run_id),
        .run_vlba        (run_vlba),
        .run_plba        (run_plba),
        .run_offset      (run_offset),
        .run_hcount      (run_hcount),
        .run_app_tag     (run_app_tag),
        .run_strip_log2  (run_strip_log2),
        .run_drive_count (run_drive_count),
        .done_valid      (done_valid),
        .done_id         (done_id),
        .done_status     (done_status),
        .lane_idle       (lane_idle),
        .hst_tdata       (hst_tdata),
        .hst_tkeep       (hst_tkeep),
        .hst_tlast       (hst_tlast),
        .hst_tvalid      (hst_tvalid),
        .hst_tready      (hst_tready),
        .dwr_tdata       (dwr_tdata),
        .dwr_tkeep       (dwr_tkeep),
        .dwr_tlast       (dwr_tlast),
        .dwr_tuser       (dwr_tuser),
        .dwr_tvalid      (dwr_tvalid),
        .dwr_tready      (dwr_tready),
        .drd_tdata       (drd_tdata),
        .drd_tkeep       (drd_tkeep),
        .drd_tlast       (drd_tlast),
        .drd_tvalid      (drd_tvalid),
        .drd_tready      (drd_tready),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .cpl_in          (cpl_in),
        .cpl_out         (cpl_out)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input bit ok);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s (cycle %0d)", name, cycle);
        end
    endtask

    // ------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------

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

    function automatic bytes_t pi_of(input logic [15:0] guard, input logic [15:0] app, input logic [31:0] ref_tag);
        bytes_t pi;
        pi = {guard[15:8], guard[7:0], app[15:8], app[7:0], ref_tag[31:24], ref_tag[23:16], ref_tag[15:8], ref_tag[7:0]};
        return pi;
    endfunction

    function automatic bytes_t random_bytes(input int count);
        bytes_t data;
        for (int k = 0; k < count; k++) data.push_back(8'($urandom));
        return data;
    endfunction

    // Virtual LBA of physical host-sector address H on drive d
    function automatic longint virtual_of(input int drives, input int strip, input int drive, input longint h);
        longint row;
        longint offset;
        row = h / strip;
        offset = h % strip;
        return (row * drives + drive) * strip + offset;
    endfunction

    function automatic beat_t beat_of(input bytes_t data, input int first, input int count, input int run);
        beat_t beat;
        beat.data = '0;
        beat.keep = '0;
        for (int k = 0; k < count; k++) begin
            beat.data[8*k +: 8] = data[first + k];
            beat.keep[k] = 1'b1;
        end
        beat.last = 1'b0;
        beat.user = 2'b00;
        beat.run = run;
        return beat;
    endfunction

    // Drive contents, keyed by drive and physical LBA
    bytes_t      disk_data [longint];
    bytes_t      disk_pi [longint];

    run_t        pending [$];
    beat_t       host_q [$];
    beat_t       old_q [$];
    beat_t       expect_q [$];
    logic [9:0]  expect_done [$];
    int          run_count = 0;
    int          issued = 0;
    int          issue_cycle [int];
    int          old_latency_of [int];

    task automatic disk_fill(input longint key, input bit formatted);
        bytes_t data;
        data = random_bytes(4096);
        disk_data[key] = data;
        if (formatted)
            disk_pi[key] = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
        else
            disk_pi[key] = pi_of(crc_of(data), 16'h1234, 32'(key));
    endtask

    // One run: D drives, strip 2^strip_log2, drive d, first physical
    // host-sector address h0, count host sectors.
    // bad_host: host sector with a wrong guard (-1 for none)
    // bad_ref: host sector with a wrong reference tag
    // escape: host sector with app tag 0xFFFF and a wrong guard
    // bad_old: old sector index with a wrong guard
    task automatic add_run(input int drives, input int strip_log2, input int drive, input longint h0,
                           input int count, input int bad_host = -1, input int bad_ref = -1,
                           input int escape = -1, input int bad_old = -1, input bit formatted = 0,
                           input int latency = 40, input int bad_frame = -1);
        run_t        run;
        int          strip;
        longint      p0;
        longint      p1;
        longint      key;
        int          chunk_end;
        bytes_t      stream;
        bytes_t      data;
        bytes_t      image;
        bytes_t      pi;
        longint      old_list [$];
        int          fail_sector;
        logic [4:0]  fail_status;
        int          beats;
        logic [15:0] app;

        strip = 1 << strip_log2;
        p0 = h0 / 8;
        p1 = (h0 + count - 1) / 8;
        chunk_end = int'((h0 + count - 1) % 8);
        app = 16'(16'h0100 + run_count);

        run.id          = 5'(run_count);
        run.vlba        = 32'(virtual_of(drives, strip, drive, h0));
        run.plba        = 32'(p0);
        run.offset      = 3'(h0 % 8);
        run.hcount      = 16'(count - 1);
        run.app_tag     = app;
        run.strip_log2  = 5'(strip_log2);
        run.drive_count = 3'(drives);
        run.old_latency = latency;

        for (longint p = p0; p <= p1; p++) begin
            key = (longint'(drive) << 40) + p;
            if (!disk_data.exists(key)) disk_fill(key, formatted);
        end

        // Old sectors read for the merge
        if (p0 == p1) begin
            if ((h0 % 8 != 0) || (chunk_end != 7)) old_list.push_back(p0);
        end else begin
            if (h0 % 8 != 0) old_list.push_back(p0);
            if (chunk_end != 7) old_list.push_back(p1);
        end

        fail_sector = -1;
        fail_status = '0;

        foreach (old_list[n]) begin
            bytes_t sector_pi;
            key = (longint'(drive) << 40) + old_list[n];
            data = disk_data[key];
            sector_pi = disk_pi[key];
            if (n == bad_old) sector_pi[1] = sector_pi[1] ^ 8'h01;
            for (int b = 0; b < 256; b++) begin
                beat_t beat;
                beat = beat_of(data, 16 * b, 16, run_count);
                old_q.push_back(beat);
            end
            begin
                beat_t beat;
                beat = beat_of(sector_pi, 0, 8, run_count);
                beat.last = 1'b1;
                old_q.push_back(beat);
            end
            if (n == bad_old) begin
                int s;
                s = int'(old_list[n] - p0);
                if (fail_sector == -1 || s < fail_sector) begin
                    fail_sector = s;
                    fail_status = 5'b00100;
                end else if (s == fail_sector) begin
                    fail_status |= 5'b00100;
                end
            end
        end

        // Host sectors
        for (int i = 0; i < count; i++) begin
            logic [15:0] guard;
            logic [15:0] host_app;
            logic [31:0] ref_tag;
            int          s;
            data = random_bytes(512);
            guard = crc_of(data);
            host_app = app;
            ref_tag = 32'(virtual_of(drives, strip, drive, h0 + i));
            s = int'((h0 + i) / 8 - p0);
            if (i == bad_host) begin
                guard = guard ^ 16'h0040;
            end
            if (i == bad_ref) begin
                ref_tag = ref_tag ^ 32'h0000_0100;
            end
            if (i == escape) begin
                guard = guard ^ 16'h8000;
                host_app = 16'hFFFF;
            end
            if (i == bad_host || i == bad_ref || i == bad_frame) begin
                logic [4:0] bits;
                bits = (i == bad_host) ? 5'b00001 : (i == bad_ref) ? 5'b00010 : 5'b10000;
                if (fail_sector == -1 || s < fail_sector) begin
                    fail_sector = s;
                    fail_status = bits;
                end else if (s == fail_sector) begin
                    fail_status |= bits;
                end
            end
            stream = {stream, data, pi_of(guard, host_app, ref_tag)};
            key = (longint'(drive) << 40) + (h0 + i) / 8;
            image = disk_data[key];
            for (int k = 0; k < 512; k++) image[512 * ((h0 + i) % 8) + k] = data[k];
            disk_data[key] = image;
        end

        beats = (stream.size() + 15) / 16;
        for (int b = 0; b < beats; b++) begin
            beat_t beat;
            int    left;
            left = stream.size() - 16 * b;
            beat = beat_of(stream, 16 * b, (left < 16) ? left : 16, run_count);
            beat.last = (b == beats - 1);
            if (bad_frame >= 0 && b == (520 * bad_frame) / 16 + 3) beat.last = 1'b1;
            host_q.push_back(beat);
        end

        // Expected drive sectors
        for (longint p = p0; p <= p1; p++) begin
            int s;
            s = int'(p - p0);
            key = (longint'(drive) << 40) + p;
            if (s == fail_sector) begin
                beat_t beat;
                beat.data = '0;
                beat.keep = '0;
                beat.last = 1'b1;
                beat.user = 2'b11;
                beat.run = run_count;
                expect_q.push_back(beat);
                break;
            end
            data = disk_data[key];
            for (int b = 0; b < 256; b++) expect_q.push_back(beat_of(data, 16 * b, 16, run_count));
            pi = pi_of(crc_of(data), app, 32'(p));
            begin
                beat_t beat;
                beat = beat_of(pi, 0, 8, run_count);
                beat.last = 1'b1;
                beat.user = {1'b0, p == p1};
                expect_q.push_back(beat);
            end
            disk_pi[key] = pi;
        end

        expect_done.push_back({run.id, fail_status});
        pending.push_back(run);
        old_latency_of[run_count] = latency;
        run_count++;
    endtask

    // ------------------------------------------------------------------
    // DMA model
    // ------------------------------------------------------------------

    int host_gap = 0;
    bit host_early = 0;
    int issue_limit = 1 << 30;
    int old_gap = 0;
    int sink_stall = 0;

    // Run descriptors
    always @(posedge clk) begin
        if (run_valid && run_ready) begin
            void'(pending.pop_front());
            issue_cycle[issued] = cycle;
            issued++;
        end
        if (rst_n && pending.size() > 0 && issued < issue_limit) begin
            run_valid       <= 1'b1;
            run_id          <= pending[0].id;
            run_vlba        <= pending[0].vlba;
            run_plba        <= pending[0].plba;
            run_offset      <= pending[0].offset;
            run_hcount      <= pending[0].hcount;
            run_app_tag     <= pending[0].app_tag;
            run_strip_log2  <= pending[0].strip_log2;
            run_drive_count <= pending[0].drive_count;
        end else begin
            run_valid <= 1'b0;
        end
        if (run_valid && run_ready && pending.size() == 0) run_valid <= 1'b0;
    end

    // Host stream, sent once the run is issued, or at once while
    // host_early is set, as the top's DMA follows the run descriptor
    // before the lane holds it.
    int host_last_run = -1;
    int host_last_cycle = 0;
    int host_joins = 0;

    function automatic bit host_sendable();
        if (host_q.size() == 0) return 0;
        return host_early || host_q[0].run < issued;
    endfunction

    always @(posedge clk) begin
        if (hst_tvalid && hst_tready) begin
            if (host_q[0].run != host_last_run && host_last_run >= 0 && host_last_cycle == cycle - 1)
                host_joins++;
            host_last_run = host_q[0].run;
            host_last_cycle = cycle;
            void'(host_q.pop_front());
        end
        if (hst_tvalid && !hst_tready) begin
        end else if (host_sendable() && $urandom_range(99) >= host_gap) begin
            hst_tvalid <= 1'b1;
            hst_tdata  <= host_q[0].data;
            hst_tkeep  <= host_q[0].keep;
            hst_tlast  <= host_q[0].last;
        end else begin
            hst_tvalid <= 1'b0;
        end
        if (hst_tvalid && hst_tready && !host_sendable()) hst_tvalid <= 1'b0;
        if (!rst_n) hst_tvalid <= 1'b0;
    end

    // Old sectors, after the read latency
    function automatic bit old_sendable();
        int run;
        if (old_q.size() == 0) return 0;
        run = old_q[0].run;
        if (run >= issued) return 0;
        return cycle >= issue_cycle[run] + old_latency_of[run];
    endfunction

    always @(posedge clk) begin
        if (drd_tvalid && drd_tready) void'(old_q.pop_front());
        if (drd_tvalid && !drd_tready) begin
        end else if (old_sendable() && $urandom_range(99) >= old_gap) begin
            drd_tvalid <= 1'b1;
            drd_tdata  <= old_q[0].data;
            drd_tkeep  <= old_q[0].keep;
            drd_tlast  <= old_q[0].last;
        end else begin
            drd_tvalid <= 1'b0;
        end
        if (drd_tvalid && drd_tready && !old_sendable()) drd_tvalid <= 1'b0;
        if (!rst_n) drd_tvalid <= 1'b0;
    end

    // Drive write sink and checker
    int sector_ends [$];
    int beat_errors = 0;

    always @(posedge clk) begin
        dwr_tready <= rst_n && ($urandom_range(99) >= sink_stall);
        if (dwr_tvalid && dwr_tready) begin
            if (expect_q.size() == 0) begin
                if (beat_errors < 5) $display("unexpected beat at cycle %0d", cycle);
                beat_errors++;
            end else begin
                beat_t want;
                want = expect_q.pop_front();
                if (dwr_tdata !== want.data || dwr_tkeep !== want.keep || dwr_tlast !== want.last
                    || dwr_tuser !== want.user) begin
                    if (beat_errors < 5)
                        $display("beat mismatch run %0d at cycle %0d: got %h %h %b %b want %h %h %b %b",
                                 want.run, cycle, dwr_tdata, dwr_tkeep, dwr_tlast, dwr_tuser,
                                 want.data, want.keep, want.last, want.user);
                    beat_errors++;
                end
            end
            if (dwr_tlast) sector_ends.push_back(cycle);
        end
    end

    // Run completions
    int done_errors = 0;
    int done_seen = 0;

    always @(posedge clk) begin
        if (done_valid) begin
            done_seen++;
            if (expect_done.size() == 0) begin
                done_errors++;
                $display("unexpected done at cycle %0d", cycle);
            end else begin
                logic [9:0] want;
                want = expect_done.pop_front();
                if ({done_id, done_status} !== want) begin
                    done_errors++;
                    $display("done mismatch at cycle %0d: got %h/%b want %h/%b", cycle, done_id, done_status,
                             want[8:5], want[4:0]);
                end
            end
        end
    end

    // Ready and valid outputs low from the cycle after reset is sampled
    int gate_errors = 0;
    logic reset_sampled = 1'b0;

    always @(posedge clk) begin
        if (reset_sampled && (run_ready || hst_tready || drd_tready || dwr_tvalid || done_valid)) begin
            gate_errors++;
        end
        reset_sampled <= !rst_n;
    end

    // Gap from a buffer's last write to its first egress read
    int last_write [2];
    bit waiting_read [2];
    int worst_gap = 0;
    bit measure_gap = 0;

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (dut.abuf_write[b]) begin
                last_write[b] = cycle;
                waiting_read[b] = 1'b1;
            end
            if (dut.abuf_read[b] && waiting_read[b]) begin
                waiting_read[b] = 1'b0;
                if (cycle - last_write[b] > worst_gap && measure_gap) worst_gap = cycle - last_write[b];
            end
        end
    end

    task automatic wait_drained(input string name, input int limit);
        int start;
        start = cycle;
        while ((expect_q.size() > 0 || pending.size() > 0 || !lane_idle || host_q.size() > 0 || old_q.size() > 0)
               && cycle - start < limit) @(posedge clk);
        repeat (4) @(posedge clk);
        check({name, ": drained"}, expect_q.size() == 0 && lane_idle && host_q.size() == 0 && old_q.size() == 0);
        check({name, ": beats"}, beat_errors == 0);
        check({name, ": completions"}, done_errors == 0 && expect_done.size() == 0);
        beat_errors = 0;
        done_errors = 0;
    endtask

    task automatic reset_lane();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
    endtask

    // Cycles per drive sector over the last count sectors
    function automatic real sector_rate(input int count);
        int n;
        n = sector_ends.size();
        return real'(sector_ends[n - 1] - sector_ends[n - 1 - count]) / real'(count);
    endfunction

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    initial begin
        real rate;

        reset_lane();
        check("reset gating", gate_errors == 0);
        check("lane idle after reset", lane_idle === 1'b1);
        check("scan outputs low", scan_out === 8'h00);

        // Plain and merged runs, one and several drive sectors
        add_run(3, 3, 0, 0, 8);
        add_run(3, 3, 1, 16, 16);
        add_run(3, 3, 2, 3, 2);
        add_run(3, 3, 0, 8 + 5, 3);
        add_run(5, 4, 4, 16 + 7, 30);
        add_run(5, 3, 1, 4, 13);
        add_run(2, 3, 1, 64 + 2, 1);
        add_run(6, 5, 3, 1000, 77);
        add_run(3, 3, 2, 200, 7, -1, -1, -1, -1, 1);
        wait_drained("runs", 40000);

        // Same runs with stalls on every stream
        host_gap = 30;
        old_gap = 30;
        sink_stall = 40;
        add_run(3, 3, 0, 40 + 1, 21);
        add_run(4, 3, 2, 5, 11);
        add_run(3, 3, 1, 96, 24);
        add_run(3, 4, 0, 500 + 6, 5);
        wait_drained("stalled runs", 60000);
        host_gap = 0;
        old_gap = 0;
        sink_stall = 0;

        // Escape and formatted old sector
        add_run(3, 3, 1, 300 + 2, 9, -1, -1, 4);
        add_run(3, 3, 2, 900 + 1, 3, -1, -1, -1, -1, 1);
        wait_drained("escape", 20000);

        // Errors: host guard mid-run, host reference, old guard, framing
        add_run(3, 3, 0, 2000, 24, 12);
        add_run(3, 3, 1, 2000 + 3, 6);
        add_run(3, 3, 2, 2100, 16, -1, 3);
        add_run(3, 3, 0, 2200 + 2, 14, -1, -1, -1, 1);
        add_run(3, 3, 1, 2300, 16, -1, -1, -1, -1, 0, 40, 9);
        add_run(3, 3, 2, 2400 + 4, 4);
        wait_drained("errors", 40000);

        // Back-to-back runs on the host stream. The first two runs are
        // offered before the lane holds their descriptors, and each later
        // run follows the last beat of the one before in the next cycle.
        host_early = 1;
        issue_limit = issued;
        host_joins = 0;
        add_run(3, 3, 0, 2600, 8);
        add_run(3, 3, 1, 2600, 16);
        add_run(3, 3, 2, 2600, 8);
        add_run(4, 3, 3, 2600, 24);
        add_run(3, 3, 0, 2700, 13);
        add_run(3, 3, 1, 2700 + 5, 3);
        repeat (20) @(posedge clk);
        check("back-to-back: no beat taken before its run", hst_tvalid === 1'b1 && hst_tready === 1'b0);
        issue_limit = issued + 1;
        while (host_q.size() > 0 && host_q[0].run < issue_limit) @(posedge clk);
        repeat (3) @(posedge clk);
        issue_limit = 1 << 30;
        wait_drained("back-to-back", 20000);
        check("back-to-back: runs joined without a gap", host_joins >= 3);
        host_early = 0;

        // Throughput on one-sector plain runs
        measure_gap = 1;
        sector_ends.delete();
        for (int r = 0; r < 14; r++) add_run(6, 3, r % 6, 8 * (400 + r), 8);
        wait_drained("plain rate", 20000);
        rate = sector_rate(10);
        $display("FIGURE sector_cycles %0.1f", rate);
        check("plain one-sector runs at 260 cycles", rate <= 260.0);
        $display("FIGURE buffer_write_to_read_cycles %0d", worst_gap);
        check("buffer read within 4 cycles of its last write", worst_gap <= 4);
        measure_gap = 0;

        // Throughput on one-sector merged runs, old data with latency
        sector_ends.delete();
        for (int r = 0; r < 14; r++) add_run(6, 3, r % 6, 8 * (600 + r) + 1, 7, -1, -1, -1, -1, 0, 300);
        wait_drained("merged rate", 30000);
        rate = sector_rate(10);
        $display("FIGURE merged_sector_cycles %0.1f", rate);
        check("merged one-sector runs at 260 cycles", rate <= 260.0);

        sector_ends.delete();
        for (int r = 0; r < 14; r++) add_run(6, 3, r % 6, 8 * (700 + r) + 3, 1, -1, -1, -1, -1, 0, 300);
        wait_drained("single host sector rate", 30000);
        rate = sector_rate(10);
        $display("FIGURE merged_single_sector_cycles %0.1f", rate);
        check("one host sector runs at 260 cycles", rate <= 260.0);

        // Memory BIST, clean and with one stuck word
        begin
            int start;
            @(posedge clk);
            bist_start <= 1'b1;
            @(posedge clk);
            bist_start <= 1'b0;
            start = cycle;
            @(posedge clk);
            check("bist busy", bist_busy === 1'b1 && hst_tready === 1'b0 && drd_tready === 1'b0);
            while (!bist_done && cycle - start < 4000) @(posedge clk);
            $display("FIGURE bist_cycles %0d", cycle - start);
            check("bist done", bist_done === 1'b1 && bist_busy === 1'b0);
            check("bist passes", bist_fail === 8'h00);

            bist_start <= 1'b1;
            @(posedge clk);
            bist_start <= 1'b0;
            @(posedge clk);
            check("bist start clears done", bist_done === 1'b0);
            while (dut.u_bist.element != 3'd2) @(posedge clk);
            dut.u_buf_o1_hi.u_macro.mem[100] = 64'hFFFF_FFFF_FFFF_FFFE;
            while (!bist_done) @(posedge clk);
            check("bist finds the bad word", bist_fail === 8'h80);
        end

        // Traffic after BIST
        add_run(3, 3, 0, 3000 + 1, 9);
        wait_drained("after bist", 20000);
        check("reset gating", gate_errors == 0);

        // Reset in mid-run, then a clean run
        add_run(3, 3, 1, 3100, 16);
        repeat (150) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        check("ready outputs low in reset", !run_ready && !hst_tready && !drd_tready && !dwr_tvalid && !done_valid);
        pending.delete();
        host_q.delete();
        old_q.delete();
        expect_q.delete();
        expect_done.delete();
        issue_cycle.delete();
        run_count = 0;
        issued = 0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        beat_errors = 0;
        done_errors = 0;
        add_run(3, 3, 2, 3200 + 2, 12);
        wait_drained("after reset", 20000);
        check("reset gating", gate_errors == 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("BENCH PASS");
        else $error("BENCH FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $error("BENCH FAIL");
        $finish;
    end

endmodule
