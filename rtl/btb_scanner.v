module btb_scanner #(
    parameter LANES = 16
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [1:0]    scan_in,
    output wire [1:0]    scan_out,

    input  wire          fill_valid,
    input  wire [41:0]   fill_addr,
    input  wire [511:0]  fill_data,
    output wire          fill_ready,
    input  wire          fill_stop,
    input  wire          flush,

    input  wire          line_hold,
    output wire          line_valid,
    output wire [41:0]   line_addr,
    output wire [3:0]    slot_valid,
    output wire [11:0]   slot_class,
    output wire [15:0]   slot_position,
    output wire [39:0]   slot_offset,
    output wire [3:0]    slot_same_page,
    output wire [143:0]  slot_page
);

    // port stub, replaced by the scanner RTL
    assign scan_out = 2'b0;
    assign fill_ready = 1'b0;
    assign line_valid = 1'b0;
    assign line_addr = 42'b0;
    assign slot_valid = 4'b0;
    assign slot_class = 12'b0;
    assign slot_position = 16'b0;
    assign slot_offset = 40'b0;
    assign slot_same_page = 4'b0;
    assign slot_page = 144'b0;

endmodule
