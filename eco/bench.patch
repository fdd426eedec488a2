--- a/tb/dsl_engine_tb.sv
+++ b/tb/dsl_engine_tb.sv
@@ -46,6 +46,9 @@
     real          last_header_time;
     int           idle_percent;           // share of beats preceded by idle cycles
     int           payload_first_percent;  // share of payload beats sent with in_first set
+    bit           run_filler;             // random bits above the selection in run headers
+    bit           prove_selection;        // the ends of every run must tell the selections apart
+    int           proved_runs;
 
     // INGRESS
     beat_t        ingress_queue [$];
@@ -113,6 +116,9 @@
       last_header_time = 0.0;
       idle_percent = 0;
       payload_first_percent = 0;
+      run_filler = 1'b0;
+      prove_selection = 1'b0;
+      proved_runs = 0;
       presented = '0;
       presenting = 1'b0;
       sender_in_reset = 1'b0;
@@ -376,15 +382,47 @@
       end
     endfunction
 
-    function void send_run(bit parity);
+    function void send_run(bit parity, selection_t selection = SELECT_TWIST);
       int packet;
+      logic [255:0] header;
       packet = new_packet(PACKET_RUN, int'(parity), 0, 0);
-      queue_beat(run_header(parity), 1'b1, 1'b1, packet);
-      dsl_model::run_words(engine_config, block, parity, expected_words);
+      header = run_header(parity, selection);
+      if (run_filler) begin
+        logic [255:0] filler;
+        filler = {rng.bits128(), rng.bits128()};
+        header[255:7] = filler[255:7];
+      end
+      queue_beat(header, 1'b1, 1'b1, packet);
+      if (prove_selection)
+        prove_run_ends(parity);
+      dsl_model::run_words(engine_config, block, parity, expected_words, selection);
       run_end.push_back(word_count + longint'(expected_words.size()));
       run_packet.push_back(packet);
     endfunction
 
+    // A selection that acts one beat early or late shows only where the first beat of a run, or its
+    // last, gives another word under the neighbouring run's selection, so the data must make them differ.
+    function void prove_run_ends(bit parity);
+      logic [5:0][127:0] first [3];
+      logic [5:0][127:0] last [3];
+      int last_site;
+      last_site = dsl_model::output_sites(engine_config) - 1;
+      for (int k = 0; k < 3; k++) begin
+        first[k] = dsl_model::site_words(engine_config, block, parity, 0, selection_t'(k));
+        last[k] = dsl_model::site_words(engine_config, block, parity, last_site, selection_t'(k));
+      end
+      for (int j = 0; j < 3; j++)
+        for (int k = j + 1; k < 3; k++) begin
+          if (first[j][0][63:0] == first[k][0][63:0])
+            fail($sformatf("the first beat of run packet %0d is the same under selections %0d and %0d",
+                           packet_kind.size() - 1, j, k));
+          if (last[j][5][127:64] == last[k][5][127:64])
+            fail($sformatf("the last beat of run packet %0d is the same under selections %0d and %0d",
+                           packet_kind.size() - 1, j, k));
+        end
+      proved_runs++;
+    endfunction
+
     function void send_other(int kind);
       int packet;
       logic [255:0] header;
@@ -1498,6 +1536,21 @@
     recover(kind != 1, 1'b0);
   endtask
 
+  // In mid-run with other selections queued behind it. The run after the reset has the default
+  // selection, and after a core reset it follows the configuration with its nonzero factor.
+  task automatic reset_in_selection(int kind, int words, int variant);
+    longint target;
+    bench.prove_selection = 1'b1;
+    bench.send_run(1'b0, SELECT_NEGATE);
+    bench.send_run(1'b1, SELECT_HOP);
+    bench.send_run(1'b0, SELECT_NEGATE);
+    target = bench.words_received + words;
+    wait_words(target, 10000.0);
+    reset_kind(kind, 1'b0, variant);
+    recover(kind != 1, 1'b0);
+    bench.prove_selection = 1'b0;
+  endtask
+
   // during a back-pressure stall with the egress FIFO full
   task automatic reset_in_backpressure(int kind, int variant);
     bench.out_ready_low_left = 100000;
@@ -1513,6 +1566,10 @@
     reset_setup();
     reset_in_load(kind, 0);
     reset_in_run(kind, 1);
+    bench.wanted_config.twist = large_factor();
+    bench.send_config(bench.wanted_config);
+    for (int k = 0; k < 7; k++)
+      reset_in_selection(kind, 4 + 12 * k, k + 30);
     for (int k = 0; k < 12; k++)
       reset_in_crossing(kind, k);
     for (int k = 0; k < 12; k++)
@@ -1757,7 +1814,7 @@
     for (int step = 0; step < 150; step++) begin
       case (bench.rng.below(12))
         0, 1, 2, 3, 4:
-          bench.send_run(bench.rng.chance(50));
+          bench.send_run(bench.rng.chance(50), selection_t'(bench.rng.below(4)));
         5: begin
           bench.wanted_config = bench.random_config(shapes[bench.rng.below(11)], bench.rng.chance(25),
                                                     2 + bench.rng.below(4));
@@ -1799,6 +1856,236 @@
     bench.out_ready_percent = 100;
   endtask
 
+  // TEST: SELECT
+  // Every row of every bank is loaded first, so that each shape reads rows that were written.
+  function automatic logic [15:0] large_factor();
+    int magnitude;
+    magnitude = 8192 + bench.rng.below(24576);
+    return bench.rng.chance(50) ? 16'(-magnitude) : 16'(magnitude);
+  endfunction
+
+  task automatic send_selections(selection_t order [$], bit first_parity);
+    foreach (order[r])
+      bench.send_run(first_parity ^ 1'(r % 2), order[r]);
+  endtask
+
+  // clk_core cycles from the first run header to the last done
+  task automatic measure_selections(selection_t order [$], output longint cycles);
+    int first;
+    first = bench.packet_kind.size();
+    send_selections(order, 1'b0);
+    wait_idle(60000.0);
+    cycles = bench.last_done_cycle - bench.header_cycle[first];
+  endtask
+
+  // The port takes so many words of two runs of 192 that the tiles stop before a site with no room,
+  // in the last site of the first run (61), between the runs (64) or in the second run (70).
+  task automatic hold_boundary(int taken, selection_t first, selection_t second);
+    longint base;
+    base = bench.words_received;
+    bench.out_ready_allow = 0;
+    bench.send_run(1'b0, first);
+    bench.send_run(1'b1, second);
+    repeat (500) @(posedge clk_fab);
+    bench.out_ready_allow = taken;
+    wait_words(base + taken, 20000.0);
+    repeat (600) @(posedge clk_fab);
+    bench.out_ready_allow = -1;
+    wait_idle(40000.0);
+  endtask
+
+  // Rounding ties at every shift. Only the t+ tile has a link, a power of two on the diagonal, so that
+  // each summed part is its neighbour's upper spin component, or its negation, times that power. At
+  // shift 15 the link is -1, because any larger positive factor would leave the guard on the sign. Each
+  // part has the guard bit of the shift set and at most one bit below it, so that without twist every
+  // output is an exact tie or lies one bit over it. Some parts are a single low bit instead, which at
+  // a = 1 lands alone below the guard of its partner.
+  function automatic logic [15:0] tie_component(int guard);
+    logic [15:0] value;
+    int below;
+    value = 16'(bench.rng.next());
+    value[guard] = 1'b1;
+    for (int k = 0; k < guard; k++)
+      value[k] = 1'b0;
+    below = bench.rng.below(guard + 1);
+    if (below < guard)
+      value[below] = 1'b1;
+    return value;
+  endfunction
+
+  task automatic tie_runs();
+    config_t cfg;
+    logic [8:0][31:0] diagonal;
+    logic [8:0][31:0] empty;
+    logic [15:0] factors [3];
+    int scale;
+    cfg = default_config();
+    empty = '0;
+    factors = '{16'h0000, 16'h0001, 16'h8000};
+    scale = -1;
+    for (int shift = 0; shift < 16; shift++) begin
+      int guard;
+
+      // link of 2^(scale - 5) on the diagonal
+      if (scale != ((shift > 14) ? 5 : (shift > 10) ? 4 : 0)) begin
+        scale = (shift > 14) ? 5 : (shift > 10) ? 4 : 0;
+        diagonal = '0;
+        for (int e = 0; e < 9; e += 4)
+          diagonal[e] = (scale == 5) ? 32'h0000_8000 : 32'(1024 << scale);
+        for (int d = 0; d < 4; d++) begin
+          for (int w = 0; w < dsl_model::output_sites(cfg); w++) begin
+            dsl_model::set_link(bench.block, w, d, 1'b0, (d == 3) ? diagonal : empty);
+            dsl_model::set_link(bench.block, w, d, 1'b1, empty);
+          end
+          bench.send_load(1'b1, d, 0, 6 * dsl_model::output_sites(cfg));
+        end
+      end
+
+      // the output of a summed part X is X / 2^(5 + shift), so its guard is bit 4 + shift of X
+      guard = 4 + shift - scale;
+      for (int parity = 0; parity < 2; parity++)
+        for (int w = 0; w < dsl_model::output_sites(cfg); w++) begin
+          coord_t box;
+          logic [5:0][127:0] rows;
+          box = dsl_model::neighbor_box(dsl_model::output_site(cfg, 1'(parity), w), 3'd6);
+          rows = '0;
+          for (int r = 0; r < 6; r++)
+            for (int k = 0; k < 2; k++) begin
+              logic [15:0] single;
+              int kind;
+              single = 16'(1 << bench.rng.below(15 - scale));
+              kind = bench.rng.below(3);
+              rows[r][32 * k +: 16] = (kind == 1) ? single : tie_component(guard);
+              rows[r][32 * k + 16 +: 16] = (kind == 2) ? single : tie_component(guard);
+            end
+          dsl_model::set_site(bench.block, cfg, box, rows);
+          bench.send_load(1'b0, dsl_model::site_bank(cfg, box), dsl_model::site_row(cfg, box), 6);
+        end
+      cfg.shift = 4'(shift);
+      foreach (factors[f]) begin
+        cfg.twist = factors[f];
+        bench.send_config(cfg);
+        bench.send_run(1'(f % 2), (f == 0) ? SELECT_HOP : SELECT_TWIST);
+        if (f == 1)
+          bench.send_run(1'b0, SELECT_NEGATE);
+      end
+    end
+    wait_idle(60000.0);
+  endtask
+
+  task automatic test_select();
+    selection_t order [$];
+    selection_t single [$];
+    logic [3:0] shapes [4];
+    logic [15:0] factors [3];
+    config_t cfg;
+    longint mixed_cycles;
+    longint single_cycles;
+
+    bench.block.fill(bench.rng, 32768, 0);
+    bench.wanted_config = bench.random_config(4'b0011, 1'b0, 5);
+    bench.wanted_config.twist = large_factor();
+    bench.send_config(bench.wanted_config);
+    for (int b = 0; b < 8; b++)
+      bench.send_load(1'b0, b, 0, 256);
+    for (int d = 0; d < 4; d++)
+      bench.send_load(1'b1, d, 0, 256);
+    wait_idle(40000.0);
+    bench.prove_selection = 1'b1;
+
+    // each selection on the conflict lattice, at a nonzero factor and at both ends of its range
+    factors = '{bench.wanted_config.twist, 16'h8000, 16'h7fff};
+    foreach (factors[f]) begin
+      cfg = bench.wanted_config;
+      cfg.twist = factors[f];
+      bench.send_config(cfg);
+      for (int k = 0; k < 4; k++)
+        bench.send_run(1'((k + f) % 2), selection_t'(k));
+    end
+    wait_idle(60000.0);
+
+    // Back-to-back runs of 96, 192 and 384 beats, with every change of selection in both orders. The
+    // plain mapping of the last shape stalls the tiles, so that the beats of a run come with gaps.
+    order = '{SELECT_TWIST, SELECT_NEGATE, SELECT_HOP, SELECT_TWIST, SELECT_HOP, SELECT_NEGATE, SELECT_TWIST,
+              SELECT_HOP_NEGATE, SELECT_NEGATE};
+    shapes = '{4'b0000, 4'b0100, 4'b0011, 4'b1100};
+    foreach (shapes[k]) begin
+      cfg = bench.random_config(shapes[k], k == 3, 4);
+      cfg.twist = large_factor();
+      bench.send_config(cfg);
+      send_selections(order, 1'(k % 2));
+      wait_idle(60000.0);
+    end
+
+    // back-pressure at the port, closed for a while after 47, 48 and 49 words of two runs of 48
+    cfg = bench.random_config(4'b0000, 1'b0, 4);
+    cfg.twist = large_factor();
+    bench.send_config(cfg);
+    bench.out_ready_percent = 30;
+    send_selections(order, 1'b1);
+    wait_idle(60000.0);
+    bench.out_ready_percent = 100;
+    for (int k = 0; k < 3; k++) begin
+      longint base;
+      base = bench.words_received;
+      bench.out_ready_allow = 47 + k;
+      bench.send_run(1'(k % 2), (k == 1) ? SELECT_HOP : SELECT_NEGATE);
+      bench.send_run(1'((k + 1) % 2), (k == 1) ? SELECT_NEGATE : SELECT_HOP);
+      wait_words(base + 47 + k, 20000.0);
+      repeat (200) @(posedge clk_fab);
+      bench.out_ready_allow = -1;
+      wait_idle(40000.0);
+    end
+
+    // back-pressure that stops the tiles at a boundary
+    bench.send_config(bench.wanted_config);
+    hold_boundary(61, SELECT_NEGATE, SELECT_HOP);
+    hold_boundary(64, SELECT_HOP, SELECT_NEGATE);
+    hold_boundary(70, SELECT_TWIST, SELECT_NEGATE);
+
+    // A configuration between runs of different selections applies to the later run only. The third
+    // changes the run length, and in the fourth two runs are accepted ahead of it.
+    for (int k = 0; k < 4; k++) begin
+      bench.send_run(1'(k % 2), (k % 2 == 0) ? SELECT_NEGATE : SELECT_HOP);
+      if (k == 3)
+        bench.send_run(1'b1, SELECT_TWIST);
+      cfg = bench.random_config((k == 2) ? 4'b0000 : 4'b0011, 1'b0, 3 + k % 3);
+      cfg.twist = large_factor();
+      bench.send_config(cfg);
+      bench.send_run(1'((k + 1) % 2), (k % 2 == 0) ? SELECT_HOP : SELECT_NEGATE);
+    end
+    wait_idle(60000.0);
+
+    // random bits above the selection, which the engine ignores
+    bench.run_filler = 1'b1;
+    send_selections('{SELECT_HOP, SELECT_NEGATE, SELECT_TWIST, SELECT_HOP_NEGATE}, 1'b0);
+    wait_idle(60000.0);
+    bench.run_filler = 1'b0;
+    $display("select: the first and last beats of %0d runs differ under each selection", bench.proved_runs);
+    bench.prove_selection = 1'b0;
+
+    // the same series on the workload lattice, with selections alternating and with one selection
+    cfg = bench.random_config(4'b0011, 1'b0, 5);
+    cfg.twist = large_factor();
+    bench.send_config(cfg);
+    bench.send_run(1'b0);
+    wait_idle(40000.0);
+    order = '{SELECT_TWIST, SELECT_NEGATE, SELECT_HOP, SELECT_TWIST, SELECT_HOP, SELECT_NEGATE};
+    single = '{SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST};
+    measure_selections(order, mixed_cycles);
+    measure_selections(single, single_cycles);
+    $display("FIGURE select_series_cycles %0d", mixed_cycles);
+    $display("FIGURE plain_select_series_cycles %0d", single_cycles);
+    $display("FIGURE select_runs %0d", order.size());
+    $display("select: %0d runs in %0d core cycles with alternating selections, %0d with one", order.size(),
+             mixed_cycles, single_cycles);
+    if (mixed_cycles > single_cycles + longint'(order.size()))
+      bench.fail($sformatf("alternating selections take %0d core cycles more than one selection over %0d runs",
+                           mixed_cycles - single_cycles, order.size()));
+
+    tie_runs();
+  endtask
+
   // MAIN
   initial begin
     core_period = core_period_setting();
@@ -1842,6 +2129,7 @@
       "reload": test_reload();
       "config": test_config();
       "random": test_random();
+      "select": test_select();
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(40000.0);
