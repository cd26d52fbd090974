`timescale 1ns/1ps

module update_fifo_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        upd_valid;
  logic [63:0] upd_data;
  logic        upd_ready;
  logic        entry_valid;
  logic [2:0]  entry_type;
  logic [4:0]  entry_channel;
  logic        entry_generation;
  logic [2:0]  entry_word;
  logic [31:0] entry_payload;
  logic        entry_taken;

  logic [2:0]  ready_seen;
  logic        sending;
  logic [63:0] sent [$];
  logic [63:0] expected;
  int          busy;
  int          received;
  int          errors;
  int          overflows;

  always #3.636 clk = ~clk;

  update_fifo dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .entry_valid(entry_valid),
    .entry_type(entry_type),
    .entry_channel(entry_channel),
    .entry_generation(entry_generation),
    .entry_word(entry_word),
    .entry_payload(entry_payload),
    .entry_taken(entry_taken)
  );

  // The harshest sender that the link allows: a beat every cycle while ready was high in any
  // of the last three cycles, which covers a top that sees ready two or three cycles late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      upd_valid <= 1'b0;
    end else begin
      ready_seen <= {ready_seen[1:0], upd_ready};
      upd_valid <= sending && ready_seen != 3'b000;
      if (sending && ready_seen != 3'b000) begin
        upd_data <= {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    if (upd_valid) begin
      sent.push_back(upd_data);
    end
  end

  // state port: takes an entry, then stays busy for a while, as loads and stores do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 0;
    end else if (entry_taken) begin
      busy <= $urandom_range(0, 3) == 0 ? int'($urandom_range(10, 30)) : int'($urandom_range(0, 4));
    end else if (busy > 0) begin
      busy <= busy - 1;
    end
  end

  assign entry_taken = entry_valid && busy == 0;

  always @(posedge clk) begin
    if (rst_n && dut.port_valid && dut.count == 3'd4 && !entry_taken) begin
      overflows++;
    end
    if (entry_taken) begin
      if (sent.size() == 0) begin
        $display("update buffer: entry with nothing sent");
        errors++;
      end else begin
        expected = sent.pop_front();
        if ({entry_type, entry_channel, entry_generation, entry_word, entry_payload}
            !== {expected[63:52], expected[31:0]}) begin
          $display("update buffer: entry %0d differs from the beat sent", received);
          errors++;
        end
      end
      received++;
    end
  end

  initial begin
    sending = 1'b0;
    upd_data = '0;
    errors = 0;
    overflows = 0;
    received = 0;

    // ready stays low in reset
    repeat (5) @(posedge clk);
    if (upd_ready !== 1'b0) begin
      $display("update buffer: ready high in reset");
      errors++;
    end

    // back-to-back beats from the first cycle after reset against a busy state port
    sending = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);

    // reset in mid-traffic, then traffic again at once
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    sent.delete();
    @(negedge clk);
    if (upd_ready !== 1'b0) begin
      $display("update buffer: ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);

    // drain
    sending = 1'b0;
    repeat (200) @(posedge clk);
    if (sent.size() != 0) begin
      $display("update buffer: %0d beats lost", sent.size());
      errors++;
    end

    if (errors == 0 && overflows == 0 && received > 300) begin
      $display("update buffer: pass, %0d beats", received);
    end else begin
      $fatal(1, "update buffer: fail, %0d errors, %0d overflows, %0d beats", errors, overflows, received);
    end
    $finish;
  end

endmodule
