diff --git a/rtl/original/rru_bank_loop.sv b/rtl/original/rru_bank_loop.sv
index 7b3f833..354f367 100644
--- a/rtl/original/rru_bank_loop.sv
+++ b/rtl/original/rru_bank_loop.sv
@@ -3,7 +3,9 @@
 // above its count, so the request is complete when the row is all ones. The
 // loop cycle reads the row through the 32-way mux, merges the segment bit,
 // takes the verdict, detects completion and writes the row back when a new bit
-// is set. It has the same ports and outputs as the restructured version.
+// is set. A response with a syndrome on an open, incomplete request writes the
+// whole row on its last beat and completes the request there. It has the same
+// ports and outputs as the restructured version.
 module rru_bank_loop
   import rru_pkg::*;
 (
@@ -24,6 +26,7 @@ module rru_bank_loop
   input  logic [TAGS_PER_BANK-1:0]      context_index_onehot,
   input  logic [MAX_SEGMENTS-1:0]       context_segment_onehot,
   input  logic                          context_stale,
+  input  logic                          context_syndrome_error,
 
   // post header in its update cycle
   input  logic                          update_load,
@@ -32,19 +35,25 @@ module rru_bank_loop
 
   output logic                          verdict_stale,
   output logic                          verdict_dup,
+  output logic                          error_close,
   output logic                          done
 );
 
   logic [MAX_SEGMENTS-1:0]  bitmap [TAGS_PER_BANK];
 
   logic [MAX_SEGMENTS-1:0]  current_row;
+  logic                     row_complete;
   logic                     segment_seen;
+  logic [MAX_SEGMENTS-1:0]  landing_row;
   logic [MAX_SEGMENTS-1:0]  merged_row;
   logic                     held_stale;
   logic                     held_dup;
+  logic                     held_close;
   logic                     stale;
   logic                     dup;
+  logic                     closing;
   logic                     landed;
+  logic                     row_write;
   logic [TAGS_PER_BANK-1:0] write_allowed;
   logic [TAGS_PER_BANK-1:0] load;
 
@@ -56,18 +65,26 @@ module rru_bank_loop
     end
   end
 
+  assign row_complete = &current_row;
+
+  // A syndrome merges every bit. The row is only written when the response
+  // lands or closes, and a landing response with a syndrome always closes.
+  assign landing_row = context_segment_onehot | {MAX_SEGMENTS{context_syndrome_error}};
+
   // merge
   assign segment_seen = |(current_row & context_segment_onehot);
-  assign merged_row = current_row | context_segment_onehot;
+  assign merged_row = current_row | landing_row;
 
   // verdict, taken on the first beat
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held_stale <= 1'b0;
       held_dup <= 1'b0;
+      held_close <= 1'b0;
     end else if (context_valid && context_first) begin
       held_stale <= context_stale;
       held_dup <= !context_stale && segment_seen;
+      held_close <= context_syndrome_error && !context_stale && !row_complete;
     end
   end
 
@@ -77,9 +94,14 @@ module rru_bank_loop
   assign verdict_stale = context_valid && !context_zero && stale;
   assign verdict_dup = context_valid && !context_zero && dup;
 
+  // error close, also for zero-length and duplicate responses
+  assign closing = context_first ? context_syndrome_error && !context_stale && !row_complete : held_close;
+  assign error_close = context_valid && closing;
+
   // landing and completion
   assign landed = context_valid && context_last && !context_short && !context_zero && !stale && !dup && !segment_seen;
-  assign done = landed && (&merged_row);
+  assign row_write = landed || (error_close && context_last);
+  assign done = row_write && (&merged_row);
 
   // row write-back
   assign load = update_index_onehot & {TAGS_PER_BANK{update_load}};
@@ -87,7 +109,7 @@ module rru_bank_loop
 
   always_ff @(posedge clk) begin
     for (int index = 0; index < TAGS_PER_BANK; index++) begin
-      if (landed && write_allowed[index]) begin
+      if (row_write && write_allowed[index]) begin
         bitmap[index] <= merged_row;
       end else if (load[index]) begin
         bitmap[index] <= update_row;
diff --git a/rtl/rru_bank.sv b/rtl/rru_bank.sv
index 3392ffd..a6bd4b4 100644
--- a/rtl/rru_bank.sv
+++ b/rtl/rru_bank.sv
@@ -109,6 +109,8 @@ module rru_bank
   logic [SEGMENT_BITS-1:1]    read_segment;
   logic                       verdict_stale;
   logic                       verdict_dup;
+  logic                       error_close;
+  logic                       blank;
   logic                       done;
   logic                       error_seen;
   logic                       error_set;
@@ -266,11 +268,13 @@ module rru_bank
     .context_index_onehot    (context_index_onehot),
     .context_segment_onehot  (context_segment_onehot),
     .context_stale           (context_stale),
+    .context_syndrome_error  (context_syndrome_error),
     .update_load             (update_load),
     .update_index_onehot     (update_index_onehot),
     .update_row              (update_row),
     .verdict_stale           (verdict_stale),
     .verdict_dup             (verdict_dup),
+    .error_close             (error_close),
     .done                    (done)
   );
 
@@ -295,6 +299,10 @@ module rru_bank
     .update_offset   (update_offset)
   );
 
+  // An error close keeps zero-length and duplicate responses, and a duplicate
+  // goes out with no bytes so that its payload is not written again.
+  assign blank = error_close && verdict_dup;
+
   // bank loop register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -305,7 +313,7 @@ module rru_bank
   end
 
   always_ff @(posedge clk) begin
-    loop_drop <= context_valid && (context_zero || verdict_stale || verdict_dup);
+    loop_drop <= context_valid && !error_close && (context_zero || verdict_stale || verdict_dup);
     loop_dup <= verdict_dup;
     loop_stale <= verdict_stale;
     loop_first <= context_first;
@@ -314,7 +322,7 @@ module rru_bank
     loop_error <= done && (error_seen || context_syndrome_error);
     loop_tag <= context_tag;
     loop_beat <= context_beat;
-    loop_bytes <= context_bytes;
+    loop_bytes <= blank ? '0 : context_bytes;
   end
 
   // bank rotate register
diff --git a/rtl/rru_bank_loop.sv b/rtl/rru_bank_loop.sv
index 7bd4aae..97e595f 100644
--- a/rtl/rru_bank_loop.sv
+++ b/rtl/rru_bank_loop.sv
@@ -4,6 +4,8 @@
 // row is read through the 32-way mux in the bank input cycle, and the loop
 // cycle only bypasses the previous landing, merges the segment bit, takes the
 // verdict, detects completion and writes the row back when a new bit is set.
+// A response with a syndrome on an open, incomplete request writes the whole
+// row on its last beat and completes the request there.
 module rru_bank_loop
   import rru_pkg::*;
 (
@@ -22,6 +24,7 @@ module rru_bank_loop
   input  logic [TAGS_PER_BANK-1:0]      context_index_onehot,
   input  logic [MAX_SEGMENTS-1:0]       context_segment_onehot,
   input  logic                          context_stale,
+  input  logic                          context_syndrome_error,
 
   // post header in its update cycle
   input  logic                          update_load,
@@ -30,6 +33,7 @@ module rru_bank_loop
 
   output logic                          verdict_stale,
   output logic                          verdict_dup,
+  output logic                          error_close,
   output logic                          done
 );
 
@@ -38,19 +42,26 @@ module rru_bank_loop
   logic [MAX_SEGMENTS-1:0]  selected_row;
   logic                     update_hit;
   logic [MAX_SEGMENTS-1:0]  preread_row;
+  logic                     preread_complete;
   logic                     same_index;
   logic                     previous_landed;
   logic [MAX_SEGMENTS-1:0]  landed_row;
+  logic                     landed_complete;
 
   logic                     bypass;
   logic [MAX_SEGMENTS-1:0]  current_row;
+  logic                     row_complete;
   logic                     segment_seen;
+  logic [MAX_SEGMENTS-1:0]  landing_row;
   logic [MAX_SEGMENTS-1:0]  merged_row;
   logic                     held_stale;
   logic                     held_dup;
+  logic                     held_close;
   logic                     stale;
   logic                     dup;
+  logic                     closing;
   logic                     landed;
+  logic                     row_write;
   logic [TAGS_PER_BANK-1:0] write_allowed;
   logic [TAGS_PER_BANK-1:0] load;
 
@@ -66,17 +77,21 @@ module rru_bank_loop
   // late beat of an older response sees the freshly loaded row.
   assign update_hit = update_load && |(update_index_onehot & input_index_onehot);
 
+  // The all-ones test of each row source is registered beside it, so the
+  // close decision in the loop cycle waits for one mux and not a 32-bit AND.
   always_ff @(posedge clk) begin
     preread_row <= update_hit ? update_row : selected_row;
+    preread_complete <= &(update_hit ? update_row : selected_row);
     same_index <= |(input_index_onehot & context_index_onehot);
     landed_row <= merged_row;
+    landed_complete <= &merged_row;
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       previous_landed <= 1'b0;
     end else begin
-      previous_landed <= landed;
+      previous_landed <= row_write;
     end
   end
 
@@ -85,19 +100,26 @@ module rru_bank_loop
   // which is stale anyway. So the bypass needs no header term.
   assign bypass = previous_landed && same_index;
   assign current_row = bypass ? landed_row : preread_row;
+  assign row_complete = bypass ? landed_complete : preread_complete;
+
+  // A syndrome merges every bit. The row is only written when the response
+  // lands or closes, and a landing response with a syndrome always closes.
+  assign landing_row = context_segment_onehot | {MAX_SEGMENTS{context_syndrome_error}};
 
   // merge
   assign segment_seen = |(current_row & context_segment_onehot);
-  assign merged_row = current_row | context_segment_onehot;
+  assign merged_row = current_row | landing_row;
 
   // verdict, taken on the first beat
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held_stale <= 1'b0;
       held_dup <= 1'b0;
+      held_close <= 1'b0;
     end else if (context_valid && context_first) begin
       held_stale <= context_stale;
       held_dup <= !context_stale && segment_seen;
+      held_close <= context_syndrome_error && !context_stale && !row_complete;
     end
   end
 
@@ -107,9 +129,14 @@ module rru_bank_loop
   assign verdict_stale = context_valid && !context_zero && stale;
   assign verdict_dup = context_valid && !context_zero && dup;
 
+  // error close, also for zero-length and duplicate responses
+  assign closing = context_first ? context_syndrome_error && !context_stale && !row_complete : held_close;
+  assign error_close = context_valid && closing;
+
   // landing and completion
   assign landed = context_valid && context_last && !context_short && !context_zero && !stale && !dup && !segment_seen;
-  assign done = landed && (&merged_row);
+  assign row_write = landed || (error_close && context_last);
+  assign done = row_write && (&merged_row);
 
   // row write-back
   assign load = update_index_onehot & {TAGS_PER_BANK{update_load}};
@@ -117,7 +144,7 @@ module rru_bank_loop
 
   always_ff @(posedge clk) begin
     for (int index = 0; index < TAGS_PER_BANK; index++) begin
-      if (landed && write_allowed[index]) begin
+      if (row_write && write_allowed[index]) begin
         bitmap[index] <= merged_row;
       end else if (load[index]) begin
         bitmap[index] <= update_row;
