--- a/rtl/engine/dsl_engine.sv
+++ b/rtl/engine/dsl_engine.sv
@@ -83,6 +83,8 @@
   logic [127:0] load_data;
   logic         run_valid;
   logic         run_parity;
+  logic         run_negate;
+  logic         run_hop_only;
   logic         run_ready;
   logic         runs_busy;
 
@@ -107,6 +109,8 @@
     .load_data     (load_data),
     .run_valid     (run_valid),
     .run_parity    (run_parity),
+    .run_negate    (run_negate),
+    .run_hop_only  (run_hop_only),
     .run_ready     (run_ready),
     .runs_busy     (runs_busy)
   );
@@ -476,14 +480,18 @@
   );
 
   dsl_twist u_twist (
-    .clk         (clk_core),
-    .rst         (core_rst),
-    .sum_valid   (sum_valid),
-    .sum_data    (sum_data),
-    .cfg_twist   (cfg_twist),
-    .cfg_shift   (cfg_shift),
-    .twist_valid (twist_valid),
-    .twist_data  (twist_data)
+    .clk          (clk_core),
+    .rst          (core_rst),
+    .sum_valid    (sum_valid),
+    .sum_data     (sum_data),
+    .cfg_twist    (cfg_twist),
+    .cfg_shift    (cfg_shift),
+    .cfg_extent4  (cfg_extent4),
+    .run_accepted (run_valid & run_ready),
+    .run_negate   (run_negate),
+    .run_hop_only (run_hop_only),
+    .twist_valid  (twist_valid),
+    .twist_data   (twist_data)
   );
 
   // EGRESS
--- a/rtl/engine/dsl_ingress_feeder.sv
+++ b/rtl/engine/dsl_ingress_feeder.sv
@@ -22,6 +22,8 @@
   output logic [127:0] load_data,
   output logic         run_valid,
   output logic         run_parity,
+  output logic         run_negate,
+  output logic         run_hop_only,
   input  logic         run_ready,
   input  logic         runs_busy
 );
@@ -75,6 +77,8 @@
   assign load_start = load_pending & ~runs_busy & ~hold;
   assign run_valid = run_pending & ~hold;
   assign run_parity = header[4];
+  assign run_negate = header[5];
+  assign run_hop_only = header[6];
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/engine/dsl_twist.sv
+++ b/rtl/engine/dsl_twist.sv
@@ -6,6 +6,10 @@
   input  logic [107:0] sum_data,
   input  logic [15:0]  cfg_twist,
   input  logic [3:0]   cfg_shift,
+  input  logic [3:0]   cfg_extent4,
+  input  logic         run_accepted,
+  input  logic         run_negate,
+  input  logic         run_hop_only,
   output logic         twist_valid,
   output logic [63:0]  twist_data
 );
@@ -35,7 +39,90 @@
 
   assign negative_sign = beat[0] ^ beat[1];
 
+  // RUN BOUNDARY
+  // A run has 12 summed beats for each of its V / 2 sites, 96 at a volume of 16, doubled by every extent of 4.
+  // The length follows the configuration one cycle late, which no run sees: a configuration is applied only
+  // while no run is busy, and a run's first beat comes many cycles after its packet.
+  logic [2:0] long_extents;
+  logic       double_run;
+  logic       quadruple_run;
+  logic [8:0] run_beat;
+  logic       last_beat;
+  logic       run_end;
+
+  assign long_extents = 3'(cfg_extent4[0]) + 3'(cfg_extent4[1]) + 3'(cfg_extent4[2]) + 3'(cfg_extent4[3]);
+
+  always_ff @(posedge clk) begin
+    double_run <= long_extents == 3'd1;
+    quadruple_run <= long_extents >= 3'd2;
+  end
+
+  always_comb begin
+    if (quadruple_run) begin
+      last_beat = run_beat == 9'd383;
+    end else if (double_run) begin
+      last_beat = run_beat == 9'd191;
+    end else begin
+      last_beat = run_beat == 9'd95;
+    end
+  end
+
+  assign run_end = sum_valid && last_beat;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      run_beat <= 9'd0;
+    end else if (run_end) begin
+      run_beat <= 9'd0;
+    end else if (sum_valid) begin
+      run_beat <= run_beat + 9'd1;
+    end
+  end
+
+  // SELECTION QUEUE
+  // An accepted run pushes its selection, and its last summed beat pops it at the product edge. Entry 0 is
+  // the run whose beats reach the product stage. At most two runs are open between acceptance and the egress
+  // FIFO, so two entries never fill up. A free entry holds zeros, the 1.1 selection.
+  logic [1:0] select_valid;
+  logic [1:0] select_negate;
+  logic [1:0] select_hop_only;
+  logic [1:0] kept_valid;
+  logic [1:0] kept_negate;
+  logic [1:0] kept_hop_only;
+  logic [1:0] push_entry;
+  logic       next_hop_only;
+
+  assign kept_valid = run_end ? {1'b0, select_valid[1]} : select_valid;
+  assign kept_negate = run_end ? {1'b0, select_negate[1]} : select_negate;
+  assign kept_hop_only = run_end ? {1'b0, select_hop_only[1]} : select_hop_only;
+  assign push_entry = run_accepted ? {kept_valid[0], ~kept_valid[0]} : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      select_valid <= 2'b00;
+      select_negate <= 2'b00;
+      select_hop_only <= 2'b00;
+    end else begin
+      select_valid <= kept_valid | push_entry;
+      select_negate <= kept_negate | (push_entry & {2{run_negate}});
+      select_hop_only <= kept_hop_only | (push_entry & {2{run_hop_only}});
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst && run_accepted) begin
+      assert (kept_valid != 2'b11)
+        else $error("run accepted with two selections queued");
+    end
+  end
+
+  // The factor for the next edge follows the entry that is at the head once this edge's pop is done. A run
+  // pushed into an empty queue sets it one edge later, long before its first beat.
+  assign next_hop_only = kept_hop_only[0];
+
   // PRODUCT STAGE
+  // The run's factor is held in a register of its own beside the multiplier, loaded with zero for a run
+  // without twist, so that no gate lies on an operand. -a flips the sign of the product term.
   logic signed [15:0]             twist_factor;
   logic                           product_valid;
   logic                           product_negative;
@@ -46,14 +133,14 @@
     if (rst) begin
       product_valid <= 1'b0;
       product_negative <= 1'b0;
+      twist_factor <= 16'sd0;
     end else begin
       product_valid <= sum_valid;
-      product_negative <= negative_sign;
+      product_negative <= negative_sign ^ select_negate[0];
+      twist_factor <= next_hop_only ? 16'sd0 : cfg_twist;
     end
   end
 
-  assign twist_factor = cfg_twist;
-
   // Each part takes the product of a with its partner, so the real part takes a * Xi and the imaginary part
   // a * Xr.
   for (genvar part = 0; part < PARTS; part++) begin : g_product
