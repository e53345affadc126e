diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -557,7 +557,7 @@
    * - 0x02
      - ERR_CLEAR
      - [0] write 1 to clear every counter and LAST_ERROR, [1] write 1 to
-       clear STATUS[1:0] (late-change revision)
+       clear STATUS[1:0]
      - 0x00000000
      - W, reads 0
    * - 0x04
@@ -598,13 +598,11 @@
      - RO
    * - 0x0B
      - STATUS
-     - reserved, reads 0. Late-change revision: [0] scrub flag of bank 0,
-       [1] scrub flag of bank 1
+     - [0] scrub flag of bank 0, [1] scrub flag of bank 1, both sticky
      - 0x00000000
      - RO
 
-Address 0x03 and addresses 0x0C to 0xFF are unknown addresses. In the base
-revision ERR_CLEAR[1] is ignored and STATUS reads 0.
+Address 0x03 and addresses 0x0C to 0xFF are unknown addresses.
 
 Counters and error record
 -------------------------
@@ -651,16 +649,29 @@
 Scrub flags
 -----------
 
-This section applies to the late-change revision. STATUS[0] and STATUS[1]
-are sticky flags of banks 0 and 1. A flag is set when the scrubber writes
-back a line of its bank that had at least one corrected data word, whether
-or not the line also had uncorrectable words. Nothing else sets a flag: a
-scrub check that finds the line clean, a write-back of a line whose only
-findings are uncorrectable words, a tag row written back by the scrubber,
-and every demand access, fill and victim read leave both flags as they are.
-The flag is set when the line is loaded for its write-back, so a write-back
-that a demand write or a fill then cancels has set it too, although the
-cancelling access stores the repaired line.
+STATUS[0] and STATUS[1] are sticky flags of banks 0 and 1. A flag is set
+when the scrubber writes back a line of its bank that had at least one
+corrected data word, whether or not the line also had uncorrectable words.
+Nothing else sets a flag: a scrub check that finds the line clean, a
+write-back of a line whose only findings are uncorrectable words, a tag row
+written back by the scrubber, and every demand access, fill and victim read
+leave both flags as they are.
+
+The flag is set in the ``clk`` cycle in which the write-back is written into
+the bank's data macros, and reads 1 in the core domain from the next cycle.
+The check's corrected words are added to CORR_DATA_B0 or CORR_DATA_B1
+earlier, in the cycle after the check, and are counted whether or not the
+line is then written back.
+
+A demand write or a fill to the line cancels a pending scrub write-back, as
+given under Scrubbing. A cancelled write-back is never written and sets no
+flag, whether the cancelling access comes before the line is loaded for its
+write-back or after it; the cancelling access stores the repaired line. A
+write-back stays cancellable until it is granted its data slot, two ``clk``
+cycles before the write. A cancel in the last cycle before that grant still
+keeps the flag clear. From the grant on, the write-back is
+written and sets the flag, and a demand write or fill to the same line
+reaches the macros after it.
 
 Writing 1 to ERR_CLEAR[1] clears both flags and leaves the counters and
 LAST_ERROR. Writing 1 to ERR_CLEAR[0] leaves both flags. One write with both
@@ -816,8 +827,7 @@
    * - ERR_CLEAR and a counted event
      - The order is free, as given under Counters and error record.
    * - ERR_CLEAR[1] and a scrub write-back of a corrected line
-     - The order is free, as given under Scrub flags (late-change
-       revision).
+     - The order is free, as given under Scrub flags.
    * - two ring frames to one register
      - Performed in ring order. A read after a write returns the written
        value.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -477,25 +477,22 @@
 Two transfers cross between the domains, each as a request and acknowledge
 handshake on a held bus, repeated continuously:
 
-* ring to core: SCRUB_CTRL, SCRUB_INTERVAL and an ERR_CLEAR toggle,
-* core to ring: the six counters and LAST_ERROR.
-
-The late-change revision adds a second toggle for ERR_CLEAR[1] to the
-first transfer and the two scrub flags to the second, as given in section
-Late changes.
+* ring to core: SCRUB_CTRL, SCRUB_INTERVAL and one toggle for each of
+  ERR_CLEAR[0] and ERR_CLEAR[1],
+* core to ring: the six counters, LAST_ERROR and the two scrub flags.
 
 The held bus is stable while the request crosses the receiver's two-stage
 synchronizer, and it is sampled only after that. After its reset each side
 holds a running flag low until the other side has seen it low and sent it
-back through a second synchronizer, so every reset reaches the other side
-as a level, however short. While either flag is low both sides abandon
-their open handshakes and the ring side reads its status copy as 0. The
-next transfer then restores agreement, so the two domains agree again after
-either reset alone. A reset of either domain must not
-clear the counters through the ERR_CLEAR toggle. The core side takes the
-toggle value of the first transfer after either reset as its reference
-without clearing. A round of each transfer completes well within the copy
-delay stated in the *Gavle-L2 interface*, section Counters and error record.
+back through a second synchronizer, so every reset reaches the other side as
+a level, however short. While either flag is low both sides abandon their
+open handshakes and the ring side reads its status copy as 0. The next
+transfer then restores agreement, so the two domains agree again after
+either reset alone. A reset of either domain must not clear the counters or
+the scrub flags through an ERR_CLEAR toggle. The core side takes the toggle
+values of the first transfer after either reset as its reference without
+clearing. A round of each transfer completes well within the copy delay
+stated in the *Gavle-L2 interface*, section Counters and error record.
 
 
 Clocks, resets and test
@@ -1000,14 +997,20 @@
        number reused, fill to a location with a scrub write-back pending
    * - scrub
      - correction and write-back by the scrubber, interval, starvation,
-       latency of demand writes to lines under scrub
+       latency of demand writes to lines under scrub, scrub flags set and
+       cleared
    * - evict
-     - victim line during eviction, dirty and poisoned victims
+     - victim line during eviction, dirty and poisoned victims, a dirty
+       miss in the last tracker of its bank whose command is held while the
+       bank looks up a set with an invalid way
    * - reset_core
      - core reset alone in mid-traffic, access in the first cycle after,
-       4-cycle core resets during status transfers
+       4-cycle core resets during status transfers, scrub flags after the
+       reset, a scrub flag set against ERR_CLEAR[1] in one cycle
    * - reset_ring
-     - ring reset alone in mid-traffic, access in the first cycle after
+     - ring reset alone in mid-traffic, access in the first cycle after,
+       scrub flags kept across a ring reset after an ERR_CLEAR[1], and
+       ERR_CLEAR[1] in the first frame after it
    * - ring
      - every register, hop counts, passing and replies
    * - backpressure
diff -ruN a/rtl/gavle_l2.sv b/rtl/gavle_l2.sv
--- a/rtl/gavle_l2.sv
+++ b/rtl/gavle_l2.sv
@@ -200,6 +200,7 @@
   logic [BANKS-1:0][DATA_BITS-1:0]        victim_data;
   logic [BANKS-1:0]                       scrub_done;
   logic [BANKS-1:0]                       scrub_writeback;
+  logic [BANKS-1:0]                       scrub_wb_repaired;
 
   // findings
   logic [BANKS-1:0][2:0]                  tag_corrected_count;
@@ -471,6 +472,7 @@
     .victim_data              (victim_data[0]),
     .scrub_done               (scrub_done[0]),
     .scrub_writeback          (scrub_writeback[0]),
+    .scrub_wb_repaired        (scrub_wb_repaired[0]),
     .tag_corrected_count      (tag_corrected_count[0]),
     .tag_uncorrectable_count  (tag_uncorrectable_count[0]),
     .tag_error_valid          (tag_error_valid[0]),
@@ -560,6 +562,7 @@
     .victim_data              (victim_data[1]),
     .scrub_done               (scrub_done[1]),
     .scrub_writeback          (scrub_writeback[1]),
+    .scrub_wb_repaired        (scrub_wb_repaired[1]),
     .tag_corrected_count      (tag_corrected_count[1]),
     .tag_uncorrectable_count  (tag_uncorrectable_count[1]),
     .tag_error_valid          (tag_error_valid[1]),
@@ -701,7 +704,8 @@
     .error_tag           (error_tag),
     .error_set           (error_set),
     .error_way           (error_way),
-    .error_word          (error_word)
+    .error_word          (error_word),
+    .scrub_wb_repaired   (scrub_wb_repaired)
   );
 
 endmodule
diff -ruN a/rtl/l2_bank.sv b/rtl/l2_bank.sv
--- a/rtl/l2_bank.sv
+++ b/rtl/l2_bank.sv
@@ -82,6 +82,7 @@
   output logic [DATA_BITS-1:0]              victim_data,
   output logic                              scrub_done,
   output logic                              scrub_writeback,
+  output logic                              scrub_wb_repaired,
 
   output logic [2:0]                        tag_corrected_count,
   output logic [2:0]                        tag_uncorrectable_count,
@@ -354,6 +355,7 @@
     .victim_data              (victim_data),
     .scrub_done               (scrub_done),
     .scrub_writeback          (scrub_writeback),
+    .scrub_wb_repaired        (scrub_wb_repaired),
     .data_corrected_count     (data_corrected_count),
     .data_uncorrectable_count (data_uncorrectable_count),
     .data_error_valid         (data_error_valid),
diff -ruN a/rtl/l2_rcw.sv b/rtl/l2_rcw.sv
--- a/rtl/l2_rcw.sv
+++ b/rtl/l2_rcw.sv
@@ -71,6 +71,7 @@
 
   output logic                              scrub_done,
   output logic                              scrub_writeback,
+  output logic                              scrub_wb_repaired,
 
   output logic [3:0]                        data_corrected_count,
   output logic [3:0]                        data_uncorrectable_count,
@@ -422,6 +423,7 @@
     end
   end
 
+
   always_ff @(posedge clk) begin
     if (s6_load) begin
       s6_set <= s5_set;
@@ -483,6 +485,20 @@
     scrub_way <= s6_way;
   end
 
+  // whether the buffered line had a corrected data word, loaded with the
+  // write-back's S6 load and read only in the cycle of its macro write
+  logic scrub_corrected;
+
+  always_ff @(posedge clk) begin
+    if (scrub_done & scrub_writeback) begin
+      scrub_corrected <= (data_corrected_count != 4'd0);
+    end
+  end
+
+  // the cycle in which a write-back of a repaired line is written into the
+  // macros; a cancelled write-back gets no slot and so never raises it
+  assign scrub_wb_repaired = slot_scrub_wb & scrub_corrected;
+
   // macro port, one access a cycle
   always_comb begin
     data_ce = s3_read_now | slot_victim | s6_merge | slot_fill | slot_scrub_wb;
diff -ruN a/rtl/l2_ring.sv b/rtl/l2_ring.sv
--- a/rtl/l2_ring.sv
+++ b/rtl/l2_ring.sv
@@ -18,7 +18,8 @@
   input  logic [1:0]       error_tag,
   input  logic [1:0][5:0]  error_set,
   input  logic [1:0][1:0]  error_way,
-  input  logic [1:0][2:0]  error_word
+  input  logic [1:0][2:0]  error_word,
+  input  logic [1:0]       scrub_wb_repaired
 );
 
   // register map
@@ -38,14 +39,14 @@
   localparam logic [15:0] SCRUB_INTERVAL_DEFAULT = 16'd64;
 
   typedef struct packed {
+    logic        flag_clear_toggle;
     logic        clear_toggle;
     logic [15:0] scrub_interval;
     logic        scrub_enable;
   } config_t;
 
-  // New status bits (sticky flags per bank, say) join this structure and
-  // are read at ADDRESS_STATUS.
   typedef struct packed {
+    logic [1:0]       scrub_flags;
     logic [14:0]      last_error;
     logic [1:0][15:0] uncorrectable;
     logic [1:0][15:0] corrected_tag;
@@ -68,6 +69,9 @@
   logic          clear_toggle;
   logic          clear_pending;
   logic          clear_toggle_next;
+  logic          flag_clear_toggle;
+  logic          flag_clear_pending;
+  logic          flag_clear_toggle_next;
   logic          status_request_ring;
   logic          status_acknowledge;
   logic          status_capture;
@@ -106,6 +110,9 @@
   logic          toggle_seen;
   logic          toggle_applied;
   logic          error_clear;
+  logic          flag_toggle_seen;
+  logic          flag_toggle_applied;
+  logic          flag_clear;
   logic          core_config_clock;
   logic          status_request;
   logic          status_loading;
@@ -118,6 +125,7 @@
   logic [1:0][15:0] corrected_tag;
   logic [1:0][15:0] uncorrectable;
   logic [14:0]   last_error;
+  logic [1:0]    scrub_flags;
   logic [14:0]   error_report;
   logic          error_bank;
 
@@ -226,7 +234,7 @@
       ADDRESS_UNCORR_B0: read_value = {16'd0, status_shown.uncorrectable[0]};
       ADDRESS_UNCORR_B1: read_value = {16'd0, status_shown.uncorrectable[1]};
       ADDRESS_LAST_ERROR: read_value = {17'd0, status_shown.last_error};
-      ADDRESS_STATUS: read_value = 32'd0;
+      ADDRESS_STATUS: read_value = {30'd0, status_shown.scrub_flags};
       default: read_value = 32'd0;
     endcase
   end
@@ -332,6 +340,25 @@
     end
   end
 
+  // flag clear, the same rule as the error clear
+  assign flag_clear_toggle_next = flag_clear_toggle ^ (flag_clear_pending & config_agreed);
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      flag_clear_toggle <= 1'b0;
+      flag_clear_pending <= 1'b0;
+    end else begin
+      if (config_load) begin
+        flag_clear_toggle <= flag_clear_toggle_next;
+      end
+      if (commit && frame_address == ADDRESS_ERR_CLEAR && write_data[1]) begin
+        flag_clear_pending <= 1'b1;
+      end else if (config_load && config_agreed) begin
+        flag_clear_pending <= 1'b0;
+      end
+    end
+  end
+
   // configuration transfer, ring side
   //
   // Acknowledge synchronizers reset to 1, so that no transfer starts on a
@@ -380,6 +407,7 @@
     config_hold.scrub_enable <= scrub_enable_ring;
     config_hold.scrub_interval <= scrub_interval_ring;
     config_hold.clear_toggle <= clear_toggle_next;
+    config_hold.flag_clear_toggle <= flag_clear_toggle_next;
   end
 
   // status transfer, ring side
@@ -449,10 +477,12 @@
       scrub_enable <= SCRUB_ENABLE_DEFAULT;
       scrub_interval <= SCRUB_INTERVAL_DEFAULT;
       toggle_seen <= 1'b0;
+      flag_toggle_seen <= 1'b0;
     end else begin
       scrub_enable <= config_hold.scrub_enable;
       scrub_interval <= config_hold.scrub_interval;
       toggle_seen <= config_hold.clear_toggle;
+      flag_toggle_seen <= config_hold.flag_clear_toggle;
     end
   end
 
@@ -469,13 +499,16 @@
     if (!rst_n) begin
       config_valid_applied <= 1'b0;
       toggle_applied <= 1'b0;
+      flag_toggle_applied <= 1'b0;
     end else begin
       config_valid_applied <= config_valid;
       toggle_applied <= toggle_seen;
+      flag_toggle_applied <= flag_toggle_seen;
     end
   end
 
   assign error_clear = config_valid_applied & (toggle_seen != toggle_applied);
+  assign flag_clear = config_valid_applied & (flag_toggle_seen != flag_toggle_applied);
 
   // error counters
   function automatic logic [15:0] saturating_add(logic [15:0] count, logic [3:0] increment);
@@ -488,13 +521,15 @@
     logic        data_clock;
     logic        tag_clock;
     logic        uncorrectable_clock;
+    logic        flag_set;
+    logic        scrub_flag;
     logic [15:0] data_count;
     logic [15:0] tag_count;
     logic [15:0] uncorrectable_count;
 
     l2_clock_gate u_data_gate (
       .clk       (clk),
-      .enable    (~rst_n | error_clear | (corr_data_count[bank] != 4'd0)),
+      .enable    (~rst_n | error_clear | flag_clear | flag_set | (corr_data_count[bank] != 4'd0)),
       .scan_en   (scan_en),
       .gated_clk (data_clock)
     );
@@ -538,9 +573,25 @@
       end
     end
 
+    // The bank raises scrub_wb_repaired in the cycle in which a scrub
+    // write-back of a line with a corrected data word is written into its
+    // macros. The flag shares the gate of the data counter, whose enable
+    // gains the set and the clear.
+    assign flag_set = scrub_wb_repaired[bank];
+
+    // a set in the clearing cycle is kept
+    always_ff @(posedge data_clock) begin
+      if (!rst_n) begin
+        scrub_flag <= 1'b0;
+      end else begin
+        scrub_flag <= flag_set | (scrub_flag & ~flag_clear);
+      end
+    end
+
     assign corrected_data[bank] = data_count;
     assign corrected_tag[bank] = tag_count;
     assign uncorrectable[bank] = uncorrectable_count;
+    assign scrub_flags[bank] = scrub_flag;
   end
 
   // last error, an uncorrectable report ahead of a corrected one, then bank 0
@@ -571,6 +622,7 @@
   assign status_now.corrected_tag = corrected_tag;
   assign status_now.uncorrectable = uncorrectable;
   assign status_now.last_error = last_error;
+  assign status_now.scrub_flags = scrub_flags;
 
   l2_sync #(
     .RESET_VALUE (1'b1)
diff -ruN a/tb/gavle_l2_tb.sv b/tb/gavle_l2_tb.sv
--- a/tb/gavle_l2_tb.sv
+++ b/tb/gavle_l2_tb.sv
@@ -1179,10 +1179,10 @@
 
   initial begin
     bit [31:0] value;
-    bit [7:0]  addresses [7];
+    bit [7:0]  addresses [8];
     status_call_go = 1'b0;
     addresses = '{REG_CORR_DATA_B0, REG_CORR_DATA_B1, REG_CORR_TAG_B0, REG_CORR_TAG_B1,
-                  REG_UNCORR_B0, REG_UNCORR_B1, REG_LAST_ERROR};
+                  REG_UNCORR_B0, REG_UNCORR_B1, REG_LAST_ERROR, REG_STATUS};
     forever begin
       wait (status_call_go);
       settle();
@@ -1211,6 +1211,41 @@
     wait_ns(2 * COPY_DELAY_NS + 40);
   endtask
 
+  // counters and LAST_ERROR as the slice holds them, where a test does not predict them
+  task automatic adopt_counters();
+    bit [31:0] value;
+    bit [7:0]  addresses [7];
+    addresses = '{REG_CORR_DATA_B0, REG_CORR_DATA_B1, REG_CORR_TAG_B0, REG_CORR_TAG_B1,
+                  REG_UNCORR_B0, REG_UNCORR_B1, REG_LAST_ERROR};
+    settle();
+    foreach (addresses[index]) begin
+      ring_read(addresses[index], value);
+      model.adopt_status(addresses[index], value);
+    end
+  endtask
+
+  // A scrub write-back of a corrected line sets its bank's flag when it is written into the data macros,
+  // which in an idle bank is two cycles after its words are counted, so once a counter read shows them a
+  // STATUS read after one more copy delay must show the flag.
+  task automatic expect_scrub_flag(int bank, bit [31:0] flags, string what);
+    bit [31:0] value;
+    bit [7:0]  counter;
+    longint    start;
+    counter = (bank == 0) ? REG_CORR_DATA_B0 : REG_CORR_DATA_B1;
+    start = cycle;
+    value = model.status_value(counter);
+    while (value == model.status_value(counter) && cycle - start < 256 * (1 + 16) + 2000) begin
+      ring_read(counter, value);
+    end
+    if (value == model.status_value(counter)) begin
+      fail($sformatf("%s: no scrub correction in bank %0d", what, bank));
+      return;
+    end
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    ring_expect(REG_STATUS, flags, what);
+    model.scrub_flags = flags[1:0];
+  endtask
+
   task automatic scrub_config(bit enable, int interval);
     ring_write(REG_SCRUB_INTERVAL, interval);
     ring_write(REG_SCRUB_CTRL, {31'd0, enable});
@@ -2710,6 +2745,162 @@
     fill_latency_max = 0;
   endtask
 
+  // scrub write-backs met by demand writes and fills
+  // After a core reset each scrubber reads location 0 of its bank SCRUB_INTERVAL cycles after the tag sweep.
+  // At the interval FLAG_TRIAL_INTERVAL the scrub read is in S1 in the cycle that ends at edge
+  // FLAG_SCRUB_EDGE after the reset. Offsets below count cycles from that one, so the check is in S3 to S5
+  // at offsets 2 to 4, its line is loaded for the write-back at offset 5, and in an idle bank the
+  // write-back is granted at offset 5, the first cycle of its wait, and written at offset 7. A read reaches
+  // S1 FLAG_READ_LEAD cycles after it is taken, and a write FLAG_WRITE_LEAD cycles after its first beat.
+  // These figures are taken from simulation of this design. A read held valid from edge 0, the first access
+  // after the reset, puts the trial's line into way 0 of set 0, and one upset in its word 5 is in place
+  // when the scrubber reads it.
+  localparam int FLAG_TRIAL_INTERVAL = 160;
+  localparam int FLAG_SCRUB_EDGE = 226;
+  localparam int FLAG_READ_LEAD = 1;
+  localparam int FLAG_WRITE_LEAD = 2;
+  localparam int FLAG_UPSET_WORD = 5;
+
+  // edge 0 of a trial, in bench cycles
+  longint flag_edge_cycle;
+
+  task automatic flag_trial_reset(int bank, output line_t line);
+    cycles(1);
+    core_reset(4, 0.31);
+    line = fresh_line(0, bank);
+    read(line);
+    wait_core_ready();
+    flag_edge_cycle = cycle - core_edge;
+  endtask
+
+  task automatic flag_trial_upset(int bank);
+    wait_idle();
+    if (cycle - flag_edge_cycle > FLAG_SCRUB_EDGE - 8) begin
+      fail($sformatf("flag trial: the line of bank %0d was ready only at edge %0d", bank, cycle - flag_edge_cycle));
+    end
+    flip_data(bank, 0, 0, FLAG_UPSET_WORD, 9);
+    flips_settle();
+  endtask
+
+  // the bank's corrected-data counter, STATUS and LAST_ERROR against the model, in one message
+  task automatic flag_trial_check(int bank, string what);
+    bit [7:0]  counter;
+    bit [31:0] count;
+    bit [31:0] flags;
+    bit [31:0] record;
+    counter = (bank == 0) ? REG_CORR_DATA_B0 : REG_CORR_DATA_B1;
+    settle();
+    ring_read(counter, count);
+    ring_read(REG_STATUS, flags);
+    ring_read(REG_LAST_ERROR, record);
+    if (count != model.status_value(counter) || flags != model.status_value(REG_STATUS)
+        || record != model.last_error) begin
+      fail($sformatf("%s in bank %0d: CORR_DATA %0d, STATUS %h, LAST_ERROR %h, expected %0d, %h, %h",
+                     what, bank, count, flags, record, model.status_value(counter), model.status_value(REG_STATUS),
+                     model.last_error));
+      model.adopt_status(counter, count);
+      model.adopt_status(REG_STATUS, flags);
+      model.adopt_status(REG_LAST_ERROR, record);
+    end
+  endtask
+
+  // A demand write to the line is presented to S1 at an offset from the scrub read. At offset 0 or before
+  // it takes S1 first, and the scrubber then finds the line clean. At offset 1 it is held one cycle by the
+  // scrub read in S2. From offset 2 to 4 it passes S1 while the check is in S3 to S5, before the line is
+  // loaded for its write-back. At offset 5 the write-back waits with its line loaded, and the write takes
+  // S1 in the cycle in which the write-back would be granted. From offset 1 to 5 the write cancels the
+  // write-back and reads the line as stored, so the corrected word counts twice and no flag is set. From
+  // offset 6 on the write-back was granted at offset 5, is written first and sets the flag, and the write
+  // reads the repaired line.
+  localparam int FLAG_WRITE_FIRST_OFFSET = -1;
+  localparam int FLAG_WRITE_LAST_OFFSET = 7;
+
+  task automatic flag_write_trial(int bank, int offset);
+    line_t      line;
+    line_data_t data;
+    string      what;
+    flag_trial_reset(bank, line);
+    flag_trial_upset(bank);
+    data = random_line();
+    write(line, data, 64'h0000_0000_0000_0f00, 0, flag_edge_cycle + FLAG_SCRUB_EDGE + offset - FLAG_WRITE_LEAD);
+    wait_idle();
+    if (offset <= 0) begin
+      what = "write ahead of the scrub read";
+      model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 1);
+    end else if (offset <= 5) begin
+      what = (offset <= 4) ? "write while the check is in flight" : "write while the write-back waits";
+      model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 2);
+    end else begin
+      what = "write after the write-back's grant";
+      model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 1);
+      model.scrub_written(bank, 1'b1);
+    end
+    flag_trial_check(bank, $sformatf("%s, presented to S1 at offset %0d from the scrub read", what, offset));
+    read(line);
+    wait_idle();
+    check_status($sformatf("%s, presented to S1 at offset %0d from the scrub read", what, offset));
+  endtask
+
+  // A miss to set 0 passes S1 at offset 2, once the check has taken the location, and takes the trial's
+  // line in way 0, the least recently used, as its clean victim. Reads of four other sets pass S1 at
+  // offsets 5 to 8 and take every demand credit, so the write-back waits and is granted at offset 9. The
+  // miss's command leaves at offset 6, and its fill, latency cycles later (at least 1), asks for its data
+  // slot at offset 7 + latency, in the cycle after its first beat. A fill that asks before the grant
+  // cancels the write-back, which then sets no flag. At latency 1 it asks while the write-back waits with
+  // its line loaded, in the last cycle before the grant. A fill that asks in the grant's cycle or later
+  // comes after a write-back that is written first and sets the flag. The check's corrected word counts
+  // either way, and the clean victim and the fill count none. A fill cannot ask before the line is loaded,
+  // because the miss can take the location only after the check has read it.
+  localparam int FLAG_MISS_OFFSET = 2;
+  localparam int FLAG_BUSY_OFFSET = 5;
+  localparam int FLAG_FILL_OFFSET = 7;
+  localparam int FLAG_GRANT_OFFSET = 9;
+
+  task automatic flag_fill_trial(int bank, int latency);
+    line_t line;
+    line_t resident [3];
+    line_t busy [4];
+    line_t missed;
+    int    count_before;
+    string what;
+    flag_trial_reset(bank, line);
+    foreach (resident[index]) begin
+      resident[index] = fresh_line(0, bank);
+      read(resident[index]);
+    end
+    foreach (busy[index]) begin
+      busy[index] = fresh_line(1 + index, bank);
+      read(busy[index]);
+    end
+    flag_trial_upset(bank);
+    missed = fresh_line(0, bank);
+    fill_latency = latency;
+    read(missed, 0, flag_edge_cycle + FLAG_SCRUB_EDGE + FLAG_MISS_OFFSET - FLAG_READ_LEAD);
+    read(busy[0], 0, flag_edge_cycle + FLAG_SCRUB_EDGE + FLAG_BUSY_OFFSET - FLAG_READ_LEAD);
+    for (int index = 1; index < 4; index++) begin
+      read(busy[index]);
+    end
+    wait_idle();
+    fill_latency = 16;
+    model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 1);
+    what = $sformatf("fill asking for its slot at offset %0d from the scrub read, the write-back's grant at offset %0d",
+                     FLAG_FILL_OFFSET + latency, FLAG_GRANT_OFFSET);
+    if (FLAG_FILL_OFFSET + latency >= FLAG_GRANT_OFFSET) begin
+      model.scrub_written(bank, 1'b1);
+    end
+    flag_trial_check(bank, what);
+
+    // the fill's line stays, and the trial's line left as the victim
+    count_before = commands_of(line);
+    read(missed);
+    read(line);
+    wait_idle();
+    if (commands_of(line) != count_before + 1) begin
+      fail($sformatf("%s: the scrubbed line was not the victim of the miss", what));
+    end
+    check_status(what);
+  endtask
+
   // scrubbing
   localparam int R6_PROBES = 240;
 
@@ -2724,6 +2915,7 @@
     int        probe_ids [$];
     int        found;
     int        count_before;
+    line_t     bank1_line;
 
     // allocation way of an empty set, seen twice
     scrub_config(1'b0, 64);
@@ -2796,6 +2988,7 @@
       end
     end
     scrub_config(1'b0, 16);
+    model.scrub_flags[0] = 1'b1;
     foreach (lines[location]) begin
       read(lines[location]);
     end
@@ -3019,6 +3212,78 @@
     end
     wait_idle();
     check_status("reads of lines that the scrubber rewrote after late fill beats");
+
+    // STATUS flags: a pass that corrects a tag row and writes back only uncorrectable words sets none
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    check_status("ERR_CLEAR[1] clears both flags and keeps the counters");
+    flip_tag(1, 3, 0, 5);
+    flips_settle();
+    count_before = model.uncorr[0];
+    scrub_config(1'b1, 1);
+    cycles(256 * (1 + 16) + 800);
+    scrub_config(1'b0, 64);
+    adopt_counters();
+    if (model.uncorr[0] < count_before + 3) begin
+      fail("flag pass: the poisoned lines of set 40 were not checked");
+    end
+    check_status("a pass with a tag row and poisoned lines written back sets no flag");
+
+    // a demand read that corrects sets nothing, the scrubber's write-back of that line sets STATUS[0] alone
+    flip_data(0, 50, 1, 2, 17);
+    flips_settle();
+    read(lines[201]);
+    wait_idle();
+    model.corr_data[0] += 1;
+    model.last_error = last_error_value(1'b0, 1'b0, 0, 50, 1, 2);
+    check_status("a demand read that corrects a word sets no flag");
+    scrub_config(1'b1, 1);
+    expect_scrub_flag(0, 32'h1, "scrub write-back of a corrected line in bank 0");
+    cycles(256 * (1 + 16) + 800);
+    scrub_config(1'b0, 64);
+    adopt_counters();
+    check_status("STATUS[0] stays set after a clean pass");
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    check_status("ERR_CLEAR[1] after bank 0");
+
+    // a demand write that corrects sets nothing, the scrubber's write-back sets STATUS[1] alone
+    bank1_line = fresh_line(20, 1);
+    read(bank1_line);
+    wait_idle();
+    find_way(bank1_line, way);
+    flip_data(1, 20, way, 6, 3);
+    flips_settle();
+    write(bank1_line, random_line(), 64'h0000_0000_0000_00ff);
+    wait_idle();
+    model.corr_data[1] += 1;
+    model.last_error = last_error_value(1'b0, 1'b0, 1, 20, way, 6);
+    check_status("a demand write that corrects a word sets no flag");
+    flip_data(1, 20, way, 6, 40);
+    flips_settle();
+    scrub_config(1'b1, 1);
+    expect_scrub_flag(1, 32'h2, "scrub write-back of a corrected line in bank 1");
+    scrub_config(1'b0, 64);
+    adopt_counters();
+    check_status("STATUS[1] alone");
+
+    // ERR_CLEAR[0] keeps the flags, both bits clear both
+    error_clear();
+    check_status("ERR_CLEAR[0] keeps STATUS[1]");
+    ring_write(REG_ERR_CLEAR, 32'h3);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    check_status("ERR_CLEAR with both bits");
+
+    // scrub write-backs against a demand write presented to S1 one cycle later each trial, and against a
+    // fill that asks for its slot one cycle later each trial, one core reset a trial
+    scrub_config(1'b1, FLAG_TRIAL_INTERVAL);
+    for (int offset = FLAG_WRITE_FIRST_OFFSET; offset <= FLAG_WRITE_LAST_OFFSET; offset++) begin
+      flag_write_trial(0, offset);
+    end
+    for (int latency = 1; latency <= 3; latency++) begin
+      flag_fill_trial(1, latency);
+    end
+    scrub_config(1'b0, 64);
   endtask
 
   // eviction and poison
@@ -3035,6 +3300,55 @@
 
     scrub_config(1'b0, 64);
 
+    // a dirty miss takes the last tracker of bank 1, and its command waits behind a held one, while a
+    // lookup of the bank finds an invalid victim way once another tracker is free: the waiting tracker
+    // keeps its victim, which leaves with its command and reads back from memory
+    begin
+      line_t held [5];
+      line_t dirty_lines [4];
+      line_t blocker;
+      line_t miss_full;
+      line_t miss_empty;
+      for (int index = 0; index < 4; index++) begin
+        dirty_lines[index] = fresh_line(56, 1);
+        write(dirty_lines[index], random_line(), '1);
+      end
+      wait_idle();
+      fill_hold = 1'b1;
+      count_before = command_count;
+      for (int index = 0; index < 5; index++) begin
+        held[index] = fresh_line(58 + index, 1);
+        read(held[index]);
+      end
+      wait_commands(count_before + 5, 300);
+      count_before = victim_command_count;
+      mem_ready_mode = 3;
+      blocker = fresh_line(63, 0);
+      read(blocker);
+      cycles(30);
+      miss_full = fresh_line(56, 1);
+      read(miss_full);
+      cycles(30);
+      release_fill(held[0]);
+      miss_empty = fresh_line(57, 1);
+      read(miss_empty);
+      cycles(30);
+      mem_ready_mode = 0;
+      fill_hold = 1'b0;
+      wait_idle();
+      if (victim_command_count != count_before + 1) begin
+        fail($sformatf("a dirty miss held in the last tracker of its bank sent %0d victims, expected 1",
+                       victim_command_count - count_before));
+      end
+      foreach (dirty_lines[index]) begin
+        read(dirty_lines[index]);
+      end
+      read(blocker);
+      read(miss_full);
+      read(miss_empty);
+      wait_idle();
+    end
+
     // R7: dirty misses under a write-hit flood to the same bank
     for (int index = 0; index < 32; index++) begin
       flood[index] = fresh_line(20 + index, 1);
@@ -3308,6 +3622,116 @@
     check_status($sformatf("settled after the 4-cycle core reset at phase %0d", phase));
   endtask
 
+  // STATUS set against ERR_CLEAR[1] in one cycle
+  // After a core reset each scrubber reads location 0 of its bank SCRUB_INTERVAL cycles after the tag
+  // sweep, so the interval moves the scrub check of a corrected line in way 0 of set 0 of bank 1 one cycle
+  // a trial, while an ERR_CLEAR of both bits written at a fixed ring edge after the reset takes effect at a
+  // fixed cycle. The check's word counts in CORR_DATA_B1 and LAST_ERROR in the cycle after the check. The
+  // bank is idle, so the write-back is granted in that cycle and written two cycles later, which sets
+  // STATUS[1]. A finding and a set in the clearing cycle are kept. As the interval grows the outcome goes
+  // from a clear after the write (count, record and flag cleared), through exactly two trials with the count
+  // and record cleared and the flag set (the clear in the write's own cycle, then in the cycle before it, a
+  // clear alone), to a clear at or before the count (all kept). A flag cleared with its count kept is never
+  // correct. The first interval and the ring edge are taken from simulation of this design.
+  localparam int FLAG_CLEAR_FIRST_INTERVAL = 120;
+  localparam int FLAG_CLEAR_TRIALS = 26;
+  localparam int FLAG_CLEAR_RING_EDGE = 8;
+
+  task automatic flag_clear_trials();
+    int stage;
+    int tally [3];
+    stage = 0;
+    tally = '{0, 0, 0};
+    for (int trial = 0; trial < FLAG_CLEAR_TRIALS; trial++) begin
+      line_t     line;
+      int        frame;
+      int        outcome;
+      bit [31:0] count;
+      bit [31:0] flags;
+      bit [31:0] record;
+      ring_write(REG_SCRUB_INTERVAL, FLAG_CLEAR_FIRST_INTERVAL + trial);
+      ring_write(REG_SCRUB_CTRL, 1);
+      @(posedge ring_clk);
+      core_reset(4, 1.3);
+      fork
+        begin
+          repeat (FLAG_CLEAR_RING_EDGE) @(posedge ring_clk);
+          ring_queue_frame(8'h40, REG_ERR_CLEAR, 32'h3, 0, frame);
+        end
+        begin
+          wait_core_ready();
+          line = fresh_line(0, 1);
+          read(line);
+          wait_idle();
+          flip_data(1, 0, 0, 3, 20 + trial % 40);
+        end
+      join
+      ring_wait(frame, count);
+      settle();
+      ring_read(REG_CORR_DATA_B1, count);
+      ring_read(REG_STATUS, flags);
+      ring_read(REG_LAST_ERROR, record);
+
+      // 0: all cleared, 1: count and record cleared with the flag set, 2: all kept
+      outcome = -1;
+      if (count == 0 && record === 32'h0 && flags === 32'h0) begin
+        outcome = 0;
+      end else if (count == 0 && record === 32'h0 && flags === 32'h2) begin
+        outcome = 1;
+      end else if (count == 1 && record === last_error_value(1'b0, 1'b0, 1, 0, 0, 3) && flags === 32'h2) begin
+        outcome = 2;
+      end
+      if (outcome < 0) begin
+        fail($sformatf("ERR_CLEAR of both bits against a scrub write-back at interval %0d: CORR_DATA_B1 %0d, STATUS %h, LAST_ERROR %h",
+                       FLAG_CLEAR_FIRST_INTERVAL + trial, count, flags, record));
+      end else begin
+        if (outcome < stage) begin
+          fail($sformatf("ERR_CLEAR of both bits against a scrub write-back at interval %0d: outcome %0d after outcome %0d at a shorter interval",
+                         FLAG_CLEAR_FIRST_INTERVAL + trial, outcome, stage));
+        end
+        stage = outcome;
+        tally[outcome]++;
+      end
+      model.corr_data[1] = int'(count);
+      model.scrub_flags = flags[1:0];
+      model.last_error = record;
+    end
+    note($sformatf("STATUS set against ERR_CLEAR: %0d write-backs cleared, %0d set STATUS[1] after the clear of their count, %0d kept",
+                   tally[0], tally[1], tally[2]));
+    if (tally[0] == 0 || tally[2] == 0) begin
+      fail("the scrub write-backs did not cross the ERR_CLEAR");
+    end
+    if (tally[1] != 2) begin
+      fail($sformatf("%0d scrub write-backs set STATUS[1] after an ERR_CLEAR that cleared their count, expected 2 (the clear in the cycle of the write and in the cycle before it)",
+                     tally[1]));
+    end
+    check_status("after the set against clear trials");
+  endtask
+
+  // STATUS across a core reset alone
+  // A write-back written before the reset sets STATUS[0]. STATUS reads queued at the reset give that value
+  // or 0, and the reset clears the flag. The first access after the reset, a read held valid from edge 0,
+  // brings the trial's line back, and a demand write then cancels its scrub write-back while the check is in
+  // flight, so the flag stays clear.
+  task automatic flag_reset_core_case();
+    int        frames [4];
+    bit [31:0] value;
+    scrub_config(1'b1, FLAG_TRIAL_INTERVAL);
+    flag_write_trial(0, FLAG_WRITE_LAST_OFFSET);
+    @(negedge ring_clk);
+    foreach (frames[index]) begin
+      ring_queue_frame(8'h00, REG_STATUS, '0, 0, frames[index]);
+    end
+    flag_write_trial(0, 3);
+    foreach (frames[index]) begin
+      ring_wait(frames[index], value);
+      if (value !== 32'h1 && value !== 32'h0) begin
+        fail($sformatf("STATUS read %0d at a core reset reads %h, expected 1 from before the reset or 0", index, value));
+      end
+    end
+    scrub_config(1'b0, 16);
+  endtask
+
   // core reset alone in mid-traffic
   task automatic test_reset_core();
     line_t a;
@@ -3323,6 +3747,13 @@
     read(a);
     wait_idle();
     find_way(a, way);
+    flip_data(0, 2, way, 4, 30);
+    flips_settle();
+    scrub_config(1'b1, 1);
+    expect_scrub_flag(0, 32'h1, "STATUS[0] before the core reset");
+    scrub_config(1'b0, 16);
+    model.corr_data[0] += 1;
+    model.last_error = last_error_value(1'b0, 1'b0, 0, 2, way, 4);
     check_status("before the core reset");
 
     dirty = fresh_line(3, 1);
@@ -3432,6 +3863,51 @@
     if (short_reset_window_reads == 0) begin
       fail("no status read fell within the copy delay of a 4-cycle core reset");
     end
+
+    flag_clear_trials();
+    flag_reset_core_case();
+  endtask
+
+  // STATUS across a ring reset alone
+  // The core runs on through the ring reset with its copy of the trial's configuration. The ring is held in
+  // reset from FLAG_RING_RESET_LEAD cycles before the scrub read of a trial until after a demand write meets
+  // its write-back. The first frame after the reset, at ring edge 2, reads STATUS as 0 or as the core's
+  // value, which is 0 when the write cancelled the write-back and the bank's flag when the write-back was
+  // written first. Once the copy delay has passed it reads the core's value.
+  localparam int FLAG_RING_RESET_LEAD = 60;
+
+  task automatic flag_ring_reset_trial(int bank, int offset);
+    line_t      line;
+    line_data_t data;
+    bit [31:0]  value;
+    string      what;
+    scrub_config(1'b1, FLAG_TRIAL_INTERVAL);
+    flag_trial_reset(bank, line);
+    flag_trial_upset(bank);
+    data = random_line();
+    write(line, data, 64'h0000_0000_0000_0f00, 0, flag_edge_cycle + FLAG_SCRUB_EDGE + offset - FLAG_WRITE_LEAD);
+    while (cycle < flag_edge_cycle + FLAG_SCRUB_EDGE - FLAG_RING_RESET_LEAD) begin
+      @(negedge clk);
+    end
+    ring_reset(6, 2.7, 1'b0);
+    ring_read(REG_STATUS, value);
+    wait_idle();
+    if (offset <= 5) begin
+      what = "scrub write-back cancelled by a demand write during a ring reset";
+      model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 2);
+    end else begin
+      what = "scrub write-back written before a demand write during a ring reset";
+      model.data_corrected(bank, 0, 0, FLAG_UPSET_WORD, 1);
+      model.scrub_written(bank, 1'b1);
+    end
+    if (value !== 32'h0 && value !== model.status_value(REG_STATUS)) begin
+      fail($sformatf("%s: STATUS in the first frame after the ring reset reads %h, expected 0 or %h",
+                     what, value, model.status_value(REG_STATUS)));
+    end
+    flag_trial_check(bank, what);
+    read(line);
+    wait_idle();
+    check_status(what);
   endtask
 
   // ring reset alone in mid-traffic
@@ -3447,6 +3923,13 @@
     read(y);
     wait_idle();
     find_way(y, way);
+    flip_data(1, 4, way, 1, 50);
+    flips_settle();
+    scrub_config(1'b1, 1);
+    expect_scrub_flag(1, 32'h2, "STATUS[1] before the ring reset");
+    scrub_config(1'b0, 16'h1234);
+    model.corr_data[1] += 1;
+    model.last_error = last_error_value(1'b0, 1'b0, 1, 4, way, 1);
     check_status("before the ring reset");
 
     // core traffic in bank 0 goes on while ring frames are cut by the ring reset
@@ -3483,6 +3966,36 @@
       end
     end
     read_pool();
+
+    // STATUS across a ring reset after an ERR_CLEAR[1]: the ring's clear toggle returns to its reset
+    // value while the core's stays, and the first transfer after the reset must not clear the flag
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    flip_data(1, 4, way, 1, 51);
+    flips_settle();
+    scrub_config(1'b1, 1);
+    expect_scrub_flag(1, 32'h2, "STATUS[1] after ERR_CLEAR[1], before the second ring reset");
+    cycles(256 * (1 + 16) + 800);
+    scrub_config(1'b0, 16);
+    adopt_counters();
+    check_status("before the second ring reset");
+    ring_reset(6, 4.1, 1'b0);
+    ring_read(REG_STATUS, value);
+    if (value !== 32'h0 && value !== 32'h2) begin
+      fail($sformatf("STATUS in the first frame after the ring reset reads %h, expected 0 or 2", value));
+    end
+    check_status("STATUS[1] kept by a ring reset after an ERR_CLEAR[1]");
+
+    // ERR_CLEAR[1] in the first frame after a ring reset is performed
+    ring_reset(6, 1.9, 1'b0);
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    check_status("ERR_CLEAR[1] in the first frame after a ring reset");
+
+    // scrub write-backs while the ring is in reset, one cancelled and one written
+    flag_ring_reset_trial(1, 3);
+    flag_ring_reset_trial(1, FLAG_WRITE_LAST_OFFSET);
+    scrub_config(1'b0, 16);
   endtask
 
   localparam int SATURATION_READS = 8200;
@@ -3494,8 +4007,10 @@
     int        frame;
     line_t     a;
     line_t     b;
+    line_t     c;
     int        way_a;
     int        way_b;
+    int        way_c;
 
     // reset values
     addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b,
@@ -3622,6 +4137,36 @@
     ring_read(REG_LAST_ERROR, value);
     model.last_error = value;
     check_status("saturated counters");
+
+    // STATUS: the scrubber rewrites line a (corrected words) and line b (uncorrectable words only)
+    scrub_config(1'b1, 1);
+    cycles(256 * (1 + 16) + 800);
+    scrub_config(1'b0, 64);
+    adopt_counters();
+    model.scrub_flags = 2'b01;
+    check_status("STATUS[0] alone after a pass over a and b");
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    check_status("ERR_CLEAR[1] keeps the saturated counters");
+
+    // both flags, then ERR_CLEAR[1] alone
+    c = fresh_line(7, 1);
+    read(c);
+    wait_idle();
+    find_way(c, way_c);
+    flip_data(0, 2, way_a, 0, 5);
+    flip_data(1, 7, way_c, 2, 9);
+    flips_settle();
+    scrub_config(1'b1, 1);
+    cycles(256 * (1 + 16) + 800);
+    scrub_config(1'b0, 64);
+    adopt_counters();
+    model.scrub_flags = 2'b11;
+    check_status("both flags");
+    ring_write(REG_ERR_CLEAR, 32'h2);
+    wait_ns(2 * COPY_DELAY_NS + 40);
+    ring_expect(REG_ERR_CLEAR, 32'h0, "ERR_CLEAR reads 0 after a write of 2");
+    check_status("ERR_CLEAR[1] clears both flags");
   endtask
 
   // long back-pressure on every channel
diff -ruN a/tb/l2_ref_model.sv b/tb/l2_ref_model.sv
--- a/tb/l2_ref_model.sv
+++ b/tb/l2_ref_model.sv
@@ -189,7 +189,7 @@
   localparam bit [7:0] REG_STATUS = 8'h0b;
 
   function automatic bit is_status_register(bit [7:0] address);
-    return address >= REG_CORR_DATA_B0 && address <= REG_LAST_ERROR;
+    return address >= REG_CORR_DATA_B0 && address <= REG_STATUS;
   endfunction
 
   function automatic bit [31:0] last_error_value(bit uncorrectable, bit tag, int bank, int set, int way, int word);
@@ -260,11 +260,13 @@
     int         corr_tag [2];
     int         uncorr [2];
     bit [31:0]  last_error;
+    bit [1:0]   scrub_flags;
 
     function new();
       pending_count = 0;
       ring_reset();
       clear_status();
+      clear_flags();
     endfunction
 
     function void ring_reset();
@@ -281,6 +283,25 @@
       last_error = '0;
     endfunction
 
+    function void clear_flags();
+      scrub_flags = '0;
+    endfunction
+
+    // scrub findings and flags
+    // A check counts its corrected words in the cycle after it ends, whether or not its line is then written
+    // back. A bank's flag is set only in the cycle in which a write-back of a line with a corrected word is
+    // written into the data macros, so a write-back that a demand write or a fill cancels sets nothing.
+    function void data_corrected(int bank, int set, int way, int word, int words);
+      corr_data[bank] += words;
+      last_error = last_error_value(1'b0, 1'b0, bank, set, way, word);
+    endfunction
+
+    function void scrub_written(int bank, bit corrected);
+      if (corrected) begin
+        scrub_flags[bank] = 1'b1;
+      end
+    endfunction
+
     // memory side
     function line_data_t memory_value(line_t line);
       if (memory_line.exists(line)) begin
@@ -550,6 +571,7 @@
       end
       pending_count = 0;
       clear_status();
+      clear_flags();
     endfunction
 
     // ring registers: value after an access, and whether the bench can predict it
@@ -563,6 +585,9 @@
             if (data[0]) begin
               clear_status();
             end
+            if (data[1]) begin
+              clear_flags();
+            end
           end
           default: ;
         endcase
@@ -571,7 +596,6 @@
         REG_SCRUB_CTRL: return {31'd0, scrub_enable};
         REG_SCRUB_INTERVAL: return {16'd0, scrub_interval};
         REG_ERR_CLEAR: return 32'd0;
-        REG_STATUS: return 32'd0;
         default: begin
           if (is_status_register(address)) begin
             exact = 1'b0;
@@ -591,6 +615,7 @@
         REG_UNCORR_B0: return saturate(uncorr[0]);
         REG_UNCORR_B1: return saturate(uncorr[1]);
         REG_LAST_ERROR: return last_error;
+        REG_STATUS: return {30'd0, scrub_flags};
         default: return 32'd0;
       endcase
     endfunction
@@ -605,6 +630,7 @@
         REG_UNCORR_B0: uncorr[0] = int'(value);
         REG_UNCORR_B1: uncorr[1] = int'(value);
         REG_LAST_ERROR: last_error = value;
+        REG_STATUS: scrub_flags = value[1:0];
         default: ;
       endcase
     endfunction
