// =====================================================================
// pit_run_end.sv
// Run ends at the drive write ports
// =====================================================================

module pit_run_end (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // Last beats accepted from the lanes, with the drive of each
    input  logic [5:0]       lane_end,
    input  logic [5:0][2:0]  lane_end_drive,

    // Lane completions, two cycles after their last beat was accepted
    input  logic [5:0]       done_valid,
    input  logic [5:0][4:0]  done_id,
    input  logic [5:0][4:0]  done_status,

    // Last beats accepted on dwr_
    input  logic [5:0]       port_end,

    // Runs ended on dwr_, one per drive
    output logic [5:0]       ended_valid,
    output logic [5:0][4:0]  ended_id,
    output logic [5:0][4:0]  ended_status
);

    // =================================================================
    // Drive of each completion
    // =================================================================

    logic [5:0][2:0] drive_seen;
    logic [5:0][2:0] drive_done;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 6; l++) begin
            if (lane_end[l])
                drive_seen[l] <= lane_end_drive[l];
        end
        drive_done <= drive_seen;
    end

    // =================================================================
    // Port ends
    // =================================================================

    // The port's end is taken two cycles late, so that the completion of
    // the same run, which the lane reports two cycles after the beat left
    // it, is always queued first.
    logic [5:0] port_end_seen;
    logic [5:0] port_end_late;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_end_seen <= '0;
            port_end_late <= '0;
        end else begin
            port_end_seen <= port_end;
            port_end_late <= port_end_seen;
        end
    end

    // =================================================================
    // Completions waiting for the port, in drive order
    // =================================================================

    // A completion waits from the third cycle after its last beat entered
    // the drive's write slice to the second after the beat left it. Every
    // waiting run's last beat was therefore in the slice two cycles ago,
    // and the slice holds two beats, so no more than two runs of one drive
    // wait.
    for (genvar d = 0; d < 6; d++) begin : g_drive
        logic       push;
        logic [9:0] push_data;

        always_comb begin
            push      = 1'b0;
            push_data = '0;
            for (int l = 0; l < 6; l++) begin
                if (done_valid[l] && drive_done[l] == 3'(d)) begin
                    push      = 1'b1;
                    push_data = push_data | {done_id[l], done_status[l]};
                end
            end
        end

        pit_fifo #(
            .WIDTH (10),
            .DEPTH (2)
        ) u_waiting (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .push        (push),
            .push_data   (push_data),
            .pop         (port_end_late[d]),
            .head        ({ended_id[d], ended_status[d]}),
            .empty       (),
            .full        (),
            .count       ()
        );
    end

    assign ended_valid = port_end_late;

endmodule
