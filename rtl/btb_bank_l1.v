// Level-one store of the bank: 16 lines in clock-gated flops, replaced in FIFO
// order. The insert port compares the B4 line against every entry, and rewrites
// the matching entry or else the one at the FIFO pointer. The lookup port compares
// the E1 line against every entry and returns the matching entry's header and
// slots, or zeros. Both compares see the entries as they were before this cycle's
// write.
module btb_bank_l1 (
    input  wire         clk,
    input  wire         test_enable,

    input  wire         insert_write,
    input  wire         clear,
    input  wire [39:0]  insert_line,
    input  wire [7:0]   insert_header,
    input  wire [87:0]  insert_slots,
    input  wire [1:0]   insert_way,
    output wire         insert_hit,
    output wire [1:0]   insert_hit_way,

    input  wire         lookup_valid,
    input  wire [39:0]  lookup_line,
    output wire         lookup_hit,
    output wire [7:0]   lookup_header,
    output wire [87:0]  lookup_slots
);

    reg [3:0] fifo_pointer;

    wire [15:0] insert_match;
    wire [15:0] lookup_match;
    wire [15:0] entry_write;
    wire [7:0] header [0:15];
    wire [87:0] slots [0:15];
    wire [1:0] way [0:15];

    // matched headers, slots and ways, OR-combined below
    wire [7:0] header_or [0:16];
    wire [87:0] slots_or [0:16];
    wire [1:0] way_or [0:16];

    assign header_or[0] = 8'd0;
    assign slots_or[0] = 88'd0;
    assign way_or[0] = 2'd0;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : entries
            assign entry_write[index] = insert_write & (insert_hit ? insert_match[index] : fifo_pointer == index);

            btb_bank_entry entry (
                .clk(clk),
                .test_enable(test_enable),
                .write(entry_write[index]),
                .clear(clear),
                .insert_line(insert_line),
                .insert_header(insert_header),
                .insert_slots(insert_slots),
                .insert_way(insert_way),
                .insert_match(insert_match[index]),
                .lookup_line(lookup_line),
                .lookup_match(lookup_match[index]),
                .header(header[index]),
                .slots(slots[index]),
                .way(way[index])
            );

            assign header_or[index + 1] = header_or[index] | (header[index] & {8{lookup_valid & lookup_match[index]}});
            assign slots_or[index + 1] = slots_or[index] | (slots[index] & {88{lookup_valid & lookup_match[index]}});
            assign way_or[index + 1] = way_or[index] | (way[index] & {2{insert_match[index]}});
        end
    endgenerate

    // insert port
    assign insert_hit = |insert_match;
    assign insert_hit_way = way_or[16];

    // FIFO pointer
    always @(posedge clk) begin
        if (clear) begin
            fifo_pointer <= 4'd0;
        end else if (insert_write & ~insert_hit) begin
            fifo_pointer <= fifo_pointer + 4'd1;
        end
    end

    // lookup port
    assign lookup_hit = lookup_valid & (|lookup_match);
    assign lookup_header = header_or[16];
    assign lookup_slots = slots_or[16];

endmodule
