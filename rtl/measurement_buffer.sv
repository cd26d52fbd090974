module measurement_buffer
  import vendome_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_write,
  input  logic [6:0]   record_channel,
  input  logic         record_generation,
  input  logic [15:0]  record_block,
  input  logic [10:0]  record_sample_index,
  input  logic [31:0]  record_carrier_phase,
  input  logic [31:0]  record_code_fraction,
  input  logic [143:0] record_parameters,
  output logic         record_dropped,

  output logic         meas_valid,
  output logic [63:0]  meas_data,
  input  logic         meas_ready
);

  localparam int RECORD_BITS = 259;
  localparam int POINTER_BITS = $clog2(RECORD_SLOTS);

  logic [RECORD_BITS-1:0] slot [RECORD_SLOTS];
  logic [RECORD_SLOTS-1:0] slot_clk;
  logic [RECORD_BITS-1:0] incoming;
  logic [RECORD_BITS-1:0] head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [15:0] record_number;
  logic [7:0]  number_low;
  logic [7:0]  number_high;
  logic        number_low_clk;
  logic        number_high_clk;
  logic [2:0]  beat;
  logic        full;
  logic        store;
  logic        advance;
  logic        send;
  logic        release_head;
  logic [63:0] beat_data;
  logic        beat_clk;

  assign full = count == (POINTER_BITS + 1)'(RECORD_SLOTS);
  assign store = record_write && !full;
  assign incoming = {record_number, record_parameters, record_code_fraction, record_carrier_phase,
                     record_sample_index, record_block, record_generation, record_channel};

  // one gated clock a slot
  for (genvar index = 0; index < RECORD_SLOTS; index++) begin : g_slot
    clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer == POINTER_BITS'(index)),
      .scan_en(scan_en),
      .gated_clk(slot_clk[index])
    );

    logic [RECORD_BITS-1:0] record;

    always_ff @(posedge slot_clk[index]) begin
      record <= incoming;
    end

    assign slot[index] = record;
  end

  // meas_ready selects the hold of the output register directly, because with a flop in
  // between the beat could not stay still until it moves.
  assign advance = !meas_valid || meas_ready;
  assign send = advance && count != '0;
  assign release_head = send && beat == 3'd4;
  assign head = slot[read_pointer];

  always_comb begin
    case (beat)
      3'd0: beat_data = {4'b1010, head[6:0], head[7], head[23:8], head[34:24], 9'd0, head[258:243]};
      3'd1: beat_data = {head[98:67], head[66:35]};
      3'd2: beat_data = {16'd0, head[146:99]};
      3'd3: beat_data = {16'd0, head[194:147]};
      default: beat_data = {16'd0, head[242:195]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      beat <= 3'd0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= record_write && full;
      if (advance) begin
        meas_valid <= send;
      end
      if (send) begin
        beat <= release_head ? 3'd0 : beat + 3'd1;
      end
      if (release_head) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(release_head);
    end
  end

  // record number, counted at every record write, kept or dropped
  // The count is two bytes on gates of their own, so that no carry runs
  // through all 16 bits in one cycle.
  assign record_number = {number_high, number_low};

  clock_gate u_number_low_gate (
    .clk(clk),
    .enable(record_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(number_low_clk)
  );

  clock_gate u_number_high_gate (
    .clk(clk),
    .enable((record_write && number_low == 8'hFF) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(number_high_clk)
  );

  always_ff @(posedge number_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_low <= 8'd0;
    end else begin
      number_low <= number_low + 8'd1;
    end
  end

  always_ff @(posedge number_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_high <= 8'd0;
    end else begin
      number_high <= number_high + 8'd1;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    meas_data <= beat_data;
  end

endmodule
