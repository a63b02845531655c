// Page table of cross-page targets, with its compare-and-allocate loop.
// Up to two target pages a cycle are compared against all 32 entries. A page
// that matches nothing takes the first free entry going round from the head,
// where an entry is not free while the line in T3 or one of the last four
// issued lines points to it. The whole loop closes in one cycle, so the next
// line's compare already sees this cycle's allocation.
module btb_page_table (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        test_enable,
    input  wire        clear,

    // compare ports
    input  wire        first_valid,
    input  wire [35:0] first_page,
    input  wire        second_valid,
    input  wire [35:0] second_page,
    input  wire        hold,
    input  wire        issue,
    output wire [4:0]  first_pointer,
    output wire [4:0]  second_pointer,

    // read port
    input  wire [4:0]  read_pointer,
    output wire [35:0] read_page
);

    reg  [31:0] entry_valid;
    wire [36*32-1:0] entry_pages;
    reg  [31:0] head;
    reg  [31:0] head_mask;

    // entries that the line in T3 points to from its earlier cycles
    reg  [31:0] line_mask;

    // pointer masks of the last four issued lines
    reg  [31:0] recent0;
    reg  [31:0] recent1;
    reg  [31:0] recent2;
    reg  [31:0] recent3;

    wire [31:0] first_matches;
    wire [31:0] second_matches;
    wire [31:0] free;
    wire [31:0] first_candidate;
    wire [31:0] second_candidate;
    wire [31:0] above_first_candidate;
    wire [31:0] above_second_candidate;
    wire [4:0]  first_candidate_pointer;
    wire [4:0]  second_candidate_pointer;
    wire [4:0]  first_match_pointer;
    wire [4:0]  second_match_pointer;
    wire [31:0] first_victim;
    wire [4:0]  first_victim_pointer;
    wire [31:0] entry_write;
    wire [31:0] entry_clk;
    wire [35:0] first_victim_page;
    wire [35:0] second_victim_page;
    wire [31:0] first_entry;
    wire [31:0] second_entry;
    wire [31:0] last_victim;
    wire [31:0] line_entries;

    genvar j;

    // Victims come from the entries that are free before this cycle's
    // compares, so the pick runs in parallel with them. A cycle with two
    // allocations has no match, and a cycle with one has at most one matched
    // entry, so the first victim moves to the second candidate only when that
    // match hits the first candidate.
    assign free = ~(line_mask | recent0 | recent1 | recent2 | recent3);

    btb_victim_select victim_select (
        .head_mask(head_mask),
        .free(free),
        .first(first_candidate),
        .second(second_candidate),
        .above_first(above_first_candidate),
        .above_second(above_second_candidate)
    );

    btb_page_encode first_candidate_encode (
        .entry(first_candidate),
        .pointer(first_candidate_pointer)
    );

    btb_page_encode second_candidate_encode (
        .entry(second_candidate),
        .pointer(second_candidate_pointer)
    );

    // compare
    generate
        for (j = 0; j < 32; j = j + 1) begin : compare
            assign first_matches[j] = first_valid & entry_valid[j] & (entry_pages[36*j +: 36] == first_page);
            assign second_matches[j] = second_valid & entry_valid[j] & (entry_pages[36*j +: 36] == second_page);
        end
    endgenerate

    btb_page_encode first_match_encode (
        .entry(first_matches),
        .pointer(first_match_pointer)
    );

    btb_page_encode second_match_encode (
        .entry(second_matches),
        .pointer(second_match_pointer)
    );

    wire first_hit = |first_matches;
    wire second_hit = |second_matches;
    wire same_page = (first_page == second_page);
    wire first_taken = |(first_candidate & (first_matches | second_matches));

    // allocate
    wire first_allocate = first_valid & !first_hit;
    wire second_shares = first_allocate & same_page;
    wire second_allocate = second_valid & !second_hit & !second_shares;
    wire two_allocations = first_allocate & second_allocate;
    wire any_allocation = first_allocate | second_allocate;
    wire second_takes_first = (second_allocate & !first_allocate) | (second_valid & second_shares);

    assign first_victim = first_taken ? second_candidate : first_candidate;
    assign first_victim_pointer = first_taken ? second_candidate_pointer : first_candidate_pointer;

    wire write_first_candidate = any_allocation & !first_taken;
    wire write_second_candidate = (any_allocation & first_taken) | two_allocations;

    assign entry_write = (first_candidate & {32{write_first_candidate}}) | (second_candidate & {32{write_second_candidate}});
    assign first_victim_page = first_allocate ? first_page : second_page;
    assign second_victim_page = two_allocations ? second_page : first_victim_page;

    // one-hot entries the two targets end up in
    assign first_entry = first_matches | (first_victim & {32{first_allocate}});
    assign second_entry = second_matches | (first_victim & {32{second_takes_first}}) | (second_candidate & {32{two_allocations}});
    assign line_entries = line_mask | first_entry | second_entry;

    // pointers
    assign first_pointer = first_match_pointer | (first_victim_pointer & {5{first_allocate}});
    assign second_pointer = second_match_pointer | (first_victim_pointer & {5{second_takes_first}}) | (second_candidate_pointer & {5{two_allocations}});

    // entries
    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            entry_valid <= 32'b0;
        end else begin
            entry_valid <= entry_valid | entry_write;
        end
    end

    generate
        for (j = 0; j < 32; j = j + 1) begin : entry
            reg [35:0] page;

            btb_clock_gate page_gate (
                .clk(clk),
                .enable(entry_write[j]),
                .test_enable(test_enable),
                .gated_clk(entry_clk[j])
            );

            always @(posedge entry_clk[j]) begin
                page <= first_candidate[j] ? first_victim_page : second_victim_page;
            end

            assign entry_pages[36*j +: 36] = page;
        end
    endgenerate

    // Head, kept both one-hot and as a mask of the entries at or after it.
    // The mask after a victim comes from the victim pick, and a victim in
    // entry 31 moves the head round to entry 0.
    wire head_matched = |(head & (first_matches | second_matches));

    assign last_victim = write_second_candidate ? second_candidate : first_candidate;

    wire [31:0] mask_after_first = above_first_candidate | {32{first_candidate[31]}};
    wire [31:0] mask_after_second = above_second_candidate | {32{second_candidate[31]}};
    wire [31:0] mask_after_head = (head_mask & ~head) | {32{head[31]}};

    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            head <= 32'h1;
            head_mask <= 32'hFFFFFFFF;
        end else if (any_allocation) begin
            head <= {last_victim[30:0], last_victim[31]};
            head_mask <= write_second_candidate ? mask_after_second : mask_after_first;
        end else if (head_matched) begin
            head <= {head[30:0], head[31]};
            head_mask <= mask_after_head;
        end
    end

    // line in T3
    always @(posedge clk) begin
        if (!core_rst_n || clear || !hold) begin
            line_mask <= 32'b0;
        end else begin
            line_mask <= line_entries;
        end
    end

    // issued lines
    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            recent0 <= 32'b0;
            recent1 <= 32'b0;
            recent2 <= 32'b0;
            recent3 <= 32'b0;
        end else if (issue) begin
            recent0 <= line_entries;
            recent1 <= recent0;
            recent2 <= recent1;
            recent3 <= recent2;
        end
    end

    // read
    assign read_page = entry_pages[36*read_pointer +: 36];

endmodule
