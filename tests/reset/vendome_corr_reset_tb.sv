`timescale 1ns/1ps

module vendome_corr_reset_tb;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;

  logic meas_valid;
  logic [63:0] meas_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [vendome_pkg::SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  bit skip_reset;

  always #3.636 clk_core = ~clk_core;
  always #12.207 clk_adc = ~clk_adc;
  always #10.0 clk_reg = ~clk_reg;

  vendome_corr dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_reg_n(rst_reg_n),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic check_controls(string when);
    if ($isunknown(meas_valid)) begin
      $display("reset check: meas_valid unknown %s", when);
      errors++;
    end
    if ($isunknown(reg_ack)) begin
      $display("reset check: reg_ack unknown %s", when);
      errors++;
    end
    if (meas_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("reset check: a handshake output is not low %s", when);
      errors++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset;
    rst_adc_n = skip_reset;
    rst_reg_n = skip_reset;
    #1;
    if (!skip_reset) begin
      check_controls("while reset is asserted");
    end
    #200;
    if (!skip_reset) begin
      check_controls("at the end of reset");
    end
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    for (int cycle = 1; cycle <= 60; cycle++) begin
      @(negedge clk_core);
      check_controls($sformatf("%0d core cycles after reset", cycle));
    end
    if (errors == 0) begin
      $display("reset check: pass");
    end else begin
      $fatal(1, "reset check: %0d unknown or active control outputs", errors);
    end
    $finish;
  end

endmodule
