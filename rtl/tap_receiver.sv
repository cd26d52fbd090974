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
  output logic        merge_request,
  input  logic        merge_grant,
  input  logic        merge_finish,
  output logic        merge_first,
  output logic        merge_area,
  output logic        merge_done,

  output logic        stage_write,
  output logic [7:0]  stage_address,
  output logic [63:0] stage_data
);

  localparam int CHANNELS = vendome_pkg::CHANNELS;
  localparam int DUMP_BEATS = (2 * TAPS + 2) / 3 + 2;

  typedef enum logic [1:0] {
    RECEIVE,
    DRAIN,
    REQUEST,
    MERGE
  } state_t;

  state_t      state;
  logic        link_valid;
  logic [63:0] link_data;
  logic [3:0]  beat;
  logic        notice;
  logic        dump_beat;
  logic        last_beat;
  logic [1:0]  drain;
  logic        area;

  logic [4:0]  dump_channel;
  logic        dump_generation;
  logic        dump_partial;
  logic        keep;
  logic [CHANNELS-1:0] first_pending;
  logic [CHANNELS-1:0] first_set;
  logic [CHANNELS-1:0] first_clear;
  logic        kept;
  logic [31:0] enable_wide;
  logic [31:0] generation_wide;
  logic [31:0] first_pending_wide;
  logic [31:0] first_set_wide;
  logic        merge_event;
  logic        merge_stale;
  logic        link_clk;
  logic        dump_clk;
  logic        first_clk;
  logic        kept_clk;

  // link capture, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= tap_valid;
    end
  end

  // the word is read only with link_valid, so it loads only with tap_valid
  clock_gate u_link_gate (
    .clk(clk),
    .enable(tap_valid),
    .scan_en(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= tap_data;
  end

  // beats and notices
  assign notice = link_valid && beat == 4'd0 && link_data[63:62] != 2'b00;
  assign dump_beat = link_valid && !notice;
  assign last_beat = dump_beat && beat == 4'(DUMP_BEATS - 1);
  assign gap_notice = notice && link_data[63:62] == 2'b01;
  assign block_notice = notice && link_data[63:62] == 2'b10;
  assign block_cycles = link_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 4'd0;
    end else if (dump_beat) begin
      beat <= last_beat ? 4'd0 : beat + 4'd1;
    end
  end

  // Every beat goes to the spare words of the history memory as it arrives. Beats 0 to 2 alternate
  // between two places, because the next dump's first beats can land during a merge. A notice is
  // written too, into the beat 0 word of the place that no merge waits for, so the write enable
  // comes straight from the link flop and not through the notice decode.
  assign stage_write = link_valid;
  assign stage_address = (beat < 4'd3 && area) ? 8'd250 + 8'(beat) : 8'd240 + 8'(beat);
  assign stage_data = link_data;

  clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump_beat && beat == 4'd0),
    .scan_en(scan_en),
    .gated_clk(dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel <= 5'd0;
      dump_generation <= 1'b0;
      dump_partial <= 1'b0;
    end else begin
      dump_channel <= link_data[4:0];
      dump_generation <= link_data[5];
      dump_partial <= link_data[6];
    end
  end

  // keep a full dump of the channel's current generation
  assign enable_wide = 32'(channel_enable);
  assign generation_wide = 32'(channel_generation);
  assign first_pending_wide = 32'(first_pending);
  assign first_set_wide = 32'(first_set);
  assign keep = dump_channel < 5'(CHANNELS)
             && enable_wide[dump_channel]
             && generation_wide[dump_channel] == dump_generation
             && !dump_partial;

  // the first full dump after an enable writes rather than reads
  assign kept = last_beat && state == RECEIVE && keep;

  always_comb begin
    first_set = '0;
    first_clear = '0;
    if (channel_event) begin
      first_set[channel_event_channel] = 1'b1;
    end
    if (kept) begin
      first_clear[dump_channel] = 1'b1;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(channel_event || kept),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= '0;
    end else begin
      first_pending <= (first_pending & ~first_clear) | first_set;
    end
  end

  // an enable or disable of the channel after its dump was kept makes the merge stale, so the
  // merge still runs but queues no fit
  assign merge_event = channel_event && channel_event_channel == (state == RECEIVE ? dump_channel : merge_channel);

  // merge handshake; the engine is asked for only once the beats that the partition may still
  // send after tap_ready fell have been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      tap_ready <= 1'b0;
      drain <= 2'd0;
      merge_stale <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      if (merge_event) begin
        merge_stale <= 1'b1;
      end
      case (state)
        RECEIVE: begin
          tap_ready <= 1'b1;
          drain <= 2'd0;
          if (last_beat && keep) begin
            tap_ready <= 1'b0;
            merge_stale <= merge_event;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == 2'd2) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (merge_grant) begin
            state <= MERGE;
          end
        end

        MERGE: begin
          if (merge_finish) begin
            tap_ready <= 1'b1;
            merge_done <= !merge_stale && !merge_event;
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // the kept dump's channel and staging area
  clock_gate u_kept_gate (
    .clk(clk),
    .enable(kept),
    .scan_en(scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= 1'b0;
      merge_channel <= 5'd0;
      merge_first <= 1'b0;
      merge_area <= 1'b0;
    end else begin
      merge_channel <= dump_channel;
      merge_first <= first_pending_wide[dump_channel] || first_set_wide[dump_channel];
      merge_area <= area;
      area <= !area;
    end
  end

  assign merge_active = state != RECEIVE;
  assign merge_request = state == REQUEST && !merge_hold;

endmodule
