// Signals between the testbench and the BTB
interface btb_tb_if;
  logic          clk;
  logic          rst_n;
  logic          lookup_valid;
  logic [47:0]   lookup_addr;
  logic          pred_valid;
  logic          pred_hit;
  logic [2:0]    pred_class;
  logic [3:0]    pred_position;
  logic [47:0]   pred_target;
  logic          fill_valid;
  logic          fill_ready;
  logic [41:0]   fill_addr;
  logic [511:0]  fill_data;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

endinterface
