module channel_datapath #(
  parameter int TAPS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pass_start,
  input  logic                 pass_abort,
  input  logic [31:0]          start_carrier_phase,
  input  logic [31:0]          start_carrier_rate,
  input  logic [31:0]          start_code_fraction,
  input  logic [31:0]          start_code_rate,
  input  logic [13:0]          start_chip_count,
  input  logic [13:0]          start_code_length,
  input  logic [13:0]          start_g1_state,
  input  logic [13:0]          start_g2_state,
  input  logic [13:0]          start_g1_mask,
  input  logic [13:0]          start_g2_mask,
  input  logic [13:0]          start_g1_init,
  input  logic [13:0]          start_g2_init,
  input  logic [1:0]           start_spacing,
  input  logic [2*TAPS*20-1:0] start_sums,

  input  logic                 word_valid,
  input  logic [31:0]          word,
  output logic                 word_ready,
  input  logic                 pass_last,

  output logic                 dump_valid,
  output logic [10:0]          dump_sample_index,
  output logic [31:0]          dump_carrier_phase,
  output logic [31:0]          dump_code_fraction,
  output logic [2*TAPS*20-1:0] dump_sums,

  output logic                 state_valid,
  output logic [31:0]          end_carrier_phase,
  output logic [31:0]          end_code_fraction,
  output logic [13:0]          end_chip_count,
  output logic [13:0]          end_g1_state,
  output logic [13:0]          end_g2_state,
  output logic [2*TAPS*20-1:0] end_sums
);

  // the replica window spans WORDS words, enough for the last tap at d = 4
  localparam int WORDS = (TAPS + 1) / 2;
  localparam int WINDOW = 8 * WORDS;

  logic flush;
  logic [2:0] fill_count;
  logic filling;
  logic streaming;
  logic first_half_done;
  logic [7:0] word_index;
  logic [1:0] spacing;

  logic accept;
  logic beat;
  logic split_first;
  logic split_second;
  logic head_advance;
  logic carrier_advance;
  logic hold_state;
  logic [7:0] sample_mask;
  logic [7:0] before_epoch;
  logic [2:0] epoch_sample;

  logic [7:0] head_replica;
  logic [7:0] head_wrap;
  logic [WINDOW-1:0] window;
  logic [7:0] epoch;
  logic [7:0][2:0] octants;

  logic [31:0] half_i_next;
  logic [31:0] half_q_next;
  logic [31:0] half_i;
  logic [31:0] half_q;
  logic [3:0] sample_count_next;
  logic [3:0] sample_count;

  logic count_odd;
  logic half_clear;
  logic half_epoch_end;
  logic half_pass_end;
  logic tree_clear;
  logic tree_epoch_end;
  logic tree_pass_end;
  logic dump_pending;
  logic state_pending;
  logic [2*TAPS*20-1:0] sums;

  // a new pass or an abort empties the pipeline
  assign flush = pass_start | pass_abort;

  // pass control
  assign filling = fill_count != 3'd0;
  assign word_ready = streaming && (epoch == 8'd0 || first_half_done);
  assign accept = word_valid && word_ready;
  assign beat = streaming && word_valid && !flush;
  assign split_first = epoch != 8'd0 && !first_half_done;
  assign split_second = epoch != 8'd0 && first_half_done;
  assign head_advance = filling || accept;
  assign carrier_advance = fill_count == 3'(WORDS) || (accept && !pass_last);
  assign hold_state = accept && word_index == 8'(256 - WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      streaming <= 1'b0;
      first_half_done <= 1'b0;
      word_index <= '0;
      spacing <= '0;
    end else if (flush) begin
      fill_count <= pass_start ? 3'(WORDS) : 3'd0;
      streaming <= 1'b0;
      first_half_done <= 1'b0;
      word_index <= '0;
      if (pass_start) begin
        spacing <= start_spacing;
      end
    end else begin
      if (filling) begin
        fill_count <= fill_count - 3'd1;
      end
      if (fill_count == 3'd1) begin
        streaming <= 1'b1;
      end else if (accept && pass_last) begin
        streaming <= 1'b0;
      end
      if (accept) begin
        first_half_done <= 1'b0;
        word_index <= word_index + 8'd1;
      end else if (beat && split_first) begin
        first_half_done <= 1'b1;
      end
    end
  end

  // samples before the epoch belong to the dump, those from it on to the new sums
  always_comb begin
    before_epoch = '0;
    epoch_sample = '0;
    for (int i = 6; i >= 0; i--) begin
      before_epoch[i] = before_epoch[i + 1] | epoch[i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      if (epoch[i]) begin
        epoch_sample = 3'(i);
      end
    end
    if (!beat) begin
      sample_mask = 8'd0;
    end else if (split_first) begin
      sample_mask = before_epoch;
    end else if (split_second) begin
      sample_mask = ~before_epoch;
    end else begin
      sample_mask = 8'hFF;
    end
  end

  // sample index of the epoch
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk(clk),
    .enable(beat && split_first || !rst_n),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sample_index <= '0;
    end else begin
      dump_sample_index <= {word_index, epoch_sample};
    end
  end

  // Rates and code settings are taken once a pass and the end state once, so each group has
  // its own gate behind the datapath's.
  logic start_clk;
  logic hold_clk;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(pass_start || !rst_n),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_state && !flush || !rst_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // carrier
  carrier_nco u_carrier (
    .clk(clk),
    .load_clk(start_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(pass_start),
    .start_phase(start_carrier_phase),
    .start_rate(start_carrier_rate),
    .advance(carrier_advance && !flush),
    .capture(beat && split_first),
    .capture_select(epoch),
    .octants(octants),
    .phase(end_carrier_phase),
    .captured_phase(dump_carrier_phase)
  );

  for (genvar i = 0; i < 8; i++) begin : g_wipeoff
    carrier_wipeoff u_wipeoff (
      .enable(sample_mask[i]),
      .sample(word[4*i +: 4]),
      .octant(octants[i]),
      .half_i(half_i_next[4*i +: 4]),
      .half_q(half_q_next[4*i +: 4])
    );
  end

  // code
  code_nco u_code (
    .clk(clk),
    .load_clk(start_clk),
    .hold_clk(hold_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(pass_start),
    .start_fraction(start_code_fraction),
    .start_rate(start_code_rate),
    .start_count(start_chip_count),
    .start_length(start_code_length),
    .start_g1_state(start_g1_state),
    .start_g2_state(start_g2_state),
    .start_g1_mask(start_g1_mask),
    .start_g2_mask(start_g2_mask),
    .start_g1_init(start_g1_init),
    .start_g2_init(start_g2_init),
    .advance(head_advance && !flush),
    .replica(head_replica),
    .wrap(head_wrap),
    .wrap_fraction(dump_code_fraction),
    .held_fraction(end_code_fraction),
    .held_count(end_chip_count),
    .held_g1_state(end_g1_state),
    .held_g2_state(end_g2_state)
  );

  code_window #(.TAPS(TAPS)) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .advance(head_advance && !flush),
    .replica_word(head_replica),
    .wrap_word(head_wrap),
    .spacing(spacing),
    .replica(window),
    .epoch(epoch)
  );

  always_comb begin
    sample_count_next = '0;
    for (int i = 0; i < 8; i++) begin
      sample_count_next = sample_count_next + 4'(sample_mask[i]);
    end
  end

  // pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
      sample_count <= '0;
      count_odd <= 1'b0;
      half_clear <= 1'b0;
      half_epoch_end <= 1'b0;
      half_pass_end <= 1'b0;
      tree_clear <= 1'b0;
      tree_epoch_end <= 1'b0;
      tree_pass_end <= 1'b0;
      dump_pending <= 1'b0;
      state_pending <= 1'b0;
    end else begin
      half_i <= half_i_next;
      half_q <= half_q_next;
      sample_count <= sample_count_next;
      count_odd <= sample_count[0] && !flush;
      half_clear <= beat && split_second;
      half_epoch_end <= beat && split_first;
      half_pass_end <= beat && accept && pass_last;
      tree_clear <= half_clear && !flush;
      tree_epoch_end <= half_epoch_end && !flush;
      tree_pass_end <= half_pass_end && !flush;
      dump_pending <= tree_epoch_end && !flush;
      state_pending <= tree_pass_end && !flush;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    tap_accumulator #(.TAP(k), .WINDOW(WINDOW)) u_tap (
      .clk(clk),
      .rst_n(rst_n),
      .window(window),
      .spacing(spacing),
      .sample_mask(sample_mask),
      .half_i(half_i),
      .half_q(half_q),
      .count_half(sample_count[3:1]),
      .count_odd(count_odd),
      .flush(flush),
      .load(pass_start),
      .start_i(start_sums[40*k +: 20]),
      .start_q(start_sums[40*k + 20 +: 20]),
      .clear(tree_clear),
      .sum_i(sums[40*k +: 20]),
      .sum_q(sums[40*k + 20 +: 20])
    );
  end

  // nothing is reported from the cycle of an abort on
  assign dump_valid = dump_pending && !pass_abort;
  assign state_valid = state_pending && !pass_abort;
  assign dump_sums = sums;
  assign end_sums = sums;

endmodule
