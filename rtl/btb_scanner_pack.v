// Partial first-four select over four neighbouring words of a line. Slot k of
// the partial is the OR of the fields of the words whose one-hot select names
// slot k. A slot is held by at most one word of the line, so ORing the partials
// of all four quarters gives the full select, and only partials travel toward
// the middle of the scanner.
module btb_scanner_pack (
    input  wire [1:0]   quarter,
    input  wire [15:0]  word_slot_select,
    input  wire [11:0]  word_class,
    input  wire [103:0] word_target,
    input  wire [3:0]   word_page_increment,
    input  wire [3:0]   word_page_decrement,
    input  wire [3:0]   word_same_page,
    output reg  [147:0] slots
);

    localparam WORDS = 4;
    localparam SLOTS = 4;

    // cross-page words
    // A direct branch whose target leaves the line's page. Indirect branches and
    // returns (classes 5 to 7) never count.
    wire [WORDS-1:0] word_cross;

    genvar index;

    generate
        for (index = 0; index < WORDS; index = index + 1) begin : cross_words
            wire indirect = word_class[3*index + 2] & (word_class[3*index + 1] | word_class[3*index]);

            assign word_cross[index] = ~indirect & ~word_same_page[index];
        end
    endgenerate

    // slot fields, low to high: class, position, target bits 25:0, page
    // increment, page decrement, same page, cross page
    integer slot;
    integer word;

    always @* begin
        slots = {SLOTS*37{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (word = 0; word < WORDS; word = word + 1) begin
                slots[37*slot +: 37] = slots[37*slot +: 37] | ({37{word_slot_select[4*word + slot]}} & {word_cross[word], word_same_page[word], word_page_decrement[word], word_page_increment[word], word_target[26*word +: 26], quarter, word[1:0], word_class[3*word +: 3]});
            end
        end
    end

endmodule
