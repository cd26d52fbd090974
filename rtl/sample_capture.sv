module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  adc_sample,

  output logic        write_ping,
  output logic        write_pong,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  output logic        block_toggle,
  output logic        running
);

  logic [3:0]  sample;
  logic        sample_valid;
  logic [31:0] packing;
  logic [2:0]  sample_count;
  logic        word_done;
  logic        word_clk;
  logic        write_memory;
  logic        block_done;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample <= adc_sample;
      sample_valid <= 1'b1;
    end
  end

  // packing, the earliest sample ends in bits 3:0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing <= '0;
      sample_count <= '0;
      word_done <= 1'b0;
    end else begin
      packing <= {sample, packing[31:4]};
      if (sample_valid) begin
        sample_count <= sample_count + 3'd1;
      end
      word_done <= sample_valid && sample_count == 3'd7;
    end
  end

  // word register, clocked once every eight samples
  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_done),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= packing;
    end
  end

  // write port, ping then pong
  assign block_done = (write_ping || write_pong) && write_address == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ping <= 1'b0;
      write_pong <= 1'b0;
      write_address <= '0;
      write_memory <= 1'b0;
    end else begin
      write_ping <= word_done && !write_memory;
      write_pong <= word_done && write_memory;
      if (write_ping || write_pong) begin
        write_address <= write_address + 8'd1;
      end
      if (block_done) begin
        write_memory <= !write_memory;
      end
    end
  end

  // the first block after reset only raises running; later blocks set the toggle to their memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_toggle <= 1'b0;
      running <= 1'b0;
    end else if (block_done) begin
      block_toggle <= write_memory;
      running <= 1'b1;
    end
  end

endmodule
