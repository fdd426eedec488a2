--- a/tb/dsl_engine_tb.sv
+++ b/tb/dsl_engine_tb.sv
@@ -85,6 +85,34 @@
     real          last_done_time;
     int           dones;
     bit           previous_done;
+    dsl_done_port done_port;
+    real          previous_core_edge;
+    logic [7:0]   reset_moved;            // the raw reset changed at the edge of each sample in core_samples
+    real          reset_changes [$];      // raw reset edges since the last clk_core edge
+
+    // LONG_DONE IN FORCE
+    bit           long_done_now;          // the setting known to be in force
+    bit           long_done_unknown;      // a fabric reset may have lost a change of it
+    int           config_packets [$];     // configurations that may not have taken effect yet
+    bit           config_long_done [$];
+
+    // PULSES AND THE HALF-RATE SAMPLER
+    bit           pulse_open;
+    done_level_t  pulse_level;            // the level that long_done gives the pulse's second cycle
+    bit           pulse_cut;              // a reset request dropped its second cycle
+    int           pulse_length;
+    longint       pulse_first_cycle;
+    real          pulse_first_edge;
+    bit           sampler_seen [2];       // the sampler of each phase saw the pulse
+    int           long_pulses;
+    int           short_pulses;
+    int           cut_pulses;
+    int           unknown_pulses;
+    int           sampler_misses [2];     // one-cycle pulses that the sampler of each phase missed
+    bit           record_pulses;
+    longint       pulse_start [$];        // clk_core count at the first cycle of each recorded pulse
+    real          pulse_time [$];         // the edge that raised it
+    int           pulse_cycles [$];
 
     // RESETS
     bit           monitors_on;
@@ -142,6 +170,24 @@
       last_done_time = 0.0;
       dones = 0;
       previous_done = 1'b0;
+      done_port = new();
+      previous_core_edge = 0.0;
+      reset_moved = '0;
+      long_done_now = 1'b0;
+      long_done_unknown = 1'b0;
+      pulse_open = 1'b0;
+      pulse_level = DONE_LOW;
+      pulse_cut = 1'b0;
+      pulse_length = 0;
+      pulse_first_cycle = 0;
+      pulse_first_edge = 0.0;
+      sampler_seen = '{1'b0, 1'b0};
+      long_pulses = 0;
+      short_pulses = 0;
+      cut_pulses = 0;
+      unknown_pulses = 0;
+      sampler_misses = '{0, 0};
+      record_pulses = 1'b0;
       monitors_on = 1'b0;
       fab_since_assert = 0;
       fab_since_release = 0;
@@ -287,11 +333,29 @@
     endfunction
 
     // DONE MONITOR AND CORE-SIDE RESET CHECKS, once per clk_core edge
+    // Every cycle of done is held to the model of the done port. A pulse that the model does not give
+    // must be the done of the oldest run, once its words have left, and starts a pulse of the model.
     function void core_edge(bit in_reset, logic done);
+      bit request;
+      bit request_known;
+      done_level_t expected;
+      done_level_t level;
+      bit starts;
       core_cycles++;
       if (core_since_event < 1000000)
         core_since_event++;
       core_samples = {core_samples[6:0], in_reset};
+
+      // A raw reset edge at the time of a clk_core edge may be sampled either way.
+      reset_moved = {reset_moved[6:0], 1'b0};
+      foreach (reset_changes[k]) begin
+        if (reset_changes[k] == $realtime)
+          reset_moved[0] = 1'b1;
+        if (reset_changes[k] == previous_core_edge)
+          reset_moved[1] = 1'b1;
+      end
+      reset_changes.delete();
+
       if (in_reset) begin
         core_exit_wait = 3;
         core_exit_time = 1.0e12;
@@ -301,38 +365,158 @@
           core_exit_time = $realtime;
       end
       if (monitors_on) begin
-        // The core logic resets four cycles after it sees the request, two edges after its first sample.
-        if (((in_reset && core_since_event >= 13) || core_samples[7]) && done !== 1'b0)
-          fail("done is not low while a reset is in progress");
+        // The register saw a request at the last edge when the first flop of the synchronizer took the
+        // raw reset, three edges ago.
+        request = core_samples[3];
+        request_known = !reset_moved[3];
+        expected = done_port.next(request && request_known);
+        starts = 1'b0;
+        level = DONE_LOW;
 
         // A done in the first cycles of a reset may belong to a run whose last word left the egress FIFO
         // just before it, and whose words the closing port may then cut.
         if (core_since_event > 8)
           cut_run_end.delete();
-        if (done === 1'b1 && !previous_done && cut_run_end.size() > 0) begin
-          if (cut_word_count + 2 < cut_run_end[0])
-            fail($sformatf("done %0d core cycles into a reset, for a run cut %0d words short", core_since_event,
-                           cut_run_end[0] - cut_word_count));
-          void'(cut_run_end.pop_front());
-        end else if (done === 1'b1) begin
-          if (previous_done)
-            fail("done is high for more than one cycle");
-          else if (run_end.size() == 0)
-            fail("done with no run pending");
-          else begin
-            longint slack;
-            slack = (ready_high_edges >= 6 && core_since_event > 12) ? 0 : 2;
-            if (word_count + slack < run_end[0])
-              fail($sformatf("done with %0d words of the run still to leave", run_end[0] - word_count));
-            void'(run_end.pop_front());
-            confirmed_packets = run_packet.pop_front() + 1;
-            last_done_cycle = core_cycles;
-            last_done_time = $realtime;
-            dones++;
+        if (done === 1'b1 && expected == DONE_LOW) begin
+          if (request && request_known)
+            fail("done is high while a reset request is seen");
+          else if (previous_done && !(run_end.size() > 0 && word_count >= run_end[0])) begin
+            if (pulse_length == dsl_done_port::pulse_cycles(pulse_level != DONE_LOW && !pulse_cut))
+              fail($sformatf("done is high for %0d cycles, where the model gives %0d", pulse_length + 1,
+                             pulse_length));
+          end else begin
+            if (previous_done)
+              fail("the pulse of a run starts in the cycle after the previous pulse, with no low cycle between");
+            starts = 1'b1;
+            level = run_done_edge();
           end
+        end else if (done !== 1'b1 && expected == DONE_HIGH && request_known)
+          fail("done falls after one cycle, where long_done set in its first cycle gives two");
+
+        // The request that dropped a second cycle is known only when the raw reset was clear of the edge.
+        if (done_port.first_cycle && done_port.second_cycle != DONE_LOW && request) begin
+          if (request_known)
+            pulse_cut = 1'b1;
+          else
+            pulse_level = DONE_EITHER;
         end
+        if (starts) begin
+          end_pulse();
+          pulse_open = 1'b1;
+          pulse_level = level;
+          pulse_cut = 1'b0;
+          pulse_length = 0;
+          pulse_first_cycle = core_cycles - 1;
+          pulse_first_edge = previous_core_edge;
+          sampler_seen = '{1'b0, 1'b0};
+        end
+        if (done === 1'b1) begin
+          pulse_length++;
+          sampler_seen[core_cycles % 2] = 1'b1;
+        end else
+          end_pulse();
+        done_port.cycle(starts, level);
       end
       previous_done = done === 1'b1;
+      previous_core_edge = $realtime;
+    endfunction
+
+    // The run's done, the pulse of release 1.3: the done of the oldest pending run, or of a run cut by the
+    // last reset. It returns long_done in force in the pulse's first cycle.
+    function done_level_t run_done_edge();
+      done_level_t level;
+      longint slack;
+      if (cut_run_end.size() > 0) begin
+        if (cut_word_count + 2 < cut_run_end[0])
+          fail($sformatf("done %0d core cycles into a reset, for a run cut %0d words short", core_since_event,
+                         cut_run_end[0] - cut_word_count));
+        void'(cut_run_end.pop_front());
+        return pulse_setting(-1);
+      end
+      if (run_end.size() == 0) begin
+        fail("done with no run pending");
+        return pulse_setting(-1);
+      end
+      slack = (ready_high_edges >= 6 && core_since_event > 12) ? 0 : 2;
+      if (word_count + slack < run_end[0])
+        fail($sformatf("done with %0d words of the run still to leave", run_end[0] - word_count));
+      level = pulse_setting(run_packet[0]);
+      void'(run_end.pop_front());
+      confirmed_packets = run_packet.pop_front() + 1;
+      last_done_cycle = core_cycles;
+      last_done_time = $realtime;
+      dones++;
+      return level;
+    endfunction
+
+    // The node's event unit samples done at every second clk_core edge. The bench's sampler does so at
+    // both phases: each must see a two-cycle pulse, and one of them misses a one-cycle pulse.
+    function void end_pulse();
+      if (!pulse_open)
+        return;
+      pulse_open = 1'b0;
+      if (record_pulses) begin
+        pulse_start.push_back(pulse_first_cycle);
+        pulse_time.push_back(pulse_first_edge);
+        pulse_cycles.push_back(pulse_length);
+      end
+      if (pulse_cut)
+        cut_pulses++;
+      else if (pulse_level == DONE_EITHER)
+        unknown_pulses++;
+      else if (pulse_level == DONE_HIGH) begin
+        long_pulses++;
+        for (int phase = 0; phase < 2; phase++)
+          if (!sampler_seen[phase])
+            fail($sformatf("the half-rate sampler at phase %0d missed a two-cycle pulse", phase));
+      end else begin
+        short_pulses++;
+        if (sampler_seen[0] && sampler_seen[1])
+          fail("the half-rate sampler saw a one-cycle pulse at both phases");
+        else
+          sampler_misses[sampler_seen[0] ? 1 : 0]++;
+      end
+    endfunction
+
+    // LONG_DONE IN FORCE
+    // A pulse takes long_done in force in its first cycle. Every configuration ahead of the run has taken
+    // effect by then, and one behind it may have, because it waits only until the run's last word is in
+    // the egress FIFO.
+    function done_level_t pulse_setting(int packet);
+      while (config_packets.size() > 0 && config_packets[0] < packet) begin
+        void'(config_packets.pop_front());
+        long_done_now = config_long_done.pop_front();
+        long_done_unknown = 1'b0;
+      end
+      if (long_done_unknown)
+        return DONE_EITHER;
+      foreach (config_long_done[k])
+        if (config_long_done[k] != long_done_now)
+          return DONE_EITHER;
+      return long_done_now ? DONE_HIGH : DONE_LOW;
+    endfunction
+
+    // for a test that has waited until every configuration sent has taken effect
+    function void settle_configs();
+      while (config_packets.size() > 0) begin
+        void'(config_packets.pop_front());
+        long_done_now = config_long_done.pop_front();
+        long_done_unknown = 1'b0;
+      end
+    endfunction
+
+    // A core reset clears long_done. A fabric reset keeps it, and a configuration that it cut may or may
+    // not have taken effect.
+    function void reset_setting(bit core_was_reset);
+      if (core_was_reset) begin
+        long_done_now = 1'b0;
+        long_done_unknown = 1'b0;
+      end else
+        foreach (config_long_done[k])
+          if (config_long_done[k] != long_done_now)
+            long_done_unknown = 1'b1;
+      config_packets.delete();
+      config_long_done.delete();
     endfunction
 
     // PACKETS
@@ -360,6 +544,8 @@
       packet = new_packet(PACKET_CONFIG, 0, 0, 0);
       queue_beat(config_header(cfg), 1'b1, 1'b1, packet);
       engine_config = cfg;
+      config_packets.push_back(packet);
+      config_long_done.push_back(cfg.long_done);
     endfunction
 
     function logic [127:0] image_row(bit is_link, int bank, int row);
@@ -925,6 +1111,10 @@
     if (bench != null)
       bench.core_edge(!rst_core_n || !rst_fab_n, done);
 
+  always @(rst_core_n or rst_fab_n)
+    if (bench != null)
+      bench.reset_changes.push_back($realtime);
+
   task automatic finish_test();
     if (bench.errors == 0)
       $display("BENCH PASS");
@@ -999,6 +1189,7 @@
     join
     bench.sender_in_reset = 1'b0;
     bench.flush_expected();
+    bench.reset_setting(core_length > 0.0);
     bench.resets++;
     bench.awaiting_reopen = 1'b1;
     bench.reopen_edges = 0;
@@ -2086,6 +2277,239 @@
     tie_runs();
   endtask
 
+  // TEST: LONG_DONE
+  // Runs of the shortest shape, 2x2x2x2 (8 sites, 48 words), whose dones come closest together. The
+  // reset configuration reads the same rows.
+  task automatic long_done_setup();
+    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 1);
+    bench.block.fill(bench.rng, 1024, 0);
+    bench.send_config(bench.wanted_config);
+    bench.load_block(default_config());
+    bench.send_run(1'b0);
+    wait_idle(40000.0);
+    repeat (4) @(posedge clk_core);
+    if (6 * dsl_model::output_sites(bench.wanted_config) != 48)
+      bench.fail("the long_done runs are not the shortest");
+  endtask
+
+  // a configuration that changes long_done alone, and a run after it
+  task automatic set_long_done(bit value);
+    bench.wanted_config.long_done = value;
+    bench.send_config(bench.wanted_config);
+    bench.send_run(1'b1);
+    wait_idle(40000.0);
+    repeat (4) @(posedge clk_core);
+  endtask
+
+  // counted once the last pulse has ended
+  task automatic expect_pulses(string part, int long_before, int short_before, int long_count, int short_count);
+    repeat (4) @(posedge clk_core);
+    if (bench.long_pulses - long_before != long_count || bench.short_pulses - short_before != short_count)
+      bench.fail($sformatf("%s: %0d two-cycle and %0d one-cycle pulses, expected %0d and %0d", part,
+                           bench.long_pulses - long_before, bench.short_pulses - short_before, long_count,
+                           short_count));
+  endtask
+
+  // long_done is kept across a fabric reset, cleared by a core reset and set again by the first
+  // configuration after it. The run after the core reset is done before that configuration is sent,
+  // because a configuration right behind it could take effect before its pulse.
+  task automatic long_done_setting();
+    int long_before;
+    int short_before;
+    set_long_done(1'b1);
+    long_before = bench.long_pulses;
+    short_before = bench.short_pulses;
+    reset_kind(1, 1'b0, 0);
+    recover(1'b0, 1'b0);
+    reset_kind(0, 1'b0, 0);
+    bench.engine_config = default_config();
+    bench.send_run(1'b0);
+    wait_idle(40000.0);
+    set_long_done(1'b1);
+    expect_pulses("setting", long_before, short_before, 2, 1);
+  endtask
+
+  // Back-to-back runs, free and then with the port closed until two runs' words wait in the egress
+  // FIFO, so that their last words leave 48 clk_fab cycles apart.
+  task automatic long_done_back_to_back();
+    int fewest;
+    int runs;
+    set_long_done(1'b1);
+    bench.pulse_start.delete();
+    bench.pulse_time.delete();
+    bench.pulse_cycles.delete();
+    bench.record_pulses = 1'b1;
+    for (int r = 0; r < 6; r++)
+      bench.send_run(1'(r % 2));
+    wait_idle(40000.0);
+    bench.out_ready_allow = 0;
+    for (int r = 0; r < 3; r++)
+      bench.send_run(1'(r % 2));
+    repeat (400) @(posedge clk_fab);
+    bench.out_ready_allow = -1;
+    wait_idle(40000.0);
+    repeat (4) @(posedge clk_core);
+    bench.record_pulses = 1'b0;
+
+    runs = 9;
+    fewest = 1000000;
+    if (bench.pulse_start.size() != runs)
+      bench.fail($sformatf("back-to-back: %0d runs gave %0d separate pulses", runs, bench.pulse_start.size()));
+    foreach (bench.pulse_start[k]) begin
+      if (bench.pulse_cycles[k] != 2)
+        bench.fail($sformatf("back-to-back: pulse %0d lasts %0d cycles", k, bench.pulse_cycles[k]));
+      if (k > 0) begin
+        int low;
+        low = int'(bench.pulse_start[k] - bench.pulse_start[k - 1]) - bench.pulse_cycles[k - 1];
+        if (low < fewest)
+          fewest = low;
+        if (low < 1)
+          bench.fail($sformatf("back-to-back: no low cycle between pulses %0d and %0d", k - 1, k));
+      end
+    end
+    $display("long_done: %0d back-to-back runs, at least %0d low cycles between their pulses", runs, fewest);
+  endtask
+
+  // A core reset and a fabric reset whose request reaches the done register in the first and in the
+  // second cycle of a two-cycle pulse. The request acts at the third clk_core edge after the raw reset,
+  // so the raw reset is placed half a cycle off the edges, from two and a half cycles ahead of the edge
+  // that raises done to half a cycle after it. That edge is timed by a run without a reset at the same
+  // phase of clk_fab.
+  task automatic long_done_reset_in_pulse();
+    real offsets [2];
+    real positions [4];
+    int hits [2][2];
+    offsets = '{0.211, 0.743};
+    positions = '{-2.5, -1.5, -0.5, 0.5};
+    hits = '{'{0, 0}, '{0, 0}};
+    set_long_done(1'b1);
+    bench.record_pulses = 1'b1;
+    for (int kind = 0; kind < 2; kind++)
+      foreach (offsets[p]) begin
+        real next_rise;
+        real latency;
+        set_fab_phase(offsets[p], next_rise);
+        bench.send_run(1'b0);
+        wait_idle(20000.0);
+        repeat (4) @(posedge clk_core);
+        latency = bench.pulse_time[bench.pulse_time.size() - 1] - next_rise;
+        foreach (positions[q]) begin
+          real first_edge;
+          int recorded;
+          set_fab_phase(offsets[p], next_rise);
+          recorded = bench.pulse_time.size();
+          bench.send_run(1'b0);
+          wait_until(next_rise + latency + positions[q] * core_period);
+          first_edge = last_core_rise + core_period;
+          reset_engine(0.0, (kind == 0) ? reset_length : 0.0, 0.0, (kind == 1) ? reset_length : 0.0, 1'b0);
+          recover(kind == 0, 1'b0);
+          repeat (4) @(posedge clk_core);
+
+          // A pulse raised at the edge after the first edge that sampled the raw reset loses its second
+          // cycle; one raised at that first edge ends as it would end anyway.
+          for (int k = recorded; k < bench.pulse_time.size(); k++)
+            for (int cycle = 0; cycle < 2; cycle++)
+              if (bench.pulse_time[k] > first_edge + real'(1 - cycle) * core_period - 0.01
+                  && bench.pulse_time[k] < first_edge + real'(1 - cycle) * core_period + 0.01) begin
+                hits[kind][cycle]++;
+                if (bench.pulse_cycles[k] != cycle + 1)
+                  bench.fail($sformatf("%s reset request in cycle %0d of a pulse: done lasts %0d cycles",
+                                       (kind == 0) ? "core" : "fabric", cycle + 1, bench.pulse_cycles[k]));
+              end
+        end
+      end
+    bench.record_pulses = 1'b0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int cycle = 0; cycle < 2; cycle++)
+        if (hits[kind][cycle] == 0)
+          bench.fail($sformatf("no %s reset request reached cycle %0d of a pulse", (kind == 0) ? "core" : "fabric",
+                               cycle + 1));
+    $display("long_done: reset requests in the first and second cycle of a pulse, core %0d and %0d, fabric %0d and %0d",
+             hits[0][0], hits[0][1], hits[1][0], hits[1][1]);
+  endtask
+
+  // A configuration that changes long_done behind runs whose dones are still to come. The port is held
+  // closed, so their words wait in the egress FIFO while the configuration takes effect, and their
+  // pulses take the new setting. Each direction, behind one run and behind two.
+  task automatic long_done_config_race();
+    set_long_done(1'b0);
+    for (int k = 0; k < 4; k++) begin
+      int runs;
+      int packet;
+      int long_before;
+      int short_before;
+      bit value;
+      runs = 1 + k / 2;
+      value = k % 2 == 0;
+      long_before = bench.long_pulses;
+      short_before = bench.short_pulses;
+      bench.out_ready_allow = 0;
+      for (int r = 0; r < runs; r++)
+        bench.send_run(1'(r % 2));
+      packet = bench.packet_kind.size();
+      bench.wanted_config.long_done = value;
+      bench.send_config(bench.wanted_config);
+      wait_header(packet, 2000.0);
+      repeat (600) @(posedge clk_fab);
+      bench.settle_configs();
+      bench.out_ready_allow = -1;
+      wait_idle(40000.0);
+      expect_pulses($sformatf("configuration to long_done %0d behind %0d runs", value, runs), long_before,
+                    short_before, value ? runs : 0, value ? 0 : runs);
+    end
+  endtask
+
+  // Runs with each setting, spread so that their pulses start at both phases of the sampler.
+  task automatic long_done_sampler();
+    int misses [2];
+    int long_before;
+    int short_before;
+    misses = bench.sampler_misses;
+    long_before = bench.long_pulses;
+    short_before = bench.short_pulses;
+    for (int value = 0; value < 2; value++) begin
+      set_long_done(1'(value));
+      for (int r = 0; r < 6; r++) begin
+        bench.send_run(1'(r % 2));
+        wait_idle(40000.0);
+        repeat (r + 1) @(posedge clk_core);
+      end
+    end
+    expect_pulses("sampler", long_before, short_before, 7, 7);
+    for (int phase = 0; phase < 2; phase++)
+      if (bench.sampler_misses[phase] == misses[phase])
+        bench.fail($sformatf("the half-rate sampler at phase %0d missed no one-cycle pulse", phase));
+    $display("long_done: the half-rate sampler missed %0d and %0d one-cycle pulses at phases 0 and 1",
+             bench.sampler_misses[0] - misses[0], bench.sampler_misses[1] - misses[1]);
+  endtask
+
+  // +part=NAME runs one part alone.
+  task automatic test_long_done();
+    string part;
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    if (part != "all" && part != "setting" && part != "back_to_back" && part != "reset_in_pulse"
+        && part != "config_race" && part != "sampler")
+      bench.fail($sformatf("unknown part %s", part));
+    long_done_setup();
+    if (part == "all" || part == "setting")
+      long_done_setting();
+    if (part == "all" || part == "back_to_back")
+      long_done_back_to_back();
+    if (part == "all" || part == "reset_in_pulse")
+      long_done_reset_in_pulse();
+    if (part == "all" || part == "config_race")
+      long_done_config_race();
+    if (part == "all" || part == "sampler")
+      long_done_sampler();
+    wait_idle(40000.0);
+    repeat (4) @(posedge clk_core);
+    if (bench.unknown_pulses != 0)
+      bench.fail($sformatf("%0d pulses came while long_done in force was not known", bench.unknown_pulses));
+    $display("long_done: %0d two-cycle pulses, %0d one-cycle, %0d cut by a reset request", bench.long_pulses,
+             bench.short_pulses, bench.cut_pulses);
+  endtask
+
   // MAIN
   initial begin
     core_period = core_period_setting();
@@ -2130,6 +2554,7 @@
       "config": test_config();
       "random": test_random();
       "select": test_select();
+      "long_done": test_long_done();
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(40000.0);
--- a/tb/dsl_reset_xcheck_tb.sv
+++ b/tb/dsl_reset_xcheck_tb.sv
@@ -111,7 +111,7 @@
   endtask
 
   // The run reads banks that were never written, so its words are unknown and its control is not.
-  task automatic run_once();
+  task automatic run_once(bit long_done);
     logic [255:0] header;
     int earlier;
     header = '0;
@@ -119,6 +119,7 @@
     for (int i = 0; i < 8; i++)
       header[3 * i + 4 +: 3] = 3'(i);
     header[63:60] = 4'd2;
+    header[69] = long_done;
     send(header, 1'b1);
     header = '0;
     header[3:0] = 4'd4;
@@ -126,9 +127,10 @@
     send(header, 1'b1);
     for (int k = 0; k < 4000 && dones == earlier; k++)
       @(posedge clk_core);
-    if (dones != earlier + 1) begin
+    repeat (4) @(posedge clk_core);
+    if (dones != earlier + (long_done ? 2 : 1)) begin
       errors++;
-      $error("the run gave %0d done pulses", dones - earlier);
+      $error("the run gave %0d cycles of done, with long_done %0d", dones - earlier, long_done);
     end
   endtask
 
@@ -150,7 +152,7 @@
     core_checked = 1'b1;
     repeat (100) @(posedge clk_core);
 
-    run_once();
+    run_once(1'b0);
     repeat (50) @(posedge clk_core);
 
     // each reset alone
@@ -162,9 +164,9 @@
     #(reset_length);
     rst_fab_n = 1'b1;
     repeat (100) @(posedge clk_core);
-    run_once();
+    run_once(1'b1);
 
-    $display("%0d done pulses, %0.1f ns", dones, $realtime);
+    $display("%0d cycles of done, %0.1f ns", dones, $realtime);
     if (errors == 0)
       $display("BENCH PASS");
     else
