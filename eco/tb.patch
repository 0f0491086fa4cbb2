diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -10,7 +10,8 @@
 SEED      := 1
 RUN       := workload
 
-RUNS := workload latency loop drops framing stalls retire apb reset_core reset_apb reset_both random
+RUNS := workload latency loop drops framing stalls retire apb reset_core reset_apb reset_both random \
+        eco_close eco_order eco_latency eco_random
 
 # runs on other seeds, as run:seed
 SEED_RUNS := reset_core:3 reset_core:5
diff -ruN a/tb/plan.rst b/tb/plan.rst
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -122,6 +122,53 @@
 * The round robin after reset (search from class 0) is not checked, because done beats arrive one per cycle and the first completion is always the only one due.
 * A late copy of an old response sent after its tag was posted again at the same base PSN breaks the requester's contract. For that tag the bench accepts two outcomes. Either the copy is placed with the new post's offset and key and lands its segment, as the segment and verdict rules read, or it is dropped as stale. The model keeps both until the copy's slot reaches the placement port, where the beat taken decides. That bank's ``DUP_COUNT`` and ``STALE_COUNT`` then follow the outcome, and so does the credit check: a low ``rsp_tready`` that needs the copy's beats to be waiting fails once the copy turns out dropped, a high ``rsp_tready`` that needs them to be dropped fails once the copy is placed, and a dropped copy's beats hold their credits as other dropped beats do. Every other tag is checked exactly as usual, and a response of a tag in the same bank right behind the copy makes sure the slot is decided.
 
+ECO revision
+------------
+
+The second revision of the unit closes a request on a transport error (interface
+specification, ECO revision). Its bench is this one, with the model's rules for the
+revision and four runs of its own, and it runs on the patched RTL. The base runs are
+kept unchanged and pass on the revision, where the syndromes in their traffic now
+close some requests early and turn the rest of their responses into duplicates.
+
+The model closes a request when a response with a nonzero syndrome arrives for a tag
+with a post, with its segment in the window, not meeting a post of its tag, while the
+request is not yet complete. On the last beat of that response every segment is
+marked landed and the done flag is set, and the completion carries the error bit.
+An accepted response that closes is placed as usual. A duplicate or zero-length
+response that closes gives one placement beat per beat that is not surplus, without
+strobes, at the offset of its segment (``O + 64b``), with ``plc_tlast`` on its last beat.
+Its beats hold credits until they are placed, and it counts in neither ``DUP_COUNT``
+nor ``STALE_COUNT``, because it is not dropped. A zero-length one still counts in
+``FRAMING_COUNT``. A short response with a syndrome closes on its early ``rsp_tlast``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - What it does and checks
+     - Review rows
+   * - ``eco_close``
+     - In every bank, a syndrome on a new segment of a request of 3 to 32 segments, on the last open segment, on a short response, on a zero-length response with and without surplus beats, on a duplicate and on a short duplicate. Each request must complete at once, once, with the error bit, and every later response of it, with or without a syndrome, is dropped as a duplicate (``DUP_COUNTn`` read exactly). Responses with syndromes to a complete request whose completion is held must neither complete it again nor set its error bit. Stale responses with syndromes leave their request open and its error bit clear: out of the window, and at cycles ``s`` and ``s + 1`` of a repost, with one at ``s - 1`` for the old request and one at ``s + 2`` that closes the new one. Tags with no post and with a rejected post only. A response of the same tag 0 to 2 idle cycles behind an error close, behind a landing that completes the request and behind a landing of the segment that a duplicate with a syndrome then repeats. Last, with the host stalled, a 40-beat duplicate and a zero-length response that close their requests must hold credits: exactly 64 kept beats wait when ``rsp_tready`` falls, and ``STATUS`` shows 64
+     - S2
+   * - ``eco_order``
+     - Three requests in each class, closed newest first by errors of every kind, or landed cleanly behind an oldest one that closes by an error. Completions must leave in post order with the error bit of each close. Round robin over eight classes whose heads closed by an error. An error completion and a post of the same class in one cycle, half of them reposting the completing tag
+     - S2, R8
+   * - ``eco_latency``
+     - 32 error responses of every kind, one at a time into an idle unit. Every beat, with strobes or without, must be placed exactly 11 cycles after it was accepted, as in the base. Prints ``FIGURE error_close_latency_cycles`` (largest first-beat latency) and requires at most 14
+     - S2
+   * - ``eco_random``
+     - 20,000 cycles of random traffic with syndromes on a quarter of the responses, zero-length, duplicate, short, surplus and late responses, rejected posts and stalls on both output ports. At least 200 requests must close by an error and at least 50 beats go out without strobes
+     - S2
+
+The random generator sends a post of an open tag, to be rejected, only while no
+response with a syndrome has gone to that tag, because such a request may close and
+free its tag before the post arrives.
+
+``tests/cases/eco_error_not_closing.patch`` is the bad input for these runs. On a copy
+of the patched RTL only a landing writes the row, so a short, duplicate or zero-length
+response with a syndrome no longer closes its request, and every ECO run must fail.
+
 Faults with no visible effect
 -----------------------------
 
@@ -144,6 +191,8 @@
   runs fill them, so seeds 3 and 5 run in ``make -f tb/bench.mk bench`` and as
   an extra bench of the top's sign-off (``signoff/rru_top.toml``), which counts
   for coverage and mutants but not at a release.
+* The design files list the twelve base runs, so the sign-off command runs the
+  four ECO runs only where its configuration names them as an extra bench.
 * The credit check's branch for a late copy that turns out dropped runs only in
   the self test, on an RTL copy that judges the copy stale. The segment and
   verdict rules have the RTL place every late copy that comes two or more
diff -ruN a/tb/rru_model.sv b/tb/rru_model.sv
--- a/tb/rru_model.sv
+++ b/tb/rru_model.sv
@@ -100,6 +100,7 @@
     bit         framing_seen;
     longint     first_cycle;
     bit         rsp_breach;
+    bit         rsp_close;
 
     // Contract breach: a late copy of an old response of breach_tag met its repost at the
     // same base PSN. Until the copy's slot reaches the placement port we allow both readings,
@@ -127,6 +128,8 @@
     int         placed_beats = 0;
     int         completions = 0;
     int         verdicts[4] = '{default: 0};
+    int         error_closes = 0;
+    int         blank_beats = 0;
 
     function new(realtime clk_period_ns, realtime apb_period_ns);
       clk_period = clk_period_ns;
@@ -238,12 +241,16 @@
         framing_seen = 0;
         first_cycle = cycle;
         rsp_breach = 0;
+        rsp_close = 0;
         if (breach_open && tag == breach_tag)
           message = $sformatf("stimulus: response of tag %0d before its late copy was resolved", tag);
         expected_beats = (len == 0) ? 1 : (int'(len) + 63) / 64;
         if (syndrome != 0)
           record(SYNDROME_COUNT, now, visibility);
         if (len == 0) begin
+          // judged only for an error close, and never counted as stale or duplicate
+          if (syndrome != 0 && message == "")
+            message = judge(cycle, tag, psn, syndrome);
           verdict = ZERO_LENGTH;
           framing_seen = 1;
           record(FRAMING_COUNT, now, visibility);
@@ -253,7 +260,7 @@
           // a drop counts at the placement port, where its first beat would have been placed
           drop_margin = visibility + PLACEMENT_LATENCY * clk_period;
           if (message == "")
-            message = judge(cycle, tag, psn);
+            message = judge(cycle, tag, psn, syndrome);
           if (late_copy && verdict == ACCEPTED && !breach_open && message == "") begin
             open_breach(tag);
             breach_event = events.size();
@@ -261,11 +268,15 @@
           end
           if (verdict == ACCEPTED && syndrome != 0)
             error[tag] = 1;
-          if (verdict == DUPLICATE)
+          if (verdict == DUPLICATE && !rsp_close)
             record(DUP_COUNT + tag[1:0], now, drop_margin);
           if (verdict == STALE)
             record(STALE_COUNT + tag[1:0], now, drop_margin);
         end
+        if (rsp_close) begin
+          error[tag] = 1;
+          error_closes++;
+        end
         verdicts[verdict]++;
       end
 
@@ -282,7 +293,7 @@
           framing_seen = 1;
           record(FRAMING_COUNT, now, visibility);
         end
-        if (verdict == ACCEPTED)
+        if (response_kept())
           place(cycle, data, tlast, short_end);
       end
 
@@ -328,7 +339,14 @@
       return breach_open;
     endfunction
 
-    function string judge(longint cycle, bit [6:0] tag, bit [23:0] psn);
+    // Beats of an accepted response and of an error close hold their credit until placed.
+    function bit response_kept();
+      return verdict == ACCEPTED || rsp_close;
+    endfunction
+
+    // A syndrome on an open request that is not yet complete closes it, also from a
+    // duplicate or a zero-length response.
+    function string judge(longint cycle, bit [6:0] tag, bit [23:0] psn, bit [2:0] syndrome);
       bit [23:0] segment;
       if (!posted[tag] || cycle - header_cycle[tag] <= 1) begin
         verdict = STALE;
@@ -340,12 +358,11 @@
         return "";
       end
       rsp_segment = segment;
-      if (landed[tag][segment]) begin
-        verdict = DUPLICATE;
-        return "";
-      end
-      verdict = ACCEPTED;
       rsp_offset = offset[tag][segment];
+      rsp_close = syndrome != 0 && !complete[tag];
+      verdict = landed[tag][segment] ? DUPLICATE : ACCEPTED;
+      if (verdict == DUPLICATE && !rsp_close)
+        return "";
       if (cycle - offset_cycle[tag][segment] < 2)
         return $sformatf("stimulus: tag %0d segment %0d used within two cycles of its offset write", tag, segment);
       return "";
@@ -358,6 +375,9 @@
       valid_bytes = int'(rsp_len) - 64 * beat;
       if (valid_bytes > 64)
         valid_bytes = 64;
+      // a duplicate or zero-length response kept by an error close writes nothing
+      if (verdict != ACCEPTED)
+        valid_bytes = 0;
       shift = rsp_offset[5:0];
       p.data = '0;
       p.strb = '0;
@@ -377,7 +397,15 @@
       p.beat = beat;
       p.done = 0;
       p.breach = rsp_breach;
-      if (beat == expected_beats - 1 && !short_end) begin
+      blank_beats += (valid_bytes == 0);
+      if (rsp_close) begin
+        if (p.last) begin
+          landed[rsp_tag] = '1;
+          complete[rsp_tag] = 1;
+          p.done = 1;
+        end
+      end
+      else if (beat == expected_beats - 1 && !short_end) begin
         landed[rsp_tag][rsp_segment] = 1;
         if (&(landed[rsp_tag] | ~((64'd1 << count[rsp_tag]) - 1))) begin
           complete[rsp_tag] = 1;
diff -ruN a/tb/rru_tb.sv b/tb/rru_tb.sv
--- a/tb/rru_tb.sv
+++ b/tb/rru_tb.sv
@@ -317,7 +317,7 @@
           first_beat_cycle.push_back(cycle);
           first_beat_tag.push_back(rsp_tag);
         end
-        if (model.verdict != ACCEPTED && model.beat <= model.expected_beats)
+        if (!model.response_kept() && model.beat <= model.expected_beats)
           drop_cycle.push_back(cycle);
         if (model.verdict == ACCEPTED && model.rsp_breach && model.breach_pending())
           copy_cycle.push_back(cycle);
@@ -2122,6 +2122,694 @@
     traffic.stopping = 1;
   endtask
 
+  // ECO revision: a syndrome on an open request that is not complete closes it at once
+
+  // A loop with constant bounds is unrolled by Verilator, and every task call is expanded in
+  // place, so the loops of these runs take their bounds from variables to keep the build short.
+  int bank_count = 4;
+  int class_count = 8;
+  int close_steps = 20;
+  int step_phases = 3;
+  int order_rounds = 4;
+  int latency_steps = 40;
+  int drop_counters = 2;
+
+  // Posts and responses of these runs are handed to the drivers by one process, so that the
+  // code of post() and respond() is expanded once for all of them.
+  typedef struct {
+    bit        is_post;
+    int        tag;
+    int        number;
+    int        segments;
+    bit        by_psn;
+    bit [23:0] psn;
+    int        len;
+    int        beats;
+    int        syndrome;
+    longint    at;
+    int        gap;
+  } plan_t;
+
+  plan_t plans[$];
+  event  plans_ready;
+
+  function automatic void plan_post(int tag, int class_number, int segments, longint at = 0);
+    plan_t p;
+    p = '{is_post: 1, tag: tag, number: class_number, segments: segments, by_psn: 0, psn: 0,
+          len: 0, beats: 0, syndrome: 0, at: at, gap: 0};
+    plans.push_back(p);
+    ->plans_ready;
+  endfunction
+
+  function automatic void plan(int tag, int segment, int len, int beats = -1, int syndrome = 0,
+                               longint at = 0, int gap = 0);
+    plan_t p;
+    p = '{is_post: 0, tag: tag, number: segment, segments: 0, by_psn: 0, psn: 0,
+          len: len, beats: beats, syndrome: syndrome, at: at, gap: gap};
+    plans.push_back(p);
+    ->plans_ready;
+  endfunction
+
+  function automatic void plan_psn(int tag, bit [23:0] psn, int len, int beats = -1,
+                                   int syndrome = 0, longint at = 0);
+    plan_t p;
+    p = '{is_post: 0, tag: tag, number: 0, segments: 0, by_psn: 1, psn: psn,
+          len: len, beats: beats, syndrome: syndrome, at: at, gap: 0};
+    plans.push_back(p);
+    ->plans_ready;
+  endfunction
+
+  // A response's PSN is taken here, after the posts planned ahead of it.
+  initial forever begin
+    @(plans_ready);
+    while (plans.size() != 0) begin
+      plan_t p;
+      p = plans.pop_front();
+      if (p.is_post)
+        post(p.tag, p.number, p.segments, p.at);
+      else if (p.by_psn)
+        respond_psn(p.tag, p.psn, p.len, p.beats, p.syndrome, p.at);
+      else
+        respond(p.tag, p.number, p.len, p.beats, p.syndrome, p.at, p.gap);
+    end
+  end
+
+  function automatic int completions_of(int tag);
+    int n;
+    n = 0;
+    foreach (completion_word[i])
+      n += (completion_word[i][6:0] == tag);
+    return n;
+  endfunction
+
+  function automatic bit latest_error(int tag);
+    for (int i = completion_word.size() - 1; i >= 0; i--)
+      if (completion_word[i][6:0] == tag)
+        return completion_word[i][10];
+    fail($sformatf("no completion of tag %0d", tag));
+    return 0;
+  endfunction
+
+  function automatic int syndrome_for(int tag);
+    return 1 + tag % 7;
+  endfunction
+
+  // Idle, and then long enough for every counter event to be read exactly
+  task automatic settle(int cycles);
+    wait_idle();
+    wait_cycles(cycles);
+  endtask
+
+  task automatic read_drops(int bank, output int dups, output int stales);
+    bit [31:0] data;
+    for (int i = 0; i < drop_counters; i++) begin
+      apb_read((i == 0) ? DUP_ADDR + 12'(4 * bank) : STALE_ADDR + 12'(4 * bank), data);
+      if (i == 0)
+        dups = data;
+      else
+        stales = data;
+    end
+  endtask
+
+  // Directed error cases, one step at a time. A step queues its posts, then its first
+  // responses, then later responses of the same tag, and sets what it expects below.
+  localparam int UNCHECKED = 0;
+  localparam int CLOSED = 1;
+  localparam int OPEN = 2;
+
+  int     step_tag;
+  string  step_name;
+  int     step_first;
+  bit     step_first_error;
+  int     step_later;
+  bit     step_later_error;
+  int     step_dups;
+  int     step_stales;
+  int     step_gap;
+  longint step_header;
+  int     step_segments;
+
+  function automatic void expect_step(int first, bit first_error, int later, bit later_error,
+                                      int dups, int stales);
+    step_first = first;
+    step_first_error = first_error;
+    step_later = later;
+    step_later_error = later_error;
+    step_dups = dups;
+    step_stales = stales;
+  endfunction
+
+  function automatic void close_stimulus(int step, int bank, int phase);
+    int tag;
+    int syndrome;
+    int gap;
+    tag = 4 * (step + 1) + bank;
+    syndrome = syndrome_for(tag);
+    if (phase == 0) begin
+      step_tag = tag;
+      step_gap = -1;
+      step_header = -1;
+    end
+
+    case (step)
+      // error on a new segment, payload placed, every later response a duplicate
+      0: case (phase)
+        0: begin
+          step_name = "error on a new segment";
+          step_segments = $urandom_range(32, 3);
+          expect_step(CLOSED, 1, CLOSED, 1, step_segments, 0);
+          plan_post(tag, bank, step_segments);
+        end
+        1: begin
+          plan(tag, 0, random_len(1));
+          plan(tag, 1, 64 * 2 + random_len(1), -1, syndrome);
+        end
+        default: begin
+          for (int n = 0; n < step_segments; n++)
+            plan(tag, n, random_len(2), -1, (n % 2) ? 0 : syndrome);
+          plan(tag, step_segments - 1, 0, 2, syndrome);
+        end
+      endcase
+
+      1: case (phase)
+        0: begin
+          step_name = "error on the last open segment";
+          expect_step(CLOSED, 1, UNCHECKED, 0, 0, 0);
+          plan_post(tag, bank + 4, 3);
+        end
+        1: begin
+          plan(tag, 0, random_len(2));
+          plan(tag, 2, random_len(2));
+          plan(tag, 1, random_len(3), -1, syndrome);
+        end
+        default: ;
+      endcase
+
+      2: case (phase)
+        0: begin
+          step_name = "short response with a syndrome";
+          expect_step(CLOSED, 1, CLOSED, 1, 2, 0);
+          plan_post(tag, bank, 2);
+        end
+        1: plan(tag, 1, 64 * 4, 2, syndrome);
+        default: begin
+          plan(tag, 1, 64 * 4);
+          plan(tag, 0, random_len(1));
+        end
+      endcase
+
+      // zero length, with surplus beats in banks 1 and 2
+      3: case (phase)
+        0: begin
+          step_name = "zero-length response with a syndrome";
+          expect_step(CLOSED, 1, CLOSED, 1, 1, 0);
+          plan_post(tag, bank + 4, 3);
+        end
+        1: begin
+          plan(tag, 1, random_len(2));
+          plan(tag, 2, 0, 1 + bank % 3, syndrome);
+        end
+        default: begin
+          plan(tag, 0, random_len(1));
+          plan(tag, 0, 0, 1, syndrome);
+        end
+      endcase
+
+      4: case (phase)
+        0: begin
+          step_name = "duplicate with a syndrome";
+          expect_step(CLOSED, 1, CLOSED, 1, 1, 0);
+          plan_post(tag, bank, 3);
+        end
+        1: begin
+          plan(tag, 0, 64 * 3);
+          plan(tag, 2, random_len(1));
+          plan(tag, 0, 64 * 2 + random_len(1), -1, syndrome);
+        end
+        default: plan(tag, 1, random_len(1));
+      endcase
+
+      5: case (phase)
+        0: begin
+          step_name = "short duplicate with a syndrome";
+          expect_step(CLOSED, 1, UNCHECKED, 0, 0, 0);
+          plan_post(tag, bank + 4, 2);
+        end
+        1: begin
+          plan(tag, 1, 64 * 2);
+          plan(tag, 1, 64 * 5, 3, syndrome);
+        end
+        default: ;
+      endcase
+
+      // The completion is held until well after three responses with syndromes, one of
+      // them zero-length, have met the complete request.
+      6: case (phase)
+        0: begin
+          step_name = "syndromes on a complete request";
+          expect_step(CLOSED, 0, CLOSED, 0, 3, 0);
+          cpl_release_cycle = longint'(1) << 60;
+          plan_post(tag, bank, 2);
+        end
+        1: begin
+          plan(tag, 0, random_len(1));
+          plan(tag, 1, random_len(2));
+          plan(tag, 0, random_len(1), -1, syndrome, cycle + 60);
+          plan(tag, 1, 0, 1, syndrome);
+          plan(tag, 1, 64 * 3, -1, syndrome);
+          cpl_release_cycle = cycle + 150;
+        end
+        default: plan(tag, 0, random_len(1), -1, syndrome);
+      endcase
+
+      // stale with syndromes: segment above the count, far and just below the window, zero length
+      7: case (phase)
+        0: begin
+          step_name = "stale responses with syndromes";
+          expect_step(OPEN, 0, CLOSED, 0, 0, 3);
+          plan_post(tag, bank + 4, 2);
+        end
+        1: begin
+          plan(tag, 2, random_len(1), -1, syndrome);
+          plan(tag, 700 + $urandom_range(5000), random_len(3), -1, syndrome);
+          plan_psn(tag, psn_of[tag] - 24'd1, random_len(1), -1, syndrome);
+          plan(tag, 2, 0, 2, syndrome);
+        end
+        default: begin
+          plan(tag, 0, random_len(1));
+          plan(tag, 1, random_len(1));
+        end
+      endcase
+
+      // a clean request, posted again in step 9
+      8: case (phase)
+        0: begin
+          step_name = "request before its repost";
+          expect_step(CLOSED, 0, UNCHECKED, 0, 0, 0);
+          plan_post(tag, bank, 1);
+        end
+        1: plan(tag, 0, random_len(1));
+        default: ;
+      endcase
+
+      // Around the repost of step 8's tag: s - 1 meets the complete old request, s and
+      // s + 1 meet the post and are stale, s + 2 closes the new request.
+      9: case (phase)
+        0: begin
+          bit [23:0] old_psn;
+          tag -= 4;
+          step_tag = tag;
+          step_name = "syndromes around a repost";
+          expect_step(CLOSED, 1, UNCHECKED, 0, 1, 2);
+          old_psn = psn_of[tag];
+          step_header = cycle + 8;
+          plan_post(tag, bank + 4, 3, step_header);
+          plan_psn(tag, old_psn, 64, -1, syndrome, step_header - 1);
+          plan(tag, 1, 64, -1, syndrome, step_header);
+          plan(tag, 2, 64, -1, syndrome, step_header + 1);
+          plan(tag, 0, 64, -1, syndrome, step_header + 2);
+        end
+        default: ;
+      endcase
+
+      // tags without a post: one never posted, one with a rejected header only
+      10: case (phase)
+        0: begin
+          tag = 4 * 31 + bank;
+          step_tag = tag;
+          step_name = "syndromes on tags with no post";
+          expect_step(UNCHECKED, 0, UNCHECKED, 0, 0, 3);
+          post_raw({$urandom(), 56'h0, psn_of[tag - 4], 6'd0, 3'(bank), 7'(tag - 4)}, 1);
+        end
+        1: begin
+          tag = 4 * 31 + bank;
+          plan(tag, 0, random_len(1), -1, syndrome);
+          plan(tag, 3, random_len(3), -1, syndrome);
+          plan(tag, 0, 0, 1, syndrome);
+          plan_psn(tag - 4, psn_of[tag - 4], random_len(1), -1, syndrome);
+        end
+        default: ;
+      endcase
+
+      // Bypass: the next response of the tag 0 to 2 idle cycles behind an error close, behind
+      // the landing that completes the request, and behind a landing that a duplicate with a
+      // syndrome then repeats.
+      default: begin
+        gap = (step - 11) / 3;
+        case ((step - 11) % 3)
+          0: case (phase)
+            0: begin
+              step_name = "error close, then the same tag";
+              expect_step(CLOSED, 1, UNCHECKED, 0, 2, 0);
+              plan_post(tag, bank, 3);
+            end
+            1: begin
+              step_gap = gap;
+              plan(tag, 0, 64, -1, syndrome);
+              plan(tag, 1, 64, -1, 0, 0, gap);
+              plan(tag, 2, 64, -1, syndrome, 0, gap);
+            end
+            default: ;
+          endcase
+          1: case (phase)
+            0: begin
+              step_name = "landing, then a syndrome on the complete request";
+              expect_step(CLOSED, 0, UNCHECKED, 0, 1, 0);
+              plan_post(tag, bank + 4, 2);
+            end
+            1: begin
+              step_gap = gap;
+              plan(tag, 0, 64);
+              plan(tag, 1, 64, -1, 0, 0, gap);
+              plan(tag, 0, 64 * 2, -1, syndrome, 0, gap);
+            end
+            default: ;
+          endcase
+          default: case (phase)
+            0: begin
+              step_name = "landing, then a duplicate with a syndrome";
+              expect_step(CLOSED, 1, UNCHECKED, 0, 1, 0);
+              plan_post(tag, bank, 3);
+            end
+            1: begin
+              step_gap = gap;
+              plan(tag, 0, 64);
+              plan(tag, 0, 64, -1, syndrome, 0, gap);
+              plan(tag, 1, 64 * 2, -1, 0, 0, gap);
+            end
+            default: ;
+          endcase
+        endcase
+      end
+    endcase
+  endfunction
+
+  function automatic void check_request(int expected, bit error_bit, string when);
+    if (expected == CLOSED && (model.tag_open(step_tag) || completions_of(step_tag) != 1 ||
+                               latest_error(step_tag) != error_bit))
+      fail($sformatf("%s, %s: tag %0d open %0d with %0d completions, expected one with error %0d",
+                     step_name, when, step_tag, model.tag_open(step_tag), completions_of(step_tag), error_bit));
+    if (expected == OPEN && (!model.tag_open(step_tag) || completions_of(step_tag) != 0))
+      fail($sformatf("%s, %s: tag %0d closed", step_name, when, step_tag));
+  endfunction
+
+  function automatic void check_timing();
+    if (step_gap >= 0) begin
+      if (first_beat_cycle.size() != 3)
+        fail($sformatf("%s: %0d responses seen, expected 3", step_name, first_beat_cycle.size()));
+      for (int i = 1; i < 3; i++)
+        if (first_beat_cycle[i] != first_beat_cycle[i - 1] + 1 + step_gap)
+          fail($sformatf("%s: responses not %0d cycles apart", step_name, 1 + step_gap));
+    end
+    if (step_header >= 0 && (header_cycle[step_tag] != step_header || first_beat_cycle.size() != 4 ||
+                             first_beat_cycle[0] != step_header - 1 || first_beat_cycle[3] != step_header + 2))
+      fail($sformatf("%s: responses not at s - 1 to s + 2 of the header", step_name));
+  endfunction
+
+  // Step -1 only reads the counters. Phase 0 waits for the posts, phase 1 for the first
+  // responses to finish, phase 2 for the later ones and for their counter events.
+  task automatic close_cases(int bank);
+    int dups;
+    int stales;
+    int now_dups;
+    int now_stales;
+    for (int step = -1; step < close_steps; step++)
+      for (int phase = (step < 0) ? 2 : 0; phase < step_phases; phase++) begin
+        if (step >= 0) begin
+          if (phase == 0)
+            clear_logs();
+          close_stimulus(step, bank, phase);
+        end
+        if (phase == 0)
+          wait_posts();
+        else
+          settle((phase == 1) ? 0 : 60);
+        if (phase == 1) begin
+          cpl_release_cycle = -1;
+          check_timing();
+          check_request(step_first, step_first_error, "after its first responses");
+        end
+        if (phase == 2) begin
+          read_drops(bank, now_dups, now_stales);
+          if (step >= 0) begin
+            check_request(step_later, step_later_error, "after later responses");
+            if (now_dups != dups + step_dups || now_stales != stales + step_stales)
+              fail($sformatf("%s in bank %0d: %0d duplicates and %0d stale responses dropped, expected %0d and %0d",
+                             step_name, bank, now_dups - dups, now_stales - stales, step_dups, step_stales));
+          end
+          dups = now_dups;
+          stales = now_stales;
+        end
+      end
+  endtask
+
+  // Error-close beats are kept: with the host stalled they hold credits like placed beats.
+  task automatic close_credits();
+    int dup_tag;
+    int zero_tag;
+    dup_tag = 4 * 25 + 1;
+    zero_tag = 4 * 25 + 2;
+    plan_post(dup_tag, 1, 2);
+    plan_post(zero_tag, 2, 3);
+    plan_post(0, 0, 32);
+    plan_post(3, 3, 32);
+    wait_posts();
+    plan(dup_tag, 0, 64);
+    plan(zero_tag, 1, 64);
+    wait_cycles(40);
+
+    expect_tready_high = 0;
+    plc_ready_pct = 0;
+    wait_cycles(2);
+    plan(dup_tag, 0, 64 * 40, -1, syndrome_for(dup_tag));
+    plan(zero_tag, 0, 0, 3, syndrome_for(zero_tag));
+    for (int n = 0; n < 8 * bank_count; n++) begin
+      plan(0, n, random_len(1));
+      plan(3, n, random_len(1));
+    end
+    wait_cycles(64 + 80);
+    if (rsp_tready || model.kept_in_unit != STAGING_ENTRIES)
+      fail($sformatf("host stalled with %0d kept beats waiting and rsp_tready %0d, expected %0d and 0",
+                     model.kept_in_unit, rsp_tready, STAGING_ENTRIES));
+    check_status(STAGING_ENTRIES);
+    plc_ready_pct = 100;
+    wait_idle();
+    expect_tready_high = 1;
+    if (model.tag_open(dup_tag) || model.tag_open(zero_tag) || model.tag_open(0) || model.tag_open(3))
+      fail("requests left open after the stalled error closes");
+  endtask
+
+  task automatic run_eco_close();
+    $display("eco_close: every kind of error response, in every bank");
+    expect_tready_high = 1;
+    for (int bank = 0; bank < bank_count; bank++)
+      close_cases(bank);
+    $display("eco_close: error-close beats hold credits while the host stalls");
+    close_credits();
+    $display("eco_close: %0d error closes, %0d beats without strobes", model.error_closes, model.blank_beats);
+  endtask
+
+  // Close a request by an error of the given kind: 0 new segment, 1 zero length, 2 duplicate,
+  // 3 short. The duplicate kind lands segment 0 first.
+  function automatic void error_close(int tag, int kind, int max_beats = 3);
+    case (kind)
+      0: plan(tag, model.count[tag] - 1, random_len(max_beats), -1, syndrome_for(tag));
+      1: plan(tag, 0, 0, $urandom_range(3, 1), syndrome_for(tag));
+      2: begin
+        plan(tag, 0, random_len(1));
+        plan(tag, 0, random_len(max_beats), -1, syndrome_for(tag));
+      end
+      default: plan(tag, 0, 64 * max_beats + 64, $urandom_range(max_beats, 1), syndrome_for(tag));
+    endcase
+  endfunction
+
+  // Rounds 0 and 1: three requests per class closed newest first. Rounds 2 and 3: round robin
+  // over classes whose heads closed by an error.
+  task automatic run_eco_order();
+    int oldest[8];
+    int middle[8];
+    int newest[8];
+    int seen[8][$];
+    int first;
+
+    $display("eco_order: error completions behind older requests of their class, then round robin");
+    expect_tready_high = 1;
+    for (int round = 0; round < order_rounds; round++) begin
+      cpl_ready_pct = (round == 0) ? 40 : 100;
+      ready_burst = (round == 0) ? 5 : 1;
+      if (round >= 2)
+        cpl_release_cycle = longint'(1) << 60;
+      clear_logs();
+      for (int c = 0; c < class_count; c++) begin
+        if (round < 2) begin
+          oldest[c] = 8 * (3 * round) + c;
+          middle[c] = 8 * (3 * round + 1) + c;
+          newest[c] = 8 * (3 * round + 2) + c;
+        end
+        plan_post(oldest[c], c, 3);
+        if (round < 2) begin
+          plan_post(middle[c], c, 2);
+          plan_post(newest[c], c, 1);
+        end
+      end
+      wait_posts();
+
+      // Round 0 closes every request by an error, round 1 lands the newer ones cleanly.
+      if (round < 2) begin
+        for (int c = 0; c < class_count; c++)
+          if (round == 0)
+            error_close(newest[c], 1);
+          else
+            plan(newest[c], 0, random_len(2));
+        for (int c = 0; c < class_count; c++)
+          if (round == 0)
+            error_close(middle[c], (c % 2) ? 2 : 3);
+          else begin
+            plan(middle[c], 0, random_len(1));
+            plan(middle[c], 1, random_len(1));
+          end
+      end
+      else
+        for (int c = 0; c < class_count; c++)
+          error_close(oldest[(c + 5 * round + 3) % 8], c % 4, 1);
+      wait_responses();
+      wait_cycles(40);
+      if (completion_word.size() != 0)
+        fail("a completion left ahead of an older request of its class");
+
+      if (round < 2)
+        for (int c = 0; c < class_count; c++) begin
+          plan(oldest[c], 1, random_len(2));
+          error_close(oldest[c], c % 4);
+        end
+      else begin
+        clear_logs();
+        cpl_release_cycle = cycle + 2;
+      end
+      wait_idle();
+      host_ready();
+
+      if (round < 2) begin
+        foreach (seen[c])
+          seen[c].delete();
+        foreach (completion_word[i])
+          seen[completion_word[i][9:7]].push_back(completion_word[i][6:0]);
+        for (int c = 0; c < class_count; c++) begin
+          if (seen[c].size() != 3 || seen[c][0] != oldest[c] || seen[c][1] != middle[c] || seen[c][2] != newest[c])
+            fail($sformatf("class %0d: completions out of post order after error closes", c));
+          if (!completion_error(oldest[c]) || completion_error(middle[c]) == round ||
+              completion_error(newest[c]) == round)
+            fail($sformatf("class %0d: error bits of the completions do not follow their closes", c));
+        end
+      end
+      else begin
+        first = completion_class(0);
+        for (int i = 1; i < class_count; i++)
+          if (completion_class(i) != (first + i) % 8)
+            fail($sformatf("round robin: completion %0d from class %0d after class %0d", i, completion_class(i), first));
+      end
+    end
+
+    $display("eco_order: an error completion and a post of its class in one cycle");
+    for (int c = 0; c < class_count; c++) begin
+      int tag;
+      int other;
+      longint at;
+      tag = middle[c];
+      other = (c % 2) ? tag : newest[c];
+      cpl_release_cycle = longint'(1) << 60;
+      plan_post(tag, c, 2);
+      wait_posts();
+      error_close(tag, c % 4);
+      while (!cpl_valid)
+        @(posedge clk);
+      wait_cycles(3);
+      at = cycle + 3;
+      clear_logs();
+      cpl_release_cycle = at;
+      plan_post(other, c, 1, at);
+      while (completion_cycle.size() == 0 || header_cycle[other] < at)
+        @(posedge clk);
+      if (completion_cycle[0] != at || header_cycle[other] != at)
+        fail($sformatf("class %0d: error completion and post not in one cycle", c));
+      cpl_release_cycle = -1;
+      wait_cycles(2);
+      plan(other, 0, random_len(1));
+      wait_idle();
+      if (model.tag_open(other) || latest_error(other))
+        fail($sformatf("class %0d: tag %0d posted during an error completion did not complete cleanly", c, other));
+    end
+  endtask
+
+  task automatic run_eco_latency();
+    int tags[$];
+    int measured;
+    $display("eco_latency: error responses one at a time into an idle unit");
+    expect_tready_high = 1;
+    latency_run = 1;
+    for (int i = 0; i < latency_steps * 4 / 5; i++) begin
+      tags.push_back(3 * i + 2);
+      plan_post(3 * i + 2, i % 8, 2);
+    end
+    wait_posts();
+    measured = 0;
+
+    // every fourth step lands segment 0 for the duplicate that follows it
+    for (int step = 0; step <= latency_steps; step++) begin
+      int i;
+      i = step - (step + 2) / 5;
+      wait_idle();
+      if (step == latency_steps)
+        break;
+      if (step % 5 == 2)
+        plan(tags[i], 0, random_len(1));
+      else
+        case (i % 4)
+          0: plan(tags[i], 1, (i < 16) ? random_len(1) : random_len(16), -1, syndrome_for(tags[i]));
+          1: plan(tags[i], 1, 0, 1 + i % 3, syndrome_for(tags[i]));
+          2: plan(tags[i], 0, (i < 16) ? random_len(1) : random_len(16), -1, syndrome_for(tags[i]));
+          default: plan(tags[i], 1, 64 * 16, $urandom_range(15, 1), syndrome_for(tags[i]));
+        endcase
+      measured++;
+    end
+    $display("FIGURE error_close_latency_cycles %0d", latency_max);
+    if (latency_samples != measured)
+      fail($sformatf("%0d first beats measured of %0d", latency_samples, measured));
+    if (latency_max > LATENCY_LIMIT)
+      fail($sformatf("error close latency %0d cycles, at most %0d allowed", latency_max, LATENCY_LIMIT));
+    latency_run = 0;
+    foreach (tags[i])
+      if (model.tag_open(tags[i]) || !completion_error(tags[i]))
+        fail($sformatf("tag %0d not closed with its error", tags[i]));
+  endtask
+
+  task automatic run_eco_random();
+    int closes;
+    $display("eco_random: mixed traffic with many syndromes, zero-length responses and duplicates");
+    reset_traffic_profile();
+    traffic.max_len = 768;
+    traffic.max_segments = 12;
+    traffic.syndrome_pct = 25;
+    traffic.zero_pct = 6;
+    traffic.duplicate_pct = 25;
+    traffic.short_pct = 10;
+    traffic.surplus_pct = 8;
+    traffic.late_pct = 25;
+    traffic.running = 1;
+    for (int phase = 0; phase < 4; phase++) begin
+      plc_ready_pct = (phase == 0) ? 100 : 30 + 20 * phase;
+      cpl_ready_pct = (phase % 2) ? 50 : 100;
+      ready_burst = (phase >= 2) ? 8 : 1;
+      wait_cycles(5000);
+    end
+    host_ready();
+    traffic.stopping = 1;
+    closes = model.error_closes;
+    $display("eco_random: %0d error closes, %0d beats without strobes", closes, model.blank_beats);
+    if (closes < 200 || model.blank_beats < 50)
+      fail("too few error closes in the random traffic");
+  endtask
+
   // Run control
 
   task automatic finish_run();
@@ -2186,6 +2874,10 @@
       "reset_apb":  run_reset_apb();
       "reset_both": run_reset_both();
       "random":     run_random();
+      "eco_close":  run_eco_close();
+      "eco_order":  run_eco_order();
+      "eco_latency": run_eco_latency();
+      "eco_random": run_eco_random();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/rru_traffic.sv b/tb/rru_traffic.sv
--- a/tb/rru_traffic.sv
+++ b/tb/rru_traffic.sv
@@ -98,6 +98,7 @@
     bit         reserved[TAGS];
     bit [23:0]  next_psn[TAGS];
     bit [23:0]  base[TAGS];
+    bit         syndrome_sent[TAGS];
     int         segments[TAGS];
     int         lengths[TAGS][32];
     int         in_use = 0;
@@ -111,6 +112,7 @@
       for (int t = 0; t < TAGS; t++) begin
         state[t] = FREE;
         reserved[t] = 0;
+        syndrome_sent[t] = 0;
         next_psn[t] = $urandom();
       end
     endfunction
@@ -180,11 +182,12 @@
       if (!running || stopping || in_use >= max_tags || !chance(post_pct))
         return 0;
 
-      // A rejected post: a bad count, or a tag whose request cannot complete before it
+      // A rejected post: a bad count, or a tag whose request cannot complete before it. A
+      // syndrome sent to the tag may have closed its request already.
       if (chance(bad_post_pct)) begin
         tag = random_tag();
         count = chance(50) ? 0 : $urandom_range(63, 33);
-        if (state[tag] == QUEUED || (state[tag] == POSTED && unsent(tag)))
+        if (state[tag] == QUEUED || (state[tag] == POSTED && unsent(tag) && !syndrome_sent[tag]))
           count = $urandom_range(32, 1);
         foreach (offsets[i])
           offsets[i] = $urandom();
@@ -205,6 +208,7 @@
       next_psn[tag] = next_psn[tag] + 24'(count + $urandom_range(1000, 40));
       p = make_post(tag, pick_class(), count, base[tag], key, offsets);
       state[tag] = QUEUED;
+      syndrome_sent[tag] = 0;
       in_use++;
       posts++;
 
@@ -266,6 +270,7 @@
         tag = random_tag();
         r = make_response(tag, next_psn[tag] + 24'($urandom_range(100000, 5000)), random_length(), -1,
                           chance(syndrome_pct) ? $urandom_range(7, 1) : 0);
+        syndrome_sent[tag] |= r.syndrome != 0;
         return 1;
       end
       if (!stopping && chance(zero_pct)) begin
@@ -273,6 +278,7 @@
         tag = random_tag();
         r = make_response(tag, base[tag] + 24'($urandom_range(3)), 0, $urandom_range(3, 1),
                           chance(50) ? $urandom_range(7, 1) : 0);
+        syndrome_sent[tag] |= r.syndrome != 0;
         return 1;
       end
 
@@ -296,6 +302,7 @@
         copy.syndrome = chance(syndrome_pct) ? $urandom_range(7, 1) : 0;
         pool.push_back(copy);
       end
+      syndrome_sent[r.tag] |= r.syndrome != 0;
       return 1;
     endfunction
 
