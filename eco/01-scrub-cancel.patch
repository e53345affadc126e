diff --git a/rtl/gavle_l2.sv b/rtl/gavle_l2.sv
index 5488abc..ac688e5 100644
--- a/rtl/gavle_l2.sv
+++ b/rtl/gavle_l2.sv
@@ -319,6 +319,7 @@ module gavle_l2
     .head_bank            (head_bank),
     .head_tag             (head_tag),
     .head_set             (head_set),
+    .head_accept          (head_accept),
     .demand_credit        (demand_credit),
     .scrub_set            (scrub_set),
     .s2_valid             (s2_valid),
diff --git a/rtl/l2_hazard.sv b/rtl/l2_hazard.sv
index a59ad2b..60e2227 100644
--- a/rtl/l2_hazard.sv
+++ b/rtl/l2_hazard.sv
@@ -9,6 +9,7 @@ module l2_hazard
   input  logic                                          head_bank,
   input  logic [TAG_BITS-1:0]                           head_tag,
   input  logic [SET_BITS-1:0]                           head_set,
+  input  logic                                          head_accept,
   input  logic                                          demand_credit,
   input  logic [BANKS-1:0][SET_BITS-1:0]                scrub_set,
 
@@ -239,6 +240,7 @@ module l2_hazard
   logic [BANKS-1:0][TAG_BITS-1:0]   scrub_tag;
   logic [BANKS-1:0]                 scrub_tag_valid;
   logic [BANKS-1:0][4:0]            scrub_wait;
+  logic [BANKS-1:0]                 scrub_cancel;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -251,13 +253,16 @@ module l2_hazard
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
@@ -283,7 +288,7 @@ module l2_hazard
     for (int b = 0; b < BANKS; b++) begin
       scrub_idle[b] = (scrub_state[b] == SCRUB_IDLE);
       scrub_wb_request[b] = (scrub_state[b] == SCRUB_WRITEBACK);
-      scrub_wb_urgent[b] = (scrub_wait[b] >= 5'(SCRUB_URGENT_CYCLES)) | fill_blocked[b];
+      scrub_wb_urgent[b] = (scrub_wait[b] >= 5'(SCRUB_URGENT_CYCLES));
     end
   end
 
@@ -336,24 +341,33 @@ module l2_hazard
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
 
@@ -365,6 +379,8 @@ module l2_hazard
       scrub_start[b] |-> scrub_state[b] == SCRUB_IDLE);
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
       scrub_wb_grant[b] |-> scrub_state[b] == SCRUB_WRITEBACK);
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      head_accept && head_write && scrub_line_match[b] |-> !scrub_wb_grant[b]);
   end
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     mem_sent |-> state[mem_sent_tracker] == TRACKER_REQUEST || state[mem_sent_tracker] == TRACKER_VICTIM_WAIT);
diff --git a/tb/gavle_l2_tb.sv b/tb/gavle_l2_tb.sv
index 4cbe098..84ea3b2 100644
--- a/tb/gavle_l2_tb.sv
+++ b/tb/gavle_l2_tb.sv
@@ -196,6 +196,8 @@ module gavle_l2_tb;
   bit         id_taken [64];
   int         id_stream [64];
   int         id_latency [64];
+  bit         id_probe [64];
+  int         probe_latency [$];
   longint     id_accept_cycle [64];
   int         id_next;
   int         last_id;
@@ -357,6 +359,7 @@ module gavle_l2_tb;
     request_gap_left = 0;
     for (int id = 0; id < 64; id++) begin
       id_taken[id] = 1'b0;
+      id_probe[id] = 1'b0;
     end
     rsp_open = 1'b0;
     fill_queue.delete();
@@ -522,6 +525,10 @@ module gavle_l2_tb;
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
@@ -2269,6 +2276,76 @@ module gavle_l2_tb;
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
+      write(busy[bank][1], random_line(), {random32(), random32()});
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
@@ -2291,6 +2368,8 @@ module gavle_l2_tb;
     int     offsets [$];
     line_t  written [$];
 
+    scrub_fill_trials();
+
     // R2: a read miss, then a write to the same line at once
     a = fresh_line(5, 0);
     read(a);
@@ -2622,11 +2701,34 @@ module gavle_l2_tb;
       fail($sformatf("LAST_ERROR %h while the scrubber corrects word 0 of bank 0", value));
     end
     // probe k writes the line that the scrubber reads 12+k locations later, one cycle earlier each time
+    // A write passes the scrub tracker of its line and cancels its write-back, so every probe is
+    // acknowledged within one cycle of the fastest. Only the scrub read in S2 holds a probe for a cycle.
     start = observed + 16 * 12 + 20;
+    probe_latency.delete();
     for (int probe = 0; probe < R6_PROBES; probe++) begin
       write(lines[(observed_location + 12 + probe) % 256], random_line(), {random32(), random32()}, 0, start + 15 * probe);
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
