module update_transmitter
  import vendome_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        upd_valid,
  output logic [63:0] upd_data,
  input  logic        upd_ready,

  input  logic        message_valid,
  input  logic [63:0] message_data,
  output logic        message_accept,

  input  logic        correction_valid,
  input  logic [4:0]  correction_channel,
  input  logic        correction_generation,
  input  logic [31:0] carrier_correction,
  input  logic [31:0] code_correction,
  output logic        correction_ready
);

  logic        ready_seen;
  logic        second_pending;
  logic        start_correction;
  logic        send;
  logic        beat_clk;

  // the partition's buffer keeps four entries free, so a beat may leave while ready_seen is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= upd_ready;
    end
  end

  // a correction is taken only with its second beat, so the estimator holds the code payload meanwhile
  assign message_accept = ready_seen && !second_pending && message_valid;
  assign start_correction = ready_seen && !second_pending && !message_valid && correction_valid;
  assign correction_ready = ready_seen && second_pending;
  assign send = message_accept || start_correction || correction_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      upd_valid <= send;
      if (correction_ready) begin
        second_pending <= 1'b0;
      end else if (start_correction) begin
        second_pending <= 1'b1;
      end
    end
  end

  // The beat is chosen by the pending half and the message alone, which keeps the handshake terms
  // off its 64 selects. They reach only the clock gate, because the partition reads the beat only
  // with upd_valid.
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (second_pending) begin
      upd_data <= {UPD_LOOP_CODE, correction_channel, correction_generation, 23'd0, code_correction};
    end else if (message_valid) begin
      upd_data <= message_data;
    end else begin
      upd_data <= {UPD_LOOP_CARRIER, correction_channel, correction_generation, 23'd0, carrier_correction};
    end
  end

endmodule
