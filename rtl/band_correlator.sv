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

  localparam int SUM_BITS = 2 * TAPS * 20;

  logic        core_rst_n;
  logic        adc_rst_n;

  // sample side
  logic        write_ping;
  logic        write_pong;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        block_toggle;
  logic        adc_running;

  // block events
  logic        block_ready;
  logic        block_memory;
  logic        gap;

  // sample reads
  logic        ping_read;
  logic        pong_read;
  logic [7:0]  read_address;
  logic [31:0] ping_read_data;
  logic [31:0] pong_read_data;
  logic        read_memory;
  logic        read_run;
  logic        read_flush;
  logic        streaming;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        word_ready;
  logic        word_taken_last;

  // updates and state memory
  logic        entry_valid;
  logic [2:0]  entry_type;
  logic [4:0]  entry_channel;
  logic        entry_generation;
  logic [2:0]  entry_word;
  logic [31:0] entry_payload;
  logic        entry_taken;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;

  // scheduling
  logic [19:0] enabled;
  logic        disable_event;
  logic [4:0]  disable_channel;
  logic        want_valid;
  logic [4:0]  want_channel;
  logic        want_in_block;
  logic        load_ready;
  logic        launch;
  logic [4:0]  pass_channel;
  logic        pass_done;
  logic        pass_abort_now;
  logic        dump_taken;
  logic        gap_taken;
  logic        pass_generation;
  logic        pass_partial;
  logic        pass_skip;
  logic        block_notice;
  logic [15:0] block_cycles;
  logic [15:0] block_number;
  logic [1:0]  slots_free;
  logic        notice_pending;
  logic        datapath_enable;
  logic        datapath_clk;

  // datapath
  logic                pass_start;
  logic                pass_abort;
  logic [31:0]         start_carrier_phase;
  logic [31:0]         start_carrier_rate;
  logic [31:0]         start_code_fraction;
  logic [31:0]         start_code_rate;
  logic [13:0]         start_chip_count;
  logic [13:0]         start_code_length;
  logic [13:0]         start_g1_state;
  logic [13:0]         start_g2_state;
  logic [13:0]         start_g1_mask;
  logic [13:0]         start_g2_mask;
  logic [13:0]         start_g1_init;
  logic [13:0]         start_g2_init;
  logic [1:0]          start_spacing;
  logic [SUM_BITS-1:0] start_sums;
  logic                dump_valid;
  logic [10:0]         dump_sample_index;
  logic [31:0]         dump_carrier_phase;
  logic [31:0]         dump_code_fraction;
  logic [SUM_BITS-1:0] dump_sums;
  logic                state_valid;
  logic [31:0]         end_carrier_phase;
  logic [31:0]         end_code_fraction;
  logic [13:0]         end_chip_count;
  logic [13:0]         end_g1_state;
  logic [13:0]         end_g2_state;
  logic [SUM_BITS-1:0] end_sums;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk(clk_adc),
    .rst_in_n(rst_adc_n),
    .scan_mode(scan_mode),
    .rst_out_n(adc_rst_n)
  );

  // sample capture
  sample_capture u_capture (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .adc_sample(adc_sample),
    .write_ping(write_ping),
    .write_pong(write_pong),
    .write_address(write_address),
    .write_data(write_data),
    .block_toggle(block_toggle),
    .running(adc_running)
  );

  sram_2p_256x32 u_sample_ping (
    .write_clk(clk_adc),
    .write_enable(write_ping),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(clk_core),
    .read_enable(ping_read),
    .read_address(read_address),
    .read_data(ping_read_data)
  );

  sram_2p_256x32 u_sample_pong (
    .write_clk(clk_adc),
    .write_enable(write_pong),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(clk_core),
    .read_enable(pong_read),
    .read_address(read_address),
    .read_data(pong_read_data)
  );

  block_crossing u_crossing (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .block_toggle(block_toggle),
    .adc_running(adc_running),
    .block_ready(block_ready),
    .block_memory(block_memory),
    .gap(gap)
  );

  // block reads
  sample_reader u_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .block_memory(read_memory),
    .run(read_run),
    .flush(read_flush),
    .streaming(streaming),
    .ping_read(ping_read),
    .pong_read(pong_read),
    .read_address(read_address),
    .ping_read_data(ping_read_data),
    .pong_read_data(pong_read_data),
    .word_valid(word_valid),
    .word(word),
    .word_last(word_last),
    .word_ready(word_ready)
  );

  assign word_taken_last = word_valid && word_ready && word_last;

  // updates and channel state
  update_fifo u_updates (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .entry_valid(entry_valid),
    .entry_type(entry_type),
    .entry_channel(entry_channel),
    .entry_generation(entry_generation),
    .entry_word(entry_word),
    .entry_payload(entry_payload),
    .entry_taken(entry_taken)
  );

  channel_state #(.TAPS(TAPS)) u_channels (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_type(entry_type),
    .entry_channel(entry_channel),
    .entry_generation(entry_generation),
    .entry_word(entry_word),
    .entry_payload(entry_payload),
    .entry_taken(entry_taken),
    .mem_enable(state_enable),
    .mem_write(state_write),
    .mem_address(state_address),
    .mem_write_data(state_write_data),
    .mem_read_data(state_read_data),
    .want_valid(want_valid),
    .want_channel(want_channel),
    .want_in_block(want_in_block),
    .load_ready(load_ready),
    .launch(launch),
    .pass_start(pass_start),
    .pass_channel(pass_channel),
    .pass_done(pass_done),
    .dump_taken(dump_taken),
    .gap(gap_taken),
    .end_carrier_phase(end_carrier_phase),
    .end_code_fraction(end_code_fraction),
    .end_chip_count(end_chip_count),
    .end_g1_state(end_g1_state),
    .end_g2_state(end_g2_state),
    .end_sums(end_sums),
    .enabled(enabled),
    .pass_generation(pass_generation),
    .pass_partial(pass_partial),
    .pass_skip(pass_skip),
    .disable_event(disable_event),
    .disable_channel(disable_channel),
    .start_carrier_phase(start_carrier_phase),
    .start_carrier_rate(start_carrier_rate),
    .start_code_fraction(start_code_fraction),
    .start_code_rate(start_code_rate),
    .start_chip_count(start_chip_count),
    .start_code_length(start_code_length),
    .start_g1_state(start_g1_state),
    .start_g2_state(start_g2_state),
    .start_g1_mask(start_g1_mask),
    .start_g2_mask(start_g2_mask),
    .start_g1_init(start_g1_init),
    .start_g2_init(start_g2_init),
    .start_spacing(start_spacing),
    .start_sums(start_sums)
  );

  sram_1p_256x64 u_state (
    .clk(clk_core),
    .enable(state_enable),
    .write(state_write),
    .address(state_address),
    .write_data(state_write_data),
    .read_data(state_read_data)
  );

  pass_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .block_ready(block_ready),
    .block_memory(block_memory),
    .gap(gap),
    .enabled(enabled),
    .disable_event(disable_event),
    .disable_channel(disable_channel),
    .want_valid(want_valid),
    .want_channel(want_channel),
    .want_in_block(want_in_block),
    .load_ready(load_ready),
    .launch(launch),
    .slots_free(slots_free),
    .notice_pending(notice_pending),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .pass_channel(pass_channel),
    .state_valid(state_valid),
    .dump_valid(dump_valid),
    .pass_done(pass_done),
    .abort_now(pass_abort_now),
    .dump_taken(dump_taken),
    .gap_taken(gap_taken),
    .read_memory(read_memory),
    .read_run(read_run),
    .read_flush(read_flush),
    .streaming(streaming),
    .word_taken_last(word_taken_last),
    .block_notice(block_notice),
    .block_cycles(block_cycles),
    .block_number(block_number),
    .datapath_enable(datapath_enable)
  );

  // datapath, clocked only while a block is in hand
  clock_gate u_datapath_gate (
    .clk(clk_core),
    .enable(datapath_enable),
    .scan_en(scan_en),
    .gated_clk(datapath_clk)
  );

  channel_datapath #(.TAPS(TAPS)) u_datapath (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .start_carrier_phase(start_carrier_phase),
    .start_carrier_rate(start_carrier_rate),
    .start_code_fraction(start_code_fraction),
    .start_code_rate(start_code_rate),
    .start_chip_count(start_chip_count),
    .start_code_length(start_code_length),
    .start_g1_state(start_g1_state),
    .start_g2_state(start_g2_state),
    .start_g1_mask(start_g1_mask),
    .start_g2_mask(start_g2_mask),
    .start_g1_init(start_g1_init),
    .start_g2_init(start_g2_init),
    .start_spacing(start_spacing),
    .start_sums(start_sums),
    .word_valid(word_valid),
    .word(word),
    .word_ready(word_ready),
    .pass_last(word_last),
    .dump_valid(dump_valid),
    .dump_sample_index(dump_sample_index),
    .dump_carrier_phase(dump_carrier_phase),
    .dump_code_fraction(dump_code_fraction),
    .dump_sums(dump_sums),
    .state_valid(state_valid),
    .end_carrier_phase(end_carrier_phase),
    .end_code_fraction(end_code_fraction),
    .end_chip_count(end_chip_count),
    .end_g1_state(end_g1_state),
    .end_g2_state(end_g2_state),
    .end_sums(end_sums)
  );

  // dumps and notices
  tap_sender #(.TAPS(TAPS)) u_sender (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dump_write(dump_taken && !pass_skip),
    .dump_channel(pass_channel),
    .dump_generation(pass_generation),
    .dump_partial(pass_partial),
    .dump_block(block_number),
    .dump_sample_index(dump_sample_index),
    .dump_carrier_phase(dump_carrier_phase),
    .dump_code_fraction(dump_code_fraction),
    .dump_sums(dump_sums),
    .release_dump(pass_done),
    .discard_dump(pass_abort_now),
    .drop(disable_event),
    .drop_channel(disable_channel),
    .gap_notice(gap_taken),
    .block_notice(block_notice),
    .notice_cycles(block_cycles),
    .notice_block(block_number),
    .slots_free(slots_free),
    .notice_pending(notice_pending),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_ready(tap_ready)
  );

  // chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
