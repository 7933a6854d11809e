// =====================================================================
// pit_top_reset_skew_tb.sv
// Top testbench with a late core reset synchroniser
// =====================================================================

`timescale 1ns/1ps

module pit_top_reset_skew_tb;

  pit_top_tb bench ();

  // ===================================================================
  // Late core synchroniser
  // ===================================================================

  // The first stage of the core synchroniser is held low over one more
  // core edge after each release of core_rst_n. A release that reaches
  // this stage just after an edge, and the other flops of the pin just
  // before it, leaves the core logic one cycle longer in reset than any
  // other copy of the pin.
  always @(posedge bench.core_rst_n) begin
    force bench.dut.u_core_reset_sync.stage1 = 1'b0;
    @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    release bench.dut.u_core_reset_sync.stage1;
    @(posedge bench.core_clk);
    @(posedge bench.core_clk);
    if (bench.core_rst_n)
      bench.check(!bench.dut.u_core_reset_sync.rst_n, "core_synchroniser_late",
                  "output high two edges after release");
  end

  // ===================================================================
  // Ports closed while the core logic is in reset
  // ===================================================================

  always @(posedge bench.core_clk) begin
    if (!bench.dut.u_core_reset_sync.rst_n)
      bench.watch(bench.hst_tready == '0 && bench.drd_tready == '0 && bench.dwr_tvalid == '0
                  && !bench.cmd_req_ready && !bench.cmd_run_valid && !bench.cmd_ack_ready && !bench.cmd_sts_valid,
                  "ports_closed_in_core_reset",
                  $sformatf("core synchroniser low with hst_tready %b drd_tready %b dwr_tvalid %b req_ready %b run_valid %b ack_ready %b sts_valid %b",
                            bench.hst_tready, bench.drd_tready, bench.dwr_tvalid, bench.cmd_req_ready,
                            bench.cmd_run_valid, bench.cmd_ack_ready, bench.cmd_sts_valid));
  end

endmodule
