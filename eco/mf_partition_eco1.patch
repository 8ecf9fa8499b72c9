diff --git pbase/model/bosten_mf_model_pkg.sv pnew/model/bosten_mf_model_pkg.sv
index b16ff0d..d5118ec 100644
--- pbase/model/bosten_mf_model_pkg.sv
+++ pnew/model/bosten_mf_model_pkg.sv
@@ -152,6 +152,7 @@ package bosten_mf_model_pkg;
     longint    same_row_next_slot;
     longint    same_row_second_slot;
     longint    feedback_applied;
+    longint    feedback_kept;
     longint    feedback_total_unmatched;
     longint    feedback_total_dropped;
     longint    feedback_after_lookup;
@@ -399,7 +400,11 @@ package bosten_mf_model_pkg;
       touch(bucket, n);
       for (int w = 0; w < WAYS; w++) begin
         if (live(ways[bucket][w], present, LIVE_LIMIT) && ways[bucket][w].position == target) begin
-          ways[bucket][w].count = word[29:27];
+          if (word[29:27] > ways[bucket][w].count) begin
+            ways[bucket][w].count = word[29:27];
+          end else begin
+            feedback_kept++;
+          end
           feedback_applied++;
           return;
         end
diff --git pbase/murphi/README.rst pnew/murphi/README.rst
index 061d77e..317f7e2 100644
--- pbase/murphi/README.rst
+++ pnew/murphi/README.rst
@@ -21,10 +21,10 @@ These figures are from one run of ``make model`` on four threads, on a machine t
 ========================  =================================================  ==========  ========  ========================================
 Run                       Configuration                                      States      Time (s)  Result
 ========================  =================================================  ==========  ========  ========================================
-subbank_slots             as written                                         775,602     8.5       no error
+subbank_slots             as written                                         713,178     8.9       no error
 subbank_slots_no_f2       ``FORWARD_F2`` false                               38          0.0       ``loop works on the current row``
-ring_node                 one command per node, both resets                  2,910,048   89.4      no error
-ring_node_busy            second command per node, no resets                 659,779     15.5      no error
+ring_node                 one command per node, both resets                  2,910,048   100.5     no error
+ring_node_busy            second command per node, no resets                 659,779     17.3      no error
 ring_node_stage2_only     ``INSERT_NEEDS_STAGE1_IDLE`` false                 11,050      0.1       ``data word with no header``
 ========================  =================================================  ==========  ========  ========================================
 
@@ -35,7 +35,9 @@ Sub-bank slot pipeline
 
 The model follows the Bosten-MF plan, section Read-modify-write loop, one rule for each clock edge.
 It has two rows of two ways. A way is empty (0) or valid with one data bit (2 or 3), so an all-ones
-row is two valid ways holding 1.
+row is two valid ways holding 1. The data bit stands for the way's count. A feedback update keeps the
+larger of the stored bit and its own, so it only raises a 0 to a 1 and otherwise leaves the row as it
+is. The update therefore depends on the data that the loop reads, not only on the valid bit.
 
 At each edge a new slot may start on row 0 or 1: an insert (a lookup inserts itself), a feedback
 update of one way, a scrub that empties one way, or no slot. After a core reset only clear slots
@@ -60,7 +62,8 @@ The checks are:
 * In every state, F1 holds the current row when it holds that row's pending write, and otherwise the
   macro does.
 * F2 holds what the macro wrote at the last edge.
-* Covers: a forward from F1, a forward from F2, and F1 winning over F2 when both hold the row.
+* Covers: a forward from F1, a forward from F2, F1 winning over F2 when both hold the row, and a
+  feedback update with a 0 that keeps the 1 of a row taken from F1 or F2.
 
 Decisions for the RTL and the specification:
 
@@ -96,8 +99,9 @@ must find the way that the first one inserted.
 What the model leaves out:
 
 * Rows and ways beyond two of each (the design has 128 rows of four ways).
-* Tags, positions, counts and the liveness window. The victim is the first empty way, else the older
-  one, and the lookup result is not computed.
+* Tags, positions, counts of more than one bit and the liveness window. The victim is the first empty
+  way, else the older one, and the lookup result is not computed, so no check depends on the order of
+  counts.
 * The off-loop copy register and the best-two choice.
 * The crossbar, the maintenance slot schedule and the feedback queues. The kind of slot is free at
   every edge.
diff --git pbase/murphi/subbank_slots.m pnew/murphi/subbank_slots.m
index 8c43fc2..57f8f01 100644
--- pbase/murphi/subbank_slots.m
+++ pnew/murphi/subbank_slots.m
@@ -54,8 +54,9 @@ begin
       new[1] := old[0];
     end;
   case FEEDBACK:
+    -- The larger data bit is kept, so only a 1 over a 0 changes the way.
     new := old;
-    if old[s.way] != 0 then
+    if old[s.way] != 0 & 2 + s.data > old[s.way] then
       new[s.way] := 2 + s.data;
     end;
   case SCRUB:
@@ -293,3 +294,6 @@ cover "forward from F2"
 
 cover "F1 wins over F2"
   loop.valid & loop.op != ZERO & loop.take_f1 & f2.valid & f2.row = loop.row;
+
+cover "feedback keeps the larger bit of a forwarded row"
+  loop.valid & loop.op = FEEDBACK & loop.data = 0 & reference[loop.row][loop.way] = 3 & (loop.take_f1 | loop.take_f2);
diff --git pbase/rtl/mf_subbank.sv pnew/rtl/mf_subbank.sv
index 9e94bc7..bb5882f 100644
--- pbase/rtl/mf_subbank.sv
+++ pnew/rtl/mf_subbank.sv
@@ -422,6 +422,17 @@ module mf_subbank #(
     end
   end
 
+  // KEPT COUNT
+  // An update keeps the larger count. Where a feedback slot's row holds a larger count than the word, the
+  // count bits of every way take the row's count in place of the loop's result, which for the matching way
+  // is the word's count and for the others is the row's count already.
+  logic [WAYS-1:0][31:0] next_kept;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_keep_count
+    assign next_kept[w][31:3] = next_f1[w][31:3];
+    assign next_kept[w][2:0] = loop_feedback && row_count[w] > loop_way[2:0] ? row_count[w] : next_f1[w][2:0];
+  end
+
   // FORWARD REGISTERS AND ROW COPY (EDGE N+7)
   logic                  f1_lookup;
   logic                  f1_feedback;
@@ -454,7 +465,7 @@ module mf_subbank #(
   );
 
   always_ff @(posedge forward_clk) begin
-    f1_row <= next_f1;
+    f1_row <= next_kept;
     f1_address <= loop_row;
     copy_live <= live;
     copy_position <= row_position;
diff --git pbase/tb/bosten_mf_tb.sv pnew/tb/bosten_mf_tb.sv
index ba62c63..3b13599 100644
--- pbase/tb/bosten_mf_tb.sv
+++ pnew/tb/bosten_mf_tb.sv
@@ -168,6 +168,10 @@ module bosten_mf_tb;
   bit [15:0]      corrected_expected = 0;
   bit [15:0]      uncorrectable_expected = 0;
 
+  // Lane 3 results that the count cases expect, by slot
+  bit [27:0]      expected_record[longint];
+  string          expected_case[longint];
+
   // Register shadows
   bit [15:0]      scratch_shadow[5];
   bit [15:0]      mask_shadow[4];
@@ -255,6 +259,17 @@ module bosten_mf_tb;
     end
   endfunction
 
+  function automatic void check_expected_record(longint n);
+    bit [56:0] payload = extract(m_axis_tdata[127:64]);
+    bit [27:0] expected = expected_record[n];
+    if (payload[55:28] != expected) begin
+      fail($sformatf("case %s: lookup in slot %0d returned dist0 %0d dist1 %0d, expected %0d and %0d", expected_case[n], n,
+                     payload[41:28], payload[55:42], expected[13:0], expected[27:14]));
+    end
+    expected_record.delete(n);
+    expected_case.delete(n);
+  endfunction
+
   function automatic void check_row();
     row_t row;
     if (model.rows.size() == 0) begin
@@ -265,6 +280,9 @@ module bosten_mf_tb;
     head_seen = 0;
     delivered_rows++;
     last_delivery_edge = clk_edge;
+    if (expected_record.exists(row.slot)) begin
+      check_expected_record(row.slot);
+    end
     if (m_axis_tdata === row.data) begin
       return;
     end
@@ -422,6 +440,7 @@ module bosten_mf_tb;
   craft_t    craft_kind = CRAFT_MIXED;
   int        craft_subbank = 0;
   bit [31:0] planned[longint];
+  bit [31:0] planned_feedback[longint];
 
   // Generated stream: every byte handed out, by its stream position
   bit [7:0]  stream_bytes[65536];
@@ -658,7 +677,11 @@ module bosten_mf_tb;
     end
 
     if (!(fb_valid && !last_feedback_accepted)) begin
-      if (feedback_words.size() > 0) begin
+      if (core_state == CORE_RUN && planned_feedback.exists(upcoming - slot_zero_edge)) begin
+        fb_valid = 1;
+        fb_data = planned_feedback[upcoming - slot_zero_edge];
+        planned_feedback.delete(upcoming - slot_zero_edge);
+      end else if (feedback_words.size() > 0) begin
         fb_valid = 1;
         fb_data = feedback_words.pop_front();
       end else if ($urandom_range(0, 99) < feedback_percent) begin
@@ -1114,9 +1137,9 @@ module bosten_mf_tb;
   function automatic void print_coverage();
     $display("COVER lookups %0d candidates %0d second %0d collision literals %0d reserved literals %0d",
              model.lookups, model.candidates, model.second_candidates, model.collision_literals, model.reserved_literals);
-    $display("COVER same row next slot %0d second slot %0d feedback applied %0d unmatched %0d dropped %0d after lookup %0d",
-             model.same_row_next_slot, model.same_row_second_slot, model.feedback_applied, model.feedback_total_unmatched,
-             model.feedback_total_dropped, model.feedback_after_lookup);
+    $display("COVER same row next slot %0d second slot %0d feedback applied %0d kept %0d unmatched %0d dropped %0d after lookup %0d",
+             model.same_row_next_slot, model.same_row_second_slot, model.feedback_applied, model.feedback_kept,
+             model.feedback_total_unmatched, model.feedback_total_dropped, model.feedback_after_lookup);
     $display("COVER scrubs %0d clears %0d near limit after scrub %0d full rows %0d rows %0d exact %0d late %0d responses %0d passed %0d",
              model.scrubs, model.scrub_clears, model.near_limit_after_scrub, model.victims_live, delivered_rows, exact_rows,
              late_rows, responses, passed_words);
@@ -1561,6 +1584,336 @@ module bosten_mf_tb;
     check_counters("after clearing saturated counters");
   endtask
 
+  // FEEDBACK COUNTS
+  // A case is one frame of planned beats around one row. Its window is looked up in lane 3, every other lane keeps
+  // off the case's sub-bank, and a word that is to be served in slot u is offered at edge u+1. Slots k count from
+  // the case's start, and a lookup names the lookups that inserted the candidates it must return.
+  string     case_name;
+  int        case_subbank;
+  bit [31:0] case_window;
+  int        case_lookups[$];
+  int        case_firsts[$];
+  int        case_seconds[$];
+  int        case_updates[$];
+  int        case_targets[$];
+  int        case_counts[$];
+  longint    case_touches[$];
+  bit        case_watching = 1'b0;
+  int        unmatched_expected = 0;
+
+  // A fresh window on an empty row, clear of the rows that the scrub reaches during the case
+  function automatic void begin_case(string name);
+    bit [31:0] window;
+    bit [10:0] bucket;
+    bit        used;
+    case_name = name;
+    case_lookups.delete();
+    case_firsts.delete();
+    case_seconds.delete();
+    case_updates.delete();
+    case_targets.delete();
+    case_counts.delete();
+    do begin
+      window = $urandom;
+      bucket = bucket_of(window);
+      used = int'(bucket[10:7]) != case_subbank || (int'(bucket[6:0]) - model.scrub_row[case_subbank] + ROWS) % ROWS < 8;
+      for (int w = 0; w < WAYS; w++) begin
+        used |= model.ways[bucket][w].valid;
+      end
+    end while (used);
+    case_window = window;
+  endfunction
+
+  function automatic void case_lookup(int k, int first, int second);
+    case_lookups.push_back(k);
+    case_firsts.push_back(first);
+    case_seconds.push_back(second);
+  endfunction
+
+  function automatic void case_update(int k, int target, int count);
+    case_updates.push_back(k);
+    case_targets.push_back(target);
+    case_counts.push_back(count);
+  endfunction
+
+  function automatic bit case_fits(longint start);
+    foreach (case_lookups[i]) begin
+      if (bosten_mf_model::reserved(start + case_lookups[i], case_subbank)) begin
+        return 0;
+      end
+    end
+    foreach (case_updates[i]) begin
+      if (bosten_mf_model::reserved(start + case_updates[i], case_subbank)) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Sub-bank of lane j of beat i of a frame, or -1 where the byte makes no lookup
+  function automatic int lane_subbank(bit [31:0] data[$], int i, int j);
+    bit [31:0] window;
+    bit [10:0] bucket;
+    if (4 * i + j < 3) begin
+      return -1;
+    end
+    for (int b = 0; b < 4; b++) begin
+      int q = 4 * i + j - 3 + b;
+      window[8*b +: 8] = data[q / 4][8 * (q % 4) +: 8];
+    end
+    bucket = bucket_of(window);
+    return int'(bucket[10:7]);
+  endfunction
+
+  function automatic bit keeps_off(bit [31:0] data[$], bit lookup_beat[$], int i);
+    for (int j = 0; j < 4; j++) begin
+      if (lane_subbank(data, i, j) == case_subbank) begin
+        return 0;
+      end
+    end
+    if (i + 1 < data.size() && lookup_beat[i + 1]) begin
+      for (int j = 0; j < 3; j++) begin
+        if (lane_subbank(data, i + 1, j) == case_subbank) begin
+          return 0;
+        end
+      end
+    end
+    return 1;
+  endfunction
+
+  // Each edge acts on one slot, so a sample between edges sees every slot that touches the row.
+  task automatic watch_row(bit [10:0] bucket);
+    longint seen = model.last_touch[bucket];
+    while (case_watching) begin
+      @(negedge clk);
+      if (model.last_touch[bucket] != seen) begin
+        seen = model.last_touch[bucket];
+        case_touches.push_back(seen);
+      end
+    end
+  endtask
+
+  function automatic string slot_list(longint slots[$]);
+    string text = "";
+    foreach (slots[i]) begin
+      text = {text, $sformatf(" %0d", slots[i])};
+    end
+    return text;
+  endfunction
+
+  task automatic run_case(int unmatched, int kept);
+    bit [10:0] bucket = bucket_of(case_window);
+    bit [31:0] data[$];
+    bit        lookup_beat[$];
+    longint    planned_touches[$];
+    longint    applied_before = model.feedback_applied;
+    longint    kept_before = model.feedback_kept;
+    int        length = 0;
+    int        shift = 1;
+    longint    first;
+    longint    start;
+    bit [15:0] base;
+    bit        same;
+
+    foreach (case_lookups[i]) begin
+      length = case_lookups[i] + 1 > length ? case_lookups[i] + 1 : length;
+      planned_touches.push_back(case_lookups[i]);
+    end
+    foreach (case_updates[i]) begin
+      length = case_updates[i] + 2 > length ? case_updates[i] + 2 : length;
+      planned_touches.push_back(case_updates[i]);
+    end
+
+    // Plan between the monitor and the driver, where the next slot is known
+    @(posedge clk);
+    #(0.25 * clk_period);
+    first = clk_edge + 1 - slot_zero_edge;
+    while (!case_fits(first + shift)) begin
+      shift++;
+    end
+    start = first + shift;
+
+    // Frame: the window in its lookup beats, filler around them
+    for (int i = 0; i < shift + length; i++) begin
+      data.push_back(case_window);
+      lookup_beat.push_back(0);
+    end
+    foreach (case_lookups[i]) begin
+      lookup_beat[shift + case_lookups[i]] = 1;
+    end
+    for (int i = 0; i < data.size(); i++) begin
+      int attempts = 0;
+      if (lookup_beat[i]) begin
+        continue;
+      end
+      do begin
+        data[i] = $urandom;
+        attempts++;
+      end while (!keeps_off(data, lookup_beat, i) && attempts < 10000);
+    end
+    for (int i = 0; i < data.size(); i++) begin
+      for (int j = 0; j < 4; j++) begin
+        if ((lane_subbank(data, i, j) == case_subbank) != (lookup_beat[i] && j == 3)) begin
+          fail($sformatf("case %s: lane %0d of beat %0d is planned on the wrong sub-bank", case_name, j, i));
+        end
+      end
+    end
+
+    // Beats, feedback words and results, all in the case's own slots
+    base = 16'(generated);
+    planned.delete();
+    foreach (data[i]) begin
+      planned[first + i] = data[i];
+    end
+    foreach (case_updates[i]) begin
+      bit [15:0] position = 16'(base + 4 * (shift + case_targets[i]) + 3);
+      planned_feedback[start + case_updates[i] + 1] = {2'($urandom), 3'(case_counts[i]), position, bucket};
+    end
+    foreach (case_lookups[i]) begin
+      int        k = case_lookups[i];
+      bit [13:0] dist0 = case_firsts[i] < 0 ? 14'd0 : 14'(4 * (k - case_firsts[i]));
+      bit [13:0] dist1 = case_seconds[i] < 0 ? 14'd0 : 14'(4 * (k - case_seconds[i]));
+      expected_record[start + k] = {dist1, dist0};
+      expected_case[start + k] = case_name;
+    end
+    foreach (planned_touches[i]) begin
+      planned_touches[i] += start;
+    end
+    planned_touches.sort();
+    $display("NOTE count case %s: sub-bank %0d row %0d, slots %0d to %0d", case_name, case_subbank, bucket[6:0], start,
+             first + data.size() - 1);
+
+    case_touches.delete();
+    case_watching = 1;
+    craft_kind = CRAFT_PLANNED;
+    craft_beats = data.size();
+    fork
+      watch_row(bucket);
+      begin
+        wait_drained();
+        case_watching = 0;
+      end
+    join
+
+    // The row saw exactly the planned slots, every word and result came, and the counters agree
+    same = case_touches.size() == planned_touches.size();
+    foreach (planned_touches[i]) begin
+      same &= i < case_touches.size() && case_touches[i] == planned_touches[i];
+    end
+    if (!same) begin
+      fail($sformatf("case %s: row touched in slots%s, planned in slots%s", case_name, slot_list(case_touches),
+                     slot_list(planned_touches)));
+    end
+    if (planned_feedback.size() != 0 || expected_record.size() != 0) begin
+      fail($sformatf("case %s: %0d feedback words not offered, %0d results not delivered", case_name, planned_feedback.size(),
+                     expected_record.size()));
+    end
+    if (model.feedback_applied - applied_before != case_updates.size() - unmatched || model.feedback_kept - kept_before != kept) begin
+      fail($sformatf("case %s: the model matched %0d words and kept %0d rows, expected %0d and %0d", case_name,
+                     model.feedback_applied - applied_before, model.feedback_kept - kept_before, case_updates.size() - unmatched,
+                     kept));
+    end
+    unmatched_expected += unmatched;
+    expect_read(1 + case_subbank / 4, FB_UNMATCHED, DONE, 16'(unmatched_expected), {"FB_UNMATCHED after case ", case_name});
+    expect_read(1 + case_subbank / 4, FB_DROPPED, DONE, 16'h0000, {"FB_DROPPED after case ", case_name});
+  endtask
+
+  // Each case has its own row, so a count left wrong by one case cannot hide another's result.
+  task automatic test_counts();
+    watchdog_ns = 60000.0 * clk_period;
+    power_up();
+    clear_counters();
+    case_subbank = $urandom_range(0, SUBBANKS - 1);
+
+    // Larger count, then a smaller one. A at 5 ranks ahead of B at 4, but at 4 it would lose the tie to the newer B.
+    // Slots on the row are three or more apart in cases a to d, so the loop reads the macro.
+    begin_case("a, larger then smaller");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_update(7, 0, 5);
+    case_update(10, 4, 4);
+    case_update(13, 0, 4);
+    case_lookup(16, 0, 4);
+    run_case(0, 1);
+
+    // Smaller count, then a larger one
+    begin_case("b, smaller then larger");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_update(7, 0, 2);
+    case_update(10, 4, 4);
+    case_update(13, 0, 6);
+    case_lookup(16, 0, 4);
+    run_case(0, 0);
+
+    // Equal counts, also at zero on the newest way
+    begin_case("c, equal counts");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_update(7, 0, 3);
+    case_update(10, 4, 3);
+    case_update(13, 0, 3);
+    case_lookup(16, 4, 0);
+    case_update(19, 16, 0);
+    case_lookup(22, 4, 0);
+    run_case(0, 2);
+
+    // Count 7, then smaller ones
+    begin_case("d, count 7 then smaller");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_update(7, 0, 7);
+    case_update(10, 4, 6);
+    case_update(13, 0, 2);
+    case_lookup(16, 0, 4);
+    case_update(19, 4, 7);
+    case_lookup(22, 4, 0);
+    case_update(25, 4, 0);
+    case_lookup(28, 4, 0);
+    run_case(0, 2);
+
+    // Rows from the forward registers: the updates in slots 15 and 31 read F1, those in 20 and 26 read F2.
+    begin_case("e, forwarded rows");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_update(7, 0, 5);
+    case_update(10, 4, 4);
+    case_lookup(14, 0, 4);
+    case_update(15, 0, 3);
+    case_lookup(18, 0, 4);
+    case_update(20, 14, 6);
+    case_lookup(24, 14, 0);
+    case_update(26, 0, 4);
+    case_lookup(30, 14, 0);
+    case_update(31, 4, 7);
+    case_lookup(34, 4, 14);
+    run_case(0, 2);
+
+    // Victim choice in a full row. B at 2 is evicted in slot 20 while A keeps 4 over a later 1. F, raised to 1 in
+    // the slot before the lookup of slot 28, is still the lowest and is evicted there. Words for B and F then match
+    // nothing.
+    begin_case("f, evicted ways");
+    case_lookup(0, -1, -1);
+    case_lookup(4, 0, -1);
+    case_lookup(8, 4, 0);
+    case_lookup(12, 8, 4);
+    case_update(14, 0, 4);
+    case_update(15, 4, 2);
+    case_update(16, 8, 3);
+    case_update(17, 12, 3);
+    case_update(18, 0, 1);
+    case_lookup(20, 0, 12);
+    case_lookup(24, 0, 12);
+    case_update(26, 4, 5);
+    case_update(27, 24, 1);
+    case_lookup(28, 0, 12);
+    case_update(30, 24, 2);
+    case_lookup(32, 0, 12);
+    run_case(2, 1);
+
+    check_counters("after the count cases");
+  endtask
+
   // ECC
   task automatic test_ecc();
     bit [63:0] mask;
@@ -2129,6 +2482,7 @@ module bosten_mf_tb;
       "collisions":   test_collisions();
       "frames":       test_frames();
       "feedback":     test_feedback();
+      "counts":       test_counts();
       "ecc":          test_ecc();
       "ring":         test_ring();
       "resets":       test_resets();
