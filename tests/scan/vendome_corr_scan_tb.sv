`timescale 1ns/1ps

module vendome_corr_scan_tb;

  localparam int CHAINS = vendome_pkg::SCAN_CHAINS;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic meas_valid;
  logic [63:0] meas_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // shift clock, 25 MHz on every clock port
  always #20 shift_clk = ~shift_clk;

  vendome_corr dut (
    .clk_core(shift_clk),
    .clk_adc(shift_clk),
    .clk_reg(shift_clk),
    .rst_core_n(1'b1),
    .rst_adc_n(1'b1),
    .rst_reg_n(1'b1),
    .adc_sample0(4'd0),
    .adc_sample1(4'd0),
    .adc_sample2(4'd0),
    .adc_sample3(4'd0),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) u_checker (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
