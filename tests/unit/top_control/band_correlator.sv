module band_correlator #(
  parameter int TAPS = vendome_pkg::TAPS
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

  // the testbench puts the band number on the idle scan inputs
  logic [1:0] band;
  logic       ready_seen;
  logic       ready_late;

  assign band = scan_in[1:0];
  assign scan_out = scan_in;

  // a second ready flop makes the partition see tap_ready as late as the link allows
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_seen <= 1'b0;
      ready_late <= 1'b0;
      tap_valid <= 1'b0;
      tap_data <= 64'd0;
      upd_ready <= 1'b0;
    end else begin
      ready_seen <= tap_ready;
      ready_late <= ready_seen;
      tap_valid <= 1'b0;
      if (ready_late && unit_links::tap_queue[band].size() != 0) begin
        tap_valid <= 1'b1;
        tap_data <= unit_links::tap_queue[band].pop_front();
      end
      upd_ready <= 1'b1;
      if (upd_valid) begin
        unit_links::update_log[band].push_back(upd_data);
      end
    end
  end

  // samples and the ADC reset are not used by the stand-in
  logic unused;
  assign unused = ^{clk_adc, rst_adc_n, adc_sample, scan_en, scan_mode, TAPS};

endmodule
