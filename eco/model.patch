--- a/tb/dsl_model_pkg.sv
+++ b/tb/dsl_model_pkg.sv
@@ -22,6 +22,15 @@
   typedef complex_t [23:0] site_values_t;  // entry 4 * row + spin, row = 2 * color + flavor
   typedef logic [7:0][3:0] bank_count_t;   // tiles served by each bank at one site
 
+  // RUN SELECTION
+  // Run header bits [6:5]. Bit 1 leaves the twist out, and bit 0 then has no effect.
+  typedef logic [1:0] selection_t;
+
+  localparam selection_t SELECT_TWIST = 2'd0;
+  localparam selection_t SELECT_NEGATE = 2'd1;
+  localparam selection_t SELECT_HOP = 2'd2;
+  localparam selection_t SELECT_HOP_NEGATE = 2'd3;
+
   localparam longint TILE_LIMIT = (64'sd1 <<< 23) - 1;
 
   // RANDOM NUMBERS
@@ -137,11 +146,12 @@
     return header;
   endfunction
 
-  function automatic logic [255:0] run_header(bit parity);
+  function automatic logic [255:0] run_header(bit parity, selection_t selection = SELECT_TWIST);
     logic [255:0] header;
     header = '0;
     header[3:0] = 4'd4;
     header[4] = parity;
+    header[6:5] = selection;
     return header;
   endfunction
 
@@ -545,7 +555,9 @@
     endfunction
 
     // TWIST AND OUTPUT
-    static function logic [31:0] twist_output(config_t cfg, complex_t value, int flavor, int spin);
+    // The negated factor is taken in 64 bits, so a = -32768 gives +32768 exactly.
+    static function logic [31:0] twist_output(config_t cfg, complex_t value, int flavor, int spin,
+                                              selection_t selection = SELECT_TWIST);
       logic signed [63:0] a;
       logic signed [63:0] y_re;
       logic signed [63:0] y_im;
@@ -553,6 +565,10 @@
       logic signed [63:0] out_im;
       int sign;
       a = 64'(signed'(cfg.twist));
+      if (selection[1])
+        a = 64'sd0;
+      else if (selection[0])
+        a = -a;
       sign = ((spin < 2) ? 1 : -1) * ((flavor == 0) ? 1 : -1);
       y_re = value.re * 32768 + 64'(sign) * a * value.im;
       y_im = value.im * 32768 - 64'(sign) * a * value.re;
@@ -562,21 +578,23 @@
     endfunction
 
     // six egress words of one output site
-    static function logic [5:0][127:0] site_words(config_t cfg, dsl_block block, bit parity, int walk_index);
+    static function logic [5:0][127:0] site_words(config_t cfg, dsl_block block, bit parity, int walk_index,
+                                                  selection_t selection = SELECT_TWIST);
       logic [5:0][127:0] words;
       site_values_t total;
       total = tile_sum(cfg, block, parity, walk_index);
       for (int r = 0; r < 6; r++)
         for (int s = 0; s < 4; s++)
-          words[r][32 * s +: 32] = twist_output(cfg, total[4 * r + s], r % 2, s);
+          words[r][32 * s +: 32] = twist_output(cfg, total[4 * r + s], r % 2, s, selection);
       return words;
     endfunction
 
     // every egress word of a run, in order
-    static function void run_words(config_t cfg, dsl_block block, bit parity, ref logic [127:0] words [$]);
+    static function void run_words(config_t cfg, dsl_block block, bit parity, ref logic [127:0] words [$],
+                                   input selection_t selection = SELECT_TWIST);
       for (int s = 0; s < output_sites(cfg); s++) begin
         logic [5:0][127:0] site;
-        site = site_words(cfg, block, parity, s);
+        site = site_words(cfg, block, parity, s, selection);
         for (int r = 0; r < 6; r++)
           words.push_back(site[r]);
       end
