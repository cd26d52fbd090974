`timescale 1ns/1ps

module block_crossing_tb;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [3:0]  adc_sample = '0;

  logic        write_ping;
  logic        write_pong;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        block_toggle;
  logic        adc_running;
  logic        block_ready;
  logic        block_memory;
  logic        gap;

  logic        ping_read = 1'b0;
  logic        pong_read = 1'b0;
  logic [7:0]  read_address = '0;
  logic [31:0] ping_read_data;
  logic [31:0] pong_read_data;

  // samples are numbered from the ADC reset release, and each carries its number
  int          sample_number;
  int          completed_memory;
  int          completed_first;
  int          blocks_written;
  int          events;
  int          gaps;
  int          errors;
  bit          expect_first_after_reset;

  always #3.636 clk_core = ~clk_core;
  always #12.207 clk_adc = ~clk_adc;

  sample_capture u_capture (
    .clk(clk_adc),
    .rst_n(rst_adc_n),
    .scan_en(1'b0),
    .adc_sample(adc_sample),
    .write_ping(write_ping),
    .write_pong(write_pong),
    .write_address(write_address),
    .write_data(write_data),
    .block_toggle(block_toggle),
    .running(adc_running)
  );

  sram_2p_256x32 u_ping (
    .write_clk(clk_adc),
    .write_enable(write_ping),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(clk_core),
    .read_enable(ping_read),
    .read_address(read_address),
    .read_data(ping_read_data)
  );

  sram_2p_256x32 u_pong (
    .write_clk(clk_adc),
    .write_enable(write_pong),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(clk_core),
    .read_enable(pong_read),
    .read_address(read_address),
    .read_data(pong_read_data)
  );

  block_crossing u_crossing (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .block_toggle(block_toggle),
    .adc_running(adc_running),
    .block_ready(block_ready),
    .block_memory(block_memory),
    .gap(gap)
  );

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sample_number <= 0;
    end else begin
      sample_number <= sample_number + 1;
    end
  end

  assign adc_sample = 4'(sample_number);

  // the block last completed, seen at the write port
  always @(posedge clk_adc) begin
    if (rst_adc_n && (write_ping || write_pong) && write_address == 8'd255) begin
      completed_memory <= write_pong ? 1 : 0;
      completed_first <= blocks_written == 0;
      blocks_written <= blocks_written + 1;
    end
  end

  // the named memory must hold the whole block just completed, packed earliest sample first
  task automatic check_block(bit memory);
    logic [31:0] word;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk_core);
      ping_read = !memory;
      pong_read = memory;
      read_address = 8'(address);
      @(negedge clk_core);
      ping_read = 1'b0;
      pong_read = 1'b0;
      word = memory ? pong_read_data : ping_read_data;
      for (int s = 0; s < 8; s++) begin
        if (word[4*s +: 4] !== 4'(8 * address + s)) begin
          $display("crossing: memory %0d word %0d sample %0d is %h", memory, address, s, word[4*s +: 4]);
          errors++;
          return;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (gap) begin
      gaps++;
    end
    if (block_ready) begin
      events++;
      if (block_memory != 1'(completed_memory) || completed_first) begin
        $display("crossing: block event names memory %0d, last completed %0d (first %0d)",
                 block_memory, completed_memory, completed_first);
        errors++;
      end
      if (expect_first_after_reset && block_memory != 1'b1) begin
        $display("crossing: first block after a reset is not in pong");
        errors++;
      end
      expect_first_after_reset = 1'b0;
      fork
        check_block(block_memory);
      join_none
    end
  end

  task automatic wait_blocks(int count);
    int target;
    target = events + count;
    while (events < target) begin
      @(posedge clk_core);
    end
  endtask

  initial begin
    errors = 0;
    events = 0;
    gaps = 0;
    blocks_written = 0;
    completed_memory = 0;
    completed_first = 0;
    expect_first_after_reset = 1'b1;

    #100;
    rst_core_n = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;

    // the first block only raises running
    wait (adc_running);
    repeat (20) @(posedge clk_core);
    if (events != 0) begin
      $display("crossing: the first block after reset was announced");
      errors++;
    end
    wait_blocks(3);

    // ADC reset alone, in mid-block
    repeat (3000) @(posedge clk_core);
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    blocks_written = 0;
    events = 0;
    repeat (3) @(negedge clk_adc);
    rst_adc_n = 1'b1;
    expect_first_after_reset = 1'b1;
    repeat (20) @(posedge clk_core);
    if (gaps != 1) begin
      $display("crossing: %0d gaps seen for one ADC reset", gaps);
      errors++;
    end
    wait (adc_running);
    repeat (20) @(posedge clk_core);
    if (events != 0) begin
      $display("crossing: a block was announced during or just after the ADC reset");
      errors++;
    end
    wait_blocks(2);

    // core reset alone while the toggle names pong: no block is announced for the old level
    wait (block_toggle == 1'b1);
    repeat (100) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    events = 0;
    rst_core_n = 1'b1;
    repeat (3000) @(posedge clk_core);
    if (events != 0 || gaps != 1) begin
      $display("crossing: core reset gave %0d block events and %0d gaps", events, gaps);
      errors++;
    end
    wait_blocks(2);
    repeat (600) @(posedge clk_core);

    if (errors == 0) begin
      $display("crossing: pass");
    end else begin
      $fatal(1, "crossing: fail, %0d errors", errors);
    end
    $finish;
  end

endmodule
