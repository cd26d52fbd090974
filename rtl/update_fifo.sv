module update_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,

  output logic        entry_valid,
  output logic [2:0]  entry_type,
  output logic [4:0]  entry_channel,
  output logic        entry_generation,
  output logic [2:0]  entry_word,
  output logic [31:0] entry_payload,
  input  logic        entry_taken
);

  localparam int ENTRIES = 4;
  localparam int WIDTH = 44;

  logic             port_valid;
  logic [2:0]       ready_history;
  logic [WIDTH-1:0] port_entry;
  logic [WIDTH-1:0] entries [ENTRIES];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [WIDTH-1:0] head;

  // port register, only the fields in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_entry <= '0;
    end else begin
      port_valid <= upd_valid;
      port_entry <= {upd_data[63:52], upd_data[31:0]};
    end
  end

  // Ready is raised for single cycles at least five apart, and only while the buffer and the
  // port register are empty. A sender may still present beats in the three cycles after ready
  // falls, so one cycle of ready brings at most four beats, which the empty buffer takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      upd_ready <= count == 3'd0 && !port_valid && !upd_ready && ready_history == 3'd0;
      ready_history <= {ready_history[1:0], upd_ready};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (entry_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(port_valid) - 3'(entry_taken);
    end
  end

  // entries, each on its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(port_valid && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= port_entry;
      end
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];
  assign entry_valid = count != 3'd0;
  assign entry_type = head[43:41];
  assign entry_channel = head[40:36];
  assign entry_generation = head[35];
  assign entry_word = head[34:32];
  assign entry_payload = head[31:0];

endmodule
