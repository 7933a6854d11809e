// =====================================================================
// lane_rounds_probe.svh
// Probe: unequal and merged runs on fewer lanes than drives
// =====================================================================

// Included after tb/pit_top_tb_tests.svh in a scratch copy of the
// testbench, with "unequal_probe" and "lane_sets_probe" added to its run
// selection. Each case reports through measure_block.

  task automatic test_unequal_probe();
    real figure;
    bit [5:0] lanes;
    watchdog_us = 8000.0;
    lane_rule_check = 1'b0;
    set_traffic(0, 0, 0, 0, 0, 1'b0);
    read_latency = 100;
    fresh_drives(POLICY_VALID);

    // seven- and nine-strip commands, each single lane off
    for (int off = 0; off < 6; off++) begin
      lanes = 6'h3F & ~(6'h01 << off);
      start_lane_case(6, 3, lanes);
      for (int i = 0; i < 50; i++)
        send_range(64'h100_0000 * (off + 1) + 64'(1920 * i + 8 * (i % 6)), 56);
      measure_block($sformatf("A56_off%0d", off), 5, figure);
      start_lane_case(6, 3, lanes);
      for (int i = 0; i < 50; i++)
        send_range(64'h100_0000 * (off + 1) + 64'h80_0000 + 64'(1920 * i + 8 * (i % 6)), 72);
      measure_block($sformatf("A72_off%0d", off), 5, figure);
    end

    // one-run commands merging a drive sector's tail, read latency 0 and 692
    for (int off = 0; off < 6; off++) begin
      lanes = 6'h3F & ~(6'h01 << off);
      for (int slow = 0; slow < 2; slow++) begin
        start_lane_case(6, 3, lanes);
        read_latency = slow ? 692 : 0;
        for (int i = 0; i < 240; i++) begin
          int count = (rng.range(0, 1) == 0) ? 7 : rng.range(1, 7);
          send_range(64'h800_0000 + 64'h10_0000 * off + 64'h8_0000 * slow + 64'(8 * i), count);
        end
        measure_block($sformatf("B%0d_off%0d", slow ? 692 : 0, off), 5, figure);
      end
    end
    read_latency = 100;
  endtask

  // Two to six drives on fewer enabled lanes: equal one-run commands,
  // commands of one strip more than the drives (a first run of two
  // drive sectors), and merged one-run commands at read latency 692
  task automatic test_lane_sets_probe();
    real figure;
    bit [5:0] lanes;
    bit [5:0] sets [$] = '{6'h1E, 6'h2B, 6'h35, 6'h0F, 6'h31, 6'h07, 6'h22, 6'h11, 6'h04};
    int enabled;
    watchdog_us = 8000.0;
    lane_rule_check = 1'b0;
    set_traffic(0, 0, 0, 0, 0, 1'b0);
    fresh_drives(POLICY_VALID);
    for (int drives = 2; drives <= 6; drives++)
      foreach (sets[k]) begin
        lanes = sets[k];
        enabled = $countones(lanes);
        if (enabled >= drives) continue;
        read_latency = 100;
        start_lane_case(drives, 3, lanes);
        for (int i = 0; i < 40 * enabled; i++)
          send_range(64'h100_0000 * drives + 64'h10_0000 * k + 64'(8 * i), 8);
        measure_block($sformatf("d%0d_en%h_one_run", drives, lanes), enabled, figure);
        start_lane_case(drives, 3, lanes);
        for (int i = 0; i < 30; i++)
          send_range(64'h100_0000 * drives + 64'h10_0000 * k + 64'h8_0000 + 64'(1920 * i + 8 * (i % drives)),
                     8 * drives + 8);
        measure_block($sformatf("d%0d_en%h_unequal", drives, lanes), enabled, figure);
        start_lane_case(drives, 3, lanes);
        read_latency = 692;
        for (int i = 0; i < 40 * enabled; i++) begin
          int count = (rng.range(0, 1) == 0) ? 7 : rng.range(1, 7);
          send_range(64'h800_0000 + 64'h100_0000 * drives + 64'h10_0000 * k + 64'(8 * i), count);
        end
        measure_block($sformatf("d%0d_en%h_merged692", drives, lanes), enabled, figure);
      end
    read_latency = 100;
  endtask
