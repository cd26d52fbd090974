module vendome_corr (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_reg_n,

  input  logic [3:0]  adc_sample0,
  input  logic [3:0]  adc_sample1,
  input  logic [3:0]  adc_sample2,
  input  logic [3:0]  adc_sample3,

  output logic        meas_valid,
  output logic [63:0] meas_data,
  input  logic        meas_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [vendome_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [vendome_pkg::SCAN_CHAINS-1:0] scan_out
);

endmodule
