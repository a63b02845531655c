`ifndef BTB_SCANNER_LANES
`define BTB_SCANNER_LANES 16
`endif

// Scanner partition: finds the branches of each fill line and offers the line
// with its first four branches to the top. A line taken from the fill port is
// held in S0, decoded and ranked by LANES lanes in S1 (one cycle at 16 lanes,
// two at 8), and packed into slots in S2 on the output register, with the pages
// of its cross-page slots in slot order. A one-line skid behind the output
// register takes the line that S1 hands over while line_hold is high, so
// fill_ready can be a flop that looks one cycle ahead.
module btb_scanner #(
    parameter LANES = `BTB_SCANNER_LANES
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    // The chains are stitched after placement, which connects scan_in.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]    scan_out,

    input  wire          fill_valid,
    input  wire [41:0]   fill_addr,
    input  wire [511:0]  fill_data,
    output wire          fill_ready,
    input  wire          fill_stop,
    input  wire          flush,

    input  wire          line_hold,
    output wire          line_valid,
    output wire [41:0]   line_addr,
    output wire [3:0]    slot_valid,
    output wire [11:0]   slot_class,
    output wire [15:0]   slot_position,
    output wire [39:0]   slot_offset,
    output wire [3:0]    slot_same_page,
    output wire [143:0]  cross_page
);

    localparam WORDS = 16;

    // lane count check
    // Only 16 and 8 lanes are built. For any other value the block below is
    // elaborated, and its condition is not a constant, which Verilator and Yosys
    // both reject at elaboration.
    generate
        if (LANES != 16 && LANES != 8) begin : unsupported_lanes
            if (rst_n) begin : lanes_must_be_8_or_16
            end
        end
    endgenerate

    assign scan_out = 2'b00;

    wire test_enable = scan_en | test_mode;

    // stage state
    reg fill_ready_q;
    reg s0_valid;
    reg s1_valid;
    reg skid_valid;
    reg output_valid;
    wire s0_phase;

    // stage moves
    // S1 hands its line on whenever the skid is empty, to the output register if
    // line_hold is low and to the skid if not. line_hold therefore never stops S1
    // directly, and the input side only has to look at the skid.
    wire take = fill_valid & fill_ready_q;
    wire output_free = ~line_hold;
    wire s1_leave = s1_valid & ~skid_valid;
    wire skid_leave = skid_valid & output_free;
    wire output_load = output_free & (skid_valid | s1_valid);
    wire skid_load = s1_leave & ~output_free;
    wire s1_space = ~s1_valid | s1_leave;
    wire s0_step = s0_valid & s1_space;
    wire s0_last_step = (LANES == 16) | s0_phase;
    wire s0_done = s0_step & s0_last_step;

    // next state
    wire running = rst_n & ~flush;
    wire s0_valid_next = running & (take | (s0_valid & ~s0_done));
    wire s1_valid_next = running & (s0_done | (s1_valid & ~s1_leave));
    wire skid_valid_next = running & (skid_load | (skid_valid & ~skid_leave));
    wire output_valid_next = running & (output_load | (output_valid & ~output_free));
    wire s0_free_next;

    // fill_ready
    // A line taken next cycle must find S0 free whatever line_hold does then.
    wire fill_ready_next = rst_n & ~fill_stop & s0_free_next;

    always @(posedge clk) begin
        fill_ready_q <= fill_ready_next;
        s0_valid <= s0_valid_next;
        s1_valid <= s1_valid_next;
        skid_valid <= skid_valid_next;
        output_valid <= output_valid_next;
    end

    // decode steps
    generate
        if (LANES == 16) begin : single_step
            assign s0_phase = 1'b0;
            assign s0_free_next = ~s0_valid_next | ~s1_valid_next | ~skid_valid_next;
        end else begin : two_steps
            // The second step of a line always completes, because the first step
            // only starts once S1 is free. S0 is therefore free after it.
            reg phase;
            wire phase_next = running & (phase ^ s0_step);

            always @(posedge clk) begin
                phase <= phase_next;
            end

            assign s0_phase = phase;
            assign s0_free_next = ~s0_valid_next | phase_next;
        end
    endgenerate

    // S0 line register
    wire s0_address_clock;

    btb_clock_gate s0_address_gate (
        .clk(clk),
        .enable(take),
        .test_enable(test_enable),
        .gated_clk(s0_address_clock)
    );

    reg [41:0] s0_address;

    always @(posedge s0_address_clock) begin
        s0_address <= fill_addr;
    end

    // Every lane keeps its own copy of line address bits 21:0 next to its word,
    // so the adders do not wait for one register to drive all the lanes.
    wire [511:0] s0_data;
    wire [22*LANES-1:0] s0_lane_address;

    genvar word;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : s0_words
            wire word_clock;
            reg [31:0] data;

            btb_clock_gate gate (
                .clk(clk),
                .enable(take),
                .test_enable(test_enable),
                .gated_clk(word_clock)
            );

            always @(posedge word_clock) begin
                data <= fill_data[32*word +: 32];
            end

            assign s0_data[32*word +: 32] = data;

            // The copy is placed between its lane and the address pins in the
            // middle, away from the word's data flops by the pins of that word, so
            // it has a clock gate of its own. One gate for both spread its clock
            // tree over 150 um, and the leaf slew broke its limit.
            if (word < LANES) begin : lane_address
                wire address_clock;
                reg [21:0] address;

                btb_clock_gate address_gate (
                    .clk(clk),
                    .enable(take),
                    .test_enable(test_enable),
                    .gated_clk(address_clock)
                );

                always @(posedge address_clock) begin
                    address <= fill_addr[21:0];
                end

                assign s0_lane_address[22*word +: 22] = address;
            end
        end
    endgenerate

    // S1 lanes
    wire [LANES-1:0] lane_branch;
    wire [3*LANES-1:0] lane_class;
    wire [26*LANES-1:0] lane_target;
    wire [LANES-1:0] lane_page_increment;
    wire [LANES-1:0] lane_page_decrement;
    wire [LANES-1:0] lane_same_page;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [31:0] lane_word;
            wire [3:0] position;

            if (LANES == 16) begin : direct
                assign lane_word = s0_data[32*lane +: 32];
                assign position = lane[3:0];
            end else begin : shared
                assign lane_word = s0_phase ? s0_data[32*(lane + 8) +: 32] : s0_data[32*lane +: 32];
                assign position = {s0_phase, lane[2:0]};
            end

            btb_scanner_lane decode (
                .word(lane_word),
                .word_address({s0_lane_address[22*lane +: 22], position}),
                .branch(lane_branch[lane]),
                .branch_class(lane_class[3*lane +: 3]),
                .target(lane_target[26*lane +: 26]),
                .page_increment(lane_page_increment[lane]),
                .page_decrement(lane_page_decrement[lane]),
                .same_page(lane_same_page[lane])
            );
        end
    endgenerate

    // S1 rank
    // At 8 lanes the second step continues the count of the first, which is
    // kept for one cycle in first_count.
    wire [3:0] rank_count_in;
    wire [4*LANES-1:0] lane_slot_select;
    wire [3:0] rank_count;

    generate
        if (LANES == 16) begin : whole_line_rank
            assign rank_count_in = 4'b0000;
        end else begin : split_line_rank
            reg [3:0] first_count;

            always @(posedge clk) begin
                if (s0_step & ~s0_phase) begin
                    first_count <= rank_count;
                end
            end

            assign rank_count_in = s0_phase ? first_count : 4'b0000;
        end
    endgenerate

    btb_scanner_rank #(
        .WORDS(LANES)
    ) rank (
        .branch(lane_branch),
        .count_in(rank_count_in),
        .slot_select(lane_slot_select),
        .count_out(rank_count)
    );

    // S1 word results
    wire [4*WORDS-1:0] word_slot_select;
    wire [3*WORDS-1:0] word_class;
    wire [26*WORDS-1:0] word_target;
    wire [WORDS-1:0] word_page_increment;
    wire [WORDS-1:0] word_page_decrement;
    wire [WORDS-1:0] word_same_page;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : s1_words
            localparam LANE = word % LANES;
            localparam STEP = word / LANES;
            wire load = s0_step & (STEP == 0 ? ~s0_phase : s0_phase);
            wire word_clock;
            reg [3:0] slot_select;
            reg [2:0] branch_class;
            reg [25:0] target;
            reg page_increment;
            reg page_decrement;
            reg same_page;

            btb_clock_gate gate (
                .clk(clk),
                .enable(load),
                .test_enable(test_enable),
                .gated_clk(word_clock)
            );

            always @(posedge word_clock) begin
                slot_select <= lane_slot_select[4*LANE +: 4];
                branch_class <= lane_class[3*LANE +: 3];
                target <= lane_target[26*LANE +: 26];
                page_increment <= lane_page_increment[LANE];
                page_decrement <= lane_page_decrement[LANE];
                same_page <= lane_same_page[LANE];
            end

            assign word_slot_select[4*word +: 4] = slot_select;
            assign word_class[3*word +: 3] = branch_class;
            assign word_target[26*word +: 26] = target;
            assign word_page_increment[word] = page_increment;
            assign word_page_decrement[word] = page_decrement;
            assign word_same_page[word] = same_page;
        end
    endgenerate

    // S1 line address
    wire s1_address_clock;

    btb_clock_gate s1_address_gate (
        .clk(clk),
        .enable(s0_done),
        .test_enable(test_enable),
        .gated_clk(s1_address_clock)
    );

    reg [41:0] s1_address;
    reg [3:0] s1_slot_valid;

    always @(posedge s1_address_clock) begin
        s1_address <= s0_address;
        s1_slot_valid <= rank_count;
    end

    // S2 partial selects
    // Every quarter of the line packs its own four words, and the two quarters of
    // each half are merged before the middle, so that only four slots' worth of
    // fields cross to the output register from either side.
    wire [4*148-1:0] quarter_slots;

    genvar quarter;

    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
            localparam [1:0] QUARTER = quarter;

            btb_scanner_pack pack (
                .quarter(QUARTER),
                .word_slot_select(word_slot_select[16*quarter +: 16]),
                .word_class(word_class[12*quarter +: 12]),
                .word_target(word_target[104*quarter +: 104]),
                .word_page_increment(word_page_increment[4*quarter +: 4]),
                .word_page_decrement(word_page_decrement[4*quarter +: 4]),
                .word_same_page(word_same_page[4*quarter +: 4]),
                .slots(quarter_slots[148*quarter +: 148])
            );
        end
    endgenerate

    wire [147:0] west_slots;
    wire [147:0] east_slots;

    btb_scanner_merge west_merge (
        .outer(quarter_slots[147:0]),
        .inner(quarter_slots[295:148]),
        .slots(west_slots)
    );

    btb_scanner_merge east_merge (
        .outer(quarter_slots[591:444]),
        .inner(quarter_slots[443:296]),
        .slots(east_slots)
    );

    // S2 first-four select and cross-page lanes
    wire [11:0] select_class;
    wire [15:0] select_position;
    wire [39:0] select_offset;
    wire [3:0] select_same_page;
    wire [143:0] select_cross_page;

    btb_scanner_select select (
        .line_high(s1_address[41:22]),
        .west(west_slots),
        .east(east_slots),
        .slot_class(select_class),
        .slot_position(select_position),
        .slot_offset(select_offset),
        .slot_same_page(select_same_page),
        .cross_page(select_cross_page)
    );

    // skid
    wire skid_clock;

    btb_clock_gate skid_gate (
        .clk(clk),
        .enable(skid_load),
        .test_enable(test_enable),
        .gated_clk(skid_clock)
    );

    reg [41:0] skid_address;
    reg [3:0] skid_slot_valid;
    reg [11:0] skid_class;
    reg [15:0] skid_position;
    reg [39:0] skid_offset;
    reg [3:0] skid_same_page;
    reg [143:0] skid_cross_page;

    always @(posedge skid_clock) begin
        skid_address <= s1_address;
        skid_slot_valid <= s1_slot_valid;
        skid_class <= select_class;
        skid_position <= select_position;
        skid_offset <= select_offset;
        skid_same_page <= select_same_page;
        skid_cross_page <= select_cross_page;
    end

    // output register
    wire output_clock;

    btb_clock_gate output_gate (
        .clk(clk),
        .enable(output_load),
        .test_enable(test_enable),
        .gated_clk(output_clock)
    );

    reg [41:0] output_address;
    reg [3:0] output_slot_valid;
    reg [11:0] output_class;
    reg [15:0] output_position;
    reg [39:0] output_offset;
    reg [3:0] output_same_page;
    reg [143:0] output_cross_page;

    always @(posedge output_clock) begin
        output_address <= skid_valid ? skid_address : s1_address;
        output_slot_valid <= skid_valid ? skid_slot_valid : s1_slot_valid;
        output_class <= skid_valid ? skid_class : select_class;
        output_position <= skid_valid ? skid_position : select_position;
        output_offset <= skid_valid ? skid_offset : select_offset;
        output_same_page <= skid_valid ? skid_same_page : select_same_page;
        output_cross_page <= skid_valid ? skid_cross_page : select_cross_page;
    end

    // outputs
    assign fill_ready = fill_ready_q;
    assign line_valid = output_valid;
    assign line_addr = output_address;
    assign slot_valid = output_slot_valid;
    assign slot_class = output_class;
    assign slot_position = output_position;
    assign slot_offset = output_offset;
    assign slot_same_page = output_same_page;
    assign cross_page = output_cross_page;

endmodule
