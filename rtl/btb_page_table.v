// Page table of cross-page targets, with its compare-and-allocate loop.
// Up to two target pages a cycle are compared against all 32 entries, on two
// fixed lanes that T3 fills in order. A page that matches nothing takes the
// first free entry going round from the head, where an entry is not free while
// the line in T3 or one of the last four issued lines points to it. The whole
// loop closes in one cycle, so the next line's compare already sees this
// cycle's allocation.
module btb_page_table (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        test_enable,
    input  wire        clear,

    // compare ports
    input  wire [71:0] lane_page,
    input  wire        first_valid,
    input  wire        second_valid,
    input  wire        live,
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

    // Entries of the line in T3, and the pointer masks of the last four
    // issued lines, recent0 the newest. The issue decision waits for the
    // lookup, so it loads only line_issued. The masks move up one cycle
    // later, and until then line_last stands for the newest issued line.
    reg  [31:0] line_last;
    reg         line_live;
    reg         line_issued;
    reg  [31:0] recent0;
    reg  [31:0] recent1;
    reg  [31:0] recent2;
    reg  [31:0] recent3;

    // Protected entries, registered so that the victim pick starts from
    // flops. This cycle's victims, the latest term, have their own register.
    // The oldest issued line is left out in the cycle after an issue.
    reg  [31:0] protect_written;
    reg  [31:0] protect_newer;
    reg  [31:0] protect_oldest;
    wire [3:0]  keep_oldest;

    wire [31:0] free;
    wire [31:0] first_candidate;
    wire [31:0] second_candidate;
    wire [31:0] above_first_candidate;
    wire [31:0] above_second_candidate;
    wire [4:0]  first_candidate_pointer;
    wire [4:0]  second_candidate_pointer;
    wire [31:0] first_matches;
    wire [31:0] second_matches;
    wire [4:0]  first_match_pointer;
    wire [4:0]  second_match_pointer;
    wire [31:0] entry_write;
    wire [31:0] entry_clk;
    wire [31:0] take_second;

    // allocations waiting to be written
    reg  [31:0] write_pending;
    reg  [31:0] pending_second;
    reg  [35:0] staged_first;
    reg  [35:0] staged_second;
    wire [31:0] line_entries;

    genvar j;

    // Victims come from the entries that are free before this cycle's
    // compares, so the pick runs in parallel with them. A cycle with two
    // allocations has no match, and a cycle with one has at most one matched
    // entry, so the first victim moves to the second candidate only when that
    // match hits the first candidate.
    assign free = ~(protect_written | protect_newer | ({8{keep_oldest}} & protect_oldest));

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

    // lane compare
    wire [63:0] lane_matches;
    wire [1:0]  lane_hit;
    wire [1:0]  lane_taken;

    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : lane
            wire [31:0] found;
            wire staged_first_same = staged_first == lane_page[36*k +: 36];
            wire staged_second_same = staged_second == lane_page[36*k +: 36];

            for (j = 0; j < 32; j = j + 1) begin : compare
                wire staged_same = pending_second[j] ? staged_second_same : staged_first_same;
                wire entry_same = entry_pages[36*j +: 36] == lane_page[36*k +: 36];

                assign found[j] = entry_valid[j] & (write_pending[j] ? staged_same : entry_same);
            end

            assign lane_matches[32*k +: 32] = found;
            assign lane_hit[k] = |found;
            assign lane_taken[k] = |(first_candidate & found);
        end
    endgenerate

    assign first_matches = {32{first_valid}} & lane_matches[31:0];
    assign second_matches = {32{second_valid}} & lane_matches[63:32];

    btb_page_encode first_match_encode (
        .entry(first_matches),
        .pointer(first_match_pointer)
    );

    btb_page_encode second_match_encode (
        .entry(second_matches),
        .pointer(second_match_pointer)
    );

    wire first_hit = first_valid & lane_hit[0];
    wire second_hit = second_valid & lane_hit[1];
    wire first_taken = (first_valid & lane_taken[0]) | (second_valid & lane_taken[1]);
    wire same_page = lane_page[35:0] == lane_page[71:36];

    // pages to write
    wire [35:0] first_page = lane_page[35:0];
    wire [35:0] second_page = lane_page[71:36];

    // allocate
    wire first_allocate = first_valid & !first_hit;
    wire second_misses = second_valid & !second_hit;
    wire any_allocation = first_allocate | second_misses;
    wire two_allocations = first_allocate & second_misses & !same_page;
    wire second_allocate = second_misses & !(first_allocate & same_page);
    wire second_takes_first = (second_allocate & !first_allocate) | (second_valid & first_allocate & same_page);

    // Both candidates are written when two targets allocate, and the second
    // one alone when a match took the first.
    wire write_first_candidate = any_allocation & !first_taken;
    wire write_second_candidate = (any_allocation & first_taken) | two_allocations;

    assign entry_write = (first_candidate & {32{write_first_candidate}}) | (second_candidate & {32{write_second_candidate}});

    // The first candidate takes the second page only when the first target
    // hit, and the second candidate takes the first page only when it is the
    // one victim and the first target allocates.
    wire first_candidate_second_page = !first_allocate;
    wire second_candidate_first_page = first_allocate & !second_allocate;

    // entries the line in T3 points to, including this cycle's victims
    wire line_held = line_live & !line_issued;
    wire [31:0] line_found = ({32{line_held}} & line_last) | first_matches | second_matches;

    assign line_entries = line_found | entry_write;

    // pointers
    wire [4:0] victim_pointer = first_taken ? second_candidate_pointer : first_candidate_pointer;

    assign first_pointer = first_match_pointer | (victim_pointer & {5{first_allocate}});
    assign second_pointer = second_match_pointer | (victim_pointer & {5{second_takes_first}}) | (second_candidate_pointer & {5{two_allocations}});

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

            assign take_second[j] = first_candidate[j] ? first_candidate_second_page : !second_candidate_first_page;

            btb_clock_gate page_gate (
                .clk(clk),
                .enable(write_pending[j]),
                .test_enable(test_enable),
                .gated_clk(entry_clk[j])
            );

            always @(posedge entry_clk[j]) begin
                page <= pending_second[j] ? staged_second : staged_first;
            end

            assign entry_pages[36*j +: 36] = page;
        end
    endgenerate

    // staged allocations
    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_pending <= 32'b0;
        end else begin
            write_pending <= entry_write;
        end
    end

    always @(posedge clk) begin
        pending_second <= take_second;
        staged_first <= first_page;
        staged_second <= second_page;
    end

    // Head, kept both one-hot and as a mask of the entries at or after it.
    // The mask after a victim comes from the victim pick, and a victim in
    // entry 31 moves the head round to entry 0.
    wire head_matched = |(head & (first_matches | second_matches));

    wire [31:0] mask_after_first = above_first_candidate | {32{first_candidate[31]}};
    wire [31:0] mask_after_second = above_second_candidate | {32{second_candidate[31]}};
    wire [31:0] mask_after_head = (head_mask & ~head) | {32{head[31]}};

    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            head <= 32'h1;
            head_mask <= 32'hFFFFFFFF;
        end else if (write_second_candidate) begin
            head <= {second_candidate[30:0], second_candidate[31]};
            head_mask <= mask_after_second;
        end else if (write_first_candidate) begin
            head <= {first_candidate[30:0], first_candidate[31]};
            head_mask <= mask_after_first;
        end else if (head_matched) begin
            head <= {head[30:0], head[31]};
            head_mask <= mask_after_head;
        end
    end

    // line in T3
    always @(posedge clk) begin
        line_last <= line_entries;
    end

    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            line_live <= 1'b0;
            line_issued <= 1'b0;
        end else begin
            line_live <= live;
            line_issued <= issue;
        end
    end

    // issued lines, shifted in the cycle after the issue
    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            recent0 <= 32'b0;
            recent1 <= 32'b0;
            recent2 <= 32'b0;
            recent3 <= 32'b0;
        end else if (line_issued) begin
            recent0 <= line_last;
            recent1 <= recent0;
            recent2 <= recent1;
            recent3 <= recent2;
        end
    end

    // protection in the next cycle
    wire [31:0] issued_newer = recent0 | recent1 | (line_issued ? line_last : recent2);
    wire [31:0] issued_oldest = line_issued ? recent2 : recent3;

    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            protect_written <= 32'b0;
            protect_newer <= 32'b0;
            protect_oldest <= 32'b0;
        end else begin
            protect_written <= entry_write;
            protect_newer <= ({32{live}} & line_found) | issued_newer;
            protect_oldest <= issued_oldest;
        end
    end

    // Four copies, each gating eight entries, so that this flop needs no
    // buffer in front of the victim pick. They carry keep because synthesis
    // would otherwise merge flops with the same input. They need no reset,
    // since protect_oldest is cleared with them.
    generate
        for (j = 0; j < 4; j = j + 1) begin : keep_copy
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                copy <= !issue;
            end

            assign keep_oldest[j] = copy;
        end
    endgenerate

    // read
    wire [35:0] read_staged = pending_second[read_pointer] ? staged_second : staged_first;

    assign read_page = write_pending[read_pointer] ? read_staged : entry_pages[36*read_pointer +: 36];

endmodule
