// Bank partition: 16 lines in an L1 of flops over a 4-way, 256-set L2 in four
// SRAMs, one per way. An insert is registered in B4 and written in B5 to one L1
// entry and one way, and a lookup is registered in E1, reads both levels in E2 and
// chooses its line and slot in E3. When B5 and E2 fall in the same cycle the
// written way is not read, so the lookup sees that way as a miss.
module btb_bank (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    // The chains are stitched after placement, which connects scan_in.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]    scan_out,

    input  wire          insert_valid,
    input  wire          sweep,
    input  wire [7:0]    insert_set,
    input  wire [31:0]   insert_tag,
    input  wire [3:0]    insert_slot_valid,
    input  wire [3:0]    insert_same_page,
    input  wire [87:0]   insert_slots,

    input  wire          lookup_valid,
    input  wire [31:0]   lookup_tag,
    input  wire [7:0]    lookup_set,
    input  wire [3:0]    lookup_word,

    output wire          result_hit,
    output wire          result_same_page,
    output wire [21:0]   result_slot
);

    wire test_enable;

    reg b4_insert;
    reg b4_sweep;
    reg [7:0] b4_set;
    reg [31:0] b4_tag;
    reg [3:0] b4_slot_valid;
    reg [3:0] b4_same_page;
    reg [87:0] b4_slots;

    reg e1_valid;
    reg [31:0] e1_tag;
    reg [7:0] e1_set;
    reg [3:0] e1_word;

    reg [3:0] e2_way_read;
    reg e2_l1_hit;
    reg [31:0] e2_tag;
    reg [3:0] e2_word;
    reg [1:0] e2_counter;
    reg [7:0] e2_l1_header;
    reg [87:0] e2_l1_slots;

    reg e3_hit;
    reg e3_same_page;
    reg [21:0] e3_slot;

    wire insert_hit;
    wire [1:0] insert_hit_way;
    wire [1:0] insert_counter;
    wire [1:0] insert_way;
    wire [3:0] way_write;
    wire [127:0] write_row;
    wire [511:0] read_rows;

    wire lookup_hit;
    wire [7:0] lookup_header;
    wire [87:0] lookup_slots;
    wire [1:0] lookup_counter;

    wire select_found;
    wire select_same_page;
    wire [21:0] select_slot;

    assign test_enable = scan_en | test_mode;

    // B4 insert register
    always @(posedge clk) begin
        if (!rst_n) begin
            b4_insert <= 1'b0;
            b4_sweep <= 1'b0;
        end else begin
            b4_insert <= insert_valid;
            b4_sweep <= sweep;
        end
    end

    always @(posedge clk) begin
        b4_set <= insert_set;
        b4_tag <= insert_tag;
        b4_slot_valid <= insert_slot_valid;
        b4_same_page <= insert_same_page;
        b4_slots <= insert_slots;
    end

    // E1 lookup register
    always @(posedge clk) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        e1_tag <= lookup_tag;
        e1_set <= lookup_set;
        e1_word <= lookup_word;
    end

    // L1 entries
    btb_bank_l1 l1 (
        .clk(clk),
        .test_enable(test_enable),
        .insert_write(b4_insert),
        .clear(b4_sweep),
        .insert_line({b4_tag, b4_set}),
        .insert_header({b4_slot_valid, b4_same_page}),
        .insert_slots(b4_slots),
        .insert_way(insert_way),
        .insert_hit(insert_hit),
        .insert_hit_way(insert_hit_way),
        .lookup_valid(e1_valid),
        .lookup_line({e1_tag, e1_set}),
        .lookup_hit(lookup_hit),
        .lookup_header(lookup_header),
        .lookup_slots(lookup_slots)
    );

    // round-robin counters
    btb_bank_round_robin round_robin (
        .clk(clk),
        .insert_set(b4_set),
        .advance(b4_insert & ~insert_hit),
        .clear(b4_sweep),
        .insert_counter(insert_counter),
        .lookup_set(e1_set),
        .lookup_counter(lookup_counter)
    );

    // B5 way choice
    assign insert_way = insert_hit ? insert_hit_way : insert_counter;
    assign write_row = {b4_slot_valid, b4_same_page, b4_tag, b4_slots} & {128{~b4_sweep}};

    // L2 ways
    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            localparam [1:0] WAY = way;

            assign way_write[way] = b4_sweep | (b4_insert & (insert_way == WAY));

            btb_sram sram (
                .clk(clk),
                .enable(way_write[way] | e1_valid),
                .write(way_write[way]),
                .addr(way_write[way] ? b4_set : e1_set),
                .wdata(write_row),
                .rdata(read_rows[128 * way +: 128])
            );
        end
    endgenerate

    // E2 register
    always @(posedge clk) begin
        if (!rst_n) begin
            e2_way_read <= 4'd0;
            e2_l1_hit <= 1'b0;
        end else begin
            e2_way_read <= ~way_write & {4{e1_valid}};
            e2_l1_hit <= lookup_hit;
        end
    end

    always @(posedge clk) begin
        e2_tag <= e1_tag;
        e2_word <= e1_word;
        e2_counter <= lookup_counter;
        e2_l1_header <= lookup_header;
        e2_l1_slots <= lookup_slots;
    end

    // E3 line and slot
    btb_bank_way_select way_select (
        .tag(e2_tag),
        .word(e2_word),
        .counter(e2_counter),
        .way_read(e2_way_read),
        .rows(read_rows),
        .l1_hit(e2_l1_hit),
        .l1_header(e2_l1_header),
        .l1_slots(e2_l1_slots),
        .found(select_found),
        .same_page(select_same_page),
        .slot(select_slot)
    );

    // E3 result register
    always @(posedge clk) begin
        if (!rst_n) begin
            e3_hit <= 1'b0;
        end else begin
            e3_hit <= select_found;
        end
    end

    always @(posedge clk) begin
        e3_same_page <= select_same_page;
        e3_slot <= select_slot;
    end

    assign result_hit = e3_hit;
    assign result_same_page = e3_same_page;
    assign result_slot = e3_slot;
    assign scan_out = 3'b0;

endmodule
