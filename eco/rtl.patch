--- a/rtl/engine/dsl_engine.sv
+++ b/rtl/engine/dsl_engine.sv
@@ -76,6 +76,7 @@
   logic [3:0]   cfg_shift;
   logic [3:0]   cfg_extent4;
   logic         cfg_plain_map;
+  logic         cfg_long_done;
   logic         load_valid;
   logic         load_link;
   logic [2:0]   load_bank;
@@ -102,6 +103,7 @@
     .cfg_shift     (cfg_shift),
     .cfg_extent4   (cfg_extent4),
     .cfg_plain_map (cfg_plain_map),
+    .cfg_long_done (cfg_long_done),
     .load_valid    (load_valid),
     .load_link     (load_link),
     .load_bank     (load_bank),
@@ -536,11 +538,17 @@
   // DONE PORT
   // The port falls as soon as a reset request is seen. The core logic resets four cycles later, and
   // until then, after power-up, its state is arbitrary and could raise done.
+  // With long_done set, the register holds done for a second cycle. That cycle takes the setting in
+  // force during the first, and a reset request drops it like the first.
+  logic run_done_delayed;
+
   always_ff @(posedge clk_core) begin
     if (core_rst || core_stopping) begin
+      run_done_delayed <= 1'b0;
       done <= 1'b0;
     end else begin
-      done <= run_done;
+      run_done_delayed <= run_done;
+      done <= run_done | cfg_long_done & run_done_delayed;
     end
   end
 
--- a/rtl/engine/dsl_ingress_feeder.sv
+++ b/rtl/engine/dsl_ingress_feeder.sv
@@ -15,6 +15,7 @@
   output logic [3:0]   cfg_shift,
   output logic [3:0]   cfg_extent4,
   output logic         cfg_plain_map,
+  output logic         cfg_long_done,
   output logic         load_valid,
   output logic         load_link,
   output logic [2:0]   load_bank,
@@ -33,7 +34,7 @@
   // HEADER REGISTER
   // A header is taken into this register first and acted on from there, so that the pop never depends on the
   // beat's contents.
-  logic [68:4] header;
+  logic [69:4] header;
   logic        config_pending;
   logic        load_pending;
   logic        run_pending;
@@ -66,7 +67,7 @@
       header <= '0;
       link_header <= 1'b0;
     end else if (header_pop) begin
-      header <= fifo_data[68:4];
+      header <= fifo_data[69:4];
       link_header <= packet_type == PACKET_LINK_LOAD;
     end
   end
@@ -112,6 +113,7 @@
       cfg_shift <= 4'd0;
       cfg_extent4 <= 4'd0;
       cfg_plain_map <= 1'b0;
+      cfg_long_done <= 1'b0;
     end else if (config_apply && !rst) begin
       cfg_dir <= header[27:4];
       cfg_twist <= header[43:28];
@@ -119,6 +121,7 @@
       cfg_shift <= header[63:60];
       cfg_extent4 <= header[67:64];
       cfg_plain_map <= header[68];
+      cfg_long_done <= header[69];
     end
   end
 
