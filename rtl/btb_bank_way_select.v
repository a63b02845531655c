// E3 choice of the line and slot that answer a lookup. A way hits when it was read,
// its row holds a valid slot and its tag matches. The L1 entry wins over every
// way, and among hitting ways the newest wins, which is the first going back from
// the set's round-robin counter. Each row's slot is chosen in parallel with the tag
// compares, so only the way choice follows the SRAM outputs' compare.
module btb_bank_way_select (
    input  wire [31:0]  tag,
    input  wire [3:0]   word,
    input  wire [1:0]   counter,
    input  wire [3:0]   way_read,
    input  wire [511:0] rows,

    input  wire         l1_hit,
    input  wire [7:0]   l1_header,
    input  wire [87:0]  l1_slots,

    output wire         found,
    output wire         same_page,
    output wire [21:0]  slot
);

    wire [3:0] way_hit;
    wire [3:0] way_pick;
    wire [3:0] way_found;
    wire [3:0] way_same_page;
    wire [21:0] way_slot [0:3];
    wire [1:0] rank [0:3];
    wire [3:0] ahead [0:3];

    wire l2_found;
    wire l2_same_page;
    wire [21:0] l2_slot;
    wire l1_found;
    wire l1_same_page;
    wire [21:0] l1_slot;

    genvar way;
    genvar other;
    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            localparam [1:0] WAY = way;

            // tag compare
            assign way_hit[way] = way_read[way] & (|rows[128 * way + 127 : 128 * way + 124]) & (rows[128 * way + 119 : 128 * way + 88] == tag);

            // slot of this way's row
            btb_bank_slot_select slot_select (
                .word(word),
                .slot_valid(rows[128 * way + 127 : 128 * way + 124]),
                .slot_same_page(rows[128 * way + 123 : 128 * way + 120]),
                .slots(rows[128 * way + 87 : 128 * way]),
                .found(way_found[way]),
                .same_page(way_same_page[way]),
                .slot(way_slot[way])
            );

            // rank 0 is the way just before the counter, the newest
            assign rank[way] = counter - 2'd1 - WAY;

            for (other = 0; other < 4; other = other + 1) begin : others
                assign ahead[way][other] = rank[other] < rank[way];
            end

            assign way_pick[way] = way_hit[way] & ~(|(way_hit & ahead[way]));
        end
    endgenerate

    // newest hitting way
    assign l2_found = |(way_pick & way_found);
    assign l2_same_page = |(way_pick & way_same_page);
    assign l2_slot = (way_slot[0] & {22{way_pick[0]}}) | (way_slot[1] & {22{way_pick[1]}}) | (way_slot[2] & {22{way_pick[2]}}) | (way_slot[3] & {22{way_pick[3]}});

    // L1 entry
    btb_bank_slot_select l1_slot_select (
        .word(word),
        .slot_valid(l1_header[7:4]),
        .slot_same_page(l1_header[3:0]),
        .slots(l1_slots),
        .found(l1_found),
        .same_page(l1_same_page),
        .slot(l1_slot)
    );

    // L1 before L2
    assign found = l1_hit ? l1_found : l2_found;
    assign same_page = l1_hit ? l1_same_page : l2_same_page;
    assign slot = l1_hit ? l1_slot : l2_slot;

endmodule
