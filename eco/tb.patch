--- a/tb/estimator_model.sv
+++ b/tb/estimator_model.sv
@@ -32,10 +32,93 @@
     longint params [6];
   } est_channel_t;
 
+  // sequence numbers of the records since the core reset, where a dropped record takes a number that the kept ones skip
+  class record_numbering;
+    longint next;
+    longint kept_number;
+    int kept_channel;
+    longint numbered;
+    longint last [CHANNELS];
+    longint skipped [$];
+    int gaps;
+    int unclaimed;
+
+    function new();
+      unclaimed = 0;
+      reset();
+    endfunction
+
+    // numbers skipped before a core reset and never claimed stay counted
+    function void reset();
+      unclaimed += skipped.size();
+      skipped.delete();
+      next = 0;
+      kept_number = -1;
+      kept_channel = -1;
+      numbered = 0;
+      gaps = 0;
+      foreach (last[c]) last[c] = -1;
+    endfunction
+
+    // the number of a received record, and what is wrong with it
+    function string receive(int channel, bit [15:0] number);
+      bit [15:0] step;
+      string problem;
+      problem = "";
+      step = number - 16'(next);
+      kept_channel = channel;
+      if (next == 0 && number != 0) begin
+        problem = $sformatf("the first record after the core reset carries number %0d", number);
+        kept_number = longint'(number);
+      end else if (step >= 16'h1000) begin
+        problem = $sformatf("record number %0d follows number %0d", number, 16'(next - 1));
+        kept_number = step >= 16'h8000 ? next + longint'(step) - 65536 : next + longint'(step);
+      end else begin
+        for (int i = 0; i < int'(step); i++) skipped.push_back(next + i);
+        gaps += int'(step);
+        kept_number = next + longint'(step);
+      end
+      next = kept_number + 1;
+      return problem;
+    endfunction
+
+    // the record being checked is the model's next
+    function void keep(int channel);
+      numbered = kept_number;
+      last[channel] = kept_number;
+      kept_channel = -1;
+    endfunction
+
+    // a dropped record takes the first skipped number after its channel's last record, below the record being
+    // checked when that is of its channel, and one that follows every received record takes the next number
+    function bit claim(int channel);
+      bit bounded;
+      bounded = channel == kept_channel;
+      foreach (skipped[i]) begin
+        if (skipped[i] > last[channel] && (!bounded || skipped[i] < kept_number)) begin
+          numbered = skipped[i];
+          last[channel] = numbered;
+          skipped.delete(i);
+          return 1;
+        end
+      end
+      if (bounded) return 0;
+      numbered = next;
+      last[channel] = numbered;
+      next++;
+      return 1;
+    endfunction
+
+    function int unexplained();
+      return unclaimed + skipped.size();
+    endfunction
+  endclass
+
   class estimator_model;
     est_channel_t channels [CHANNELS];
     bit [31:0] settings [4];
     int negated [CHANNELS];
+    record_numbering numbers;
     int quarter_sine [65] = '{
       0, 100, 201, 301, 401, 501, 601, 700, 799, 897, 995, 1092, 1189, 1285, 1380, 1474, 1567, 1659, 1751, 1841,
       1930, 2018, 2105, 2191, 2275, 2358, 2439, 2519, 2598, 2675, 2750, 2824, 2896, 2966, 3034, 3101, 3165, 3228,
@@ -43,10 +126,12 @@
       4016, 4035, 4051, 4064, 4075, 4084, 4090, 4094, 4095};
 
     function new();
+      numbers = new();
       reset();
     endfunction
 
     function void reset();
+      numbers.reset();
       settings[0] = 32'h0400_0eba;
       settings[1] = 32'h0400_0400;
       settings[2] = 32'h0400_0400;
@@ -310,7 +395,8 @@
       result.code_correction = int'(code);
 
       for (int k = 0; k < 6; k++) result.params[k] = 24'(state.params[k]);
-      result.beats[0] = {4'b1010, 7'(dump.channel), dump.generation, 16'(dump.block), 11'(dump.sample_index), 25'd0};
+      result.beats[0] = {4'b1010, 7'(dump.channel), dump.generation, 16'(dump.block), 11'(dump.sample_index), 9'd0,
+                         16'(numbers.numbered)};
       result.beats[1] = {dump.code_fraction, dump.carrier_phase};
       result.beats[2] = {16'd0, result.params[1], result.params[0]};
       result.beats[3] = {16'd0, result.params[3], result.params[2]};
--- a/tb/vendome_corr_tb.sv
+++ b/tb/vendome_corr_tb.sv
@@ -564,6 +564,8 @@
     return $sformatf("%016h %016h %016h %016h %016h", beats[0], beats[1], beats[2], beats[3], beats[4]);
   endfunction
 
+  bit [15:0] received_numbers [$];
+
   function automatic void check_record(bit [63:0] beats [5]);
     int channel;
     bit record_generation;
@@ -575,6 +577,7 @@
     bit found;
     int attempts;
     est_channel_t saved;
+    string problem;
     records_received++;
     last_record_cycle = core_cycle;
     channel = int'(beats[0][59:53]);
@@ -582,8 +585,11 @@
     record_generation = beats[0][52];
     block = int'(beats[0][51:36]);
     sample_index = int'(beats[0][35:25]);
+    problem = estimator.numbers.receive(channel, beats[0][15:0]);
+    if (problem != "") fail($sformatf("channel %0d: %s", channel, problem));
+    received_numbers.push_back(beats[0][15:0]);
     checks++;
-    if (beats[0][24:0] != 0 || beats[2][63:48] != 0 || beats[3][63:48] != 0 || beats[4][63:48] != 0) begin
+    if (beats[0][24:16] != 0 || beats[2][63:48] != 0 || beats[3][63:48] != 0 || beats[4][63:48] != 0) begin
       fail($sformatf("record has nonzero reserved bits: %s", beats_text(beats)));
     end
     if (channel >= 80 || tracker[channel] == null || !enabled[channel]) begin
@@ -621,6 +627,7 @@
       return;
     end
 
+    estimator.numbers.keep(channel);
     if (!latency_known) saved = estimator.save(channel);
     if (!fit_dump(channel, dump, result)) begin
       fail($sformatf("channel %0d: the partition model has no dump at block %0d, sample %0d", channel, block,
@@ -751,6 +758,11 @@
     dump_t dump;
     est_result_t result;
     if (!tracker[channel].next_dump(dump)) return 0;
+    checks++;
+    if (!estimator.numbers.claim(channel)) begin
+      fail($sformatf("channel %0d: a record dropped before number %0d took no number", channel,
+                     16'(estimator.numbers.kept_number)));
+    end
     void'(fit_dump(channel, dump, result));
     records_missing++;
     return 1;
@@ -869,7 +881,7 @@
     rst_reg_n = 1'b1;
     release_core();
     release_adc();
-    reg_expect(REG_ID, 32'h5643_0001, "ID");
+    reg_expect(REG_ID, 32'h5643_0002, "ID");
   endtask
 
   task automatic wait_blocks(int count);
@@ -1015,7 +1027,7 @@
     repeat (40) @(posedge clk_core);
     release_core();
     reg_finish(value);
-    expect_equal("ID read held across the core reset", value, 32'h5643_0001);
+    expect_equal("ID read held across the core reset", value, 32'h5643_0002);
     reg_expect(control_address(channels[0]), 32'd0, "CONTROL after the core reset");
     reg_write_word(control_address(5), 32'd1);
     reg_expect(REG_STATUS, 32'h0000_0020, "STATUS after an enable with no configuration");
@@ -1055,7 +1067,7 @@
     @(negedge clk_reg);
     rst_reg_n = 1'b1;
     reg_finish(value);
-    expect_equal("ID read held across the register-port reset", value, 32'h5643_0001);
+    expect_equal("ID read held across the register-port reset", value, 32'h5643_0002);
     for (int b = 0; b < 3; b++) wait_records(channels[2 * b], 1, 12);
     reg_expect(REG_DROPPED, 32'd0, "DROPPED after the resets");
   endtask
@@ -1325,6 +1337,144 @@
     reg_expect(REG_DROPPED, 32'd0, "DROPPED after the code lengths");
   endtask
 
+  // an ID read raised on the first clk_reg edge after a reset ends
+  task automatic read_id_now(string reset);
+    bit [31:0] value;
+    reg_write = 1'b0;
+    reg_addr = REG_ID;
+    reg_req = 1'b1;
+    reg_finish(value);
+    expect_equal($sformatf("ID read in the first cycle after the %s reset", reset), value, 32'h5643_0002);
+  endtask
+
+  task automatic expect_number(int index, longint expected, string record);
+    int deadline;
+    deadline = log.blocks.size() + 6;
+    while (records_received <= index && log.blocks.size() < deadline && errors == 0) @(posedge clk_core);
+    if (records_received <= index) begin
+      fail($sformatf("the %s never came", record));
+      return;
+    end
+    expect_equal($sformatf("number of the %s", record), received_numbers[index], longint'(16'(expected)));
+  endtask
+
+  // one channel with an epoch of one block, and meas_ready held low until record 3 is half a block away
+  task automatic test_record_numbers();
+    int channel;
+    int first;
+    int missing;
+    int deadline;
+    int seen;
+    longint offset;
+    longint fit_end;
+    longint expected;
+    channel = 33;
+    ready_mode = 2;
+    start_up();
+    set_spacing(997);
+    set_loops_off();
+    make_emitter(channel, SHORT_LENGTH, rate_for(SHORT_LENGTH, BLOCK), block_start_edge + 2 * BLOCK + 700,
+                 32'h0016_0000, 20);
+    start_channel(channel, 32'h0000_0200, 1, 1);
+
+    deadline = log.blocks.size() + 8;
+    while (!meas_valid && log.blocks.size() < deadline) @(posedge clk_core);
+    if (!meas_valid) fail("no record came while meas_ready was low");
+    if (debug) $display("record 0 waits from sample %0d of its block", block_position());
+    wait_blocks(2);
+    wait_window(1200, 1300);
+    first = records_received;
+    missing = records_missing;
+    ready_mode = 0;
+    wait_records(channel, 3, 4);
+    if (records_received < first + 3) return;
+    expect_equal("number of the first record kept", received_numbers[first], 0);
+    expect_equal("number of the second record kept", received_numbers[first + 1], 1);
+    expect_equal("number of the record after the dropped one", received_numbers[first + 2], 3);
+    expect_equal("records dropped", records_missing - missing, 1);
+    reg_expect(REG_DROPPED, estimator.numbers.gaps, "DROPPED against the gaps in the numbers");
+    reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after the drop");
+
+    // a disable in mid-fit drops the record, which takes no number, and the write is made 220 cycles before
+    // the fit ends (about 5 before the record's last beat) so that it falls within the fit's 349 cycles
+    offset = last_record_cycle - block_done_cycle[block_done_cycle.size() - 1];
+    wait_blocks(1);
+    fit_end = block_done_cycle[block_done_cycle.size() - 1] + offset - 5;
+    while (core_cycle < fit_end - 220) @(posedge clk_core);
+    seen = records_received;
+    expected = estimator.numbers.next;
+    stop_channel(channel);
+    if (core_cycle > fit_end - 20) fail($sformatf("bench: the disable ended %0d cycles after the fit", core_cycle - fit_end));
+    if (debug) $display("disable acknowledged %0d cycles before the fit ends", fit_end - core_cycle);
+    wait_window(1200, 1300);
+    expect_equal("records after a disable in mid-fit", records_received - seen, 0);
+    start_channel(channel, 32'h0000_0200, 1, 1);
+    wait_records(channel, 1, 4);
+    expect_number(seen, expected, "first record after a disable in mid-fit");
+  endtask
+
+  // two channels with an epoch of one block, and a reset of each domain alone
+  task automatic test_number_resets();
+    int channels [2] = '{6, 47};
+    int seen;
+    int deadline;
+    longint expected;
+    ready_mode = 0;
+    start_up();
+    set_spacing(997);
+    foreach (channels[i]) begin
+      make_emitter(channels[i], SHORT_LENGTH, rate_for(SHORT_LENGTH, BLOCK), block_start_edge + 2 * BLOCK + 600 + 40 * i,
+                   32'h0017_0000 * (i + 1), 20);
+    end
+    foreach (channels[i]) start_channel(channels[i], 32'h0000_0300, 1, 1);
+    foreach (channels[i]) wait_records(channels[i], 2, 8);
+
+    // register-port reset, released on the edge that raises the ID read
+    seen = records_received;
+    expected = estimator.numbers.next;
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    repeat (5) @(posedge clk_reg);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    read_id_now("register-port");
+    expect_number(seen, expected, "first record after the register-port reset");
+
+    // sample reset between the fits of one block and the dumps of the next
+    wait_window(1200, 1300);
+    seen = records_received;
+    expected = estimator.numbers.next;
+    assert_adc();
+    repeat (100) @(posedge clk_adc);
+    release_adc();
+    @(negedge clk_reg);
+    read_id_now("sample");
+    expect_number(seen, expected, "first record after the sample reset");
+
+    // core reset while a record moves and the next one waits in the buffer
+    wait_window(1200, 1300);
+    ready_mode = 2;
+    wait_blocks(1);
+    wait_window(1200, 1300);
+    ready_mode = 1;
+    deadline = log.blocks.size() + 2;
+    while (!(meas_valid && beat_count >= 2) && log.blocks.size() < deadline) @(posedge clk_core);
+    if (beat_count < 2) fail("no record was moving when the core reset came");
+    assert_core();
+    ready_mode = 0;
+    repeat (40) @(posedge clk_core);
+    release_core();
+    @(negedge clk_reg);
+    read_id_now("core");
+    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the core reset");
+    seen = records_received;
+    foreach (channels[i]) start_channel(channels[i], 32'h0000_0300, 1, 1);
+    foreach (channels[i]) wait_records(channels[i], 1, 8);
+    expect_number(seen, 0, "first record after the core reset");
+    expect_number(seen + 1, 1, "second record after the core reset");
+    if (debug) $display("record numbers %p", received_numbers);
+  endtask
+
   initial begin
     @(posedge clk_reg);
     case (test_name)
@@ -1344,10 +1494,16 @@
       "params": test_params();
       "adc_stop": test_adc_stop();
       "code_lengths": test_code_lengths();
+      "record_numbers": test_record_numbers();
+      "number_resets": test_number_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("records received %0d, checked %0d, unchecked %0d, at %0.1f us", records_received, records_checked,
              records_unchecked, $realtime / 1000.0);
+    checks++;
+    if (estimator.numbers.unexplained() != 0) begin
+      fail($sformatf("%0d record numbers were skipped where the models drop no record", estimator.numbers.unexplained()));
+    end
     finish_run();
   end
 
