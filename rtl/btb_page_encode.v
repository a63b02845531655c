// One-hot to binary page-table pointer
module btb_page_encode (
    input  wire [31:0] entry,
    output wire [4:0]  pointer
);

    assign pointer[0] = |(entry & 32'hAAAAAAAA);
    assign pointer[1] = |(entry & 32'hCCCCCCCC);
    assign pointer[2] = |(entry & 32'hF0F0F0F0);
    assign pointer[3] = |(entry & 32'hFF00FF00);
    assign pointer[4] = |(entry & 32'hFFFF0000);

endmodule
