// Uganda-BTB top: scanner, four banks, page table and control
module btb (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          lookup_valid,
    input  wire [47:0]   lookup_addr,

    output wire          pred_valid,
    output wire          pred_hit,
    output wire [2:0]    pred_class,
    output wire [3:0]    pred_position,
    output wire [47:0]   pred_target,

    input  wire          fill_valid,
    output wire          fill_ready,
    input  wire [41:0]   fill_addr,
    input  wire [511:0]  fill_data,

    input  wire          reg_clk,
    input  wire          reg_rst_n,
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [7:0]    reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // resets
    wire          early_rst_n;
    wire          core_rst_n;
    wire          scanner_rst_n;
    wire [3:0]    bank_rst_n;
    wire          bridge_rst_n;
    wire          register_rst_n;

    // registers and sweep
    wire          access;
    wire          access_write;
    wire [7:0]    access_addr;
    wire [31:0]   access_wdata;
    wire [31:0]   read_data;
    wire          enable;
    wire          invalidate_start;
    wire          draining;
    wire          sweep_active;
    wire [7:0]    sweep_set;
    wire          busy;
    wire          fill_stop;
    wire          flush;

    // scanner to T3
    wire          line_hold;
    wire          line_valid;
    wire [41:0]   line_addr;
    wire [3:0]    slot_valid;
    wire [11:0]   slot_class;
    wire [15:0]   slot_position;
    wire [39:0]   slot_offset;
    wire [3:0]    slot_same_page;
    wire [143:0]  cross_page;

    // T3 and page table
    wire [71:0]   lane_page;
    wire          first_valid;
    wire          second_valid;
    wire          live;
    wire          issue;
    wire [4:0]    first_pointer;
    wire [4:0]    second_pointer;
    wire [4:0]    read_pointer;
    wire [35:0]   read_page;

    // insert bus
    wire [3:0]    insert_valid;
    wire          insert_sweep;
    wire [7:0]    insert_set;
    wire [31:0]   insert_tag;
    wire [3:0]    insert_slot_valid;
    wire [3:0]    insert_same_page;
    wire [87:0]   insert_slots;
    wire          insert_busy;

    // lookup bus and results
    wire [3:0]    bank_lookup_valid;
    wire [31:0]   lookup_tag;
    wire [7:0]    lookup_set;
    wire [3:0]    lookup_word;
    wire [3:0]    result_hit;
    wire [3:0]    result_same_page;
    wire [87:0]   result_slot;

    wire          test_enable = scan_en | test_mode;

    // Chains 15 and 14 run through the top's own flops and are stitched after
    // placement, and lookup address bits 1:0 are not part of a lookup.
    wire          unused_inputs = &{1'b0, scan_in[15:14], lookup_addr[1:0]};

    btb_reset reset (
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .test_mode(test_mode),
        .early_rst_n(early_rst_n),
        .core_rst_n(core_rst_n),
        .scanner_rst_n(scanner_rst_n),
        .bank_rst_n(bank_rst_n),
        .bridge_rst_n(bridge_rst_n),
        .register_rst_n(register_rst_n)
    );

    // north edge
    btb_register_bridge bridge (
        .reg_clk(reg_clk),
        .register_rst_n(register_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .bridge_rst_n(bridge_rst_n),
        .core_rst_n(core_rst_n),
        .access(access),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .read_data(read_data)
    );

    btb_registers registers (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .access(access),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .read_data(read_data),
        .busy(busy),
        .count_hit(pred_hit),
        .count_insert(issue),
        .enable(enable),
        .invalidate_start(invalidate_start)
    );

    btb_sweep sweep (
        .clk(clk),
        .early_rst_n(early_rst_n),
        .core_rst_n(core_rst_n),
        .invalidate_start(invalidate_start),
        .insert_busy(insert_busy),
        .draining(draining),
        .sweep_active(sweep_active),
        .sweep_set(sweep_set),
        .busy(busy),
        .fill_stop(fill_stop),
        .flush(flush)
    );

    // south edge
    btb_scanner u_scanner (
        .clk(clk),
        .rst_n(scanner_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[13:12]),
        .scan_out(scan_out[13:12]),
        .fill_valid(fill_valid),
        .fill_addr(fill_addr),
        .fill_data(fill_data),
        .fill_ready(fill_ready),
        .fill_stop(fill_stop),
        .flush(flush),
        .line_hold(line_hold),
        .line_valid(line_valid),
        .line_addr(line_addr),
        .slot_valid(slot_valid),
        .slot_class(slot_class),
        .slot_position(slot_position),
        .slot_offset(slot_offset),
        .slot_same_page(slot_same_page),
        .cross_page(cross_page)
    );

    btb_insert_scheduler insert_scheduler (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .discard(draining | sweep_active),
        .enable(enable),
        .sweep_active(sweep_active),
        .sweep_set(sweep_set),
        .lookup_valid(lookup_valid),
        .lookup_bank(lookup_addr[7:6]),
        .line_valid(line_valid),
        .line_hold(line_hold),
        .line_addr(line_addr),
        .slot_valid(slot_valid),
        .slot_class(slot_class),
        .slot_position(slot_position),
        .slot_offset(slot_offset),
        .slot_same_page(slot_same_page),
        .cross_page(cross_page),
        .lane_page(lane_page),
        .first_valid(first_valid),
        .second_valid(second_valid),
        .live(live),
        .issue(issue),
        .first_pointer(first_pointer),
        .second_pointer(second_pointer),
        .insert_valid(insert_valid),
        .insert_sweep(insert_sweep),
        .insert_set(insert_set),
        .insert_tag(insert_tag),
        .insert_slot_valid(insert_slot_valid),
        .insert_same_page(insert_same_page),
        .insert_slots(insert_slots),
        .insert_busy(insert_busy)
    );

    btb_page_table page_table (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .test_enable(test_enable),
        .clear(sweep_active),
        .lane_page(lane_page),
        .first_valid(first_valid),
        .second_valid(second_valid),
        .live(live),
        .issue(issue),
        .first_pointer(first_pointer),
        .second_pointer(second_pointer),
        .read_pointer(read_pointer),
        .read_page(read_page)
    );

    // west and east edges
    btb_predict predict (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .enable(enable),
        .sweep_active(sweep_active),
        .lookup_valid(lookup_valid),
        .lookup_addr(lookup_addr[47:2]),
        .bank_lookup_valid(bank_lookup_valid),
        .lookup_tag(lookup_tag),
        .lookup_set(lookup_set),
        .lookup_word(lookup_word),
        .result_hit(result_hit),
        .result_same_page(result_same_page),
        .result_slot(result_slot),
        .read_pointer(read_pointer),
        .read_page(read_page),
        .pred_valid(pred_valid),
        .pred_hit(pred_hit),
        .pred_class(pred_class),
        .pred_position(pred_position),
        .pred_target(pred_target)
    );

    // banks, west to east
    btb_bank u_bank0 (
        .clk(clk),
        .rst_n(bank_rst_n[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[2:0]),
        .scan_out(scan_out[2:0]),
        .insert_valid(insert_valid[0]),
        .sweep(insert_sweep),
        .insert_set(insert_set),
        .insert_tag(insert_tag),
        .insert_slot_valid(insert_slot_valid),
        .insert_same_page(insert_same_page),
        .insert_slots(insert_slots),
        .lookup_valid(bank_lookup_valid[0]),
        .lookup_tag(lookup_tag),
        .lookup_set(lookup_set),
        .lookup_word(lookup_word),
        .result_hit(result_hit[0]),
        .result_same_page(result_same_page[0]),
        .result_slot(result_slot[21:0])
    );

    btb_bank u_bank1 (
        .clk(clk),
        .rst_n(bank_rst_n[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[5:3]),
        .scan_out(scan_out[5:3]),
        .insert_valid(insert_valid[1]),
        .sweep(insert_sweep),
        .insert_set(insert_set),
        .insert_tag(insert_tag),
        .insert_slot_valid(insert_slot_valid),
        .insert_same_page(insert_same_page),
        .insert_slots(insert_slots),
        .lookup_valid(bank_lookup_valid[1]),
        .lookup_tag(lookup_tag),
        .lookup_set(lookup_set),
        .lookup_word(lookup_word),
        .result_hit(result_hit[1]),
        .result_same_page(result_same_page[1]),
        .result_slot(result_slot[43:22])
    );

    btb_bank u_bank2 (
        .clk(clk),
        .rst_n(bank_rst_n[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[8:6]),
        .scan_out(scan_out[8:6]),
        .insert_valid(insert_valid[2]),
        .sweep(insert_sweep),
        .insert_set(insert_set),
        .insert_tag(insert_tag),
        .insert_slot_valid(insert_slot_valid),
        .insert_same_page(insert_same_page),
        .insert_slots(insert_slots),
        .lookup_valid(bank_lookup_valid[2]),
        .lookup_tag(lookup_tag),
        .lookup_set(lookup_set),
        .lookup_word(lookup_word),
        .result_hit(result_hit[2]),
        .result_same_page(result_same_page[2]),
        .result_slot(result_slot[65:44])
    );

    btb_bank u_bank3 (
        .clk(clk),
        .rst_n(bank_rst_n[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:9]),
        .scan_out(scan_out[11:9]),
        .insert_valid(insert_valid[3]),
        .sweep(insert_sweep),
        .insert_set(insert_set),
        .insert_tag(insert_tag),
        .insert_slot_valid(insert_slot_valid),
        .insert_same_page(insert_same_page),
        .insert_slots(insert_slots),
        .lookup_valid(bank_lookup_valid[3]),
        .lookup_tag(lookup_tag),
        .lookup_set(lookup_set),
        .lookup_word(lookup_word),
        .result_hit(result_hit[3]),
        .result_same_page(result_same_page[3]),
        .result_slot(result_slot[87:66])
    );

    // top chains, stitched by the flow
    assign scan_out[15:14] = 2'b00;

endmodule
