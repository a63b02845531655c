// Top-level testbench of the BTB
module btb_tb;
  import btb_bench::*;

  timeunit 1ns;
  timeprecision 1ps;

  btb_tb_if tb_if ();

  btb dut (
    .clk(tb_if.clk),
    .rst_n(tb_if.rst_n),
    .lookup_valid(tb_if.lookup_valid),
    .lookup_addr(tb_if.lookup_addr),
    .pred_valid(tb_if.pred_valid),
    .pred_hit(tb_if.pred_hit),
    .pred_class(tb_if.pred_class),
    .pred_position(tb_if.pred_position),
    .pred_target(tb_if.pred_target),
    .fill_valid(tb_if.fill_valid),
    .fill_ready(tb_if.fill_ready),
    .fill_addr(tb_if.fill_addr),
    .fill_data(tb_if.fill_data),
    .reg_clk(tb_if.reg_clk),
    .reg_rst_n(tb_if.reg_rst_n),
    .reg_req(tb_if.reg_req),
    .reg_write(tb_if.reg_write),
    .reg_addr(tb_if.reg_addr),
    .reg_wdata(tb_if.reg_wdata),
    .reg_ack(tb_if.reg_ack),
    .reg_rdata(tb_if.reg_rdata),
    .scan_en(tb_if.scan_en),
    .test_mode(tb_if.test_mode),
    .scan_in(tb_if.scan_in),
    .scan_out(tb_if.scan_out)
  );

  bench tb;

  // Inputs start low; the reset pins are asserted from time zero
  initial begin
    tb_if.clk = 1'b0;
    tb_if.reg_clk = 1'b0;
    tb_if.rst_n = 1'b0;
    tb_if.reg_rst_n = 1'b0;
    tb_if.lookup_valid = 1'b0;
    tb_if.lookup_addr = '0;
    tb_if.fill_valid = 1'b0;
    tb_if.fill_addr = '0;
    tb_if.fill_data = '0;
    tb_if.reg_req = 1'b0;
    tb_if.reg_write = 1'b0;
    tb_if.reg_addr = '0;
    tb_if.reg_wdata = '0;
    tb_if.scan_en = 1'b0;
    tb_if.test_mode = 1'b0;
    tb_if.scan_in = '0;
    tb = new(tb_if);
    fork
      forever begin
        #(real'(tb.half_ps) / 1000.0);
        tb_if.clk = ~tb_if.clk;
      end
      // The register clock runs at 10.003 ns from a seed-dependent phase, so its edges
      // drift across the core clock and the crossings see every alignment.
      begin
        #(tb.reg_phase);
        forever begin
          tb_if.reg_clk = 1'b1;
          #5.001;
          tb_if.reg_clk = 1'b0;
          #5.002;
        end
      end
      tb.register_master();
      tb.main();
    join_none
  end

endmodule
