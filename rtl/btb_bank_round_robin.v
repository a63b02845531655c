// Round-robin way counters, one per set, in flops
module btb_bank_round_robin (
    input  wire         clk,

    input  wire [7:0]   insert_set,
    input  wire         advance,
    input  wire         clear,
    output wire [1:0]   insert_counter,

    input  wire [7:0]   lookup_set,
    output wire [1:0]   lookup_counter
);

    reg [1:0] counter [0:255];

    assign insert_counter = counter[insert_set];
    assign lookup_counter = counter[lookup_set];

    always @(posedge clk) begin
        if (clear) begin
            counter[insert_set] <= 2'd0;
        end else if (advance) begin
            counter[insert_set] <= insert_counter + 2'd1;
        end
    end

endmodule
