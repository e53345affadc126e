diff --git a/rtl/gavle_l2.sv b/rtl/gavle_l2.sv
index ac688e5..19bb0e1 100644
--- a/rtl/gavle_l2.sv
+++ b/rtl/gavle_l2.sv
@@ -200,6 +200,7 @@ module gavle_l2
   logic [BANKS-1:0][DATA_BITS-1:0]        victim_data;
   logic [BANKS-1:0]                       scrub_done;
   logic [BANKS-1:0]                       scrub_writeback;
+  logic [BANKS-1:0]                       scrub_wb_loaded;
 
   // findings
   logic [BANKS-1:0][2:0]                  tag_corrected_count;
@@ -471,6 +472,7 @@ module gavle_l2
     .victim_data              (victim_data[0]),
     .scrub_done               (scrub_done[0]),
     .scrub_writeback          (scrub_writeback[0]),
+    .scrub_wb_loaded          (scrub_wb_loaded[0]),
     .tag_corrected_count      (tag_corrected_count[0]),
     .tag_uncorrectable_count  (tag_uncorrectable_count[0]),
     .tag_error_valid          (tag_error_valid[0]),
@@ -560,6 +562,7 @@ module gavle_l2
     .victim_data              (victim_data[1]),
     .scrub_done               (scrub_done[1]),
     .scrub_writeback          (scrub_writeback[1]),
+    .scrub_wb_loaded          (scrub_wb_loaded[1]),
     .tag_corrected_count      (tag_corrected_count[1]),
     .tag_uncorrectable_count  (tag_uncorrectable_count[1]),
     .tag_error_valid          (tag_error_valid[1]),
@@ -701,7 +704,8 @@ module gavle_l2
     .error_tag           (error_tag),
     .error_set           (error_set),
     .error_way           (error_way),
-    .error_word          (error_word)
+    .error_word          (error_word),
+    .scrub_wb_loaded     (scrub_wb_loaded)
   );
 
 endmodule
diff --git a/rtl/l2_bank.sv b/rtl/l2_bank.sv
index b991033..ded6edb 100644
--- a/rtl/l2_bank.sv
+++ b/rtl/l2_bank.sv
@@ -82,6 +82,7 @@ module l2_bank
   output logic [DATA_BITS-1:0]              victim_data,
   output logic                              scrub_done,
   output logic                              scrub_writeback,
+  output logic                              scrub_wb_loaded,
 
   output logic [2:0]                        tag_corrected_count,
   output logic [2:0]                        tag_uncorrectable_count,
@@ -354,6 +355,7 @@ module l2_bank
     .victim_data              (victim_data),
     .scrub_done               (scrub_done),
     .scrub_writeback          (scrub_writeback),
+    .scrub_wb_loaded          (scrub_wb_loaded),
     .data_corrected_count     (data_corrected_count),
     .data_uncorrectable_count (data_uncorrectable_count),
     .data_error_valid         (data_error_valid),
diff --git a/rtl/l2_rcw.sv b/rtl/l2_rcw.sv
index 57f79d8..71949ec 100644
--- a/rtl/l2_rcw.sv
+++ b/rtl/l2_rcw.sv
@@ -71,6 +71,7 @@ module l2_rcw
 
   output logic                              scrub_done,
   output logic                              scrub_writeback,
+  output logic                              scrub_wb_loaded,
 
   output logic [3:0]                        data_corrected_count,
   output logic [3:0]                        data_uncorrectable_count,
@@ -422,6 +423,8 @@ module l2_rcw
     end
   end
 
+  assign scrub_wb_loaded = s6_scrub_wb;
+
   always_ff @(posedge clk) begin
     if (s6_load) begin
       s6_set <= s5_set;
diff --git a/rtl/l2_ring.sv b/rtl/l2_ring.sv
index 8e5f618..44b4eac 100644
--- a/rtl/l2_ring.sv
+++ b/rtl/l2_ring.sv
@@ -18,7 +18,8 @@ module l2_ring (
   input  logic [1:0]       error_tag,
   input  logic [1:0][5:0]  error_set,
   input  logic [1:0][1:0]  error_way,
-  input  logic [1:0][2:0]  error_word
+  input  logic [1:0][2:0]  error_word,
+  input  logic [1:0]       scrub_wb_loaded
 );
 
   // register map
@@ -38,14 +39,14 @@ module l2_ring (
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
@@ -68,6 +69,9 @@ module l2_ring (
   logic          clear_toggle;
   logic          clear_pending;
   logic          clear_toggle_next;
+  logic          flag_clear_toggle;
+  logic          flag_clear_pending;
+  logic          flag_clear_toggle_next;
   logic          status_request_ring;
   logic          status_acknowledge;
   logic          status_capture;
@@ -106,6 +110,9 @@ module l2_ring (
   logic          toggle_seen;
   logic          toggle_applied;
   logic          error_clear;
+  logic          flag_toggle_seen;
+  logic          flag_toggle_applied;
+  logic          flag_clear;
   logic          core_config_clock;
   logic          status_request;
   logic          status_loading;
@@ -118,6 +125,7 @@ module l2_ring (
   logic [1:0][15:0] corrected_tag;
   logic [1:0][15:0] uncorrectable;
   logic [14:0]   last_error;
+  logic [1:0]    scrub_flags;
   logic [14:0]   error_report;
   logic          error_bank;
 
@@ -226,7 +234,7 @@ module l2_ring (
       ADDRESS_UNCORR_B0: read_value = {16'd0, status_shown.uncorrectable[0]};
       ADDRESS_UNCORR_B1: read_value = {16'd0, status_shown.uncorrectable[1]};
       ADDRESS_LAST_ERROR: read_value = {17'd0, status_shown.last_error};
-      ADDRESS_STATUS: read_value = 32'd0;
+      ADDRESS_STATUS: read_value = {30'd0, status_shown.scrub_flags};
       default: read_value = 32'd0;
     endcase
   end
@@ -332,6 +340,25 @@ module l2_ring (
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
@@ -380,6 +407,7 @@ module l2_ring (
     config_hold.scrub_enable <= scrub_enable_ring;
     config_hold.scrub_interval <= scrub_interval_ring;
     config_hold.clear_toggle <= clear_toggle_next;
+    config_hold.flag_clear_toggle <= flag_clear_toggle_next;
   end
 
   // status transfer, ring side
@@ -449,10 +477,12 @@ module l2_ring (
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
 
@@ -469,13 +499,16 @@ module l2_ring (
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
@@ -488,13 +521,15 @@ module l2_ring (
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
+      .enable    (~rst_n | error_clear | flag_clear | (corr_data_count[bank] != 4'd0)),
       .scan_en   (scan_en),
       .gated_clk (data_clock)
     );
@@ -538,9 +573,24 @@ module l2_ring (
       end
     end
 
+    // A scrub write-back is loaded in the cycle in which its line's corrected
+    // words are counted, so the two together mark a repaired line. The flag
+    // shares the gate of the data counter, which runs at every set.
+    assign flag_set = scrub_wb_loaded[bank] & (corr_data_count[bank] != 4'd0);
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
@@ -571,6 +621,7 @@ module l2_ring (
   assign status_now.corrected_tag = corrected_tag;
   assign status_now.uncorrectable = uncorrectable;
   assign status_now.last_error = last_error;
+  assign status_now.scrub_flags = scrub_flags;
 
   l2_sync #(
     .RESET_VALUE (1'b1)
diff --git a/tb/gavle_l2_tb.sv b/tb/gavle_l2_tb.sv
index 84ea3b2..b3b946d 100644
--- a/tb/gavle_l2_tb.sv
+++ b/tb/gavle_l2_tb.sv
@@ -1155,10 +1155,10 @@ module gavle_l2_tb;
 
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
@@ -1187,6 +1187,39 @@ module gavle_l2_tb;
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
+  // A scrub write-back of a corrected line sets its bank's flag in the cycle in which the words are
+  // counted, so a STATUS read right after the first counter read that shows them must show the flag.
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
+    ring_expect(REG_STATUS, flags, what);
+    model.scrub_flags = flags[1:0];
+  endtask
+
   task automatic scrub_config(bit enable, int interval);
     ring_write(REG_SCRUB_INTERVAL, interval);
     ring_write(REG_SCRUB_CTRL, {31'd0, enable});
@@ -2658,6 +2691,7 @@ module gavle_l2_tb;
     int        probe_ids [$];
     int        found;
     int        count_before;
+    line_t     bank1_line;
 
     // allocation way of an empty set, seen twice
     scrub_config(1'b0, 64);
@@ -2730,6 +2764,7 @@ module gavle_l2_tb;
       end
     end
     scrub_config(1'b0, 16);
+    model.scrub_flags[0] = 1'b1;
     foreach (lines[location]) begin
       read(lines[location]);
     end
@@ -2953,6 +2988,67 @@ module gavle_l2_tb;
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
   endtask
 
   // eviction and poison
@@ -3220,6 +3316,13 @@ module gavle_l2_tb;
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
@@ -3343,6 +3446,13 @@ module gavle_l2_tb;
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
@@ -3390,8 +3500,10 @@ module gavle_l2_tb;
     int        frame;
     line_t     a;
     line_t     b;
+    line_t     c;
     int        way_a;
     int        way_b;
+    int        way_c;
 
     // reset values
     addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b,
@@ -3518,6 +3630,36 @@ module gavle_l2_tb;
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
diff --git a/tb/l2_ref_model.sv b/tb/l2_ref_model.sv
index 46eda1d..01c3c94 100644
--- a/tb/l2_ref_model.sv
+++ b/tb/l2_ref_model.sv
@@ -189,7 +189,7 @@ package l2_ref_model;
   localparam bit [7:0] REG_STATUS = 8'h0b;
 
   function automatic bit is_status_register(bit [7:0] address);
-    return address >= REG_CORR_DATA_B0 && address <= REG_LAST_ERROR;
+    return address >= REG_CORR_DATA_B0 && address <= REG_STATUS;
   endfunction
 
   function automatic bit [31:0] last_error_value(bit uncorrectable, bit tag, int bank, int set, int way, int word);
@@ -260,11 +260,13 @@ package l2_ref_model;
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
@@ -281,6 +283,10 @@ package l2_ref_model;
       last_error = '0;
     endfunction
 
+    function void clear_flags();
+      scrub_flags = '0;
+    endfunction
+
     // memory side
     function line_data_t memory_value(line_t line);
       if (memory_line.exists(line)) begin
@@ -550,6 +556,7 @@ package l2_ref_model;
       end
       pending_count = 0;
       clear_status();
+      clear_flags();
     endfunction
 
     // ring registers: value after an access, and whether the bench can predict it
@@ -563,6 +570,9 @@ package l2_ref_model;
             if (data[0]) begin
               clear_status();
             end
+            if (data[1]) begin
+              clear_flags();
+            end
           end
           default: ;
         endcase
@@ -571,7 +581,6 @@ package l2_ref_model;
         REG_SCRUB_CTRL: return {31'd0, scrub_enable};
         REG_SCRUB_INTERVAL: return {16'd0, scrub_interval};
         REG_ERR_CLEAR: return 32'd0;
-        REG_STATUS: return 32'd0;
         default: begin
           if (is_status_register(address)) begin
             exact = 1'b0;
@@ -591,6 +600,7 @@ package l2_ref_model;
         REG_UNCORR_B0: return saturate(uncorr[0]);
         REG_UNCORR_B1: return saturate(uncorr[1]);
         REG_LAST_ERROR: return last_error;
+        REG_STATUS: return {30'd0, scrub_flags};
         default: return 32'd0;
       endcase
     endfunction
@@ -605,6 +615,7 @@ package l2_ref_model;
         REG_UNCORR_B0: uncorr[0] = int'(value);
         REG_UNCORR_B1: uncorr[1] = int'(value);
         REG_LAST_ERROR: last_error = value;
+        REG_STATUS: scrub_flags = value[1:0];
         default: ;
       endcase
     endfunction
