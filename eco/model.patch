--- a/tb/dsl_model_pkg.sv
+++ b/tb/dsl_model_pkg.sv
@@ -3,6 +3,7 @@
 
   // TYPES
   typedef struct packed {
+    logic            long_done;   // done lasts two clk_core cycles
     logic            plain_map;
     logic [3:0]      extent4;     // bit mu set for extent 4
     logic [3:0]      shift;
@@ -133,6 +134,7 @@
     header[63:60] = cfg.shift;
     header[67:64] = cfg.extent4;
     header[68] = cfg.plain_map;
+    header[69] = cfg.long_done;
     return header;
   endfunction
 
@@ -155,6 +157,43 @@
     return header;
   endfunction
 
+  // DONE PORT
+  // The done register, one clk_core cycle at a time. The run's done (the 1.3 pulse) starts a pulse,
+  // which takes a second cycle when long_done is set in its first cycle. A reset request seen by the
+  // register drops done in either cycle, and no second cycle follows it.
+  typedef enum int {
+    DONE_LOW,
+    DONE_HIGH,
+    DONE_EITHER                    // long_done in force is not known
+  } done_level_t;
+
+  class dsl_done_port;
+    bit          first_cycle;      // the last cycle was the first of a pulse
+    done_level_t second_cycle;     // the level that the pulse gives after its first cycle
+
+    function new();
+      first_cycle = 1'b0;
+      second_cycle = DONE_LOW;
+    endfunction
+
+    // done in the next cycle, unless the run's done starts a new pulse there
+    function done_level_t next(bit request);
+      if (request || !first_cycle)
+        return DONE_LOW;
+      return second_cycle;
+    endfunction
+
+    // the cycle that has just passed, whether it was a pulse's first, and long_done in force in it
+    function void cycle(bit starts, done_level_t long_done);
+      first_cycle = starts;
+      second_cycle = long_done;
+    endfunction
+
+    static function int pulse_cycles(bit long_done);
+      return long_done ? 2 : 1;
+    endfunction
+  endclass
+
   // MODEL
   // Static methods of a class, which simulators compile once instead of inlining at every call.
   class dsl_model;
