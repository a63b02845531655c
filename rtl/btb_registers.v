// Control and counter registers
module btb_registers (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire        access,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [31:0] access_wdata,
    output reg  [31:0] read_data,

    input  wire        busy,
    input  wire        count_hit,
    input  wire        count_insert,
    output reg         enable,
    output wire        invalidate_start
);

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_INVALIDATE = 8'h04;
    localparam [7:0] ADDR_HITS = 8'h08;
    localparam [7:0] ADDR_INSERTS = 8'h0C;

    reg  [31:0] hits;
    reg  [31:0] inserts;
    reg         insert_counted;

    wire write = access && access_write;
    wire write_ctrl = write && (access_addr == ADDR_CTRL);
    wire write_invalidate = write && (access_addr == ADDR_INVALIDATE);
    wire write_hits = write && (access_addr == ADDR_HITS);
    wire write_inserts = write && (access_addr == ADDR_INSERTS);

    assign invalidate_start = write_invalidate && access_wdata[0] && !busy;

    // enable
    always @(posedge clk) begin
        if (!core_rst_n) begin
            enable <= 1'b1;
        end else if (write_ctrl) begin
            enable <= access_wdata[0];
        end
    end

    // counters, a write wins over a count
    always @(posedge clk) begin
        if (!core_rst_n) begin
            hits <= 32'b0;
        end else if (write_hits) begin
            hits <= access_wdata;
        end else if (count_hit) begin
            hits <= hits + 32'd1;
        end
    end

    // An issue is counted a cycle late, because the issue decision waits for
    // the lookup. A write in the cycle of the issue still wins over it, and a
    // write in the next cycle overwrites it, as it overwrote the count before.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            insert_counted <= 1'b0;
        end else begin
            insert_counted <= count_insert && !write_inserts;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            inserts <= 32'b0;
        end else if (write_inserts) begin
            inserts <= access_wdata;
        end else if (insert_counted) begin
            inserts <= inserts + 32'd1;
        end
    end

    // read
    always @(*) begin
        case (access_addr)
            ADDR_CTRL: read_data = {31'b0, enable};
            ADDR_INVALIDATE: read_data = {31'b0, busy};
            ADDR_HITS: read_data = hits;
            ADDR_INSERTS: read_data = inserts;
            default: read_data = 32'b0;
        endcase
    end

endmodule
