// =====================================================================
// tb_switches.sv
// Drive write and read switches keep issue order
// =====================================================================

`timescale 1ns / 1ps

module tb_switches;

    localparam int RUNS = 60;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20)
                $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // =================================================================
    // Devices under test
    // =================================================================

    logic        bind_valid = 1'b0;
    logic [2:0]  bind_drive = '0;
    logic [2:0]  bind_lane = '0;
    logic        bind_two = 1'b0;
    logic        bind_read = 1'b0;
    logic [5:0]  write_channel_full;
    logic [5:0]  write_lane_full;
    logic [5:0]  read_channel_full;
    logic [5:0]  read_lane_full;

    logic [5:0][127:0] lane_dwr_tdata;
    logic [5:0][15:0]  lane_dwr_tkeep;
    logic [5:0]        lane_dwr_tlast;
    logic [5:0][1:0]   lane_dwr_tuser;
    logic [5:0]        lane_dwr_tvalid;
    logic [5:0]        lane_dwr_tready;
    logic [5:0][127:0] channel_dwr_tdata;
    logic [5:0][15:0]  channel_dwr_tkeep;
    logic [5:0]        channel_dwr_tlast;
    logic [5:0][1:0]   channel_dwr_tuser;
    logic [5:0]        channel_dwr_tvalid;
    logic [5:0]        channel_dwr_tready;
    logic [5:0]        channel_dwr_tready_next;

    logic [5:0][127:0] channel_drd_tdata;
    logic [5:0][15:0]  channel_drd_tkeep;
    logic [5:0]        channel_drd_tlast;
    logic [5:0]        channel_drd_tvalid;
    logic [5:0]        channel_drd_tready;
    logic [5:0][127:0] lane_drd_tdata;
    logic [5:0][15:0]  lane_drd_tkeep;
    logic [5:0]        lane_drd_tlast;
    logic [5:0]        lane_drd_tvalid;
    logic [5:0]        lane_drd_tready;

    pit_write_switch u_write (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (1'b0),
        .bind_valid          (bind_valid),
        .bind_drive          (bind_drive),
        .bind_lane           (bind_lane),
        .channel_full        (write_channel_full),
        .lane_full           (write_lane_full),
        .lane_tdata          (lane_dwr_tdata),
        .lane_tkeep          (lane_dwr_tkeep),
        .lane_tlast          (lane_dwr_tlast),
        .lane_tuser          (lane_dwr_tuser),
        .lane_tvalid         (lane_dwr_tvalid),
        .lane_tready         (lane_dwr_tready),
        .channel_tdata       (channel_dwr_tdata),
        .channel_tkeep       (channel_dwr_tkeep),
        .channel_tlast       (channel_dwr_tlast),
        .channel_tuser       (channel_dwr_tuser),
        .channel_tvalid      (channel_dwr_tvalid),
        .channel_tready      (channel_dwr_tready),
        .channel_tready_next (channel_dwr_tready_next)
    );

    pit_read_switch u_read (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .bind_valid     (bind_valid & bind_read),
        .bind_drive     (bind_drive),
        .bind_lane      (bind_lane),
        .bind_two       (bind_two),
        .channel_full   (read_channel_full),
        .lane_full      (read_lane_full),
        .channel_tdata  (channel_drd_tdata),
        .channel_tkeep  (channel_drd_tkeep),
        .channel_tlast  (channel_drd_tlast),
        .channel_tvalid (channel_drd_tvalid),
        .channel_tready (channel_drd_tready),
        .lane_tdata     (lane_drd_tdata),
        .lane_tkeep     (lane_drd_tkeep),
        .lane_tlast     (lane_drd_tlast),
        .lane_tvalid    (lane_drd_tvalid),
        .lane_tready    (lane_drd_tready)
    );

    // =================================================================
    // Runs in issue order
    // =================================================================

    int run_drive[RUNS];
    int run_lane[RUNS];
    int run_beats[RUNS];
    int run_abort[RUNS];
    int run_old[RUNS];
    int bound = 0;

    // Bindings, pushed as room allows
    always @(posedge clk) begin
        bind_valid <= 1'b0;
        if (rst_n && bound < RUNS && !bind_valid) begin
            if (!write_channel_full[run_drive[bound]] && !write_lane_full[run_lane[bound]]
                && !(run_old[bound] > 0 && (read_channel_full[run_drive[bound]] || read_lane_full[run_lane[bound]]))) begin
                bind_valid <= 1'b1;
                bind_drive <= 3'(run_drive[bound]);
                bind_lane  <= 3'(run_lane[bound]);
                bind_read  <= (run_old[bound] > 0);
                bind_two   <= (run_old[bound] == 2);
                bound      <= bound + 1;
            end
        end
    end

    function automatic logic [127:0] beat_word(input int run, input int beat);
        return {32'hA5A5_0000 | 32'(run), 32'(beat), 64'(run * 1000 + beat)};
    endfunction

    // =================================================================
    // Write: lanes send their runs in their own order
    // =================================================================

    int lane_write_run[6];
    int lane_write_beat[6];
    int channel_write_run[6];
    int channel_write_beat[6];
    int writes_done = 0;

    function automatic int next_run(input int from, input int lane, input int drive, input bit needs_old);
        for (int r = from; r < RUNS; r++)
            if ((lane < 0 || run_lane[r] == lane) && (drive < 0 || run_drive[r] == drive) && (!needs_old || run_old[r] > 0))
                return r;
        return RUNS;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int l = 0; l < 6; l++) begin
                lane_write_run[l]  = next_run(0, l, -1, 0);
                lane_write_beat[l] = 0;
            end
            lane_dwr_tvalid <= '0;
        end else begin
            for (int l = 0; l < 6; l++) begin
                int r;
                if (lane_dwr_tvalid[l] && lane_dwr_tready[l]) begin
                    lane_write_beat[l]++;
                    if (lane_write_beat[l] == run_beats[lane_write_run[l]]) begin
                        lane_write_run[l]  = next_run(lane_write_run[l] + 1, l, -1, 0);
                        lane_write_beat[l] = 0;
                    end
                end
                r = lane_write_run[l];
                if (r < bound && ($urandom % 4) != 0) begin
                    lane_dwr_tvalid[l] <= 1'b1;
                    lane_dwr_tdata[l]  <= beat_word(r, lane_write_beat[l]);
                    lane_dwr_tkeep[l]  <= 16'hFFFF;
                    lane_dwr_tlast[l]  <= (lane_write_beat[l] == run_beats[r] - 1);
                    lane_dwr_tuser[l]  <= (lane_write_beat[l] == run_beats[r] - 1) ? (run_abort[r] ? 2'b11 : 2'b01) : 2'b00;
                end else begin
                    lane_dwr_tvalid[l] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int d = 0; d < 6; d++) begin
                channel_write_run[d]  = next_run(0, -1, d, 0);
                channel_write_beat[d] = 0;
            end
            channel_dwr_tready      <= '0;
            channel_dwr_tready_next <= '0;
        end else begin
            for (int d = 0; d < 6; d++) begin
                if (channel_dwr_tvalid[d] && channel_dwr_tready[d]) begin
                    int r;
                    r = channel_write_run[d];
                    check(r < RUNS && channel_dwr_tdata[d] == beat_word(r, channel_write_beat[d]),
                          $sformatf("write channel %0d beat %0d of run %0d", d, channel_write_beat[d], r));
                    channel_write_beat[d]++;
                    if (channel_dwr_tuser[d] != 2'b00) begin
                        check(channel_write_beat[d] == run_beats[r], $sformatf("write run %0d ends early", r));
                        channel_write_run[d]  = next_run(r + 1, -1, d, 0);
                        channel_write_beat[d] = 0;
                        writes_done++;
                    end
                end
                channel_dwr_tready[d]      <= channel_dwr_tready_next[d];
                channel_dwr_tready_next[d] <= ($urandom % 3) != 0;
            end
        end
    end

    // The registered lane ready must equal the ready of the routed channel
    always @(posedge clk) begin
        if (rst_n) begin
            for (int l = 0; l < 6; l++) begin
                logic routed_ready;
                routed_ready = 1'b0;
                for (int d = 0; d < 6; d++)
                    if (u_write.route[d] && u_write.route_lane[d] == 3'(l) && channel_dwr_tready[d])
                        routed_ready = 1'b1;
                check(lane_dwr_tready[l] == routed_ready, $sformatf("lane %0d ready differs from its channel", l));
            end
        end
    end

    // =================================================================
    // Read: channels send old sectors in their own order
    // =================================================================

    int channel_read_run[6];
    int channel_read_beat[6];
    int lane_read_run[6];
    int lane_read_beat[6];
    int reads_done = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int d = 0; d < 6; d++) begin
                channel_read_run[d]  = next_run(0, -1, d, 1);
                channel_read_beat[d] = 0;
            end
            channel_drd_tvalid <= '0;
        end else begin
            for (int d = 0; d < 6; d++) begin
                int r;
                if (channel_drd_tvalid[d] && channel_drd_tready[d]) begin
                    channel_read_beat[d]++;
                    if (channel_read_beat[d] == 257 * run_old[channel_read_run[d]]) begin
                        channel_read_run[d]  = next_run(channel_read_run[d] + 1, -1, d, 1);
                        channel_read_beat[d] = 0;
                    end
                end
                r = channel_read_run[d];
                if (r < bound && ($urandom % 4) != 0) begin
                    channel_drd_tvalid[d] <= 1'b1;
                    channel_drd_tdata[d]  <= beat_word(r, channel_read_beat[d]);
                    channel_drd_tkeep[d]  <= (channel_read_beat[d] % 257 == 256) ? 16'h00FF : 16'hFFFF;
                    channel_drd_tlast[d]  <= (channel_read_beat[d] % 257 == 256);
                end else begin
                    channel_drd_tvalid[d] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int l = 0; l < 6; l++) begin
                lane_read_run[l]  = next_run(0, l, -1, 1);
                lane_read_beat[l] = 0;
            end
            lane_drd_tready <= '0;
        end else begin
            for (int l = 0; l < 6; l++) begin
                if (lane_drd_tvalid[l] && lane_drd_tready[l]) begin
                    int r;
                    r = lane_read_run[l];
                    check(r < RUNS && lane_drd_tdata[l] == beat_word(r, lane_read_beat[l])
                          && lane_drd_tlast[l] == (lane_read_beat[l] % 257 == 256),
                          $sformatf("read lane %0d beat %0d of run %0d", l, lane_read_beat[l], r));
                    lane_read_beat[l]++;
                    if (lane_read_beat[l] == 257 * run_old[r]) begin
                        lane_read_run[l]  = next_run(r + 1, l, -1, 1);
                        lane_read_beat[l] = 0;
                        reads_done++;
                    end
                end
                lane_drd_tready[l] <= ($urandom % 3) != 0;
            end
        end
    end

    // =================================================================
    // Sequence
    // =================================================================

    initial begin
        int reads_expected;
        int timeout;
        reads_expected = 0;
        for (int r = 0; r < RUNS; r++) begin
            // Few drives and lanes, so queues fill and runs contend
            run_drive[r] = (r < 20) ? ($urandom % 2) : ($urandom % 6);
            run_lane[r]  = (r < 20) ? ($urandom % 3) : ($urandom % 6);
            run_beats[r] = 1 + ($urandom % 12);
            run_abort[r] = ($urandom % 5) == 0;
            run_old[r]   = $urandom % 3;
            if (r < 20 && r % 4 == 0)
                run_old[r] = 2;
            if (run_old[r] > 0)
                reads_expected++;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        timeout = 0;
        while ((writes_done < RUNS || reads_done < reads_expected) && timeout < 60000) begin
            @(posedge clk);
            timeout++;
        end
        check(writes_done == RUNS, $sformatf("%0d of %0d write runs passed", writes_done, RUNS));
        check(reads_done == reads_expected, $sformatf("%0d of %0d read runs passed", reads_done, reads_expected));
        $display("write runs %0d, read runs %0d, %0d cycles", writes_done, reads_done, timeout);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

endmodule
