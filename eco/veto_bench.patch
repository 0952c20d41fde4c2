--- a/tb/ptt_tb.sv
+++ b/tb/ptt_tb.sv
@@ -8,6 +8,9 @@
   localparam real LINK_PERIOD = 12.475;
   localparam real RESET_LENGTH = 100.2;
   localparam int SLOTS = 64;
+  localparam int SLIP_WAIT = 3000;
+  // offset from a slip's BC that no veto check uses
+  localparam int NO_PROBE = 1000;
 
   // board signals
   logic bc_clk;
@@ -126,6 +129,8 @@
   int latency_count;
   int candidates_nonempty;
   int edge_checks;
+  int slots_absent;
+  int next_slot;
 
   // traffic
   bit traffic_on = 0;
@@ -137,6 +142,29 @@
   int spread_thirds;
   int tower_pool[$];
 
+  // BC phase slips
+  // The bc_clk edge that starts BC slip_bc comes a core period early or late, and so do all
+  // later ones. The core reloads its phase counter in BC slip_bc, which therefore has 2 or 4
+  // core cycles; the BC numbering of this bench follows the core's phase 0.
+  int slip_bc[$];
+  bit slip_late[$];
+  int slips_wanted;
+  bit slip_pair_wanted;
+  bit veto_probe_wanted;
+  bit slip_hold;
+  int slip_net;
+  int probe_bc[$];
+  int probe_fired[$];
+  int probe_slip[$];
+  bit probe_late[$];
+  bit probe_vetoed[$];
+  int probe_tower[$];
+  int probes_checked[2];
+  int ends_checked[2];
+  int paused_noise;
+  int hold_start;
+  int held_back_bc;
+
   // latency-buffer injections from +lbuf_flip, shared with the SRAM model
   int flip_word[$];
   int flip_bit[$];
@@ -162,18 +190,28 @@
     return low + (high - low) * ($urandom_range(100000, 0) / 100000.0);
   endfunction
 
-  function automatic int bc_at(real t);
-    return $rtoi($floor((t - START_TIME) / bc_period));
+  // Slip shift of a BC start, in ns
+  function automatic real slip_shift(int bc);
+    real shift;
+    shift = 0.0;
+    foreach (slip_bc[i]) if (slip_bc[i] < bc) shift += slip_late[i] ? core_period : -core_period;
+    return shift;
   endfunction
 
-  function automatic real phase_in_bc(real t);
-    real offset;
-    offset = t - START_TIME;
-    return offset - bc_period * $floor(offset / bc_period);
+  function automatic real bc_start_time(int bc);
+    return START_TIME + bc * bc_period + slip_shift(bc);
   endfunction
 
-  function automatic real bc_start_time(int bc);
-    return START_TIME + bc * bc_period;
+  function automatic int bc_at(real t);
+    int bc;
+    bc = $rtoi($floor((t - START_TIME) / bc_period));
+    while (bc_start_time(bc) > t) bc--;
+    while (bc_start_time(bc + 1) <= t) bc++;
+    return bc;
+  endfunction
+
+  function automatic real phase_in_bc(real t);
+    return t - bc_start_time(bc_at(t));
   endfunction
 
   // Latency-buffer injections
@@ -182,13 +220,26 @@
   function automatic int entry_written_after(real t);
     int j;
     real edge_time;
-    j = $rtoi($ceil((t - START_TIME - core_period) / bc_period));
+    j = bc_at(t - core_period);
+    if (bc_start_time(j) + core_period < t) j++;
     edge_time = bc_start_time(j) + core_period;
-    if (edge_time - t < 2.0 || t - (edge_time - bc_period) < 2.0)
+    if (edge_time - t < 2.0 || t - (bc_start_time(j - 1) + core_period) < 2.0)
       fail($sformatf("injection at %.1f ns lies within 2 ns of a latency-buffer write", t));
     return j - 6;
   endfunction
 
+  // Injected entries, told to the model once slips near their time are planned
+  function automatic void resolve_injections(bit all);
+    foreach (flip_time[i]) begin
+      if (flip_entry[i] != NEVER || (!all && flip_time[i] >= bc_start_time(bc_now + 4))) continue;
+      flip_entry[i] = entry_written_after(flip_time[i]);
+      model.inject(flip_entry[i], flip_word[i], flip_bit[i]);
+      if (!(flip_entry[i] inside {injected})) injected.push_back(flip_entry[i]);
+      injected.sort();
+      $display("injection: bit %0d of word %0d in the entry of BC %0d, written after %.1f ns", flip_bit[i], flip_word[i], flip_entry[i], flip_time[i]);
+    end
+  endfunction
+
   // Read +lbuf_flip=W:B:T[,W:B:T...] as the SRAM model does, and tell the model which entries it corrupts
   function automatic void read_injections();
     string list;
@@ -210,26 +261,36 @@
       flip_word.push_back(word);
       flip_bit.push_back(bit_index);
       flip_time.push_back(at);
-      flip_entry.push_back(entry_written_after(at));
-      model.inject(flip_entry[$], word, bit_index);
-      if (!(flip_entry[$] inside {injected})) injected.push_back(flip_entry[$]);
-      $display("injection: bit %0d of word %0d in the entry of BC %0d, written after %.1f ns", bit_index, word, flip_entry[$], at);
+      flip_entry.push_back(NEVER);
     end
-    injected.sort();
+    if (slips_wanted == 0) resolve_injections(1);
   endfunction
 
   // Clocks
 
   task automatic run_clocks();
     longint half;
+    longint rise_half;
+    longint fall_half;
+    int edge_bc;
     half = 0;
+    rise_half = 0;
+    fall_half = -1;
+    edge_bc = 0;
     core_clk = 0;
     bc_clk = 0;
     #(START_TIME);
     forever begin
       core_clk = (half % 2 == 0);
-      if (half % 6 == 0) bc_clk = 1;
-      if (half % 6 == 3) bc_clk = 0;
+      if (half == fall_half) bc_clk = 0;
+      if (half == rise_half) begin
+        bc_clk = 1;
+        fall_half = half + 3;
+        // slipped next edge
+        rise_half += 6;
+        edge_bc++;
+        foreach (slip_bc[i]) if (slip_bc[i] == edge_bc) rise_half += slip_late[i] ? 2 : -2;
+      end
       half++;
       #(START_TIME + half * core_period / 2.0 - $realtime);
     end
@@ -344,6 +405,7 @@
     start = bc_now + 2;
     if (downlink_free > start) start = downlink_free;
     if (earliest > start) start = earliest;
+    if (slip_hold) fail($sformatf("a frame from BC %0d was planned while a slip waits for a quiet downlink", start));
     return start;
   endfunction
 
@@ -368,6 +430,7 @@
 
   task automatic write_reg(bit [6:0] addr, bit [15:0] data);
     int start;
+    while (slip_hold) @(tick_done);
     start = packet_start(0);
     put_frame(start, 32, packet_bits(1, addr, data));
     wait_until(start + 33);
@@ -377,6 +440,7 @@
     int start;
     int seen;
     int limit;
+    while (slip_hold) @(tick_done);
     start = packet_start(0);
     put_frame(start, 32, packet_bits(0, addr, 16'h0000));
     wait_until(start + 32);
@@ -432,18 +496,32 @@
       fail($sformatf("%s at %.3f ns of its BC, expected %.3f ns", name, phase, wanted));
   endfunction
 
-  // Check that data changes only at the BC start or the half-BC point
+  // Check that data changes only at the BC start or the half-BC point. In the 4-cycle BC of a late
+  // slip the next word's high half leaves at its second phase 2, a core cycle before the BC ends.
   function automatic void check_data_change(string name, real t);
+    int bc;
     real phase;
+    real length;
     real to_half;
+    real to_early;
     if (!check_outputs || !rst_n || t - fall_time < 0.01) return;
-    phase = phase_in_bc(t);
+    bc = bc_at(t);
+    phase = t - bc_start_time(bc);
+    length = bc_start_time(bc + 1) - bc_start_time(bc);
     to_half = phase - 1.5 * core_period;
+    to_early = slipped(bc, 1) ? phase - 3.0 * core_period : bc_period;
     edge_checks++;
-    if (phase > EDGE_TOLERANCE && phase < bc_period - EDGE_TOLERANCE && (to_half > EDGE_TOLERANCE || to_half < -EDGE_TOLERANCE))
+    if (phase > EDGE_TOLERANCE && phase < length - EDGE_TOLERANCE && (to_half > EDGE_TOLERANCE || to_half < -EDGE_TOLERANCE)
+        && (to_early > EDGE_TOLERANCE || to_early < -EDGE_TOLERANCE))
       fail($sformatf("%s changed at %.3f ns of its BC, away from the BC start and the half-BC point", name, phase));
   endfunction
 
+  // Place of a falling forwarded-clock edge in its BC. After an early slip in BC S the clock falls
+  // a core period into BC S+1, when the rising register toggles again.
+  function automatic real falling_edge_place(real t);
+    return slipped(bc_at(t) - 1, 0) ? core_period : 2.5 * core_period;
+  endfunction
+
   function automatic void check_reset_outputs();
     if (trg_d !== 6'h3F || trg_clk !== 1'b0 || rdo_d !== 4'h0 || rdo_clk !== 1'b0)
       fail($sformatf("in reset: trg_d %02h trg_clk %b rdo_d %h rdo_clk %b", trg_d, trg_clk, rdo_d, rdo_clk));
@@ -482,7 +560,7 @@
     int slot;
     t = $realtime;
     if (check_outputs && !trigger_unchecked && rst_n) begin
-      check_phase("trg_clk falling edge", t, 2.5 * core_period);
+      check_phase("trg_clk falling edge", t, falling_edge_place(t));
       if (t - trg_last_change < core_period - EDGE_TOLERANCE)
         fail($sformatf("trg_d changed %.3f ns before a trg_clk falling edge", t - trg_last_change));
       slot = wrap(bc_at(t - 2.0 * core_period), SLOTS);
@@ -511,7 +589,7 @@
     int slot;
     t = $realtime;
     if (check_outputs && !readout_unchecked && rst_n) begin
-      check_phase("rdo_clk falling edge", t, 2.5 * core_period);
+      check_phase("rdo_clk falling edge", t, falling_edge_place(t));
       if (t - rdo_last_change < core_period - EDGE_TOLERANCE)
         fail($sformatf("rdo_d changed %.3f ns before an rdo_clk falling edge", t - rdo_last_change));
       slot = wrap(bc_at(t - 2.0 * core_period), SLOTS);
@@ -530,12 +608,19 @@
     bit [11:0] wanted;
     bit [11:0] alternate;
     bit care;
+    bit absent;
     real complete;
     real first_edge;
     int latency;
-    model.expected_candidate(o - 5, wanted, alternate, care);
+    model.expected_slot(o, wanted, alternate, care, absent);
+    if (absent) begin
+      fail($sformatf("trigger slot of BC %0d carries %03h, where the slip in BC %0d leaves no word", o, seen, o - 1));
+      return;
+    end
+    check_probe(o - 5, seen);
     if (!care) return;
     model.candidates_checked++;
+    if (model.vetoed[wrap(o - 5, HISTORY)]) model.candidates_vetoed++;
     if (seen != wanted && seen != alternate) begin
       missed_bc++;
       fail($sformatf("candidate of deskewed BC %0d (sent in BC %0d) is %03h, expected %03h%s", o - 5, o, seen, wanted,
@@ -555,12 +640,25 @@
     if (latency > latency_worst) latency_worst = latency;
   endfunction
 
+  // Whether the edges of slot o have all come by this tick. After an early slip in BC S the bc_clk
+  // edge of BC S comes before the last edge of slot S-1, and that of BC S+1 before the last of slot S.
+  function automatic bit slot_done(int o);
+    if (o > bc_now - 1) return 0;
+    if ((slipped(o, 0) || slipped(o + 1, 0)) && o > bc_now - 2) return 0;
+    return 1;
+  endfunction
+
   // Check both outputs for BC o once its slot has passed
   function automatic void check_slot(int o);
     int slot;
     bit required;
     bit live;
+    bit [11:0] wanted;
+    bit [11:0] alternate;
+    bit care;
+    bit absent;
     slot = wrap(o, SLOTS);
+    model.expected_slot(o, wanted, alternate, care, absent);
     live = rst_n && release_bc != NEVER && fall_bc < release_bc && o > release_bc;
     required = live && o >= release_bc + 5;
     if (trg_hi_seen[slot] && trg_lo_seen[slot] && live && !trigger_unchecked) begin
@@ -570,13 +668,18 @@
         slots_measured++;
       end
       check_candidate(o, {trg_hi[slot], trg_lo[slot]}, slot);
+    end else if (required && !trigger_unchecked && absent) begin
+      // a BC without a word still counts for the throughput
+      slots_absent++;
+      if (measure_throughput) slots_measured++;
     end else if (required && !trigger_unchecked) begin
       missed_bc++;
       fail($sformatf("no complete trigger slot in BC %0d", o));
     end
     if (rdo_hi_seen[slot] && rdo_lo_seen[slot] && live && !readout_unchecked) begin
-      model.readout_byte(o, {rdo_hi[slot], rdo_lo[slot]});
-    end else if (required && !readout_unchecked) begin
+      if (absent) fail($sformatf("readout slot of BC %0d carries %02h, where the slip in BC %0d leaves no byte", o, {rdo_hi[slot], rdo_lo[slot]}, o - 1));
+      else model.readout_byte(o, {rdo_hi[slot], rdo_lo[slot]});
+    end else if (required && !readout_unchecked && !absent) begin
       fail($sformatf("no complete readout slot in BC %0d", o));
     end
 
@@ -595,7 +698,8 @@
     else edges_since_release = 0;
     model.advance(bc_now);
     capture_downlink(bc_now);
-    if (bc_now >= 1) check_slot(bc_now - 1);
+    resolve_injections(0);
+    while (slot_done(next_slot)) check_slot(next_slot++);
     model.readback_watch(bc_now);
     if (check_outputs && rst_n && !test_mode && scan_out !== 4'h0) fail($sformatf("scan_out is %h in normal operation", scan_out));
     if (traffic_on) generate_traffic();
@@ -891,9 +995,9 @@
     if (track_per_mille > 0 && $urandom_range(999, 0) < track_per_mille) begin
       tower = tower_pool.size() > 0 && $urandom_range(9, 0) > 0 ? tower_pool[$urandom_range(tower_pool.size() - 1, 0)]
                                                                  : $urandom_range(TOWERS - 1, 0);
-      plan_track(tower, 3 * (bc_now + 36) + $urandom_range(2, 0));
+      if (!near_probe(bc_now + 36)) plan_track(tower, 3 * (bc_now + 36) + $urandom_range(2, 0));
     end
-    if (l1a_per_mille > 0 && $urandom_range(999, 0) < l1a_per_mille) l1a_at(bc_now + 2);
+    if (l1a_per_mille > 0 && $urandom_range(999, 0) < l1a_per_mille && !slip_hold) l1a_at(bc_now + 2);
     if (cover_injected) foreach (injected[i]) if (injected[i] + int'(model.l1_latency[8:0]) == bc_now + 2) l1a_at(bc_now + 2);
   endfunction
 
@@ -1064,6 +1168,242 @@
       fail($sformatf("%0d candidates around the mask clearings, expected one for each of the %0d pads", candidates_nonempty - counted, PADS));
   endtask
 
+  // BC phase slips
+
+  function automatic string direction_name(bit late);
+    if (late) return "late";
+    return "early";
+  endfunction
+
+  // Slip of a direction in BC bc
+  function automatic bit slipped(int bc, bit late);
+    foreach (slip_bc[i]) if (slip_bc[i] == bc && slip_late[i] == late) return 1;
+    return 0;
+  endfunction
+
+  // Direction of the next slip
+  // The net shift stays within one core cycle, which the FIFO fill margin of RD_BCID absorbs.
+  function automatic bit slip_direction();
+    bit late;
+    late = slip_net < 0 ? 1'b1 : slip_net > 0 ? 1'b0 : 1'($urandom_range(1, 0));
+    slip_net += late ? 1 : -1;
+    return late;
+  endfunction
+
+  // Quiet downlink and readout
+  function automatic bit slip_quiet(int span);
+    if (!model.readout_idle() || model.unresolved_accepts() > 0 || downlink_free > bc_now) return 0;
+    for (int b = bc_now + 1; b <= bc_now + span; b++) if (plan_tag[wrap(b, HISTORY)] == b && plan_nibble[wrap(b, HISTORY)] != 0) return 0;
+    if (cover_injected) foreach (injected[i]) if (in_range(injected[i] + int'(model.l1_latency[8:0]) - bc_now, -2, span)) return 0;
+    return 1;
+  endfunction
+
+  // Plan a slip in BC bc
+  function automatic void plan_slip(int bc, bit late);
+    slip_bc.push_back(bc);
+    slip_late.push_back(late);
+    model.slip(bc, late);
+    progress($sformatf("slip %0d planned: the bc_clk edge of BC %0d comes a core cycle %s, BC %0d has %0d core cycles",
+                       slip_bc.size(), bc, direction_name(late), bc, late ? 4 : 2));
+  endfunction
+
+  // Tracks kept off veto checks
+  function automatic bit near_probe(int n);
+    foreach (probe_fired[i]) if (n >= probe_fired[i] - 3 && n <= probe_fired[i] + 3) return 1;
+    return 0;
+  endfunction
+
+  // Deskewed time of a planned hit
+  function automatic int planned_third(int p, int s);
+    return 3 * ((s - int'(model.delay[p]) + 2) / 3) + int'(model.delay[p]);
+  endfunction
+
+  // Winner when tower t alone is hit in deskewed BC n
+  // The neighbouring logical pads share pads with the tower's and can fire too.
+  function automatic int probe_winner(int t, int n);
+    int fire_time[2][LOGICAL_PADS];
+    for (int quad = 0; quad < 2; quad++) begin
+      int own;
+      own = quad == 0 ? t / 8 : outer_of(t);
+      for (int j = 0; j < LOGICAL_PADS; j++) begin
+        int layers;
+        layers = 0;
+        fire_time[quad][j] = NEVER;
+        for (int q = 0; q < 4; q++) begin
+          if (pad_of(quad, q, j) != pad_of(quad, q, own)) continue;
+          layers++;
+          if (planned_third(pad_of(quad, q, own), 3 * n) < fire_time[quad][j]) fire_time[quad][j] = planned_third(pad_of(quad, q, own), 3 * n);
+        end
+        if (layers < 3) fire_time[quad][j] = NEVER;
+      end
+    end
+    for (int tower = 0; tower < TOWERS; tower++) begin
+      int inner;
+      int outer;
+      inner = fire_time[0][tower / 8];
+      outer = fire_time[1][outer_of(tower)];
+      if (model.tower_en[tower / 16][tower % 16] && inner != NEVER && outer != NEVER && inner - outer <= 1 && outer - inner <= 1)
+        return tower;
+    end
+    return NO_TOWER;
+  endfunction
+
+  // Fire a tower in deskewed BC n for a veto check in the slot of deskewed BC checked
+  // Its pads are unmasked and the winner has a valid map entry, so that release 2.1 sends a candidate.
+  function automatic void plan_probe(int n, int checked, int bc, bit late);
+    int towers[$];
+    int chosen;
+    int planned;
+    towers.delete();
+    for (int t = 0; t < TOWERS; t++) begin
+      int winner;
+      bit usable;
+      usable = 1;
+      for (int quad = 0; quad < 2; quad++)
+        for (int q = 0; q < 4; q++)
+          if (model.pad_mask[pad_of(quad, q, quad == 0 ? t / 8 : outer_of(t))]) usable = 0;
+      winner = probe_winner(t, n);
+      if (!usable || winner == NO_TOWER) continue;
+      if (model.map_known[winner] && model.map_word[winner][12] && model.map_word[winner][7:0] != 8'hFF) towers.push_back(t);
+    end
+    if (towers.size() == 0) begin
+      fail($sformatf("no tower can carry the veto check in deskewed BC %0d", n));
+      return;
+    end
+    chosen = towers[$urandom_range(towers.size() - 1, 0)];
+    planned = 0;
+    for (int q = 0; q < 4; q++) if (model.plan_skewed_hit(pad_of(0, q, chosen / 8), 3 * n) >= 0) planned++;
+    for (int q = 0; q < 4; q++) if (model.plan_skewed_hit(pad_of(1, q, outer_of(chosen)), 3 * n) >= 0) planned++;
+    if (planned != 8) fail($sformatf("veto check in deskewed BC %0d: %0d of 8 hits planned", n, planned));
+    probe_bc.push_back(checked);
+    probe_fired.push_back(n);
+    probe_slip.push_back(bc);
+    probe_late.push_back(late);
+    probe_vetoed.push_back(checked < bc + VETO_FIRST + VETO_BC);
+    probe_tower.push_back(chosen);
+    progress($sformatf("veto check: tower %0d fired in deskewed BC %0d, where tower %0d wins, for %s the %s slip in BC %0d",
+                       chosen, n, probe_winner(chosen, n), probe_place(checked, bc), direction_name(late), bc));
+  endfunction
+
+  function automatic string probe_place(int n, int bc);
+    if (n == bc + VETO_FIRST) return "the first BC vetoed after";
+    if (n == bc + VETO_FIRST + VETO_BC - 1) return "the last BC vetoed after";
+    return "the first BC after the veto of";
+  endfunction
+
+  // Veto check result
+  function automatic void check_probe(int n, bit [11:0] seen);
+    foreach (probe_bc[i]) begin
+      if (probe_bc[i] != n) continue;
+      progress($sformatf("veto check in %s the %s slip in BC %0d: slot of deskewed BC %0d sends %03h, release 2.1 would send %03h",
+                         probe_place(n, probe_slip[i]), direction_name(probe_late[i]), probe_slip[i], n, seen,
+                         model.candidate_unvetoed[wrap(probe_fired[i], HISTORY)]));
+      if (model.candidate_unvetoed[wrap(probe_fired[i], HISTORY)] == NO_CANDIDATE)
+        fail($sformatf("veto check in deskewed BC %0d not made: tower %0d gives no candidate even without the veto", n, probe_tower[i]));
+      else if (probe_vetoed[i] && seen != NO_CANDIDATE)
+        fail($sformatf("deskewed BC %0d sends %03h, and is not vetoed after the slip in BC %0d", n, seen, probe_slip[i]));
+      else if (!probe_vetoed[i] && seen == NO_CANDIDATE)
+        fail($sformatf("deskewed BC %0d sends no candidate, and is still vetoed after the slip in BC %0d", n, probe_slip[i]));
+      else if (n == probe_slip[i] + VETO_FIRST)
+        probes_checked[probe_late[i]]++;
+      else
+        ends_checked[probe_vetoed[i]]++;
+    end
+  endfunction
+
+  // One slip, or a pair within one veto, with a veto check at offset probe
+  // The RTL repeats or drops the downlink nibble of a slip and loses a readout byte, so accepts and
+  // frames wait for an idle readout and stop until three BC after the last slip; tracks go on.
+  task automatic slip_once(int probe, bit pair);
+    int lead;
+    int first;
+    int last;
+    int probed;
+    lead = probe != NO_PROBE ? 44 : 6;
+    slip_hold = 1;
+    hold_start = bc_now;
+    progress("downlink held back for a slip until the readout is idle");
+    while (!slip_quiet(lead + (pair ? 18 : 0) + 4) && bc_now < hold_start + SLIP_WAIT) @(tick_done);
+    if (bc_now >= hold_start + SLIP_WAIT) fail($sformatf("readout still busy %0d BC after the downlink was held back for a slip", SLIP_WAIT));
+    first = bc_now + lead;
+    last = first;
+    plan_slip(first, slip_direction());
+    // After an early slip no winner is loaded in BC S, so release 2.1's first cand_tower load
+    // after the flag takes the winner of deskewed BC S-4 once more
+    probed = first + probe;
+    if (probe != NO_PROBE) begin
+      paused_noise = model.noise_per_mille;
+      model.noise_per_mille = 0;
+      plan_probe(probe == VETO_FIRST && !slip_late[$] ? probed - 1 : probed, probed, first, slip_late[$]);
+    end
+    if (pair) begin
+      last = first + $urandom_range(14, 4);
+      plan_slip(last, slip_direction());
+      progress($sformatf("second phase error %0d BC after the first, within its veto", last - first));
+    end
+    progress($sformatf("readout idle after %0d BC, downlink held back until BC %0d", bc_now - hold_start, last + 3));
+    wait_until(last + 3);
+    slip_hold = 0;
+    held_back_bc += bc_now - hold_start;
+    progress("downlink free again");
+    cover_slip_entries(first);
+    if (pair) cover_slip_entries(last);
+    if (probe != NO_PROBE) begin
+      wait_until(probed + 1);
+      model.noise_per_mille = paused_noise;
+    end
+  endtask
+
+  // Accepts on the entries a slip moves
+  function automatic void cover_slip_entries(int bc);
+    int latency;
+    latency = int'(model.l1_latency[8:0]);
+    for (int n = bc - 6; n <= bc - 4; n++) begin
+      if (n + latency <= bc_now + 1) continue;
+      l1a_at(n + latency);
+    end
+  endfunction
+
+  // Veto check of slip i
+  // The first two check the first vetoed load, the fourth the last and the fifth the first free one;
+  // the third is the pair.
+  function automatic int probe_offset(int i);
+    if (!veto_probe_wanted) return NO_PROBE;
+    case (i)
+      0, 1: return VETO_FIRST;
+      3: return VETO_FIRST + VETO_BC - 1;
+      4: return VETO_FIRST + VETO_BC;
+      default: return NO_PROBE;
+    endcase
+  endfunction
+
+  // Slips at random BCs, then a BCR
+  task automatic run_slips(int first, int last);
+    int target[$];
+    int done;
+    if (slips_wanted == 0) return;
+    for (int i = 0; i < slips_wanted; i++) target.push_back($urandom_range(last, first));
+    target.sort();
+    progress($sformatf("%0d slips aimed at BC %0d to %0d", slips_wanted, first, last));
+    done = 0;
+    for (int i = 0; done < slips_wanted; i++) begin
+      bit pair;
+      pair = slip_pair_wanted && i == 2 && slips_wanted - done >= 2;
+      wait_until(target[done]);
+      slip_once(probe_offset(i), pair);
+      done += pair ? 2 : 1;
+    end
+    begin
+      int bcr;
+      while (slip_hold) @(tick_done);
+      bcr = packet_start(0);
+      plan_set(bcr, 4'b0010);
+      downlink_free = bcr + 1;
+      wait_until(bcr + 1);
+      progress($sformatf("BCR in BC %0d after the last slip", bcr));
+    end
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -1093,6 +1433,9 @@
     cover_injected = 1;
     traffic_on = 1;
     measure_throughput = 1;
+    fork
+      run_slips(bc_now + 100, bc_now + length - 500);
+    join_none
 
     // sustained traffic with a register access every 250 BC
     for (int step = 0; step < length / 250; step++) begin
@@ -1732,6 +2075,11 @@
     load_map(0, TOWERS, 0, 0);
     enable_towers(0, TOWERS, 1000);
     wait_links_open();
+    // a slip moves the FIFO reads by a core cycle, which the fill margin of a chosen RD_BCID absorbs
+    if (slips_wanted > 0) begin
+      realign_links();
+      wait_links_open();
+    end
     mask_release();
     expect_no_upsets("the map, tower and mask writes");
 
@@ -1808,6 +2156,9 @@
     spread_thirds = 3;
     model.noise_per_mille = 6;
     traffic_on = 1;
+    fork
+      run_slips(bc_now + 60, bc_now + 1200);
+    join_none
     wait_bc(1500);
     traffic_on = 0;
     wait_bc(60);
@@ -1915,6 +2266,22 @@
              model.entries_checked, edge_checks);
     $display("summary: %0d injections, %0d flagged latency-buffer words, %0d parity errors counted",
              flip_entry.size(), model.flagged_words, model.parity_count);
+    if (slip_bc.size() > 0 || slips_wanted > 0) begin
+      int early;
+      early = 0;
+      foreach (slip_late[i]) if (!slip_late[i]) early++;
+      if (slip_bc.size() < slips_wanted) fail($sformatf("%0d of %0d slips made", slip_bc.size(), slips_wanted));
+      if (veto_probe_wanted && (probes_checked[0] == 0 || probes_checked[1] == 0))
+        fail($sformatf("veto checked after %0d early and %0d late slips, wanted both", probes_checked[0], probes_checked[1]));
+      if (veto_probe_wanted && slips_wanted >= 5 && (ends_checked[0] == 0 || ends_checked[1] == 0))
+        fail($sformatf("end of the veto checked in %0d last vetoed and %0d first free BCs, wanted both", ends_checked[1], ends_checked[0]));
+      if (slip_hold) fail($sformatf("downlink still held back for a slip since BC %0d", hold_start));
+      $display("summary: %0d slips (%0d early, %0d late), %0d vetoed candidates among those compared, %0d trigger slots left empty by early slips, first vetoed BC checked after %0d early and %0d late slips, last vetoed BC after %0d, first BC after a veto after %0d",
+               slip_bc.size(), early, slip_bc.size() - early, model.candidates_vetoed, slots_absent, probes_checked[0], probes_checked[1],
+               ends_checked[1], ends_checked[0]);
+      $display("summary: downlink held back for slips in %0d BC, %0d entries read around slips, %0d of them moved by a late slip",
+               held_back_bc, model.slip_entries_read, model.slip_entries_moved);
+    end
     $display("summary: %0d bench errors, %0d model mismatches, %0d missed BC", bench_errors, model.errors, missed_bc);
     if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -1958,6 +2325,13 @@
     latency_count = 0;
     candidates_nonempty = 0;
     edge_checks = 0;
+    slots_absent = 0;
+    next_slot = 0;
+    slip_hold = 0;
+    slip_net = 0;
+    held_back_bc = 0;
+    probes_checked = '{0, 0};
+    ends_checked = '{0, 0};
     traffic_on = 0;
     track_per_mille = 0;
     l1a_per_mille = 0;
@@ -1985,11 +2359,23 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.3166;
     bc_period = 3.0 * core_period;
+    if (!$value$plusargs("slips=%d", slips_wanted)) slips_wanted = 0;
+    slip_pair_wanted = $test$plusargs("slip_pair");
+    veto_probe_wanted = $test$plusargs("veto_check");
 
     // give every test its own random sequence
     foreach (test_name[i]) seed = seed * 31 + test_name[i];
     void'($urandom(seed));
     $display("test %s, seed %0d, core period %.4f ns", test_name, seed, core_period);
+    if (slips_wanted > 0) begin
+      string pair_text;
+      string probe_text;
+      pair_text = "";
+      probe_text = "";
+      if (slip_pair_wanted) pair_text = ", two of them within one veto";
+      if (veto_probe_wanted) probe_text = ", the veto checked at both ends";
+      $display("%0d BC phase slips%s%s", slips_wanted, pair_text, probe_text);
+    end
     read_injections();
 
 
--- a/model/ptt_model.sv
+++ b/model/ptt_model.sv
@@ -34,6 +34,11 @@
   localparam bit [7:0] EVENT_HEADER = 8'hA5;
   localparam bit [7:0] READBACK_HEADER = 8'hB7;
 
+  // Candidate veto after a slip in BC S: deskewed BCs S-3 to S+14
+  // VETO_OFF builds the model without it, which a slip run must fail.
+  localparam int VETO_BC = 18;
+  localparam int VETO_FIRST = -3;
+
   // Hand-off slack of the readout bounds, in BC
   localparam int READBACK_SLACK = 6;
   localparam int COPY_SLACK = 6;
@@ -76,6 +81,7 @@
     bit [95:0] alternate[4];
     bit [95:0] care[4];
     bit [2:0] flags[4];
+    bit unknown[4];
     bit flagged;
     bit exact;
     int stale_by_reset;
@@ -235,10 +241,20 @@
     bit [15:0] last_readback_data;
     int readbacks_ignored;
 
+    // BC phase slips, by the BC in which the phase counter is reloaded
+    int slip_bc[$];
+    bit slip_late[$];
+    bit phase_error;
+    bit [11:0] candidate_unvetoed[HISTORY];
+    bit vetoed[HISTORY];
+    int slip_entries_read;
+    int slip_entries_moved;
+
     // results
     int errors;
     int printed;
     int candidates_checked;
+    int candidates_vetoed;
     int candidates_nonempty;
     int entries_checked;
 
@@ -258,6 +274,7 @@
       readbacks_seen = 0;
       readbacks_ignored = 0;
       candidates_checked = 0;
+      candidates_vetoed = 0;
       candidates_nonempty = 0;
       entries_checked = 0;
       flagged_words = 0;
@@ -266,6 +283,9 @@
       stale_after_flag = 0;
       last_word_flagged = 0;
       unknown_winner_count = 0;
+      slip_entries_read = 0;
+      slip_entries_moved = 0;
+      foreach (vetoed[i]) vetoed[i] = 0;
       foreach (map_known[i]) map_known[i] = 0;
       foreach (map_word[i]) map_word[i] = 0;
       foreach (bcid_known[i]) bcid_known[i] = 0;
@@ -299,6 +319,7 @@
       foreach (delay[p]) delay[p] = 0;
       foreach (pad_mask[p]) pad_mask[p] = 0;
       packet_error = 0;
+      phase_error = 0;
       write_pending = 0;
       lost_count = 0;
       stale_count = 0;
@@ -341,6 +362,8 @@
 
     function void core_reset(int bc);
       reset_registers();
+      slip_bc.delete();
+      slip_late.delete();
       clear_trigger_state(bc - 1);
       status_unknown = 0;
       bcr_bc = LONG_AGO;
@@ -417,6 +440,50 @@
       return n - end_bc;
     endfunction
 
+    // BC phase slips
+
+    // Slip in BC bc, which has 2 core cycles when early and 4 when late
+    function void slip(int bc, bit late);
+      slip_bc.push_back(bc);
+      slip_late.push_back(late);
+    endfunction
+
+    function bit slip_at(int bc, bit late);
+      foreach (slip_bc[i]) if (slip_bc[i] == bc && slip_late[i] == late) return 1;
+      return 0;
+    endfunction
+
+    // Vetoed cand_tower load
+    function bit veto_of(int n);
+`ifndef VETO_OFF
+      foreach (slip_bc[i]) if (n >= slip_bc[i] + VETO_FIRST && n < slip_bc[i] + VETO_FIRST + VETO_BC) return 1;
+`endif
+      return 0;
+    endfunction
+
+    // Late slips before BC bc
+    function int late_before(int bc);
+      int count;
+      count = 0;
+      foreach (slip_bc[i]) if (slip_late[i] && slip_bc[i] < bc) count++;
+      return count;
+    endfunction
+
+    // Entry that an accept in BC k reads for the entry of BC n, or NEVER
+    // A late slip steps the buffer count twice: the writes from entry S-5 on and the reads of accepts
+    // after BC S move one address on, and the address entry S-5 had keeps what it held a turn before.
+    function int entry_read(int k, int n);
+      int address;
+      address = n + late_before(k);
+      while (address - late_before(k) - 1 >= first_bc_after_reset) begin
+        for (int e = address; e >= address - late_before(k) - 1; e--) begin
+          if (e + late_before(e + 6) == address) return e < first_bc_after_reset ? NEVER : e;
+        end
+        address -= 512;
+      end
+      return NEVER;
+    endfunction
+
     // Read BC of the word pair sent in FE BC n, or NEVER when it is never read
     function int read_bc_of(int k, int n);
       if (link[k].next_open != NEVER && n >= link[k].next_marker_fe) return n + link[k].next_latency;
@@ -508,6 +575,7 @@
         control = data & 16'h000F;
       end else if (addr == REG_STATUS) begin
         if (data[9]) packet_error = 0;
+        if (data[8]) phase_error = 0;
       end else if (addr == REG_RD_BCID) begin
         rd_bcid = data;
       end else if (addr == REG_L1_LATENCY) begin
@@ -549,7 +617,7 @@
         bit [11:0] word;
         bit [7:0] index;
         bit known;
-        if (n < 0) continue;
+        if (n < 0 || vetoed[wrap(n, HISTORY)]) continue;
         pick(n, 0, 0, word, index, known);
         if (word == candidate[wrap(n, HISTORY)] && index == winner[wrap(n, HISTORY)]) continue;
         candidate_alt[wrap(n, HISTORY)] = word;
@@ -584,6 +652,7 @@
         value = control;
       end else if (addr == REG_STATUS) begin
         value[9] = packet_error;
+        value[8] = phase_error;
         for (int k = 0; k < LINKS; k++) begin
           int state;
           if (link[k].flags_unknown) begin
@@ -664,6 +733,7 @@
     function void advance(int m);
       int n;
       last_bc = m;
+      if (slip_at(m, 0) || slip_at(m, 1)) phase_error = 1;
 
       // apply a write that takes effect in this BC
       if (write_pending && write_bc == m) begin
@@ -684,7 +754,7 @@
         bcid[wrap(m, HISTORY)] = 0;
         bcid_known[wrap(m, HISTORY)] = 1;
       end else if (bcr_bc != LONG_AGO && m > bcr_bc) begin
-        bcid[wrap(m, HISTORY)] = bcid[wrap(m - 1, HISTORY)] + 1;
+        bcid[wrap(m, HISTORY)] = bcid[wrap(m - 1, HISTORY)] + (slip_at(m, 1) ? 2 : 1);
         bcid_known[wrap(m, HISTORY)] = bcid_known[wrap(m - 1, HISTORY)];
       end else begin
         bcid[wrap(m, HISTORY)] = 0;
@@ -697,6 +767,7 @@
       form(3 * m);
       choose_candidate(m - 1);
       build_entry(m - 1);
+      if (slip_at(m + 3, 1)) build_entry(m - 2);
     endfunction
 
     // Hits read from the links in BC m, into the lanes and the latency buffer
@@ -831,6 +902,15 @@
       care = known && known_old;
       if (!care) unknown_winner_count++;
       for (int s = 3 * n - 6; s <= 3 * n + 5; s++) if (skewed_unknown[wrap(s, THIRDS)] != 0) care = 0;
+      candidate_unvetoed[wrap(n, HISTORY)] = word;
+      vetoed[wrap(n, HISTORY)] = veto_of(n);
+      if (vetoed[wrap(n, HISTORY)]) begin
+        word = NO_CANDIDATE;
+        index = NO_TOWER;
+        word_old = NO_CANDIDATE;
+        index_old = NO_TOWER;
+        care = 1;
+      end
       candidate[wrap(n, HISTORY)] = word;
       winner[wrap(n, HISTORY)] = index;
       candidate_alt[wrap(n, HISTORY)] = word_old;
@@ -847,17 +927,22 @@
       bit [31:0] alt_word1;
       bit [31:0] alt_word2;
       int slot;
+      int source;
       slot = wrap(n, HISTORY);
+      // candidate stages loaded once more or once less at a slip
+      source = slot;
+      if (slip_at(n + 4, 0)) source = wrap(n - 1, HISTORY);
+      if (slip_at(n + 5, 1)) source = wrap(n + 1, HISTORY);
       hits = read_hits[slot];
       hit_care = read_care[slot];
       word[0] = {1'b0, hits[30:0]};
       care[0] = {1'b1, hit_care[30:0]};
-      word[1] = {1'b0, 2'b00, candidate[slot], hits[47:31]};
-      care[1] = {1'b1, 2'b11, {12{candidate_care[slot]}}, hit_care[47:31]};
-      word[2] = {1'b0, 11'd0, winner[slot], bcid[slot]};
-      care[2] = {1'b1, 11'h7FF, {8{candidate_care[slot]}}, {12{bcid_known[slot]}}};
-      alt_word1 = {1'b0, 2'b00, candidate_alt[slot], hits[47:31]};
-      alt_word2 = {1'b0, 11'd0, winner_alt[slot], bcid[slot]};
+      word[1] = {1'b0, 2'b00, candidate[source], hits[47:31]};
+      care[1] = {1'b1, 2'b11, {12{candidate_care[source]}}, hit_care[47:31]};
+      word[2] = {1'b0, 11'd0, winner[source], bcid[slot]};
+      care[2] = {1'b1, 11'h7FF, {8{candidate_care[source]}}, {12{bcid_known[slot]}}};
+      alt_word1 = {1'b0, 2'b00, candidate_alt[source], hits[47:31]};
+      alt_word2 = {1'b0, 11'd0, winner_alt[source], bcid[slot]};
       for (int w = 0; w < 3; w++) begin
         word[w][31] = ^word[w][30:0];
         if (care[w][30:0] != 31'h7FFF_FFFF) care[w][31] = 0;
@@ -876,6 +961,18 @@
       care = candidate_care[wrap(n, HISTORY)];
     endfunction
 
+    // Word expected in the trigger slot of BC o
+    // After an early slip in BC S the clock falls on the high half again in slot S, and slot S+1 has
+    // no rising edge and so no word.
+    function void expected_slot(int o, output bit [11:0] word, output bit [11:0] alt, output bit care, output bit absent);
+      expected_candidate(o - 5, word, alt, care);
+      absent = slip_at(o - 1, 0);
+      if (slip_at(o, 0)) begin
+        word = {word[11:6], word[11:6]};
+        alt = {alt[11:6], alt[11:6]};
+      end
+    endfunction
+
     // L1 accept in BC k
 
     function void accept(int k);
@@ -890,11 +987,24 @@
       a.flagged = 0;
       for (int i = 0; i <= a.window; i++) begin
         bit [95:0] flip;
+        int e;
         flip = 0;
-        if (flip_mask.exists(a.first + i)) flip = flip_mask[a.first + i];
-        a.value[i] = entry_value[wrap(a.first + i, HISTORY)] ^ flip;
-        a.alternate[i] = entry_alt[wrap(a.first + i, HISTORY)] ^ flip;
-        a.care[i] = entry_care[wrap(a.first + i, HISTORY)];
+        e = entry_read(k, a.first + i);
+        a.unknown[i] = e == NEVER;
+        foreach (slip_bc[j]) if (a.first + i >= slip_bc[j] - 8 && a.first + i <= slip_bc[j] + 2) slip_entries_read++;
+        if (e != a.first + i) slip_entries_moved++;
+        if (e == NEVER) begin
+          // an address that a late slip left holding what it held before the reset
+          a.value[i] = 0;
+          a.alternate[i] = 0;
+          a.care[i] = 0;
+          a.flags[i] = 0;
+          continue;
+        end
+        if (flip_mask.exists(e)) flip = flip_mask[e];
+        a.value[i] = entry_value[wrap(e, HISTORY)] ^ flip;
+        a.alternate[i] = entry_alt[wrap(e, HISTORY)] ^ flip;
+        a.care[i] = entry_care[wrap(e, HISTORY)];
         a.flags[i] = {^flip[95:64], ^flip[63:32], ^flip[31:0]};
         if (flip != 0) a.flagged = 1;
       end
@@ -951,6 +1061,7 @@
       int offset;
       int low;
       int high;
+      if (a.unknown[index]) parity_unsure = 1;
       if (a.flags[index] == 0) return;
       flagged_words++;
       offset = 4 + 3 * (index / 2) + index % 2;
@@ -1149,6 +1260,7 @@
         alternate = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, parse_event.flags[parse_word_index], 8'd0,
                      parse_event.alternate[parse_word_index]};
         care = {32'hFFFF_FFFF, parse_event.care[parse_word_index]};
+        if (parse_event.unknown[parse_word_index]) care[106:104] = 0;
         entries_checked++;
         if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
           fail($sformatf("L1ID %0d word %0d is %032h, expected %032h (entry of BC %0d, care %032h)",
@@ -1230,6 +1342,7 @@
         expected = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.value[0]};
         alternate = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.alternate[0]};
         care = {32'hFFFF_FFFF, a.care[0]};
+        if (a.unknown[0]) care[106:104] = 0;
         entries_checked++;
         if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
           fail($sformatf("L1ID %0d word 0 is %032h, expected %032h (entry of BC %0d, care %032h)",
--- a/tb/ptt_sram_512x32.v
+++ b/tb/ptt_sram_512x32.v
@@ -36,6 +36,9 @@
   bit          flip_done [FLIPS];
   logic [31:0] stored;
 
+  // control check
+  bit          control_known;
+
   // injection list parsing
   string       list;
   string       item;
@@ -97,6 +100,17 @@
     end
   end
 
+  // Fail on a read and a write in one access
+  // The control registers hold their power-up values until the first falling edge, so the check
+  // starts at the first edge with both enables low.
+  initial control_known = 0;
+
+  always @(posedge clock) begin
+    if (control_known && write && read)
+      $error("read and write enables both high, address %0d, at %0.1f ns", address, $realtime);
+    if (!write && !read) control_known = 1;
+  end
+
   // Write, read, or write through
   always @(posedge clock) begin
     if (enable && write) begin
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +lbuf_flip=1:0:224714,2:11:274613,0:3:324513,0:4:324513",
+      "+test=workload +lbuf_flip=1:0:224714,2:11:274613,0:3:324513,0:4:324513 +slips=12 +slip_pair +veto_check",
       "+test=latency_min",
       "+test=latency_max",
       "+test=config +lbuf_flip=0:5:171072,1:20:177309,2:3:177309,0:30:183547,1:31:183547,2:15:183547,2:7:191032,0:12:191057",
@@ -85,7 +85,7 @@
       "+test=reset_core",
       "+test=reset_link",
       "+test=l1_full +lbuf_flip=2:9:56128,0:1:60395,1:17:61043,2:20:61692,0:29:62341,1:6:63638,2:0:64087",
-      "+test=forming",
+      "+test=forming +slips=6 +veto_check",
       "+test=map",
       "+test=reset_core +seed=2",
       "+test=link_align +seed=2"
