module pass_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_ready,
  input  logic        block_memory,
  input  logic        gap,

  input  logic [19:0] enabled,
  input  logic        disable_event,
  input  logic [4:0]  disable_channel,
  output logic        want_valid,
  output logic [4:0]  want_channel,
  output logic        want_in_block,
  input  logic        load_ready,
  output logic        launch,

  input  logic [1:0]  slots_free,
  input  logic        notice_pending,

  output logic        pass_start,
  output logic        pass_abort,
  output logic [4:0]  pass_channel,
  input  logic        state_valid,
  input  logic        dump_valid,
  output logic        pass_done,
  output logic        abort_now,
  output logic        dump_taken,
  output logic        gap_taken,

  output logic        read_memory,
  output logic        read_run,
  output logic        read_flush,
  output logic        streaming,
  input  logic        word_taken_last,

  output logic        block_notice,
  output logic [15:0] block_cycles,
  output logic [15:0] block_number,

  output logic        datapath_enable
);

  logic        block_active;
  logic        block_waiting;
  logic        waiting_memory;
  logic [19:0] remaining;
  logic [19:0] candidates;
  logic        pass_busy;
  logic        block_end;
  logic        start_block;
  logic        dump_arriving;

  function automatic logic [4:0] lowest(input logic [19:0] mask);
    logic [4:0] index;
    index = '0;
    for (int c = 19; c >= 0; c--) begin
      if (mask[c]) begin
        index = 5'(c);
      end
    end
    return index;
  endfunction

  // The next pass in the block, or the first of the next block once no pass runs, because the
  // state register takes the end state of the block's last pass.
  assign want_in_block = block_active && remaining != '0;
  assign candidates = want_in_block ? remaining : enabled;
  assign want_channel = lowest(candidates);
  assign want_valid = candidates != '0 && !(pass_busy && (want_channel == pass_channel || !want_in_block));

  // A pass of a disabled channel, or any pass at a gap, is abandoned along with whatever the
  // datapath reports in the same cycle.
  assign abort_now = pass_busy && (gap || (disable_event && disable_channel == pass_channel));
  assign pass_done = pass_busy && state_valid && !abort_now;
  assign dump_taken = pass_busy && dump_valid && !abort_now;
  assign gap_taken = gap;

  // A pass needs its state, a free dump slot and no notice waiting ahead of its dumps. While the
  // block has channels left, want_channel is already the lowest of them.
  assign dump_arriving = dump_valid && pass_busy;
  assign launch = block_active && !gap && remaining != '0 && (!pass_busy || pass_done)
                  && load_ready
                  && !(disable_event && disable_channel == want_channel)
                  && slots_free > 2'(dump_arriving) && !notice_pending;

  assign block_end = block_active && !gap && remaining == '0 && (!pass_busy || pass_done) && !notice_pending;
  assign start_block = !gap && ((block_ready && (!block_active || block_end)) || (block_waiting && block_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_waiting <= 1'b0;
      waiting_memory <= 1'b0;
      read_memory <= 1'b0;
      pass_busy <= 1'b0;
      pass_channel <= '0;
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      streaming <= 1'b0;
      block_cycles <= '0;
    end else begin
      pass_start <= launch;
      pass_abort <= abort_now;

      // blocks; one that arrives before the last is done waits for it
      if (block_ready && block_active && !block_end) begin
        block_waiting <= 1'b1;
        waiting_memory <= block_memory;
      end
      if (start_block) begin
        block_active <= 1'b1;
        block_waiting <= block_ready && block_waiting;
        read_memory <= block_waiting ? waiting_memory : block_memory;
        block_cycles <= 16'd1;
      end else if (block_end) begin
        block_active <= 1'b0;
      end
      if (block_active && !start_block && block_cycles != 16'hFFFF) begin
        block_cycles <= block_cycles + 16'd1;
      end

      // passes
      if (launch) begin
        pass_busy <= 1'b1;
        pass_channel <= want_channel;
      end else if (pass_done || abort_now) begin
        pass_busy <= 1'b0;
      end
      if (pass_start) begin
        streaming <= 1'b1;
      end
      if (word_taken_last || abort_now) begin
        streaming <= 1'b0;
      end

      // a gap abandons the block
      if (gap) begin
        block_active <= 1'b0;
        block_waiting <= 1'b0;
      end
    end
  end

  // remaining passes and block number, clocked only when a block or pass starts or ends
  logic block_clk;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(start_block || block_end || launch || disable_event || gap || !rst_n),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      block_number <= '0;
    end else begin
      if (start_block) begin
        remaining <= enabled;
      end
      if (block_end) begin
        block_number <= block_number + 16'd1;
      end
      if (launch) begin
        remaining[want_channel] <= 1'b0;
      end
      if (disable_event) begin
        remaining[disable_channel] <= 1'b0;
      end
      if (gap) begin
        remaining <= '0;
        block_number <= '0;
      end
    end
  end

  // the notice carries the count up to the cycle of the last state
  assign block_notice = block_end;

  // reads run through the block, ahead of the next pass
  assign read_run = block_active;
  assign read_flush = abort_now || block_end || gap;

  // the datapath's clock runs while a block is in hand
  assign datapath_enable = block_active || pass_busy || pass_abort;

endmodule
