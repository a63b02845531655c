// One L1 entry with its two line compares
module btb_bank_entry (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         write,
    input  wire         clear,

    input  wire [39:0]  insert_line,
    input  wire [7:0]   insert_header,
    input  wire [87:0]  insert_slots,
    input  wire [1:0]   insert_way,
    output wire         insert_match,

    input  wire [39:0]  lookup_line,
    output wire         lookup_match,

    output wire [7:0]   header,
    output wire [87:0]  slots,
    output wire [1:0]   way
);

    wire gated_clk;

    reg valid;
    reg [39:0] line;
    reg [7:0] stored_header;
    reg [87:0] stored_slots;
    reg [1:0] stored_way;

    // entry valid
    always @(posedge clk) begin
        if (clear) begin
            valid <= 1'b0;
        end else if (write) begin
            valid <= 1'b1;
        end
    end

    // entry contents
    btb_clock_gate gate (
        .clk(clk),
        .enable(write),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        line <= insert_line;
        stored_header <= insert_header;
        stored_slots <= insert_slots;
        stored_way <= insert_way;
    end

    // compares
    assign insert_match = valid & (line == insert_line);
    assign lookup_match = valid & (line == lookup_line);

    assign header = stored_header;
    assign slots = stored_slots;
    assign way = stored_way;

endmodule
