diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -623,10 +623,9 @@
 whose own tag entry is uncorrectable, count their tag entries and no data
 word.
 
-In the late-change revision a demand write or a fill can cancel the
-write-back of a scrub check. The check keeps the words it counted. A write
-that cancels the write-back reads the line as stored, so it counts the same
-corrected words once more.
+A demand write or a fill can cancel the write-back of a scrub check. The
+check keeps the words it counted. A write that cancels the write-back reads
+the line as stored, so it counts the same corrected words once more.
 
 The tag entries of a set count, all four, valid or not, at every lookup of
 the set by a demand request or a scrub read. A read hit and a write hit on
@@ -678,16 +677,17 @@
 SCRUB_INTERVAL cycles of ``clk``. Each bank counts the interval from its
 previous scrub read, or from the end of the reset sweep or the enable, and
 issues its next read once the interval has passed and its scrub tracker is
-idle. A scrub read checks one location
-``{set, way}`` and the tag row of its set, and the locations are taken in
-the order ``4*set + way``. The data words of a location are checked only
-when its way is valid and has no fill pending. A line with a corrected word
-is written back re-encoded, and its uncorrectable words are written back
-poisoned. A corrected tag row is written back with its uncorrectable entries
-unchanged. With no demand traffic, a full pass of both banks takes at most
-``256 * (SCRUB_INTERVAL + 16)`` cycles of ``clk``, with an interval of 0
-taken as 1. Scrubbing changes no data
-that a read returns.
+idle. A scrub read checks one location ``{set, way}`` and the tag row of its
+set, and the locations are taken in the order ``4*set + way``. The data
+words of a location are checked only when its way is valid and has no fill
+pending. A line with a corrected word is written back re-encoded, and its
+uncorrectable words are written back poisoned. A demand write to the line,
+or a fill to its location, that comes before the write-back has been granted
+its data slot cancels it, as given under Requests that meet. A corrected tag
+row is written back with its uncorrectable entries unchanged. With no demand
+traffic, a full pass of both banks takes at most ``256 * (SCRUB_INTERVAL +
+16)`` cycles of ``clk``, with an interval of 0 taken as 1. Scrubbing changes
+no data that a read returns.
 
 
 Reset
@@ -774,14 +774,18 @@
      - Waits until that miss's fill is written. It then misses and reads the
        victim line from memory, which already holds the written-back data.
    * - a demand request to a line with a scrub write-back pending
-     - A read is served at once. A write waits until the write-back is done
-       or the line is found clean. In the late-change revision the write
-       proceeds and cancels the write-back, so it never waits for the
-       write-back. The data seen later is the same in every case.
+     - A read is served at once. A write proceeds and cancels the
+       write-back, because its own read, correction and write store the
+       repaired line with the written bytes. A write-back that has already
+       been granted its data slot, or that has waited 16 cycles and so
+       takes the next data slot of its bank, is written first, and the write
+       then reads the repaired line. The data seen later is the same in
+       every case.
    * - a fill to a location with a scrub write-back pending
-     - The fill's data write waits until the write-back is done. In the
-       late-change revision the fill is written at once and cancels the
-       write-back. Not visible at the ports.
+     - The fill is written without waiting and cancels the write-back. A
+       write-back that has already been granted its data slot is written
+       first, so the fill's line is the one that stays. Not visible at the
+       ports.
    * - a fill for a tracker that a core reset cleared
      - Cannot arrive while the memory fabric's end is reset with the core.
        ``mem_fill_ready`` is low during the reset and the sweep. A fill that
diff -ruN a/doc/microarchitecture.rst b/doc/microarchitecture.rst
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -28,7 +28,7 @@
        read for the S1 of each bank
    * - ``l2_hazard``
      - twelve fill trackers, two scrub trackers, the S1 stall term and the
-       fill wait term
+       scrub cancel
    * - ``l2_bank``
      - one bank: ``l2_tag``, ``l2_rcw``, the bank arbiter and the nine macro
        wrappers ``u_tag``, ``u_data0`` to ``u_data3``, ``u_check0`` to
@@ -189,11 +189,10 @@
        above the S1 candidate
 
 The order is merged write, fill write, victim read, S1 candidate, scrub
-write-back. A scrub write-back is urgent when it has waited 16 cycles or
-(base revision only) when a fill write waits on its location. A scrub read
-that has waited 16 cycles takes the S1 of its bank ahead of the head
-request. A scrub read and a scrub write-back of one bank never meet, since a
-bank has one scrub tracker.
+write-back. A scrub write-back is urgent when it has waited 16 cycles. A
+scrub read that has waited 16 cycles takes the S1 of its bank ahead of the
+head request. A scrub read and a scrub write-back of one bank never meet,
+since a bank has one scrub tracker.
 
 
 Two correction passes
@@ -343,16 +342,12 @@
        buffers of the bank
      - demand
      - every way of the set is reserved
-   * - a demand write whose line equals the known line of a pending scrub
-       tracker
-     - demand write
-     - the write-back would undo the write (the late change lets the write
-       proceed and cancel the write-back)
    * - no response credit
      - demand
      - every response has a queue entry before its request passes S1
 
-Reads pass pending scrub trackers, since they correct what they read.
+Reads pass pending scrub trackers, since they correct what they read. Writes
+pass them too and cancel their write-backs, as given under Scrubbing.
 
 
 Fill trackers
@@ -430,10 +425,9 @@
 first beat only when a response credit is held for read-miss answers and a
 fill buffer is free.
 
-A fill write waits while a scrub tracker of its bank is pending at the same
-``{set, way}`` (``fill_blocked``), and makes that scrub write-back urgent.
-In the late-change revision ``fill_blocked`` is 0, and the same compare
-cancels the scrub tracker (``scrub_cancel``).
+A fill write never waits on a scrub tracker (``fill_blocked`` is 0). A
+pending fill at the ``{set, way}`` of its bank's scrub tracker cancels that
+tracker's write-back (``scrub_cancel``).
 
 
 Scrubbing
@@ -449,12 +443,12 @@
 corrected line, with its uncorrectable words poisoned, into the write-back
 buffer, and the tracker waits for a data slot.
 
-In the late-change revision ``scrub_cancel`` is raised by a demand write
-that passes S1 (``head_accept``) on the tracker's line and by a pending fill
-at the tracker's location. A tracker waiting for its slot becomes idle. A
-tracker still reading clears ``scrub_tag_valid`` and becomes idle, instead
-of waiting, when S5 ends its check. The write-back buffer may still be
-loaded by that check, but nothing grants it.
+``scrub_cancel`` is raised by a demand write that passes S1
+(``head_accept``) on the tracker's line and by a pending fill at the
+tracker's location. A tracker waiting for its slot becomes idle. A tracker
+still reading clears ``scrub_tag_valid`` and becomes idle, instead of
+waiting, when S5 ends its check. The write-back buffer may still be loaded
+by that check, but nothing grants it.
 
 
 Response queue and credits
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -306,15 +306,15 @@
 owner two cycles ahead, and a merged-line write when its request passes S1,
 for its S6. The bank arbiter grants, highest first: a merged-line write, a
 fill write, a victim read again by its tracker, a scrub write-back that has
-waited 16 cycles or that a fill waits on, the S1 candidate (a demand
-request or a scrub read, for its S3), a scrub write-back. At steering a
-scrub read takes S1 of a bank that the head request does not name, and of
-any bank once it has waited 16 cycles. Fills, victim reads again and scrub
-write-backs reach the arbiter straight from their trackers and never pass
-S1, so a request stalled in S1 never blocks what it waits for. A miss is
-never replayed. A read miss is answered from the fill beats, and a write
-miss merges its data into the fill line before the line is encoded. A write
-miss is acknowledged from S5, before its fill arrives.
+waited 16 cycles, the S1 candidate (a demand request or a scrub read, for
+its S3), a scrub write-back. At steering a scrub read takes S1 of a bank
+that the head request does not name, and of any bank once it has waited 16
+cycles. Fills, victim reads again and scrub write-backs reach the arbiter
+straight from their trackers and never pass S1, so a request stalled in S1
+never blocks what it waits for. A miss is never replayed. A read miss is
+answered from the fill beats, and a write miss merges its data into the fill
+line before the line is encoded. A write miss is acknowledged from S5,
+before its fill arrives.
 
 A miss writes its new tag (valid, dirty for a write, clean for a read) into
 its victim way in S3. A dirty victim is read in the miss's own S3 slot, the
@@ -368,8 +368,6 @@
   hits as well as misses,
 * all four ways of its set are reserved by active trackers or fill buffers,
   counting a demand request in S2 as reserving one,
-* it is a demand write and its line equals the line of a scrub tracker
-  (base revision only),
 * it is a demand write and its bank's write-data entry is still to be read
   by an older write,
 * no response credit is free.
@@ -399,24 +397,23 @@
 A scrub tracker is taken when a scrub read leaves S1 and receives its line
 address when S2 has corrected the tag. It stays pending until the line is
 found clean or its write-back is done. The same-set stall on S2 covers the
-one cycle in which the line is not yet known. A fill write is compared by
-location with the scrub trackers and waits behind a match. A demand read
-passes a scrub tracker, because it corrects what it reads.
-
-In the late-change revision neither a demand write nor a fill waits on a
-scrub tracker. A demand write that passes S1 on the line of a scrub tracker,
-and a fill that asks for the data slot of the tracker's location, cancel the
-tracker's write-back, because the write's read-correct-write or the fill
-stores a repaired line. A tracker that waits for its write-back becomes idle
-at once. A tracker whose check is still in S3 to S5 drops its line and
-becomes idle when the check ends, without a write-back, so that the check in
-flight cannot start one. A write-back granted before the cancel writes the
-data macros two cycles after its grant, which is before the S3 read of the
-demand write and before the fill write (three cycles after the fill's
-grant). A write-back is never granted in the cycle in which a demand write
-of its bank passes S1, because an urgent write-back blocks S1 and any other
-needs S1 idle. The scrubber then goes on with its next location, and the
-findings of the cancelled check stay counted.
+one cycle in which the line is not yet known. A demand read passes a scrub
+tracker, because it corrects what it reads.
+
+Neither a demand write nor a fill waits on a scrub tracker. A demand write
+that passes S1 on the line of a scrub tracker, and a fill that asks for the
+data slot of the tracker's location, cancel the tracker's write-back,
+because the write's read-correct-write or the fill stores a repaired line. A
+tracker that waits for its write-back becomes idle at once. A tracker whose
+check is still in S3 to S5 drops its line and becomes idle when the check
+ends, without a write-back, so that the check in flight cannot start one. A
+write-back granted before the cancel writes the data macros two cycles after
+its grant, which is before the S3 read of the demand write and before the
+fill write (three cycles after the fill's grant). A write-back is never
+granted in the cycle in which a demand write of its bank passes S1, because
+an urgent write-back blocks S1 and any other needs S1 idle. The scrubber
+then goes on with its next location, and the findings of the cancelled check
+stay counted.
 
 A scrub read that has waited 16 cycles at steering enters S1 ahead of a port
 request, in the same way as at the bank arbiter, so a demand stream to one
@@ -429,12 +426,14 @@
 Each bank has its own scrub pointer over the 256 locations ``{set, way}``,
 taken in increasing order, and issues one scrub read every SCRUB_INTERVAL
 cycles while scrubbing is enabled. A scrub read is not issued while the
-bank's scrub tracker is pending. Every scrub read corrects the tag row of its
-set. A tag row with a corrected entry is written back in S3. The data words
-of the location are read and decoded only when its way is valid and not
-reserved, so never-written locations raise no false errors. A line with a
-corrected word is written back re-encoded, and its uncorrectable words are
-written back poisoned. A clean line releases the tracker without a write.
+bank's scrub tracker is pending. Every scrub read corrects the tag row of
+its set. A tag row with a corrected entry is written back in S3. The data
+words of the location are read and decoded only when its way is valid and
+not reserved, so never-written locations raise no false errors. A line with
+a corrected word is written back re-encoded, and its uncorrectable words are
+written back poisoned, unless a demand write or a fill cancels the
+write-back as given in section Hazards and stalls. A clean line releases the
+tracker without a write.
 
 The defaults (enabled, 64 cycles) give one pass of a bank in 16,384 cycles.
 The registers and the pass bound that the testbench uses are given in the
diff -ruN a/rtl/gavle_l2.sv b/rtl/gavle_l2.sv
--- a/rtl/gavle_l2.sv
+++ b/rtl/gavle_l2.sv
@@ -319,6 +319,7 @@
     .head_bank            (head_bank),
     .head_tag             (head_tag),
     .head_set             (head_set),
+    .head_accept          (head_accept),
     .demand_credit        (demand_credit),
     .scrub_set            (scrub_set),
     .s2_valid             (s2_valid),
diff -ruN a/rtl/l2_hazard.sv b/rtl/l2_hazard.sv
--- a/rtl/l2_hazard.sv
+++ b/rtl/l2_hazard.sv
@@ -9,6 +9,7 @@
   input  logic                                          head_bank,
   input  logic [TAG_BITS-1:0]                           head_tag,
   input  logic [SET_BITS-1:0]                           head_set,
+  input  logic                                          head_accept,
   input  logic                                          demand_credit,
   input  logic [BANKS-1:0][SET_BITS-1:0]                scrub_set,
 
@@ -239,6 +240,7 @@
   logic [BANKS-1:0][TAG_BITS-1:0]   scrub_tag;
   logic [BANKS-1:0]                 scrub_tag_valid;
   logic [BANKS-1:0][4:0]            scrub_wait;
+  logic [BANKS-1:0]                 scrub_cancel;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -251,13 +253,16 @@
           scrub_state[b] <= SCRUB_READ;
           scrub_tag_valid[b] <= 1'b0;
         end else if (scrub_done[b]) begin
-          scrub_state[b] <= scrub_writeback[b] ? SCRUB_WRITEBACK : SCRUB_IDLE;
-        end else if (scrub_wb_grant[b]) begin
+          scrub_state[b] <= (scrub_writeback[b] & scrub_tag_valid[b] & ~scrub_cancel[b]) ? SCRUB_WRITEBACK : SCRUB_IDLE;
+        end else if (scrub_wb_grant[b] | (scrub_cancel[b] & scrub_wb_request[b])) begin
           scrub_state[b] <= SCRUB_IDLE;
         end
         if (scrub_line_capture[b]) begin
           scrub_tag_valid[b] <= scrub_line_valid[b];
         end
+        if (scrub_cancel[b]) begin
+          scrub_tag_valid[b] <= 1'b0;
+        end
         if (scrub_state[b] != SCRUB_WRITEBACK) begin
           scrub_wait[b] <= '0;
         end else if (scrub_wait[b] != 5'd31) begin
@@ -283,7 +288,7 @@
     for (int b = 0; b < BANKS; b++) begin
       scrub_idle[b] = (scrub_state[b] == SCRUB_IDLE);
       scrub_wb_request[b] = (scrub_state[b] == SCRUB_WRITEBACK);
-      scrub_wb_urgent[b] = (scrub_wait[b] >= 5'(SCRUB_URGENT_CYCLES)) | fill_blocked[b];
+      scrub_wb_urgent[b] = (scrub_wait[b] >= 5'(SCRUB_URGENT_CYCLES));
     end
   end
 
@@ -336,24 +341,33 @@
   endfunction
 
   // s1 stall
-  // Every term is a compare with registered state. A demand write waits for a
-  // pending scrub write-back of its line, and a fill write waits for one at
-  // its location.
+  // Every term is a compare with registered state. A demand write and a fill
+  // write never wait on a scrub tracker.
   always_comb begin
     logic no_tracker;
     no_tracker = ({1'b0, free_count[head_bank]} + {2'b0, freeing[head_bank]}) <= {3'b0, s2_demand[head_bank]};
     stall_head = ~sweep_done
                | bank_busy(int'(head_bank), head_set)
                | (|fill_line_match)
-               | (head_write & (|scrub_line_match))
                | (head_write & write_entry_busy[head_bank])
                | no_tracker
                | (reserved_count >= 4'(WAYS))
                | ~demand_credit;
     for (int b = 0; b < BANKS; b++) begin
       stall_scrub[b] = ~sweep_done | bank_busy(b, scrub_set[b]);
-      fill_blocked[b] = fill_pending[b] & (scrub_state[b] != SCRUB_IDLE)
-                      & (scrub_location_set[b] == fill_set[b]) & (scrub_location_way[b] == fill_way[b]);
+      fill_blocked[b] = 1'b0;
+    end
+  end
+
+  // scrub cancel
+  // A demand write passing S1 on the tracker's line, or a fill asking for its
+  // location, repairs the line, so the write-back is dropped. A tracker still
+  // reading keeps busy until its check ends, so that the check starts none.
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      scrub_cancel[b] = (head_accept & head_write & scrub_line_match[b])
+                      | (fill_pending[b] & (scrub_state[b] != SCRUB_IDLE)
+                         & (scrub_location_set[b] == fill_set[b]) & (scrub_location_way[b] == fill_way[b]));
     end
   end
 
@@ -365,6 +379,8 @@
       scrub_start[b] |-> scrub_state[b] == SCRUB_IDLE);
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
       scrub_wb_grant[b] |-> scrub_state[b] == SCRUB_WRITEBACK);
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      head_accept && head_write && scrub_line_match[b] |-> !scrub_wb_grant[b]);
   end
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     mem_issue |-> state[mem_issue_tracker] == TRACKER_REQUEST || state[mem_issue_tracker] == TRACKER_VICTIM_WAIT);
diff -ruN a/tb/gavle_l2_tb.sv b/tb/gavle_l2_tb.sv
--- a/tb/gavle_l2_tb.sv
+++ b/tb/gavle_l2_tb.sv
@@ -196,6 +196,8 @@
   bit         id_taken [64];
   int         id_stream [64];
   int         id_latency [64];
+  bit         id_probe [64];
+  int         probe_latency [$];
   longint     id_accept_cycle [64];
   int         id_next;
   int         last_id;
@@ -371,6 +373,7 @@
     request_gap_left = 0;
     for (int id = 0; id < 64; id++) begin
       id_taken[id] = 1'b0;
+      id_probe[id] = 1'b0;
     end
     rsp_open = 1'b0;
     fill_queue.delete();
@@ -537,6 +540,10 @@
     end
     if (model.pending[id].beats == 0) begin
       id_latency[id] = int'(cycle - model.pending[id].accept_cycle);
+      if (id_probe[id]) begin
+        probe_latency.push_back(id_latency[id]);
+        id_probe[id] = 1'b0;
+      end
     end
     if (trace) begin
       $display("trace %0d response id %0d last %b error %b", cycle, id, xbar_rsp_last, xbar_rsp_error);
@@ -2335,6 +2342,76 @@
   endtask
 
   // hazards
+  // a fill meets a scrub write-back of its location
+  // After reset each scrubber reads location 4*set+way at edge SCRUB_FIRST_EDGE + 64*(4*set+way), as long
+  // as its bank is left alone at those edges. The first edge is taken from simulation of this design.
+  // Each trial fills a set of one bank, puts one upset into way 0, and misses to the set 0 to 2 cycles
+  // after the scrubber read way 0, which is the victim. Reads and a write behind the miss keep S1 of the
+  // bank busy, so the write-back still waits when the fill arrives. A stale write-back after the fill
+  // would show in the missed line.
+  localparam int SCRUB_FIRST_EDGE = 130;
+  localparam int SCRUB_FILL_TRIALS = 10;
+
+  task automatic scrub_fill_trials();
+    line_t  busy [2][4];
+    line_t  resident [4];
+    line_t  missed [SCRUB_FILL_TRIALS];
+    line_t  evicted [SCRUB_FILL_TRIALS];
+    longint edge_cycle;
+
+    edge_cycle = cycle - core_edge;
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int index = 0; index < 4; index++) begin
+        busy[bank][index] = fresh_line(60 + index, bank);
+        write(busy[bank][index], random_line(), '1);
+      end
+    end
+    wait_idle();
+    for (int trial = 0; trial < SCRUB_FILL_TRIALS; trial++) begin
+      int     bank;
+      int     set;
+      longint scrub_cycle;
+      bank = trial % 2;
+      set = 1 + trial;
+      scrub_cycle = edge_cycle + SCRUB_FIRST_EDGE + 256 * set;
+
+      // four lines in ways 0 to 3 between the scrub reads of locations 4*set-3 and 4*set-2
+      while (cycle < scrub_cycle - 176) begin
+        @(negedge clk);
+      end
+      for (int index = 0; index < 4; index++) begin
+        resident[index] = fresh_line(set, bank);
+        read(resident[index]);
+      end
+      wait_idle();
+      flip_data(bank, set, 0, 0, 5 + trial);
+      flips_settle();
+
+      // the miss with its fill at once, then traffic to other sets of the bank
+      while (cycle < scrub_cycle - 8) begin
+        @(negedge clk);
+      end
+      fill_latency = 0;
+      missed[trial] = fresh_line(set, bank);
+      evicted[trial] = resident[0];
+      read(missed[trial], 0, scrub_cycle + (trial / 2) % 3);
+      read(busy[bank][0]);
+      write_random_bytes(busy[bank][1]);
+      read(busy[bank][2]);
+      read(busy[bank][3]);
+      read(missed[trial]);
+      wait_idle();
+      fill_latency = 16;
+    end
+
+    // every line reads back as written, the evicted ones from memory
+    for (int trial = 0; trial < SCRUB_FILL_TRIALS; trial++) begin
+      read(missed[trial]);
+      read(evicted[trial]);
+    end
+    wait_idle();
+  endtask
+
   task automatic test_hazard();
     line_t a;
     line_t b;
@@ -2357,6 +2434,8 @@
     int     offsets [$];
     line_t  written [$];
 
+    scrub_fill_trials();
+
     // R2: a read miss, then a write to the same line at once
     a = fresh_line(5, 0);
     read(a);
@@ -2688,11 +2767,34 @@
       fail($sformatf("LAST_ERROR %h while the scrubber corrects word 0 of bank 0", value));
     end
     // probe k writes the line that the scrubber reads 12+k locations later, one cycle earlier each time
+    // A write passes the scrub tracker of its line and cancels its write-back, so every probe is
+    // acknowledged within one cycle of the fastest. Only the scrub read in S2 holds a probe for a cycle.
     start = observed + 16 * 12 + 20;
+    probe_latency.delete();
     for (int probe = 0; probe < R6_PROBES; probe++) begin
       write_random_bytes(lines[(observed_location + 12 + probe) % 256], 0, start + 15 * probe);
+      id_probe[last_id] = 1'b1;
     end
     wait_idle();
+    begin
+      int fastest;
+      int slowest;
+      int held;
+      fastest = probe_latency.min()[0];
+      slowest = probe_latency.max()[0];
+      held = 0;
+      foreach (probe_latency[index]) begin
+        if (probe_latency[index] > fastest + 1) begin
+          held++;
+        end
+      end
+      $display("note scrub: R6 probe writes acknowledged %0d to %0d cycles after acceptance, %0d of %0d held longer than %0d",
+               fastest, slowest, held, probe_latency.size(), fastest + 1);
+      if (probe_latency.size() != R6_PROBES || held > 0) begin
+        fail($sformatf("%0d of %0d writes to lines under scrub waited more than one cycle for the scrub tracker (%0d to %0d cycles)",
+                       held, probe_latency.size(), fastest, slowest));
+      end
+    end
     scrub_config(1'b0, 16);
     foreach (lines[location]) begin
       read(lines[location]);
