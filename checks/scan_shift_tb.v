// Scan shift through every chain: a known pattern in at scan_in[i], the same pattern out at scan_out[i]
`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer BITS = 200;

    reg clk = 1'b0;

    // Chain table and design instance, written by checks/scan_chains.tcl
    `include "scan_design.vh"

    // Shift mode runs both clocks at 10 ns, in phase.
    always #5 clk = ~clk;

    // Pattern bit k of chain c, a fixed scramble of both
    function pattern(input integer chain, input integer k);
        reg [31:0] mixed;
        begin
            mixed = k * 32'h9E3779B1 + chain * 32'h85EBCA77;
            pattern = mixed[13] ^ mixed[29];
        end
    endfunction

    integer longest;
    integer chain;
    integer cycle;
    integer errors;
    integer checked;
    reg expected;

    initial begin
        longest = 0;
        errors = 0;
        checked = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] > longest)
                longest = length[chain];

        // Bit k goes in before rising edge k, and leaves the last flop of a
        // chain of length L ahead of edge k + L.
        for (cycle = 1; cycle <= longest + BITS; cycle = cycle + 1) begin
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern(chain, cycle);
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle - length[chain] >= 1 && cycle - length[chain] <= BITS) begin
                    expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("SCAN-SHIFT FAIL: chain %0d (%0d flops): scan_out is %b in shift cycle %0d, expected %b",
                                     chain, length[chain], scan_out[chain], cycle, expected);
                    end
                end
            end
            @(posedge clk);
        end

        if (errors != 0) begin
            $display("SCAN-SHIFT FAIL: %0d of %0d shifted bits wrong", errors, checked);
            $fatal(1);
        end
        $display("SCAN-SHIFT PASS: %0d chains, %0d bits each through up to %0d flops", CHAINS, BITS, longest);
        $finish;
    end

endmodule
