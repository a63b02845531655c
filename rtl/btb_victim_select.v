// Page-table victim pick.
// The first two free entries going round from the head are searched for among
// the entries at or after the head and among all entries in parallel, and the
// second search fills in where the first finds fewer than two. One prefix
// pass over each search marks the entries with at least one and at least two
// free entries below them. These marks also give the entries above each
// victim, which become the head mask once that victim is taken.
module btb_victim_select (
    input  wire [31:0] head_mask,
    input  wire [31:0] free,
    output wire [31:0] first,
    output wire [31:0] second,
    output wire [31:0] above_first,
    output wire [31:0] above_second
);

    wire [31:0] upper = free & head_mask;

    wire [31:0] upper_one_below;
    wire [31:0] upper_two_below;
    wire [31:0] all_one_below;
    wire [31:0] all_two_below;

    // from the head up
    btb_prefix_or upper_prefix (
        .in(upper[30:0]),
        .below(upper_one_below),
        .two_below(upper_two_below)
    );

    // all entries, once round
    btb_prefix_or all_prefix (
        .in(free[30:0]),
        .below(all_one_below),
        .two_below(all_two_below)
    );

    wire upper_any = upper_one_below[31] | upper[31];
    wire upper_two = upper_two_below[31] | (upper_one_below[31] & upper[31]);

    wire [31:0] upper_first = upper & ~upper_one_below;
    wire [31:0] upper_second = upper & upper_one_below & ~upper_two_below;
    wire [31:0] all_first = free & ~all_one_below;
    wire [31:0] all_second = free & all_one_below & ~all_two_below;

    // victims
    assign first = upper_any ? upper_first : all_first;
    assign second = upper_two ? upper_second : (upper_any ? all_first : all_second);

    assign above_first = upper_any ? upper_one_below : all_one_below;
    assign above_second = upper_two ? upper_two_below : (upper_any ? all_one_below : all_two_below);

endmodule
