module band_correlator #(
  parameter int TAPS = 11
) (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,

  input  logic [3:0]  adc_sample,

  output logic        tap_valid,
  output logic [63:0] tap_data,
  input  logic        tap_ready,

  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [vendome_pkg::BAND_CHAINS-1:0] scan_in,
  output logic [vendome_pkg::BAND_CHAINS-1:0] scan_out
);

  sram_2p_256x32 u_sample_ping (
    .write_clk(clk_adc), .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0),
    .read_clk(clk_core), .read_enable(1'b0), .read_address(8'd0), .read_data()
  );

  sram_2p_256x32 u_sample_pong (
    .write_clk(clk_adc), .write_enable(1'b0), .write_address(8'd0), .write_data(32'd0),
    .read_clk(clk_core), .read_enable(1'b0), .read_address(8'd0), .read_data()
  );

  sram_1p_256x64 u_state (
    .clk(clk_core), .enable(1'b0), .write(1'b0), .address(8'd0), .write_data(64'd0), .read_data()
  );

endmodule
