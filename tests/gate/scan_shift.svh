// =====================================================================
// scan_shift.svh
// Load, capture, unload and compare of every scan chain
// =====================================================================

// The bench includes this after scan_chains.svh, with the netlist as
// dut, scan_clk, test_mode and scan_en as single bits and scan_in and
// scan_out of CHAINS bits, all at 0 at the start.

// ---------------------------------------------------------------------
// Pattern and tester timing
// ---------------------------------------------------------------------
// A walking one in zeros, a walking zero in ones, then random bits. The
// load is long enough that every chain unloads its whole walk and at
// least LONGEST random bits. Every flop is read in place after each of
// the last LOADS cycles, when the chains hold random bits only, so that
// two flops swapped against the chain file are missed with a chance of
// 2^-LOADS. After the capture a second pattern flushes the chains,
// long enough to push the whole walk through the longest one.
localparam int  WALK   = 64;
localparam int  CYCLES = WALK + 2 * LONGEST;
localparam int  FLUSH  = WALK + LONGEST;
localparam int  LOADS  = 8;
localparam real PERIOD = 10.0;
localparam real DRIVE  = 2.0;
localparam real SAMPLE = 2.0;
localparam int  REPORT = 10;

logic [CHAINS-1:0] stream_in  [CYCLES];
logic [CHAINS-1:0] stream_out [CYCLES + 1];
logic [CHAINS-1:0] flush_in   [FLUSH];
logic [CHAINS-1:0] flush_out  [FLUSH + 1];
bit                chain_failed [CHAINS];
int                loaded    = 0;
int                misplaced = 0;

function automatic logic walk_bit(input int cycle);
    if (cycle < WALK / 2)
        return cycle == 8;
    return cycle != WALK / 2 + 8;
endfunction

// ---------------------------------------------------------------------
// scan_en timing
// ---------------------------------------------------------------------
// The shift constraints time scan_en on scan_clk with an input delay of
// 40% of the period and hold it low outside test. A change later than
// that fails the run even where this zero-delay simulation still
// shifts, because the signed-off paths allow no more.
localparam real WINDOW = 0.4 * PERIOD;

realtime last_rise     = -1.0;
realtime last_change   = -1.0e9;
int      timing_errors = 0;

task automatic timing_error(input string message);
    timing_errors++;
    if (timing_errors <= REPORT) begin
        $display("scan: FAIL %s, at %0.1f ns", message, $realtime);
        $error("scan_en outside the tester's window");
    end
endtask

always @(posedge scan_clk) begin
    if ($realtime - last_change < PERIOD - WINDOW)
        timing_error($sformatf("scan_en stable %0.1f ns before a rising edge of scan_clk, %0.1f ns needed",
                               $realtime - last_change, PERIOD - WINDOW));
    last_rise = $realtime;
end

always @(scan_en) begin
    if (test_mode !== 1'b1)
        timing_error("scan_en changed while test_mode is low");
    else if (last_rise >= 0.0 && $realtime - last_rise > WINDOW)
        timing_error($sformatf("scan_en changed %0.1f ns after a rising edge of scan_clk, %0.1f ns allowed",
                               $realtime - last_rise, WINDOW));
    last_change = $realtime;
end

always @(test_mode or scan_en) begin
    if (test_mode !== 1'b1 && scan_en !== 1'b0)
        timing_error("scan_en high while test_mode is low");
end

// ---------------------------------------------------------------------
// Compare
// ---------------------------------------------------------------------
// Unload sample u, taken before rising edge u of a phase, holds bit
// u - length of that phase's input.
function automatic logic sample_bit(input bit flush, input int sample, input int chain);
    return flush ? flush_out[sample][chain] : stream_out[sample][chain];
endfunction

function automatic logic input_bit(input bit flush, input int cycle, input int chain);
    return flush ? flush_in[cycle][chain] : stream_in[cycle][chain];
endfunction

function automatic int differences(input bit flush, input int chain, input int length, input bit invert);
    int count = 0;
    for (int sample = length; sample <= (flush ? FLUSH : CYCLES); sample++)
        if (sample_bit(flush, sample, chain) !== (input_bit(flush, sample - length, chain) ^ invert))
            count++;
    return count;
endfunction

function automatic int first_difference(input bit flush, input int chain, input int length, input bit invert);
    for (int sample = length; sample <= (flush ? FLUSH : CYCLES); sample++)
        if (sample_bit(flush, sample, chain) !== (input_bit(flush, sample - length, chain) ^ invert))
            return sample;
    return -1;
endfunction

// Chains at the ports, for one phase
function automatic void compare_chains(input bit flush);
    string phase = flush ? " after capture," : "";
    for (int chain = 0; chain < CHAINS; chain++) begin
        int misses;
        int samples;
        samples = (flush ? FLUSH : CYCLES) + 1 - LENGTH[chain];
        misses = differences(flush, chain, LENGTH[chain], INVERT[chain]);
        if (misses == 0) begin
            $display("scan: chain %0d%s length %0d, output %s, %0d bits intact",
                     chain, phase, LENGTH[chain], INVERT[chain] ? "inverted" : "true", samples);
        end else begin
            int found;
            bit found_invert;
            found = -1;
            found_invert = 1'b0;
            chain_failed[chain] = 1'b1;
            for (int length = LENGTH[chain] - 32; length <= LENGTH[chain] + 32 && found < 0; length++)
                for (int invert = 0; invert < 2 && found < 0; invert++)
                    if (length > 0 && differences(flush, chain, length, invert) == 0) begin
                        found = length;
                        found_invert = invert;
                    end
            if (found >= 0)
                $display("scan: chain %0d FAIL%s length %0d output %s, chain file gives %0d output %s",
                         chain, phase, found, found_invert ? "inverted" : "true",
                         LENGTH[chain], INVERT[chain] ? "inverted" : "true");
            else
                $display("scan: chain %0d FAIL%s pattern broken, %0d of %0d bits differ, first at cycle %0d",
                         chain, phase, misses, samples,
                         first_difference(flush, chain, LENGTH[chain], INVERT[chain]));
        end
    end
endfunction

// After n shift cycles the flop at position p holds load bit n - 1 - p,
// inverted by every QN and inverter up to its own output.
task automatic check_flop(input int chain, input int position, input bit parity,
                          input logic value, input string name);
    logic expected;
    expected = stream_in[loaded - 1 - position][chain] ^ parity;
    if (value !== expected) begin
        misplaced++;
        if (misplaced <= REPORT)
            $display("scan: chain %0d position %0d holds %b, %b expected, after %0d cycles, at %s",
                     chain, position, value, expected, loaded, name);
    end
endtask

// ---------------------------------------------------------------------
// Tester sequence
// ---------------------------------------------------------------------
initial begin
    int failed_chains;
    bit capture_missed;
    int captured;
    int unknown;
    int flops;

    for (int cycle = 0; cycle < CYCLES; cycle++)
        for (int chain = 0; chain < CHAINS; chain++)
            stream_in[cycle][chain] = cycle < WALK ? walk_bit(cycle) : 1'($urandom);
    for (int cycle = 0; cycle < FLUSH; cycle++)
        for (int chain = 0; chain < CHAINS; chain++)
            flush_in[cycle][chain] = cycle < WALK ? walk_bit(cycle) : 1'($urandom);

    // Test mode first, with the clocks stopped, then shift
    #(PERIOD) test_mode = 1'b1;
    #(PERIOD) scan_en = 1'b1;
    scan_in = stream_in[0];
    #(3 * PERIOD);

    // Load. The tester drives its inputs DRIVE after each rising edge
    // and samples the outputs SAMPLE before the next one. scan_en falls
    // after the last shift edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
        #(PERIOD / 2 - SAMPLE) stream_out[cycle] = scan_out;
        #(SAMPLE) scan_clk = 1'b1;
        if (cycle < CYCLES - 1)
            scan_in <= #(DRIVE) stream_in[cycle + 1];
        else
            scan_en <= #(DRIVE) 1'b0;
        #(PERIOD / 2) scan_clk = 1'b0;
        loaded = cycle + 1;
        if (loaded > CYCLES - LOADS)
            check_flops();
    end

    // One capture edge, then shift again
    #(PERIOD / 2 - SAMPLE) stream_out[CYCLES] = scan_out;
    #(SAMPLE) scan_clk = 1'b1;
    scan_en <= #(DRIVE) 1'b1;
    scan_in <= #(DRIVE) flush_in[0];
    #(PERIOD / 2) scan_clk = 1'b0;

    // Unload and flush, then scan_en low after the last edge
    for (int cycle = 0; cycle < FLUSH; cycle++) begin
        #(PERIOD / 2 - SAMPLE) flush_out[cycle] = scan_out;
        #(SAMPLE) scan_clk = 1'b1;
        if (cycle < FLUSH - 1)
            scan_in <= #(DRIVE) flush_in[cycle + 1];
        else
            scan_en <= #(DRIVE) 1'b0;
        #(PERIOD / 2) scan_clk = 1'b0;
    end
    #(PERIOD / 2 - SAMPLE) flush_out[FLUSH] = scan_out;

    // Test mode off with the clock stopped
    #(PERIOD) test_mode = 1'b0;
    #(PERIOD);

    // Chains at the ports, before and after the capture
    compare_chains(1'b0);
    compare_chains(1'b1);
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++)
        failed_chains += chain_failed[chain];

    // Flops in their places
    if (misplaced != 0)
        $display("scan: FAIL %0d reads of a flop in place differ over %0d loads", misplaced, LOADS);
    else
        $display("scan: every flop holds its bit in each of %0d loads", LOADS);

    // The unload's first samples hold the captured state. Had the capture
    // edge shifted instead, sample u of chain c would be load bit
    // CYCLES + 1 + u - length, the last load bit held on scan_in.
    captured = 0;
    unknown  = 0;
    flops    = 0;
    for (int chain = 0; chain < CHAINS; chain++)
        for (int sample = 0; sample < LENGTH[chain]; sample++) begin
            int index;
            index = CYCLES + 1 + sample - LENGTH[chain];
            flops++;
            if ($isunknown(flush_out[sample][chain]))
                unknown++;
            else if (flush_out[sample][chain] !== (stream_in[index < CYCLES ? index : CYCLES - 1][chain] ^ INVERT[chain]))
                captured++;
        end
    capture_missed = captured + unknown == 0;
    if (capture_missed) begin
        $display("scan: FAIL the capture edge shifted every chain, so scan_en does not reach the flops");
    end else begin
        $display("scan: capture changed %0d of %0d flops from a shift, %0d more unknown",
                 captured, flops, unknown);
    end

    if (timing_errors == 0)
        $display("scan: scan_en changed only in test mode, within %0.1f ns after a rising edge", WINDOW);

    if (failed_chains != 0 || misplaced != 0 || capture_missed || timing_errors != 0)
        $display("SCAN FAIL %0d of %0d chains, %0d reads in place differ, %0d scan_en timing errors,%s %0d clock cycles",
                 failed_chains, CHAINS, misplaced, timing_errors, capture_missed ? " no capture," : "",
                 CYCLES + 1 + FLUSH);
    else
        $display("SCAN PASS %0d chains, load, capture and unload, %0d clock cycles", CHAINS, CYCLES + 1 + FLUSH);
    $finish;
end
