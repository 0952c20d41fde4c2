diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 10:05:41.746544502 +0000
+++ b/design.json	2026-12-26 10:24:53.957386376 +0000
@@ -21,6 +21,7 @@
     "rtl/ptt_tower.sv",
     "rtl/ptt_trg_out.sv",
     "rtl/ptt_lbuf.sv",
+    "rtl/ptt_lbuf_parity.sv",
     "rtl/ptt_l1.sv",
     "rtl/ptt_derand.sv",
     "rtl/ptt_rdo_out.sv",
@@ -76,14 +77,14 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=workload +lbuf_flip=1:0:224714,2:11:274613,0:3:324513,0:4:324513",
       "+test=latency_min",
       "+test=latency_max",
-      "+test=config",
+      "+test=config +lbuf_flip=0:5:171072,1:20:177309,2:3:177309,0:30:183547,1:31:183547,2:15:183547,2:7:191032,0:12:191057",
       "+test=link_align",
       "+test=reset_core",
       "+test=reset_link",
-      "+test=l1_full",
+      "+test=l1_full +lbuf_flip=2:9:56128,0:1:60395,1:17:61043,2:20:61692,0:29:62341,1:6:63638,2:0:64087",
       "+test=forming",
       "+test=map",
       "+test=reset_core +seed=2",
diff -ruN a/model/ptt_model.sv b/model/ptt_model.sv
--- a/model/ptt_model.sv	2026-12-26 10:05:41.746475273 +0000
+++ b/model/ptt_model.sv	2026-12-26 10:24:53.958103139 +0000
@@ -24,6 +24,7 @@
   localparam bit [6:0] REG_SEU_COUNT = 7'h07;
   localparam bit [6:0] REG_L1_OVERFLOW = 7'h08;
   localparam bit [6:0] REG_L1ID = 7'h09;
+  localparam bit [6:0] REG_LBUF_PARITY = 7'h0A;
   localparam bit [6:0] REG_TOWER_EN = 7'h10;
   localparam bit [6:0] REG_MAP_ADDR = 7'h1C;
   localparam bit [6:0] REG_MAP_DATA = 7'h1D;
@@ -74,6 +75,9 @@
     bit [95:0] value[4];
     bit [95:0] alternate[4];
     bit [95:0] care[4];
+    bit [2:0] flags[4];
+    bit flagged;
+    bit exact;
     int stale_by_reset;
     int state;
     int start_bc;
@@ -148,6 +152,9 @@
     int write_bc;
     int lost_count;
     int stale_count;
+    int parity_count;
+    int parity_clear_cycle;
+    bit parity_unsure;
 
     // configuration just replaced, for the BCs that may see either value
     bit [15:0] old_tower_en[11];
@@ -183,6 +190,14 @@
     bit [95:0] entry_alt[HISTORY];
     bit [95:0] entry_care[HISTORY];
 
+    // injected latency-buffer errors, by the BC of the entry
+    bit [95:0] flip_mask[int];
+    int flagged_words;
+    int injected_read;
+    int injected_stale;
+    int stale_after_flag;
+    bit last_word_flagged;
+
     // links
     ptt_link link[LINKS];
     int noise_per_mille;
@@ -245,6 +260,11 @@
       candidates_checked = 0;
       candidates_nonempty = 0;
       entries_checked = 0;
+      flagged_words = 0;
+      injected_read = 0;
+      injected_stale = 0;
+      stale_after_flag = 0;
+      last_word_flagged = 0;
       unknown_winner_count = 0;
       foreach (map_known[i]) map_known[i] = 0;
       foreach (map_word[i]) map_word[i] = 0;
@@ -282,6 +302,9 @@
       write_pending = 0;
       lost_count = 0;
       stale_count = 0;
+      parity_count = 0;
+      parity_clear_cycle = LONG_AGO;
+      parity_unsure = 0;
       tower_change_bc = LONG_AGO;
       map_change_bc = LONG_AGO;
       map_change_addr = -1;
@@ -494,6 +517,11 @@
       end else if (addr == REG_L1_OVERFLOW) begin
         lost_count = 0;
         stale_count = 0;
+      end else if (addr == REG_LBUF_PARITY) begin
+        // the strobe is in the last core cycle of the BC before
+        parity_count = 0;
+        parity_unsure = 0;
+        parity_clear_cycle = 3 * bc - 1;
       end else if (addr >= REG_TOWER_EN && addr <= REG_TOWER_EN + 10) begin
         old_tower_en = tower_en;
         tower_change_bc = bc;
@@ -583,6 +611,9 @@
         total = lost_count + stale_count;
         value = total > 65535 ? 16'hFFFF : total[15:0];
         if (unresolved_accepts() > 0) care = 0;
+      end else if (addr == REG_LBUF_PARITY) begin
+        value = parity_count > 65535 ? 16'hFFFF : parity_count[15:0];
+        if (!parity_known()) care = 0;
       end else if (addr == REG_L1ID) begin
         value = last_l1id;
         if (bc - last_accept_bc < 8) care = 0;
@@ -856,11 +887,20 @@
       a.bc = k;
       a.window = l1_window[1:0];
       a.first = k - l1_latency[8:0];
+      a.flagged = 0;
       for (int i = 0; i <= a.window; i++) begin
-        a.value[i] = entry_value[wrap(a.first + i, HISTORY)];
-        a.alternate[i] = entry_alt[wrap(a.first + i, HISTORY)];
+        bit [95:0] flip;
+        flip = 0;
+        if (flip_mask.exists(a.first + i)) flip = flip_mask[a.first + i];
+        a.value[i] = entry_value[wrap(a.first + i, HISTORY)] ^ flip;
+        a.alternate[i] = entry_alt[wrap(a.first + i, HISTORY)] ^ flip;
         a.care[i] = entry_care[wrap(a.first + i, HISTORY)];
+        a.flags[i] = {^flip[95:64], ^flip[63:32], ^flip[31:0]};
+        if (flip != 0) a.flagged = 1;
       end
+
+      // with nothing queued or in copy, the copy starts in the next BC
+      a.exact = unresolved_accepts() == 0;
       if (a.first < first_bc_after_reset - 2) a.stale_by_reset = 2;
       else if (a.first <= first_bc_after_reset + 2) a.stale_by_reset = 1;
       else a.stale_by_reset = 0;
@@ -881,6 +921,51 @@
       return count;
     endfunction
 
+    // Injections and the parity count
+
+    // Invert bit b of latency-buffer word w in the entry of BC n
+    function void inject(int n, int w, int b);
+      bit [95:0] flip;
+      flip = 0;
+      if (flip_mask.exists(n)) flip = flip_mask[n];
+      flip[32 * w + b] = ~flip[32 * w + b];
+      flip_mask[n] = flip;
+    endfunction
+
+    function bit window_injected(ptt_accept a);
+      for (int i = 0; i <= a.window; i++) if (flip_mask.exists(a.first + i)) return 1;
+      return 0;
+    endfunction
+
+    // Whether the count is certain: no flagged accept waits and no count straddles a clearing write
+    function bit parity_known();
+      if (parity_unsure) return 0;
+      foreach (accepts[i]) if (accepts[i].state == 0 && accepts[i].flagged) return 0;
+      return 1;
+    endfunction
+
+    // Count a flagged word of an event read out, against the last clearing write.
+    // The copy writes word i 4 + 3*(i/2) + i%2 core cycles after it starts in phase 0; the
+    // start is exact only when the accept found nothing queued, otherwise it lies within the copy bounds.
+    function void count_parity(ptt_accept a, int index);
+      int offset;
+      int low;
+      int high;
+      if (a.flags[index] == 0) return;
+      flagged_words++;
+      offset = 4 + 3 * (index / 2) + index % 2;
+      if (a.exact) begin
+        low = 3 * (a.bc + 1) + offset;
+        high = low;
+      end else begin
+        low = 3 * a.copy_low + offset;
+        high = 3 * (a.copy_high + 1) + offset;
+      end
+      if (high < parity_clear_cycle) return;
+      if (low < parity_clear_cycle) parity_unsure = 1;
+      parity_count++;
+    endfunction
+
     function int accepts_out();
       int count;
       count = 0;
@@ -1059,13 +1144,17 @@
         first_event_word(bc);
         if (parse_state != 1) return;
       end else if (parse_event != null) begin
-        expected = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, 11'd0, parse_event.value[parse_word_index]};
-        alternate = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, 11'd0, parse_event.alternate[parse_word_index]};
+        expected = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, parse_event.flags[parse_word_index], 8'd0,
+                    parse_event.value[parse_word_index]};
+        alternate = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, parse_event.flags[parse_word_index], 8'd0,
+                     parse_event.alternate[parse_word_index]};
         care = {32'hFFFF_FFFF, parse_event.care[parse_word_index]};
         entries_checked++;
         if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
           fail($sformatf("L1ID %0d word %0d is %032h, expected %032h (entry of BC %0d, care %032h)",
                          parse_event.l1id, parse_word_index, parse_word, expected, parse_event.first + parse_word_index, care));
+        count_parity(parse_event, parse_word_index);
+        last_word_flagged = parse_event.flags[parse_word_index] != 0;
       end
       parse_word_index++;
       parse_words_left--;
@@ -1117,9 +1206,15 @@
       may_stale = must_stale || a.stale_by_reset == 1 || a.copy_high - a.first > 500;
       if (must_stale) stale_required++;
       if (a.copy_low - a.first >= 512) stale_overwritten++;
+      if (window_injected(a)) begin
+        if (stale) injected_stale++;
+        else injected_read++;
+      end
       if (stale) begin
         stale_count++;
         stale_seen++;
+        if (last_word_flagged) stale_after_flag++;
+        last_word_flagged = 0;
         if (!may_stale)
           fail($sformatf("L1ID %0d (accept BC %0d, first entry BC %0d) sent stale, copy by BC %0d at the latest",
                          l1id, a.bc, a.first, a.copy_high));
@@ -1132,13 +1227,15 @@
         if (must_stale)
           fail($sformatf("L1ID %0d (accept BC %0d, first entry BC %0d) not stale, copy from BC %0d at the earliest",
                          l1id, a.bc, a.first, a.copy_low));
-        expected = {a.l1id, 2'b00, a.window[1:0], 1'b0, 11'd0, a.value[0]};
-        alternate = {a.l1id, 2'b00, a.window[1:0], 1'b0, 11'd0, a.alternate[0]};
+        expected = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.value[0]};
+        alternate = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.alternate[0]};
         care = {32'hFFFF_FFFF, a.care[0]};
         entries_checked++;
         if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
           fail($sformatf("L1ID %0d word 0 is %032h, expected %032h (entry of BC %0d, care %032h)",
                          l1id, parse_word, expected, a.first, care));
+        count_parity(a, 0);
+        last_word_flagged = a.flags[0] != 0;
       end
     endfunction
 
diff -ruN a/rtl/ptt_l1.sv b/rtl/ptt_l1.sv
--- a/rtl/ptt_l1.sv	2026-12-26 10:05:41.745875229 +0000
+++ b/rtl/ptt_l1.sv	2026-12-26 10:24:53.954572988 +0000
@@ -73,6 +73,10 @@
   logic [2:0]  tag_last;
   logic        write_last;
 
+  logic        parity_clear;
+  logic [2:0]  parity_flags;
+  logic [15:0] parity_count;
+
   logic [1:0]  overflow_increment;
   logic [16:0] overflow_sum;
   logic [15:0] overflow_count;
@@ -82,6 +86,7 @@
   assign latency_write = reg_write & (reg_address == 7'h05);
   assign window_write = reg_write & (reg_address == 7'h06);
   assign overflow_clear = reg_write & (reg_address == 7'h08);
+  assign parity_clear = reg_write & (reg_address == 7'h0A);
 
   ptt_cfg_tmr #(
     .WIDTH      (9),
@@ -254,17 +259,35 @@
     end else begin
       derand_write <= tag_valid[2];
       write_last <= tag_last[2];
+      // The parity flags load every cycle, away from the tag_valid[2]
+      // enable tree; the derandomizer samples them only in the
+      // derand_write cycle, which always follows a tag_valid[2] cycle.
+      derand_write_word[106:104] <= copy_stale ? 3'd0 : parity_flags;
       if (tag_valid[2]) begin
         derand_write_word[127:112] <= head_l1id;
         derand_write_word[111:110] <= tag_index[2];
         derand_write_word[109:108] <= copy_stale ? 2'd0 : head_window;
         derand_write_word[107] <= copy_stale;
-        derand_write_word[106:96] <= '0;
+        derand_write_word[103:96] <= '0;
         derand_write_word[95:0] <= copy_stale ? 96'd0 : lbuf_read_entry;
       end
     end
   end
 
+  // Check the parity of every latency-buffer word that the copy reads
+  // The count takes the registered flags in the derand_write cycle, so the
+  // check's XOR trees and the run from the far macro end at those flags.
+  ptt_lbuf_parity u_parity (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .read_entry  (lbuf_read_entry),
+    .flags       (parity_flags),
+    .count_enable(derand_write),
+    .word_flags  (derand_write_word[106:104]),
+    .clear       (parity_clear),
+    .count       (parity_count)
+  );
+
   assign queue_pop = derand_write & write_last;
 
   // Count lost accepts and stale events
@@ -291,6 +314,7 @@
       7'h06: read_value = {14'd0, window};
       7'h08: read_value = overflow_count;
       7'h09: read_value = last_l1id;
+      7'h0A: read_value = parity_count;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/ptt_lbuf_parity.sv b/rtl/ptt_lbuf_parity.sv
--- a/rtl/ptt_lbuf_parity.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ptt_lbuf_parity.sv	2026-12-26 10:24:53.954755039 +0000
@@ -0,0 +1,43 @@
+// Latency-buffer parity check
+
+module ptt_lbuf_parity (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [95:0] read_entry,
+  output logic [2:0]  flags,
+  input  logic        count_enable,
+  input  logic [2:0]  word_flags,
+  input  logic        clear,
+  output logic [15:0] count
+);
+
+  logic        increment;
+  logic [16:0] sum;
+
+  // Check the even parity of each word as it is read
+  // Bit 31 of a word is even parity over its bits 30:0, so a word with
+  // an odd number of ones has been upset since it was written.
+  for (genvar word = 0; word < 3; word++) begin : g_word
+    assign flags[word] = ^read_entry[32*word +: 32];
+  end
+
+  // Count copied entries with at least one parity error
+  // The flags come from the registered derandomizer word, in the cycle it
+  // is written. A write clears the count, and an error in the same cycle
+  // still counts.
+  assign increment = count_enable & (|word_flags);
+  assign sum = {1'b0, count} + {16'd0, increment};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (clear) begin
+      count <= {15'd0, increment};
+    end else if (sum[16]) begin
+      count <= '1;
+    end else begin
+      count <= sum[15:0];
+    end
+  end
+
+endmodule
diff -ruN a/tb/ptt_sram_512x32.v b/tb/ptt_sram_512x32.v
--- a/tb/ptt_sram_512x32.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ptt_sram_512x32.v	2026-12-26 10:24:53.958634333 +0000
@@ -0,0 +1,119 @@
+// Latency-buffer SRAM model with bit-error injection
+
+`timescale 1ns/1ps
+
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [8:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [8:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM
+);
+
+  localparam int FLIPS = 64;
+
+  logic [31:0] memory [0:511];
+  logic [31:0] read_data;
+
+  // injections aimed at this instance
+  string       instance_path;
+  int          word_index;
+  int          flip_count;
+  int          flip_bit [FLIPS];
+  real         flip_time [FLIPS];
+  bit          flip_done [FLIPS];
+  logic [31:0] stored;
+
+  // injection list parsing
+  string       list;
+  string       item;
+  int          item_start;
+  int          item_word;
+  int          item_bit;
+  real         item_time;
+
+  // port selection
+  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
+  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  assign A_DOUT = read_data;
+
+  // Find the word this instance holds
+  // The digit after the last "g_memory" in the instance path is the word,
+  // both in the RTL hierarchy and in a flat netlist's escaped name.
+  function automatic int word_of(string path);
+    int found;
+    found = -1;
+    for (int i = 0; i + 8 <= path.len(); i++) if (path.substr(i, i + 7) == "g_memory") found = i + 8;
+    if (found < 0) return -1;
+    for (int i = found; i < path.len(); i++) begin
+      if (path[i] >= "0" && path[i] <= "9") return path[i] - "0";
+      if (path[i] != "[" && path[i] != " ") return -1;
+    end
+    return -1;
+  endfunction
+
+  // Read the injection list
+  // +lbuf_flip=W:B:T[,W:B:T...] inverts bit B of latency-buffer word W in the
+  // first write to this word's SRAM at or after T ns.
+  initial begin
+    instance_path = $sformatf("%m");
+    word_index = word_of(instance_path);
+    flip_count = 0;
+    if ($value$plusargs("lbuf_flip=%s", list)) begin
+      if (word_index < 0) $display("ERROR %s: no latency-buffer word in the instance name, injections ignored", instance_path);
+      item_start = 0;
+      for (int i = 0; i <= list.len(); i++) begin
+        if (i < list.len() && list[i] != ",") continue;
+        item = list.substr(item_start, i - 1);
+        item_start = i + 1;
+        if ($sscanf(item, "%d:%d:%f", item_word, item_bit, item_time) != 3 || item_word < 0 || item_word > 2 || item_bit < 0 || item_bit > 31) begin
+          $display("ERROR %s: bad injection \"%s\"", instance_path, item);
+        end else if (item_word == word_index && flip_count < FLIPS) begin
+          flip_bit[flip_count] = item_bit;
+          flip_time[flip_count] = item_time;
+          flip_done[flip_count] = 0;
+          flip_count++;
+        end
+      end
+      $display("%s: latency-buffer word %0d, %0d injections", instance_path, word_index, flip_count);
+    end
+  end
+
+  // Write, read, or write through
+  always @(posedge clock) begin
+    if (enable && write) begin
+      stored = (memory[address] & ~mask) | (data & mask);
+      for (int i = 0; i < flip_count; i++) begin
+        if (!flip_done[i] && $realtime >= flip_time[i]) begin
+          flip_done[i] = 1;
+          stored[flip_bit[i]] = ~stored[flip_bit[i]];
+          $display("[%0.1f ns] %s: bit %0d of word %0d inverted in the write to address %0d",
+                   $realtime, instance_path, flip_bit[i], word_index, address);
+        end
+      end
+      memory[address] <= stored;
+      if (read) read_data <= stored;
+    end else if (enable && read) begin
+      read_data <= memory[address];
+    end
+  end
+
+endmodule
diff -ruN a/tb/ptt_tb.sv b/tb/ptt_tb.sv
--- a/tb/ptt_tb.sv	2026-12-26 10:05:41.746353615 +0000
+++ b/tb/ptt_tb.sv	2026-12-26 10:24:53.958912234 +0000
@@ -129,6 +129,7 @@
 
   // traffic
   bit traffic_on = 0;
+  bit cover_injected = 0;
   int track_per_mille;
   int l1a_per_mille;
   int far_pair_per_mille;
@@ -136,6 +137,13 @@
   int spread_thirds;
   int tower_pool[$];
 
+  // latency-buffer injections from +lbuf_flip, shared with the SRAM model
+  int flip_word[$];
+  int flip_bit[$];
+  real flip_time[$];
+  int flip_entry[$];
+  int injected[$];
+
   // Reporting
 
   function automatic void fail(string text);
@@ -168,6 +176,48 @@
     return START_TIME + bc * bc_period;
   endfunction
 
+  // Latency-buffer injections
+
+  // Entry whose write is the first at or after t ns; the entry of BC m is written at the first core edge of BC m+6
+  function automatic int entry_written_after(real t);
+    int j;
+    real edge_time;
+    j = $rtoi($ceil((t - START_TIME - core_period) / bc_period));
+    edge_time = bc_start_time(j) + core_period;
+    if (edge_time - t < 2.0 || t - (edge_time - bc_period) < 2.0)
+      fail($sformatf("injection at %.1f ns lies within 2 ns of a latency-buffer write", t));
+    return j - 6;
+  endfunction
+
+  // Read +lbuf_flip=W:B:T[,W:B:T...] as the SRAM model does, and tell the model which entries it corrupts
+  function automatic void read_injections();
+    string list;
+    string item;
+    int start;
+    int word;
+    int bit_index;
+    real at;
+    if (!$value$plusargs("lbuf_flip=%s", list)) return;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i < list.len() && list[i] != ",") continue;
+      item = list.substr(start, i - 1);
+      start = i + 1;
+      if ($sscanf(item, "%d:%d:%f", word, bit_index, at) != 3 || word < 0 || word > 2 || bit_index < 0 || bit_index > 31) begin
+        fail($sformatf("bad injection \"%s\"", item));
+        continue;
+      end
+      flip_word.push_back(word);
+      flip_bit.push_back(bit_index);
+      flip_time.push_back(at);
+      flip_entry.push_back(entry_written_after(at));
+      model.inject(flip_entry[$], word, bit_index);
+      if (!(flip_entry[$] inside {injected})) injected.push_back(flip_entry[$]);
+      $display("injection: bit %0d of word %0d in the entry of BC %0d, written after %.1f ns", bit_index, word, flip_entry[$], at);
+    end
+    injected.sort();
+  endfunction
+
   // Clocks
 
   task automatic run_clocks();
@@ -844,6 +894,7 @@
       plan_track(tower, 3 * (bc_now + 36) + $urandom_range(2, 0));
     end
     if (l1a_per_mille > 0 && $urandom_range(999, 0) < l1a_per_mille) l1a_at(bc_now + 2);
+    if (cover_injected) foreach (injected[i]) if (injected[i] + int'(model.l1_latency[8:0]) == bc_now + 2) l1a_at(bc_now + 2);
   endfunction
 
   // Fire one tower with all eight layers at deskewed time s
@@ -876,6 +927,18 @@
     expect_register(REG_SEU_COUNT, 16'h0000, $sformatf("SEU_COUNT after %s", after));
   endtask
 
+  // Compare LBUF_PARITY with the model, which must be certain of it
+  task automatic expect_parity_count(string when);
+    bit [15:0] value;
+    bit [15:0] wanted;
+    bit [15:0] care;
+    read_reg(REG_LBUF_PARITY, value);
+    model.register_value(REG_LBUF_PARITY, bc_now, wanted, care);
+    progress($sformatf("LBUF_PARITY 0x%04h %s, model 0x%04h", value, when, wanted));
+    if (care != 16'hFFFF) fail($sformatf("LBUF_PARITY %s cannot be predicted", when));
+    else if (value != wanted) fail($sformatf("LBUF_PARITY %s reads 0x%04h, expected 0x%04h", when, value, wanted));
+  endtask
+
   // Link and test-mode steps
 
   // Realign link k at a latency of 16 BC, so that its marker waits at the head while more than 8 entries arrive
@@ -1027,6 +1090,7 @@
     spread_thirds = 1;
     model.noise_per_mille = 4;
     l1a_per_mille = 500 / (17 + 16 * model.l1_window);
+    cover_injected = 1;
     traffic_on = 1;
     measure_throughput = 1;
 
@@ -1053,6 +1117,10 @@
     wait_bc(60);
     drain_readout(3000);
     expect_register(REG_L1_OVERFLOW, 16'h0000, "no L1 accept lost at this rate");
+    if (injected.size() > 0) begin
+      progress($sformatf("%0d events read injected entries", model.injected_read));
+      if (model.injected_read == 0) fail("no event read an injected entry");
+    end
     expect_no_upsets("the map writes in traffic");
     read_reg(REG_STATUS, value);
     $display("FIGURE core_cycles_per_bc %.4f", slots_measured > 1 ? (last_measured_rise - first_measured_rise) / core_period / (slots_measured - 1) : 0.0);
@@ -1151,6 +1219,9 @@
     write_reg(REG_L1_OVERFLOW, 16'hFFFF);
     expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after a write");
     expect_register(REG_L1ID, 16'h0000, "L1ID before any accept");
+    expect_register(REG_LBUF_PARITY, 16'h0000, "LBUF_PARITY");
+    write_reg(REG_LBUF_PARITY, 16'hFFFF);
+    expect_register(REG_LBUF_PARITY, 16'h0000, "LBUF_PARITY after a write");
     for (int r = 0; r < 11; r++) begin
       written = $urandom_range(65535, 0);
       write_reg(REG_TOWER_EN + r[6:0], written);
@@ -1197,7 +1268,7 @@
     for (int i = 0; i < 10; i++) begin
       bit [6:0] addr;
       case ($urandom_range(3, 0))
-        0: addr = 7'h0A + $urandom_range(5, 0);
+        0: addr = 7'h0B + $urandom_range(4, 0);
         1: addr = 7'h1B;
         2: addr = 7'h1E + $urandom_range(33, 0);
         default: addr = 7'h70 + $urandom_range(15, 0);
@@ -1276,6 +1347,45 @@
     expect_register(REG_L1ID, 16'h0001, "L1ID after a write");
     expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after two events");
     expect_no_upsets("every write of the run");
+    parity_accepts();
+  endtask
+
+  // Accept each injected entry alone, as the first of a two-entry window. An entry injected in the BC
+  // after another is the second of that window, and a write to LBUF_PARITY then clears the count in the
+  // cycle that counts it: in the last cycle of BC k+2 for an accept in BC k, when nothing else is queued.
+  task automatic parity_accepts();
+    int latency;
+    latency = 40;
+    if (injected.size() == 0) return;
+    progress($sformatf("%0d injected entries accepted one by one", injected.size()));
+    write_reg(REG_L1_WINDOW, 16'h0001);
+    write_reg(REG_L1_LATENCY, latency[15:0]);
+    drain_readout(600);
+    for (int i = 0; i < injected.size(); i++) begin
+      int k;
+      int start;
+      k = injected[i] + latency;
+      if (k < bc_now + 34) begin
+        fail($sformatf("injected entry of BC %0d is too early to accept in BC %0d", injected[i], k));
+        continue;
+      end
+      if (i + 1 < injected.size() && injected[i + 1] == injected[i] + 1) begin
+        // clear in the counting cycle of the second entry
+        expect_parity_count("before the clearing write");
+        start = k - 30;
+        if (packet_start(start) != start) fail($sformatf("clearing write cannot start in BC %0d", start));
+        l1a_at(k);
+        put_frame(start, 32, packet_bits(1, REG_LBUF_PARITY, 16'h0000));
+        progress($sformatf("accept in BC %0d of the entries of BC %0d and %0d, LBUF_PARITY cleared in BC %0d", k, injected[i], injected[i + 1], start + 32));
+        i++;
+      end else begin
+        l1a_at(k);
+        progress($sformatf("accept in BC %0d of the entry of BC %0d", k, injected[i]));
+      end
+      wait_until(k + 4);
+      drain_readout(600);
+    end
+    expect_parity_count("after the injected entries");
   endtask
 
   // Reset one link at a given phase in traffic and return its fill once aligned
@@ -1565,6 +1675,18 @@
     wait_bc(14);
     drain_readout(1200);
 
+    // the first injected entry alone, as the last of a four-entry window
+    if (injected.size() > 0) begin
+      int k;
+      k = injected[0] - 3 + 480;
+      if (k < bc_now + 2) fail($sformatf("injected entry of BC %0d is too early to accept in BC %0d", injected[0], k));
+      progress($sformatf("accept in BC %0d with the injected entry of BC %0d last in its window", k, injected[0]));
+      l1a_at(k);
+      wait_until(k + 4);
+      drain_readout(1200);
+      expect_parity_count("after the four-entry window");
+    end
+
     // fill the derandomizer and overflow the queue
     burst = 180;
     progress($sformatf("%0d L1 accepts two BC apart", burst));
@@ -1580,6 +1702,12 @@
     if (model.stale_overwritten == 0) fail("no queued accept waited until its window was overwritten");
     if (model.accepts_lost() == 0) fail("no L1 accept lost while the derandomizer was full");
     if (model.stale_seen == 0) fail("no stale event while accepts waited over 20 BC at L1_LATENCY 480");
+    if (injected.size() > 1) begin
+      progress($sformatf("%0d events read injected entries, %0d stale events would have, %0d stale events followed a flagged word",
+                         model.injected_read, model.injected_stale, model.stale_after_flag));
+      if (model.injected_stale == 0) fail("no stale event would have read an injected entry");
+      if (model.stale_after_flag == 0) fail("no stale event followed an event whose last word was flagged");
+    end
     read_reg(REG_L1_OVERFLOW, value);
     progress($sformatf("L1_OVERFLOW 0x%04h", value));
     read_reg(REG_L1ID, value);
@@ -1773,12 +1901,20 @@
 
   // Verdict
 
+  // Read LBUF_PARITY at the end of every run, once no flagged accept waits
+  task automatic final_parity_check();
+    if (!model.parity_known()) drain_readout(3000);
+    expect_parity_count("at the end of the run");
+  endtask
+
   function automatic void finish_run();
     if (model.gap_count > 0) fail($sformatf("%0d link reads had no recorded front-end word", model.gap_count));
     if (model.unknown_winner_count > 0) progress($sformatf("%0d BCs had a winner with an unknown map entry and were not compared", model.unknown_winner_count));
     $display("summary: %0d candidates compared (%0d with a tower), %0d events (%0d stale), %0d readbacks, %0d latency-buffer words, %0d edge checks",
              model.candidates_checked, candidates_nonempty, model.events_seen, model.stale_seen, model.readbacks_seen,
              model.entries_checked, edge_checks);
+    $display("summary: %0d injections, %0d flagged latency-buffer words, %0d parity errors counted",
+             flip_entry.size(), model.flagged_words, model.parity_count);
     $display("summary: %0d bench errors, %0d model mismatches, %0d missed BC", bench_errors, model.errors, missed_bc);
     if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -1854,6 +1990,7 @@
     foreach (test_name[i]) seed = seed * 31 + test_name[i];
     void'($urandom(seed));
     $display("test %s, seed %0d, core period %.4f ns", test_name, seed, core_period);
+    read_injections();
 
 
     // link clocks at random phases
@@ -1898,6 +2035,7 @@
       "map": test_map();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    final_parity_check();
     finish_run();
   end
 
