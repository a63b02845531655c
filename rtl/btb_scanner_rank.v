// Branch rank: gives each branch the slot it takes among the first four of its
// line. A parallel prefix count over the branch flags gives each word the number
// of branches in earlier words, capped at four and kept as a thermometer (bit k
// set means more than k). count_in carries the count of the words decoded in an
// earlier step of the same line.
module btb_scanner_rank #(
    parameter WORDS = 16
) (
    input  wire [WORDS-1:0]   branch,
    input  wire [3:0]         count_in,
    output reg  [4*WORDS-1:0] slot_select,
    output wire [3:0]         count_out
);

    // saturating sum of two thermometer counts
    function [3:0] add_counts;
        input [3:0] lower;
        input [3:0] upper;
        begin
            add_counts[0] = lower[0] | upper[0];
            add_counts[1] = lower[1] | upper[1] | (lower[0] & upper[0]);
            add_counts[2] = lower[2] | upper[2] | (lower[1] & upper[0]) | (lower[0] & upper[1]);
            add_counts[3] = lower[3] | upper[3] | (lower[2] & upper[0]) | (lower[1] & upper[1]) | (lower[0] & upper[2]);
        end
    endfunction

    // branches up to and including each word
    reg [4*WORDS-1:0] count;
    integer span;
    integer counted;

    always @* begin
        count[3:0] = add_counts(count_in, {3'b000, branch[0]});
        for (counted = 1; counted < WORDS; counted = counted + 1) begin
            count[4*counted +: 4] = {3'b000, branch[counted]};
        end
        for (span = 1; span < WORDS; span = span * 2) begin
            for (counted = 0; counted < WORDS; counted = counted + 1) begin
                if ((counted / span) % 2 == 1) begin
                    count[4*counted +: 4] = add_counts(count[4*(counted - counted % span - 1) +: 4], count[4*counted +: 4]);
                end
            end
        end
    end

    assign count_out = count[4*WORDS-1 -: 4];

    // branches in earlier words
    wire [4*WORDS-1:0] earlier = {count[4*WORDS-5:0], count_in};

    // slot of each branch
    integer word;

    always @* begin
        for (word = 0; word < WORDS; word = word + 1) begin
            slot_select[4*word] = branch[word] & ~earlier[4*word];
            slot_select[4*word + 1] = branch[word] & earlier[4*word] & ~earlier[4*word + 1];
            slot_select[4*word + 2] = branch[word] & earlier[4*word + 1] & ~earlier[4*word + 2];
            slot_select[4*word + 3] = branch[word] & earlier[4*word + 2] & ~earlier[4*word + 3];
        end
    end

endmodule
