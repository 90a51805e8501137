diff --git a/doc/interface.rst b/doc/interface.rst
index 21ade2c..7d42eac 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -3,10 +3,11 @@ Loei-LVX interface
 
 Loei-LVX turns Arrow-style list columns into rows. A job names up to three
 list columns (lists 0 to 2) that share one parent column. Every parent gives
-as many output rows as its longest configured list has elements, and every
-output row has four columns, one for each gather lane. This document gives
-what is seen at the ports and registers of ``lvx_top`` and of the partition
-``lvx_gather``, closely enough to build a checker from it.
+as many output rows as its longest configured list has elements, or its
+shortest under the zip rule of ``CTRL``, and every output row has four
+columns, one for each gather lane. This document gives what is seen at the
+ports and registers of ``lvx_top`` and of the partition ``lvx_gather``,
+closely enough to build a checker from it.
 
 Clocks and resets
 -----------------
@@ -106,7 +107,7 @@ addresses not listed.
 Address  Name         Kind  Fields
 =======  ===========  ====  ==============================================
 0x00     ``CTRL``     RW    bit 0 ``START`` (write 1 to start a job, reads
-                            0); bit 1 reserved for the zip rule, reads 0
+                            0), bit 1 ``ZIP`` (shortest-list rule)
 0x04     ``STATUS``   RO    bit 0 ``BUSY``, bit 1 ``DONE``, bit 2
                             ``ORDER_ERR``, bit 3 ``OFFSET_ERR``, bit 4
                             ``OVERFLOW``
@@ -139,6 +140,13 @@ has been issued and every tile of the job has been taken in and released,
 ``BUSY`` falls and ``DONE`` rises in the same cycle. Status bits are sticky
 until the next start.
 
+``ZIP`` selects the count rule of section Lengths and rows. Every write to
+``CTRL`` stores bit 1, also while ``BUSY`` is 1, and a read returns the bit
+last written. The job takes bit 1 of the write that carries its ``START``,
+so a write of 3 starts a job under the shortest-list rule and a write of 1
+starts one under the longest-list rule, whatever ``ZIP`` held before. A
+write while ``BUSY`` is 1 leaves the running job's rule as it was.
+
 A register write and the job's own update of ``STATUS`` or ``BEATS`` never
 meet, because those registers are read-only. A read returns the value of the
 cycle in which the core performs it.
@@ -180,9 +188,14 @@ Lengths and rows
 ----------------
 
 For parent p, ``len_i = off_i[p+1] - off_i[p]`` for each configured list and
-``count = max(len_0, ..., len_{L-1})``. A parent of count 0 gives no rows and
-is left out. A parent of count c gives rows at positions 0 to c-1, in order.
-The rows of the job are the rows of parent 0, then parent 1, and so on.
+``count = max(len_0, ..., len_{L-1})``. When the job's ``ZIP`` is set,
+``count = min(len_0, ..., len_{L-1})`` instead, and the elements of a list
+past the count are skipped. A parent of count 0 gives no rows and is left
+out. Under ``ZIP`` that is every parent with an empty configured list. A
+parent of count c gives rows at positions 0 to c-1, in order. The rows of
+the job are the rows of parent 0, then parent 1, and so on. Under either
+rule child rows count from the job's first offset, and a ``CHILDi`` lane
+takes every tile of its column (section Column loads).
 
 Row (p, q) of the job has, in the column of lane k, for the lane mode of the
 current pass:
diff --git a/model/lvx_ref_pkg.sv b/model/lvx_ref_pkg.sv
index edd6c36..6974200 100644
--- a/model/lvx_ref_pkg.sv
+++ b/model/lvx_ref_pkg.sv
@@ -65,6 +65,7 @@ package lvx_ref_pkg;
     lvx_offsets offsets[LISTS];
     lvx_column columns[PASSES][LANES];
     bit order_fault;
+    bit zip;
     string name;
 
     function new();
@@ -72,6 +73,7 @@ package lvx_ref_pkg;
       list_field = 1;
       passes = 1;
       order_fault = 0;
+      zip = 0;
       name = "";
       foreach (modes[p]) modes[p] = '0;
       foreach (offsets[i]) offsets[i] = new();
@@ -102,6 +104,15 @@ package lvx_ref_pkg;
       return top;
     endfunction
 
+    // Count of a parent from its lengths: the longest list, or the shortest under the zip rule
+    function int unsigned count_of(int unsigned lengths[LISTS]);
+      int unsigned count;
+      count = lengths[0];
+      for (int unsigned i = 1; i < lists(); i++)
+        if (zip ? lengths[i] < count : lengths[i] > count) count = lengths[i];
+      return count;
+    endfunction
+
     function int unsigned first_offset(int unsigned list);
       lvx_offsets sent;
       sent = offsets[list];
@@ -120,16 +131,15 @@ package lvx_ref_pkg;
         top[i] = sent.values[0];
       end
       for (int unsigned p = 0; p < parents; p++) begin
-        int unsigned count;
-        count = 0;
+        int unsigned lengths[LISTS];
         for (int unsigned i = 0; i < lists(); i++) begin
           lvx_offsets sent;
           sent = offsets[i];
           previous[i] = top[i];
           if (sent.values[p + 1] > top[i]) top[i] = sent.values[p + 1];
-          if (top[i] - previous[i] > count) count = top[i] - previous[i];
+          lengths[i] = top[i] - previous[i];
         end
-        rows += count;
+        rows += count_of(lengths);
       end
       return rows;
     endfunction
@@ -337,12 +347,13 @@ package lvx_ref_pkg;
     // Rows of the job, parents of count 0 left out
     for (int unsigned p = 0; p < job.parents; p++) begin
       int unsigned count;
-      count = 0;
+      int unsigned lengths[LISTS];
       for (int unsigned i = 0; i < lists; i++) begin
         lvx_offsets kept;
         kept = clamped[i];
-        if (kept.values[p + 1] - kept.values[p] > count) count = kept.values[p + 1] - kept.values[p];
+        lengths[i] = kept.values[p + 1] - kept.values[p];
       end
+      count = job.count_of(lengths);
       for (int unsigned q = 0; q < count; q++) begin
         parent_of.push_back(p);
         position_of.push_back(q);
diff --git a/rtl/lvx_front.sv b/rtl/lvx_front.sv
index f1e3704..758dbbe 100644
--- a/rtl/lvx_front.sv
+++ b/rtl/lvx_front.sv
@@ -68,6 +68,7 @@ module lvx_front (
   logic [2:0][31:0]            clamp_value;
   logic                        ring_write;
   logic [7:0]                  ring_address;
+  logic                        job_zip;
 
   // Registers hold 16 bits at most
   assign reg_rdata[31:16] = '0;
@@ -119,6 +120,7 @@ module lvx_front (
     .job_start   (job_start),
     .job_parents (job_parents),
     .job_lists   (job_lists),
+    .job_zip     (job_zip),
     .job_passes  (job_passes),
     .job_modes   (job_modes),
     .job_done    (job_done),
@@ -163,6 +165,7 @@ module lvx_front (
     .replay         (replay),
     .job_parents    (job_parents),
     .job_lists      (job_lists),
+    .job_zip        (job_zip),
     .stage_head     (stage_head),
     .head_valid     (head_valid),
     .base           (base),
diff --git a/rtl/lvx_length.sv b/rtl/lvx_length.sv
index ed10b32..321c92d 100644
--- a/rtl/lvx_length.sv
+++ b/rtl/lvx_length.sv
@@ -14,6 +14,7 @@ module lvx_length (
   input  logic                   replay,
   input  logic [15:0]            job_parents,
   input  logic [1:0]             job_lists,
+  input  logic                   job_zip,
   input  logic [2:0][3:0][31:0]  stage_head,
   input  logic [2:0]             head_valid,
   input  logic [2:0][31:0]       base,
@@ -139,16 +140,17 @@ module lvx_length (
     end
   end
 
-  // Count rule: the longest configured list. The lengths are clamped to 31
-  // and compared in pairs for the queue's short count, and the one parent
-  // that may take a long-count register has its lengths compared at full
-  // width below. The same rule gives the thermometer code up to 9 that the
-  // assigner takes (bit t-1 set for a count of t or more), the drop test and
-  // the long test, from each list's length beside the compares. A list that
-  // is not configured takes no part. Each list's terms of these three (a
-  // length of t or more, of 31 or more, and one other than 0) are nets of
-  // their own, so that the zip-rule ECO can turn each OR over the lists
-  // into an AND.
+  // Count rule: the longest configured list, or the shortest under job_zip.
+  // The lengths are clamped to 31 and compared in pairs for the queue's
+  // short count, and the one parent that may take a long-count register has
+  // its lengths compared at full width below. The same rule gives the
+  // thermometer code up to 9 that the assigner takes (bit t-1 set for a
+  // count of t or more), the drop test and the long test, from each list's
+  // length beside the compares. Each of these three takes its term (a length
+  // of t or more, of 31 or more, and one other than 0) from any configured
+  // list, or from every configured list under job_zip, so that a parent
+  // with an empty configured list is then dropped. A list that is not
+  // configured takes no part.
   always_comb begin
     for (int position = 0; position < 4; position++) begin
       logic [2:0][31:0] taking;
@@ -170,12 +172,14 @@ module lvx_length (
         for (int list = 0; list < 3; list++) begin
           reach[list] = list_reach[position][list][t-1];
         end
-        code[position][t-1] = |reach;
+        code[position][t-1] = job_zip ? &(reach | ~configured) : |reach;
       end
 
-      short_above[position][0] = clamped[1] > clamped[0];
-      short_above[position][1] = clamped[2] > clamped[0];
-      short_above[position][2] = clamped[2] > clamped[1];
+      // Under job_zip each compare is inverted, and a list that is not
+      // configured never wins
+      short_above[position][0] = configured[1] && ((clamped[1] > clamped[0]) ^ job_zip);
+      short_above[position][1] = configured[2] && ((clamped[2] > clamped[0]) ^ job_zip);
+      short_above[position][2] = configured[2] && (!configured[1] || ((clamped[2] > clamped[1]) ^ job_zip));
       if (short_above[position][1] && short_above[position][2]) begin
         short_count[position] = clamped[2];
       end else if (short_above[position][0]) begin
@@ -183,13 +187,17 @@ module lvx_length (
       end else begin
         short_count[position] = clamped[0];
       end
-      candidate[position] = has_parent[position] && pending[position] && (|list_rows[position]);
-      long[position] = (|list_full[position]) && candidate[position];
+      candidate[position] = has_parent[position] && pending[position]
+                            && (job_zip ? &(list_rows[position] | ~configured) : |list_rows[position]);
+      long[position] = (job_zip ? &(list_full[position] | ~configured) : |list_full[position])
+                       && candidate[position];
 
       // A length of 31 or more needs the offsets to differ above bit 4, or
       // to be 0 and 31 below it. This test needs neither the subtraction
       // nor the drop test, so it can limit the pushes early, and it holds
-      // for every long parent. Such a parent is never dropped.
+      // for every long parent. Under job_zip it stays as it is, since the
+      // shortest list is no longer than any other: a parent that passes
+      // may then be dropped, and the done mask passes it.
       for (int list = 0; list < 3; list++) begin
         list_long[position][list] = configured[list]
                                     && (stage_head[list][position][31:5] != lower[list][position][31:5]
@@ -220,9 +228,9 @@ module lvx_length (
       end
     end
 
-    above[0] = taking[1] > taking[0];
-    above[1] = taking[2] > taking[0];
-    above[2] = taking[2] > taking[1];
+    above[0] = configured[1] && ((taking[1] > taking[0]) ^ job_zip);
+    above[1] = configured[2] && ((taking[2] > taking[0]) ^ job_zip);
+    above[2] = configured[2] && (!configured[1] || ((taking[2] > taking[1]) ^ job_zip));
     if (above[1] && above[2]) begin
       full_count = taking[2];
     end else if (above[0]) begin
diff --git a/rtl/lvx_regfile.sv b/rtl/lvx_regfile.sv
index 70e141a..ba7749f 100644
--- a/rtl/lvx_regfile.sv
+++ b/rtl/lvx_regfile.sv
@@ -12,6 +12,7 @@ module lvx_regfile
   output logic        job_start,
   output logic [15:0] job_parents,
   output logic [1:0]  job_lists,
+  output logic        job_zip,
   output logic [2:0]  job_passes,
   output logic [63:0] job_modes,
   input  logic        job_done,
@@ -35,6 +36,7 @@ module lvx_regfile
   logic [1:0]            lists;
   logic [1:0]            extra_passes;
   logic [3:0][15:0]      modes;
+  logic                  zip;
   logic                  busy;
   logic                  done;
   logic                  order_flag;
@@ -85,8 +87,10 @@ module lvx_regfile
       lists <= 2'd1;
       extra_passes <= 2'd0;
       modes <= '0;
+      zip <= 1'b0;
     end else if (write) begin
       case (access_index)
+        INDEX_CTRL: zip <= access_data[1];
         INDEX_PARENTS: parents <= access_data;
         INDEX_JOB: begin
           lists <= access_data[1:0];
@@ -109,6 +113,7 @@ module lvx_regfile
       job_lists <= 2'd1;
       job_extra_passes <= 2'd0;
       job_lane_modes <= '0;
+      job_zip <= 1'b0;
     end else begin
       job_start <= start;
       if (start) begin
@@ -116,6 +121,8 @@ module lvx_regfile
         job_lists <= lists_used;
         job_extra_passes <= extra_passes;
         job_lane_modes <= lane_modes;
+        // START comes only with a CTRL write, whose bit 1 the job takes
+        job_zip <= access_data[1];
       end
     end
   end
@@ -173,6 +180,7 @@ module lvx_regfile
   // count only at job_start, so BEATS reads 0 until the next job starts.
   always_comb begin
     case (access_index)
+      INDEX_CTRL: read_data = {14'd0, zip, 1'b0};
       INDEX_STATUS: read_data = {11'd0, overflow, offset_flag, order_flag, done, busy};
       INDEX_PARENTS: read_data = parents;
       INDEX_JOB: read_data = {10'd0, extra_passes, 2'd0, lists};
diff --git a/tb/README.rst b/tb/README.rst
index e7e3241..1804f7e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,8 +4,8 @@ Loei-LVX testbench
 The testbench drives ``lvx_top`` through its ports only and checks every
 output against the reference model in ``model/lvx_ref_pkg.sv``. Both were
 written from the interface document alone. The model takes a job (parent
-count, lists, passes, lane modes, offsets and the column each lane loads in
-each pass) and gives the rows of every pass, the pieces that bank
+count, lists, zip rule, passes, lane modes, offsets and the column each lane
+loads in each pass) and gives the rows of every pass, the pieces that bank
 conflicts and far tiles split them into, the ``STATUS`` bits and ``BEATS``.
 
 Structure
@@ -175,7 +175,9 @@ Every run starts with the model's hand-worked cases and ends with
 ``BENCH PASS`` or ``BENCH FAIL``. A run is chosen with ``+test=NAME``.
 ``+seed=N`` seeds the random source, ``+time_limit_us=T`` moves the watchdog
 (200 us by default) and ``+trace`` prints every beat with its cycle, and
-every offset beat.
+every offset beat. ``+zip=1`` runs every job of a run under the
+shortest-list rule. The bench writes each job's rule in bit 1 of the
+``CTRL`` write that starts it.
 
 =================  ==============================================  ============
 Run                Cases                                           Findings
@@ -305,8 +307,21 @@ Run                Cases                                           Findings
                    order, gaps and whole tiles; random offset
                    gaps; random or slow ``row_stop``; run with
                    ``+seed=1`` and ``+seed=2``
+``zip``            the shortest-list rule at every count from 0    none
+                   to 9 and above 31, in one to three lists;
+                   parents with one list empty and another not,
+                   all empty or partly empty, under both rules;
+                   replays of two and three passes, one with
+                   every parent dropped; the rule changing
+                   between back-to-back jobs; a ``START`` write
+                   whose bit 1 differs from the stored bit; a
+                   ``CTRL`` write while ``BUSY`` that changes bit
+                   1 for the next job only
 =================  ==============================================  ============
 
+The ``wide`` run ends with the ``zip`` cases, because sign-off takes
+twelve runs at most. ``+test=zip`` runs them alone.
+
 The ``protocol`` run repeats some shapes of ``sparse`` and ``multipass`` on
 purpose, because the protocol models fix the decoder pacing and the buffer
 that each case starts in. Its watermark case holds back the last beat of
diff --git a/tb/lvx_model_check.sv b/tb/lvx_model_check.sv
index beff948..34cd8f2 100644
--- a/tb/lvx_model_check.sv
+++ b/tb/lvx_model_check.sv
@@ -225,6 +225,25 @@ package lvx_model_check_pkg;
     expect_cell("lists-0", result, 2, 0, 0, 1);
     expect_cell("lists-0", result, 2, 1, 2002, 0);
 
+    // Shortest-list rule: counts 2, 4 and 0, the third parent dropped
+    lengths = {2, 4, 0};
+    lengths1 = {12, 4, 3};
+    job = sized_job("zip", 2, 1, lengths, lengths1);
+    job.zip = 1;
+    job.modes[0] = modes(MODE_CHILD0, MODE_CHILD1, MODE_POSITION, MODE_PARENT);
+    counting_columns(job);
+    result = predict(job);
+    expect_masks("zip", result, 0, '{8'h3F});
+    expect_cell("zip", result, 1, 1, 2001, 0);
+    expect_cell("zip", result, 2, 0, 1002, 0);
+    expect_cell("zip", result, 2, 1, 2012, 0);
+    expect_cell("zip", result, 5, 2, 3, 0);
+    expect_cell("zip", result, 5, 3, 4001, 0);
+    if (job.job_rows() != 6) fail($sformatf("model check zip: %0d rows, expected 6", job.job_rows()));
+    if (job.column_rows(0, 1) != 19) fail("model check zip: lane 1 should take all 19 rows of list 1");
+    job.zip = 0;
+    if (job.job_rows() != 19) fail($sformatf("model check zip: %0d rows under the longest list, expected 19", job.job_rows()));
+
     if (errors == errors_before) note("reference model agrees with the hand-worked cases");
   endfunction
 
diff --git a/tb/lvx_tb.sv b/tb/lvx_tb.sv
index 73948e6..d2977df 100644
--- a/tb/lvx_tb.sv
+++ b/tb/lvx_tb.sv
@@ -134,6 +134,7 @@ module lvx_tb;
   // Run control
   string test;
   int unsigned seed;
+  int unsigned zip_rule;
   lvx_random random;
   bit checks_on;
 
@@ -146,6 +147,7 @@ module lvx_tb;
     checks_on = 0;
     if (!$value$plusargs("test=%s", test)) test = "basic";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("zip=%d", zip_rule)) zip_rule = 0;
     if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
     random = new(64'(seed));
     #(0.2ns);
@@ -300,7 +302,8 @@ module lvx_tb;
     u_checker.job_started(launch.index);
     u_decoder.job_started(launch.index);
     u_offsets.job_started(launch.index, !launch.expected.refused);
-    u_host.write(ADDR_CTRL, 32'h1);
+    u_host.write(ADDR_CTRL, start_value(launch.job));
+    shadow[ADDR_CTRL[7:2]] = start_value(launch.job) & 32'h2;
   endtask
 
   // Poll STATUS until the job is done, then check STATUS and BEATS
@@ -372,9 +375,12 @@ module lvx_tb;
 
   function automatic void summary(lvx_job job);
     int unsigned rows;
+    string rule;
     rows = job.job_rows();
-    note($sformatf("job %s: %0d parents, %0d lists, %0d passes, %0d rows, %0d beats", job.name, job.parents,
-                   job.lists(), job.passes, rows, (rows + SLOTS - 1) / SLOTS));
+    rule = "";
+    if (job.zip) rule = ", shortest list";
+    note($sformatf("job %s: %0d parents, %0d lists, %0d passes, %0d rows, %0d beats%s", job.name, job.parents,
+                   job.lists(), job.passes, rows, (rows + SLOTS - 1) / SLOTS, rule));
   endfunction
 
   // Cycles from the first to the last beat of one pass of the last finished job
@@ -424,7 +430,7 @@ module lvx_tb;
     u_host.read_expect(ADDR_JOB, 32'h0000_0033, "JOB fields");
     for (int unsigned p = 0; p < PASSES; p++)
       u_host.read_expect(ADDR_MODE0 + 8'(4 * p), 32'h0000_FFFF ^ 32'(p << 8), "MODE field");
-    u_host.read_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
+    u_host.read_expect(ADDR_CTRL, 32'h2, "CTRL keeps bit 1, START reads 0");
     u_host.read_expect(ADDR_STATUS, 32'h0, "STATUS is read-only");
     u_host.read_expect(ADDR_BEATS, 32'h0, "BEATS is read-only");
     u_host.read_expect(8'h24, 32'h0, "unlisted address");
@@ -436,6 +442,7 @@ module lvx_tb;
     u_host.read_expect(ADDR_JOB, 32'h0000_0022, "JOB");
     shadow[ADDR_PARENTS[7:2]] = 32'h5A5A;
     shadow[ADDR_JOB[7:2]] = 32'h22;
+    shadow[ADDR_CTRL[7:2]] = 32'h2;
     for (int unsigned p = 0; p < PASSES; p++) shadow[6'(ADDR_MODE0 >> 2) + 6'(p)] = 32'h0000_FFFF ^ 32'(p << 8);
     u_host.read_expect(ADDR_STATUS, 32'h0, "STATUS before any job");
   endtask
@@ -1299,7 +1306,7 @@ module lvx_tb;
         u_offsets.job_started(launch.index, 1);
         fork
           begin
-            if (kind == 0) u_host.access(1, ADDR_CTRL, 32'h1, result);
+            if (kind == 0) u_host.access(1, ADDR_CTRL, start_value(job), result);
             else u_host.access(0, ADDR_PARENTS, '0, result);
           end
           begin
@@ -1923,6 +1930,177 @@ module lvx_tb;
     u_decoder.idle_percent = 0;
   endtask
 
+  // zip: the shortest-list rule beside the longest-list rule
+
+  // Lists whose shortest length is given, the others up to spread longer.
+  // Queues are separate, as in the model, since Verilator 5.046 loses
+  // pushes onto an indexed array element.
+  function automatic lvx_job zip_job(string name, int unsigned list_field, int unsigned passes, bit zip,
+                                     input int unsigned shortest[$], int unsigned spread);
+    lvx_job job;
+    int unsigned lengths0[$];
+    int unsigned lengths1[$];
+    int unsigned lengths2[$];
+    job = new_job(name, shortest.size(), list_field, passes);
+    job.zip = zip;
+    foreach (shortest[p]) begin
+      int unsigned low;
+      int unsigned longer[3];
+      low = random.below(job.lists());
+      foreach (longer[i]) longer[i] = (i == low) ? shortest[p] : shortest[p] + random.below(spread + 1);
+      lengths0.push_back(longer[0]);
+      lengths1.push_back(longer[1]);
+      lengths2.push_back(longer[2]);
+    end
+    set_lengths(job, 0, random.range(0, 2000), lengths0);
+    if (job.lists() > 1) set_lengths(job, 1, random.range(0, 2000), lengths1);
+    if (job.lists() > 2) set_lengths(job, 2, random.range(0, 2000), lengths2);
+    return job;
+  endfunction
+
+  function automatic logic [15:0] zip_modes(int unsigned list_field);
+    case (list_field)
+      1: return modes(MODE_CHILD0, MODE_POSITION, MODE_PARENT, MODE_CHILD0);
+      2: return modes(MODE_CHILD0, MODE_CHILD1, MODE_POSITION, MODE_PARENT);
+      default: return modes(MODE_CHILD0, MODE_CHILD1, MODE_CHILD2, MODE_POSITION);
+    endcase
+  endfunction
+
+  // A job that waits on its tiles while the host writes CTRL
+  task automatic zip_busy_write(lvx_job job, logic [31:0] value);
+    lvx_launch launch;
+    logic [31:0] status;
+    launch = queue_plain(job);
+    configure(job);
+    u_decoder.paused = 1;
+    start_job(launch);
+    u_host.write(ADDR_CTRL, value);
+    u_host.read_expect(ADDR_CTRL, value & 32'h2, $sformatf("%s: CTRL written while busy", job.name));
+    u_host.read(ADDR_STATUS, status);
+    if (status !== 32'h1) fail($sformatf("%s: STATUS is 0x%08h after a CTRL write while busy, expected 0x1", job.name, status));
+    shadow[ADDR_CTRL[7:2]] = value & 32'h2;
+    u_decoder.paused = 0;
+    wait_job(launch);
+  endtask
+
+  // START in a write whose bit 1 differs from the stored bit
+  task automatic zip_start_over(lvx_job job);
+    lvx_launch launch;
+    launch = queue_plain(job);
+    configure(job);
+    u_host.write(ADDR_CTRL, job.zip ? 32'h0 : 32'h2);
+    u_host.read_expect(ADDR_CTRL, job.zip ? 32'h0 : 32'h2, $sformatf("%s: CTRL before START", job.name));
+    start_job(launch);
+    u_host.read_expect(ADDR_CTRL, start_value(job) & 32'h2, $sformatf("%s: CTRL after START", job.name));
+    wait_job(launch);
+  endtask
+
+  task automatic test_zip();
+    lvx_job jobs[$];
+    lvx_job job;
+    int unsigned shortest[$];
+    int unsigned lengths[$];
+    int unsigned lengths1[$];
+    int unsigned lengths2[$];
+
+    // Every count from 0 to 9, and counts above 8 and above 31, in one to three lists
+    for (int unsigned list_field = 1; list_field <= 3; list_field++) begin
+      shortest = {};
+      for (int unsigned p = 0; p < 60; p++) shortest.push_back(p < 40 ? p % 10 : random.range(9, 45));
+      job = zip_job($sformatf("zip-counts-%0d", list_field), list_field, 1, 1, shortest, 12);
+      job.modes[0] = zip_modes(list_field);
+      jobs.push_back(job);
+    end
+
+    // One list empty beside one that is not, all empty, and partly empty
+    lengths = {};
+    lengths1 = {};
+    lengths2 = {};
+    for (int unsigned p = 0; p < 90; p++) begin
+      case (p % 6)
+        0: begin lengths.push_back(0); lengths1.push_back(random.range(1, 9)); lengths2.push_back(random.range(1, 9)); end
+        1: begin lengths.push_back(random.range(1, 12)); lengths1.push_back(0); lengths2.push_back(random.range(0, 3)); end
+        2: begin lengths.push_back(0); lengths1.push_back(0); lengths2.push_back(0); end
+        3: begin lengths.push_back(random.range(1, 40)); lengths1.push_back(random.range(1, 40)); lengths2.push_back(0); end
+        default: begin lengths.push_back(random.range(1, 6)); lengths1.push_back(random.range(1, 6));
+                       lengths2.push_back(random.range(1, 6)); end
+      endcase
+    end
+    for (int unsigned zip = 0; zip < 2; zip++) begin
+      job = new_job($sformatf("zip-empty-%0d", zip), 90, 3, 1);
+      job.zip = zip;
+      set_lengths(job, 0, 5, lengths);
+      set_lengths(job, 1, 0, lengths1);
+      set_lengths(job, 2, 300, lengths2);
+      job.modes[0] = modes(MODE_CHILD2, MODE_CHILD0, MODE_CHILD1, MODE_PARENT);
+      jobs.push_back(job);
+    end
+    job = new_job("zip-empty-two", 60, 2, 1);
+    job.zip = 1;
+    set_lengths(job, 0, 0, lengths[0:59]);
+    set_lengths(job, 1, 9, lengths1[0:59]);
+    job.modes[0] = modes(MODE_CHILD1, MODE_PARENT, MODE_CHILD0, MODE_POSITION);
+    jobs.push_back(job);
+
+    // Replayed passes, one of them with every parent dropped
+    shortest = {};
+    for (int unsigned p = 0; p < 200; p++) shortest.push_back(random.chance(30) ? 0 : random.range(1, 11));
+    job = zip_job("zip-replay-3", 3, 3, 1, shortest, 6);
+    job.modes[0] = zip_modes(3);
+    job.modes[1] = modes(MODE_PARENT, MODE_CHILD2, MODE_POSITION, MODE_CHILD1);
+    job.modes[2] = modes(MODE_CHILD1, MODE_CHILD0, MODE_PARENT, MODE_CHILD2);
+    jobs.push_back(job);
+    job = zip_job("zip-replay-2", 2, 2, 1, shortest[0:99], 40);
+    job.modes[0] = zip_modes(2);
+    job.modes[1] = modes(MODE_CHILD1, MODE_PARENT, MODE_CHILD0, MODE_POSITION);
+    jobs.push_back(job);
+    shortest = {};
+    for (int unsigned p = 0; p < 50; p++) shortest.push_back(0);
+    job = zip_job("zip-replay-none", 2, 2, 1, shortest, 5);
+    job.modes[0] = zip_modes(2);
+    job.modes[1] = modes(MODE_PARENT, MODE_CHILD1, MODE_NONE, MODE_CHILD0);
+    jobs.push_back(job);
+
+    // The rule changes between back-to-back jobs: with, without, with
+    shortest = {};
+    for (int unsigned p = 0; p < 40; p++) shortest.push_back(random.range(0, 6));
+    for (int unsigned k = 0; k < 4; k++) begin
+      job = zip_job($sformatf("zip-alternate-%0d", k), 2 + k % 2, 1 + k / 2, k % 2 == 0, shortest, 5);
+      job.modes[0] = zip_modes(2 + k % 2);
+      job.modes[1] = modes(MODE_POSITION, MODE_CHILD1, MODE_CHILD0, MODE_PARENT);
+      jobs.push_back(job);
+    end
+
+    foreach (jobs[i]) begin
+      fill_columns(jobs[i], random, 80);
+      summary(jobs[i]);
+    end
+    run_back_to_back(jobs);
+
+    // The job takes bit 1 of its START write, not the bit stored before it
+    for (int unsigned zip = 0; zip < 2; zip++) begin
+      job = zip_job($sformatf("zip-same-write-%0d", zip), 3, 1, zip, shortest, 4);
+      job.modes[0] = zip_modes(3);
+      fill_columns(job, random, 80);
+      summary(job);
+      zip_start_over(job);
+    end
+
+    // A CTRL write while BUSY changes the stored bit and not the running job
+    for (int unsigned zip = 0; zip < 2; zip++) begin
+      job = zip_job($sformatf("zip-busy-write-%0d", zip), 2, 1, zip, shortest, 4);
+      job.modes[0] = zip_modes(2);
+      fill_columns(job, random, 80);
+      summary(job);
+      zip_busy_write(job, zip ? 32'h1 : 32'h3);
+      job = zip_job($sformatf("zip-after-busy-%0d", zip), 2, 1, !zip, shortest, 4);
+      job.modes[0] = zip_modes(2);
+      fill_columns(job, random, 80);
+      summary(job);
+      run_job(job);
+    end
+  endtask
+
   // Each test runs in a process of its own, which keeps the generated code in small functions
   bit test_go;
   bit test_done;
@@ -2008,6 +2186,8 @@ module lvx_tb;
     wait (test_go);
     if (test == "wide") begin
       test_wide();
+      // The zip cases run here too, since sign-off takes twelve runs at most
+      test_zip();
       test_done = 1;
     end
   end
@@ -2020,6 +2200,14 @@ module lvx_tb;
     end
   end
 
+  initial begin
+    wait (test_go);
+    if (test == "zip") begin
+      test_zip();
+      test_done = 1;
+    end
+  end
+
   // Main sequence
   initial begin
     shadow_reset();
@@ -2035,8 +2223,11 @@ module lvx_tb;
     set_checks(1);
     note($sformatf("test %s, seed %0d", test, seed));
     lvx_model_check_pkg::run();
+    zip_default = zip_rule != 0;
+    if (zip_default) note("every job under the shortest-list rule");
 
-    if (!(test inside {"basic", "workload", "rates", "sparse", "stop", "multipass", "errors", "resets", "random", "protocol", "wide"})) begin
+    if (!(test inside {"basic", "workload", "rates", "sparse", "stop", "multipass", "errors", "resets", "random", "protocol", "wide",
+                       "zip"})) begin
       fail($sformatf("unknown test %s", test));
       test_done = 1;
     end
diff --git a/tb/lvx_tb_pkg.sv b/tb/lvx_tb_pkg.sv
index 37dc543..2bafcf2 100644
--- a/tb/lvx_tb_pkg.sv
+++ b/tb/lvx_tb_pkg.sv
@@ -25,6 +25,9 @@ package lvx_tb_pkg;
   int unsigned errors = 0;
   int unsigned error_limit = 12;
 
+  // Zip rule of every job built from here on (+zip)
+  bit zip_default = 0;
+
   function automatic void fail(string message);
     errors++;
     if (errors > error_limit) return;
@@ -131,9 +134,15 @@ package lvx_tb_pkg;
     job.parents = parents;
     job.list_field = list_field;
     job.passes = passes;
+    job.zip = zip_default;
     return job;
   endfunction
 
+  // The job's CTRL write: START with the job's zip rule in bit 1
+  function automatic logic [31:0] start_value(lvx_job job);
+    return {30'd0, job.zip, 1'b1};
+  endfunction
+
   // Offsets of one list from its lengths, starting at base
   function automatic void set_lengths(lvx_job job, int unsigned list, int unsigned base, input int unsigned lengths[$]);
     lvx_offsets sent;
