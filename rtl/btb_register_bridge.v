// Four-phase register bridge from reg_clk to clk.
// The request and its fields are registered on reg_clk, and only the request
// bit is synchronized into clk. The core side does the access once, keeps the
// read data in a register and raises a level acknowledge, which is synchronized
// back. The fields and the read data only change while the other side ignores
// them, so they cross without synchronizers.
module btb_register_bridge (
    input  wire        reg_clk,
    input  wire        register_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        bridge_rst_n,
    input  wire        core_rst_n,
    output wire        access,
    output reg         access_write,
    output reg  [7:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire [31:0] read_data
);

    reg         request;
    wire        request_seen;
    reg         acknowledge;
    wire        acknowledge_seen;
    reg  [31:0] response;

    // request, reg_clk side
    always @(posedge reg_clk) begin
        if (!register_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_req && !request) begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    btb_sync request_sync (
        .clk(clk),
        .d(request),
        .q(request_seen)
    );

    // access, clk side
    assign access = request_seen && !acknowledge && core_rst_n && bridge_rst_n;

    always @(posedge clk) begin
        if (!bridge_rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            response <= access_write ? 32'b0 : read_data;
        end
    end

    // acknowledge, reg_clk side
    btb_sync acknowledge_sync (
        .clk(reg_clk),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    always @(posedge reg_clk) begin
        if (!register_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= acknowledge_seen;
        end
    end

    always @(posedge reg_clk) begin
        if (!register_rst_n) begin
            reg_rdata <= 32'b0;
        end else if (acknowledge_seen && !reg_ack) begin
            reg_rdata <= response;
        end else if (!acknowledge_seen) begin
            reg_rdata <= 32'b0;
        end
    end

endmodule
