module register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request_pin;
  logic        write_pin;
  logic [15:0] address_pin;
  logic [31:0] write_data_pin;
  logic        write_hold;
  logic [15:0] address_hold;
  logic [31:0] write_data_hold;
  logic        request_level;
  logic        acknowledge_held;
  logic        core_running;
  logic        core_alive;
  logic        acknowledge_seen;
  logic        launch;

  logic        request_seen;
  logic        register_running;
  logic        busy;
  logic        abandoned;
  logic        armed;
  logic        acknowledge_level;
  logic [31:0] read_data_core;
  logic        withdrawn;
  logic        hold_clk;
  logic        access_clk;
  logic        read_clk;

  // register side: port capture
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_pin <= 1'b0;
      write_pin <= 1'b0;
      address_pin <= 16'd0;
      write_data_pin <= 32'd0;
    end else begin
      request_pin <= reg_req;
      write_pin <= reg_write;
      address_pin <= reg_addr;
      write_data_pin <= reg_wdata;
    end
  end

  // core state seen from the register side
  // a core reset first clears a reset synchronizer of its own, which masks reg_ack at once and
  // stays low for two clk_reg edges after the reset however short it was, so the handshake
  // flops see every core reset and are cleared synchronously
  reset_sync u_core_alive (
    .clk(clk_reg),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_alive)
  );

  sync_2ff u_core_running (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(core_alive),
    .q(core_running)
  );

  sync_2ff u_acknowledge_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(acknowledge_level),
    .q(acknowledge_seen)
  );

  // register side: handshake
  assign launch = request_pin && !request_level && !acknowledge_seen;

  // held without reset, so that a register reset cannot move them under a core access
  clock_gate u_hold_gate (
    .clk(clk_reg),
    .enable(launch),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= write_pin;
    address_hold <= address_pin;
    write_data_hold <= write_data_pin;
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      acknowledge_held <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (!core_running) begin
      request_level <= 1'b0;
      acknowledge_held <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (request_level && !acknowledge_held && acknowledge_seen) begin
      acknowledge_held <= 1'b1;
      reg_rdata <= read_data_core;
    end else if (acknowledge_held && !request_pin) begin
      acknowledge_held <= 1'b0;
      request_level <= 1'b0;
    end
  end

  // core_running keeps reg_ack masked from the end of the core reset until the clear is made
  assign reg_ack = acknowledge_held & core_alive & core_running;

  // core side: crossings
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request_level),
    .q(request_seen)
  );

  // the register side is down while it is reset or clears the handshake after a core reset.
  // this synchronizer has no reset, so after a core reset it still holds real samples.
  sync_2ff u_register_running (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(core_running),
    .q(register_running)
  );

  // core side: access
  assign withdrawn = !request_seen || !register_running;

  // after its own reset the core takes a request only once it has seen the register side down,
  // so it performs only what the register side launched after its clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (!register_running) begin
      armed <= 1'b1;
    end
  end

  clock_gate u_access_gate (
    .clk(clk_core),
    .enable(armed && !busy && !acknowledge_level && request_seen && register_running),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write_hold;
    access_address <= address_hold;
    access_write_data <= write_data_hold;
  end

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(busy && access_done),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_core <= access_read_data;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge_level <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (busy) begin
        if (withdrawn) begin
          abandoned <= 1'b1;
        end
        if (access_done) begin
          busy <= 1'b0;
          acknowledge_level <= !abandoned && !withdrawn;
        end
      end else if (acknowledge_level) begin
        if (withdrawn) begin
          acknowledge_level <= 1'b0;
        end
      end else if (armed && request_seen && register_running) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
        access_start <= 1'b1;
      end
    end
  end

endmodule
