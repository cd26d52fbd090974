module block_crossing (
  input  logic clk,
  input  logic rst_n,

  input  logic block_toggle,
  input  logic adc_running,

  output logic block_ready,
  output logic block_memory,
  output logic gap
);

  logic toggle_sync;
  logic running_sync;
  logic toggle_late;
  logic toggle_seen;
  logic [1:0] running_history;
  logic armed;

  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(block_toggle),
    .q(toggle_sync)
  );

  sync_2ff u_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(adc_running),
    .q(running_sync)
  );

  // The toggle is taken one cycle after running, so an ADC reset, which clears both at once,
  // is seen as a gap before its toggle change can pass for a block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
      running_history <= '0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
      running_history <= {running_history[0], running_sync};
    end
  end

  // Running must have been seen for three cycles, which also hides the toggle's first value
  // after a core reset.
  assign armed = running_sync && running_history == 2'b11;
  assign block_ready = armed && toggle_late != toggle_seen;
  assign block_memory = toggle_late;
  assign gap = running_history[0] && !running_sync;

endmodule
