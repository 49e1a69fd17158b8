--- a/rtl/engine/sdm_engine.sv
+++ b/rtl/engine/sdm_engine.sv
@@ -109,6 +109,10 @@
   logic        metric_beat_sat;
   logic [48:0] metric_beat;
 
+  // saturated records
+  logic        record_sat_seen;
+  logic        saturated_event;
+
   // drain merge and buffer
   sdm_drain_merge u_merge (
     .clk               (clk),
@@ -371,6 +375,27 @@
     .metric_ready (metric_ready)
   );
 
+  // saturated records
+  // A record is saturated when any of its beats would leave with sat set, and
+  // for the last beat that includes the clip flag, which the FIFO ORs in. We
+  // judge it here, ahead of admission, so that dropped records count too, and
+  // register the pulse before it travels to the registers.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_sat_seen <= 1'b0;
+    end else if (metric_beat_valid) begin
+      record_sat_seen <= ~metric_beat_last & (metric_beat_sat | (~metric_beat_first & record_sat_seen));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated_event <= 1'b0;
+    end else begin
+      saturated_event <= metric_beat_valid & metric_beat_last & (metric_beat_sat | record_sat_seen | clip);
+    end
+  end
+
   // registers
   assign lost_event = beat_valid & beat_first & ~beat_partial & ~beat_accepted;
 
@@ -391,7 +416,8 @@
     .noncoherent_length (noncoherent_length),
     .shift              (start_shift),
     .prompt_floor       (prompt_floor),
-    .config_clear       (config_clear)
+    .config_clear       (config_clear),
+    .saturated_event    (saturated_event)
   );
 
 endmodule
--- a/rtl/engine/sdm_engine_regs.sv
+++ b/rtl/engine/sdm_engine_regs.sv
@@ -23,7 +23,8 @@
   output logic [7:0]         noncoherent_length,
   output logic [4:0]         shift,
   output logic [31:0]        prompt_floor,
-  output logic [SIGNALS-1:0] config_clear
+  output logic [SIGNALS-1:0] config_clear,
+  input  logic               saturated_event
 );
 
   localparam logic [9:0] STATUS_WORD = 10'h002;
@@ -31,6 +32,7 @@
   localparam logic [9:0] LOST_WORD = 10'h006;
   localparam logic [9:0] COLLISION_WORD = 10'h007;
   localparam logic [9:0] FLOOR_WORD = 10'h008;
+  localparam logic [9:0] SATURATED_WORD = 10'h00A;
   localparam logic [3:0] CONFIG_PAGE = 4'h1;
 
   logic [9:0]         word;
@@ -43,6 +45,7 @@
   logic               lost_hit;
   logic               collision_hit;
   logic               floor_hit;
+  logic               saturated_hit;
   logic [SIGNALS-1:0] config_hit;
   logic [20:0]        signal_config [SIGNALS];
   logic [20:0]        selected_config;
@@ -50,9 +53,11 @@
   logic               collision_flag;
   logic               dropped_flag;
   logic               lost_flag;
+  logic               saturated_flag;
   logic [15:0]        collision_count;
   logic [15:0]        drop_count;
   logic [15:0]        lost_count;
+  logic [15:0]        saturated_count;
   logic               status_write;
   logic [31:0]        read_value;
 
@@ -77,6 +82,7 @@
     lost_hit <= word == LOST_WORD;
     collision_hit <= word == COLLISION_WORD;
     floor_hit <= word == FLOOR_WORD;
+    saturated_hit <= word == SATURATED_WORD;
     for (int g = 0; g < SIGNALS; g++) begin
       config_hit[g] <= word == {CONFIG_PAGE, 6'(g)};
     end
@@ -116,6 +122,16 @@
     .count       (lost_count)
   );
 
+  sdm_event_counter u_saturated (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .event_pulse (saturated_event),
+    .clear_flag  (status_write & wdata[4]),
+    .clear_count (write & saturated_hit),
+    .flag        (saturated_flag),
+    .count       (saturated_count)
+  );
+
   // prompt floor and signal configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -165,11 +181,12 @@
   // read data
   // The selects are one-hot, so the words are simply ORed.
   assign read_value = {11'd0, addressed_config}
-                    | (status_hit ? {28'd0, lost_flag, dropped_flag, collision_flag, 1'b0} : 32'd0)
+                    | (status_hit ? {27'd0, saturated_flag, lost_flag, dropped_flag, collision_flag, 1'b0} : 32'd0)
                     | (drop_hit ? {16'd0, drop_count} : 32'd0)
                     | (lost_hit ? {16'd0, lost_count} : 32'd0)
                     | (collision_hit ? {16'd0, collision_count} : 32'd0)
-                    | (floor_hit ? prompt_floor : 32'd0);
+                    | (floor_hit ? prompt_floor : 32'd0)
+                    | (saturated_hit ? {16'd0, saturated_count} : 32'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_EARLY_COUNT  = 12'h010;
   localparam logic [11:0] ADDR_SAMPLE_INDEX = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = {16'hAD5D, 8'(TAPS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'hAD5D, 8'(TAPS), 8'h02};
 
   logic write_status;
   logic write_early_count;
