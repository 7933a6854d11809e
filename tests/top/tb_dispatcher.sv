// =====================================================================
// tb_dispatcher.sv
// Dispatcher runs, hazards, completion and issue rate
// =====================================================================

`timescale 1ns / 1ps

module tb_dispatcher;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // =================================================================
    // Device under test
    // =================================================================

    logic [2:0]  drive_count = 3'd6;
    logic [4:0]  strip_log2 = 5'd3;
    logic [5:0]  lane_enable = 6'h3F;

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic [7:0]  req_tag = '0;
    logic [63:0] req_lba = '0;
    logic [15:0] req_count = '0;
    logic [15:0] req_app_tag = '0;

    logic        run_valid;
    logic        run_ready = 1'b0;
    logic [4:0]  run_id;
    logic [7:0]  run_tag;
    logic [2:0]  run_lane;
    logic [2:0]  run_drive;
    logic [63:0] run_vlba;
    logic [15:0] run_hcount;
    logic [63:0] run_plba;
    logic [13:0] run_dcount;
    logic [2:0]  run_offset;
    logic        run_head;
    logic        run_tail;

    logic        ack_valid = 1'b0;
    logic [4:0]  ack_id = '0;
    logic        sts_valid;
    logic        sts_ready = 1'b0;
    logic [7:0]  sts_tag;
    logic [4:0]  sts_status;

    logic [5:0]      lane_run_valid;
    logic [5:0]      lane_run_ready;
    logic [4:0]      lane_run_id;
    logic [31:0]     lane_run_vlba;
    logic [31:0]     lane_run_plba;
    logic [2:0]      lane_run_offset;
    logic [15:0]     lane_run_hcount;
    logic [15:0]     lane_run_app_tag;
    logic [5:0]      done_valid = '0;
    logic [5:0][4:0] done_id = '0;
    logic [5:0][4:0] done_status = '0;

    logic            bind_valid;
    logic [2:0]      bind_drive;
    logic [2:0]      bind_lane;
    logic            bind_read;
    logic            bind_read_two;
    logic [5:0]      open_count;
    logic            open_any;

    pit_dispatcher dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .drive_count        (drive_count),
        .strip_log2         (strip_log2),
        .lane_enable        (lane_enable),
        .accept_enable      (1'b1),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_tag            (req_tag),
        .req_lba            (req_lba),
        .req_count          (req_count),
        .req_app_tag        (req_app_tag),
        .run_valid          (run_valid),
        .run_ready          (run_ready),
        .run_id             (run_id),
        .run_tag            (run_tag),
        .run_lane           (run_lane),
        .run_drive          (run_drive),
        .run_vlba           (run_vlba),
        .run_hcount         (run_hcount),
        .run_plba           (run_plba),
        .run_dcount         (run_dcount),
        .run_offset         (run_offset),
        .run_head           (run_head),
        .run_tail           (run_tail),
        .ack_valid          (ack_valid),
        .ack_id             (ack_id),
        .sts_valid          (sts_valid),
        .sts_ready          (sts_ready),
        .sts_tag            (sts_tag),
        .sts_status         (sts_status),
        .lane_run_valid     (lane_run_valid),
        .lane_run_ready     (lane_run_ready),
        .lane_run_id        (lane_run_id),
        .lane_run_vlba      (lane_run_vlba),
        .lane_run_plba      (lane_run_plba),
        .lane_run_offset    (lane_run_offset),
        .lane_run_hcount    (lane_run_hcount),
        .lane_run_app_tag   (lane_run_app_tag),
        .done_valid         (done_valid),
        .done_id            (done_id),
        .done_status        (done_status),
        .bind_valid         (bind_valid),
        .bind_drive         (bind_drive),
        .bind_lane          (bind_lane),
        .bind_read          (bind_read),
        .bind_read_two      (bind_read_two),
        .write_channel_full (6'd0),
        .write_lane_full    (6'd0),
        .read_channel_full  (6'd0),
        .read_lane_full     (6'd0),
        .open_count         (open_count),
        .open_any           (open_any)
    );

    // =================================================================
    // Scoreboard
    // =================================================================

    int passed = 0;
    int failed = 0;
    longint unsigned cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20)
                $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endtask

    typedef struct {
        logic [7:0]  tag;
        logic [2:0]  drive;
        logic [63:0] vlba;
        logic [15:0] hcount;
        logic [63:0] plba;
        logic [13:0] dcount;
        logic [2:0]  offset;
        logic        head;
        logic        tail;
        logic [15:0] app_tag;
    } run_t;

    typedef struct {
        logic [7:0]  tag;
        logic [63:0] lba;
        logic [15:0] count;
        logic [15:0] app_tag;
    } command_t;

    run_t     expected_runs[$];
    command_t command_queue[$];

    // Per command tag
    int       tag_runs[256];
    int       tag_retired[256];
    logic [4:0] tag_status[256];
    bit       tag_open[256];

    // Per run slot
    localparam int SLOTS      = 32;
    localparam int OPEN_LIMIT = 32;

    bit          slot_live[SLOTS];
    bit          slot_acked[SLOTS];
    bit          slot_done[SLOTS];
    logic [7:0]  slot_tag[SLOTS];
    logic [2:0]  slot_drive[SLOTS];
    logic [63:0] slot_first[SLOTS];
    logic [63:0] slot_last[SLOTS];
    logic [4:0]  slot_status[SLOTS];
    longint unsigned slot_ack_due[SLOTS];
    bit          slot_hold[SLOTS];
    longint unsigned slot_acked_at[SLOTS];
    run_t        slot_run[SLOTS];
    logic [2:0]  slot_lane[SLOTS];
    logic [15:0] slot_lane_app[SLOTS];

    // Run model straight from the stripe definition, one sector at a time
    task automatic model_command(input command_t command);
        logic [63:0] strip_size;
        logic [63:0] first_h[6];
        logic [63:0] last_h[6];
        logic [63:0] first_v[6];
        bit          touched[6];
        logic [63:0] v;
        logic [63:0] s;
        logic [63:0] h;
        int          d;
        int          d0;
        int          runs;
        strip_size = 64'd1 << strip_log2;
        for (int i = 0; i < 6; i++)
            touched[i] = 0;
        for (int i = 0; i <= int'(command.count); i++) begin
            v = command.lba + 64'(i);
            s = v / strip_size;
            d = int'(s % 64'(drive_count));
            h = (s / 64'(drive_count)) * strip_size + v % strip_size;
            if (!touched[d] || h < first_h[d]) begin
                first_h[d] = h;
                first_v[d] = v;
            end
            if (!touched[d] || h > last_h[d])
                last_h[d] = h;
            touched[d] = 1;
        end
        d0 = int'((command.lba / strip_size) % 64'(drive_count));
        runs = 0;
        for (int j = 0; j < int'(drive_count); j++) begin
            run_t run;
            d = (d0 + j) % int'(drive_count);
            if (touched[d]) begin
                run.tag     = command.tag;
                run.drive   = 3'(d);
                run.vlba    = first_v[d];
                run.hcount  = 16'(last_h[d] - first_h[d]);
                run.plba    = first_h[d] >> 3;
                run.dcount  = 14'((last_h[d] >> 3) - (first_h[d] >> 3));
                run.offset  = first_h[d][2:0];
                run.head    = (first_h[d][2:0] != 0) || ((first_h[d] >> 3) == (last_h[d] >> 3) && last_h[d][2:0] != 7);
                run.tail    = ((first_h[d] >> 3) != (last_h[d] >> 3)) && last_h[d][2:0] != 7;
                run.app_tag = command.app_tag;
                expected_runs.push_back(run);
                runs++;
            end
        end
        tag_runs[command.tag]    = runs;
        tag_retired[command.tag] = 0;
        tag_status[command.tag]  = 5'd0;
        tag_open[command.tag]    = 1;
    endtask

    logic [7:0] next_tag = 8'd0;

    task automatic send(input logic [63:0] lba, input logic [15:0] count);
        command_t command;
        command.tag     = next_tag;
        command.lba     = lba;
        command.count   = count;
        command.app_tag = 16'($urandom);
        next_tag        = next_tag + 8'd1;
        model_command(command);
        command_queue.push_back(command);
    endtask

    // =================================================================
    // Command source
    // =================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (!req_valid || req_ready) begin
            if (command_queue.size() > 0) begin
                req_valid   <= 1'b1;
                req_tag     <= command_queue[0].tag;
                req_lba     <= command_queue[0].lba;
                req_count   <= command_queue[0].count;
                req_app_tag <= command_queue[0].app_tag;
                void'(command_queue.pop_front());
            end else begin
                req_valid <= 1'b0;
            end
        end
    end

    // =================================================================
    // Lane models
    // =================================================================

    int          lane_delay_max = 40;
    int          lane_held[6];
    logic [4:0]  lane_ring[6][4];
    int          lane_head[6];
    int          lane_timer[6];
    int          status_error_percent = 0;

    always_comb begin
        for (int l = 0; l < 6; l++)
            lane_run_ready[l] = (lane_held[l] < 2);
    end

    logic [4:0] lane_accept_id;
    logic [4:0] lane_finish_id;
    logic [4:0] lane_finish_status;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int l = 0; l < 6; l++) begin
                lane_held[l] = 0;
                lane_head[l] = 0;
                lane_timer[l] = 0;
            end
            done_valid <= '0;
        end else begin
            for (int l = 0; l < 6; l++) begin
                done_valid[l] <= 1'b0;
                if (lane_run_valid[l] && lane_run_ready[l]) begin
                    lane_accept_id = lane_run_id;
                    check(lane_enable[l] == 1'b1, $sformatf("run %0d given to disabled lane %0d", lane_accept_id, l));
                    slot_lane[lane_accept_id]     = 3'(l);
                    slot_done[lane_accept_id]     = 0;
                    slot_lane_app[lane_accept_id] = lane_run_app_tag;
                    lane_fields[lane_accept_id]   = {lane_run_vlba, lane_run_plba, lane_run_offset, lane_run_hcount};
                    lane_given[lane_accept_id]    = 1;
                    if (lane_held[l] == 0)
                        lane_timer[l] = 1 + ($urandom % lane_delay_max);
                    lane_ring[l][(lane_head[l] + lane_held[l]) % 4] = lane_accept_id;
                    lane_held[l]++;
                end else if (lane_held[l] > 0) begin
                    if (lane_timer[l] > 0) begin
                        lane_timer[l]--;
                    end else begin
                        lane_finish_id     = lane_ring[l][lane_head[l]];
                        lane_head[l]       = (lane_head[l] + 1) % 4;
                        lane_finish_status = (($urandom % 100) < status_error_percent) ? 5'($urandom) : 5'd0;
                        lane_held[l]--;
                        done_valid[l]  <= 1'b1;
                        done_id[l]     <= lane_finish_id;
                        done_status[l] <= lane_finish_status;
                        slot_status[lane_finish_id] = lane_finish_status;
                        slot_done[lane_finish_id]   = 1;
                        retire_if_complete(lane_finish_id);
                        if (lane_held[l] > 0)
                            lane_timer[l] = 1 + ($urandom % lane_delay_max);
                    end
                end
            end
        end
    end

    logic [82:0] lane_fields[SLOTS];
    bit          lane_given[SLOTS];
    run_t        slot_want[SLOTS];
    logic [2:0]  slot_run_lane[SLOTS];

    task automatic retire_if_complete(input logic [4:0] id);
        if (slot_live[id] && slot_acked[id] && slot_done[id]) begin
            slot_live[id] = 0;
            tag_retired[slot_tag[id]]++;
            tag_status[slot_tag[id]] = tag_status[slot_tag[id]] | slot_status[id];
        end
    endtask

    // =================================================================
    // DMA model: descriptors, acknowledgements, completions
    // =================================================================

    int  run_ready_percent = 100;
    run_t       want;
    logic [4:0] id;
    int         pick;
    int  ack_delay_min = 1;
    int  ack_delay_max = 40;
    longint unsigned last_issue = 0;
    longint unsigned run_seen_at[$];
    logic [4:0] run_seen_id[$];
    int  runs_seen = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_ready <= 1'b0;
        end else begin
            run_ready <= (($urandom % 100) < run_ready_percent);
            if (run_valid && run_ready) begin
                id = run_id;
                runs_seen++;
                run_seen_at.push_back(cycle);
                last_issue = cycle;
                check(expected_runs.size() > 0, "descriptor with none expected");
                if (expected_runs.size() > 0) begin
                    want = expected_runs.pop_front();
                    check(run_tag == want.tag && run_drive == want.drive && run_vlba == want.vlba
                          && run_hcount == want.hcount && run_plba == want.plba && run_dcount == want.dcount
                          && run_offset == want.offset && run_head == want.head && run_tail == want.tail,
                          $sformatf("run of tag %0d: got drive %0d vlba %h hcount %0d plba %h dcount %0d off %0d h%0d t%0d, expected drive %0d vlba %h hcount %0d plba %h dcount %0d off %0d h%0d t%0d",
                                    run_tag, run_drive, run_vlba, run_hcount, run_plba, run_dcount, run_offset, run_head, run_tail,
                                    want.drive, want.vlba, want.hcount, want.plba, want.dcount, want.offset, want.head, want.tail));
                    slot_want[id]     = want;
                    slot_run_lane[id] = run_lane;
                    check(!slot_live[id], $sformatf("slot %0d reused while live", id));
                    // Merge hazard against every unacknowledged run on the drive
                    for (int s = 0; s < SLOTS; s++) begin
                        if (slot_live[s] && !slot_acked[s] && slot_drive[s] == run_drive) begin
                            if (run_head)
                                check(!(slot_first[s] <= run_plba && run_plba <= slot_last[s]),
                                      $sformatf("head of run %0d issued over unacknowledged run %0d", id, s));
                            if (run_tail)
                                check(!(slot_first[s] <= run_plba + 64'(run_dcount) && run_plba + 64'(run_dcount) <= slot_last[s]),
                                      $sformatf("tail of run %0d issued over unacknowledged run %0d", id, s));
                        end
                    end
                    slot_live[id]    = 1;
                    slot_acked[id]   = 0;
                    run_seen_id.push_back(id);
                    slot_tag[id]     = run_tag;
                    slot_drive[id]   = run_drive;
                    slot_first[id]   = run_plba;
                    slot_last[id]    = run_plba + 64'(run_dcount);
                    slot_ack_due[id] = cycle + 64'(ack_delay_min + ($urandom % (ack_delay_max - ack_delay_min + 1)));
                    slot_hold[id]    = (hold_next > 0);
                    if (hold_next > 0)
                        hold_next--;
                    retire_if_complete(id);
                end
            end
        end
    end

    int hold_next = 0;

    // One acknowledgement a cycle, oldest due first
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_valid <= 1'b0;
        end else begin
            pick = -1;
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_live[s] && !slot_acked[s] && !slot_hold[s] && slot_ack_due[s] <= cycle)
                    if (pick < 0 || slot_ack_due[s] < slot_ack_due[pick])
                        pick = s;
            end
            ack_valid <= (pick >= 0);
            if (pick >= 0) begin
                check(lane_given[pick] && lane_fields[pick] == {slot_want[pick].vlba[31:0], slot_want[pick].plba[31:0],
                                                               slot_want[pick].offset, slot_want[pick].hcount}
                      && slot_lane_app[pick] == slot_want[pick].app_tag && slot_lane[pick] == slot_run_lane[pick],
                      $sformatf("lane descriptor of run %0d", pick));
                lane_given[pick]    = 0;
                ack_id              <= 5'(pick);
                slot_acked[pick]    = 1;
                slot_acked_at[pick] = cycle;
                retire_if_complete(5'(pick));
            end
        end
    end

    int sts_seen = 0;
    bit sts_hold = 0;
    int requests_taken = 0;

    always @(posedge clk)
        if (req_valid && req_ready)
            requests_taken++;

    // Never more than OPEN_LIMIT open commands
    assert property (@(posedge clk) disable iff (!rst_n) open_count <= 6'(OPEN_LIMIT))
        else begin
            failed++;
            $display("FAIL at cycle %0d: %0d commands open", cycle, open_count);
        end

    always @(posedge clk) begin
        if (!rst_n) begin
            sts_ready <= 1'b0;
        end else begin
            sts_ready <= !sts_hold && ($urandom % 4) != 0;
            if (sts_valid && sts_ready) begin
                sts_seen++;
                check(tag_open[sts_tag], $sformatf("status for tag %0d not open", sts_tag));
                check(tag_retired[sts_tag] == tag_runs[sts_tag],
                      $sformatf("status for tag %0d after %0d of %0d runs", sts_tag, tag_retired[sts_tag], tag_runs[sts_tag]));
                check(sts_status == tag_status[sts_tag],
                      $sformatf("status of tag %0d is %b, expected %b", sts_tag, sts_status, tag_status[sts_tag]));
                tag_open[sts_tag] = 0;
            end
        end
    end

    // =================================================================
    // Issue interval
    // =================================================================

    logic measuring = 1'b0;
    int   gap = 0;
    int   gap_max = 0;

    always @(posedge clk) begin
        if (!measuring) begin
            gap <= 0;
        end else if (run_valid && run_ready) begin
            gap <= 0;
            if (gap > gap_max)
                gap_max <= gap;
        end else begin
            gap <= gap + 1;
        end
    end

    // A run every 30 cycles or faster under back-to-back commands
    assert property (@(posedge clk) disable iff (!measuring) gap <= 30)
        else begin
            failed++;
            $display("FAIL at cycle %0d: no run for %0d cycles", cycle, gap);
        end

    // =================================================================
    // Sequences
    // =================================================================

    task automatic wait_idle(input string what);
        int timeout;
        timeout = 0;
        while ((command_queue.size() > 0 || req_valid || open_any || expected_runs.size() > 0) && timeout < 100000) begin
            @(posedge clk);
            timeout++;
        end
        check(timeout < 100000, {"drain of ", what});
        $display("cycle %0d: %s done, %0d runs", cycle, what, runs_seen);
        check(expected_runs.size() == 0, {"every run issued in ", what});
        repeat (5) @(posedge clk);
    endtask

    task automatic set_geometry(input int drives, input int log2_strip);
        @(negedge clk);
        drive_count = 3'(drives);
        strip_log2  = 5'(log2_strip);
    endtask

    function automatic logic [63:0] random_lba(input logic [15:0] count);
        logic [63:0] lba;
        case ($urandom % 4)
            0: lba = 64'($urandom % 4096);
            1: lba = {$urandom, $urandom};
            2: lba = 64'hFFFF_FFFF_FFFF_FFFF - 64'(count) - 64'($urandom % 5000);
            default: lba = {32'd0, $urandom};
        endcase
        if (lba > 64'hFFFF_FFFF_FFFF_FFFF - 64'(count))
            lba = 64'hFFFF_FFFF_FFFF_FFFF - 64'(count);
        return lba;
    endfunction

    function automatic logic [15:0] random_count();
        case ($urandom % 5)
            0: return 16'd0;
            1: return 16'($urandom % 16);
            2: return 16'($urandom % 200);
            3: return 16'($urandom % 1200);
            default: return 16'($urandom % 48);
        endcase
    endfunction

    initial begin
        int geometry_drives[8];
        int geometry_strip[8];
        longint unsigned a_ack;
        longint unsigned b_seen;
        int first_seen;

        geometry_drives = '{3, 5, 6, 1, 4, 2, 3, 5};
        geometry_strip  = '{3, 4, 3, 16, 5, 3, 7, 3};

        for (int s = 0; s < SLOTS; s++)
            slot_live[s] = 0;
        for (int t = 0; t < 256; t++)
            tag_open[t] = 0;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Run generation over several geometries, unaligned commands
        for (int g = 0; g < 8; g++) begin
            set_geometry(geometry_drives[g], geometry_strip[g]);
            run_ready_percent    = 80;
            status_error_percent = 10;
            for (int n = 0; n < 40; n++) begin
                logic [15:0] count;
                count = random_count();
                send(random_lba(count), count);
            end
            if (g == 1)
                send(64'd12345, 16'hFFFF);
            wait_idle($sformatf("geometry D=%0d S=%0d", geometry_drives[g], 1 << geometry_strip[g]));
        end
        $display("run generation: %0d runs, %0d completions", runs_seen, sts_seen);

        // Lane enables: only odd lanes, then none, then all again
        set_geometry(4, 3);
        lane_enable = 6'b101010;
        for (int n = 0; n < 20; n++)
            send(64'(n * 8), 16'd7);
        wait_idle("odd lanes");
        lane_enable = 6'b000000;
        first_seen  = runs_seen;
        send(64'd800, 16'd7);
        repeat (300) @(posedge clk);
        check(runs_seen == first_seen, "run issued with every lane disabled");
        lane_enable = 6'b111111;
        wait_idle("lanes enabled again");
        status_error_percent = 0;

        // Merge hazard: three drives, A writes 0..3, B writes 4..7
        set_geometry(3, 3);
        hold_next = 1;
        send(64'd0, 16'd3);
        send(64'd4, 16'd3);
        send(64'd8, 16'd7);
        hold_for_a_then_release(400, a_ack, b_seen);
        check(b_seen > a_ack, "R3: B issued before A was acknowledged");
        wait_idle("R3 hazard");

        // One drive: A writes 0..7 unmerged, B writes sector 3 alone
        set_geometry(1, 3);
        hold_next = 1;
        send(64'd0, 16'd7);
        send(64'd3, 16'd0);
        hold_for_a_then_release(400, a_ack, b_seen);
        check(b_seen > a_ack, "one drive: B issued before A was acknowledged");
        wait_idle("one-drive hazard");

        // Tail of B inside A
        hold_next = 1;
        send(64'd10, 16'd10);
        send(64'd0, 16'd8);
        hold_for_a_then_release(400, a_ack, b_seen);
        check(b_seen > a_ack, "tail hazard: B issued before A was acknowledged");
        wait_idle("tail hazard");

        // No hazard: B on the next drive sector goes ahead
        hold_next = 1;
        send(64'd0, 16'd7);
        send(64'd8, 16'd0);
        hold_for_a_then_release(400, a_ack, b_seen);
        check(b_seen < a_ack, "B without a hazard waited for A");
        wait_idle("no hazard");

        // Hazard against a high slot, with thirty unrelated runs held
        set_geometry(6, 3);
        for (int n = 0; n < 5; n++) begin
            hold_next = 6;
            send(64'd4096 + 64'(n * 48), 16'd47);
            while (hold_next > 0)
                @(posedge clk);
        end
        hold_next = 1;
        send(64'd21, 16'd0);
        send(64'd22, 16'd0);
        hold_for_a_then_release(400, a_ack, b_seen);
        check(b_seen > a_ack, "high slot: B issued before A was acknowledged");
        for (int s = 0; s < SLOTS; s++)
            slot_hold[s] = 0;
        wait_idle("high slot hazard");

        // Open-command limit: statuses held back, four commands more than
        // the limit offered
        begin
            int taken_before;
            set_geometry(6, 3);
            sts_hold     = 1;
            taken_before = requests_taken;
            for (int n = 0; n < OPEN_LIMIT + 4; n++)
                send(64'(n * 8), 16'd7);
            repeat (2400) @(posedge clk);
            check(open_count == 6'(OPEN_LIMIT),
                  $sformatf("%0d commands open with statuses held, expected %0d", open_count, OPEN_LIMIT));
            check(requests_taken - taken_before == OPEN_LIMIT,
                  $sformatf("%0d commands taken with statuses held, expected %0d", requests_taken - taken_before,
                            OPEN_LIMIT));
            check(req_valid && !req_ready, "request port ready at the open-command limit");
            check(command_queue.size() == 3, "commands left waiting at the limit");
            sts_hold = 0;
            wait_idle("open command limit");
            check(requests_taken - taken_before == OPEN_LIMIT + 4, "every command taken after the statuses");
        end

        // Issue interval, back-to-back one-sector commands
        set_geometry(6, 3);
        lane_delay_max    = 12;
        ack_delay_min     = 2;
        ack_delay_max     = 6;
        run_ready_percent = 100;
        for (int n = 0; n < 200; n++)
            send(64'(n * 8), 16'd7);
        wait_first_run();
        measuring = 1'b1;
        wait_runs_done();
        measuring = 1'b0;
        $display("aligned one-sector commands: longest interval %0d cycles", gap_max);
        check(gap_max <= 30, "aligned interval over 30 cycles");
        wait_idle("aligned interval");

        gap_max = 0;
        for (int n = 0; n < 200; n++)
            send(64'(n * 8 + 3), 16'd0);
        wait_first_run();
        measuring = 1'b1;
        wait_runs_done();
        measuring = 1'b0;
        $display("merged one-sector commands: longest interval %0d cycles", gap_max);
        check(gap_max <= 30, "merged interval over 30 cycles");
        wait_idle("merged interval");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

    // Hold the next command's run unacknowledged for a while, release
    // it, and report when it was acknowledged and when the run after it
    // was seen.
    task automatic hold_for_a_then_release(input int hold_cycles, output longint unsigned a_ack,
                                           output longint unsigned b_seen);
        int start_count;
        logic [4:0] a_id;
        start_count = runs_seen;
        while (runs_seen == start_count)
            @(posedge clk);
        a_id = run_seen_id[start_count];
        repeat (hold_cycles) @(posedge clk);
        slot_hold[a_id] = 0;
        while (!slot_acked[a_id])
            @(posedge clk);
        a_ack = slot_acked_at[a_id];
        while (runs_seen <= start_count + 1)
            @(posedge clk);
        b_seen = run_seen_at[start_count + 1];
    endtask

    task automatic wait_first_run();
        int start_count;
        start_count = runs_seen;
        while (runs_seen == start_count)
            @(posedge clk);
    endtask

    task automatic wait_runs_done();
        while (expected_runs.size() > 0)
            @(posedge clk);
    endtask

endmodule
