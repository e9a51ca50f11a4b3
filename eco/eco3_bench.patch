--- a/tb/dmu_model.sv
+++ b/tb/dmu_model.sv
@@ -185,6 +185,16 @@
     return ((later - earlier) % 256 + 256) % 256;
   endfunction
 
+  // INTERRUPT
+  // New in release 1.3: IRQ_ENABLE bit 8 enables LOADED as a source, beside the sticky flags in bits 4:0
+  localparam int IRQ_LOADED = 8;
+  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_011F;
+
+  // The level that irq loads at a pclk edge, from the flags and LOADED as a STATUS read at that edge returns them
+  function automatic bit irq_level(logic [4:0] flags, logic loaded, logic [31:0] enable);
+    return (|(flags & enable[4:0])) || (loaded === 1'b1 && enable[IRQ_LOADED]);
+  endfunction
+
   // KNOWN ANSWERS
   function automatic int self_check();
     int errors;
@@ -242,6 +252,11 @@
     if (late_count_next(7, 0, 0) != 7 || late_count_next(255, 0, 1) != 0) errors++;
     if (drop_count_word(300, 257) != 32'h0000_012C || drop_count_word(0, 255) != 32'h0000_FF00) errors++;
     if (count_advance(250, 3) != 9 || count_advance(3, 3) != 0 || count_advance(4, 3) != 255) errors++;
+    // Release 1.3: LOADED raises irq only under bit 8, and bits 7:5 enable nothing
+    if (irq_level(5'h00, 1'b1, 32'h0000_0100) != 1 || irq_level(5'h00, 1'b1, 32'h0000_00FF) != 0) errors++;
+    if (irq_level(5'h00, 1'b0, 32'h0000_011F) != 0 || irq_level(5'h08, 1'b0, 32'h0000_0008) != 1) errors++;
+    if (irq_level(5'h04, 1'b0, 32'h0000_0100) != 0 || irq_level(5'h1F, 1'b1, 32'h0000_00E0) != 0) errors++;
+    if ((32'hFFFF_FFFF & IRQ_ENABLE_MASK) != 32'h11F || (32'hFFFF_FEFF & IRQ_ENABLE_MASK) != 32'h1F) errors++;
     return errors;
   endfunction
 
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -324,6 +324,30 @@
   longint     apb_setup_pcycle = 0;
   realtime    apb_setup_time = 0;
 
+  // CORE MODEL: LOADED INTERRUPT (release 1.3)
+  // Each change of the core's LOADED is known to fall between two clk edges. The enable that irq sees switches at
+  // the pclk edge that ends a write of IRQ_ENABLE.
+  typedef struct {
+    longint from;                                // clk edges between which LOADED changed in the core
+    longint to;                                  // NEVER while a load waits to begin
+    bit     value;
+  } loaded_change_t;
+  bit             loaded_core = 0;
+  bit             loaded_base = 0;               // LOADED as STATUS reads it before the first change listed
+  loaded_change_t loaded_changes[$];
+  logic [31:0]    enable_old = 0;
+  logic [31:0]    enable_new = 0;
+  realtime        enable_edge = 0;
+  realtime        flags_settled = 0;             // the flags that STATUS reads may lag a core reset until then
+  bit             irq_watch = 0;
+  int             irq_hold = -1;                 // a level that irq must keep while set
+  bit             irq_prev = 0;
+  int             irq_rises = 0;
+  longint         irq_judged = 0;
+  longint         irq_judged_high = 0;
+  bit             apb_answer_irq = 0;            // irq in the access cycle of the last access
+  string          test_phase = "";
+
   // RESETS
   // Both resets start low, so the first edge counts as the first low sample and power-on settles like any reset
   bit      rst_prev = 1'b1;
@@ -377,7 +401,7 @@
     function void fail(string message);
       errors++;
       if (errors <= 30 || message.substr(0, 4) != "fram")
-        $display("ERROR [%0d] %s", cycle, message);
+        $display("ERROR [%0d] %s%s", cycle, test_phase == "" ? "" : {test_phase, ": "}, message);
       if (errors == error_limit) begin
         $display("too many errors");
         $display("BENCH FAIL");
@@ -537,6 +561,95 @@
                        late_max, lines));
     endfunction
 
+    // LOADED INTERRUPT (release 1.3)
+    function realtime clk_time(longint edge_number);
+      return clk_rise - real'(cycle - edge_number) * period_ns;
+    endfunction
+
+    function void loaded_change(bit value, longint from, longint to);
+      loaded_change_t change;
+      if (loaded_core == value)
+        return;
+      loaded_core = value;
+      change.from = from;
+      change.to = to;
+      change.value = value;
+      loaded_changes.push_back(change);
+      if (loaded_changes.size() > 64) begin
+        loaded_base = loaded_changes[0].value;
+        void'(loaded_changes.pop_front());
+      end
+    endfunction
+
+    // A fall that waited for its load to begin ends at that edge, or at the core reset
+    function void loaded_close(longint at);
+      int last = 0;
+      last = loaded_changes.size() - 1;
+      if (last >= 0 && loaded_changes[last].to == NEVER)
+        loaded_changes[last].to = at;
+    endfunction
+
+    function realtime loaded_shown(longint edge_number);
+      return clk_time(edge_number) + 4.0 * PCLK_NS + 2.0 * period_ns;
+    endfunction
+
+    // LOADED as a STATUS read whose setup cycle ends at the given time returns it: 0, 1, or 2 for either. A change
+    // shows there 2 to 4 pclk cycles after it, taken here with a margin of two clk cycles each way.
+    function int loaded_seen(realtime at);
+      int value = 0;
+      value = loaded_base;
+      for (int i = 0; i < loaded_changes.size(); i++) begin
+        if (loaded_changes[i].to != NEVER && at >= loaded_shown(loaded_changes[i].to))
+          value = loaded_changes[i].value;
+        else if (at > clk_time(loaded_changes[i].from) + 2.0 * PCLK_NS - 2.0 * period_ns)
+          return 2;
+        else
+          break;
+      end
+      return value;
+    endfunction
+
+    // irq after the last pclk edge, wherever the bench knows its level. Flags under an enable are left to the
+    // directed checks, which know when they are stable.
+    function void judge_irq();
+      logic [31:0] enable = '0;
+      int expected = 0;
+      if (irq_hold >= 0 && irq !== 1'(irq_hold))
+        fail($sformatf("irq %b, held at %0d", irq, irq_hold));
+      if (irq === 1'b1 && !irq_prev)
+        irq_rises++;
+      irq_prev = irq === 1'b1;
+      enable = pclk_rise > enable_edge ? enable_new : enable_old;
+      while (loaded_changes.size() > 0 && loaded_changes[0].to != NEVER && pclk_rise >= loaded_shown(loaded_changes[0].to)) begin
+        loaded_base = loaded_changes[0].value;
+        void'(loaded_changes.pop_front());
+      end
+      if (pcycle >= apb_reset_edge + 2 && pcycle <= apb_release_edge + 2)
+        expected = 0;
+      else if (pcycle >= apb_reset_edge && pcycle <= apb_release_edge + 4)
+        return;
+      else if (((flag_must | flag_may) & enable[4:0]) != 0 || (enable[4:0] != 0 && pclk_rise < flags_settled))
+        return;
+      else if (!enable[IRQ_LOADED])
+        expected = 0;
+      else
+        expected = loaded_seen(pclk_rise);
+      if (expected == 2)
+        return;
+      irq_judged++;
+      if (expected == 1)
+        irq_judged_high++;
+      if (irq !== 1'(expected))
+        fail($sformatf("irq %b, expected %0d with IRQ_ENABLE %h", irq, expected, enable));
+    endfunction
+
+    // The edge that ends a STATUS read's setup cycle also loads irq, from the same flags and LOADED
+    function void judge_read_irq(logic [31:0] data, string where);
+      if (apb_answer_irq !== irq_level(data[4:0], data[8], shadow_irq_enable))
+        fail($sformatf("%s: irq %b in the access cycle of a STATUS read of %h, IRQ_ENABLE %h", where, apb_answer_irq,
+                       data, shadow_irq_enable));
+    endfunction
+
     // RANDOM DATA
     function int random_signed(int bits);
       int half = 0;
@@ -900,6 +1013,7 @@
       load_first = now;
       load_end = NEVER;
       load_prior = loaded ? basis_now : null;
+      loaded_change(0, now, NEVER);
       for (int i = 0; i < 3 + loop_offset; i++) begin
         load_hyp_state[i] = 0;
         load_hyp_begin[i] = NEVER;
@@ -920,6 +1034,7 @@
     function void load_finish(longint now);
       load_open = 1'b0;
       load_end = now;
+      loaded_close(now);
       if (load_beats != load_expected || load_bad) begin
         note_flag(MALFORMED, 1'b1);
         loaded = 1'b0;
@@ -927,6 +1042,7 @@
       end else begin
         loaded = 1'b1;
         basis_now = load_basis;
+        loaded_change(1, now - 1, now + 3);
       end
     endfunction
 
@@ -947,6 +1063,8 @@
           load_hyp_begin[i] = now;
         end
       end
+      if (load_first != NEVER && !load_waiting())
+        loaded_close(now);
     endfunction
 
     // 0 not affected, 1 uncorrected, 2 either; basis is what a corrected line reads
@@ -1253,6 +1371,9 @@
       reset_store();
       loaded = 0;
       basis_now = null;
+      loaded_close(cycle);
+      loaded_change(0, core_reset_edge, cycle);
+      flags_settled = clk_time(cycle) + 4.0 * PCLK_NS + 2.0 * period_ns;
       load_open = 0;
       load_first = NEVER;
       load_end = -NEVER;
@@ -1444,7 +1565,7 @@
         ADDR_CTRL: shadow_ctrl = data & 32'h1;
         ADDR_WIDTH: shadow_width = data & 32'hFFF;
         ADDR_HEIGHT: shadow_height = data & 32'hFFF;
-        ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h1F;
+        ADDR_IRQ_ENABLE: shadow_irq_enable = data & IRQ_ENABLE_MASK;
         default: begin
           if (address >= ADDR_LEVEL && address < ADDR_LEVEL + 4 * PLANES)
             shadow_level[(address - ADDR_LEVEL) / 4] = data & 32'h3FF;
@@ -1586,9 +1707,11 @@
         fail($sformatf("%s: STATUS.CLEARING set with no clear", where));
       if (data[31:17] !== 0 || data[15:9] !== 0 || data[7:5] !== 0)
         fail($sformatf("%s: STATUS reserved bits %h", where, data));
+      judge_read_irq(data, where);
       @(posedge pclk);
-      if (irq !== |(data[4:0] & shadow_irq_enable[4:0]))
-        fail($sformatf("%s: irq %b with flags %b and enable %b", where, irq, data[4:0], shadow_irq_enable[4:0]));
+      if (irq !== irq_level(data[4:0], data[8], shadow_irq_enable))
+        fail($sformatf("%s: irq %b with flags %b, LOADED %b and enable %h", where, irq, data[4:0], data[8],
+                       shadow_irq_enable));
       apb_read(ADDR_DROP_COUNT, count);
       if ((count & 32'hFFFF_00FF) !== drop_count_word(drop_count, 0))
         fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, count & 32'hFFFF_00FF, drop_count % 256));
@@ -2436,8 +2559,8 @@
         for (int e = 0; e < 32 + loop_offset; e++) begin
           apb_write(ADDR_IRQ_ENABLE, e);
           wait_pclk(3);
-          if (irq !== |(5'(e) & flag_must))
-            fail($sformatf("irq %b with flags %b and enable %b", irq, flag_must, 5'(e)));
+          if (irq !== irq_level(flag_must, loaded, 32'(e)))
+            fail($sformatf("irq %b with flags %b, LOADED %b and enable %b", irq, flag_must, loaded, 5'(e)));
         end
         apb_write(ADDR_STATUS, 0);
         check_status("write of zeros");
@@ -3067,6 +3190,441 @@
       expect_late(71, "counting again after a core reset");
     endtask
 
+    // LOADED INTERRUPT (release 1.3)
+    task begin_phase(string name);
+      test_phase = {"loaded irq, ", name};
+      if (verbose)
+        $display("note [%0d] phase %s", cycle, name);
+    endtask
+
+    function void irq_expect(bit expected, string where);
+      if (irq !== expected)
+        fail($sformatf("%s: irq %b, expected %b with IRQ_ENABLE %h", where, irq, expected, shadow_irq_enable));
+    endfunction
+
+    task read_status_irq(string where, output logic [31:0] data);
+      apb_read(ADDR_STATUS, data);
+      judge_read_irq(data, where);
+    endtask
+
+    task check_enable(logic [31:0] expected, string where);
+      logic [31:0] data = '0;
+      apb_read(ADDR_IRQ_ENABLE, data);
+      if (data !== expected)
+        fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h", where, data, expected));
+    endtask
+
+    // irq keeps its level in the cycle after the write and takes the new one at the next edge
+    task arm(logic [31:0] value, bit old_level, bit new_level, string where);
+      apb_write(ADDR_IRQ_ENABLE, value);
+      @(negedge pclk);
+      irq_expect(old_level, {where, ", in the cycle after the write"});
+      @(negedge pclk);
+      irq_expect(new_level, {where, ", one edge later"});
+    endtask
+
+    task wait_loaded_irq(bit expected, string where);
+      logic [31:0] data = '0;
+      for (int i = 0; i < 400 + loop_offset; i++) begin
+        read_status_irq(where, data);
+        if (data[8] === expected && load_quiet)
+          return;
+      end
+      fail($sformatf("%s: STATUS.LOADED never became %b", where, expected));
+    endtask
+
+    // STATUS, DROP_COUNT and unmapped addresses, none of which may show bit 8 of IRQ_ENABLE
+    task read_neighbours(string where);
+      logic [11:0] unmapped[$] = '{12'h01C, 12'h114, 12'h214, 12'h414, 12'h814, 12'h016, 12'h015, 12'hFFC};
+      logic [31:0] data = '0;
+      read_status_irq(where, data);
+      if (load_quiet && data[8] !== loaded)
+        fail($sformatf("%s: STATUS.LOADED %b, expected %b", where, data[8], loaded));
+      if ((data[4:0] & ~(flag_must | flag_may)) !== 0 || data[31:17] !== 0 || data[15:9] !== 0 || data[7:5] !== 0)
+        fail($sformatf("%s: STATUS reads %h with flags %b possible", where, data, flag_must | flag_may));
+      read_drop_count(where, data);
+      foreach (unmapped[i])
+        apb_read(unmapped[i], data);
+    endtask
+
+    task test_loaded_irq();
+      logic [31:0] data = '0;
+      logic [31:0] written[$] = '{32'h0000_0100, 32'hFFFF_FFFF, 32'hFFFF_FEFF, 32'h0000_00E0, 32'h0000_0000, 32'h0000_0100};
+      logic [31:0] armed[$] = '{32'h0000_0100, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0000_0101};
+      realtime released = 0;
+      int rises = 0;
+      int pulses = 0;
+      power_on();
+      irq_watch = 1;
+
+      // RESET VALUES
+      begin_phase("reset values");
+      check_enable(0, "after power-on");
+      read_status_irq("after power-on", data);
+      if (data !== 0)
+        fail($sformatf("STATUS reads %h after power-on", data));
+      irq_expect(0, "after power-on");
+      program_set(1, 32, 64);
+      commit();
+      wait_valid();
+
+      // READ-BACK
+      // Every write is read back at once, and the neighbours are read with LOADED and LATE_COUNT at 0
+      begin_phase("read-back with LOADED at 0");
+      foreach (written[i]) begin
+        apb_write(ADDR_IRQ_ENABLE, written[i]);
+        check_enable(written[i] & IRQ_ENABLE_MASK, $sformatf("read at once after a write of %h", written[i]));
+        apb_write(ADDR_IRQ_ENABLE, written[i]);
+        read_neighbours($sformatf("after a write of %h", written[i]));
+        check_enable(written[i] & IRQ_ENABLE_MASK, $sformatf("after a write of %h", written[i]));
+        irq_expect(0, $sformatf("after a write of %h", written[i]));
+      end
+
+      // ARMED BEFORE THE LOAD
+      begin_phase("armed before the load");
+      arm(32'h100, 0, 0, "LOADED at 0");
+      wait_pclk(2);
+      rises = irq_rises;
+      void'(send_basis(random_basis(32)));
+      wait_loaded_irq(1, "first load");
+      wait_pclk(2);
+      irq_expect(1, "after the first load");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for one load", irq_rises - rises));
+
+      // CLEARED WHILE LOADED IS HIGH
+      begin_phase("cleared while LOADED is high");
+      arm(32'h0, 1, 0, "bit 8 written 0");
+      check_enable(0, "bit 8 written 0");
+      wait_pclk(10);
+      irq_expect(0, "bit 8 at 0");
+      arm(32'h100, 0, 1, "bit 8 written 1 again");
+      arm(32'h1F, 1, 0, "bits 4:0 written alone");
+      check_enable(32'h1F, "bits 4:0 written alone");
+      arm(32'hE0, 0, 0, "bits 7:5 written alone");
+      check_enable(0, "bits 7:5 written alone");
+
+      // ARMED WITH LOADED AT 1
+      // The source is a level, so bit 8 set long after the load raises irq one edge after the write
+      begin_phase("armed with LOADED at 1");
+      foreach (armed[i]) begin
+        arm(armed[i], 0, 1, $sformatf("write of %h", armed[i]));
+        read_neighbours($sformatf("after a write of %h", armed[i]));
+        check_enable(armed[i] & IRQ_ENABLE_MASK, $sformatf("after a write of %h", armed[i]));
+        arm(32'h0, 1, 0, $sformatf("cleared after a write of %h", armed[i]));
+      end
+      apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FEFF);
+      read_neighbours("bit 8 at 0 with LOADED at 1");
+      check_enable(32'h1F, "bit 8 at 0 with LOADED at 1");
+
+      // RELOAD
+      // The load clears LOADED as it begins, so irq falls with no write and rises again at the load's end
+      begin_phase("reload");
+      arm(32'h100, 0, 1, "armed");
+      wait_pclk(2);
+      rises = irq_rises;
+      void'(send_basis(random_basis(32)));
+      fetch_queue[fetch_queue.size() - 1].not_before = cycle + 600;
+      wait_pclk(30);
+      irq_expect(0, "load held open");
+      read_status_irq("load held open", data);
+      if (data[8] !== 1'b0)
+        fail("STATUS.LOADED high during a load");
+      check_enable(32'h100, "load held open");
+      wait_fetch_idle(2000);
+      wait_loaded_irq(1, "reload");
+      wait_pclk(2);
+      irq_expect(1, "after the reload");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for one reload", irq_rises - rises));
+
+      // A short record leaves LOADED at 0, and irq low until a good load
+      wait_pclk(2);
+      rises = irq_rises;
+      void'(send_basis(random_basis(32), 0, 16));
+      wait_fetch_idle(2000);
+      check_status({test_phase, ", short record"});
+      if (flag_must[MALFORMED] !== 1'b1)
+        fail("a short column-basis record left MALFORMED clear");
+      irq_expect(0, "after a short record");
+      clear_flags(5'h1F);
+      void'(send_basis(random_basis(32)));
+      wait_loaded_irq(1, "load after a short record");
+      wait_pclk(2);
+      irq_expect(1, "load after a short record");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for a short record and a load", irq_rises - rises));
+
+      // STICKY FLAGS
+      // Each flag under every mix of its enable, the other flags' enables and bit 8, with LOADED at 1. Its clear
+      // leaves irq high from LOADED.
+      skip_row[5] = 1;
+      skip_weights[1 * 256 + 1] = 1;
+      software_restart();
+      skip_row[5] = 1;
+      skip_weights[1 * 256 + 1] = 1;
+      software_on = 1;
+      wait_fetch_idle(2000);
+      apb_write(ADDR_IRQ_ENABLE, 32'h100);
+      for (int f = 0; f < 5 + loop_offset; f++) begin
+        logic [31:0] mixes[$];
+        logic [31:0] own = 0;
+        logic [31:0] others = 0;
+        bit level = 0;
+        begin_phase($sformatf("sticky flag %0d with bit 8", f));
+        case (f)
+          ROW_LATE: begin
+            push_frame(64, 16);
+            drain(4000);
+          end
+          WEIGHTS_LATE: begin
+            push_frame(64, 16);
+            drain(4000);
+          end
+          PARITY: begin
+            basis_c basis;
+            basis = random_basis(32);
+            basis.bad[6] = 1;
+            void'(send_basis(basis));
+            wait_loaded_irq(1, "basis with a parity error");
+            push_frame(64, 16);
+            drain(4000);
+          end
+          MALFORMED: send_reserved(1);
+          default: void'(send_row(frame_index + 2, 3));
+        endcase
+        wait_fetch_idle(2000);
+        check_status({test_phase, ", raised"});
+        if (flag_must != (5'h1 << f) && f != PARITY)
+          fail($sformatf("raised %b", flag_must));
+        own = 32'h1 << f;
+        others = 32'h1F & ~own;
+        mixes = '{32'h0, own, 32'h100, 32'h100 | own, others, 32'h100 | others, 32'h11F, 32'h100};
+        level = irq_level(flag_must, loaded, shadow_irq_enable);
+        foreach (mixes[i]) begin
+          bit next = 0;
+          next = irq_level(flag_must, loaded, mixes[i]);
+          arm(mixes[i], level, next, $sformatf("enable %h", mixes[i]));
+          level = next;
+        end
+        read_neighbours("flag raised, bit 8 at 1");
+        arm(32'h100 | own, level, 1, "own enable and bit 8");
+        irq_hold = 1;
+        apb_write(ADDR_STATUS, 32'h1F);
+        wait_clearing_done();
+        flag_must = 0;
+        flag_may = 0;
+        irq_hold = -1;
+        check_status({test_phase, ", cleared"});
+        arm(own, 1, 0, "own enable after the clear");
+        apb_write(ADDR_IRQ_ENABLE, 32'h100);
+        if (f == PARITY) begin
+          void'(send_basis(random_basis(32)));
+          wait_loaded_irq(1, "basis without errors");
+        end
+      end
+
+      // ENABLE WRITTEN DURING A CLEAR
+      // The write takes effect at once and the clear goes on. With bit 8 kept at 1, irq stays high throughout.
+      begin_phase("IRQ_ENABLE written during a clear");
+      send_reserved(1);
+      void'(send_row(frame_index + 2, 3));
+      wait_fetch_idle(2000);
+      check_status({test_phase, ", two flags"});
+      irq_hold = 1;
+      apb_write(ADDR_STATUS, 32'h18);
+      apb_write(ADDR_IRQ_ENABLE, 32'h118);
+      apb_read(ADDR_STATUS, data);
+      if (data[16] !== 1'b1)
+        fail("STATUS.CLEARING low in the read after the write of IRQ_ENABLE");
+      check_enable(32'h118, "written during a clear");
+      wait_clearing_done();
+      flag_must = 0;
+      flag_may = 0;
+      irq_hold = -1;
+      check_status({test_phase, ", after the clear"});
+      arm(32'h18, 1, 0, "flags enabled after the clear");
+
+      // From the flags to LOADED: the flags may fall before the write, but irq is high from one edge after it
+      send_reserved(1);
+      void'(send_row(frame_index + 2, 3));
+      wait_fetch_idle(2000);
+      check_status({test_phase, ", two flags again"});
+      apb_write(ADDR_STATUS, 32'h18);
+      apb_write(ADDR_IRQ_ENABLE, 32'h100);
+      @(posedge pclk);
+      irq_hold = 1;
+      wait_clearing_done();
+      flag_must = 0;
+      flag_may = 0;
+      wait_pclk(4);
+      irq_hold = -1;
+      check_status({test_phase, ", after the second clear"});
+
+      // STATUS WRITTEN WITH BIT 8
+      // Bit 8 of STATUS is read only, so no write of it clears the source
+      begin_phase("STATUS written with bit 8");
+      software_on = 0;
+      send_reserved(1);
+      wait_fetch_idle(2000);
+      check_status({test_phase, ", malformed"});
+      irq_hold = 1;
+      apb_write(ADDR_STATUS, 32'h1FF);
+      wait_clearing_done();
+      flag_must = 0;
+      flag_may = 0;
+      apb_write(ADDR_STATUS, 32'h100);
+      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+      wait_clearing_done();
+      wait_pclk(8);
+      irq_hold = -1;
+      check_enable(32'h100, "after writes of STATUS");
+      check_status({test_phase, ", after the writes"});
+      read_status_irq("after writes of STATUS", data);
+      if (data !== 32'h100)
+        fail($sformatf("STATUS reads %h after writes of STATUS with LOADED at 1", data));
+
+      // CORE RESET WITH IRQ HIGH
+      // LOADED falls with a core reset of the minimum length, and irq with it; bit 8 keeps its value
+      begin_phase("core reset with irq high");
+      drain(8000);
+      wait_fetch_idle(2000);
+      irq_expect(1, "before the core reset");
+      core_reset_placed(24, released);
+      read_status_irq("first access after a core reset", data);
+      if (apb_setup_time - released > PCLK_NS)
+        fail($sformatf("access %0.3f ns after the core reset", apb_setup_time - released));
+      check_enable(32'h100, "after a core reset");
+      wait_pclk(6);
+      irq_expect(0, "after a core reset");
+      read_status_irq("after a core reset", data);
+      if (data[8] !== 1'b0)
+        fail("STATUS.LOADED high after a core reset");
+      wait_pclk(2);
+      rises = irq_rises;
+      wait_valid();
+      void'(send_basis(random_basis(32)));
+      wait_loaded_irq(1, "load after a core reset");
+      wait_pclk(2);
+      irq_expect(1, "load after a core reset");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for the load after a core reset", irq_rises - rises));
+
+      // A long core reset: irq is low in the first cycle after it, with an access in that cycle
+      begin_phase("long core reset with irq high");
+      core_reset_placed(200, released);
+      fork
+        begin
+          @(negedge pclk);
+          irq_expect(0, "first cycle after a long core reset");
+        end
+        read_status_irq("first access after a long core reset", data);
+      join
+      if (apb_setup_time - released > PCLK_NS)
+        fail($sformatf("access %0.3f ns after the core reset", apb_setup_time - released));
+      if (data[8] !== 1'b0)
+        fail("STATUS.LOADED high in the first access after a long core reset");
+      check_enable(32'h100, "after a long core reset");
+      wait_valid();
+      void'(send_basis(random_basis(32)));
+      wait_loaded_irq(1, "load after a long core reset");
+
+      // ARMED DURING A CORE RESET
+      // The reset starts 0 to 21 clk cycles after the write is asked for, so that the write ends a little before
+      // it or in the cycles before LOADED has fallen in STATUS. A short pulse may come, and must end in time.
+      begin_phase("armed during a core reset");
+      for (int k = 0; k < 8 + loop_offset; k++) begin
+        arm(32'h0, 1, 0, "disarmed");
+        wait_pclk(2);
+        rises = irq_rises;
+        fork
+          begin
+            wait_cycles(3 * k);
+            core_reset(24);
+          end
+          apb_write(ADDR_IRQ_ENABLE, 32'h100);
+        join
+        wait_pclk(8);
+        irq_expect(0, $sformatf("core reset %0d clk cycles into the write of bit 8", 3 * k));
+        if (irq_rises - rises > 1)
+          fail($sformatf("%0d pulses for a core reset %0d clk cycles into the write of bit 8", irq_rises - rises, 3 * k));
+        pulses += irq_rises - rises;
+        if (verbose)
+          $display("note [%0d] core reset %0d clk cycles into the write of bit 8: %0d pulses", cycle, 3 * k,
+                   irq_rises - rises);
+        check_enable(32'h100, "armed during a core reset");
+        wait_valid();
+        void'(send_basis(random_basis(32)));
+        wait_loaded_irq(1, "load after the core reset");
+        irq_expect(1, "load after the core reset");
+      end
+
+      // ARMED AFTER A CORE RESET
+      // Software waiting for a reload sets bit 8 once STATUS.LOADED reads 0, and irq rises at the load's end alone
+      begin_phase("armed after a core reset");
+      arm(32'h0, 1, 0, "disarmed");
+      core_reset(24);
+      wait_loaded_irq(0, "core reset");
+      arm(32'h100, 0, 0, "armed with LOADED at 0");
+      wait_pclk(2);
+      rises = irq_rises;
+      wait_valid();
+      wait_pclk(20);
+      irq_expect(0, "before the load");
+      void'(send_basis(random_basis(32)));
+      wait_loaded_irq(1, "load after the core reset");
+      wait_pclk(2);
+      irq_expect(1, "load after the core reset");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for one load", irq_rises - rises));
+
+      // APB RESET ALONE
+      // Bit 8 and irq return to 0. The core keeps LOADED, which the first two reads may show as 0.
+      begin_phase("APB reset alone");
+      irq_expect(1, "before the APB reset");
+      apb_reset(4);
+      apb_after_reset();
+      fork
+        begin
+          @(negedge pclk);
+          irq_expect(0, "first cycle after an APB reset");
+        end
+        read_status_irq("first access after an APB reset", data);
+      join
+      if (apb_setup_pcycle > apb_release_edge + 3)
+        fail($sformatf("access %0d pclk edges after the APB reset", apb_setup_pcycle - apb_release_edge));
+      if (data[8] !== 1'b1 && apb_setup_pcycle + 1 > apb_release_edge + 4)
+        fail("STATUS.LOADED low after the read window of an APB reset");
+      if (verbose)
+        $display("note [%0d] first STATUS read after an APB reset: %h", cycle, data);
+      check_enable(0, "after an APB reset");
+      read_status_irq("second read after an APB reset", data);
+      if (data[8] !== 1'b1)
+        fail("STATUS.LOADED low in the second read after an APB reset");
+      arm(32'h100, 0, 1, "armed after an APB reset");
+
+      // Bit 8 written in the first access after an APB reset
+      begin_phase("armed in the first access after an APB reset");
+      apb_reset(4);
+      apb_after_reset();
+      arm(32'h100, 0, 1, "armed in the first access");
+      if (apb_setup_pcycle > apb_release_edge + 3)
+        fail($sformatf("access %0d pclk edges after the APB reset", apb_setup_pcycle - apb_release_edge));
+      read_status_irq("after the first access", data);
+      if (data[8] !== 1'b1)
+        fail("STATUS.LOADED low after an APB reset");
+      check_enable(32'h100, "armed in the first access");
+      check_status({test_phase, ", end"});
+
+      begin_phase("monitor");
+      irq_watch = 0;
+      if (irq_judged_high < 200 || irq_judged - irq_judged_high < 200)
+        fail($sformatf("the monitor judged irq %0d times, %0d of them high", irq_judged, irq_judged_high));
+      test_phase = "";
+      $display("loaded_irq: irq judged in %0d cycles, %0d high; %0d of 8 writes of bit 8 at a core reset gave a pulse",
+               irq_judged, irq_judged_high, pulses);
+    endtask
+
     task run_test(string name);
       case (name)
         "workload": test_workload();
@@ -3079,6 +3637,7 @@
         "resets": test_resets();
         "reset_sweep": test_reset_sweep();
         "late_count": test_late_count();
+        "loaded_irq": test_loaded_irq();
         default: fail({"unknown test ", name});
       endcase
     endtask
@@ -3284,6 +3843,11 @@
     if (presetn && !preset_prev)
       apb_release_edge = pcycle;
     preset_prev = presetn;
+    if (pcycle == apb_reset_edge + 2) begin
+      enable_old = enable_new;
+      enable_new = 0;
+      enable_edge = $realtime;
+    end
     if (checking && !(pcycle >= apb_reset_edge && pcycle <= apb_reset_edge + 2)) begin
       if (pcycle > apb_reset_edge + 2 && pcycle <= apb_release_edge + 2) begin
         if (apb_pready !== 1'b0)
@@ -3293,6 +3857,11 @@
     end
   end
 
+  // Between pclk edges, so that irq is read after the edge that loaded it
+  always @(negedge pclk)
+    if (irq_watch && checking)
+      bench.judge_irq();
+
   // An always block, so that the nonblocking assignments stay nonblocking
   always begin
     @(posedge pclk);
@@ -3308,6 +3877,8 @@
       apb_pwdata <= apb_request_data;
       @(posedge pclk);
       apb_penable <= 1'b1;
+      @(negedge pclk);
+      apb_answer_irq = irq === 1'b1;
       waited = 0;
       forever begin
         @(posedge pclk);
@@ -3321,6 +3892,11 @@
       end
       apb_answer_data = apb_prdata;
       apb_answer_error = apb_pslverr;
+      if (apb_request_write && apb_request_address == ADDR_IRQ_ENABLE && apb_pready === 1'b1) begin
+        enable_old = enable_new;
+        enable_new = apb_request_data & IRQ_ENABLE_MASK;
+        enable_edge = $realtime;
+      end
       apb_psel <= 1'b0;
       apb_penable <= 1'b0;
       apb_answer = 1'b1;
