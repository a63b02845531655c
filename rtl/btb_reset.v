// Reset synchronizers and reset distribution
module btb_reset (
    input  wire       clk,
    input  wire       reg_clk,
    input  wire       rst_n,
    input  wire       reg_rst_n,
    input  wire       test_mode,

    output wire       early_rst_n,
    output wire       core_rst_n,
    output wire       scanner_rst_n,
    output wire [3:0] bank_rst_n,
    output wire       bridge_rst_n,
    output wire       register_rst_n
);

    wire core_sync_n;
    wire bridge_sync_n;
    wire register_sync_n;

    reg  early_n;
    reg  core_n;
    reg  scanner_n;
    wire [3:0] bank_n;

    genvar b;

    // core domain
    btb_sync core_sync (
        .clk(clk),
        .d(rst_n),
        .q(core_sync_n)
    );

    always @(posedge clk) begin
        early_n <= core_sync_n;
    end

    // One copy of the last flop for the top and one for each partition, so
    // that each can be placed near what it drives. They carry keep because
    // synthesis would otherwise merge flops with the same input.
    (* keep *)
    always @(posedge clk) begin
        core_n <= early_n;
    end

    (* keep *)
    always @(posedge clk) begin
        scanner_n <= early_n;
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_copy
            reg copy_n;

            (* keep *)
            always @(posedge clk) begin
                copy_n <= early_n;
            end

            assign bank_n[b] = copy_n;
        end
    endgenerate

    // register reset, both sides of the bridge
    btb_sync bridge_sync (
        .clk(clk),
        .d(reg_rst_n),
        .q(bridge_sync_n)
    );

    btb_sync register_sync (
        .clk(reg_clk),
        .d(reg_rst_n),
        .q(register_sync_n)
    );

    // The fill port has to close one cycle ahead of the core reset, so this
    // one also covers the cycle in which only the synchronizer output is low.
    assign early_rst_n = test_mode ? rst_n : (core_sync_n & early_n);

    // test mode bypass
    assign core_rst_n = test_mode ? rst_n : core_n;
    assign scanner_rst_n = test_mode ? rst_n : scanner_n;
    assign bank_rst_n = test_mode ? {4{rst_n}} : bank_n;
    assign bridge_rst_n = test_mode ? reg_rst_n : bridge_sync_n;
    assign register_rst_n = test_mode ? reg_rst_n : register_sync_n;

endmodule
