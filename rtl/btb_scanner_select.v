// First-four select: packs the ranked branches of a line into slots 0 to 3. Each
// word carries a one-hot slot select from S1, so slot k is an AND-OR multiplexer
// over the sixteen words. The upper page bits of a slot are then rebuilt from
// the line address and the word's page increment or decrement.
module btb_scanner_select (
    input  wire [19:0]  line_high,
    input  wire [63:0]  word_slot_select,
    input  wire [47:0]  word_class,
    input  wire [415:0] word_target,
    input  wire [15:0]  word_page_increment,
    input  wire [15:0]  word_page_decrement,
    input  wire [15:0]  word_same_page,
    output reg  [11:0]  slot_class,
    output reg  [15:0]  slot_position,
    output wire [39:0]  slot_offset,
    output wire [3:0]   slot_same_page,
    output wire [143:0] slot_page
);

    localparam WORDS = 16;
    localparam SLOTS = 4;

    // AND-OR multiplexer
    reg [SLOTS*26-1:0] slot_target;
    reg [SLOTS-1:0] slot_increment;
    reg [SLOTS-1:0] slot_decrement;
    reg [SLOTS-1:0] slot_word_same_page;
    integer slot;
    integer word;

    always @* begin
        slot_class = 12'b0;
        slot_position = 16'b0;
        slot_target = {SLOTS*26{1'b0}};
        slot_increment = {SLOTS{1'b0}};
        slot_decrement = {SLOTS{1'b0}};
        slot_word_same_page = {SLOTS{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (word = 0; word < WORDS; word = word + 1) begin
                slot_class[3*slot +: 3] = slot_class[3*slot +: 3] | ({3{word_slot_select[4*word + slot]}} & word_class[3*word +: 3]);
                slot_position[4*slot +: 4] = slot_position[4*slot +: 4] | ({4{word_slot_select[4*word + slot]}} & word[3:0]);
                slot_target[26*slot +: 26] = slot_target[26*slot +: 26] | ({26{word_slot_select[4*word + slot]}} & word_target[26*word +: 26]);
                slot_increment[slot] = slot_increment[slot] | (word_slot_select[4*word + slot] & word_page_increment[word]);
                slot_decrement[slot] = slot_decrement[slot] | (word_slot_select[4*word + slot] & word_page_decrement[word]);
                slot_word_same_page[slot] = slot_word_same_page[slot] | (word_slot_select[4*word + slot] & word_same_page[word]);
            end
        end
    end

    // upper page bits
    wire [19:0] line_high_plus = line_high + 20'd1;
    wire [19:0] line_high_minus = line_high - 20'd1;

    // slot fields
    // Indirect branches and returns (classes 5 to 7) keep offset 0 and count as
    // same-page. Their page field is left as computed, since it is not read.
    genvar field;

    generate
        for (field = 0; field < SLOTS; field = field + 1) begin : slot_fields
            wire indirect = slot_class[3*field + 2] & (slot_class[3*field + 1] | slot_class[3*field]);
            wire [19:0] page_high = slot_increment[field] ? line_high_plus : slot_decrement[field] ? line_high_minus : line_high;
            assign slot_offset[10*field +: 10] = indirect ? 10'b0 : slot_target[26*field +: 10];
            assign slot_same_page[field] = indirect | slot_word_same_page[field];
            assign slot_page[36*field +: 36] = {page_high, slot_target[26*field + 10 +: 16]};
        end
    endgenerate

endmodule
