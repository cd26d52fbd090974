module tap_receiver #(
  parameter int TAPS = vendome_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic [63:0] tap_data,
  output logic        tap_ready,

  input  logic [vendome_pkg::CHANNELS-1:0] channel_enable,
  input  logic [vendome_pkg::CHANNELS-1:0] channel_generation,
  input  logic        channel_event,
  input  logic [4:0]  channel_event_channel,

  output logic        gap_notice,
  output logic        block_notice,
  output logic [15:0] block_cycles,

  output logic        merge_active,
  output logic [4:0]  merge_channel,
  input  logic        merge_hold,
  output logic        merge_done,
  output logic        merge_done_first,
  output logic        merge_done_generation,

  output logic        memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [47:0] memory_read_data
);

  localparam int CHANNELS = vendome_pkg::CHANNELS;
  localparam int STATE_WORD = estimator_pkg::STATE_WORD;
  localparam int SUM_BEATS = (2 * TAPS + 2) / 3;
  localparam int DUMP_BEATS = SUM_BEATS + 2;
  localparam int SUMS = 3 * SUM_BEATS;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int FIRST_READ_STEP = 2;
  localparam int LAST_READ_STEP = FIRST_READ_STEP + 2 * (TAPS - 1);
  localparam int FIRST_MERGE_STEP = 5;
  localparam int LAST_MERGE_STEP = FIRST_MERGE_STEP + 2 * (TAPS - 1);
  localparam int LAST_STEP = LAST_MERGE_STEP + 1;

  typedef enum logic [1:0] {
    RECEIVE,
    WAIT,
    MERGE
  } state_t;

  state_t      state;
  logic        link_valid;
  logic [63:0] link_data;
  logic [3:0]  beat;
  logic        notice;
  logic        dump_beat;
  logic        last_beat;
  logic [DUMP_BEATS-1:0] slot_clk;
  logic        copy_clk;

  logic [33:0] header_slot;
  logic [63:0] phase_slot;
  logic [59:0] sum_slot [2:DUMP_BEATS-1];
  logic [32:0] merge_header;
  logic [63:0] merge_phase;
  logic [59:0] merge_sums;
  logic [19:0] sums [SUMS];

  logic [4:0]  dump_channel;
  logic        dump_generation;
  logic        dump_partial;
  logic        keep;
  logic [CHANNELS-1:0] first_pending;
  logic [CHANNELS-1:0] first_set;
  logic [CHANNELS-1:0] first_clear;
  logic        merge_first;
  logic [7:0]  base;
  logic [4:0]  step;
  logic [3:0]  read_tap;
  logic [3:0]  merge_tap;
  logic        read_slot;
  logic        merge_slot;
  logic        negate_now;
  logic        negate;
  logic [15:0] side_next;
  logic [15:0] side;
  logic        merged_valid;
  logic [47:0] merged_average;

  // link capture, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= tap_data;
  end

  // beats and notices
  assign notice = link_valid && beat == 4'd0 && link_data[63:62] != 2'b00;
  assign dump_beat = link_valid && !notice;
  assign last_beat = dump_beat && beat == 4'(DUMP_BEATS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 4'd0;
      gap_notice <= 1'b0;
      block_notice <= 1'b0;
    end else begin
      if (dump_beat) begin
        beat <= last_beat ? 4'd0 : beat + 4'd1;
      end
      gap_notice <= notice && link_data[63:62] == 2'b01;
      block_notice <= notice && link_data[63:62] == 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    block_cycles <= link_data[15:0];
  end

  // dump buffer, one gated clock a beat
  for (genvar index = 0; index < DUMP_BEATS; index++) begin : g_slot
    clock_gate u_gate (
      .clk(clk),
      .enable(dump_beat && beat == 4'(index)),
      .scan_en(scan_en),
      .gated_clk(slot_clk[index])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    header_slot <= {link_data[42:32], link_data[31:16], link_data[6:0]};
  end

  always_ff @(posedge slot_clk[1]) begin
    phase_slot <= link_data;
  end

  for (genvar index = 2; index < DUMP_BEATS; index++) begin : g_sums
    logic [59:0] beat_sums;

    always_ff @(posedge slot_clk[index]) begin
      beat_sums <= link_data[59:0];
    end

    assign sum_slot[index] = beat_sums;
  end

  // beats 0 to 2 of the next dump can arrive during the merge, because the partition sees
  // tap_ready late, so the merge takes its copy of them when the last beat arrives
  clock_gate u_copy_gate (
    .clk(clk),
    .enable(last_beat && state == RECEIVE),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    merge_header <= {header_slot[33:7], header_slot[5:0]};
    merge_phase <= phase_slot;
    merge_sums <= sum_slot[2];
  end

  for (genvar index = 0; index < SUMS; index++) begin : g_sum_map
    if (index < 3) begin : g_copied
      assign sums[index] = merge_sums[20 * index +: 20];
    end else begin : g_held
      assign sums[index] = sum_slot[2 + index / 3][20 * (index % 3) +: 20];
    end
  end

  // keep a full dump of the channel's current generation
  assign dump_channel = header_slot[4:0];
  assign dump_generation = header_slot[5];
  assign dump_partial = header_slot[6];
  assign keep = dump_channel < 5'(CHANNELS)
             && channel_enable[dump_channel]
             && channel_generation[dump_channel] == dump_generation
             && !dump_partial;

  // the first full dump after an enable writes rather than reads
  always_comb begin
    first_set = '0;
    first_clear = '0;
    if (channel_event) begin
      first_set[channel_event_channel] = 1'b1;
    end
    if (last_beat && state == RECEIVE && keep) begin
      first_clear[dump_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= '0;
    end else begin
      first_pending <= (first_pending & ~first_clear) | first_set;
    end
  end

  // merge schedule
  assign read_slot = state == MERGE && !merge_first && !step[0]
                  && step >= 5'(FIRST_READ_STEP) && step <= 5'(LAST_READ_STEP);
  assign merge_slot = state == MERGE && step[0]
                   && step >= 5'(FIRST_MERGE_STEP) && step <= 5'(LAST_MERGE_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      tap_ready <= 1'b0;
      merge_first <= 1'b0;
      base <= 8'd0;
      step <= 5'd0;
      read_tap <= 4'd0;
      merge_tap <= 4'd0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      case (state)
        RECEIVE: begin
          tap_ready <= 1'b1;
          if (last_beat && keep) begin
            tap_ready <= 1'b0;
            merge_first <= first_pending[dump_channel] || first_set[dump_channel];
            base <= {dump_channel, 3'd0} + {1'b0, dump_channel, 2'd0};
            state <= WAIT;
          end
        end

        WAIT: begin
          step <= 5'd0;
          read_tap <= 4'd0;
          merge_tap <= 4'd0;
          if (!merge_hold) begin
            state <= MERGE;
          end
        end

        MERGE: begin
          step <= step + 5'd1;
          if (read_slot) begin
            read_tap <= read_tap + 4'd1;
          end
          if (merge_slot) begin
            merge_tap <= merge_tap + 4'd1;
          end
          if (step == 5'(LAST_STEP)) begin
            tap_ready <= 1'b1;
            merge_done <= 1'b1;
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  assign merge_active = state != RECEIVE;
  assign merge_channel = merge_header[4:0];
  assign merge_done_first = merge_first;
  assign merge_done_generation = merge_header[5];

  // memory requests, one cycle ahead of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_request <= (state == MERGE && step == 5'd0) || read_slot || merge_slot;
      memory_write <= (state == MERGE && step == 5'd0 && merge_first) || merge_slot;
      if (step == 5'd0) begin
        memory_address <= base + (merge_first ? 8'(STATE_WORD) : 8'(PROMPT));
      end else if (read_slot) begin
        memory_address <= base + {4'd0, read_tap};
      end else begin
        memory_address <= base + {4'd0, merge_tap};
      end
    end
  end

  // sign of the dump against the averaged prompt
  prompt_alignment u_alignment (
    .clk(clk),
    .rst_n(rst_n),
    .average(memory_read_data),
    .sums({sums[2 * PROMPT + 1], sums[2 * PROMPT]}),
    .negate(negate_now)
  );

  always_ff @(posedge clk) begin
    if (step == 5'd4) begin
      negate <= negate_now;
    end
  end

  tap_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .valid_in(merge_slot),
    .first(merge_first),
    .negate(negate && !merge_first),
    .average_in(memory_read_data),
    .sums_in({sums[2 * merge_tap + 1], sums[2 * merge_tap]}),
    .valid_out(merged_valid),
    .average_out(merged_average)
  );

  // side data in bits 63:48 of taps 0 to 5
  always_comb begin
    case (merge_tap)
      4'd0: side_next = merge_header[21:6];
      4'd1: side_next = {merge_header[5], 4'd0, merge_header[32:22]};
      4'd2: side_next = merge_phase[15:0];
      4'd3: side_next = merge_phase[31:16];
      4'd4: side_next = merge_phase[47:32];
      4'd5: side_next = merge_phase[63:48];
      default: side_next = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (merge_slot) begin
      side <= side_next;
    end
  end

  // the state word is written while the merge output is idle, so it is zero
  assign memory_write_data = merged_valid ? {side, merged_average} : 64'd0;

endmodule
