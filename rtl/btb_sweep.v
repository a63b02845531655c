// Invalidate and sweep control.
// A core reset or an invalidate closes the fill port and clears every bank by
// sweeping the 256 sets, one a cycle, over the insert bus. An invalidate first
// drains the inserts already issued, so the sweep never meets a line write.
// The fill port opens again in the cycle after the sweep's last set.
module btb_sweep (
    input  wire       clk,
    input  wire       early_rst_n,
    input  wire       core_rst_n,
    input  wire       invalidate_start,
    input  wire       insert_busy,

    output reg        draining,
    output reg        sweep_active,
    output reg  [7:0] sweep_set,
    output wire       busy,
    output reg        fill_stop,
    output reg        flush
);

    wire sweep_start = draining && !insert_busy;
    wire sweep_last = (sweep_set == 8'd255);

    // fill_ready follows fill_stop one cycle later, so the port is opened
    // from set 254 on and takes its first line after set 255.
    wire sweep_ending = (sweep_set[7:1] == 7'h7F);

    // drain
    always @(posedge clk) begin
        if (!core_rst_n) begin
            draining <= 1'b0;
        end else if (invalidate_start) begin
            draining <= 1'b1;
        end else if (sweep_start) begin
            draining <= 1'b0;
        end
    end

    // sweep counter, running from the end of a core reset
    always @(posedge clk) begin
        if (!core_rst_n) begin
            sweep_active <= 1'b1;
            sweep_set <= 8'd0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_set <= 8'd0;
        end else if (sweep_active) begin
            sweep_active <= !sweep_last;
            sweep_set <= sweep_set + 8'd1;
        end
    end

    assign busy = draining || sweep_active;

    // scanner controls
    always @(posedge clk) begin
        fill_stop <= !early_rst_n || !core_rst_n || invalidate_start || draining || (sweep_active && !sweep_ending);
        flush <= invalidate_start || draining;
    end

endmodule
