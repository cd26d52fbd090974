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

  import vendome_pkg::*;

  logic rst_core_sync;
  logic rst_adc_sync;
  logic rst_reg_sync;

  logic        tap_valid [BANDS];
  logic [63:0] tap_data [BANDS];
  logic        tap_ready [BANDS];
  logic        upd_valid [BANDS];
  logic [63:0] upd_data [BANDS];
  logic        upd_ready [BANDS];
  logic [BAND_CHAINS-1:0] band_scan_out [BANDS];

  logic [3:0]  gap_notice;
  logic [3:0]  block_notice;
  logic [15:0] block_cycles [BANDS];
  logic [3:0]  merge_active;
  logic [4:0]  merge_channel [BANDS];
  logic [3:0]  merge_hold;
  logic [3:0]  merge_done;
  logic [4:0]  merge_done_channel [BANDS];
  logic [3:0]  merge_done_first;

  logic [3:0]  merge_request;
  logic [3:0]  merge_grant;
  logic [3:0]  merge_finish;
  logic [3:0]  merge_area;
  logic        engine_request;
  logic [1:0]  engine_band;
  logic        engine_write;
  logic [7:0]  engine_address;
  logic [63:0] engine_write_data;
  logic        stage_write [BANDS];
  logic [7:0]  stage_address [BANDS];
  logic [63:0] stage_data [BANDS];
  logic        receiver_request [BANDS];
  logic        history_enable [BANDS];
  logic        history_write [BANDS];
  logic [7:0]  history_address [BANDS];
  logic [63:0] history_write_data [BANDS];
  logic        history_pin_enable [BANDS];
  logic        history_pin_write [BANDS];
  logic [7:0]  history_pin_address [BANDS];
  logic [63:0] history_pin_write_data [BANDS];
  logic [63:0] history_read_data [BANDS];
  logic [63:0] history_read [BANDS];
  logic [3:0]  history_reading;
  logic [3:0]  history_capture_clk;

  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [127:0] settings;
  logic [CHANNELS_ALL-1:0] channel_enable;
  logic [CHANNELS_ALL-1:0] channel_generation;
  logic [CHANNELS_ALL-1:0] channel_fitted;
  logic        channel_event;
  logic [6:0]  channel_event_number;
  logic [1:0]  channel_event_band;
  logic [4:0]  channel_event_channel;
  logic        message_valid;
  logic [1:0]  message_band;
  logic [63:0] message_data;
  logic [3:0]  message_accept;
  logic        register_param_request;
  logic        register_param_write;
  logic [7:0]  register_param_address;
  logic [63:0] register_param_write_data;
  logic        param_hold;
  logic        record_dropped;

  logic        params_enable;
  logic        params_write;
  logic [7:0]  params_address;
  logic [63:0] params_write_data;
  logic [63:0] params_read_data;
  logic [63:0] params_read;
  logic        params_pin_enable;
  logic        params_pin_write;
  logic [7:0]  params_pin_address;
  logic [63:0] params_pin_write_data;
  logic        params_reading;
  logic        params_capture_clk;

  logic        fit_start;
  logic [6:0]  fit_channel;
  logic        fit_first;
  logic [1:0]  fit_band;
  logic [4:0]  fit_local;
  logic        fit_busy;
  logic        fit_loading;
  logic        hist_request;
  logic [1:0]  hist_band;
  logic [7:0]  hist_address;
  logic        hist_write;
  logic [63:0] hist_write_data;
  logic        hist_grant;
  logic [63:0] hist_read_data;
  logic        param_request;
  logic [7:0]  param_address;
  logic        param_write;
  logic [63:0] param_write_data;
  logic        correction_valid;
  logic        correction_ready;
  logic        correction_generation;
  logic [31:0] carrier_correction;
  logic [31:0] code_correction;
  logic        record_valid;
  logic [6:0]  record_channel;
  logic        record_generation;
  logic [15:0] record_block;
  logic [10:0] record_sample_index;
  logic [31:0] record_carrier_phase;
  logic [31:0] record_code_fraction;
  logic [143:0] record_parameters;

  logic        fit_stale;
  logic [3:0]  correction_offer;
  logic [3:0]  correction_taken;

  // resets, released once for all four bands
  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync)
  );

  reset_sync u_reset_adc (
    .clk(clk_adc),
    .rst_in_n(rst_adc_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_adc_sync)
  );

  reset_sync u_reset_reg (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_reg_sync)
  );

  // partitions
  band_correlator u_band0 (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_sync),
    .rst_adc_n(rst_adc_sync),
    .adc_sample(adc_sample0),
    .tap_valid(tap_valid[0]),
    .tap_data(tap_data[0]),
    .tap_ready(tap_ready[0]),
    .upd_valid(upd_valid[0]),
    .upd_data(upd_data[0]),
    .upd_ready(upd_ready[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(band_scan_out[0])
  );

  band_correlator u_band1 (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_sync),
    .rst_adc_n(rst_adc_sync),
    .adc_sample(adc_sample1),
    .tap_valid(tap_valid[1]),
    .tap_data(tap_data[1]),
    .tap_ready(tap_ready[1]),
    .upd_valid(upd_valid[1]),
    .upd_data(upd_data[1]),
    .upd_ready(upd_ready[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(band_scan_out[1])
  );

  band_correlator u_band2 (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_sync),
    .rst_adc_n(rst_adc_sync),
    .adc_sample(adc_sample2),
    .tap_valid(tap_valid[2]),
    .tap_data(tap_data[2]),
    .tap_ready(tap_ready[2]),
    .upd_valid(upd_valid[2]),
    .upd_data(upd_data[2]),
    .upd_ready(upd_ready[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(band_scan_out[2])
  );

  band_correlator u_band3 (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_sync),
    .rst_adc_n(rst_adc_sync),
    .adc_sample(adc_sample3),
    .tap_valid(tap_valid[3]),
    .tap_data(tap_data[3]),
    .tap_ready(tap_ready[3]),
    .upd_valid(upd_valid[3]),
    .upd_data(upd_data[3]),
    .upd_ready(upd_ready[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(band_scan_out[3])
  );

  // the top's own chains are stitched by the layout flow
  assign scan_out = {{TOP_CHAINS{1'b0}}, band_scan_out[3], band_scan_out[2], band_scan_out[1], band_scan_out[0]};

  // link receivers and transmitters
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    tap_receiver #(
      .TAPS(TAPS)
    ) u_receiver (
      .clk(clk_core),
      .rst_n(rst_core_sync),
      .scan_en(scan_en),
      .tap_valid(tap_valid[band]),
      .tap_data(tap_data[band]),
      .tap_ready(tap_ready[band]),
      .channel_enable(channel_enable[CHANNELS * band +: CHANNELS]),
      .channel_generation(channel_generation[CHANNELS * band +: CHANNELS]),
      .channel_event(channel_event && channel_event_band == 2'(band)),
      .channel_event_channel(channel_event_channel),
      .gap_notice(gap_notice[band]),
      .block_notice(block_notice[band]),
      .block_cycles(block_cycles[band]),
      .merge_active(merge_active[band]),
      .merge_channel(merge_channel[band]),
      .merge_hold(merge_hold[band]),
      .merge_request(merge_request[band]),
      .merge_grant(merge_grant[band]),
      .merge_finish(merge_finish[band]),
      .merge_first(merge_done_first[band]),
      .merge_area(merge_area[band]),
      .merge_done(merge_done[band]),
      .stage_write(stage_write[band]),
      .stage_address(stage_address[band]),
      .stage_data(stage_data[band])
    );

    assign merge_done_channel[band] = merge_channel[band];

    // a channel's merge waits while its fit reads the taps from the history memory, so a fit
    // never sees half a merge
    assign merge_hold[band] = fit_loading && fit_band == 2'(band) && fit_local == merge_channel[band];

    update_transmitter u_transmitter (
      .clk(clk_core),
      .rst_n(rst_core_sync),
      .scan_en(scan_en),
      .upd_valid(upd_valid[band]),
      .upd_data(upd_data[band]),
      .upd_ready(upd_ready[band]),
      .message_valid(message_valid && message_band == 2'(band)),
      .message_data(message_data),
      .message_accept(message_accept[band]),
      .correction_valid(correction_offer[band]),
      .correction_channel(fit_local),
      .correction_generation(correction_generation),
      .carrier_correction(carrier_correction),
      .code_correction(code_correction),
      .correction_ready(correction_taken[band])
    );

    // history port: staged beats, then the merge, then the estimator; a band's beats and its
    // merge never meet, because the merge starts only after the link has drained
    assign receiver_request[band] = stage_write[band] || (engine_request && engine_band == 2'(band));
    assign history_enable[band] = receiver_request[band] || (hist_request && hist_band == 2'(band));

    always_comb begin
      if (stage_write[band]) begin
        history_write[band] = 1'b1;
        history_address[band] = stage_address[band];
        history_write_data[band] = stage_data[band];
      end else if (engine_request && engine_band == 2'(band)) begin
        history_write[band] = engine_write;
        history_address[band] = engine_address;
        history_write_data[band] = engine_write_data;
      end else begin
        history_write[band] = hist_write;
        history_address[band] = hist_address;
        history_write_data[band] = hist_write_data;
      end
    end

    // input stage, placed by its memory; the enable alone guards the macro, so address and data
    // carry no reset
    always_ff @(posedge clk_core or negedge rst_core_sync) begin
      if (!rst_core_sync) begin
        history_pin_enable[band] <= 1'b0;
        history_pin_write[band] <= 1'b0;
      end else begin
        history_pin_enable[band] <= history_enable[band];
        history_pin_write[band] <= history_write[band];
      end
    end

    always_ff @(posedge clk_core) begin
      history_pin_address[band] <= history_address[band];
      history_pin_write_data[band] <= history_write_data[band];
    end

    always_ff @(posedge clk_core or negedge rst_core_sync) begin
      if (!rst_core_sync) begin
        history_reading[band] <= 1'b0;
      end else begin
        history_reading[band] <= history_pin_enable[band] && !history_pin_write[band];
      end
    end

    clock_gate u_history_capture (
      .clk(clk_core),
      .enable(history_reading[band]),
      .scan_en(scan_en),
      .gated_clk(history_capture_clk[band])
    );

    // read data is registered at the macro pins, with nothing in between
    logic [63:0] read_word;

    always_ff @(posedge history_capture_clk[band]) begin
      read_word <= history_read_data[band];
    end

    assign history_read[band] = read_word;
  end

  // one merge engine serves the four receivers in turn
  merge_engine #(
    .TAPS(TAPS)
  ) u_merge (
    .clk(clk_core),
    .rst_n(rst_core_sync),
    .scan_en(scan_en),
    .merge_request(merge_request),
    .merge_channel(merge_channel),
    .merge_first(merge_done_first),
    .merge_area(merge_area),
    .merge_grant(merge_grant),
    .merge_finish(merge_finish),
    .memory_request(engine_request),
    .memory_band(engine_band),
    .memory_write(engine_write),
    .memory_address(engine_address),
    .memory_write_data(engine_write_data),
    .memory_read_data(history_read)
  );

  // history memories
  sram_1p_256x64 u_history0 (
    .clk(clk_core),
    .enable(history_pin_enable[0]),
    .write(history_pin_write[0]),
    .address(history_pin_address[0]),
    .write_data(history_pin_write_data[0]),
    .read_data(history_read_data[0])
  );

  sram_1p_256x64 u_history1 (
    .clk(clk_core),
    .enable(history_pin_enable[1]),
    .write(history_pin_write[1]),
    .address(history_pin_address[1]),
    .write_data(history_pin_write_data[1]),
    .read_data(history_read_data[1])
  );

  sram_1p_256x64 u_history2 (
    .clk(clk_core),
    .enable(history_pin_enable[2]),
    .write(history_pin_write[2]),
    .address(history_pin_address[2]),
    .write_data(history_pin_write_data[2]),
    .read_data(history_read_data[2])
  );

  sram_1p_256x64 u_history3 (
    .clk(clk_core),
    .enable(history_pin_enable[3]),
    .write(history_pin_write[3]),
    .address(history_pin_address[3]),
    .write_data(history_pin_write_data[3]),
    .read_data(history_read_data[3])
  );

  // estimator side of the history ports
  assign hist_grant = hist_request && !receiver_request[hist_band];

  // The estimator's band holds for the whole fit, and its reads end long before the next fit
  // starts, so the band selects the read data of its own memory three cycles after the grant.
  assign hist_read_data = history_read[hist_band];

  // parameter memory, the estimator first
  assign params_enable = param_request || register_param_request;
  assign params_write = param_request ? param_write : register_param_write;
  assign params_address = param_request ? param_address : register_param_address;
  assign params_write_data = param_request ? param_write_data : register_param_write_data;

  // input stage
  always_ff @(posedge clk_core or negedge rst_core_sync) begin
    if (!rst_core_sync) begin
      params_pin_enable <= 1'b0;
      params_pin_write <= 1'b0;
    end else begin
      params_pin_enable <= params_enable;
      params_pin_write <= params_write;
    end
  end

  always_ff @(posedge clk_core) begin
    params_pin_address <= params_address;
    params_pin_write_data <= params_write_data;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync) begin
    if (!rst_core_sync) begin
      params_reading <= 1'b0;
    end else begin
      params_reading <= params_pin_enable && !params_pin_write;
    end
  end

  clock_gate u_params_capture (
    .clk(clk_core),
    .enable(params_reading),
    .scan_en(scan_en),
    .gated_clk(params_capture_clk)
  );

  always_ff @(posedge params_capture_clk) begin
    params_read <= params_read_data;
  end

  sram_1p_256x64 u_params (
    .clk(clk_core),
    .enable(params_pin_enable),
    .write(params_pin_write),
    .address(params_pin_address),
    .write_data(params_pin_write_data),
    .read_data(params_read_data)
  );

  // fit queue and estimator
  fit_queue u_queue (
    .clk(clk_core),
    .rst_n(rst_core_sync),
    .scan_en(scan_en),
    .merge_done(merge_done),
    .merge_done_channel(merge_done_channel),
    .merge_active(merge_active),
    .merge_channel(merge_channel),
    .channel_event(channel_event),
    .channel_event_number(channel_event_number),
    .param_hold(param_hold),
    .fit_busy(fit_busy),
    .fit_start(fit_start),
    .fit_channel(fit_channel),
    .fit_first(fit_first),
    .fit_band(fit_band),
    .fit_local(fit_local),
    .fit_stale(fit_stale),
    .channel_fitted(channel_fitted)
  );

  multipath_estimator #(
    .TAPS(TAPS)
  ) u_estimator (
    .clk(clk_core),
    .rst_n(rst_core_sync),
    .settings(settings),
    .fit_start(fit_start),
    .fit_channel(fit_channel),
    .fit_first(fit_first),
    .fit_busy(fit_busy),
    .fit_loading(fit_loading),
    .hist_request(hist_request),
    .hist_band(hist_band),
    .hist_address(hist_address),
    .hist_write(hist_write),
    .hist_write_data(hist_write_data),
    .hist_grant(hist_grant),
    .hist_read_data(hist_read_data),
    .param_request(param_request),
    .param_address(param_address),
    .param_write(param_write),
    .param_write_data(param_write_data),
    .param_read_data(params_read),
    .correction_valid(correction_valid),
    .correction_ready(correction_ready),
    .correction_channel(),
    .correction_generation(correction_generation),
    .carrier_correction(carrier_correction),
    .code_correction(code_correction),
    .record_valid(record_valid),
    .record_ready(1'b1),
    .record_channel(record_channel),
    .record_generation(record_generation),
    .record_block(record_block),
    .record_sample_index(record_sample_index),
    .record_carrier_phase(record_carrier_phase),
    .record_code_fraction(record_code_fraction),
    .record_parameters(record_parameters),
    .scan_en(scan_en)
  );

  // corrections and records of a fit whose channel was enabled or disabled since its start are
  // dropped here; they belong to the fit that the queue started last
  for (genvar band = 0; band < BANDS; band++) begin : g_offer
    assign correction_offer[band] = correction_valid && !fit_stale && fit_band == 2'(band);
  end

  assign correction_ready = fit_stale || correction_taken[fit_band];

  // measurements
  measurement_buffer u_measurements (
    .clk(clk_core),
    .rst_n(rst_core_sync),
    .scan_en(scan_en),
    .record_write(record_valid && !fit_stale),
    .record_channel(record_channel),
    .record_generation(record_generation),
    .record_block(record_block),
    .record_sample_index(record_sample_index),
    .record_carrier_phase(record_carrier_phase),
    .record_code_fraction(record_code_fraction),
    .record_parameters(record_parameters),
    .record_dropped(record_dropped),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready)
  );

  // register port and map
  register_port u_register_port (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_sync),
    .clk_core(clk_core),
    .rst_core_n(rst_core_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  register_file u_registers (
    .clk(clk_core),
    .rst_n(rst_core_sync),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .gap_notice(gap_notice),
    .block_notice(block_notice),
    .block_cycles(block_cycles),
    .record_dropped(record_dropped),
    .settings(settings),
    .channel_enable(channel_enable),
    .channel_generation(channel_generation),
    .channel_event(channel_event),
    .channel_event_number(channel_event_number),
    .channel_event_band(channel_event_band),
    .channel_event_channel(channel_event_channel),
    .message_valid(message_valid),
    .message_band(message_band),
    .message_data(message_data),
    .message_accept(message_accept[message_band]),
    .memory_request(register_param_request),
    .memory_write(register_param_write),
    .memory_address(register_param_address),
    .memory_write_data(register_param_write_data),
    .memory_grant(!param_request),
    .memory_read_data(params_read),
    .param_hold(param_hold),
    .fit_start(fit_start),
    .fit_busy(fit_busy),
    .channel_fitted(channel_fitted)
  );

`ifndef SYNTHESIS
  // each capture follows its read at the arbitration by the input stage and the macro
  for (genvar band = 0; band < BANDS; band++) begin : g_read_check
    assert property (@(posedge clk_core) disable iff (!rst_core_sync)
                     history_reading[band] == $past(history_enable[band] && !history_write[band], 2));
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_sync)
                   params_reading == $past(params_enable && !params_write, 2));

  // the estimator's band at its read data is the band that its read was granted in
  assert property (@(posedge clk_core) disable iff (!rst_core_sync)
                   $past(hist_request && hist_grant && !hist_write, 3) |-> hist_band == $past(hist_band, 3));

  // A first merge clears the state word, which a fit of the same channel would write back. Its
  // dump comes a code period after the enable, long after any fit of the old generation ended.
  for (genvar band = 0; band < BANDS; band++) begin : g_first_check
    assert property (@(posedge clk_core) disable iff (!rst_core_sync)
                     merge_grant[band] && merge_done_first[band]
                     |-> !(fit_busy && fit_band == 2'(band) && fit_local == merge_channel[band]));
  end
`endif

endmodule
