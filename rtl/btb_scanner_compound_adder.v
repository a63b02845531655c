// Sklansky prefix adder giving both a + b and a + b + 1
module btb_scanner_compound_adder #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] sum_plus,
    output wire             carry_out,
    output wire             carry_out_plus
);

    reg [WIDTH-1:0] group_generate;
    reg [WIDTH-1:0] group_propagate;
    integer span;
    integer bit_index;

    // prefix tree, as in btb_scanner_adder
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

    // carries with a carry in of 0 and of 1
    wire [WIDTH-1:0] carry = {group_generate[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_plus = {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};

    assign sum = (a ^ b) ^ carry;
    assign sum_plus = (a ^ b) ^ carry_plus;
    assign carry_out = group_generate[WIDTH-1];
    assign carry_out_plus = group_generate[WIDTH-1] | group_propagate[WIDTH-1];

endmodule
