// One 256 x 128 single-port SRAM
module btb_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    fakeram_256x128 memory (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
