module fit_queue
  import vendome_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [3:0] merge_done,
  input  logic [4:0] merge_done_channel [BANDS],
  input  logic [3:0] merge_active,
  input  logic [4:0] merge_channel [BANDS],

  input  logic       channel_event,
  input  logic [6:0] channel_event_number,

  input  logic       param_hold,
  input  logic       fit_busy,
  output logic       fit_start,
  output logic [6:0] fit_channel,
  output logic       fit_first,
  output logic [1:0] fit_band,
  output logic [4:0] fit_local,
  output logic       fit_stale,
  output logic [CHANNELS_ALL-1:0] channel_fitted
);

  logic [CHANNELS_ALL-1:0] pending;
  logic [CHANNELS_ALL-1:0] first;
  logic [CHANNELS_ALL-1:0] set_pending;
  logic [CHANNELS_ALL-1:0] event_clear;
  logic [CHANNELS_ALL-1:0] issue_clear;
  logic [6:0] pointer;
  logic [127:0] pending_wide;
  logic [127:0] first_wide;
  logic [1:0] pointer_band;
  logic [4:0] pointer_local;
  logic       merging_here;
  logic       issue;
  logic       advance;
  logic       pending_clk;
  logic       first_clk;
  logic       issue_clk;

  // finished merges, decoded a band at a time; the receiver has dropped those made stale
  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      for (int index = 0; index < CHANNELS; index++) begin
        set_pending[CHANNELS * band + index] = merge_done[band] && merge_done_channel[band] == 5'(index);
      end
    end
  end

  // an enable or disable clears the pending flag and calls for a first fit; starting a fit
  // clears both
  always_comb begin
    event_clear = '0;
    issue_clear = '0;
    if (channel_event) begin
      event_clear[channel_event_number] = 1'b1;
    end
    if (issue) begin
      issue_clear[pointer] = 1'b1;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(merge_done != 4'd0 || channel_event || issue),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | set_pending) & ~event_clear & ~issue_clear;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(channel_event || issue),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      first <= (first | event_clear) & ~issue_clear;
    end
  end

  // round robin over the channels in number order
  assign pending_wide = 128'(pending);
  assign first_wide = 128'(first);
  assign merging_here = merge_active[pointer_band] && merge_channel[pointer_band] == pointer_local;
  assign issue = pending_wide[pointer] && !fit_busy && !fit_start && !param_hold && !merging_here;
  assign advance = issue || !pending_wide[pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 7'd0;
      pointer_band <= 2'd0;
      pointer_local <= 5'd0;
    end else if (advance) begin
      if (pointer == 7'(CHANNELS_ALL - 1)) begin
        pointer <= 7'd0;
      end else begin
        pointer <= pointer + 7'd1;
      end
      if (pointer_local == 5'(CHANNELS - 1)) begin
        pointer_local <= 5'd0;
        pointer_band <= pointer_band + 2'd1;
      end else begin
        pointer_local <= pointer_local + 5'd1;
      end
    end
  end

  // the fit's channel, taken as it starts
  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_channel <= 7'd0;
      fit_first <= 1'b0;
      fit_band <= 2'd0;
      fit_local <= 5'd0;
      channel_fitted <= '0;
    end else begin
      fit_channel <= pointer;
      fit_first <= first_wide[pointer];
      fit_band <= pointer_band;
      fit_local <= pointer_local;
      channel_fitted[pointer] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
      fit_stale <= 1'b0;
    end else begin
      fit_start <= issue;
      if (issue) begin
        fit_stale <= channel_event && channel_event_number == pointer;
      end else if (channel_event && channel_event_number == fit_channel) begin
        fit_stale <= 1'b1;
      end
    end
  end

endmodule
