--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -186,6 +186,7 @@
 
   // RUN STATE
   string  test_name = "workload";
+  string  then_names = "";
   int     seed = 1;
   longint cycle = 0;
   longint pcycle = 0;
@@ -361,6 +362,10 @@
   realtime pclk_rise = 0;
   longint  apb_reset_edge = -NEVER;
   longint  apb_release_edge = NEVER;
+  longint  preset_low_edge = -NEVER;             // presetn is driven low right after this pclk edge, for placed resets
+  longint  preset_high_edge = -NEVER;
+  bit      tready_watch = 1'b0;                  // both tready outputs must stay low while set
+  int      take_worst = 0;                       // pclk edges from a commit to the first read of BUSY low
 
   // APB MODEL
   logic [31:0] shadow_ctrl = 0;
@@ -3625,6 +3630,305 @@
                irq_judged, irq_judged_high, pulses);
     endtask
 
+    // RESETS TOGETHER
+    // A commit with the transfer idle and a copy free crosses four synchronizers: two into pclk of at most 4 pclk
+    // cycles each, as for STATUS, and two into clk of less than one pclk cycle each. BUSY therefore reads 0 in every
+    // read whose setup cycle ends 10 or more pclk edges after the commit's access edge.
+    localparam int TAKE_PCLK = 10;
+
+    function realtime pclk_time(longint edge_number);
+      return pclk_rise - real'(pcycle - edge_number) * PCLK_NS;
+    endfunction
+
+    // First edge of each clock strictly after a time
+    function longint clk_edge_after(realtime at);
+      return cycle + longint'($floor((at - clk_rise) / period_ns + 0.001)) + 1;
+    endfunction
+
+    function longint pclk_edge_after(realtime at);
+      return pcycle + longint'($floor((at - pclk_rise) / PCLK_NS + 0.0001)) + 1;
+    endfunction
+
+    // Returns within a clk cycle after the pclk edge, so that an access started then has its setup edge one later
+    task wait_pclk_edge(longint edge_number);
+      while (pcycle < edge_number)
+        @(posedge clk);
+    endtask
+
+    function void apb_forget();
+      shadow_reset();
+      apb_committed_any = 0;
+      foreach (sets[j])
+        if (sets[j].received == NEVER)
+          sets[j].maybe_lost = 1;
+    endfunction
+
+    task random_registers();
+      apb_write(ADDR_CTRL, $urandom);
+      apb_write(ADDR_WIDTH, $urandom);
+      apb_write(ADDR_HEIGHT, $urandom);
+      for (int p = 0; p < PLANES + loop_offset; p++)
+        apb_write(ADDR_LEVEL + 4 * p, $urandom);
+      for (int p = 0; p < PLANES - 1 + loop_offset; p++)
+        apb_write(ADDR_RECIP + 4 * p, $urandom);
+      apb_write(ADDR_IRQ_ENABLE, $urandom);
+    endtask
+
+    task commit_taken(string where);
+      logic [31:0] data = '0;
+      realtime written = 0;
+      int waited = 0;
+      commit(0);
+      written = $realtime;
+      for (int i = 0; i < 20 + loop_offset; i++) begin
+        apb_read(ADDR_COMMIT, data);
+        waited = int'((apb_setup_time - written) / PCLK_NS) + 1;
+        if (data[0] === 1'b0 || waited >= TAKE_PCLK)
+          break;
+      end
+      if (data[0] !== 1'b0) begin
+        fail($sformatf("%s: COMMIT reads %h %0d pclk edges after the commit", where, data, waited));
+        return;
+      end
+      if (data !== 32'h6)
+        fail($sformatf("%s: COMMIT reads %h once BUSY fell", where, data));
+      sets[sets.size() - 1].received = cycle;
+      if (waited > take_worst)
+        take_worst = waited;
+    endtask
+
+    // Nothing may be held before the first commit, in COMMIT or at the tready outputs
+    task wait_core_up(string where);
+      logic [31:0] data = '0;
+      for (int i = 0; i < 40 + loop_offset; i++) begin
+        apb_read(ADDR_COMMIT, data);
+        if (data[1:0] !== 2'b00) begin
+          fail($sformatf("%s: COMMIT reads %h before the first commit", where, data));
+          return;
+        end
+        if (data[2] === 1'b1)
+          break;
+      end
+      if (data[2] !== 1'b1)
+        fail($sformatf("%s: COMMIT.CORE_UP never rose", where));
+      wait_pclk(8);
+      apb_read(ADDR_COMMIT, data);
+      if (data !== 32'h4)
+        fail($sformatf("%s: COMMIT reads %h before the first commit", where, data));
+    endtask
+
+    task bring_up(int width, int height, string where);
+      int entry_errors = 0;
+      entry_errors = errors;
+      wait_core_up(where);
+      program_set(1, width, height);
+      tready_watch = 0;
+      commit_taken(where);
+      if (errors > entry_errors)
+        return;
+      void'(send_basis(random_basis(width)));
+      wait_loaded();
+      software_restart();
+      software_on = 1;
+      wait_fetch_idle(4000);
+    endtask
+
+    // POWER-UP
+    // Each run leaves the APB side with random registers, and in every other run a commit that waits for the core
+    // in reset. presetn is driven low while rst_n is low and first sampled after the core has left reset.
+    task test_reset_power_up();
+      power_on();
+      for (int run = 0; run < 8 + loop_offset; run++) begin
+        int width = 0;
+        longint low_edge = 0;
+        longint preset_edge = 0;
+        longint access_edge = 0;
+        width = run % 4 < 2 ? 32 : 64;
+        test_phase = $sformatf("power-up %0d", run);
+        software_on = 0;
+        wait_fetch_idle(2000);
+
+        // Random APB state
+        apb_reset(4);
+        apb_after_reset();
+        random_registers();
+
+        // Placement: the core's logic runs from low_edge + 28
+        @(negedge clk);
+        preset_edge = -1;
+        for (int tries = 0; preset_edge < 0 && tries < 100 + loop_offset; tries++) begin
+          longint edge_number = 0;
+          low_edge = cycle + 30 + $urandom_range(20);
+          edge_number = pclk_edge_after(clk_time(low_edge + 28) - PCLK_NS);
+          if (pclk_time(edge_number) < clk_time(low_edge + 24))
+            preset_edge = edge_number;
+        end
+        access_edge = pclk_edge_after(clk_time(low_edge + 3));
+        reset_low_edge = low_edge;
+        reset_high_edge = low_edge + 24;
+        preset_low_edge = preset_edge;
+        preset_high_edge = preset_edge + 4;
+
+        // A commit or a clear while the core is in reset
+        if (run % 2 == 0) begin
+          wait_pclk_edge(access_edge - 3);
+          apb_write(ADDR_COMMIT, 1);
+        end else if ($urandom_range(1) == 1) begin
+          wait_pclk_edge(access_edge - 3);
+          apb_write(ADDR_STATUS, $urandom_range(31, 1));
+        end
+        while (cycle < low_edge + 4)
+          @(posedge clk);
+        tready_watch = 1;
+        wait_pclk_edge(preset_edge + 5);
+        apb_forget();
+        if (core_release_edge != low_edge + 25 || apb_reset_edge != preset_edge + 1)
+          fail($sformatf("resets placed at %0d and %0d, sampled at %0d and %0d", low_edge, preset_edge,
+                         core_release_edge, apb_reset_edge));
+        apb_after_reset();
+
+        bring_up(width, 64, "bring-up");
+        if (errors > 0)
+          break;
+        push_frame(64, width / 2);
+        drain(8000);
+        check_status("frame after the bring-up");
+        if (errors > 0)
+          break;
+      end
+      test_phase = "";
+      if (errors == 0)
+        $display("reset_power_up: BUSY read 0 at most %0d pclk edges after each commit", take_worst);
+    endtask
+
+    // BOTH RESETS IN A HANDSHAKE
+    // rst_n is driven low offset clk cycles after the access edge of the commit of set B. With the core released
+    // first, presetn follows at the next pclk edge or at the last one before rst_n rises. With the APB side released
+    // first, presetn leads by a pclk cycle or more, so that its 4 cycles end before the 24 of rst_n.
+    task test_reset_handshake();
+      int span = 0;
+      span = int'($ceil(11.0 * PCLK_NS / period_ns));
+      start_up(32, 32);
+      wait_fetch_idle(2000);
+      push_frame(32, 16);
+      drain(4000);
+      check_status("set A");
+      for (int order = 0; order < 3 + loop_offset && errors == 0; order++)
+        for (int offset = 0; offset <= span + loop_offset && errors == 0; offset++) begin
+          longint setup_edge = 0;
+          longint low_edge = 0;
+          longint preset_edge = 0;
+          bit core_first = 0;
+          string placement = "";
+          core_first = order < 2;
+          if (order == 0)
+            placement = "core released first";
+          else if (order == 1)
+            placement = "core released first, presetn late";
+          else
+            placement = "APB released first";
+          test_phase = $sformatf("%s, offset %0d", placement, offset);
+          software_on = 0;
+          wait_fetch_idle(2000);
+          program_set(1, 32, 32);
+
+          // Placement
+          @(negedge clk);
+          setup_edge = pcycle + 2;
+          low_edge = clk_edge_after(pclk_time(setup_edge + 2)) + offset;
+          if (order == 0)
+            preset_edge = pclk_edge_after(clk_time(low_edge));
+          else if (order == 1)
+            preset_edge = pclk_edge_after(clk_time(low_edge + 24) - 0.001) - 1;
+          else
+            preset_edge = pclk_edge_after(clk_time(low_edge) - PCLK_NS) - 1;
+          if ((pclk_time(preset_edge + 4) > clk_time(low_edge + 24)) != core_first)
+            fail($sformatf("release order: presetn after pclk edge %0d, rst_n after clk edge %0d", preset_edge + 4,
+                           low_edge + 24));
+          reset_low_edge = low_edge;
+          reset_high_edge = low_edge + 24;
+          preset_low_edge = preset_edge;
+          preset_high_edge = preset_edge + 4;
+          apb_committed_any = 0;
+
+          // Set B, which the model never sees because both resets discard it
+          wait_pclk_edge(setup_edge - 1);
+          apb_write(ADDR_COMMIT, 1);
+          if (apb_setup_time < pclk_time(setup_edge) - 0.001 || apb_setup_time > pclk_time(setup_edge) + 0.001)
+            fail("commit not set up at its placed edge");
+          while (cycle < low_edge + 4)
+            @(posedge clk);
+          tready_watch = 1;
+          wait_pclk_edge(preset_edge + 5);
+          while (cycle < low_edge + 28)
+            @(posedge clk);
+          apb_forget();
+          apb_after_reset();
+
+          // Set C
+          bring_up(32, 32, "bring-up with set C");
+          if (errors > 0)
+            break;
+          push_frame(32, 16);
+          drain(4000);
+          check_status("frame after both resets");
+        end
+      test_phase = "";
+      if (errors == 0)
+        $display("reset_handshake: BUSY read 0 at most %0d pclk edges after each commit", take_worst);
+    endtask
+
+    // APB RESET ALONE WITH SETS WAITING
+    // Set A waits for its frame start and set B behind it. The frame start is swept over the clk cycles around the
+    // pclk edge from which the APB reset acts, and set C must then be taken at once.
+    task test_apb_reset_waiting();
+      logic [31:0] data = '0;
+      start_up(64, 64);
+      wait_fetch_idle(4000);
+      push_frame(64, 32);
+      drain(8000);
+      check_status("first frame");
+      for (int offset = 4; offset >= -8 - loop_offset && errors == 0; offset--) begin
+        longint frame_edge = 0;
+        realtime acts = 0;
+        test_phase = $sformatf("frame start %0d clk cycles from the APB reset", offset);
+        wait_fetch_idle(4000);
+
+        // Sets A and B, with B kept from the model because it must never reach the core
+        program_set(1, 64, 64);
+        commit();
+        apb_write(ADDR_WIDTH, 128);
+        apb_write(ADDR_COMMIT, 1);
+        apb_read(ADDR_COMMIT, data);
+        if (data[0] !== 1'b1)
+          fail("COMMIT.BUSY low while a set waits behind another");
+
+        // presetn from the next pclk edge acts two edges after its first sample; offset 0 is the first clk edge after
+        @(negedge pclk);
+        acts = $realtime + PCLK_NS / 2.0 + 3.0 * PCLK_NS;
+        frame_edge = clk_edge_after(acts) + offset;
+        push_frame(64, 32, frame_edge);
+        apb_reset(4);
+        if (tuser_edge != frame_edge || pclk_time(apb_reset_edge + 2) < acts - 0.001 ||
+            pclk_time(apb_reset_edge + 2) > acts + 0.001)
+          fail($sformatf("frame start at %0d, placed at %0d", tuser_edge, frame_edge));
+        apb_after_reset();
+
+        // Set C
+        program_set(1, 64, 64);
+        commit_taken("set C after the APB reset");
+        if (errors > 0)
+          break;
+        drain(8000);
+        push_frame(64, 32);
+        drain(8000);
+        check_status("frame after set C");
+      end
+      test_phase = "";
+      if (errors == 0)
+        $display("apb_reset_waiting: BUSY read 0 at most %0d pclk edges after each commit", take_worst);
+    endtask
+
     task run_test(string name);
       case (name)
         "workload": test_workload();
@@ -3638,6 +3942,9 @@
         "reset_sweep": test_reset_sweep();
         "late_count": test_late_count();
         "loaded_irq": test_loaded_irq();
+        "reset_power_up": test_reset_power_up();
+        "reset_handshake": test_reset_handshake();
+        "apb_reset_waiting": test_apb_reset_waiting();
         default: fail({"unknown test ", name});
       endcase
     endtask
@@ -3650,6 +3957,14 @@
 
   bench_c bench = new;
 
+  // The core holds no configuration while the watch is set
+  always @(posedge clk)
+    if (tready_watch && checking && (s_pix_tready !== 1'b0 || s_fetch_tready !== 1'b0)) begin
+      bench.fail($sformatf("s_pix_tready %b and s_fetch_tready %b before the first commit", s_pix_tready,
+                           s_fetch_tready));
+      tready_watch = 1'b0;
+    end
+
   // EDGE PROCESSING
   always @(posedge clk) begin
     bit pix_accept;
@@ -3843,6 +4158,10 @@
     if (presetn && !preset_prev)
       apb_release_edge = pcycle;
     preset_prev = presetn;
+    if (pcycle == preset_low_edge)
+      presetn <= 1'b0;
+    if (pcycle == preset_high_edge)
+      presetn <= 1'b1;
     if (pcycle == apb_reset_edge + 2) begin
       enable_old = enable_new;
       enable_new = 0;
@@ -3953,6 +4272,23 @@
       end
     join_none
     bench.run_test(test_name);
+    // A run may go on with more tests (+then=A,B), each from its own power-on, so that tests
+    // added to a release fit the sign-off's twelve runs.
+    if ($value$plusargs("then=%s", then_names)) begin
+      string name;
+      name = "";
+      for (int i = 0; i <= then_names.len(); i++)
+        if (i == then_names.len() || then_names[i] == ",") begin
+          if (name != "") begin
+            bench.wait_pclk(4);
+            $display("%s: %0d beats in, %0d out, %0d errors so far", test_name, beats_in, beats_out, errors);
+            test_name = name;
+            bench.run_test(test_name);
+          end
+          name = "";
+        end else
+          name = {name, then_names[i]};
+    end
     bench.wait_pclk(4);
     $display("%s: %0d beats in, %0d out, %0d errors", test_name, beats_in, beats_out, errors);
     if (errors == 0)
