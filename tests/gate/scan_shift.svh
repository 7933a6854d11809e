// =====================================================================
// scan_shift.svh
// Shift, unload and compare of every scan chain
// =====================================================================

// The bench includes this after scan_chains.svh, with the netlist as
// dut and scan_clk, scan_in and scan_out of CHAINS bits.

// ---------------------------------------------------------------------
// Pattern
// ---------------------------------------------------------------------
// A walking one in zeros, a walking zero in ones, then random bits. The
// shift is long enough that every chain unloads its whole walk and at
// least LONGEST random bits. Every flop is read in place after each of
// the last LOADS cycles, when the chains hold random bits only, so that
// two flops swapped against the chain file are missed with a chance of
// 2^-LOADS.
localparam int  WALK   = 64;
localparam int  CYCLES = WALK + 2 * LONGEST;
localparam int  LOADS  = 8;
localparam real PERIOD = 10.0;
localparam int  REPORT = 10;

logic [CHAINS-1:0] stream_in  [CYCLES];
logic [CHAINS-1:0] stream_out [CYCLES + 1];
int                loaded    = 0;
int                misplaced = 0;

function automatic logic walk_bit(input int cycle);
    if (cycle < WALK / 2)
        return cycle == 8;
    return cycle != WALK / 2 + 8;
endfunction

// ---------------------------------------------------------------------
// Compare
// ---------------------------------------------------------------------
// Unload sample u, taken before rising edge u, holds load bit u - length.
function automatic int differences(input int chain, input int length, input bit invert);
    int count = 0;
    for (int sample = length; sample <= CYCLES; sample++)
        if (stream_out[sample][chain] !== (stream_in[sample - length][chain] ^ invert))
            count++;
    return count;
endfunction

function automatic int first_difference(input int chain, input int length, input bit invert);
    for (int sample = length; sample <= CYCLES; sample++)
        if (stream_out[sample][chain] !== (stream_in[sample - length][chain] ^ invert))
            return sample;
    return -1;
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
// Shift
// ---------------------------------------------------------------------
initial begin
    int failed_chains;

    failed_chains = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
        for (int chain = 0; chain < CHAINS; chain++)
            stream_in[cycle][chain] = cycle < WALK ? walk_bit(cycle) : 1'($urandom);

    // Scan input and unload sample 2 ns before each rising edge
    #(5 * PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
        #(PERIOD / 2 - 2.0);
        stream_out[cycle] = scan_out;
        scan_in = stream_in[cycle];
        #2.0 scan_clk = 1'b1;
        #(PERIOD / 2) scan_clk = 1'b0;
        loaded = cycle + 1;
        if (loaded > CYCLES - LOADS)
            check_flops();
    end
    #(PERIOD / 2 - 2.0);
    stream_out[CYCLES] = scan_out;

    // Chains at the ports
    for (int chain = 0; chain < CHAINS; chain++) begin
        int misses;
        misses = differences(chain, LENGTH[chain], INVERT[chain]);
        if (misses == 0) begin
            $display("scan: chain %0d length %0d, output %s, %0d bits intact",
                     chain, LENGTH[chain], INVERT[chain] ? "inverted" : "true", CYCLES + 1 - LENGTH[chain]);
        end else begin
            int found;
            bit found_invert;
            found = -1;
            found_invert = 1'b0;
            failed_chains++;
            for (int length = LENGTH[chain] - 32; length <= LENGTH[chain] + 32 && found < 0; length++)
                for (int invert = 0; invert < 2 && found < 0; invert++)
                    if (length > 0 && differences(chain, length, invert) == 0) begin
                        found = length;
                        found_invert = invert;
                    end
            if (found >= 0)
                $display("scan: chain %0d FAIL length %0d output %s, chain file gives %0d output %s",
                         chain, found, found_invert ? "inverted" : "true",
                         LENGTH[chain], INVERT[chain] ? "inverted" : "true");
            else
                $display("scan: chain %0d FAIL pattern broken, %0d of %0d bits differ, first at cycle %0d",
                         chain, misses, CYCLES + 1 - LENGTH[chain],
                         first_difference(chain, LENGTH[chain], INVERT[chain]));
        end
    end

    // Flops in their places
    if (misplaced != 0)
        $display("scan: FAIL %0d reads of a flop in place differ over %0d loads", misplaced, LOADS);
    else
        $display("scan: every flop holds its bit in each of %0d loads", LOADS);

    if (failed_chains != 0 || misplaced != 0)
        $display("SCAN FAIL %0d of %0d chains, %0d reads in place differ, %0d shift cycles",
                 failed_chains, CHAINS, misplaced, CYCLES);
    else
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
end
