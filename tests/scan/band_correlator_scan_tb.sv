`timescale 1ns/1ps

module band_correlator_scan_tb;

  localparam int CHAINS = 8;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic tap_valid;
  logic [63:0] tap_data;
  logic upd_ready;

  // shift clock, 25 MHz on every clock port
  always #20 shift_clk = ~shift_clk;

  band_correlator dut (
    .clk_core(shift_clk),
    .clk_adc(shift_clk),
    .rst_core_n(1'b1),
    .rst_adc_n(1'b1),
    .adc_sample(4'd0),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_ready(1'b0),
    .upd_valid(1'b0),
    .upd_data(64'd0),
    .upd_ready(upd_ready),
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
