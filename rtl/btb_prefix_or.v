// Exclusive prefix OR of 32 bits, log depth. It also gives the prefix OR of
// pairs, which marks the bits with at least two set bits below them.
module btb_prefix_or (
    input  wire [30:0] in,
    output wire [31:0] below,
    output wire [31:0] two_below
);

    // level 0 is the input shifted up by one
    wire [32*6-1:0] level_or;
    wire [32*6-1:0] level_two;

    genvar level;
    genvar k;

    assign level_or[31:0] = {in, 1'b0};
    assign level_two[31:0] = 32'b0;

    generate
        for (level = 0; level < 5; level = level + 1) begin : prefix
            for (k = 0; k < 32; k = k + 1) begin : bit_position
                if (k >= (1 << level)) begin : combine
                    assign level_or[32*(level+1)+k] = level_or[32*level+k] | level_or[32*level+k-(1<<level)];
                    assign level_two[32*(level+1)+k] = level_two[32*level+k] | level_two[32*level+k-(1<<level)] | (level_or[32*level+k] & level_or[32*level+k-(1<<level)]);
                end else begin : pass
                    assign level_or[32*(level+1)+k] = level_or[32*level+k];
                    assign level_two[32*(level+1)+k] = level_two[32*level+k];
                end
            end
        end
    endgenerate

    assign below = level_or[32*5 +: 32];
    assign two_below = level_two[32*5 +: 32];

endmodule
