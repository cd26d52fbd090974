--- a/rtl/measurement_buffer.sv
+++ b/rtl/measurement_buffer.sv
@@ -20,7 +20,7 @@
   input  logic         meas_ready
 );
 
-  localparam int RECORD_BITS = 243;
+  localparam int RECORD_BITS = 259;
   localparam int POINTER_BITS = $clog2(RECORD_SLOTS);
 
   logic [RECORD_BITS-1:0] slot [RECORD_SLOTS];
@@ -30,6 +30,11 @@
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] read_pointer;
   logic [POINTER_BITS:0]   count;
+  logic [15:0] record_number;
+  logic [7:0]  number_low;
+  logic [7:0]  number_high;
+  logic        number_low_clk;
+  logic        number_high_clk;
   logic [2:0]  beat;
   logic        full;
   logic        store;
@@ -41,7 +46,7 @@
 
   assign full = count == (POINTER_BITS + 1)'(RECORD_SLOTS);
   assign store = record_write && !full;
-  assign incoming = {record_parameters, record_code_fraction, record_carrier_phase,
+  assign incoming = {record_number, record_parameters, record_code_fraction, record_carrier_phase,
                      record_sample_index, record_block, record_generation, record_channel};
 
   // one gated clock a slot
@@ -71,7 +76,7 @@
 
   always_comb begin
     case (beat)
-      3'd0: beat_data = {4'b1010, head[6:0], head[7], head[23:8], head[34:24], 25'd0};
+      3'd0: beat_data = {4'b1010, head[6:0], head[7], head[23:8], head[34:24], 9'd0, head[258:243]};
       3'd1: beat_data = {head[98:67], head[66:35]};
       3'd2: beat_data = {16'd0, head[146:99]};
       3'd3: beat_data = {16'd0, head[194:147]};
@@ -105,6 +110,41 @@
     end
   end
 
+  // record number, counted at every record write, kept or dropped
+  // The count is two bytes on gates of their own, so that no carry runs
+  // through all 16 bits in one cycle.
+  assign record_number = {number_high, number_low};
+
+  clock_gate u_number_low_gate (
+    .clk(clk),
+    .enable(record_write || !rst_n),
+    .scan_en(scan_en),
+    .gated_clk(number_low_clk)
+  );
+
+  clock_gate u_number_high_gate (
+    .clk(clk),
+    .enable((record_write && number_low == 8'hFF) || !rst_n),
+    .scan_en(scan_en),
+    .gated_clk(number_high_clk)
+  );
+
+  always_ff @(posedge number_low_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      number_low <= 8'd0;
+    end else begin
+      number_low <= number_low + 8'd1;
+    end
+  end
+
+  always_ff @(posedge number_high_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      number_high <= 8'd0;
+    end else begin
+      number_high <= number_high + 8'd1;
+    end
+  end
+
   clock_gate u_beat_gate (
     .clk(clk),
     .enable(send),
--- a/rtl/vendome_pkg.sv
+++ b/rtl/vendome_pkg.sv
@@ -37,7 +37,7 @@
   // top level
   localparam int CHANNELS_ALL = BANDS * CHANNELS;
   localparam logic [7:0] CONFIG_MAP_BASE = 8'd240;
-  localparam logic [31:0] ID_VALUE = 32'h5643_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5643_0002;
   localparam int RECORD_SLOTS = 2;
 
 endpackage
