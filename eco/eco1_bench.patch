--- a/tb/dmu_model.sv
+++ b/tb/dmu_model.sv
@@ -169,6 +169,22 @@
     return word;
   endfunction
 
+  // COUNTS
+  // New in release 1.1: LATE_COUNT in bits 15:8 of DROP_COUNT. A line that sets ROW_LATE, WEIGHTS_LATE or both
+  // adds one, modulo 256; bits 7:0 keep the count of records dropped as stale.
+  function automatic int late_count_next(int count, bit row_late, bit weights_late);
+    return (count + ((row_late || weights_late) ? 1 : 0)) % 256;
+  endfunction
+
+  function automatic logic [31:0] drop_count_word(int drops, int lates);
+    return {16'd0, 8'(lates % 256), 8'(drops % 256)};
+  endfunction
+
+  // Events between two reads of an 8-bit count, modulo 256
+  function automatic int count_advance(int earlier, int later);
+    return ((later - earlier) % 256 + 256) % 256;
+  endfunction
+
   // KNOWN ANSWERS
   function automatic int self_check();
     int errors;
@@ -221,6 +237,11 @@
     column[0] = -5;
     if (column_terms(column_word(column))[0] != -5) errors++;
     if (!parity_ok(column_word(column)) || parity_ok(corrupt_parity(column_word(column), 17))) errors++;
+    // Release 1.1: a line late for both inputs counts once, and the count wraps at 256
+    if (late_count_next(7, 1, 1) != 8 || late_count_next(7, 1, 0) != 8 || late_count_next(7, 0, 1) != 8) errors++;
+    if (late_count_next(7, 0, 0) != 7 || late_count_next(255, 0, 1) != 0) errors++;
+    if (drop_count_word(300, 257) != 32'h0000_012C || drop_count_word(0, 255) != 32'h0000_FF00) errors++;
+    if (count_advance(250, 3) != 9 || count_advance(3, 3) != 0 || count_advance(4, 3) != 255) errors++;
     return errors;
   endfunction
 
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -302,6 +302,28 @@
   int      drop_count = 0;
   int      contention = 16;                      // cycles a store write may wait behind reads
 
+  // CORE MODEL: LATE COUNT (release 1.1)
+  // Lines that set ROW_LATE or WEIGHTS_LATE since the core's last reset: at least late_min, at most late_max. Each
+  // change leaves a snapshot, so that a read is judged against every value the count may have held in its window.
+  typedef struct {
+    longint at;                                  // clk edge from which it holds
+    int     epoch;                               // core resets before it
+    int     low;
+    int     high;
+    longint possible;                            // possibly late lines since the start, never narrowed
+  } late_snap_t;
+  int         late_min = 0;
+  int         late_max = 0;
+  int         late_epoch = 0;
+  longint     late_possible = 0;
+  late_snap_t late_hist[$];
+  int         late_read_epoch = -1;              // the last read that the core's count answered, and its value
+  int         late_read_count = 0;
+  longint     drop_changed = -NEVER;             // last edge at which the drop count changed
+  longint     apb_setup_cycle = 0;               // clk edge count and time of the last access's setup edge
+  longint     apb_setup_pcycle = 0;
+  realtime    apb_setup_time = 0;
+
   // RESETS
   // Both resets start low, so the first edge counts as the first low sample and power-on settles like any reset
   bit      rst_prev = 1'b1;
@@ -374,6 +396,147 @@
                  must ? "must" : "may", frame_index, next_line, rec_kind, rec_beats, rec_expected);
     endfunction
 
+    // LATE COUNT (release 1.1)
+    function void late_snapshot();
+      late_snap_t snap;
+      snap.at = cycle;
+      snap.epoch = late_epoch;
+      snap.low = late_min;
+      snap.high = late_max;
+      snap.possible = late_possible;
+      // Snapshots older than any read window are kept only as the state at the window's start
+      while (late_hist.size() > 1 && late_hist[1].at < cycle - 4000)
+        void'(late_hist.pop_front());
+      late_hist.push_back(snap);
+    endfunction
+
+    // A line that sets a late flag: certain when it surely does, else only possible
+    function void late_note(bit certain);
+      late_max = late_max + 1;
+      late_possible = late_possible + 1;
+      if (certain)
+        late_min = late_min + 1;
+      if (verbose)
+        $display("note [%0d] late line %0d of frame %0d %s, count %0d to %0d", cycle, next_line, frame_index,
+                 certain ? "counts" : "may count", late_min, late_max);
+      late_snapshot();
+    endfunction
+
+    // Lines that start in the edges before a core reset acts are not judged, and may still count before it clears
+    function void late_reset_edge();
+      late_max = late_max + 3;
+      late_possible = late_possible + 3;
+      late_snapshot();
+    endfunction
+
+    function void late_reset();
+      late_epoch++;
+      late_min = 0;
+      late_max = 0;
+      late_snapshot();
+    endfunction
+
+    function int late_window();
+      return int'($ceil(4.0 * PCLK_NS / period_ns)) + 2;
+    endfunction
+
+    // LATE_COUNT read by the access whose setup edge was the last one. The value is the core's count at some edge at
+    // most 4 pclk cycles (and a margin of two clk edges) before the setup edge, not before the value of the previous
+    // read, modulo 256. In the first cycles after an APB reset, before its synchronizers have refilled, it may still
+    // read its reset value.
+    function void judge_late_count(logic [7:0] field, string where);
+      longint low = 0;
+      int first = 0;
+      int value = 0;
+      bit refill = 0;
+      bit matched = 0;
+      int match_epoch = 0;
+      int match_count = 0;
+      int range_low = 0;
+      int range_high = 0;
+      if ($isunknown(field)) begin
+        fail($sformatf("%s: LATE_COUNT reads %b", where, field));
+        return;
+      end
+      value = int'(field);
+      refill = apb_setup_pcycle >= apb_reset_edge && apb_setup_pcycle <= apb_release_edge + 7;
+      low = apb_setup_cycle - late_window();
+      first = 0;
+      for (int i = 0; i < late_hist.size(); i++)
+        if (late_hist[i].at <= low)
+          first = i;
+      for (int e = late_hist[first].epoch; e <= late_epoch && !matched; e++) begin
+        bit seen = 0;
+        int lo = 0;
+        int hi = 0;
+        for (int i = first; i < late_hist.size(); i++)
+          if (late_hist[i].epoch == e) begin
+            if (!seen || late_hist[i].low < lo)
+              lo = late_hist[i].low;
+            if (!seen || late_hist[i].high > hi)
+              hi = late_hist[i].high;
+            seen = 1;
+          end
+        if (!seen || e < late_read_epoch)
+          continue;
+        if (e == late_read_epoch && late_read_count > lo)
+          lo = late_read_count;
+        range_low = lo;
+        range_high = hi;
+        if (lo <= hi && count_advance(lo % 256, value) <= hi - lo) begin
+          matched = 1;
+          match_epoch = e;
+          match_count = lo + count_advance(lo % 256, value);
+        end
+      end
+      if (verbose)
+        $display("note [%0d] %s: LATE_COUNT %0d, %s epoch %0d count %0d (bounds %0d to %0d)", cycle, where, value,
+                 matched ? "matches" : "misses", match_epoch, match_count, late_min, late_max);
+      if (refill && value == 0)
+        return;
+      if (!matched) begin
+        fail($sformatf("%s: LATE_COUNT %0d, expected %0d to %0d modulo 256 (%0d to %0d lines)", where, value,
+                       range_low % 256, range_high % 256, range_low, range_high));
+        return;
+      end
+      late_read_epoch = match_epoch;
+      late_read_count = match_count;
+      // With no core reset in its window, the read narrows the bounds
+      if (late_hist[first].epoch == late_epoch && match_epoch == late_epoch) begin
+        int high = 0;
+        high = match_count + int'(late_possible - late_hist[first].possible);
+        if (match_count > late_min || high < late_max) begin
+          if (match_count > late_min)
+            late_min = match_count;
+          if (high < late_max)
+            late_max = high;
+          late_snapshot();
+        end
+      end
+    endfunction
+
+    // Reads DROP_COUNT: bits 7:0 exactly when the drop count has held still over the read's window, bits 15:8 as
+    // above, bits 31:16 zero
+    task read_drop_count(string where, output logic [31:0] data);
+      longint low = 0;
+      bit refill = 0;
+      apb_read(ADDR_DROP_COUNT, data);
+      low = apb_setup_cycle - late_window();
+      refill = apb_setup_pcycle >= apb_reset_edge && apb_setup_pcycle <= apb_release_edge + 7;
+      if (data[31:16] !== 0)
+        fail($sformatf("%s: DROP_COUNT reserved bits %h", where, data));
+      if (drop_changed < low && !(refill && data[7:0] === 0) && (data & 32'hFF) !== drop_count_word(drop_count, 0))
+        fail($sformatf("%s: DROP_COUNT bits 7:0 %0d, expected %0d", where, data[7:0], drop_count % 256));
+      judge_late_count(data[15:8], where);
+    endtask
+
+    // The bench's own count for a directed phase, so that the phase is known to do what it says
+    function void expect_late(int lines, string where);
+      if (late_min != lines || late_max != lines)
+        fail($sformatf("%s: the bench counts %0d to %0d late lines, the phase was made for %0d", where, late_min,
+                       late_max, lines));
+    endfunction
+
     // RANDOM DATA
     function int random_signed(int bits);
       int half = 0;
@@ -519,6 +682,7 @@
       if (verbose)
         $display("note [%0d] dropped %s", cycle, what);
       drop_count++;
+      drop_changed = cycle;
       note_flag(DROPPED, 1'b1);
     endfunction
 
@@ -856,6 +1020,24 @@
       late += FIRST_BLOCK_CYCLES;
       if (late <= start)
         return 1;
+      // Release 1.1 bench: a line that the line before alone makes late, both inputs written before that line
+      // started, sets both flags. Inputs written after it and before this line leave the flags to either reading.
+      if (prev_line_start + FIRST_BLOCK_CYCLES > start) begin
+        longint written_late = 0;
+        written_late = tr + half_row_unc[h][line % 32] + contention;
+        if (tw + half_weights_unc[h] + contention > written_late)
+          written_late = tw + half_weights_unc[h] + contention;
+        if (written_late <= prev_line_start) begin
+          row_must = 1;
+          weights_must = 1;
+          return 0;
+        end
+        if (written_late < start) begin
+          row_may = 1;
+          weights_may = 1;
+          return 0;
+        end
+      end
       if (tr + half_row_unc[h][line % 32] + contention >= tw)
         row_may = 1;
       if (tw + half_weights_unc[h] + contention >= tr)
@@ -934,6 +1116,8 @@
           note_flag(ROW_LATE, certain && row_must);
         if (weights_must || weights_may)
           note_flag(WEIGHTS_LATE, certain && weights_must);
+        // Release 1.1: the line counts once in LATE_COUNT, whichever flags it sets
+        late_note(certain);
       end
       return line;
     endfunction
@@ -1076,6 +1260,8 @@
       flag_must = '0;
       flag_may = '0;
       drop_count = 0;
+      drop_changed = cycle;
+      late_reset();
       active_set = -1;
       resend_set = -1;
       first_set_after_reset = sets.size();
@@ -1404,8 +1590,9 @@
       if (irq !== |(data[4:0] & shadow_irq_enable[4:0]))
         fail($sformatf("%s: irq %b with flags %b and enable %b", where, irq, data[4:0], shadow_irq_enable[4:0]));
       apb_read(ADDR_DROP_COUNT, count);
-      if (count !== (drop_count % 256))
-        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, count, drop_count % 256));
+      if ((count & 32'hFFFF_00FF) !== drop_count_word(drop_count, 0))
+        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, count & 32'hFFFF_00FF, drop_count % 256));
+      judge_late_count(count[15:8], where);
       // What was optional has now been seen one way or the other
       flag_must = flag_must | (data[4:0] & flag_may);
       flag_may = '0;
@@ -2604,6 +2791,282 @@
       end
     endtask
 
+    // LATE COUNT (release 1.1)
+    // Reads DROP_COUNT back to back until the pixel input is taken and every beat has left
+    task read_while_counting(string where, output int reads, output int changes);
+      logic [31:0] data = '0;
+      logic [7:0] previous = '0;
+      reads = 0;
+      changes = 0;
+      while ((pix_queue.size() > 0 || expect_queue.size() > 0) && reads < 2000 + loop_offset) begin
+        read_drop_count($sformatf("%s, read %0d", where, reads), data);
+        if (reads > 0 && data[15:8] !== previous)
+          changes++;
+        previous = data[15:8];
+        reads++;
+      end
+      drain(4000);
+    endtask
+
+    // A frame of 64 lines whose block row 0 has lines of the given beats and block row 1 lines of 16
+    task short_lines_frame(int beats, output longint start);
+      while (pix_queue.size() > 0)
+        @(posedge clk);
+      drain(20000);
+      wait_fetch_idle(4000);
+      start = cycle + 40;
+      for (int y = 0; y < 64 + loop_offset; y++)
+        push_line(y < 32 ? beats : 16, y == 0, y == 0 ? start : 0);
+    endtask
+
+    // A core reset of the minimum length whose release falls early in a pclk period, so that an access started when
+    // it returns has its setup edge at the first pclk edge after the release
+    task core_reset_placed(int length, output realtime released);
+      forever begin
+        realtime at;
+        real phase;
+        @(posedge clk);
+        at = $realtime + real'(length + 1) * period_ns;
+        phase = (at - pclk_rise) - PCLK_NS * $floor((at - pclk_rise) / PCLK_NS);
+        if (phase > 0.5 && phase < PCLK_NS / 2.0 - 0.5)
+          break;
+      end
+      core_reset(length);
+      released = $realtime;
+    endtask
+
+    task skip_rows(int frame, int from, int to);
+      for (int y = from; y <= to + loop_offset; y++)
+        skip_row[longint'(frame) * 4096 + y] = 1;
+    endtask
+
+    task test_late_count();
+      longint t = 0;
+      logic [31:0] data = '0;
+      int reads = 0;
+      int changes = 0;
+      realtime released = 0;
+      longint written = 0;
+      start_up(32, 64, 0);
+      contention = 0;
+      // Frame 1: row bases of lines 3, 4, 5 and 20 missing, line 10's one cycle late, line 12's just in time
+      skip_rows(1, 3, 5);
+      skip_rows(1, 10, 10);
+      skip_rows(1, 12, 12);
+      skip_rows(1, 20, 20);
+      // Frame 2: weights of block row 1 missing; frame 3: those and the row bases of lines 40 to 47
+      skip_weights[2 * 256 + 1] = 1;
+      skip_weights[3 * 256 + 1] = 1;
+      skip_rows(3, 40, 47);
+      // Frame 5 with ENABLE at 0, frame 6 with lines beyond HEIGHT, frame 7 with the basis not loaded
+      skip_rows(5, 0, 63);
+      skip_rows(6, 63, 63);
+      skip_rows(7, 0, 63);
+      // Frame 8 is cut short in block row 0, and frame 9 gets no weights for block row 0
+      skip_weights[9 * 256 + 0] = 1;
+      // Frames 10 to 12 bring the count to 255, frame 13 wraps it, frames 16 and 17 have no row bases
+      skip_rows(10, 0, 63);
+      skip_rows(11, 0, 63);
+      skip_rows(12, 0, 20);
+      skip_rows(13, 10, 10);
+      skip_rows(16, 0, 63);
+      skip_rows(17, 0, 63);
+      software_on = 1;
+      wait_fetch_idle(2000);
+
+      // SERIES OF LATE LINES
+      lateness_frame(0, 64, 16, t);
+      drain(4000);
+      check_and_clear("late count: records in time");
+      expect_late(0, "records in time");
+
+      lateness_frame(1, 64, 16, t);
+      void'(send_row(1, 10, null, t + 16 * 10 - DEADLINE + 1));
+      void'(send_row(1, 12, null, t + 16 * 12 - DEADLINE));
+      drain(4000);
+      check_status("late count: row bases late");
+      if (flag_must != (5'h1 << ROW_LATE))
+        fail($sformatf("late count: row bases late raised %b", flag_must));
+      check_and_clear("late count: row bases late");
+      expect_late(5, "row bases late");
+
+      // The flags are cleared while lines are late: every line still counts
+      lateness_frame(2, 64, 16, t);
+      wait_input_line(2, 40, 2000);
+      clear_flags(5'h1F);
+      drain(4000);
+      check_status("late count: weights late");
+      if (flag_must[WEIGHTS_LATE] !== 1'b1 || flag_must[ROW_LATE] !== 1'b0)
+        fail($sformatf("late count: weights late raised %b", flag_must));
+      check_and_clear("late count: weights late");
+      expect_late(37, "weights late");
+
+      lateness_frame(3, 64, 16, t);
+      drain(4000);
+      check_status("late count: both late");
+      if (flag_must[WEIGHTS_LATE] !== 1'b1 || flag_must[ROW_LATE] !== 1'b1)
+        fail($sformatf("late count: both late raised %b", flag_must));
+      check_and_clear("late count: both late");
+      expect_late(69, "both late, each line once");
+
+      // Lines after lines of 3 and 8 beats are late, after 9 beats not; three lines after lines of one beat
+      while (pix_queue.size() > 0)
+        @(posedge clk);
+      drain(20000);
+      wait_fetch_idle(4000);
+      t = cycle + 40;
+      for (int y = 0; y < 64 + loop_offset; y++)
+        push_line(y == 10 ? 3 : y == 20 ? 8 : y == 30 ? 9 : (y >= 40 && y <= 42) ? 1 : 16, y == 0, y == 0 ? t : 0);
+      drain(4000);
+      check_status("late count: short lines before");
+      if (flag_must[WEIGHTS_LATE] !== 1'b1 || flag_must[ROW_LATE] !== 1'b1)
+        fail($sformatf("late count: short lines before raised %b", flag_must));
+      check_and_clear("late count: short lines before");
+      expect_late(74, "short lines before");
+
+      // LINES THAT PASS UNCORRECTED FOR OTHER REASONS
+      program_set(0, 32, 64);
+      commit();
+      lateness_frame(5, 64, 16, t);
+      wait_input_line(5, 1, 400);
+      program_set(1, 32, 64);
+      commit();
+      drain(4000);
+      check_and_clear("late count: ENABLE at 0");
+      expect_late(74, "ENABLE at 0");
+
+      // Lines 64 to 69 are beyond HEIGHT; line 63 has no row basis
+      lateness_frame(6, 70, 16, t);
+      drain(4000);
+      check_and_clear("late count: beyond HEIGHT");
+      expect_late(75, "beyond HEIGHT");
+
+      // A short column-basis record leaves the basis unloaded
+      void'(send_basis(random_basis(32), 0, 16));
+      wait_fetch_idle(2000);
+      lateness_frame(7, 64, 16, t);
+      drain(4000);
+      check_and_clear("late count: basis not loaded");
+      expect_late(75, "basis not loaded");
+      void'(send_basis(random_basis(32)));
+      wait_loaded();
+
+      // Line 0 of the frame after a cut passes uncorrected, and lines 1 to 31 find no weights
+      lateness_frame(8, 20, 16, t);
+      push_frame(64, 16);
+      drain(6000);
+      check_and_clear("late count: frame cut short");
+      expect_late(106, "frame cut short");
+
+      // THE WRAP, READ WHILE IT COUNTS
+      // A late line every 16 cycles, a read every 3 pclk cycles or so: the reads must see the count move
+      while (frame_index < 12) begin
+        lateness_frame(frame_index + 1, 64, 16, t);
+        read_while_counting("late count: reads towards 255", reads, changes);
+        if (changes < 15)
+          fail($sformatf("late count: %0d reads saw the count change %0d times", reads, changes));
+        if (verbose)
+          $display("note [%0d] %0d reads saw the count change %0d times", cycle, reads, changes);
+      end
+      check_status("late count: 255");
+      expect_late(255, "255");
+      if (late_read_count != 255)
+        fail($sformatf("late count: read %0d, expected 255", late_read_count));
+      lateness_frame(13, 64, 16, t);
+      read_while_counting("late count: reads through the wrap", reads, changes);
+      check_status("late count: wrapped");
+      expect_late(256, "wrapped");
+      if (late_read_count % 256 != late_count_next(255, 1, 0))
+        fail($sformatf("late count: read %0d after the wrap", late_read_count % 256));
+
+      // A late line every cycle: lines 1 to 32 come each one cycle after the line before, with both inputs written,
+      // read all along, with a clear of the flags that reaches the core among them
+      short_lines_frame(1, t);
+      while (cycle < t - 14)
+        @(posedge clk);
+      apb_write(ADDR_STATUS, 32'h1F);
+      written = cycle;
+      read_while_counting("late count: reads of lines of one beat", reads, changes);
+      wait_clearing_done();
+      for (int f = 0; f < 5 + loop_offset; f++)
+        if (flag_time[f] + 60 >= written && (flag_must[f] || flag_may[f])) begin
+          flag_must[f] = 0;
+          flag_may[f] = 1;
+        end else begin
+          flag_must[f] = 0;
+          flag_may[f] = 0;
+        end
+      check_status("late count: lines of one beat");
+      if (flag_must[WEIGHTS_LATE] !== 1'b1 || flag_must[ROW_LATE] !== 1'b1)
+        fail($sformatf("late count: lines of one beat raised %b", flag_must));
+      expect_late(288, "lines of one beat");
+
+      // A late line every two cycles
+      short_lines_frame(2, t);
+      read_while_counting("late count: reads of lines of two beats", reads, changes);
+      check_status("late count: lines of two beats");
+      expect_late(320, "lines of two beats");
+      clear_flags(5'h1F);
+
+      // APB RESET ALONE, IN MID-COUNT
+      // The core keeps the count, and DROP_COUNT reads it again once the synchronizers have refilled
+      lateness_frame(16, 64, 16, t);
+      wait_input_line(16, 20, 2000);
+      apb_reset(4);
+      apb_after_reset();
+      read_drop_count("late count: first access after an APB reset", data);
+      if (apb_setup_pcycle > apb_release_edge + 3)
+        fail($sformatf("late count: access %0d pclk edges after the APB reset", apb_setup_pcycle - apb_release_edge));
+      read_while_counting("late count: reads after an APB reset", reads, changes);
+      check_status("late count: after an APB reset");
+      expect_late(384, "after an APB reset");
+
+      // WRITES
+      apb_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
+      apb_write(ADDR_DROP_COUNT, 32'h0000_0000);
+      apb_write(ADDR_DROP_COUNT, 32'h0000_5A5A);
+      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+      wait_clearing_done();
+      flag_must = 0;
+      flag_may = 0;
+      apb_write(ADDR_STATUS, 32'h0000_0000);
+      check_status("late count: writes to DROP_COUNT and STATUS");
+      expect_late(384, "writes");
+
+      // CORE RESET ALONE, IN MID-COUNT
+      // The settings that the APB reset cleared are committed again, so that the core resends them after its reset
+      program_set(1, 32, 64);
+      commit();
+      lateness_frame(17, 64, 16, t);
+      wait_input_line(17, 20, 2000);
+      software_on = 0;
+      core_reset_placed(24, released);
+      read_drop_count("late count: first access after a core reset", data);
+      if (apb_setup_time - released > PCLK_NS)
+        fail($sformatf("late count: access %0.3f ns after the core reset", apb_setup_time - released));
+      wait_pclk(6);
+      read_drop_count("late count: after a core reset", data);
+      if (data[15:8] !== 8'd0)
+        fail($sformatf("late count: LATE_COUNT %0d after a core reset", data[15:8]));
+      software_restart();
+      skip_rows(0, 0, 63);
+      skip_rows(1, 0, 6);
+      software_on = 1;
+      wait_valid();
+      drain(8000);
+      void'(send_basis(random_basis(32)));
+      wait_loaded();
+      wait_fetch_idle(2000);
+      check_status("late count: after a core reset");
+      expect_late(0, "after a core reset");
+      lateness_frame(0, 64, 16, t);
+      read_while_counting("late count: reads after a core reset", reads, changes);
+      lateness_frame(1, 64, 16, t);
+      drain(4000);
+      check_and_clear("late count: counting again after a core reset");
+      expect_late(71, "counting again after a core reset");
+    endtask
+
     task run_test(string name);
       case (name)
         "workload": test_workload();
@@ -2615,6 +3078,7 @@
         "registers": test_registers();
         "resets": test_resets();
         "reset_sweep": test_reset_sweep();
+        "late_count": test_late_count();
         default: fail({"unknown test ", name});
       endcase
     endtask
@@ -2642,6 +3106,8 @@
       core_reset_edge = cycle;
       core_release_edge = NEVER;
       credit_check = 0;
+      if (checking)
+        bench.late_reset_edge();
     end
     if (rst_n && !rst_prev)
       core_release_edge = cycle;
@@ -2832,6 +3298,9 @@
     @(posedge pclk);
     if (apb_request && !apb_answer) begin
       int waited;
+      apb_setup_cycle = cycle;
+      apb_setup_pcycle = pcycle;
+      apb_setup_time = $realtime;
       apb_psel <= 1'b1;
       apb_penable <= 1'b0;
       apb_pwrite <= apb_request_write;
