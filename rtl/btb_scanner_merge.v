// OR of the partial selects of two quarters of a line
module btb_scanner_merge (
    input  wire [147:0] outer,
    input  wire [147:0] inner,
    output wire [147:0] slots
);

    assign slots = outer | inner;

endmodule
