module tap_sender #(
  parameter int TAPS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 dump_write,
  input  logic [4:0]           dump_channel,
  input  logic                 dump_generation,
  input  logic                 dump_partial,
  input  logic [15:0]          dump_block,
  input  logic [10:0]          dump_sample_index,
  input  logic [31:0]          dump_carrier_phase,
  input  logic [31:0]          dump_code_fraction,
  input  logic [2*TAPS*20-1:0] dump_sums,

  input  logic                 release_dump,
  input  logic                 discard_dump,
  input  logic                 drop,
  input  logic [4:0]           drop_channel,

  input  logic                 gap_notice,
  input  logic                 block_notice,
  input  logic [15:0]          notice_cycles,
  input  logic [15:0]          notice_block,

  output logic [1:0]           slots_free,
  output logic                 notice_pending,

  output logic                 tap_valid,
  output logic [63:0]          tap_data,
  input  logic                 tap_ready
);

  localparam int SUM_BEATS = (2 * TAPS + 2) / 3;
  localparam int BEATS = 2 + SUM_BEATS;
  localparam int SUM_BITS = 2 * TAPS * 20;

  logic                 ready;

  logic [1:0]           slot_valid;
  logic [1:0]           slot_held;
  logic                 older;
  logic [4:0]           slot_channel [2];
  logic                 slot_generation [2];
  logic                 slot_partial [2];
  logic [15:0]          dumps_block;
  logic [10:0]          slot_sample_index [2];
  logic [31:0]          slot_carrier_phase [2];
  logic [31:0]          slot_code_fraction [2];
  logic [SUM_BITS-1:0]  slot_sums [2];
  logic [63:0]          slot_beats [2][BEATS];
  logic [63:0]          send_words [16];

  logic [1:0]           dropped;
  logic [1:0]           waiting;
  logic                 write_slot;
  logic                 sending;
  logic                 send_slot;
  logic [3:0]           beat;
  logic                 first_slot;
  logic                 start_dump;
  logic                 last_beat;

  logic                 gap_pending;
  logic                 block_pending;
  logic                 block_first;
  logic [15:0]          pending_cycles;
  logic [15:0]          pending_block;
  logic                 send_block;
  logic                 send_gap;

  // ready from the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= tap_ready;
    end
  end

  // beats of each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [3*SUM_BEATS*20-1:0] padded;
      padded = '0;
      padded[SUM_BITS-1:0] = slot_sums[s];
      slot_beats[s][0] = '0;
      slot_beats[s][0][63:62] = 2'b00;
      slot_beats[s][0][4:0] = slot_channel[s];
      slot_beats[s][0][5] = slot_generation[s];
      slot_beats[s][0][6] = slot_partial[s];
      slot_beats[s][0][31:16] = dumps_block;
      slot_beats[s][0][42:32] = slot_sample_index[s];
      slot_beats[s][1] = {slot_code_fraction[s], slot_carrier_phase[s]};
      for (int b = 0; b < SUM_BEATS; b++) begin
        slot_beats[s][2 + b] = {4'd0, padded[60*b +: 60]};
      end
    end
  end

  // words of the slot being sent, zero past the last beat
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      send_words[b] = '0;
    end
    for (int b = 0; b < BEATS; b++) begin
      send_words[b] = slot_beats[send_slot][b];
    end
  end

  // A dump is held until its pass has ended, so an abandoned pass sends nothing. A disable
  // drops the channel's dumps that have not started. The earlier epoch goes first, by sample
  // index, because passes run in channel order. Both slots always hold dumps of one block, since
  // no pass of the next block starts before its block notice, which waits for empty slots.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dropped[s] = (drop && slot_channel[s] == drop_channel && !(sending && send_slot == 1'(s)))
                   || (discard_dump && slot_held[s]);
      waiting[s] = slot_valid[s] && !slot_held[s] && !dropped[s] && !(sending && send_slot == 1'(s));
    end
    if (waiting == 2'b11 && slot_sample_index[0] != slot_sample_index[1]) begin
      first_slot = slot_sample_index[1] < slot_sample_index[0];
    end else if (waiting == 2'b11) begin
      first_slot = older;
    end else begin
      first_slot = waiting[1];
    end
  end

  assign start_dump = ready && !sending && waiting != 2'b00;
  assign last_beat = ready && sending && beat == 4'(BEATS - 1);
  assign send_block = ready && !sending && slot_valid == 2'b00 && block_pending && (block_first || !gap_pending);
  assign send_gap = ready && !sending && slot_valid == 2'b00 && gap_pending && !send_block;
  assign write_slot = slot_valid[0];

  // slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_held <= '0;
      older <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (dropped[s] || (last_beat && send_slot == 1'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (release_dump) begin
        slot_held <= '0;
      end
      if (dump_write) begin
        slot_valid[write_slot] <= 1'b1;
        slot_held[write_slot] <= !release_dump;
        older <= !write_slot;
      end
    end
  end

  // block number of the held dumps
  logic dumps_clk;

  clock_gate u_dumps_gate (
    .clk(clk),
    .enable(dump_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(dumps_clk)
  );

  always_ff @(posedge dumps_clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps_block <= '0;
    end else begin
      dumps_block <= dump_block;
    end
  end

  // slot contents, each slot on its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                slot_clk;
    logic [4:0]          channel;
    logic                generation;
    logic                partial;
    logic [10:0]         sample_index;
    logic [31:0]         carrier_phase;
    logic [31:0]         code_fraction;
    logic [SUM_BITS-1:0] sums;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(dump_write && write_slot == 1'(s)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel <= '0;
        generation <= 1'b0;
        partial <= 1'b0;
        sample_index <= '0;
        carrier_phase <= '0;
        code_fraction <= '0;
        sums <= '0;
      end else begin
        channel <= dump_channel;
        generation <= dump_generation;
        partial <= dump_partial;
        sample_index <= dump_sample_index;
        carrier_phase <= dump_carrier_phase;
        code_fraction <= dump_code_fraction;
        sums <= dump_sums;
      end
    end

    assign slot_channel[s] = channel;
    assign slot_generation[s] = generation;
    assign slot_partial[s] = partial;
    assign slot_sample_index[s] = sample_index;
    assign slot_carrier_phase[s] = carrier_phase;
    assign slot_code_fraction[s] = code_fraction;
    assign slot_sums[s] = sums;
  end

  // notices wait until every dump before them has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
      block_pending <= 1'b0;
      block_first <= 1'b0;
    end else begin
      if (gap_notice) begin
        gap_pending <= 1'b1;
        block_first <= block_pending && !send_block;
      end else if (send_gap) begin
        gap_pending <= 1'b0;
      end
      if (block_notice) begin
        block_pending <= 1'b1;
        if (!gap_pending || send_gap) begin
          block_first <= 1'b1;
        end
      end else if (send_block) begin
        block_pending <= 1'b0;
      end
    end
  end

  // figures of the waiting block notice
  logic notice_clk;

  clock_gate u_notice_gate (
    .clk(clk),
    .enable(block_notice || !rst_n),
    .scan_en(scan_en),
    .gated_clk(notice_clk)
  );

  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cycles <= '0;
      pending_block <= '0;
    end else begin
      pending_cycles <= notice_cycles;
      pending_block <= notice_block;
    end
  end

  // transmitter
  logic beat_valid;
  logic data_clk;

  assign beat_valid = start_dump || (ready && sending) || send_block || send_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_slot <= 1'b0;
      beat <= '0;
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= beat_valid;
      if (start_dump) begin
        sending <= 1'b1;
        send_slot <= first_slot;
        beat <= 4'd1;
      end else if (ready && sending) begin
        beat <= beat + 4'd1;
        if (last_beat) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // the data register is clocked only with a beat, and holds the last beat in between
  clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_data <= '0;
    end else if (start_dump) begin
      tap_data <= slot_beats[first_slot][0];
    end else if (ready && sending) begin
      tap_data <= send_words[beat];
    end else if (send_block) begin
      tap_data <= {2'b10, 30'd0, pending_block, pending_cycles};
    end else begin
      tap_data <= {2'b01, 62'd0};
    end
  end

  assign slots_free = 2'(!slot_valid[0]) + 2'(!slot_valid[1]);
  assign notice_pending = gap_pending || block_pending;

endmodule
