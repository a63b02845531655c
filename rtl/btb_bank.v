module btb_bank (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [2:0]    scan_in,
    output wire [2:0]    scan_out,

    input  wire          insert_valid,
    input  wire          sweep,
    input  wire [7:0]    insert_set,
    input  wire [31:0]   insert_tag,
    input  wire [3:0]    insert_slot_valid,
    input  wire [3:0]    insert_same_page,
    input  wire [87:0]   insert_slots,

    input  wire          lookup_valid,
    input  wire [31:0]   lookup_tag,
    input  wire [7:0]    lookup_set,
    input  wire [3:0]    lookup_word,

    output wire          result_hit,
    output wire          result_same_page,
    output wire [21:0]   result_slot
);

    // port stub, replaced by the bank RTL
    assign scan_out = 3'b0;
    assign result_hit = 1'b0;
    assign result_same_page = 1'b0;
    assign result_slot = 22'b0;

endmodule
