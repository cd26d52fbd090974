`timescale 1ns/1ps

module top_control_tb;

  localparam logic [31:0] ID_VALUE = 32'h5643_0001;
  localparam int BAND = 1;
  localparam int CHANNEL = 3;
  localparam int NUMBER = 20 * BAND + CHANNEL;
  localparam int TAPS = vendome_pkg::TAPS;
  localparam int PROMPT = (TAPS - 1) / 2;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        meas_valid;
  logic [63:0] meas_data;
  logic        meas_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  int errors = 0;
  logic [7:0] expected_fits [9] = '{{1'b1, 7'(NUMBER)}, {1'b1, 7'(NUMBER)}, {1'b1, 7'(NUMBER + 1)}, {1'b0, 7'(NUMBER)},
                                    {1'b0, 7'(NUMBER)}, {1'b0, 7'(NUMBER)}, {1'b0, 7'(NUMBER)},
                                    {1'b1, 7'(NUMBER + 2)}, {1'b1, 7'(NUMBER + 2)}};
  int latency;
  int longest_latency = 0;
  int shortest_latency = 1000;
  logic [63:0] records [$];
  logic [63:0] record_beat;

  always #3.636 clk_core = ~clk_core;
  always #12.207 clk_adc = ~clk_adc;
  always #10.0 clk_reg = ~clk_reg;

  // each stand-in partition reads its band number from its idle scan inputs
  assign scan_in = {9'd0, 8'd3, 8'd2, 8'd1, 8'd0};

  vendome_corr dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_reg_n(rst_reg_n),
    .adc_sample0(4'd0),
    .adc_sample1(4'd0),
    .adc_sample2(4'd0),
    .adc_sample3(4'd0),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // reg_ack must be low whenever either domain is in reset
  initial begin
    #0.25;
    forever begin
      if ((!rst_core_n || !rst_reg_n) && reg_ack !== 1'b0) begin
        fail("reg_ack high during a reset");
      end
      #0.5;
    end
  end

  // measurement beats
  always @(posedge clk_core) begin
    if (meas_valid && meas_ready) begin
      records.push_back(meas_data);
    end
  end

  // register access, started right after a clk_reg edge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    latency = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      #1;
      latency++;
      if (latency > 2000) begin
        fail($sformatf("no acknowledge at address %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    if (latency > longest_latency) begin
      longest_latency = latency;
    end
    if (latency < shortest_latency) begin
      shortest_latency = latency;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
    end
  endtask

  // a reset of one domain alone, then an access in the first clk_reg cycle after it
  task automatic reset_alone(input int which);
    @(posedge clk_reg);
    #3;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_adc_n = 1'b0;
      default: rst_reg_n = 1'b0;
    endcase
    repeat (8) @(posedge clk_reg);
    #1;
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_adc_n = 1'b1;
      default: rst_reg_n = 1'b1;
    endcase
    @(posedge clk_reg);
    #1;
    expect_register(16'h0000, ID_VALUE, $sformatf("first access after reset %0d alone", which));
  endtask

  // a request raised before a reset and held across it is acknowledged after it
  task automatic held_across(input int which);
    logic [31:0] value;
    fork
      access(1'b0, 16'h0000, 32'd0, value);
      begin
        repeat (2) @(posedge clk_reg);
        #2;
        if (which == 0) begin
          rst_core_n = 1'b0;
        end else begin
          rst_reg_n = 1'b0;
        end
        repeat (6) @(posedge clk_reg);
        #4;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    if (value !== ID_VALUE) begin
      fail($sformatf("request held across reset %0d returned %h", which, value));
    end
  endtask

  // a core reset while reg_ack is high, with the request still held: reg_ack falls at once, and
  // the request is taken again once the reset has ended, so it reads the reset value
  task automatic reset_under_acknowledge();
    int wait_cycles = 0;
    logic [31:0] earlier;
    write_register(16'h0004, 32'hA5A5_5A5A);
    reg_write = 1'b0;
    reg_addr = 16'h0004;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      #1;
    end
    earlier = reg_rdata;
    #2;
    rst_core_n = 1'b0;
    #1;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after a core reset started");
    end
    repeat (6) @(posedge clk_reg);
    #3;
    rst_core_n = 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk_reg);
      #1;
      wait_cycles++;
    end
    if (reg_ack !== 1'b1 || reg_rdata === earlier || reg_rdata !== estimator_pkg::SETTINGS_RESET[0]) begin
      fail("request held through a core reset was not taken again");
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  // a register reset while the core waits to finish an access: that access is not acknowledged,
  // and the next request gets its own answer
  task automatic reset_under_access();
    reg_write = 1'b0;
    reg_addr = 16'h2000 | 16'(NUMBER << 3);
    reg_req = 1'b1;
    repeat (8) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    #1;
    expect_register(16'h0000, ID_VALUE, "first request after a register reset under a waiting access");
  endtask

  // dumps
  function automatic logic [63:0] header(input int channel, input logic generation, input logic partial,
                                         input int block, input int sample_index);
    return {2'b00, 21'd0, 11'(sample_index), 16'(block), 9'd0, partial, generation, 5'(channel)};
  endfunction

  // sum j of a dump is 1000 (j + 1), negated when flipped, with the slots past the last sum zero
  function automatic logic [19:0] dump_sum(input int index, input int sign);
    return index < 2 * TAPS ? 20'(sign * (index + 1)) : 20'd0;
  endfunction

  task automatic send_dump(input int band, input int channel, input logic generation, input logic partial,
                           input int block, input logic flipped = 1'b0);
    int sign;
    sign = flipped ? -1000 : 1000;
    unit_links::tap_queue[band].push_back(header(channel, generation, partial, block, 100 + block));
    unit_links::tap_queue[band].push_back({32'h0C0D_E000 + 32'(block), 32'h0CA0_0000 + 32'(block)});
    for (int beat = 0; beat < (2 * TAPS + 2) / 3; beat++) begin
      unit_links::tap_queue[band].push_back({4'd0, dump_sum(3 * beat + 2, sign), dump_sum(3 * beat + 1, sign),
                                             dump_sum(3 * beat, sign)});
    end
  endtask

  // every used history word of a merged channel: averages 16 times the sums of send_dump, side data of
  // its last dump; words from TAPS to 10 are never written
  task automatic expect_history(input int channel, input logic generation, input int block);
    logic [63:0] word;
    logic [63:0] expected;
    logic [31:0] carrier;
    logic [31:0] code;
    carrier = 32'h0CA0_0000 + 32'(block);
    code = 32'h0C0D_E000 + 32'(block);
    for (int tap = 0; tap < 12; tap++) begin
      if (tap >= TAPS && tap < 11) begin
        continue;
      end
      word = dut.u_history1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12 * channel + tap];
      expected = {16'd0, 24'(16000 * (2 * tap + 2)), 24'(16000 * (2 * tap + 1))};
      case (tap)
        0: expected[63:48] = 16'(block);
        1: expected[63:48] = {generation, 4'd0, 11'(100 + block)};
        2: expected[63:48] = carrier[15:0];
        3: expected[63:48] = carrier[31:16];
        4: expected[63:48] = code[15:0];
        5: expected[63:48] = code[31:16];
        11: expected = 64'd0;
        default: ;
      endcase
      if (word !== expected) begin
        fail($sformatf("channel %0d history word %0d is %h, expected %h", channel, tap, word, expected));
      end
    end
  endtask

  function automatic int count_channel(input int band, input int channel, input logic [2:0] kind);
    int count = 0;
    foreach (unit_links::update_log[band][index]) begin
      if (unit_links::update_log[band][index][63:61] == kind && unit_links::update_log[band][index][60:56] == 5'(channel)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_type(input int band, input logic [2:0] kind);
    int count = 0;
    foreach (unit_links::update_log[band][index]) begin
      if (unit_links::update_log[band][index][63:61] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // every fit start, as {fit_first, channel}
  logic [7:0] fits [$];
  always @(posedge clk_core) begin
    if (rst_core_n && dut.fit_start) begin
      fits.push_back({dut.fit_first, dut.fit_channel});
    end
  end

  task automatic configure(input int channel, input logic [31:0] base);
    for (int word = 0; word < 8; word++) begin
      write_register(16'h1000 | 16'(BAND << 8) | 16'(channel << 3) | 16'(word), base + 32'(word));
    end
  endtask

  task automatic reassign(input int channel);
    write_register(16'h1800 | 16'(BAND << 5) | 16'(channel), 32'd0);
    configure(channel, 32'h0);
    write_register(16'h1800 | 16'(BAND << 5) | 16'(channel), 32'd1);
  endtask

  // tap_ready low times of the band under test
  int ready_low = 0;
  int ready_lows [$];
  always @(posedge clk_core) begin
    if (rst_core_n && dut.tap_ready[BAND] === 1'b0) begin
      ready_low++;
    end else begin
      if (ready_low > 0) begin
        ready_lows.push_back(ready_low);
      end
      ready_low = 0;
    end
  end

  initial begin
    logic [31:0] value;

    // power-up
    #100;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    #1;
    expect_register(16'h0000, ID_VALUE, "ID after power-up");
    if (scan_out[31:0] !== scan_in[31:0] || scan_out[40:32] !== 9'd0) begin
      fail("scan chains not wired through");
    end

    // each reset alone
    reset_alone(0);
    reset_alone(1);
    reset_alone(2);

    // requests held across resets
    held_across(0);
    held_across(1);
    reset_under_acknowledge();

    // an enable with missing words is refused
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'd1);
    expect_register(16'h0001, 32'h20, "STATUS after a refused enable");
    write_register(16'h0001, 32'h20);
    expect_register(16'h0001, 32'h00, "STATUS after clearing");

    // configure and enable
    for (int word = 0; word < 8; word++) begin
      write_register(16'h1000 | 16'(BAND << 8) | 16'(CHANNEL << 3) | 16'(word), 32'hC0F1_0000 + 32'(word));
    end
    if (count_type(BAND, 3'd1) != 8) begin
      fail("configuration messages missing");
    end
    foreach (unit_links::update_log[BAND][index]) begin
      if (unit_links::update_log[BAND][index][63:61] == 3'd1
          && unit_links::update_log[BAND][index] != {3'd1, 5'(CHANNEL), 1'b0, unit_links::update_log[BAND][index][54:52], 20'd0,
                                                      32'hC0F1_0000 + 32'(unit_links::update_log[BAND][index][54:52])}) begin
        fail($sformatf("configuration message %h", unit_links::update_log[BAND][index]));
      end
    end
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'd1);
    expect_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'h3, "CONTROL after enable");
    if (count_type(BAND, 3'd2) != 1) begin
      fail("enable message missing");
    end

    // partial dump, then a full one: one merge and one fit of generation 1
    send_dump(BAND, CHANNEL, 1'b1, 1'b1, 7);
    send_dump(BAND, CHANNEL, 1'b1, 1'b0, 8);
    repeat (200) @(posedge clk_core);
    if (!dut.u_estimator.fit_busy) begin
      fail("full dump did not start a fit");
    end

    // reassign the channel while its fit runs, so its results are stale; a disabled channel
    // needs its words again before it can be enabled
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'd0);
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'd1);
    expect_register(16'h0001, 32'h20, "STATUS after an enable without new words");
    write_register(16'h0001, 32'h20);
    for (int word = 0; word < 8; word++) begin
      write_register(16'h1000 | 16'(BAND << 8) | 16'(CHANNEL << 3) | 16'(word), 32'hC0F2_0000 + 32'(word));
    end
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'd1);
    expect_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL), 32'h1, "CONTROL after re-enable");
    if (!dut.u_estimator.fit_busy) begin
      fail("fit ended before the register reset case");
    end
    reset_under_access();
    wait (!dut.u_estimator.fit_busy);
    repeat (20) @(posedge clk_core);
    if (count_type(BAND, 3'd4) != 0 || count_type(BAND, 3'd5) != 0) begin
      fail("stale correction reached the partition");
    end
    if (records.size() != 0) begin
      fail("stale record reached the measurement stream");
    end

    // a second channel, then dumps of both channels back to back, so that the second dump's
    // first beats arrive during the first merge
    for (int word = 0; word < 8; word++) begin
      write_register(16'h1000 | 16'(BAND << 8) | 16'((CHANNEL + 1) << 3) | 16'(word), 32'd0);
    end
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL + 1), 32'd1);
    send_dump(BAND, CHANNEL, 1'b0, 1'b0, 30);
    send_dump(BAND, CHANNEL + 1, 1'b1, 1'b0, 30);
    repeat (2500) @(posedge clk_core);

    // a later dump of opposite sign is read, aligned and merged, which leaves the averages as they were
    send_dump(BAND, CHANNEL, 1'b0, 1'b0, 31, 1'b1);
    repeat (1500) @(posedge clk_core);
    expect_history(CHANNEL, 1'b0, 31);
    expect_history(CHANNEL + 1, 1'b1, 30);

    if (count_type(BAND, 3'd4) != 3 || count_type(BAND, 3'd5) != 3) begin
      fail($sformatf("expected three corrections, saw %0d", count_type(BAND, 3'd4)));
    end
    foreach (unit_links::update_log[BAND][index]) begin
      if (unit_links::update_log[BAND][index][63:61] >= 3'd4
          && unit_links::update_log[BAND][index][60:56] == 5'(CHANNEL)
          && unit_links::update_log[BAND][index][55] != 1'b0) begin
        fail("correction with the wrong generation");
      end
      // a code correction follows its carrier correction at once, with the stand-in's payloads
      if (unit_links::update_log[BAND][index][63:61] == 3'd4) begin
        if (index + 1 >= unit_links::update_log[BAND].size()
            || unit_links::update_log[BAND][index + 1][63:32] != {3'd5, unit_links::update_log[BAND][index][60:32]}
            || unit_links::update_log[BAND][index][31:0] != 32'h1000 + 32'(20 * BAND) + 32'(unit_links::update_log[BAND][index][60:56])
            || unit_links::update_log[BAND][index + 1][31:0] != 32'h2000 + 32'(20 * BAND) + 32'(unit_links::update_log[BAND][index][60:56])) begin
          fail($sformatf("correction pair at update %0d", index));
        end
      end
    end
    if (records.size() != 15) begin
      fail($sformatf("expected three records, saw %0d beats", records.size()));
    end else begin
      record_beat = records[0];
      if (record_beat[63:60] != 4'b1010 || record_beat[59:53] != 7'(NUMBER) || record_beat[52] != 1'b0
          || record_beat[51:36] != 16'd30 || record_beat[35:25] != 11'd130 || record_beat[24:0] != 25'd0) begin
        fail($sformatf("first record header %h", record_beat));
      end
      if (records[1] != {32'hC0DE_0000 + 32'(NUMBER), 32'hCA00_0000 + 32'(NUMBER)}) begin
        fail("record phase beat");
      end
      if (records[5][59:53] != 7'(NUMBER + 1) || records[5][52] != 1'b1 || records[5][51:36] != 16'd30) begin
        fail($sformatf("second record header %h", records[5]));
      end
      if (records[10][59:53] != 7'(NUMBER) || records[10][51:36] != 16'd31) begin
        fail($sformatf("third record header %h", records[10]));
      end
      // averages are 16 times the sums: tap k has I sum 1000 (2k + 1) and Q sum 1000 (2k + 2)
      for (int index = 0; index < 15; index += 5) begin
        if (records[index + 2] != {16'd0, 24'd32000, 24'd16000}
            || records[index + 3] != {16'd0, 24'(16000 * (2 * PROMPT + 2)), 24'(16000 * (2 * PROMPT + 1))}
            || records[index + 4] != {16'd0, 24'(32000 * TAPS), 24'(16000 * (2 * TAPS - 1))}) begin
          fail($sformatf("record %0d averages %h %h %h", index / 5, records[index + 2], records[index + 3],
                         records[index + 4]));
        end
      end
    end

    // parameters written by the fit, read and written through PARAM
    for (int index = 0; index < 6; index++) begin
      expect_register(16'h2000 | 16'(NUMBER << 3) | 16'(index),
                      {8'd0, 8'(NUMBER), 13'd0, ~index[0], 2'(index / 2)}, $sformatf("PARAM %0d", index));
    end
    write_register(16'h2000 | 16'(NUMBER << 3) | 16'd4, 32'h00AB_CDEF);
    expect_register(16'h2000 | 16'(NUMBER << 3) | 16'd4, 32'h00AB_CDEF, "PARAM 4 after a write");
    expect_register(16'h2000 | 16'(NUMBER << 3) | 16'd5, {8'd0, 8'(NUMBER), 16'd2}, "PARAM 5 beside a write");
    expect_register(16'h2000 | 16'd5 << 3, 32'd0, "PARAM of a channel never fitted");

    // three records while the stream is stalled: the third finds both slots full and is dropped
    write_register(16'h0002, 32'd0);
    write_register(16'h0001, 32'h10);
    records.delete();
    meas_ready = 1'b0;
    for (int block = 32; block < 35; block++) begin
      send_dump(BAND, CHANNEL, 1'b0, 1'b0, block);
      repeat (1500) @(posedge clk_core);
    end
    expect_register(16'h0002, 32'd1, "DROPPED after three records into a stalled stream");
    expect_register(16'h0001, 32'h10, "STATUS after a dropped record");
    @(posedge clk_core);
    #0.5;
    meas_ready = 1'b1;
    repeat (50) @(posedge clk_core);
    if (records.size() != 10 || records[0][51:36] != 16'd32 || records[5][51:36] != 16'd33) begin
      fail($sformatf("records kept from a stalled stream: %0d beats, blocks %0d and %0d", records.size(),
                     records[0][51:36], records[5][51:36]));
    end
    write_register(16'h0001, 32'h10);

    // a gap notice sets its band's STATUS bit
    unit_links::tap_queue[2].push_back({2'b01, 62'd0});
    repeat (10) @(posedge clk_core);
    expect_register(16'h0001, 32'h4, "STATUS after a gap notice");

    // two reassignments during a fit bring the generation back to the fit's own; the fit's results
    // and a dump kept before them are still dropped, and the next dump is merged and fitted as a
    // first one
    records.delete();
    configure(CHANNEL + 2, 32'h0);
    write_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL + 2), 32'd1);
    send_dump(BAND, CHANNEL + 2, 1'b1, 1'b0, 40);
    wait (dut.fit_start && dut.fit_channel == 7'(NUMBER + 2));
    send_dump(BAND, CHANNEL + 2, 1'b1, 1'b0, 41);
    repeat (30) @(posedge clk_core);
    if (dut.tap_ready[BAND] !== 1'b0) begin
      fail("dump of the channel in its fit did not wait for the merge");
    end
    reassign(CHANNEL + 2);
    reassign(CHANNEL + 2);
    expect_register(16'h1800 | 16'(BAND << 5) | 16'(CHANNEL + 2), 32'h3, "CONTROL after two reassignments");
    if (!dut.u_estimator.fit_busy) begin
      fail("fit ended before the second reassignment");
    end
    wait (!dut.u_estimator.fit_busy);
    repeat (200) @(posedge clk_core);
    if (fits[fits.size() - 1] != {1'b1, 7'(NUMBER + 2)} || dut.u_queue.pending[NUMBER + 2] !== 1'b0) begin
      fail("a dump kept before a reassignment was queued for a fit");
    end
    send_dump(BAND, CHANNEL + 2, 1'b1, 1'b0, 42);
    repeat (1500) @(posedge clk_core);
    if (records.size() != 5 || records[0][59:53] != 7'(NUMBER + 2) || records[0][51:36] != 16'd42) begin
      fail($sformatf("records after two reassignments: %0d beats", records.size()));
    end
    if (count_channel(BAND, CHANNEL + 2, 3'd4) != 1) begin
      fail($sformatf("%0d corrections after two reassignments", count_channel(BAND, CHANNEL + 2, 3'd4)));
    end

    // fit_first marks the first fit after each enable
    if (fits.size() != 9) begin
      fail($sformatf("%0d fits, expected 9", fits.size()));
    end else begin
      foreach (fits[index]) begin
        if (fits[index] != expected_fits[index]) begin
          fail($sformatf("fit %0d is %h, expected %h", index, fits[index], expected_fits[index]));
        end
      end
    end

    $display("register latency %0d to %0d clk_reg cycles", shortest_latency, longest_latency);
    $display("tap_ready low periods in clk_core cycles: %p", ready_lows);
    if (errors == 0) begin
      $display("top control test: pass");
    end else begin
      $fatal(1, "top control test: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "top control test: timeout");
  end

endmodule
