// =====================================================================
// lane_choice_probe.svh
// Probe: block rate by drive count and fenced lane
// =====================================================================

// Included at the end of tb/pit_top_tb.sv in a scratch copy of the
// testbench, with "probe", "probe2" and "probe3" added to its run selection.
// +dump prints every drive sector's cycle for lane_choice_slope.py.

  function automatic real block_figure(int busy, output int samples);
    longint first = -1, last = 0, from_cycle, to_cycle;
    real rate = 0.0;
    samples = 0;
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_sector_cycles[lane].items[i]) begin
        if (first < 0 || lane_sector_cycles[lane].items[i] < first) first = lane_sector_cycles[lane].items[i];
        if (lane_sector_cycles[lane].items[i] > last) last = lane_sector_cycles[lane].items[i];
      end
    from_cycle = first + (last - first) / 5;
    to_cycle = last - (last - first) / 5;
    if ($test$plusargs("dump"))
      for (int lane = 0; lane < LANES; lane++)
        foreach (lane_sector_cycles[lane].items[i]) $display("T %0d", lane_sector_cycles[lane].items[i] - first);
    for (int lane = 0; lane < LANES; lane++) begin
      longint lo = -1, hi = 0; int n = 0;
      foreach (lane_sector_cycles[lane].items[i]) begin
        longint at = lane_sector_cycles[lane].items[i];
        if (at < from_cycle || at > to_cycle) continue;
        if (lo < 0) lo = at;
        hi = at; n++;
      end
      if (n >= 2) begin rate += real'(n - 1) / real'(hi - lo); samples += n - 1; end
    end
    return (rate > 0.0) ? real'(busy) / rate : 0.0;
  endfunction

  task automatic probe_phase(input string name, input int busy);
    int samples; real fig;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sector_cycles[lane].items.delete();
      lane_sector_cycles[lane].times.delete();
    end
    measuring = 1'b1;
    wait_quiet(200000, {name, "_done"});
    measuring = 1'b0;
    fig = block_figure(busy, samples);
    $display("PROBE %-28s %7.1f (%0d sectors)", name, fig, samples);
  endtask

  task automatic fresh_case(input int drives, input int strip_log2, input bit [5:0] enable);
    reset_block();
    geometry = '{6, 3};
    lane_enable = 6'h3F;
    lane_enable_allowed = 6'h3F;
    if (enable != 6'h3F) set_lane_enable(enable);
    set_geometry(drives, strip_log2);
  endtask

  task automatic test_probe();
    bit [63:0] base = 64'h10_0000;
    watchdog_us = 8000.0;
    set_traffic(0, 0, 0, 0, 0, 1'b0);
    ack_delay_min = 8; ack_delay_max = 8; read_latency = 100;
    fresh_drives(POLICY_VALID);
    for (int d = 1; d <= 5; d++) begin
      fresh_case(d, 3, 6'h3F);
      for (int i = 0; i < 60 * d; i++) send_range(base + 64'(8 * i), 8);
      probe_phase($sformatf("d%0d_one_run", d), d);
      base += 64'h1_0000;
      fresh_case(d, 3, 6'h3F);
      for (int i = 0; i < 60; i++) send_range(base + 64'(8 * d * i), 8 * d);
      probe_phase($sformatf("d%0d_one_each", d), d);
      base += 64'h1_0000;
    end
    for (int off = 0; off < 6; off++) begin
      fresh_case(6, 3, 6'h3F & ~(6'd1 << off));
      for (int i = 0; i < 300; i++) send_range(base + 64'(8 * i), 8);
      probe_phase($sformatf("off%0d_one_run", off), 5);
      base += 64'h1_0000;
      fresh_case(6, 3, 6'h3F & ~(6'd1 << off));
      for (int i = 0; i < 60; i++) send_range(base + 64'(48 * i), 48);
      probe_phase($sformatf("off%0d_six_runs", off), 5);
      base += 64'h1_0000;
      fresh_case(6, 6, 6'h3F & ~(6'd1 << off));
      for (int i = 0; i < 8; i++) send_range(base + 64'(384 * i), 384);
      probe_phase($sformatf("off%0d_eight", off), 5);
      base += 64'h1_0000;
    end
  endtask

  task automatic test_probe2();
    bit [63:0] base = 64'h10_0000;
    int d;
    bit [5:0] en;
    watchdog_us = 8000.0;
    set_traffic(0, 0, 0, 0, 0, 1'b0);
    ack_delay_min = 8; ack_delay_max = 8; read_latency = 100;
    fresh_drives(POLICY_VALID);
    // D 4 and 5 with a lane off, one-run commands
    for (int k = 0; k < 3; k++) begin
      d = (k == 0) ? 4 : (k == 1) ? 5 : 3;
      for (int off = 0; off < 6; off++) begin
        en = 6'h3F & ~(6'd1 << off);
        fresh_case(d, 3, en);
        for (int i = 0; i < 60 * d; i++) send_range(base + 64'(8 * i), 8);
        probe_phase($sformatf("d%0d_off%0d_one_run", d, off), d);
        base += 64'h1_0000;
      end
    end
    // D 6 with two lanes off
    for (int k = 0; k < 4; k++) begin
      en = (k == 0) ? 6'h3C : (k == 1) ? 6'h2D : (k == 2) ? 6'h1B : 6'h36;
      fresh_case(6, 3, en);
      for (int i = 0; i < 240; i++) send_range(base + 64'(8 * i), 8);
      probe_phase($sformatf("d6_en%h_one_run", en), 4);
      base += 64'h1_0000;
      fresh_case(6, 3, en);
      for (int i = 0; i < 40; i++) send_range(base + 64'(48 * i), 48);
      probe_phase($sformatf("d6_en%h_six_runs", en), 4);
      base += 64'h1_0000;
    end
    // unequal runs: seven strips, D 6 with a lane off, and D 4, D 5
    for (int off = 0; off < 6; off++) begin
      fresh_case(6, 3, 6'h3F & ~(6'd1 << off));
      for (int i = 0; i < 44; i++) send_range(base + 64'(1920 * i + 8 * (i % 6)), 56);
      probe_phase($sformatf("unequal7_off%0d", off), 5);
      base += 64'h10_0000;
    end
    for (int dd = 2; dd <= 5; dd++) begin
      fresh_case(dd, 3, 6'h3F);
      for (int i = 0; i < 44; i++) send_range(base + 64'(1920 * i + 8 * (i % dd)), 8 * dd + 8);
      probe_phase($sformatf("unequal_d%0d", dd), dd);
      base += 64'h10_0000;
    end
    // merged one-sector runs with a lane off and with D 4
    for (int off = 0; off < 6; off += 3) begin
      fresh_case(6, 3, 6'h3F & ~(6'd1 << off));
      for (int j = 0; j < 90; j++) send_range(base + 64'(16 * j + 1), 14);
      probe_phase($sformatf("merged_off%0d", off), 5);
      base += 64'h10_0000;
    end
    fresh_case(4, 3, 6'h3F);
    for (int j = 0; j < 90; j++) send_range(base + 64'(16 * j + 1), 14);
    probe_phase("merged_d4", 4);
  endtask

  task automatic test_probe3();
    bit [63:0] base = 64'h10_0000;
    watchdog_us = 8000.0;
    set_traffic(0, 0, 0, 0, 0, 1'b0);
    ack_delay_min = 8; ack_delay_max = 8; read_latency = 100;
    fresh_drives(POLICY_VALID);
    for (int dd = 2; dd <= 5; dd++)
      for (int off = 0; off < 6; off += 2) begin
        fresh_case(dd, 3, 6'h3F & ~(6'd1 << off));
        for (int i = 0; i < 44; i++) send_range(base + 64'(1920 * i + 8 * (i % dd)), 8 * dd + 8);
        probe_phase($sformatf("unequal_d%0d_off%0d", dd, off), dd);
        base += 64'h10_0000;
      end
  endtask
