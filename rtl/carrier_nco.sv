module carrier_nco (
  input  logic        clk,
  input  logic        load_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] start_phase,
  input  logic [31:0] start_rate,
  input  logic        advance,

  input  logic        capture,
  input  logic [7:0]  capture_select,

  output logic [7:0][2:0] octants,
  output logic [31:0] phase,
  output logic [31:0] captured_phase
);

  logic [31:0] rate;
  logic [8:0][31:0] phases;
  logic [31:0] selected_phase;
  logic captured_ahead;

  // phase runs one word ahead of the octants, which are registered so that the
  // wipe-off does not follow the adders in one cycle
  sample_phases #(.WIDTH(32)) u_phases (
    .base(phase),
    .step(rate),
    .phases(phases)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      octants <= '0;
    end else if (load) begin
      phase <= start_phase;
    end else if (advance) begin
      phase <= phases[8];
      for (int i = 0; i < 8; i++) begin
        octants[i] <= phases[i][31:29];
      end
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= start_rate;
    end
  end

  // epoch phase, select is one-hot
  always_comb begin
    selected_phase = '0;
    for (int i = 0; i < 8; i++) begin
      selected_phase = selected_phase | (phases[i] & {32{capture_select[i]}});
    end
  end

  // the phase is taken a word ahead and brought back by 8R in the next cycle
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture || captured_ahead || !rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_ahead <= 1'b0;
    end else begin
      captured_ahead <= capture;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_phase <= '0;
    end else if (capture) begin
      captured_phase <= selected_phase;
    end else begin
      captured_phase <= captured_phase - {rate[28:0], 3'b0};
    end
  end

endmodule
