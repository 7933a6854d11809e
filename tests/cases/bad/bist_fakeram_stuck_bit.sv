// =====================================================================
// bist_fakeram_stuck_bit.sv
// SRAM model with one faulty macro instance
// =====================================================================

// Bit 17 of every word of macro 5 (u_buf_o0_hi) in lane 3 is stuck at
// 1. The instance is found by its path, which each simulator prints in
// its own way, so only the two names in it are matched.
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];
    logic [63:0] stuck = '0;

    function automatic bit holds(input string path, input string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        string path;
        path = $sformatf("%m");
        if (holds(path, "u_lane3") && holds(path, "u_buf_o0_hi"))
            stuck[17] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in | stuck;
            rd_out <= mem[addr_in] | stuck;
        end
    end

endmodule
