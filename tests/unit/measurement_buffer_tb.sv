`timescale 1ns/1ps

module measurement_buffer_tb;

  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int RANDOM = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         record_write = 1'b0;
  logic [6:0]   record_channel = '0;
  logic         record_generation = 1'b0;
  logic [15:0]  record_block = '0;
  logic [10:0]  record_sample_index = '0;
  logic [31:0]  record_carrier_phase = '0;
  logic [31:0]  record_code_fraction = '0;
  logic [143:0] record_parameters = '0;
  logic         record_dropped;
  logic         meas_valid;
  logic [63:0]  meas_data;
  logic         meas_ready = 1'b0;

  int ready_mode = HIGH;

  // reference model, kept by the monitor
  int unsigned written;
  int unsigned pending [$];
  int unsigned last_written;
  int unsigned last_received;
  logic        wrote_last;
  logic        must_keep;
  logic        must_drop;
  logic        first_after_reset;
  logic        received_any;
  logic        valid_held;
  int          beat;
  int          held;

  // run totals
  int unsigned kept;
  int unsigned dropped;
  int unsigned received;
  int unsigned resets;
  int unsigned wraps;
  int unsigned pages_dropped;
  int unsigned pages_received;

  always #5 clk = ~clk;

  measurement_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .record_write(record_write),
    .record_channel(record_channel),
    .record_generation(record_generation),
    .record_block(record_block),
    .record_sample_index(record_sample_index),
    .record_carrier_phase(record_carrier_phase),
    .record_code_fraction(record_code_fraction),
    .record_parameters(record_parameters),
    .record_dropped(record_dropped),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready)
  );

  function automatic void fail(string message);
    $fatal(1, "unit test: fail at %0t, record %0d since reset: %s", $time, written, message);
  endfunction

  // ready pattern of the current stretch
  always @(negedge clk) begin
    case (ready_mode)
      HIGH: meas_ready <= 1'b1;
      LOW: meas_ready <= 1'b0;
      default: meas_ready <= $urandom_range(0, 1);
    endcase
  end

  // monitor
  // Each edge is taken in this order: the drop flag for the previous edge's record, the
  // room that this edge's record finds, the beat taken, then the record written.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (meas_valid !== 1'b0) fail("meas_valid high in reset");
      if (record_dropped !== 1'b0) fail("record_dropped high in reset");
      written = 0;
      pending.delete();
      wrote_last = 1'b0;
      must_keep = 1'b0;
      must_drop = 1'b0;
      first_after_reset = 1'b1;
      received_any = 1'b0;
      valid_held = 1'b0;
      beat = 0;
    end else begin
      // drops
      if (record_dropped === 1'b1) begin
        if (!wrote_last) fail("record_dropped with no record written the cycle before");
        if (must_keep) fail("record dropped with room in the buffer");
        if (pending.size() == 0 || pending[$] != last_written) fail("dropped record already sent");
        void'(pending.pop_back());
        dropped++;
        if (last_written % 256 == 0 && last_written != 0) pages_dropped++;
      end else if (record_dropped !== 1'b0) begin
        fail("record_dropped unknown");
      end else if (wrote_last) begin
        if (must_drop) fail("record kept in a full buffer");
        kept++;
      end

      // room for this edge's record
      // A record that comes while the older record's last beat is waiting may be kept or
      // dropped, because the buffer may free that record's place before the beat is taken.
      held = pending.size() + (beat != 0 ? 1 : 0);
      if (held > 3 || (held == 3 && beat != 4)) fail($sformatf("%0d records held", held));
      must_keep = held < 2;
      must_drop = held >= 2 && beat != 4;

      // beats
      if (meas_valid !== 1'b0 && meas_valid !== 1'b1) fail("meas_valid unknown");
      if (valid_held && !meas_valid) fail("meas_valid fell before its beat was taken");
      if (beat != 0 && meas_ready && !meas_valid) fail($sformatf("gap before beat %0d", beat));
      valid_held = meas_valid && !meas_ready;
      if (meas_valid && meas_ready) begin
        if (beat == 0) begin
          if (pending.size() == 0) fail("record sent that was never kept");
          if (meas_data[63:60] !== 4'b1010) fail($sformatf("beat 0 tag %b", meas_data[63:60]));
          if (meas_data[24:16] !== 9'd0) fail($sformatf("beat 0 bits [24:16] %h", meas_data[24:16]));
          if (meas_data[15:0] !== pending[0][15:0]) begin
            fail($sformatf("record number %0d, expected %0d", meas_data[15:0], pending[0][15:0]));
          end
          if (first_after_reset && meas_data[15:0] !== 16'd0) fail("first record after reset not numbered 0");
          if (received_any && last_received == 16'hffff && meas_data[15:0] == 16'h0000) wraps++;
          if (meas_data[7:0] == 8'd0 && meas_data[15:0] != 16'd0) pages_received++;
          last_received = meas_data[15:0];
          received_any = 1'b1;
          first_after_reset = 1'b0;
          void'(pending.pop_front());
          received++;
        end
        beat = (beat + 1) % 5;
      end

      // writes
      wrote_last = record_write;
      if (record_write) begin
        last_written = written[15:0];
        pending.push_back(written[15:0]);
        written++;
      end
    end
  end

  task automatic write_record(int gap);
    @(negedge clk);
    record_write = 1'b1;
    record_channel = $urandom;
    record_generation = $urandom;
    record_block = $urandom;
    record_sample_index = $urandom;
    record_carrier_phase = $urandom;
    record_code_fraction = $urandom;
    record_parameters = {$urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    record_write = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic stretch(int mode, int count);
    ready_mode = mode;
    repeat (count) begin
      case (mode)
        HIGH: write_record($urandom_range(0, 19) == 0 ? 1 : int'($urandom_range(5, 8)));
        LOW: write_record($urandom_range(1, 2));
        default: write_record($urandom_range(1, 8));
      endcase
    end
  endtask

  task automatic run_until(int unsigned target);
    int pick;
    while (written < target) begin
      pick = $urandom_range(0, 9);
      if (pick < 5) stretch(HIGH, $urandom_range(200, 1200));
      else if (pick < 8) stretch(LOW, $urandom_range(300, 800));
      else stretch(RANDOM, $urandom_range(100, 400));
    end
  endtask

  // The reset falls a quarter cycle after an edge, while a record is part sent, to show that
  // it acts without a clock.
  task automatic reset_in_traffic();
    ready_mode = RANDOM;
    fork
      repeat (40) write_record(1);
    join_none
    do @(posedge clk); while (!(meas_valid && beat != 0 && pending.size() != 0));
    #2.5;
    rst_n = 1'b0;
    #1;
    if (meas_valid !== 1'b0) fail("meas_valid held through an asynchronous reset");
    disable fork;
    record_write = 1'b0;
    resets++;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ready_mode = HIGH;
    repeat (2) @(negedge clk);
  endtask

  // The reset falls after time 0 so that the buffer sees an edge on it.
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // upper byte well away from zero, then a reset
    run_until(5000);
    reset_in_traffic();

    // a full wrap, kept on both sides of it
    run_until(65536 - 300);
    ready_mode = HIGH;
    while (written < 65536 + 100) write_record(6);
    run_until(66000);
    reset_in_traffic();

    // numbering after a second reset
    run_until(1000);

    // drain
    ready_mode = HIGH;
    repeat (30) @(negedge clk);
    if (pending.size() != 0 || beat != 0) fail($sformatf("%0d records left in the buffer", pending.size()));
    if (meas_valid) fail("meas_valid high in an empty buffer");

    if (resets != 2) fail("resets missed");
    if (wraps != 1) fail($sformatf("%0d wraps from 65535 to 0 received", wraps));
    if (pages_dropped < 20) fail($sformatf("only %0d multiples of 256 dropped", pages_dropped));
    if (pages_received < 20) fail($sformatf("only %0d multiples of 256 received", pages_received));
    $display("unit test: %0d records kept, %0d dropped, %0d received, %0d multiples of 256 dropped, %0d received",
             kept, dropped, received, pages_dropped, pages_received);
    $display("unit test: pass");
    $finish;
  end

endmodule
