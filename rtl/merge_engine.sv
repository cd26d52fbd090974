module merge_engine #(
  parameter int TAPS = vendome_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  merge_request,
  input  logic [4:0]  merge_channel [vendome_pkg::BANDS],
  input  logic [3:0]  merge_first,
  input  logic [3:0]  merge_area,
  output logic [3:0]  merge_grant,
  output logic [3:0]  merge_finish,

  output logic        memory_request,
  output logic [1:0]  memory_band,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data [vendome_pkg::BANDS]
);

  localparam int STATE_WORD = estimator_pkg::STATE_WORD;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int LAST_PERIOD = TAPS + 1;
  localparam int LAST_STEP = 4 * LAST_PERIOD + 3;

  logic        busy;
  logic [1:0]  priority_band;
  logic [1:0]  band;
  logic        found;
  logic [1:0]  chosen;
  logic [7:0]  base;
  logic        first;
  logic        area;
  logic [5:0]  step;
  logic [3:0]  period;
  logic [1:0]  slot;
  logic [3:0]  tap;
  logic [63:0] read_data;
  logic        sums_arrive;
  logic [1:0]  sums_slice;
  logic        sums_load;
  logic        sums_clk;
  logic [19:0] carried;
  logic [39:0] tap_sums;
  logic        average_load;
  logic        average_clk;
  logic [47:0] average;
  logic        side_load;
  logic        side_clk;
  logic [15:0] side;
  logic [15:0] side_next;
  logic        negate_now;
  logic        negate;
  logic        issue;
  logic        issue_write;
  logic [7:0]  issue_address;
  logic        merged_valid;
  logic [47:0] merged_average;

  // round robin over the waiting receivers
  always_comb begin
    found = 1'b0;
    chosen = priority_band;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && merge_request[2'(priority_band + 2'(offset))]) begin
        found = 1'b1;
        chosen = 2'(priority_band + 2'(offset));
      end
    end
  end

  always_comb begin
    merge_grant = '0;
    if (!busy && found) begin
      merge_grant[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      priority_band <= 2'd0;
      band <= 2'd0;
      base <= 8'd0;
      first <= 1'b0;
      area <= 1'b0;
      step <= 6'd0;
    end else if (!busy) begin
      step <= 6'd0;
      if (found) begin
        busy <= 1'b1;
        priority_band <= chosen + 2'd1;
        band <= chosen;
        base <= {merge_channel[chosen], 3'd0} + {1'b0, merge_channel[chosen], 2'd0};
        first <= merge_first[chosen];
        area <= merge_area[chosen];
      end
    end else begin
      step <= step + 6'd1;
      if (step == 6'(LAST_STEP)) begin
        busy <= 1'b0;
      end
    end
  end

  always_comb begin
    merge_finish = '0;
    if (busy && step == 6'(LAST_STEP)) begin
      merge_finish[band] = 1'b1;
    end
  end

  // schedule: period 0 fetches the prompt, tap k is read in period k + 1, merged in slot 3 of
  // period k + 2 and written in the slot after, four port slots a period
  assign period = step[5:2];
  assign slot = step[1:0];
  assign tap = period - 4'd1;
  assign read_data = memory_read_data[band];

  always_comb begin
    issue = 1'b0;
    issue_write = 1'b0;
    issue_address = base + 8'(tap);
    case (slot)
      2'd0: begin
        if (period == 4'd0) begin
          issue = 1'b1;
          issue_address = stage(beat_of(5'(2 * PROMPT)));
        end else if (tap < 4'(TAPS)) begin
          issue = 1'b1;
          issue_address = stage(beat_of({tap, 1'b1}));
        end
      end
      2'd1: begin
        if (period == 4'd0) begin
          issue = 1'b1;
          issue_address = stage(beat_of(5'(2 * PROMPT + 1)));
        end else if (tap < 4'd6) begin
          issue = 1'b1;
          issue_address = stage(tap < 4'd2 ? 4'd0 : 4'd1);
        end
      end
      2'd2: begin
        if (period == 4'd0) begin
          issue = 1'b1;
          issue_write = first;
          issue_address = base + (first ? 8'(STATE_WORD) : 8'(PROMPT));
        end else begin
          issue = !first && tap < 4'(TAPS);
        end
      end
      default: begin
        if (period >= 4'd2) begin
          issue = 1'b1;
          issue_write = 1'b1;
          issue_address = base + 8'(period - 4'd2);
        end
      end
    endcase
  end

  // requests, one cycle ahead of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_request <= busy && issue;
      memory_write <= issue_write;
      memory_address <= issue_address;
    end
  end

  assign memory_band = band;

  // a read issued in slot s is seen on read_data in the same slot of the next period, behind the
  // memories' input stage

  // sums of one tap, taken from the beat as it arrives: the prompt beats in slots 0 and 1 of
  // period 1, the beat of tap k in slot 0 of period k + 2; a tap whose sums straddle two beats
  // takes its I sum from the top slice of the beat before
  assign sums_arrive = (slot == 2'd0 && period != 4'd0 && period <= 4'(TAPS + 1)) || (slot == 2'd1 && period == 4'd1);
  assign sums_slice = slice_of(slot == 2'd1 ? 5'(2 * PROMPT) : {tap - 4'd1, 1'b0});
  assign sums_load = busy && sums_arrive;

  clock_gate u_sums_gate (
    .clk(clk),
    .enable(sums_load),
    .scan_en(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    carried <= read_data[59:40];
    case (sums_slice)
      2'd0: tap_sums <= read_data[39:0];
      2'd1: tap_sums <= read_data[59:20];
      default: tap_sums <= {read_data[19:0], carried};
    endcase
  end

  // the prompt word and each tap word are registered behind the band multiplexer and held for
  // four cycles, so the alignment and the merge start from flops
  assign average_load = busy && slot == 2'd2 && period != 4'd0;

  clock_gate u_average_gate (
    .clk(clk),
    .enable(average_load),
    .scan_en(scan_en),
    .gated_clk(average_clk)
  );

  always_ff @(posedge average_clk) begin
    average <= read_data[47:0];
  end

  // side data from the header and phase beats, zero from tap 6
  always_comb begin
    case (period - 4'd2)
      4'd0: side_next = read_data[31:16];
      4'd1: side_next = {read_data[5], 4'd0, read_data[42:32]};
      4'd2: side_next = read_data[15:0];
      4'd3: side_next = read_data[31:16];
      4'd4: side_next = read_data[47:32];
      4'd5: side_next = read_data[63:48];
      default: side_next = 16'd0;
    endcase
  end

  assign side_load = busy && slot == 2'd1 && period >= 4'd2;

  clock_gate u_side_gate (
    .clk(clk),
    .enable(side_load),
    .scan_en(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side <= side_next;
  end

  // sign of the dump against the averaged prompt, from the prompt words held in slot 3 of
  // period 1 and ready three cycles later
  prompt_alignment u_alignment (
    .clk(clk),
    .rst_n(rst_n),
    .average(average),
    .sums(tap_sums),
    .negate(negate_now)
  );

  always_ff @(posedge clk) begin
    if (period == 4'd2 && slot == 2'd2) begin
      negate <= negate_now;
    end
  end

  tap_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid_in(busy && slot == 2'd3 && period >= 4'd2),
    .first(first),
    .negate(negate && !first),
    .average_in(average),
    .sums_in(tap_sums),
    .valid_out(merged_valid),
    .average_out(merged_average)
  );

  // the state word is written while the merge output is idle, so it is zero
  assign memory_write_data = merged_valid ? {side, merged_average} : 64'd0;

`ifndef SYNTHESIS
  // every load of read data three cycles after its read leaves for the port
  logic reads_header;

  assign reads_header = period - 4'd2 < 4'd6;

  assert property (@(posedge clk) disable iff (!rst_n)
                   sums_load || (average_load && !first) || (side_load && reads_header)
                   |-> $past(memory_request && !memory_write, 3));
`endif

  // beat of the dump that holds sum number index
  function automatic logic [3:0] beat_of(logic [4:0] index);
    logic [3:0] result;
    result = 4'd2;
    for (int bound = 3; bound < 32; bound += 3) begin
      if (index >= 5'(bound)) begin
        result = result + 4'd1;
      end
    end
    return result;
  endfunction

  // place of sum number index in its beat
  function automatic logic [1:0] slice_of(logic [4:0] index);
    logic [4:0] whole;
    whole = 5'(beat_of(index) - 4'd2);
    return 2'(index - 5'd3 * whole);
  endfunction

  // spare word of a staged beat, as the receiver places it
  function automatic logic [7:0] stage(logic [3:0] dump_beat);
    if (dump_beat < 4'd3 && area) begin
      return 8'd250 + 8'(dump_beat);
    end
    return 8'd240 + 8'(dump_beat);
  endfunction

endmodule
