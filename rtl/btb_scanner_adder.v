// Sklansky prefix adder with the carry out and the carry into bit SPLIT
module btb_scanner_adder #(
    parameter WIDTH = 14,
    parameter SPLIT = 10
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum,
    output wire             carry_split,
    output wire             carry_out
);

    reg [WIDTH-1:0] group_generate;
    reg [WIDTH-1:0] group_propagate;
    integer span;
    integer bit_index;

    // prefix tree
    // A bit in the upper half of a block of 2*span bits takes the group from the
    // top bit of the lower half. That bit is not written in the same level, so
    // each level can update in place.
    always @* begin
        group_generate = a & b;
        group_propagate = a ^ b;
        for (span = 1; span < WIDTH; span = span * 2) begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if ((bit_index / span) % 2 == 1) begin
                    group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - bit_index % span - 1]);
                    group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - bit_index % span - 1];
                end
            end
        end
    end

    // carries
    assign carry_split = group_generate[SPLIT-1];
    assign carry_out = group_generate[WIDTH-1];
    assign sum = (a ^ b) ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
