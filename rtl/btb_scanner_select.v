// First-four select, middle part: ORs the partial selects of the line's west
// and east halves into slots 0 to 3 and rebuilds the upper page bits of each
// slot from the line address. The cross-page slots are then moved, in slot
// order, onto the four cross-page lanes, and lanes past the line's last
// cross-page slot stay zero.
module btb_scanner_select (
    input  wire [19:0]  line_high,
    input  wire [147:0] west,
    input  wire [147:0] east,
    output wire [11:0]  slot_class,
    output wire [15:0]  slot_position,
    output wire [39:0]  slot_offset,
    output wire [3:0]   slot_same_page,
    output wire [143:0] cross_page
);

    localparam SLOTS = 4;

    wire [SLOTS*37-1:0] slots = west | east;

    // upper page bits
    wire [19:0] line_high_plus = line_high + 20'd1;
    wire [19:0] line_high_minus = line_high - 20'd1;

    // slot fields
    // Indirect branches and returns (classes 5 to 7) keep offset 0 and count as
    // same-page. Each slot's cross-page flag comes ready from its word, so the
    // lane selects below wait only for the OR of the two halves.
    wire [SLOTS-1:0] cross_slot;
    wire [SLOTS*36-1:0] slot_page;

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_fields
            wire [36:0] fields = slots[37*slot +: 37];
            wire [2:0] branch_class = fields[2:0];
            wire indirect = branch_class[2] & (branch_class[1] | branch_class[0]);
            wire [19:0] page_high = fields[33] ? line_high_plus : fields[34] ? line_high_minus : line_high;

            assign slot_class[3*slot +: 3] = branch_class;
            assign slot_position[4*slot +: 4] = fields[6:3];
            assign slot_offset[10*slot +: 10] = indirect ? 10'b0 : fields[16:7];
            assign slot_same_page[slot] = indirect | fields[35];
            assign cross_slot[slot] = fields[36];
            assign slot_page[36*slot +: 36] = {page_high, fields[32:17]};
        end
    endgenerate

    // cross-page lanes
    // The cross-page slots are a subset of the four slots, so ranking them needs
    // only the four slot flags here rather than a second count along the line.
    // Lane k takes the cross-page slot with exactly k cross-page slots before it.
    wire one_before_three = (cross_slot[0] ^ cross_slot[1] ^ cross_slot[2]) & ~(cross_slot[0] & cross_slot[1] & cross_slot[2]);
    wire two_before_three = ((cross_slot[0] & cross_slot[1]) | (cross_slot[0] & cross_slot[2]) | (cross_slot[1] & cross_slot[2])) & ~(cross_slot[0] & cross_slot[1] & cross_slot[2]);

    wire [SLOTS-1:0] lane0_select;
    wire [SLOTS-1:0] lane1_select;
    wire [SLOTS-1:0] lane2_select;
    wire [SLOTS-1:0] lane3_select;

    assign lane0_select[0] = cross_slot[0];
    assign lane0_select[1] = cross_slot[1] & ~cross_slot[0];
    assign lane0_select[2] = cross_slot[2] & ~cross_slot[1] & ~cross_slot[0];
    assign lane0_select[3] = cross_slot[3] & ~cross_slot[2] & ~cross_slot[1] & ~cross_slot[0];

    assign lane1_select[0] = 1'b0;
    assign lane1_select[1] = cross_slot[1] & cross_slot[0];
    assign lane1_select[2] = cross_slot[2] & (cross_slot[1] ^ cross_slot[0]);
    assign lane1_select[3] = cross_slot[3] & one_before_three;

    assign lane2_select[1:0] = 2'b00;
    assign lane2_select[2] = cross_slot[2] & cross_slot[1] & cross_slot[0];
    assign lane2_select[3] = cross_slot[3] & two_before_three;

    assign lane3_select[2:0] = 3'b000;
    assign lane3_select[3] = &cross_slot;

    wire [4*SLOTS-1:0] lane_select = {lane3_select, lane2_select, lane1_select, lane0_select};

    // lane pages
    reg [SLOTS*36-1:0] lane_page;
    integer lane;
    integer source;

    always @* begin
        lane_page = {SLOTS*36{1'b0}};
        for (lane = 0; lane < SLOTS; lane = lane + 1) begin
            for (source = 0; source < SLOTS; source = source + 1) begin
                lane_page[36*lane +: 36] = lane_page[36*lane +: 36] | ({36{lane_select[4*lane + source]}} & slot_page[36*source +: 36]);
            end
        end
    end

    assign cross_page = lane_page;

endmodule
