// Stage T3 of the insert path and the insert issue register.
// A line is worked on straight from the scanner's outputs. The scanner hands
// over its cross-page pages in order, so the first two go to the page table's
// two compare lanes as they are. When the line needs another cycle, for its
// third and fourth cross-page targets or to let a lookup to its bank pass, it
// moves into a one-entry skid, and line_hold keeps the next line in the
// scanner until the skid is empty again. A finished line and every sweep cycle
// load the issue register, which drives the banks' insert pins. The lookup
// arrives late in the cycle, so the issue decision only reaches insert_valid
// and a few single flops, and every wide register is loaded by signals that do
// not wait for it.
module btb_insert_scheduler (
    input  wire          clk,
    input  wire          core_rst_n,
    input  wire          discard,
    input  wire          enable,
    input  wire          sweep_active,
    input  wire [7:0]    sweep_set,

    // lookup entering E0
    input  wire          lookup_valid,
    input  wire [1:0]    lookup_bank,

    // scanner
    input  wire          line_valid,
    output wire          line_hold,
    input  wire [41:0]   line_addr,
    input  wire [3:0]    slot_valid,
    input  wire [11:0]   slot_class,
    input  wire [15:0]   slot_position,
    input  wire [39:0]   slot_offset,
    input  wire [3:0]    slot_same_page,
    input  wire [143:0]  cross_page,

    // page table
    output wire [71:0]   lane_page,
    output wire          first_valid,
    output wire          second_valid,
    output wire          live,
    output wire          issue,
    input  wire [4:0]    first_pointer,
    input  wire [4:0]    second_pointer,

    // insert bus
    output reg  [3:0]    insert_valid,
    output reg           insert_sweep,
    output reg  [7:0]    insert_set,
    output reg  [31:0]   insert_tag,
    output reg  [3:0]    insert_slot_valid,
    output reg  [3:0]    insert_same_page,
    output reg  [87:0]   insert_slots,
    output wire          insert_busy
);

    // skid
    reg          held_valid;
    wire [1:0]   held_operand;
    reg  [41:0]  held_addr;
    reg  [3:0]   held_slot_valid;
    reg  [11:0]  held_class;
    reg  [15:0]  held_position;
    reg  [39:0]  held_offset;
    reg  [3:0]   held_same_page;
    reg  [35:0]  held_third_page;
    reg  [35:0]  held_fourth_page;
    wire [3:0]   first_select;
    wire [3:0]   second_select;
    reg  [19:0]  held_pointer;
    reg          held_waited;

    // compares still due for the line in the skid, at most slots 2 and 3
    reg          held_first2;
    reg          held_first3;
    reg          held_second3;

    reg          insert_in_bank;

    wire [3:0]   fresh_first;
    wire [3:0]   fresh_second;
    wire [19:0]  pointer;
    wire [87:0]  slots;

    genvar s;

    assign line_hold = held_valid;

    // line in T3, from the skid or straight from the scanner
    wire         current_valid = held_valid | line_valid;
    wire [41:0]  current_addr = held_valid ? held_addr : line_addr;
    wire [3:0]   current_slot_valid = held_valid ? held_slot_valid : slot_valid;
    wire [11:0]  current_class = held_valid ? held_class : slot_class;
    wire [15:0]  current_position = held_valid ? held_position : slot_position;
    wire [39:0]  current_offset = held_valid ? held_offset : slot_offset;
    wire [3:0]   current_same_page = held_valid ? held_same_page : slot_same_page;
    wire [19:0]  current_pointer = held_valid ? held_pointer : 20'b0;

    // drop in the first cycle
    wire drop = !held_valid && (!(|slot_valid) || !enable);

    assign live = current_valid && !drop && !discard && core_rst_n;

    // A new line has its first two cross-page slots compared now and the
    // rest, which can only be slots 2 and 3, in the next cycle from the skid.
    // The selects only route the pointers back to their slots.
    wire [3:0] cross_slot = slot_valid & ~slot_same_page;

    assign fresh_first[0] = cross_slot[0];
    assign fresh_first[1] = cross_slot[1] & !cross_slot[0];
    assign fresh_first[2] = cross_slot[2] & !cross_slot[1] & !cross_slot[0];
    assign fresh_first[3] = cross_slot[3] & !cross_slot[2] & !cross_slot[1] & !cross_slot[0];

    assign fresh_second[0] = 1'b0;
    assign fresh_second[1] = cross_slot[1] & cross_slot[0];
    assign fresh_second[2] = cross_slot[2] & (cross_slot[1] ^ cross_slot[0]);
    assign fresh_second[3] = cross_slot[3] & (cross_slot[2] ^ cross_slot[1] ^ cross_slot[0])
                           & !(cross_slot[2] & cross_slot[1] & cross_slot[0]);

    wire [3:0] fresh_rest = cross_slot & ~fresh_first & ~fresh_second;

    assign first_select = held_valid ? {held_first3, held_first2, 2'b00} : fresh_first;
    assign second_select = held_valid ? {held_second3, 3'b000} : fresh_second;

    assign first_valid = live && (|first_select);
    assign second_valid = live && (|second_select);

    // compare lanes, from the skid in a line's second cycle
    assign lane_page[35:0] = held_operand[0] ? held_third_page : cross_page[35:0];
    assign lane_page[71:36] = held_operand[1] ? held_fourth_page : cross_page[71:36];

    // a line from the skid always finishes its compares
    wire pages_done = held_valid || !(|fresh_rest);

    // issue, or wait one cycle for a lookup to the same bank
    wire conflict = lookup_valid && (lookup_bank == current_addr[1:0]);
    wire waited = held_valid && held_waited;

    wire finished = live && pages_done;

    assign issue = finished && (waited || !conflict);

    wire hold = live && !issue;

    // slots with their pointers, 0 for same-page slots
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_pointer
            assign pointer[5*s+4:5*s] = first_select[s] ? first_pointer : (second_select[s] ? second_pointer : current_pointer[5*s+4:5*s]);
            assign slots[22*s+21:22*s] = {current_class[3*s+2:3*s], current_position[4*s+3:4*s], current_offset[10*s+9:10*s], pointer[5*s+4:5*s]};
        end
    endgenerate

    // skid
    always @(posedge clk) begin
        if (!core_rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= hold;
        end
    end

    // Copies of held_valid for the two lane muxes. They carry keep because
    // synthesis would otherwise merge flops with the same input. hold is low
    // in reset, so they need no reset of their own.
    generate
        for (s = 0; s < 2; s = s + 1) begin : held_copy
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                copy <= hold;
            end

            assign held_operand[s] = copy;
        end
    endgenerate

    // a live new line with compares left over always goes to the skid
    always @(posedge clk) begin
        if (!core_rst_n || !live || held_valid) begin
            held_first2 <= 1'b0;
            held_first3 <= 1'b0;
            held_second3 <= 1'b0;
        end else begin
            held_first2 <= fresh_rest[2];
            held_first3 <= fresh_rest[3] & !fresh_rest[2];
            held_second3 <= fresh_rest[3] & fresh_rest[2];
        end
    end

    // The skid takes every new line and is read only once held_valid is set.
    always @(posedge clk) begin
        if (line_valid && !held_valid) begin
            held_addr <= line_addr;
            held_slot_valid <= slot_valid;
            held_class <= slot_class;
            held_position <= slot_position;
            held_offset <= slot_offset;
            held_same_page <= slot_same_page;
            held_third_page <= cross_page[107:72];
            held_fourth_page <= cross_page[143:108];
        end
    end

    always @(posedge clk) begin
        held_pointer <= pointer;
        held_waited <= pages_done;
    end

    // issue register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            insert_valid <= 4'b0;
            insert_sweep <= 1'b0;
            insert_in_bank <= 1'b0;
        end else begin
            insert_valid[0] <= issue && (current_addr[1:0] == 2'd0);
            insert_valid[1] <= issue && (current_addr[1:0] == 2'd1);
            insert_valid[2] <= issue && (current_addr[1:0] == 2'd2);
            insert_valid[3] <= issue && (current_addr[1:0] == 2'd3);
            insert_sweep <= sweep_active;
            insert_in_bank <= |insert_valid;
        end
    end

    // The bank reads its insert fields only with insert_valid, so a finished
    // line loads them whether it issues or waits.
    always @(posedge clk) begin
        if (finished || sweep_active) begin
            insert_set <= sweep_active ? sweep_set : current_addr[9:2];
        end
    end

    always @(posedge clk) begin
        if (finished) begin
            insert_slots <= slots;
            insert_tag <= current_addr[41:10];
            insert_slot_valid <= current_slot_valid;
            insert_same_page <= current_same_page;
        end
    end

    // an insert is on the bank pins or being written in a bank
    assign insert_busy = (|insert_valid) || insert_in_bank;

endmodule
