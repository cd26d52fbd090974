module sample_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_memory,
  input  logic        run,
  input  logic        flush,
  input  logic        streaming,

  output logic        ping_read,
  output logic        pong_read,
  output logic [7:0]  read_address,
  input  logic [31:0] ping_read_data,
  input  logic [31:0] pong_read_data,

  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_last,
  input  logic        word_ready
);

  localparam int ENTRIES = 4;

  logic [31:0] ping_data;
  logic [31:0] pong_data;
  logic        issue;
  logic        pop;
  logic [2:0]  in_flight;
  logic        request_valid;
  logic        macro_valid;
  logic        data_valid;
  logic        macro_last;
  logic        data_last;
  logic [32:0] entries [ENTRIES];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // read data straight from the macro pins, 5.4 ns after the clock, each memory's flops clocked
  // only in the cycle that its read returns
  logic ping_clk;
  logic pong_clk;

  clock_gate u_ping_gate (
    .clk(clk),
    .enable(macro_valid && !block_memory || !rst_n),
    .scan_en(scan_en),
    .gated_clk(ping_clk)
  );

  clock_gate u_pong_gate (
    .clk(clk),
    .enable(macro_valid && block_memory || !rst_n),
    .scan_en(scan_en),
    .gated_clk(pong_clk)
  );

  always_ff @(posedge ping_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_data <= '0;
    end else begin
      ping_data <= ping_read_data;
    end
  end

  always_ff @(posedge pong_clk or negedge rst_n) begin
    if (!rst_n) begin
      pong_data <= '0;
    end else begin
      pong_data <= pong_read_data;
    end
  end

  // issue a read while the words in flight still fit the buffer
  assign pop = word_valid && word_ready;
  assign in_flight = 3'(request_valid) + 3'(macro_valid) + 3'(data_valid);
  assign issue = run && !flush && count + in_flight - 3'(pop) < 3'(ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_read <= 1'b0;
      pong_read <= 1'b0;
      read_address <= '0;
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      macro_last <= 1'b0;
      data_last <= 1'b0;
    end else begin
      ping_read <= issue && !block_memory;
      pong_read <= issue && block_memory;
      if (flush) begin
        read_address <= '0;
      end else if (request_valid) begin
        read_address <= read_address + 8'd1;
      end
      request_valid <= issue;
      macro_valid <= request_valid && !flush;
      data_valid <= macro_valid && !flush;
      macro_last <= read_address == 8'd255;
      data_last <= macro_last;
    end
  end

  // word buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (data_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(data_valid) - 3'(pop);
    end
  end

  // entries, each on its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(data_valid && !flush && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {data_last, block_memory ? pong_data : ping_data};
      end
    end

    assign entries[i] = entry;
  end

  assign word_valid = streaming && count != 3'd0;
  assign word = entries[read_pointer][31:0];
  assign word_last = entries[read_pointer][32];

endmodule
