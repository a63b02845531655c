module btb (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          lookup_valid,
    input  wire [47:0]   lookup_addr,

    output wire          pred_valid,
    output wire          pred_hit,
    output wire [2:0]    pred_class,
    output wire [3:0]    pred_position,
    output wire [47:0]   pred_target,

    input  wire          fill_valid,
    output wire          fill_ready,
    input  wire [41:0]   fill_addr,
    input  wire [511:0]  fill_data,

    input  wire          reg_clk,
    input  wire          reg_rst_n,
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [7:0]    reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // port stub, replaced by the top RTL
    assign pred_valid = 1'b0;
    assign pred_hit = 1'b0;
    assign pred_class = 3'b0;
    assign pred_position = 4'b0;
    assign pred_target = 48'b0;
    assign fill_ready = 1'b0;
    assign reg_ack = 1'b0;
    assign reg_rdata = 32'b0;
    assign scan_out = 16'b0;

endmodule
