// Four-state reset check: no control output is X or Z once the resets have been applied
`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF = 0.588;
    localparam real REGISTER_HALF = 5.0;
    localparam integer RESET_CYCLES = 4;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;
    reg          lookup_valid = 1'b0;
    reg  [47:0]  lookup_addr = 48'd0;
    reg          fill_valid = 1'b0;
    reg  [41:0]  fill_addr = 42'd0;
    reg  [511:0] fill_data = 512'd0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;

    wire         pred_valid;
    wire         pred_hit;
    wire [2:0]   pred_class;
    wire [3:0]   pred_position;
    wire [47:0]  pred_target;
    wire         fill_ready;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [15:0]  scan_out;

    btb dut (
        .clk(clk),
        .rst_n(rst_n),
        .lookup_valid(lookup_valid),
        .lookup_addr(lookup_addr),
        .pred_valid(pred_valid),
        .pred_hit(pred_hit),
        .pred_class(pred_class),
        .pred_position(pred_position),
        .pred_target(pred_target),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_addr(fill_addr),
        .fill_data(fill_data),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    // The register clock starts 3.3 ns late and keeps no phase to clk.
    always #(CORE_HALF) clk = ~clk;

    initial begin
        #3.3;
        forever #(REGISTER_HALF) reg_clk = ~reg_clk;
    end

    // X and Z watch
    // Each domain is watched from the first cycle after its reset pin rises.
    reg          core_watch = 1'b0;
    reg          register_watch = 1'b0;
    integer      failures = 0;
    integer      core_failures = 0;
    integer      register_failures = 0;
    integer      core_cycle = 0;
    integer      register_cycle = 0;

    always @(negedge clk) begin
        core_cycle = core_cycle + 1;
        if (core_watch && ^{pred_valid, pred_hit, fill_ready} === 1'bx) begin
            failures = failures + 1;
            core_failures = core_failures + 1;
            if (core_failures <= 5)
                $display("FOUR-STATE FAIL: core cycle %0d: pred_valid=%b pred_hit=%b fill_ready=%b",
                         core_cycle, pred_valid, pred_hit, fill_ready);
        end
    end

    always @(negedge reg_clk) begin
        register_cycle = register_cycle + 1;
        if (register_watch && ^reg_ack === 1'bx) begin
            failures = failures + 1;
            register_failures = register_failures + 1;
            if (register_failures <= 5)
                $display("FOUR-STATE FAIL: reg_clk cycle %0d: reg_ack=%b", register_cycle, reg_ack);
        end
    end

    // traffic counts
    integer      lines_taken = 0;
    integer      predictions = 0;
    integer      hits = 0;

    always @(posedge clk) begin
        if (core_watch && fill_valid && fill_ready === 1'b1)
            lines_taken = lines_taken + 1;
        if (core_watch && pred_valid === 1'b1)
            predictions = predictions + 1;
        if (core_watch && pred_valid === 1'b1 && pred_hit === 1'b1)
            hits = hits + 1;
    end

    // register access, four-phase
    task register_access(input write, input [7:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(posedge reg_clk);
            #1;
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < 40) begin
                @(posedge reg_clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("FOUR-STATE FAIL: no reg_ack within 40 reg_clk cycles for address 0x%h", address);
                failures = failures + 1;
            end
            reg_req = 1'b0;
            wait_cycles = 0;
            while (reg_ack !== 1'b0 && wait_cycles < 40) begin
                @(posedge reg_clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    // one line, offered until it is taken
    task offer_line(input [41:0] address, input [511:0] data);
        integer wait_cycles;
        begin
            fill_valid = 1'b1;
            fill_addr = address;
            fill_data = data;
            wait_cycles = 0;
            @(posedge clk);
            while (fill_ready !== 1'b1 && wait_cycles < 600) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            #0.1;
            fill_valid = 1'b0;
        end
    endtask

    // A64 words
    localparam [31:0] NOP = 32'hD503201F;
    localparam [31:0] RET = 32'hD65F03C0;
    localparam [31:0] BR_X1 = 32'hD61F0020;

    function [31:0] branch(input [2:0] kind, input [25:0] immediate);
        case (kind)
            3'd0: branch = 32'h54000000 | {8'd0, immediate[18:0], 5'd1};
            3'd1: branch = 32'h34000000 | {8'd0, immediate[18:0], 5'd2};
            3'd2: branch = 32'h36000000 | {13'd0, immediate[13:0], 5'd3};
            3'd3: branch = 32'h14000000 | {6'd0, immediate};
            default: branch = 32'h94000000 | {6'd0, immediate};
        endcase
    endfunction

    // A line of NOPs with a few branches. Every third line holds a far BL,
    // which needs a page-table entry.
    function [511:0] make_line(input integer n);
        integer word;
        reg [511:0] data;
        begin
            for (word = 0; word < 16; word = word + 1)
                data[32 * word +: 32] = NOP;
            data[32 * (n % 4) +: 32] = branch(n % 5, 26'd40 + n);
            data[32 * 6 +: 32] = branch(3, 26'h3FFFFF0);
            data[32 * 9 +: 32] = (n % 3 == 0) ? branch(4, 26'h0100000 + n) : RET;
            data[32 * 13 +: 32] = BR_X1;
            make_line = data;
        end
    endfunction

    integer cycle;
    integer line;
    integer wait_cycles;

    initial begin
        // A few cycles with every flop unknown and both resets high
        repeat (5) @(posedge clk);

        // Both resets at their minimum length, each edge between two rising
        // edges of its clock
        fork
            begin
                #0.2 rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge clk);
                #0.2 rst_n = 1'b1;
                @(posedge clk);
                #0.2 core_watch = 1'b1;
            end
            begin
                @(posedge reg_clk);
                #1 reg_rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge reg_clk);
                #1 reg_rst_n = 1'b1;
                @(posedge reg_clk);
                #1 register_watch = 1'b1;
            end
        join

        // Lookups during the sweep, which miss
        repeat (4) @(posedge clk);
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            #0.1;
            lookup_valid = cycle[0];
            lookup_addr = {36'h0000123 + cycle, 12'd0};
            @(posedge clk);
        end
        #0.1 lookup_valid = 1'b0;

        // Registers: enable on, counters cleared, busy read back
        register_access(1'b1, 8'h00, 32'h1);
        register_access(1'b1, 8'h08, 32'h0);
        register_access(1'b0, 8'h04, 32'h0);

        // Wait for the end of the sweep
        wait_cycles = 0;
        while (fill_ready !== 1'b1 && wait_cycles < 600) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (fill_ready !== 1'b1) begin
            $display("FOUR-STATE FAIL: fill_ready did not rise within 600 cycles of the register accesses");
            failures = failures + 1;
        end

        // Lines into all four banks, then lookups of each, with a lookup in every
        // other cycle during the fills as well
        for (line = 0; line < 12; line = line + 1) begin
            lookup_valid = line[0];
            lookup_addr = {36'h0000123, 2'd0, line[3:0], 6'd0};
            offer_line({36'h0000123, 2'd0, line[3:0]}, make_line(line));
        end
        lookup_valid = 1'b0;
        repeat (10) @(posedge clk);
        for (line = 0; line < 12; line = line + 1) begin
            #0.1;
            lookup_valid = 1'b1;
            lookup_addr = {36'h0000123, 2'd0, line[3:0], 6'd0};
            @(posedge clk);
        end
        #0.1 lookup_valid = 1'b0;
        repeat (10) @(posedge clk);

        // Counters read back, then an invalidate with lookups during its sweep
        register_access(1'b0, 8'h08, 32'h0);
        register_access(1'b0, 8'h0C, 32'h0);
        register_access(1'b1, 8'h04, 32'h1);
        for (cycle = 0; cycle < 30; cycle = cycle + 1) begin
            #0.1;
            lookup_valid = 1'b1;
            lookup_addr = {36'h0000123, 2'd0, cycle[3:0], 6'd0};
            @(posedge clk);
        end
        #0.1 lookup_valid = 1'b0;
        repeat (20) @(posedge clk);

        // Verdict
        if (lines_taken == 0 || predictions == 0) begin
            $display("FOUR-STATE FAIL: the traffic did not run (%0d lines taken, %0d predictions)",
                     lines_taken, predictions);
            failures = failures + 1;
        end
        $display("four-state: %0d lines taken, %0d predictions, %0d hits, %0d core cycles",
                 lines_taken, predictions, hits, core_cycle);
        if (failures != 0) begin
            $display("FOUR-STATE FAIL: %0d unknown or missing control outputs after reset", failures);
            $fatal(1);
        end
        $display("FOUR-STATE PASS: pred_valid, pred_hit, fill_ready and reg_ack known after reset");
        $finish;
    end

endmodule
