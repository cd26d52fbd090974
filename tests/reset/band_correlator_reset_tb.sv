`timescale 1ns/1ps

module band_correlator_reset_tb;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic rst_core_n;
  logic rst_adc_n;

  logic tap_valid;
  logic [63:0] tap_data;
  logic upd_ready;
  logic [vendome_pkg::BAND_CHAINS-1:0] scan_out;

  int errors = 0;
  bit skip_reset;

  always #3.636 clk_core = ~clk_core;
  always #12.207 clk_adc = ~clk_adc;

  band_correlator dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .adc_sample(4'd0),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_ready(1'b0),
    .upd_valid(1'b0),
    .upd_data(64'd0),
    .upd_ready(upd_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic check_controls(string when, bit after);
    if ($isunknown(tap_valid)) begin
      $display("reset check: tap_valid unknown %s", when);
      errors++;
    end
    if ($isunknown(upd_ready)) begin
      $display("reset check: upd_ready unknown %s", when);
      errors++;
    end
    if (tap_valid !== 1'b0) begin
      $display("reset check: tap_valid not low %s", when);
      errors++;
    end
    if (!after && upd_ready !== 1'b0) begin
      $display("reset check: upd_ready not low %s", when);
      errors++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset;
    rst_adc_n = skip_reset;
    #1;
    if (!skip_reset) begin
      check_controls("while reset is asserted", 1'b0);
    end
    #200;
    if (!skip_reset) begin
      check_controls("at the end of reset", 1'b0);
    end
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    for (int cycle = 1; cycle <= 20; cycle++) begin
      @(negedge clk_core);
      check_controls($sformatf("%0d cycles after reset", cycle), 1'b1);
    end
    if (errors == 0) begin
      $display("reset check: pass");
    end else begin
      $fatal(1, "reset check: %0d unknown or active control outputs", errors);
    end
    $finish;
  end

endmodule
