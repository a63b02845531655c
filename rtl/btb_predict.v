// Lookup path of the top: port register (E0), lookup bus, and target
// expansion with the prediction register (E4).
// A lookup is sent to its bank only when the enable bit is set and no sweep
// runs, so a lookup that must miss gets an all-zero bank result. The bank
// results are ORed, since at most one bank answers in a cycle, and a
// cross-page slot takes its page from the page table.
module btb_predict (
    input  wire          clk,
    input  wire          core_rst_n,
    input  wire          enable,
    input  wire          sweep_active,

    // west edge
    input  wire          lookup_valid,
    input  wire [47:2]   lookup_addr,

    // lookup bus
    output reg  [3:0]    bank_lookup_valid,
    output wire [31:0]   lookup_tag,
    output wire [7:0]    lookup_set,
    output wire [3:0]    lookup_word,

    // bank results
    input  wire [3:0]    result_hit,
    input  wire [3:0]    result_same_page,
    input  wire [87:0]   result_slot,

    // page table read
    output wire [4:0]    read_pointer,
    input  wire [35:0]   read_page,

    // east edge
    output reg           pred_valid,
    output reg           pred_hit,
    output reg  [2:0]    pred_class,
    output reg  [3:0]    pred_position,
    output wire [47:0]   pred_target
);

    reg          accepted;
    reg  [47:8]  address;
    reg  [5:2]   word;
    reg          valid2;
    reg          valid3;
    reg          valid4;
    reg  [35:0]  page2;
    reg  [35:0]  page3;
    reg  [35:0]  page4;
    reg  [45:0]  target;

    // E0
    wire send = lookup_valid && enable && !sweep_active;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            accepted <= 1'b0;
            bank_lookup_valid <= 4'b0;
        end else begin
            accepted <= lookup_valid;
            bank_lookup_valid[0] <= send && (lookup_addr[7:6] == 2'd0);
            bank_lookup_valid[1] <= send && (lookup_addr[7:6] == 2'd1);
            bank_lookup_valid[2] <= send && (lookup_addr[7:6] == 2'd2);
            bank_lookup_valid[3] <= send && (lookup_addr[7:6] == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (lookup_valid) begin
            address <= lookup_addr[47:8];
            word <= lookup_addr[5:2];
        end
    end

    // E1
    assign lookup_tag = address[47:16];
    assign lookup_set = address[15:8];
    assign lookup_word = word;

    // lookup page and valid, E2 to E4
    always @(posedge clk) begin
        if (!core_rst_n) begin
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid2 <= accepted;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        page2 <= address[47:12];
        page3 <= page2;
        page4 <= page3;
    end

    // E4
    wire         live = valid4 && core_rst_n;
    wire         found = live && (|result_hit);
    wire         same_page = |result_same_page;
    wire [21:0]  slot = result_slot[21:0] | result_slot[43:22] | result_slot[65:44] | result_slot[87:66];
    wire [2:0]   branch_class = slot[21:19];
    wire         direct = !(branch_class[2] && (branch_class[1] || branch_class[0]));
    wire         expand = found && direct;

    assign read_pointer = slot[4:0];

    wire [35:0]  target_page = ({36{expand && same_page}} & page4) | ({36{expand && !same_page}} & read_page);
    wire [9:0]   target_offset = {10{expand}} & slot[14:5];

    always @(posedge clk) begin
        pred_valid <= live;
        pred_hit <= found;
        pred_class <= {3{found}} & branch_class;
        pred_position <= {4{found}} & slot[18:15];
        target <= {target_page, target_offset};
    end

    assign pred_target = {target, 2'b00};

endmodule
