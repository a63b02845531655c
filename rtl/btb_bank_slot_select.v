// First valid slot of a row at or after the fetch word
module btb_bank_slot_select (
    input  wire [3:0]   word,
    input  wire [3:0]   slot_valid,
    input  wire [3:0]   slot_same_page,
    input  wire [87:0]  slots,
    output wire         found,
    output wire         same_page,
    output wire [21:0]  slot
);

    wire [3:0] qualify;
    wire [3:0] first;
    wire [21:0] picked [0:3];

    // valid and at or after the word
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : slots_in_row
            assign qualify[index] = slot_valid[index] & (slots[22 * index + 18 : 22 * index + 15] >= word);
            assign picked[index] = slots[22 * index +: 22] & {22{first[index]}};
        end
    endgenerate

    // lowest qualifying slot
    assign first[0] = qualify[0];
    assign first[1] = qualify[1] & ~qualify[0];
    assign first[2] = qualify[2] & ~qualify[1] & ~qualify[0];
    assign first[3] = qualify[3] & ~qualify[2] & ~qualify[1] & ~qualify[0];

    assign found = |qualify;
    assign same_page = |(first & slot_same_page);
    assign slot = picked[0] | picked[1] | picked[2] | picked[3];

endmodule
