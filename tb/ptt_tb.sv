// Savonlinna-PTT top-level testbench

module ptt_tb;
  import ptt_model_pkg::*;

  localparam real START_TIME = 20.0;
  localparam real EDGE_TOLERANCE = 0.1;
  localparam real LINK_PERIOD = 12.475;
  localparam real RESET_LENGTH = 100.2;
  localparam int SLOTS = 64;
  localparam int SLIP_WAIT = 3000;
  // offset from a slip's BC that no veto check uses
  localparam int NO_PROBE = 1000;

  // board signals
  logic bc_clk;
  logic core_clk;
  logic rst_n;
  logic lnk_clk[LINKS];
  logic [5:0] lnk_d[LINKS];
  logic [3:0] ctl_d;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire trg_clk;
  wire [5:0] trg_d;
  wire rdo_clk;
  wire [3:0] rdo_d;
  wire [3:0] scan_out;

  // device under test
  ptt_chip dut (
    .bc_clk(bc_clk),
    .core_clk(core_clk),
    .lnk_clk0(lnk_clk[0]),
    .lnk_clk1(lnk_clk[1]),
    .lnk_clk2(lnk_clk[2]),
    .lnk_clk3(lnk_clk[3]),
    .lnk_d0(lnk_d[0]),
    .lnk_d1(lnk_d[1]),
    .lnk_d2(lnk_d[2]),
    .lnk_d3(lnk_d[3]),
    .ctl_d(ctl_d),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .trg_d(trg_d),
    .trg_clk(trg_clk),
    .rdo_d(rdo_d),
    .rdo_clk(rdo_clk),
    .scan_out(scan_out)
  );

  // run state
  ptt_model model;
  string test_name;
  int seed;
  real core_period;
  real bc_period;
  int bc_now = -1;
  event tick_done;
  int bench_errors;
  int bench_printed;

  // downlink
  bit [3:0] plan_nibble[HISTORY];
  int plan_tag[HISTORY];
  bit [3:0] driven_nibble[HISTORY];
  int driven_tag[HISTORY];
  int downlink_free;
  int frame_length;
  bit [31:0] frame_bits;
  bit [3:0] control_shadow;

  // reset tracking
  int release_bc;
  int fall_bc;
  real fall_time = -100.0;
  int accept_from;
  int edges_since_release;
  bit check_outputs = 0;

  // outputs left unchecked after test mode
  bit trigger_unchecked = 0;
  bit readout_unchecked = 0;

  // link board
  real link_period[LINKS];
  real link_next[LINKS];
  real link_phase[LINKS];
  bit link_retime[LINKS];
  int fe_bc[LINKS];
  bit fe_half[LINKS];
  bit [11:0] fe_pair[LINKS];
  bit fe_resync[LINKS];
  real fe_offset[LINKS];
  real fe_offset_aligned[LINKS];
  bit drift_watch[LINKS];

  // hits sent into the first BC of a link reset
  bit probe_reset_start = 0;
  int probe_fe[LINKS];
  bit [11:0] probe_pair[LINKS];
  int probe_accept_bc[$];

  // output decoders
  bit [5:0] trg_hi[SLOTS];
  bit [5:0] trg_lo[SLOTS];
  bit trg_hi_seen[SLOTS];
  bit trg_lo_seen[SLOTS];
  real trg_rise_time[SLOTS];
  real trg_slot_change[SLOTS];
  real trg_last_change = -100.0;
  bit [3:0] rdo_hi[SLOTS];
  bit [3:0] rdo_lo[SLOTS];
  bit rdo_hi_seen[SLOTS];
  bit rdo_lo_seen[SLOTS];
  real rdo_last_change = -100.0;

  // figures
  int missed_bc;
  int slots_measured;
  real first_measured_rise;
  real last_measured_rise;
  bit measure_throughput;
  bit measure_latency;
  int latency_worst;
  int latency_count;
  int candidates_nonempty;
  int edge_checks;
  int slots_absent;
  int next_slot;

  // traffic
  bit traffic_on = 0;
  bit cover_injected = 0;
  int track_per_mille;
  int l1a_per_mille;
  int far_pair_per_mille;
  int thin_per_mille;
  int spread_thirds;
  int tower_pool[$];

  // BC phase slips
  // The bc_clk edge that starts BC slip_bc comes a core period early or late, and so do all
  // later ones. The core reloads its phase counter in BC slip_bc, which therefore has 2 or 4
  // core cycles; the BC numbering of this bench follows the core's phase 0.
  int slip_bc[$];
  bit slip_late[$];
  int slips_wanted;
  bit slip_pair_wanted;
  bit veto_probe_wanted;
  bit slip_hold;
  int slip_net;
  int probe_bc[$];
  int probe_fired[$];
  int probe_slip[$];
  bit probe_late[$];
  bit probe_vetoed[$];
  int probe_tower[$];
  int probes_checked[2];
  int ends_checked[2];
  int paused_noise;
  int hold_start;
  int held_back_bc;

  // latency-buffer injections from +lbuf_flip, shared with the SRAM model
  int flip_word[$];
  int flip_bit[$];
  real flip_time[$];
  int flip_entry[$];
  int injected[$];

  // Reporting

  function automatic void fail(string text);
    bench_errors++;
    if (bench_printed < 60) $display("[%0.1f ns] ERROR bc %0d: %s", $realtime, bc_now, text);
    bench_printed++;
  endfunction

  function automatic void progress(string text);
    $display("[%0.1f ns] bc %0d: %s", $realtime, bc_now, text);
  endfunction

  // Time and random helpers

  function automatic real random_real(real low, real high);
    return low + (high - low) * ($urandom_range(100000, 0) / 100000.0);
  endfunction

  // Slip shift of a BC start, in ns
  function automatic real slip_shift(int bc);
    real shift;
    shift = 0.0;
    foreach (slip_bc[i]) if (slip_bc[i] < bc) shift += slip_late[i] ? core_period : -core_period;
    return shift;
  endfunction

  function automatic real bc_start_time(int bc);
    return START_TIME + bc * bc_period + slip_shift(bc);
  endfunction

  function automatic int bc_at(real t);
    int bc;
    bc = $rtoi($floor((t - START_TIME) / bc_period));
    while (bc_start_time(bc) > t) bc--;
    while (bc_start_time(bc + 1) <= t) bc++;
    return bc;
  endfunction

  function automatic real phase_in_bc(real t);
    return t - bc_start_time(bc_at(t));
  endfunction

  // Latency-buffer injections

  // Entry whose write is the first at or after t ns; the entry of BC m is written at the first core edge of BC m+6
  function automatic int entry_written_after(real t);
    int j;
    real edge_time;
    j = bc_at(t - core_period);
    if (bc_start_time(j) + core_period < t) j++;
    edge_time = bc_start_time(j) + core_period;
    if (edge_time - t < 2.0 || t - (bc_start_time(j - 1) + core_period) < 2.0)
      fail($sformatf("injection at %.1f ns lies within 2 ns of a latency-buffer write", t));
    return j - 6;
  endfunction

  // Injected entries, told to the model once slips near their time are planned
  function automatic void resolve_injections(bit all);
    foreach (flip_time[i]) begin
      if (flip_entry[i] != NEVER || (!all && flip_time[i] >= bc_start_time(bc_now + 4))) continue;
      flip_entry[i] = entry_written_after(flip_time[i]);
      model.inject(flip_entry[i], flip_word[i], flip_bit[i]);
      if (!(flip_entry[i] inside {injected})) injected.push_back(flip_entry[i]);
      injected.sort();
      $display("injection: bit %0d of word %0d in the entry of BC %0d, written after %.1f ns", flip_bit[i], flip_word[i], flip_entry[i], flip_time[i]);
    end
  endfunction

  // Read +lbuf_flip=W:B:T[,W:B:T...] as the SRAM model does, and tell the model which entries it corrupts
  function automatic void read_injections();
    string list;
    string item;
    int start;
    int word;
    int bit_index;
    real at;
    if (!$value$plusargs("lbuf_flip=%s", list)) return;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") continue;
      item = list.substr(start, i - 1);
      start = i + 1;
      if ($sscanf(item, "%d:%d:%f", word, bit_index, at) != 3 || word < 0 || word > 2 || bit_index < 0 || bit_index > 31) begin
        fail($sformatf("bad injection \"%s\"", item));
        continue;
      end
      flip_word.push_back(word);
      flip_bit.push_back(bit_index);
      flip_time.push_back(at);
      flip_entry.push_back(NEVER);
    end
    if (slips_wanted == 0) resolve_injections(1);
  endfunction

  // Clocks

  task automatic run_clocks();
    longint half;
    longint rise_half;
    longint fall_half;
    int edge_bc;
    half = 0;
    rise_half = 0;
    fall_half = -1;
    edge_bc = 0;
    core_clk = 0;
    bc_clk = 0;
    #(START_TIME);
    forever begin
      core_clk = (half % 2 == 0);
      if (half == fall_half) bc_clk = 0;
      if (half == rise_half) begin
        bc_clk = 1;
        fall_half = half + 3;
        // slipped next edge
        rise_half += 6;
        edge_bc++;
        foreach (slip_bc[i]) if (slip_bc[i] == edge_bc) rise_half += slip_late[i] ? 2 : -2;
      end
      half++;
      #(START_TIME + half * core_period / 2.0 - $realtime);
    end
  endtask

  // Hit links and front end

  function automatic bit [5:0] front_end_edge(int k, real t);
    real difference;
    // start a new FE BC numbering on the edge nearest the wanted phase
    if (fe_resync[k]) begin
      difference = phase_in_bc(t) - link_phase[k];
      if (difference > bc_period / 2.0) difference -= bc_period;
      if (difference < -bc_period / 2.0) difference += bc_period;
      if (difference > -link_period[k] / 2.0 && difference <= link_period[k] / 2.0) begin
        fe_resync[k] = 0;
        fe_bc[k] = bc_at(t) - 1;
        fe_half[k] = 0;
      end
    end
    // send word B, or fetch the next pair and send word A
    if (fe_half[k]) begin
      fe_half[k] = 0;
      return fe_pair[k][11:6];
    end
    fe_bc[k]++;
    fe_half[k] = 1;
    fe_pair[k] = model.front_end_word(k, fe_bc[k]);

    // add the probe hits
    // Keep them out of the model's record of the pair, since the model reads nothing from a link
    // in the BC its reset starts and expects no hits there.
    if (fe_bc[k] == probe_fe[k]) begin
      fe_pair[k] |= probe_pair[k];
      probe_fe[k] = LONG_AGO;
    end

    // watch the drift from the phase of the marker
    fe_offset[k] = t - bc_start_time(fe_bc[k]);
    if (fe_bc[k] == model.link[k].next_marker_fe) fe_offset_aligned[k] = fe_offset[k];
    if (drift_watch[k] && model.link[k].uncertain_from == NEVER && model.link[k].next_open == NEVER &&
        (fe_offset[k] - fe_offset_aligned[k] > 0.5 * bc_period || fe_offset_aligned[k] - fe_offset[k] > 0.5 * bc_period)) begin
      model.lose_link(k, bc_now, fe_bc[k] + model.link[k].latency - 2);
      progress($sformatf("link %0d drifted half a BC, its data and flags are no longer predicted", k));
    end
    return fe_pair[k][5:0];
  endfunction

  task automatic run_link(int k);
    real launch;
    bit [5:0] word;
    int cycles;
    lnk_clk[k] = 0;
    lnk_d[k] = 0;
    forever begin
      // rising edge, then data 1.5 to 6.2 ns later
      #(link_next[k] - $realtime);
      lnk_clk[k] = 1;
      word = front_end_edge(k, link_next[k]);
      launch = random_real(1.5, 6.2);
      if (launch > link_period[k] / 2.0 - 0.05) launch = link_period[k] / 2.0 - 0.05;
      #(launch);
      lnk_d[k] = word;
      #(link_period[k] / 2.0 - launch);

      // falling edge, then the next rising edge at the current phase
      lnk_clk[k] = 0;
      if (link_retime[k]) begin
        link_retime[k] = 0;
        cycles = $rtoi($ceil(($realtime + 4.0 - START_TIME - link_phase[k]) / link_period[k]));
        link_next[k] = START_TIME + link_phase[k] + cycles * link_period[k];
      end else begin
        link_next[k] = link_next[k] + link_period[k];
      end
    end
  endtask

  // Move a link to a new phase; only while the link is in reset
  function automatic void set_link_phase(int k, real phase);
    link_phase[k] = phase;
    link_retime[k] = 1;
    model.link[k].transport = NEVER;
  endfunction

  // Downlink

  // Plan a downlink bit of one BC
  function automatic void plan_set(int bc, bit [3:0] bits);
    int slot;
    slot = wrap(bc, HISTORY);
    if (plan_tag[slot] != bc) begin
      plan_tag[slot] = bc;
      plan_nibble[slot] = 0;
    end
    plan_nibble[slot] |= bits;
  endfunction

  // Fetch the nibble driven for one BC
  function automatic bit [3:0] next_nibble(int bc);
    int slot;
    bit [3:0] value;
    slot = wrap(bc, HISTORY);
    value = plan_tag[slot] == bc ? plan_nibble[slot] : 4'h0;
    driven_nibble[slot] = value;
    driven_tag[slot] = bc;
    return value;
  endfunction

  // First BC a new frame may start in
  function automatic int packet_start(int earliest);
    int start;
    start = bc_now + 2;
    if (downlink_free > start) start = downlink_free;
    if (earliest > start) start = earliest;
    if (slip_hold) fail($sformatf("a frame from BC %0d was planned while a slip waits for a quiet downlink", start));
    return start;
  endfunction

  function automatic void put_frame(int start, int length, bit [31:0] bits);
    for (int i = 0; i < length; i++) plan_set(start + i, {i < 32 ? bits[31 - i] : 1'b0, 3'b100});
    downlink_free = start + length + 1;
  endfunction

  function automatic bit [31:0] packet_bits(bit write, bit [6:0] addr, bit [15:0] data);
    return {write, addr, 8'h00, data};
  endfunction

  task automatic wait_bc(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_until(int bc);
    while (bc_now < bc) @(tick_done);
  endtask

  // Register access through packets

  task automatic write_reg(bit [6:0] addr, bit [15:0] data);
    int start;
    while (slip_hold) @(tick_done);
    start = packet_start(0);
    put_frame(start, 32, packet_bits(1, addr, data));
    wait_until(start + 33);
  endtask

  task automatic read_reg(bit [6:0] addr, output bit [15:0] value);
    int start;
    int seen;
    int limit;
    while (slip_hold) @(tick_done);
    start = packet_start(0);
    put_frame(start, 32, packet_bits(0, addr, 16'h0000));
    wait_until(start + 32);

    // wait for its readback
    seen = model.readbacks_seen;
    limit = bc_now + 150;
    while (model.readbacks_seen == seen && bc_now < limit) @(tick_done);
    if (model.readbacks_seen == seen) fail($sformatf("no readback for address 0x%02h", addr));
    value = model.last_readback_data;
  endtask

  function automatic void l1a_at(int bc);
    plan_set(bc, 4'b0001);
  endfunction

  // Mirror the chip's capture of the downlink nibble of BC k
  function automatic void capture_downlink(int k);
    bit [3:0] nibble;
    nibble = driven_tag[wrap(k, HISTORY)] == k ? driven_nibble[wrap(k, HISTORY)] : 4'h0;
    if (!rst_n || edges_since_release < 4) begin
      frame_length = 0;
      return;
    end

    // BCR, L1 accept and packet bits
    if (nibble[1]) begin
      for (int j = 0; j < LINKS; j++) if (model.link[j].waiting_for_bcr) fe_resync[j] = 1;
      model.bcr(k);
    end
    if (nibble[0]) model.accept(k);
    if (nibble[2]) begin
      if (frame_length < 40) frame_length++;
      frame_bits = {frame_bits[30:0], nibble[3]};
    end else if (frame_length > 0) begin
      model.packet(frame_length == 32 && frame_bits[23:16] == 8'h00, frame_bits[31], frame_bits[30:24], frame_bits[15:0], k);
      frame_length = 0;
    end
  endfunction

  // Output checks

  // Check a forwarded edge against its place in the BC
  function automatic void check_phase(string name, real t, real wanted);
    real phase;
    real difference;
    phase = phase_in_bc(t);
    difference = phase - wanted;
    if (difference > bc_period / 2.0) difference -= bc_period;
    if (difference < -bc_period / 2.0) difference += bc_period;
    edge_checks++;
    if (difference > EDGE_TOLERANCE || difference < -EDGE_TOLERANCE)
      fail($sformatf("%s at %.3f ns of its BC, expected %.3f ns", name, phase, wanted));
  endfunction

  // Check that data changes only at the BC start or the half-BC point. In the 4-cycle BC of a late
  // slip the next word's high half leaves at its second phase 2, a core cycle before the BC ends.
  function automatic void check_data_change(string name, real t);
    int bc;
    real phase;
    real length;
    real to_half;
    real to_early;
    if (!check_outputs || !rst_n || t - fall_time < 0.01) return;
    bc = bc_at(t);
    phase = t - bc_start_time(bc);
    length = bc_start_time(bc + 1) - bc_start_time(bc);
    to_half = phase - 1.5 * core_period;
    to_early = slipped(bc, 1) ? phase - 3.0 * core_period : bc_period;
    edge_checks++;
    if (phase > EDGE_TOLERANCE && phase < length - EDGE_TOLERANCE && (to_half > EDGE_TOLERANCE || to_half < -EDGE_TOLERANCE)
        && (to_early > EDGE_TOLERANCE || to_early < -EDGE_TOLERANCE))
      fail($sformatf("%s changed at %.3f ns of its BC, away from the BC start and the half-BC point", name, phase));
  endfunction

  // Place of a falling forwarded-clock edge in its BC. After an early slip in BC S the clock falls
  // a core period into BC S+1, when the rising register toggles again.
  function automatic real falling_edge_place(real t);
    return slipped(bc_at(t) - 1, 0) ? core_period : 2.5 * core_period;
  endfunction

  function automatic void check_reset_outputs();
    if (trg_d !== 6'h3F || trg_clk !== 1'b0 || rdo_d !== 4'h0 || rdo_clk !== 1'b0)
      fail($sformatf("in reset: trg_d %02h trg_clk %b rdo_d %h rdo_clk %b", trg_d, trg_clk, rdo_d, rdo_clk));
  endfunction

  // forwarded outputs
  always @(trg_d) begin
    if (!trigger_unchecked) check_data_change("trg_d", $realtime);
    trg_last_change = $realtime;
  end

  always @(rdo_d) begin
    if (!readout_unchecked) check_data_change("rdo_d", $realtime);
    rdo_last_change = $realtime;
  end

  always @(posedge trg_clk) begin
    real t;
    int slot;
    t = $realtime;
    if (check_outputs && !trigger_unchecked) begin
      if (!rst_n) fail("trg_clk rose in reset");
      check_phase("trg_clk rising edge", t, core_period);
      if (t - trg_last_change < core_period - EDGE_TOLERANCE)
        fail($sformatf("trg_d changed %.3f ns before a trg_clk rising edge", t - trg_last_change));
      slot = wrap(bc_at(t - 0.5 * core_period), SLOTS);
      trg_hi[slot] = trg_d;
      trg_hi_seen[slot] = 1;
      trg_rise_time[slot] = t;
      trg_slot_change[slot] = trg_last_change;
    end
  end

  always @(negedge trg_clk) begin
    real t;
    int slot;
    t = $realtime;
    if (check_outputs && !trigger_unchecked && rst_n) begin
      check_phase("trg_clk falling edge", t, falling_edge_place(t));
      if (t - trg_last_change < core_period - EDGE_TOLERANCE)
        fail($sformatf("trg_d changed %.3f ns before a trg_clk falling edge", t - trg_last_change));
      slot = wrap(bc_at(t - 2.0 * core_period), SLOTS);
      trg_lo[slot] = trg_d;
      trg_lo_seen[slot] = 1;
    end
  end

  always @(posedge rdo_clk) begin
    real t;
    int slot;
    t = $realtime;
    if (check_outputs && !readout_unchecked) begin
      if (!rst_n) fail("rdo_clk rose in reset");
      check_phase("rdo_clk rising edge", t, core_period);
      if (t - rdo_last_change < core_period - EDGE_TOLERANCE)
        fail($sformatf("rdo_d changed %.3f ns before an rdo_clk rising edge", t - rdo_last_change));
      slot = wrap(bc_at(t - 0.5 * core_period), SLOTS);
      rdo_hi[slot] = rdo_d;
      rdo_hi_seen[slot] = 1;
    end
  end

  always @(negedge rdo_clk) begin
    real t;
    int slot;
    t = $realtime;
    if (check_outputs && !readout_unchecked && rst_n) begin
      check_phase("rdo_clk falling edge", t, falling_edge_place(t));
      if (t - rdo_last_change < core_period - EDGE_TOLERANCE)
        fail($sformatf("rdo_d changed %.3f ns before an rdo_clk falling edge", t - rdo_last_change));
      slot = wrap(bc_at(t - 2.0 * core_period), SLOTS);
      rdo_lo[slot] = rdo_d;
      rdo_lo_seen[slot] = 1;
    end
  end

  // reset values of the outputs
  always @(posedge core_clk) begin
    if (check_outputs && !rst_n && $realtime - fall_time > 0.5) check_reset_outputs();
  end

  // Compare the candidate sent in BC o, and time it for the latency runs
  function automatic void check_candidate(int o, bit [11:0] seen, int slot);
    bit [11:0] wanted;
    bit [11:0] alternate;
    bit care;
    bit absent;
    real complete;
    real first_edge;
    int latency;
    model.expected_slot(o, wanted, alternate, care, absent);
    if (absent) begin
      fail($sformatf("trigger slot of BC %0d carries %03h, where the slip in BC %0d leaves no word", o, seen, o - 1));
      return;
    end
    check_probe(o - 5, seen);
    if (!care) return;
    model.candidates_checked++;
    if (model.vetoed[wrap(o - 5, HISTORY)]) model.candidates_vetoed++;
    if (seen != wanted && seen != alternate) begin
      missed_bc++;
      fail($sformatf("candidate of deskewed BC %0d (sent in BC %0d) is %03h, expected %03h%s", o - 5, o, seen, wanted,
                     alternate != wanted ? $sformatf(" or %03h", alternate) : ""));
      return;
    end
    if (seen == NO_CANDIDATE) return;
    candidates_nonempty++;
    if (!measure_latency) return;

    // measure from the cycle in which the BC's deskewed hits are complete to its first output edge
    complete = START_TIME + (3 * (o - 5) + 4) * core_period;
    first_edge = trg_rise_time[slot] - core_period;
    if (trg_slot_change[slot] > trg_rise_time[slot] - core_period - EDGE_TOLERANCE) first_edge = trg_slot_change[slot];
    latency = $rtoi($ceil((first_edge - complete) / core_period - 0.001));
    latency_count++;
    if (latency > latency_worst) latency_worst = latency;
  endfunction

  // Whether the edges of slot o have all come by this tick. After an early slip in BC S the bc_clk
  // edge of BC S comes before the last edge of slot S-1, and that of BC S+1 before the last of slot S.
  function automatic bit slot_done(int o);
    if (o > bc_now - 1) return 0;
    if ((slipped(o, 0) || slipped(o + 1, 0)) && o > bc_now - 2) return 0;
    return 1;
  endfunction

  // Check both outputs for BC o once its slot has passed
  function automatic void check_slot(int o);
    int slot;
    bit required;
    bit live;
    bit [11:0] wanted;
    bit [11:0] alternate;
    bit care;
    bit absent;
    slot = wrap(o, SLOTS);
    model.expected_slot(o, wanted, alternate, care, absent);
    live = rst_n && release_bc != NEVER && fall_bc < release_bc && o > release_bc;
    required = live && o >= release_bc + 5;
    if (trg_hi_seen[slot] && trg_lo_seen[slot] && live && !trigger_unchecked) begin
      if (measure_throughput) begin
        if (slots_measured == 0) first_measured_rise = trg_rise_time[slot];
        last_measured_rise = trg_rise_time[slot];
        slots_measured++;
      end
      check_candidate(o, {trg_hi[slot], trg_lo[slot]}, slot);
    end else if (required && !trigger_unchecked && absent) begin
      // a BC without a word still counts for the throughput
      slots_absent++;
      if (measure_throughput) slots_measured++;
    end else if (required && !trigger_unchecked) begin
      missed_bc++;
      fail($sformatf("no complete trigger slot in BC %0d", o));
    end
    if (rdo_hi_seen[slot] && rdo_lo_seen[slot] && live && !readout_unchecked) begin
      if (absent) fail($sformatf("readout slot of BC %0d carries %02h, where the slip in BC %0d leaves no byte", o, {rdo_hi[slot], rdo_lo[slot]}, o - 1));
      else model.readout_byte(o, {rdo_hi[slot], rdo_lo[slot]});
    end else if (required && !readout_unchecked && !absent) begin
      fail($sformatf("no complete readout slot in BC %0d", o));
    end

    // clear the slot for reuse
    trg_hi_seen[slot] = 0;
    trg_lo_seen[slot] = 0;
    rdo_hi_seen[slot] = 0;
    rdo_lo_seen[slot] = 0;
  endfunction

  // BC tick and downlink driver

  // Predict, capture and check once per BC
  function automatic void tick();
    if (rst_n) edges_since_release++;
    else edges_since_release = 0;
    model.advance(bc_now);
    capture_downlink(bc_now);
    resolve_injections(0);
    while (slot_done(next_slot)) check_slot(next_slot++);
    model.readback_watch(bc_now);
    if (check_outputs && rst_n && !test_mode && scan_out !== 4'h0) fail($sformatf("scan_out is %h in normal operation", scan_out));
    if (traffic_on) generate_traffic();
  endfunction

  always @(posedge bc_clk) begin
    real drive_at;
    // tick
    bc_now++;
    tick();
    -> tick_done;

    // drive the next nibble between 2 and 12 ns after the edge
    case ($urandom_range(9, 0))
      0: drive_at = 2.0;
      1: drive_at = 12.0;
      default: drive_at = random_real(2.0, 12.0);
    endcase
    #(drive_at);
    ctl_d = next_nibble(bc_now + 1);
    scan_in = $urandom_range(15, 0);
  end

  // Core reset

  // Note an asserted rst_n in the model and drop planned downlink traffic
  task automatic reset_fall();
    fall_time = $realtime;
    fall_bc = bc_at(fall_time);
    model.core_reset(fall_bc);
    trigger_unchecked = 0;
    frame_length = 0;
    downlink_free = 0;
    control_shadow = 0;
    foreach (plan_tag[i]) if (plan_tag[i] > bc_now) plan_tag[i] = LONG_AGO;
    progress("rst_n asserted");
  endtask

  // Pulse rst_n for its minimum length, released in a given core phase of BC release_target;
  // move gives the links a new clock phase, each its own when link_phase is negative
  task automatic reset_pulse(int phase, int release_target, bit ignored_l1a, bit move, real link_phase);
    real release_time;
    // assert
    release_time = bc_start_time(release_target) + phase * core_period + random_real(0.4, core_period - 0.4);
    #(release_time - RESET_LENGTH - $realtime);
    rst_n = 0;
    reset_fall();
    #(0.5);
    if (check_outputs) check_reset_outputs();
    check_outputs = 1;

    // move the link clocks while every link is in reset
    if (move) for (int k = 0; k < LINKS; k++) set_link_phase(k, link_phase < 0.0 ? random_real(0.0, bc_period) : link_phase);

    // put L1 accepts where the chip must ignore them
    if (ignored_l1a) for (int b = bc_now + 2; b <= release_target + 3; b++) l1a_at(b);

    // release
    #(release_time - $realtime);
    rst_n = 1;
    release_bc = bc_at($realtime);
    accept_from = release_bc + 4;
    model.core_release(release_bc + 1);
    progress($sformatf("rst_n released in core phase %0d, downlink accepted from BC %0d", phase, accept_from));
  endtask

  // Send BCR and an access in the first accepted BC
  task automatic first_access(bit [6:0] addr);
    bit [15:0] value;
    plan_set(accept_from, 4'b0010);
    downlink_free = accept_from;
    read_reg(addr, value);
    progress($sformatf("first access after reset read 0x%04h from 0x%02h", value, addr));
  endtask

  // Start from a reset at power-on and make the first access
  task automatic power_on();
    rst_n = 1;
    #(2.0);
    reset_pulse($urandom_range(2, 0), 6, 0, 0, 0.0);
    first_access(REG_CHIP_ID);
  endtask

  // Link resets

  // First BC in which a link delivers hits again
  function automatic int open_bc_of(int k);
    return model.link[k].next_open != NEVER ? model.link[k].next_open : model.link[k].open_bc;
  endfunction

  // Wait until every link delivers hits
  task automatic wait_links_open();
    int last;
    last = 0;
    for (int k = 0; k < LINKS; k++) if (open_bc_of(k) > last) last = open_bc_of(k);
    if (last < NEVER) wait_until(last + 2);
  endtask

  // Send hits in the word pairs read in BC close_bc, and accept that BC's entry.
  // The CONTROL write holds the links in reset from the first core cycle of close_bc, and a link
  // in reset delivers no hits, so the entry must hold none from these links (specification,
  // sections Control downlink, Hit links and Resets).
  function automatic void probe_reset_read(bit [3:0] links, int close_bc);
    for (int k = 0; k < LINKS; k++) begin
      int n;
      if (!links[k]) continue;
      n = close_bc - model.link[k].latency;
      if (model.link[k].next_open != NEVER || model.link[k].open_bc >= close_bc - 2 || n <= model.link[k].fe_now + 1) begin
        fail($sformatf("hits for the first BC of the reset of link %0d could not be planned", k));
        continue;
      end
      probe_fe[k] = n;
      probe_pair[k] = 12'($urandom_range(4095, 1));
    end
    l1a_at(close_bc + int'(model.l1_latency[8:0]));
    probe_accept_bc.push_back(close_bc + int'(model.l1_latency[8:0]));
  endfunction

  // Require every probed entry to be read out whole and compared
  task automatic expect_probe_events(int limit);
    int last;
    last = bc_now + limit;
    foreach (probe_accept_bc[i]) begin
      ptt_accept found;
      found = null;
      wait_until(probe_accept_bc[i]);
      foreach (model.accepts[j]) if (model.accepts[j].bc == probe_accept_bc[i]) found = model.accepts[j];
      if (found == null) begin
        fail($sformatf("no L1 accept recorded in BC %0d for the first BC of a link reset", probe_accept_bc[i]));
        continue;
      end
      while (found.state == 0 && bc_now < last) @(tick_done);
      if (found.state != 1 || found.stale)
        fail($sformatf("entry of BC %0d, the first BC of a link reset, was not read out whole", found.first));
    end
    progress($sformatf("%0d entries of first link-reset BCs read out", probe_accept_bc.size()));
    probe_accept_bc.delete();
  endtask

  // Hold links in reset and release them; move gives each a new clock phase, random when phase is negative
  task automatic link_reset(bit [3:0] links, bit move, real phase, bit access_after, bit read_control);
    link_hold(links, move, phase, read_control);
    link_release(links, access_after);
  endtask

  task automatic link_hold(bit [3:0] links, bit move, real phase, bit read_control);
    int start;
    int close_bc;
    bit [15:0] value;
    // set the bits
    start = packet_start(0);
    close_bc = start + 33;
    for (int k = 0; k < LINKS; k++) if (links[k]) model.plan_link_reset(k, close_bc);
    if (probe_reset_start) probe_reset_read(links, close_bc);
    control_shadow |= links;
    put_frame(start, 32, packet_bits(1, REG_CONTROL, {12'h000, control_shadow}));
    wait_until(close_bc);
    progress($sformatf("LNK_RESET 0x%h set", links));

    // move the link clocks while the links are held
    if (move) begin
      for (int k = 0; k < LINKS; k++) if (links[k]) set_link_phase(k, phase < 0.0 ? random_real(0.0, bc_period) : phase);
      wait_bc(2);
    end
    for (int k = 0; k < LINKS; k++) if (links[k]) fe_resync[k] = 1;
    if (read_control) begin
      read_reg(REG_CONTROL, value);
      if (value != {12'h000, control_shadow}) fail($sformatf("CONTROL reads 0x%04h while links are held", value));
    end
  endtask

  task automatic link_release(bit [3:0] links, bit access_after);
    int start;
    int end_bc;
    bit [15:0] value;
    // release where the marker offset is clear of the 4-BC rule
    start = packet_start(0) + $urandom_range(15, 0);
    while (model.marker_offset(start + 33) < 6 || model.marker_offset(start + 33) > 15) start++;
    end_bc = start + 33;
    for (int k = 0; k < LINKS; k++) if (links[k]) void'(model.plan_link_release(k, end_bc));
    control_shadow &= ~links;
    put_frame(start, 32, packet_bits(1, REG_CONTROL, {12'h000, control_shadow}));
    wait_until(end_bc);
    progress($sformatf("LNK_RESET 0x%h cleared, marker %0d BC later", links, model.marker_offset(end_bc)));
    if (access_after) begin
      read_reg(REG_STATUS, value);
      progress($sformatf("first access after the link reset read STATUS 0x%04h", value));
    end
  endtask

  // Configuration helpers

  // Random map word with the valid bit and band 0xFF at the given rates
  function automatic bit [15:0] random_map_word(int invalid_per_mille, int blank_per_mille);
    bit [15:0] word;
    word = 0;
    word[7:0] = $urandom_range(253, 0);
    word[11:8] = $urandom_range(15, 0);
    word[12] = $urandom_range(999, 0) >= invalid_per_mille;
    if ($urandom_range(999, 0) < blank_per_mille) word[7:0] = 8'hFF;
    return word;
  endfunction

  // Load map entries from MAP_ADDR onward
  task automatic load_map(int first, int count, int invalid_per_mille, int blank_per_mille);
    write_reg(REG_MAP_ADDR, first[15:0]);
    for (int t = first; t < first + count; t++) write_reg(REG_MAP_DATA, random_map_word(invalid_per_mille, blank_per_mille));
    progress($sformatf("map entries %0d to %0d loaded", first, first + count - 1));
  endtask

  // Enable a random share of a range of towers, and aim tracks at them
  task automatic enable_towers(int first, int count, int per_mille);
    bit [15:0] word[11];
    foreach (word[r]) word[r] = 0;
    tower_pool.delete();
    for (int t = first; t < first + count; t++) begin
      if ($urandom_range(999, 0) < per_mille) begin
        word[t / 16][t % 16] = 1;
        tower_pool.push_back(t);
      end
    end
    for (int r = 0; r < 11; r++) if (word[r] != model.tower_en[r]) write_reg(REG_TOWER_EN + r[6:0], word[r]);
    progress($sformatf("%0d towers enabled", tower_pool.size()));
  endtask

  // Deskew settings

  task automatic set_delay(int p, int value, bit mask);
    write_reg(REG_DESKEW + p[6:0], {mask, 9'd0, value[5:0]});
  endtask

  task automatic random_deskew(int low, int high, int mask_per_mille);
    for (int p = 0; p < PADS; p++) set_delay(p, $urandom_range(high, low), $urandom_range(999, 0) < mask_per_mille);
    progress($sformatf("deskew set to random delays %0d to %0d", low, high));
  endtask

  task automatic uniform_deskew(int value);
    for (int p = 0; p < PADS; p++) set_delay(p, value, 0);
    progress($sformatf("deskew set to %0d on every pad", value));
  endtask

  // Pick RD_BCID per link for a fill of 3 to 5, from the fill seen at the current setting
  task automatic choose_rd_bcid(output bit [15:0] value);
    bit [15:0] fill;
    int transport;
    int latency;
    read_reg(REG_LNK_FILL, fill);
    for (int k = 0; k < LINKS; k++) begin
      model.note_fill(k, fill[4 * k +: 4]);
      transport = model.link[k].transport;
      latency = transport + $urandom_range(5, 3);
      if (latency < 5) latency = 5;
      if (latency > 15) latency = 15;
      value[4 * k +: 4] = latency;
    end
    progress($sformatf("LNK_FILL 0x%04h at RD_BCID 0x%04h, RD_BCID 0x%04h chosen", fill, model.rd_bcid, value));
  endtask

  // Realign all links at a chosen RD_BCID
  task automatic realign_links();
    bit [15:0] value;
    choose_rd_bcid(value);
    write_reg(REG_RD_BCID, value);
    link_reset(4'hF, 0, 0.0, 0, 0);
  endtask

  // Hit planning

  // Plan hits in a number of layers of one logical pad
  function automatic void plan_quad(int quad, int logical, int s, int layers);
    int order[4];
    int spare;
    // shuffle the layers
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      j = $urandom_range(i, 0);
      spare = order[i];
      order[i] = order[j];
      order[j] = spare;
    end
    for (int i = 0; i < layers; i++) void'(model.plan_skewed_hit(pad_of(quad, order[i], logical), s + (spread_thirds > 0 ? $urandom_range(spread_thirds, 0) : 0)));
  endfunction

  // Plan an inner and an outer coincidence near deskewed time s
  function automatic void plan_track(int tower, int s);
    int offset;
    int inner_layers;
    int outer_layers;
    offset = $urandom_range(2, 0) - 1;
    if ($urandom_range(999, 0) < far_pair_per_mille) offset = $urandom_range(1, 0) ? 2 : -2;
    inner_layers = $urandom_range(1, 0) ? 4 : 3;
    outer_layers = $urandom_range(1, 0) ? 4 : 3;
    if ($urandom_range(999, 0) < thin_per_mille) inner_layers = 2;
    if ($urandom_range(999, 0) < thin_per_mille) outer_layers = 2;
    plan_quad(0, tower / 8, s, inner_layers);
    plan_quad(1, outer_of(tower), s + offset, outer_layers);
  endfunction

  // Plan random tracks and L1 accepts ahead of time
  function automatic void generate_traffic();
    int tower;
    if (track_per_mille > 0 && $urandom_range(999, 0) < track_per_mille) begin
      tower = tower_pool.size() > 0 && $urandom_range(9, 0) > 0 ? tower_pool[$urandom_range(tower_pool.size() - 1, 0)]
                                                                 : $urandom_range(TOWERS - 1, 0);
      if (!near_probe(bc_now + 36)) plan_track(tower, 3 * (bc_now + 36) + $urandom_range(2, 0));
    end
    if (l1a_per_mille > 0 && $urandom_range(999, 0) < l1a_per_mille && !slip_hold) l1a_at(bc_now + 2);
    if (cover_injected) foreach (injected[i]) if (injected[i] + int'(model.l1_latency[8:0]) == bc_now + 2) l1a_at(bc_now + 2);
  endfunction

  // Fire one tower with all eight layers at deskewed time s
  function automatic void fire_tower(int tower, int s, int s_outer);
    for (int q = 0; q < 4; q++) void'(model.plan_skewed_hit(pad_of(0, q, tower / 8), s));
    for (int q = 0; q < 4; q++) void'(model.plan_skewed_hit(pad_of(1, q, outer_of(tower)), s_outer));
  endfunction

  // Wait until every accept is read out or the readout has been idle for a while, then count the rest as lost
  task automatic drain_readout(int limit);
    int last;
    last = bc_now + limit;
    while (bc_now < last && (model.unresolved_accepts() > 0 || !model.readout_idle())) begin
      if (model.readout_idle() && bc_now - model.last_busy_bc > 100 && bc_now - model.last_accept_bc > 100) break;
      @(tick_done);
    end
    wait_bc(20);
    model.settle();
  endtask

  // Read a register and compare it with a fixed value
  task automatic expect_register(bit [6:0] addr, bit [15:0] wanted, string what);
    bit [15:0] value;
    read_reg(addr, value);
    if (value != wanted) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, addr, value, wanted));
  endtask

  // Require SEU_COUNT 0; no upset is ever injected, so a write must never count as one
  task automatic expect_no_upsets(string after);
    expect_register(REG_SEU_COUNT, 16'h0000, $sformatf("SEU_COUNT after %s", after));
  endtask

  // Compare LBUF_PARITY with the model, which must be certain of it
  task automatic expect_parity_count(string when);
    bit [15:0] value;
    bit [15:0] wanted;
    bit [15:0] care;
    read_reg(REG_LBUF_PARITY, value);
    model.register_value(REG_LBUF_PARITY, bc_now, wanted, care);
    progress($sformatf("LBUF_PARITY 0x%04h %s, model 0x%04h", value, when, wanted));
    if (care != 16'hFFFF) fail($sformatf("LBUF_PARITY %s cannot be predicted", when));
    else if (value != wanted) fail($sformatf("LBUF_PARITY %s reads 0x%04h, expected 0x%04h", when, value, wanted));
  endtask

  // Link and test-mode steps

  // Realign link k at a latency of 16 BC, so that its marker waits at the head while more than 8 entries arrive
  task automatic overflow_link(int k);
    bit [15:0] value;
    int marker_read;
    // set its RD_BCID nibble to 0 and reset it
    progress($sformatf("link %0d realigned at a latency of 16 BC to overflow its FIFO", k));
    value = model.rd_bcid;
    value[4 * k +: 4] = 4'h0;
    write_reg(REG_RD_BCID, value);
    link_reset(4'b0001 << k, 0, 0.0, 0, 0);

    // the flag is set by the time the marker is read
    marker_read = model.link[k].next_marker_read;
    wait_until(marker_read + 2);
    read_reg(REG_STATUS, value);
    progress($sformatf("STATUS 0x%04h after the marker of link %0d was read", value, k));
    if (!value[k]) fail($sformatf("link %0d held its marker 16 BC without flagging an overflow", k));
  endtask

  // Overflow the FIFO of link k and follow its flag through a reset of the link
  // Only the reset clears the flag, so a write of 1 to STATUS bits 3:0 must leave it set.
  task automatic overflow_through_reset(int k);
    bit [15:0] value;
    bit [15:0] aligned;
    int latency;
    // raise its RD_BCID nibble by 10 and realign it
    aligned = model.rd_bcid;
    latency = aligned[4 * k +: 4] + 10;
    if (latency > 15) latency = 15;
    value = aligned;
    value[4 * k +: 4] = latency;
    progress($sformatf("link %0d realigned at a latency of %0d BC to overflow its FIFO", k, latency));
    write_reg(REG_RD_BCID, value);
    link_reset(4'b0001 << k, 0, 0.0, 0, 0);
    wait_until(model.link[k].next_marker_read + 2);

    // read it set, and still set after a write of 1
    read_reg(REG_STATUS, value);
    progress($sformatf("STATUS 0x%04h with the FIFO of link %0d overflowed", value, k));
    if (!value[k]) fail($sformatf("link %0d held its marker %0d BC without flagging an overflow", k, latency));
    write_reg(REG_STATUS, 16'h000F);
    read_reg(REG_STATUS, value);
    progress($sformatf("STATUS 0x%04h after a write of 1 to bits 3:0", value));
    if (!value[k]) fail($sformatf("STATUS 0x%04h: a write of 1 to bits 3:0 cleared the overflow flag of link %0d", value, k));

    // read it clear while held and after realigning at the old latency
    link_hold(4'b0001 << k, 0, 0.0, 0);
    read_reg(REG_STATUS, value);
    progress($sformatf("STATUS 0x%04h while link %0d is held in reset", value, k));
    if (value[k]) fail($sformatf("STATUS 0x%04h while link %0d is held in reset: its overflow flag is still set", value, k));
    write_reg(REG_RD_BCID, aligned);
    link_release(4'b0001 << k, 0);
    wait_links_open();
    read_reg(REG_STATUS, value);
    progress($sformatf("STATUS 0x%04h after link %0d realigned at a latency of %0d BC", value, k, aligned[4 * k +: 4]));
    if (value[k]) fail($sformatf("STATUS 0x%04h after the reset of link %0d: its overflow flag is still set", value, k));
  endtask

  // Run every register from bc_clk for a number of BC with scan_en low, then compare the four links.
  // The specification gives no result for test mode, but links that share their clock phase, settings
  // and input must leave it alike. The trigger output and STATUS go unpredicted until the next rst_n.
  task automatic test_mode_spell(int length);
    bit [15:0] status;
    bit [15:0] fill;
    // stop checking what test mode leaves undefined
    trigger_unchecked = 1;
    readout_unchecked = 1;
    model.status_unknown = 1;
    progress($sformatf("test mode for %0d BC with scan_en low", length));

    // raise and drop test_mode away from the clock edges
    @(tick_done);
    #(3.0);
    test_mode = 1;
    wait_bc(length);
    #(3.0);
    test_mode = 0;

    // read the link state once the readout has settled
    wait_bc(8);
    readout_unchecked = 0;
    read_reg(REG_STATUS, status);
    read_reg(REG_LNK_FILL, fill);
    progress($sformatf("after test mode STATUS 0x%04h, LNK_FILL 0x%04h", status, fill));
    for (int k = 1; k < LINKS; k++) begin
      if ({status[12 + k], status[4 + k], status[k], fill[4 * k +: 4]} != {status[12], status[4], status[0], fill[3:0]})
        fail($sformatf("link %0d left test mode unlike link 0: STATUS 0x%04h, LNK_FILL 0x%04h", k, status, fill));
    end
  endtask

  // Deskew mask steps

  // Plan a tower's coincidence in which pad p, read in BC m at the largest delay, is the third of its four layers
  function automatic bit plan_third_layer(int tower, int p, int m);
    int quad;
    int own_logical;
    int other_logical;
    int skipped;
    int s;
    int planned;
    quad = p / 24;
    own_logical = quad == 0 ? tower / 8 : outer_of(tower);
    other_logical = quad == 0 ? outer_of(tower) : tower / 8;
    s = 3 * m + DESKEW_TAPS;
    planned = model.plan_read_hit(p, m);

    // two more layers of its logical pad and all four of the other quadruplet
    skipped = (p / 6 % 4 + 1 + $urandom_range(2, 0)) % 4;
    for (int q = 0; q < 4; q++) begin
      int own;
      int other;
      own = pad_of(quad, q, own_logical);
      other = pad_of(1 - quad, q, other_logical);
      if (own != p && q != skipped && model.plan_skewed_hit(own, s) == s) planned++;
      if (model.plan_skewed_hit(other, s) == s) planned++;
    end
    return planned == 7;
  endfunction

  // Mask each pad at the largest delay, read hits on it, and clear the mask while they are still in its delay line.
  // A hit read while its pad is masked does not exist, so it must stay hidden; the same coincidence read after
  // the clearing fires.
  task automatic mask_release();
    int counted;
    counted = candidates_nonempty;
    progress("hits read on a masked pad stay hidden once the mask is cleared");
    for (int p = 0; p < PADS; p++) begin
      int quad;
      int logical;
      int tower;
      int start;
      int cleared;
      int towers[$];
      // pick a tower through pad p
      towers.delete();
      quad = p / 24;
      logical = 4 * (p % 6) + p / 6 % 4 - $urandom_range(3, 0);
      if (logical < 0) logical = 0;
      if (logical > LOGICAL_PADS - 1) logical = LOGICAL_PADS - 1;
      for (int t = 0; t < TOWERS; t++) if ((quad == 0 ? t / 8 : outer_of(t)) == logical) towers.push_back(t);
      tower = towers[$urandom_range(towers.size() - 1, 0)];

      // mask it at the largest delay
      set_delay(p, DESKEW_TAPS, 1);

      // clear the mask, with coincidences read 2 to 10 BC before and 2 BC after
      start = packet_start(0);
      cleared = start + 33;
      if (!plan_third_layer(tower, p, cleared - 2 - $urandom_range(8, 0)) || !plan_third_layer(tower, p, cleared + 2))
        fail($sformatf("coincidences around the mask of pad %0d could not be planned", p));
      put_frame(start, 32, packet_bits(1, REG_DESKEW + p[6:0], 16'(DESKEW_TAPS)));
      wait_until(cleared);
      if (p % 12 == 11) progress($sformatf("masks of pads %0d to %0d cleared", p - 11, p));
    end

    // one candidate for each pad, from the coincidences after the clearing
    wait_bc(30);
    if (candidates_nonempty - counted < PADS)
      fail($sformatf("%0d candidates around the mask clearings, expected one for each of the %0d pads", candidates_nonempty - counted, PADS));
  endtask

  // BC phase slips

  function automatic string direction_name(bit late);
    if (late) return "late";
    return "early";
  endfunction

  // Slip of a direction in BC bc
  function automatic bit slipped(int bc, bit late);
    foreach (slip_bc[i]) if (slip_bc[i] == bc && slip_late[i] == late) return 1;
    return 0;
  endfunction

  // Direction of the next slip
  // The net shift stays within one core cycle, which the FIFO fill margin of RD_BCID absorbs.
  function automatic bit slip_direction();
    bit late;
    late = slip_net < 0 ? 1'b1 : slip_net > 0 ? 1'b0 : 1'($urandom_range(1, 0));
    slip_net += late ? 1 : -1;
    return late;
  endfunction

  // Quiet downlink and readout
  function automatic bit slip_quiet(int span);
    if (!model.readout_idle() || model.unresolved_accepts() > 0 || downlink_free > bc_now) return 0;
    for (int b = bc_now + 1; b <= bc_now + span; b++) if (plan_tag[wrap(b, HISTORY)] == b && plan_nibble[wrap(b, HISTORY)] != 0) return 0;
    if (cover_injected) foreach (injected[i]) if (in_range(injected[i] + int'(model.l1_latency[8:0]) - bc_now, -2, span)) return 0;
    return 1;
  endfunction

  // Plan a slip in BC bc
  function automatic void plan_slip(int bc, bit late);
    slip_bc.push_back(bc);
    slip_late.push_back(late);
    model.slip(bc, late);
    progress($sformatf("slip %0d planned: the bc_clk edge of BC %0d comes a core cycle %s, BC %0d has %0d core cycles",
                       slip_bc.size(), bc, direction_name(late), bc, late ? 4 : 2));
  endfunction

  // Tracks kept off veto checks
  function automatic bit near_probe(int n);
    foreach (probe_fired[i]) if (n >= probe_fired[i] - 3 && n <= probe_fired[i] + 3) return 1;
    return 0;
  endfunction

  // Deskewed time of a planned hit
  function automatic int planned_third(int p, int s);
    return 3 * ((s - int'(model.delay[p]) + 2) / 3) + int'(model.delay[p]);
  endfunction

  // Winner when tower t alone is hit in deskewed BC n
  // The neighbouring logical pads share pads with the tower's and can fire too.
  function automatic int probe_winner(int t, int n);
    int fire_time[2][LOGICAL_PADS];
    for (int quad = 0; quad < 2; quad++) begin
      int own;
      own = quad == 0 ? t / 8 : outer_of(t);
      for (int j = 0; j < LOGICAL_PADS; j++) begin
        int layers;
        layers = 0;
        fire_time[quad][j] = NEVER;
        for (int q = 0; q < 4; q++) begin
          if (pad_of(quad, q, j) != pad_of(quad, q, own)) continue;
          layers++;
          if (planned_third(pad_of(quad, q, own), 3 * n) < fire_time[quad][j]) fire_time[quad][j] = planned_third(pad_of(quad, q, own), 3 * n);
        end
        if (layers < 3) fire_time[quad][j] = NEVER;
      end
    end
    for (int tower = 0; tower < TOWERS; tower++) begin
      int inner;
      int outer;
      inner = fire_time[0][tower / 8];
      outer = fire_time[1][outer_of(tower)];
      if (model.tower_en[tower / 16][tower % 16] && inner != NEVER && outer != NEVER && inner - outer <= 1 && outer - inner <= 1)
        return tower;
    end
    return NO_TOWER;
  endfunction

  // Fire a tower in deskewed BC n for a veto check in the slot of deskewed BC checked
  // Its pads are unmasked and the winner has a valid map entry, so that release 2.1 sends a candidate.
  function automatic void plan_probe(int n, int checked, int bc, bit late);
    int towers[$];
    int chosen;
    int planned;
    towers.delete();
    for (int t = 0; t < TOWERS; t++) begin
      int winner;
      bit usable;
      usable = 1;
      for (int quad = 0; quad < 2; quad++)
        for (int q = 0; q < 4; q++)
          if (model.pad_mask[pad_of(quad, q, quad == 0 ? t / 8 : outer_of(t))]) usable = 0;
      winner = probe_winner(t, n);
      if (!usable || winner == NO_TOWER) continue;
      if (model.map_known[winner] && model.map_word[winner][12] && model.map_word[winner][7:0] != 8'hFF) towers.push_back(t);
    end
    if (towers.size() == 0) begin
      fail($sformatf("no tower can carry the veto check in deskewed BC %0d", n));
      return;
    end
    chosen = towers[$urandom_range(towers.size() - 1, 0)];
    planned = 0;
    for (int q = 0; q < 4; q++) if (model.plan_skewed_hit(pad_of(0, q, chosen / 8), 3 * n) >= 0) planned++;
    for (int q = 0; q < 4; q++) if (model.plan_skewed_hit(pad_of(1, q, outer_of(chosen)), 3 * n) >= 0) planned++;
    if (planned != 8) fail($sformatf("veto check in deskewed BC %0d: %0d of 8 hits planned", n, planned));
    probe_bc.push_back(checked);
    probe_fired.push_back(n);
    probe_slip.push_back(bc);
    probe_late.push_back(late);
    probe_vetoed.push_back(checked < bc + VETO_FIRST + VETO_BC);
    probe_tower.push_back(chosen);
    progress($sformatf("veto check: tower %0d fired in deskewed BC %0d, where tower %0d wins, for %s the %s slip in BC %0d",
                       chosen, n, probe_winner(chosen, n), probe_place(checked, bc), direction_name(late), bc));
  endfunction

  function automatic string probe_place(int n, int bc);
    if (n == bc + VETO_FIRST) return "the first BC vetoed after";
    if (n == bc + VETO_FIRST + VETO_BC - 1) return "the last BC vetoed after";
    return "the first BC after the veto of";
  endfunction

  // Veto check result
  function automatic void check_probe(int n, bit [11:0] seen);
    foreach (probe_bc[i]) begin
      if (probe_bc[i] != n) continue;
      progress($sformatf("veto check in %s the %s slip in BC %0d: slot of deskewed BC %0d sends %03h, release 2.1 would send %03h",
                         probe_place(n, probe_slip[i]), direction_name(probe_late[i]), probe_slip[i], n, seen,
                         model.candidate_unvetoed[wrap(probe_fired[i], HISTORY)]));
      if (model.candidate_unvetoed[wrap(probe_fired[i], HISTORY)] == NO_CANDIDATE)
        fail($sformatf("veto check in deskewed BC %0d not made: tower %0d gives no candidate even without the veto", n, probe_tower[i]));
      else if (probe_vetoed[i] && seen != NO_CANDIDATE)
        fail($sformatf("deskewed BC %0d sends %03h, and is not vetoed after the slip in BC %0d", n, seen, probe_slip[i]));
      else if (!probe_vetoed[i] && seen == NO_CANDIDATE)
        fail($sformatf("deskewed BC %0d sends no candidate, and is still vetoed after the slip in BC %0d", n, probe_slip[i]));
      else if (n == probe_slip[i] + VETO_FIRST)
        probes_checked[probe_late[i]]++;
      else
        ends_checked[probe_vetoed[i]]++;
    end
  endfunction

  // One slip, or a pair within one veto, with a veto check at offset probe
  // The RTL repeats or drops the downlink nibble of a slip and loses a readout byte, so accepts and
  // frames wait for an idle readout and stop until three BC after the last slip; tracks go on.
  task automatic slip_once(int probe, bit pair);
    int lead;
    int first;
    int last;
    int probed;
    lead = probe != NO_PROBE ? 44 : 6;
    slip_hold = 1;
    hold_start = bc_now;
    progress("downlink held back for a slip until the readout is idle");
    while (!slip_quiet(lead + (pair ? 18 : 0) + 4) && bc_now < hold_start + SLIP_WAIT) @(tick_done);
    if (bc_now >= hold_start + SLIP_WAIT) fail($sformatf("readout still busy %0d BC after the downlink was held back for a slip", SLIP_WAIT));
    first = bc_now + lead;
    last = first;
    plan_slip(first, slip_direction());
    // After an early slip no winner is loaded in BC S, so release 2.1's first cand_tower load
    // after the flag takes the winner of deskewed BC S-4 once more
    probed = first + probe;
    if (probe != NO_PROBE) begin
      paused_noise = model.noise_per_mille;
      model.noise_per_mille = 0;
      plan_probe(probe == VETO_FIRST && !slip_late[$] ? probed - 1 : probed, probed, first, slip_late[$]);
    end
    if (pair) begin
      last = first + $urandom_range(14, 4);
      plan_slip(last, slip_direction());
      progress($sformatf("second phase error %0d BC after the first, within its veto", last - first));
    end
    progress($sformatf("readout idle after %0d BC, downlink held back until BC %0d", bc_now - hold_start, last + 3));
    wait_until(last + 3);
    slip_hold = 0;
    held_back_bc += bc_now - hold_start;
    progress("downlink free again");
    cover_slip_entries(first);
    if (pair) cover_slip_entries(last);
    if (probe != NO_PROBE) begin
      wait_until(probed + 1);
      model.noise_per_mille = paused_noise;
    end
  endtask

  // Accepts on the entries a slip moves
  function automatic void cover_slip_entries(int bc);
    int latency;
    latency = int'(model.l1_latency[8:0]);
    for (int n = bc - 6; n <= bc - 4; n++) begin
      if (n + latency <= bc_now + 1) continue;
      l1a_at(n + latency);
    end
  endfunction

  // Veto check of slip i
  // The first two check the first vetoed load, the fourth the last and the fifth the first free one;
  // the third is the pair.
  function automatic int probe_offset(int i);
    if (!veto_probe_wanted) return NO_PROBE;
    case (i)
      0, 1: return VETO_FIRST;
      3: return VETO_FIRST + VETO_BC - 1;
      4: return VETO_FIRST + VETO_BC;
      default: return NO_PROBE;
    endcase
  endfunction

  // Slips at random BCs, then a BCR
  task automatic run_slips(int first, int last);
    int target[$];
    int done;
    if (slips_wanted == 0) return;
    for (int i = 0; i < slips_wanted; i++) target.push_back($urandom_range(last, first));
    target.sort();
    progress($sformatf("%0d slips aimed at BC %0d to %0d", slips_wanted, first, last));
    done = 0;
    for (int i = 0; done < slips_wanted; i++) begin
      bit pair;
      pair = slip_pair_wanted && i == 2 && slips_wanted - done >= 2;
      wait_until(target[done]);
      slip_once(probe_offset(i), pair);
      done += pair ? 2 : 1;
    end
    begin
      int bcr;
      while (slip_hold) @(tick_done);
      bcr = packet_start(0);
      plan_set(bcr, 4'b0010);
      downlink_free = bcr + 1;
      wait_until(bcr + 1);
      progress($sformatf("BCR in BC %0d after the last slip", bcr));
    end
  endtask

  // Tests

  task automatic test_workload();
    bit [15:0] value;
    int length;
    // bring up with random deskew, a full map and most towers enabled
    length = 8000;
    power_on();
    wait_links_open();
    realign_links();
    random_deskew(0, DESKEW_TAPS, 40);
    load_map(0, TOWERS, 60, 30);
    enable_towers(0, TOWERS, 700);
    write_reg(REG_L1_LATENCY, $urandom_range(400, 40));
    write_reg(REG_L1_WINDOW, $urandom_range(3, 0));
    expect_no_upsets("the bring-up writes");
    wait_links_open();
    progress("links aligned, sustained traffic starts");

    // keep the readout about half busy
    track_per_mille = 500;
    far_pair_per_mille = 100;
    thin_per_mille = 100;
    spread_thirds = 1;
    model.noise_per_mille = 4;
    l1a_per_mille = 500 / (17 + 16 * model.l1_window);
    cover_injected = 1;
    traffic_on = 1;
    measure_throughput = 1;
    fork
      run_slips(bc_now + 100, bc_now + length - 500);
    join_none

    // sustained traffic with a register access every 250 BC
    for (int step = 0; step < length / 250; step++) begin
      case (step % 4)
        0: read_reg(REG_STATUS, value);
        1: read_reg(REG_DESKEW + $urandom_range(PADS - 1, 0), value);
        2: begin
          int tower;
          tower = tower_pool[$urandom_range(tower_pool.size() - 1, 0)];
          write_reg(REG_MAP_ADDR, tower[15:0]);
          write_reg(REG_MAP_DATA, random_map_word(60, 30));
        end
        default: read_reg(REG_TOWER_EN + $urandom_range(10, 0), value);
      endcase
      wait_until(bc_now + 250 - 66);
      if (step % 8 == 7) progress($sformatf("%0d candidates checked, %0d events read out", model.candidates_checked, model.events_seen));
    end

    // drain and report
    traffic_on = 0;
    measure_throughput = 0;
    wait_bc(60);
    drain_readout(3000);
    expect_register(REG_L1_OVERFLOW, 16'h0000, "no L1 accept lost at this rate");
    if (injected.size() > 0) begin
      progress($sformatf("%0d events read injected entries", model.injected_read));
      if (model.injected_read == 0) fail("no event read an injected entry");
    end
    expect_no_upsets("the map writes in traffic");
    read_reg(REG_STATUS, value);
    $display("FIGURE core_cycles_per_bc %.4f", slots_measured > 1 ? (last_measured_rise - first_measured_rise) / core_period / (slots_measured - 1) : 0.0);
    $display("FIGURE missed_bc %0d", missed_bc);
  endtask

  task automatic test_latency(int value);
    int towers[6];
    power_on();
    if (value != 0) uniform_deskew(value);
    else expect_register(REG_DESKEW + 17, 16'h0000, "deskew reset value");

    // map and enable six towers across the range
    towers = '{3, 21, 60, 99, 130, 167};
    foreach (towers[i]) begin
      bit [15:0] word;
      word = random_map_word(0, 0);
      word[7:0] = $urandom_range(200, 0);
      write_reg(REG_MAP_ADDR, towers[i][15:0]);
      write_reg(REG_MAP_DATA, word);
    end
    tower_pool.delete();
    foreach (towers[i]) tower_pool.push_back(towers[i]);
    for (int r = 0; r < 11; r++) begin
      bit [15:0] word;
      word = 0;
      foreach (towers[i]) if (towers[i] / 16 == r) word[towers[i] % 16] = 1;
      if (word != 0) write_reg(REG_TOWER_EN + r[6:0], word);
    end
    expect_no_upsets("the deskew, map and tower writes");
    wait_links_open();

    // fire one of them every nine BC in each third
    progress($sformatf("isolated candidates at deskew %0d", value));
    measure_latency = 1;
    for (int i = 0; i < 48; i++) begin
      fire_tower(towers[i % 6], 3 * (bc_now + 40) + i % 3, 3 * (bc_now + 40) + i % 3);
      wait_bc(9);
    end

    // report the worst latency
    wait_bc(60);
    measure_latency = 0;
    if (latency_count == 0) fail("no candidate was measured");
    if (latency_worst > 15) fail($sformatf("candidate latency %0d core cycles exceeds 15", latency_worst));
    progress($sformatf("%0d candidates measured", latency_count));
    if (latency_count > 0) $display("FIGURE candidate_latency_cycles %0d", latency_worst);
  endtask

  task automatic test_config();
    bit [15:0] value;
    bit [15:0] written;
    int start;
    power_on();
    wait_links_open();

    // read-only and reserved bits
    progress("identity, control and status registers");
    expect_register(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
    write_reg(REG_CHIP_ID, 16'h1234);
    expect_register(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID after a write");
    write_reg(REG_CONTROL, 16'hFFF0);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL reserved bits");
    read_reg(REG_STATUS, value);
    write_reg(REG_STATUS, 16'h0000);
    read_reg(REG_STATUS, value);
    read_reg(REG_LNK_FILL, value);
    for (int k = 0; k < LINKS; k++)
      if (value[4 * k +: 4] < 1 || value[4 * k +: 4] > 7) fail($sformatf("LNK_FILL of link %0d is %0d after alignment", k, value[4 * k +: 4]));
    written = value;
    write_reg(REG_LNK_FILL, 16'h0000);
    read_reg(REG_LNK_FILL, value);
    for (int k = 0; k < LINKS; k++)
      if (value[4 * k +: 4] + 1 < written[4 * k +: 4] || value[4 * k +: 4] > written[4 * k +: 4] + 1)
        fail($sformatf("LNK_FILL of link %0d moved from %0d to %0d after a write", k, written[4 * k +: 4], value[4 * k +: 4]));

    // read-write registers
    progress("read-write registers");
    written = $urandom_range(65535, 0);
    write_reg(REG_RD_BCID, written);
    expect_register(REG_RD_BCID, written, "RD_BCID");
    write_reg(REG_RD_BCID, 16'h8888);
    for (int i = 0; i < 3; i++) begin
      int latency;
      latency = i == 0 ? 10 : i == 1 ? 480 : $urandom_range(479, 11);
      write_reg(REG_L1_LATENCY, 16'hFE00 | latency[15:0]);
      expect_register(REG_L1_LATENCY, latency[15:0], "L1_LATENCY");
    end
    write_reg(REG_L1_WINDOW, 16'hFFFE);
    expect_register(REG_L1_WINDOW, 16'h0002, "L1_WINDOW");
    write_reg(REG_L1_WINDOW, 16'h0000);
    expect_register(REG_SEU_COUNT, 16'h0000, "SEU_COUNT");
    write_reg(REG_SEU_COUNT, 16'hFFFF);
    expect_register(REG_SEU_COUNT, 16'h0000, "SEU_COUNT after a write");
    expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW");
    write_reg(REG_L1_OVERFLOW, 16'hFFFF);
    expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after a write");
    expect_register(REG_L1ID, 16'h0000, "L1ID before any accept");
    expect_register(REG_LBUF_PARITY, 16'h0000, "LBUF_PARITY");
    write_reg(REG_LBUF_PARITY, 16'hFFFF);
    expect_register(REG_LBUF_PARITY, 16'h0000, "LBUF_PARITY after a write");
    for (int r = 0; r < 11; r++) begin
      written = $urandom_range(65535, 0);
      write_reg(REG_TOWER_EN + r[6:0], written);
      expect_register(REG_TOWER_EN + r[6:0], r == 10 ? written & 16'h00FF : written, "TOWER_EN");
    end

    // map address and data
    progress("map access");
    write_reg(REG_MAP_ADDR, 16'hFF40);
    expect_register(REG_MAP_ADDR, 16'h0040, "MAP_ADDR");
    for (int i = 0; i < 3; i++) write_reg(REG_MAP_DATA, random_map_word(300, 100));
    expect_register(REG_MAP_ADDR, 16'h0043, "MAP_ADDR after three writes");
    write_reg(REG_MAP_ADDR, 16'h0040);
    for (int i = 0; i < 3; i++) read_reg(REG_MAP_DATA, value);
    expect_register(REG_MAP_ADDR, 16'h0043, "MAP_ADDR after three reads");
    write_reg(REG_MAP_ADDR, 16'h00FF);
    write_reg(REG_MAP_DATA, 16'h1ABC);
    expect_register(REG_MAP_ADDR, 16'h0000, "MAP_ADDR wrap");
    write_reg(REG_MAP_ADDR, 16'h00FF);
    expect_register(REG_MAP_DATA, 16'h1ABC, "map entry 0xFF");

    // deskew settings, clamping and mask
    progress("deskew settings");
    for (int i = 0; i < 14; i++) begin
      int p;
      int setting;
      p = $urandom_range(PADS - 1, 0);
      case (i)
        0: setting = DESKEW_TAPS;
        1: setting = DESKEW_TAPS + 1;
        2: setting = 63;
        3, 4, 5: setting = $urandom_range(62, DESKEW_TAPS + 2);
        default: setting = $urandom_range(DESKEW_TAPS - 1, 0);
      endcase
      written = {1'b0, 9'h1FF, 6'd0};
      written[5:0] = setting;
      written[15] = $urandom_range(1, 0);
      write_reg(REG_DESKEW + p[6:0], written);
      expect_register(REG_DESKEW + p[6:0], {written[15], 9'd0, setting > DESKEW_TAPS ? 6'(DESKEW_TAPS) : written[5:0]}, "DESKEW");
    end

    // unlisted addresses
    progress("unlisted addresses");
    for (int i = 0; i < 10; i++) begin
      bit [6:0] addr;
      case ($urandom_range(3, 0))
        0: addr = 7'h0B + $urandom_range(4, 0);
        1: addr = 7'h1B;
        2: addr = 7'h1E + $urandom_range(33, 0);
        default: addr = 7'h70 + $urandom_range(15, 0);
      endcase
      write_reg(addr, $urandom_range(65535, 0));
      expect_register(addr, 16'h0000, "unlisted address");
    end

    // packet errors
    progress("packet errors");
    write_reg(REG_L1_WINDOW, 16'h0001);
    start = packet_start(0);
    put_frame(start, 31, packet_bits(1, REG_L1_WINDOW, 16'h0003));
    wait_until(start + 31);
    expect_register(REG_L1_WINDOW, 16'h0001, "after a 31-BC frame");
    read_reg(REG_STATUS, value);
    if (!value[9]) fail("STATUS packet error not set after a 31-BC frame");
    write_reg(REG_STATUS, 16'h0200);
    read_reg(REG_STATUS, value);
    if (value[9]) fail("STATUS packet error not cleared by writing 1");
    start = packet_start(0);
    put_frame(start, 33, packet_bits(1, REG_L1_WINDOW, 16'h0003));
    wait_until(start + 33);
    expect_register(REG_L1_WINDOW, 16'h0001, "after a 33-BC frame");
    write_reg(REG_STATUS, 16'h0200);
    start = packet_start(0);
    put_frame(start, 32, {1'b1, REG_L1_WINDOW, 8'h10, 16'h0002});
    wait_until(start + 32);
    expect_register(REG_L1_WINDOW, 16'h0001, "after a write with bits 23:16 set");
    write_reg(REG_STATUS, 16'h0200);
    start = packet_start(0);
    put_frame(start, 32, {1'b0, REG_CHIP_ID, 8'h01, 16'h0000});
    wait_until(start + 40);
    if (model.readback_pending) fail("model still waits for a readback");
    read_reg(REG_STATUS, value);
    if (!value[9]) fail("STATUS packet error not set after a read with bits 23:16 set");
    write_reg(REG_STATUS, 16'h03FF);
    write_reg(REG_L1_WINDOW, 16'h0000);

    // deskew delay at the legal limit and beyond it
    progress($sformatf("deskew delay %0d from settings at the limit and beyond it", DESKEW_TAPS));
    write_reg(REG_MAP_ADDR, 16'd99);
    write_reg(REG_MAP_DATA, 16'h1A42);
    for (int r = 0; r < 11; r++) write_reg(REG_TOWER_EN + r[6:0], r == 6 ? 16'h0008 : 16'h0000);
    for (int q = 0; q < 4; q++) begin
      set_delay(pad_of(0, q, 99 / 8), q < 2 ? DESKEW_TAPS : 63, 0);
      set_delay(pad_of(1, q, outer_of(99)), q < 2 ? DESKEW_TAPS + 1 : DESKEW_TAPS, 0);
    end
    for (int i = 0; i < 6; i++) begin
      int m;
      m = bc_now + 30;
      for (int q = 0; q < 4; q++) begin
        void'(model.plan_read_hit(pad_of(0, q, 99 / 8), m));
        void'(model.plan_read_hit(pad_of(1, q, outer_of(99)), m));
      end
      wait_bc(12);
    end
    wait_bc(50);
    if (candidates_nonempty < 6) fail($sformatf("only %0d candidates from the clamped deskew pads", candidates_nonempty));

    // a second read while one is pending is ignored
    progress("readback behind an event, and a second read while one is pending");
    write_reg(REG_L1_WINDOW, 16'h0003);
    write_reg(REG_L1_LATENCY, 16'd40);
    start = packet_start(0);
    l1a_at(start + 17);
    l1a_at(start + 19);
    put_frame(start, 32, packet_bits(0, REG_RD_BCID, 16'h0000));
    put_frame(start + 33, 32, packet_bits(0, REG_CHIP_ID, 16'h0000));
    wait_until(start + 70);
    if (model.readbacks_ignored != 1) fail("model did not see the second read as ignored");
    drain_readout(400);
    if (model.events_seen != 2) fail($sformatf("%0d events read out, expected 2", model.events_seen));
    expect_register(REG_L1ID, 16'h0001, "L1ID after two accepts");
    write_reg(REG_L1ID, 16'h1234);
    expect_register(REG_L1ID, 16'h0001, "L1ID after a write");
    expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after two events");
    expect_no_upsets("every write of the run");
    parity_accepts();
  endtask

  // Accept each injected entry alone, as the first of a two-entry window. An entry injected in the BC
  // after another is the second of that window, and a write to LBUF_PARITY then clears the count in the
  // cycle that counts it: in the last cycle of BC k+2 for an accept in BC k, when nothing else is queued.
  task automatic parity_accepts();
    int latency;
    latency = 40;
    if (injected.size() == 0) return;
    progress($sformatf("%0d injected entries accepted one by one", injected.size()));
    write_reg(REG_L1_WINDOW, 16'h0001);
    write_reg(REG_L1_LATENCY, latency[15:0]);
    drain_readout(600);
    for (int i = 0; i < injected.size(); i++) begin
      int k;
      int start;
      k = injected[i] + latency;
      if (k < bc_now + 34) begin
        fail($sformatf("injected entry of BC %0d is too early to accept in BC %0d", injected[i], k));
        continue;
      end
      if (i + 1 < injected.size() && injected[i + 1] == injected[i] + 1) begin
        // clear in the counting cycle of the second entry
        expect_parity_count("before the clearing write");
        start = k - 30;
        if (packet_start(start) != start) fail($sformatf("clearing write cannot start in BC %0d", start));
        l1a_at(k);
        put_frame(start, 32, packet_bits(1, REG_LBUF_PARITY, 16'h0000));
        progress($sformatf("accept in BC %0d of the entries of BC %0d and %0d, LBUF_PARITY cleared in BC %0d", k, injected[i], injected[i + 1], start + 32));
        i++;
      end else begin
        l1a_at(k);
        progress($sformatf("accept in BC %0d of the entry of BC %0d", k, injected[i]));
      end
      wait_until(k + 4);
      drain_readout(600);
    end
    expect_parity_count("after the injected entries");
  endtask

  // Reset one link at a given phase in traffic and return its fill once aligned
  task automatic align_at_phase(int k, real phase, output int fill);
    bit [15:0] value;
    progress($sformatf("link %0d reset in traffic, new phase %.2f ns", k, phase));
    link_reset(4'b0001 << k, 1, phase, 0, 0);
    wait_links_open();
    read_reg(REG_LNK_FILL, value);
    fill = value[4 * k +: 4];
    model.note_fill(k, fill);
    progress($sformatf("link %0d aligned, LNK_FILL 0x%04h", k, value));
    if (fill < 1 || fill > 7) fail($sformatf("LNK_FILL of link %0d is %0d after alignment", k, fill));
    read_reg(REG_STATUS, value);
    wait_bc(20);
  endtask

  task automatic test_link_align();
    bit [15:0] value;
    real phase[10];
    int fill[10];
    int edge_index;
    int aligned_fill;
    int highest;
    int lowest;
    int polls;
    bit flag_seen;
    power_on();
    wait_links_open();
    realign_links();

    // maximum deskew on link 0 so that its lanes hold hits when it is reset
    for (int q = 0; q < 2; q++) for (int j = 0; j < 6; j++) set_delay(6 * q + j, DESKEW_TAPS, 0);
    for (int p = 12; p < PADS; p++) if ($urandom_range(2, 0) == 0) set_delay(p, $urandom_range(DESKEW_TAPS, 0), 0);
    load_map(0, 64, 0, 0);
    enable_towers(0, 64, 1000);
    expect_no_upsets("the deskew, map and tower writes");
    wait_links_open();

    track_per_mille = 600;
    spread_thirds = 1;
    model.noise_per_mille = 3;
    traffic_on = 1;

    // sweep link 0 across a BC, then finely where its fill steps, since there the marker meets a read-slot edge
    foreach (phase[i]) begin
      phase[i] = i * bc_period / 10.0 + random_real(0.0, 0.3);
      align_at_phase(0, phase[i], fill[i]);
    end

    // find the phase step of the fill, wrapping to the last interval when none is seen
    edge_index = 9;
    for (int i = 0; i < 9; i++) if (fill[i] != fill[i + 1]) edge_index = i;
    progress($sformatf("fill of link 0 steps between %.2f and %.2f ns", phase[edge_index], phase[edge_index] + bc_period / 10.0));
    for (int i = 1; i <= 5; i++) begin
      int fine_fill;
      real fine_phase;
      fine_phase = phase[edge_index] + i * bc_period / 60.0;
      if (fine_phase >= bc_period) fine_phase -= bc_period;
      align_at_phase(0, fine_phase, fine_fill);
    end

    // a few phases of link 2
    for (int i = 0; i < 3; i++) begin
      int other_fill;
      align_at_phase(2, random_real(0.0, bc_period), other_fill);
    end

    // drift link 3 fast until its FIFO overflows
    read_reg(REG_LNK_FILL, value);
    aligned_fill = value[15:12];
    progress($sformatf("link 3 drifts fast from a fill of %0d", aligned_fill));
    drift_watch[3] = 1;
    link_period[3] = LINK_PERIOD * 0.992;
    flag_seen = 0;
    highest = 0;
    for (polls = 0; polls < 60 && !flag_seen; polls++) begin
      read_reg(REG_LNK_FILL, value);
      if (value[15:12] > highest) highest = value[15:12];
      read_reg(REG_STATUS, value);
      if (value[2:0] != 0 || value[7:4] != 0) fail($sformatf("STATUS 0x%04h shows a flag that drifting link 3 cannot cause", value));
      if (value[3]) begin
        flag_seen = 1;
        progress($sformatf("overflow flag of link 3 set, highest fill seen %0d", highest));
      end
    end
    if (!flag_seen) fail("link 3 never flagged an overflow while drifting fast");
    if (highest < 6 || highest <= aligned_fill) fail($sformatf("overflow flagged with LNK_FILL of link 3 seen at %0d at most", highest));
    if (!value[15]) fail("link 3 lost its aligned bit on overflow");

    // write 1 to the overflow flag, which only a link reset clears
    write_reg(REG_STATUS, 16'h0008);
    read_reg(REG_STATUS, value);
    if (!value[3]) fail("a write cleared the overflow flag of link 3");

    // realign it at the nominal rate, then drift slow until its FIFO underflows
    link_period[3] = LINK_PERIOD;
    drift_watch[3] = 0;
    link_reset(4'b1000, 1, -1.0, 0, 0);
    wait_links_open();
    read_reg(REG_STATUS, value);
    if (value[3]) fail($sformatf("STATUS 0x%04h after the reset of link 3: its overflow flag is still set", value));
    write_reg(REG_STATUS, 16'h00FF);
    model.link[3].flags_unknown = 0;
    read_reg(REG_STATUS, value);
    read_reg(REG_LNK_FILL, value);
    aligned_fill = value[15:12];
    progress($sformatf("link 3 realigned at a fill of %0d and drifts slow", aligned_fill));
    drift_watch[3] = 1;
    link_period[3] = LINK_PERIOD * 1.008;
    flag_seen = 0;
    lowest = 15;
    for (polls = 0; polls < 80 && !flag_seen; polls++) begin
      read_reg(REG_LNK_FILL, value);
      if (value[15:12] < lowest) lowest = value[15:12];
      read_reg(REG_STATUS, value);
      if (value[6:0] != 0) fail($sformatf("STATUS 0x%04h shows a flag that slow link 3 cannot cause", value));
      if (value[7]) begin
        flag_seen = 1;
        progress($sformatf("underflow flag of link 3 set, lowest fill seen %0d", lowest));
      end
    end
    if (!flag_seen) fail("link 3 never flagged an underflow while drifting slow");
    if (lowest > 1 || lowest >= aligned_fill) fail($sformatf("underflow flagged with LNK_FILL of link 3 seen at %0d at least", lowest));
    if (!value[15]) fail("link 3 lost its aligned bit on underflow");

    // bring it back to the nominal rate
    link_period[3] = LINK_PERIOD;
    link_reset(4'b1000, 1, -1.0, 0, 0);
    drift_watch[3] = 0;
    wait_links_open();
    write_reg(REG_STATUS, 16'h00FF);
    model.link[3].flags_unknown = 0;
    read_reg(REG_STATUS, value);
    wait_bc(150);
    traffic_on = 0;
    wait_bc(60);
    expect_no_upsets("the link resets");
    progress($sformatf("%0d candidates checked, %0d with a tower", model.candidates_checked, candidates_nonempty));
  endtask

  task automatic test_reset_core();
    bit [15:0] value;
    int phases[4];
    power_on();
    wait_links_open();
    realign_links();
    // release in each core phase, and once more in a random one
    load_map(0, 32, 0, 0);
    phases = '{0, 1, 2, $urandom_range(2, 0)};
    foreach (phases[i]) begin
      // run traffic from a changed configuration
      for (int j = 0; j < 8; j++) set_delay($urandom_range(PADS - 1, 0), $urandom_range(9, 1), 0);
      write_reg(REG_TOWER_EN, 16'hFFFF);
      write_reg(REG_TOWER_EN + 1, 16'hFFFF);
      tower_pool.delete();
      for (int t = 0; t < 32; t++) tower_pool.push_back(t);
      wait_links_open();
      track_per_mille = 500;
      spread_thirds = 1;
      l1a_per_mille = 20;
      traffic_on = 1;
      wait_bc(150);
      expect_no_upsets("the deskew and tower writes");

      // before two of the resets, overflow a link or run test mode in quiet links
      if (i == 0 || i == 2) begin
        traffic_on = 0;
        l1a_per_mille = 0;
        wait_bc(60);
        drain_readout(600);
        if (i == 0) overflow_link($urandom_range(LINKS - 1, 0));
        else test_mode_spell(24);
      end

      // fixed accept after the release reads the same window every time
      // In the reset the links take new clock phases, one common phase ahead of the test-mode spell.
      reset_pulse(phases[i], bc_now + 6 + $urandom_range(3, 0), 1, 1, i == 1 ? random_real(0.0, bc_period) : -1.0);
      traffic_on = 0;
      l1a_per_mille = 0;

      // access in the first accepted BC, then check the reset values
      first_access(REG_RD_BCID);
      if (model.last_readback_data != 16'h8888) fail("RD_BCID did not return to its reset value");
      read_reg(REG_STATUS, value);
      if (value[11:0] != 12'h000) fail($sformatf("STATUS 0x%04h keeps a flag through rst_n", value));
      l1a_at(accept_from + 150);
      expect_register(REG_L1_LATENCY, 16'h0064, "L1_LATENCY reset value");
      expect_register(REG_TOWER_EN, 16'h0000, "TOWER_EN reset value");
      for (int p = 0; p < 3; p++) expect_register(REG_DESKEW + $urandom_range(PADS - 1, 0), 16'h0000, "DESKEW reset value");
      wait_until(accept_from + 150 + 90);
      if (model.accepts_out() < 1) fail("the accept after the reset gave no event");
    end

    // traffic after the last reset
    write_reg(REG_TOWER_EN, 16'hFFFF);
    write_reg(REG_TOWER_EN + 1, 16'hFFFF);
    wait_links_open();
    traffic_on = 1;
    track_per_mille = 500;
    wait_bc(200);
    traffic_on = 0;
    wait_bc(60);
    expect_no_upsets("the tower writes");
    progress($sformatf("%0d candidates checked, %0d with a tower", model.candidates_checked, candidates_nonempty));
  endtask

  task automatic test_reset_link();
    bit [15:0] value;
    power_on();
    wait_links_open();
    realign_links();
    // bring up with random deskew and traffic on the first 64 towers
    random_deskew(0, DESKEW_TAPS, 0);
    load_map(0, 64, 0, 0);
    enable_towers(0, 64, 1000);
    expect_no_upsets("the deskew, map and tower writes");
    wait_links_open();
    track_per_mille = 600;
    spread_thirds = 1;
    l1a_per_mille = 10;
    traffic_on = 1;
    wait_bc(40);

    // each link alone, at the shortest reset the downlink can give, with its clock in each third of a BC
    progress("hits sent into the first BC of each link reset must stay out of its entry");
    probe_reset_start = 1;
    for (int k = 0; k < LINKS; k++) begin
      for (int third = 0; third < 3; third++) begin
        progress($sformatf("link %0d reset alone, clock phase in third %0d of the BC", k, third));
        link_reset(4'b0001 << k, 1, random_real(third * core_period, (third + 1) * core_period), 1, k == 1 && third == 0);
        wait_links_open();
        wait_bc(30);
      end
    end

    // all four links together
    progress("all links reset together");
    link_reset(4'hF, 1, -1.0, 1, 0);
    probe_reset_start = 0;
    wait_links_open();
    wait_bc(30);
    expect_probe_events(400);

    // overflow one link and reset it, with no hits sent
    traffic_on = 0;
    wait_bc(60);
    overflow_through_reset($urandom_range(LINKS - 1, 0));
    traffic_on = 1;
    wait_bc(30);

    // all links held and then rst_n
    progress("all links held, then rst_n");
    begin
      int start;
      start = packet_start(0);
      for (int k = 0; k < LINKS; k++) model.plan_link_reset(k, start + 33);
      control_shadow = 4'hF;
      put_frame(start, 32, packet_bits(1, REG_CONTROL, 16'h000F));
      wait_until(start + 40);
    end
    reset_pulse($urandom_range(2, 0), bc_now + 6, 0, 0, 0.0);
    traffic_on = 0;
    l1a_per_mille = 0;
    // access in the first accepted BC, then traffic again
    first_access(REG_CONTROL);
    if (model.last_readback_data != 16'h0000) fail("CONTROL did not return to its reset value");
    enable_towers(0, 64, 1000);
    wait_links_open();
    traffic_on = 1;
    wait_bc(150);
    traffic_on = 0;
    wait_bc(60);
    drain_readout(1500);
    expect_no_upsets("the CONTROL and tower writes");
    progress($sformatf("%0d candidates checked, %0d with a tower, %0d events", model.candidates_checked, candidates_nonempty, model.events_seen));
  endtask

  task automatic test_l1_full();
    bit [15:0] value;
    int burst;
    power_on();
    // four-entry windows at the largest latency, so that a short wait makes an event stale
    load_map(0, 32, 0, 0);
    enable_towers(0, 32, 1000);
    write_reg(REG_L1_WINDOW, 16'h0003);
    write_reg(REG_L1_LATENCY, 16'd480);
    expect_no_upsets("the map, tower and L1 writes");
    wait_links_open();
    track_per_mille = 400;
    traffic_on = 1;
    wait_bc(500);

    // back-to-back accepts
    progress("12 L1 accepts back to back");
    for (int b = 0; b < 12; b++) l1a_at(bc_now + 2 + b);
    wait_bc(14);
    drain_readout(1200);

    // the first injected entry alone, as the last of a four-entry window
    if (injected.size() > 0) begin
      int k;
      k = injected[0] - 3 + 480;
      if (k < bc_now + 2) fail($sformatf("injected entry of BC %0d is too early to accept in BC %0d", injected[0], k));
      progress($sformatf("accept in BC %0d with the injected entry of BC %0d last in its window", k, injected[0]));
      l1a_at(k);
      wait_until(k + 4);
      drain_readout(1200);
      expect_parity_count("after the four-entry window");
    end

    // fill the derandomizer and overflow the queue
    burst = 180;
    progress($sformatf("%0d L1 accepts two BC apart", burst));
    for (int b = 0; b < burst; b++) l1a_at(bc_now + 2 + 2 * b);
    wait_bc(2 * burst + 4);
    progress($sformatf("%0d accepts out, %0d lost, %0d stale so far", model.accepts_out(), model.accepts_lost(), model.stale_seen));

    // judge losses, stale events and the counters
    drain_readout(6000);
    model.check_capacity();
    progress($sformatf("%0d accepts out, %0d lost, %0d stale, %0d of them required stale, %0d with a window already overwritten",
                       model.accepts_out(), model.accepts_lost(), model.stale_seen, model.stale_required, model.stale_overwritten));
    if (model.stale_overwritten == 0) fail("no queued accept waited until its window was overwritten");
    if (model.accepts_lost() == 0) fail("no L1 accept lost while the derandomizer was full");
    if (model.stale_seen == 0) fail("no stale event while accepts waited over 20 BC at L1_LATENCY 480");
    if (injected.size() > 1) begin
      progress($sformatf("%0d events read injected entries, %0d stale events would have, %0d stale events followed a flagged word",
                         model.injected_read, model.injected_stale, model.stale_after_flag));
      if (model.injected_stale == 0) fail("no stale event would have read an injected entry");
      if (model.stale_after_flag == 0) fail("no stale event followed an event whose last word was flagged");
    end
    read_reg(REG_L1_OVERFLOW, value);
    progress($sformatf("L1_OVERFLOW 0x%04h", value));
    read_reg(REG_L1ID, value);
    write_reg(REG_L1_OVERFLOW, 16'h0000);
    expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after a write");

    // normal accepts afterwards
    progress("accepts after the overflow");
    write_reg(REG_L1_LATENCY, 16'd60);
    for (int b = 0; b < 6; b++) l1a_at(bc_now + 2 + 30 * b);
    wait_bc(190);
    drain_readout(800);
    traffic_on = 0;
    expect_register(REG_L1_OVERFLOW, 16'h0000, "L1_OVERFLOW after normal accepts");
  endtask

  task automatic test_forming();
    int tower;
    int m;
    int s;
    power_on();
    load_map(0, TOWERS, 0, 0);
    enable_towers(0, TOWERS, 1000);
    wait_links_open();
    // a slip moves the FIFO reads by a core cycle, which the fill margin of a chosen RD_BCID absorbs
    if (slips_wanted > 0) begin
      realign_links();
      wait_links_open();
    end
    mask_release();
    expect_no_upsets("the map, tower and mask writes");

    // layers 0,1 at delay 2 and layers 2,3 at delay 3 in both quadruplets
    progress("coincidence across a BC boundary");
    tower = 8 * 9 + 2;
    for (int quad = 0; quad < 2; quad++)
      for (int q = 0; q < 4; q++)
        set_delay(pad_of(quad, q, quad == 0 ? tower / 8 : outer_of(tower)), q < 2 ? 2 : 3, 0);
    for (int i = 0; i < 4; i++) begin
      m = bc_now + 30;
      for (int q = 0; q < 4; q++) begin
        void'(model.plan_read_hit(pad_of(0, q, tower / 8), m));
        void'(model.plan_read_hit(pad_of(1, q, outer_of(tower)), m));
      end
      wait_until(m + 3);
      if (model.candidate[wrap(m, HISTORY)] == NO_CANDIDATE || model.candidate[wrap(m + 1, HISTORY)] != NO_CANDIDATE)
        fail("model does not place the boundary coincidence in the earlier BC alone");
      wait_bc(10);
    end
    for (int quad = 0; quad < 2; quad++)
      for (int q = 0; q < 4; q++)
        set_delay(pad_of(quad, q, quad == 0 ? tower / 8 : outer_of(tower)), 0, 0);

    // two layers of four
    progress("2-of-4 gives nothing");
    for (int i = 0; i < 6; i++) begin
      s = 3 * (bc_now + 30);
      tower = $urandom_range(TOWERS - 1, 0);
      void'(model.plan_skewed_hit(pad_of(0, i % 4, tower / 8), s));
      void'(model.plan_skewed_hit(pad_of(0, (i + 1) % 4, tower / 8), s));
      for (int q = 0; q < 4; q++) void'(model.plan_skewed_hit(pad_of(1, q, outer_of(tower)), s));
      wait_until(s / 3 + 3);
      if (model.candidate[wrap(s / 3, HISTORY)] != NO_CANDIDATE) fail("model forms a candidate from two layers");
      wait_bc(8);
    end

    // one window over three thirds, and inner and outer one third apart across a boundary
    progress("one report per window, pairing across a BC boundary");
    for (int i = 0; i < 8; i++) begin
      tower = $urandom_range(TOWERS - 1, 0);
      s = 3 * (bc_now + 30) + 2;
      plan_quad(0, tower / 8, s, 4);
      spread_thirds = 2;
      plan_quad(1, outer_of(tower), s + (i % 2), 4);
      spread_thirds = 0;
      wait_until(s / 3 + 4);
      begin
        int reports;
        reports = 0;
        for (int t = s - 3; t <= s + 6; t++) reports += model.fired[0][wrap(t, THIRDS)][tower / 8] + model.fired[1][wrap(t, THIRDS)][outer_of(tower)];
        if (reports > 2) fail("model fires a logical pad twice for one window");
      end
      wait_bc(8);
    end

    // inner and outer two thirds apart
    progress("pairing beyond one third gives nothing");
    for (int i = 0; i < 6; i++) begin
      tower = $urandom_range(TOWERS - 1, 0);
      s = 3 * (bc_now + 30);
      fire_tower(tower, s, s + 2 + (i % 2) * 3);
      wait_until(s / 3 + 4);
      wait_bc(8);
    end

    // random coincidences with small delays
    progress("random near-coincidences");
    random_deskew(0, 5, 20);
    tower_pool.delete();
    track_per_mille = 700;
    far_pair_per_mille = 250;
    thin_per_mille = 250;
    spread_thirds = 3;
    model.noise_per_mille = 6;
    traffic_on = 1;
    fork
      run_slips(bc_now + 60, bc_now + 1200);
    join_none
    wait_bc(1500);
    traffic_on = 0;
    wait_bc(60);
    expect_no_upsets("the random deskew");
    progress($sformatf("%0d candidates checked, %0d with a tower", model.candidates_checked, candidates_nonempty));
  endtask

  task automatic test_map();
    bit [15:0] value;
    int probe[8];
    power_on();

    // enable every tower before the map holds anything
    progress("towers enabled before the map is loaded");
    for (int r = 0; r < 11; r++) write_reg(REG_TOWER_EN + r[6:0], 16'hFFFF);
    probe = '{0, 17, 42, 77, 101, 128, 150, 167};

    // read a few unloaded entries, since their power-up content decides the candidate
    foreach (probe[i]) begin
      write_reg(REG_MAP_ADDR, probe[i][15:0]);
      read_reg(REG_MAP_DATA, value);
      model.map_word[probe[i]] = value;
      model.map_known[probe[i]] = 1;
      progress($sformatf("unloaded map entry %0d reads 0x%04h", probe[i], value));
    end

    // fire the probed towers
    wait_links_open();
    foreach (probe[i]) begin
      int s;
      s = 3 * (bc_now + 30);
      fire_tower(probe[i], s, s);
      wait_until(s / 3 + 2);
      if (model.winner[wrap(s / 3, HISTORY)] == probe[i] && !model.map_word[probe[i]][12] && model.candidate[wrap(s / 3, HISTORY)] != NO_CANDIDATE)
        fail("model gives a candidate from an entry without its valid bit");
      l1a_at(s / 3 + 100);
      wait_bc(10);
    end

    // entries with and without the valid bit, and band 0xFF
    progress("valid, invalid and band 0xFF entries");
    write_reg(REG_MAP_ADDR, 16'h0000);
    for (int t = 0; t < 48; t++) begin
      bit [15:0] word;
      word = random_map_word(0, 0);
      if (t % 4 == 1) word[12] = 0;
      if (t % 4 == 2) word[7:0] = 8'hFF;
      write_reg(REG_MAP_DATA, word);
    end

    // keep the winners within the loaded entries
    for (int r = 3; r < 11; r++) write_reg(REG_TOWER_EN + r[6:0], 16'h0000);
    write_reg(REG_L1_WINDOW, 16'h0002);
    write_reg(REG_L1_LATENCY, 16'd50);
    for (int i = 0; i < 12; i++) begin
      int s;
      s = 3 * (bc_now + 30) + i % 3;
      fire_tower(8 * (i / 2) + (i % 2) * 3, s, s);
      l1a_at(s / 3 + 50 - 1);
      wait_bc(12);
    end

    // priority among towers of one BC
    progress("lowest index wins, and an empty winner is never replaced");
    for (int i = 0; i < 8; i++) begin
      int first;
      int second;
      int s;
      first = 8 * (i % 5) + i % 4;
      second = first + 8 + i % 3;
      for (int r = 0; r < 11; r++) begin
        bit [15:0] word;
        word = 0;
        if (first / 16 == r && i % 4 != 3) word[first % 16] = 1;
        if (second / 16 == r) word[second % 16] = 1;
        if (word != model.tower_en[r]) write_reg(REG_TOWER_EN + r[6:0], word);
      end
      s = 3 * (bc_now + 30);
      fire_tower(first, s, s);
      fire_tower(second, s + 1, s + 1);
      l1a_at(s / 3 + 50 - 1);
      wait_bc(40);
    end


    // read out the windows of these BCs
    drain_readout(1500);
    expect_no_upsets("the map and tower writes");

    // meet a pending readback with MAP_DATA reads, far from the read point and on either side of it
    progress("a MAP_DATA read ignored while a readback is pending leaves MAP_ADDR as it was");
    write_reg(REG_L1_WINDOW, 16'h0003);
    write_reg(REG_MAP_ADDR, 16'h00D7);
    write_reg(REG_MAP_DATA, random_map_word(0, 0));
    read_behind_readback(-33);
    read_behind_readback(-READ_POINT - 1);
    read_behind_readback(-READ_POINT);
    drain_readout(300);
    progress($sformatf("%0d candidates checked, %0d with a tower, %0d events", model.candidates_checked, candidates_nonempty, model.events_seen));
  endtask

  // Read CHIP_ID behind a four-entry event, read MAP_DATA while that readback waits, then read MAP_ADDR
  // The event of an accept in BC k on an idle readout is sent in BCs k+4 to k+68, so the readback
  // starts in BC k+69. The MAP_DATA read ends offset BC from that start, and is taken only when the
  // readback has started by the BC after the end of its packet.
  task automatic read_behind_readback(int offset);
    int accept_bc;
    int start;
    int map_end;
    int seen;
    bit taken;
    bit [15:0] wanted;
    write_reg(REG_MAP_ADDR, 16'h00D7);

    // place the accept and the three reads
    accept_bc = bc_now + 40;
    start = accept_bc + 4 + 1 + 16 * 4;
    map_end = start + offset;
    if (packet_start(map_end - 65) != map_end - 65 || !model.readout_idle() || model.unresolved_accepts() > 0)
      fail($sformatf("reads around the readback of BC %0d could not be placed", start));
    taken = offset + READ_POINT >= 0;
    wanted = taken ? 16'h00D8 : 16'h00D7;
    seen = model.readbacks_seen;
    l1a_at(accept_bc);
    put_frame(map_end - 65, 32, packet_bits(0, REG_CHIP_ID, 16'h0000));
    put_frame(map_end - 32, 32, packet_bits(0, REG_MAP_DATA, 16'h0000));
    put_frame(map_end + 1, 32, packet_bits(0, REG_MAP_ADDR, 16'h0000));
    progress($sformatf("MAP_DATA read ends in BC %0d, %0d BC %s the readback ahead of it starts", map_end, offset < 0 ? -offset : offset,
                       offset < 0 ? "before" : "after"));

    // check that the readback ahead starts where planned
    wait_until(start + 2);
    if (model.last_readback_start != start)
      fail($sformatf("readback behind the event started in BC %0d, not in BC %0d, so the MAP_DATA read missed its place", model.last_readback_start, start));

    // check that MAP_ADDR stepped only for a taken read
    wait_until(map_end + 33 + 40);
    progress($sformatf("%0d readbacks, MAP_ADDR 0x%04h", model.readbacks_seen - seen, model.last_readback_data));
    if (model.readbacks_seen - seen != 2 + taken)
      fail($sformatf("%0d readbacks for the reads of CHIP_ID, MAP_DATA and MAP_ADDR, expected %0d", model.readbacks_seen - seen, 2 + taken));
    else if (model.last_readback_data != wanted)
      fail($sformatf("MAP_ADDR reads 0x%04h after a MAP_DATA read %s, expected 0x%04h", model.last_readback_data,
                     taken ? "that was taken" : "that met a pending readback", wanted));
  endtask

  // Verdict

  // Read LBUF_PARITY at the end of every run, once no flagged accept waits
  task automatic final_parity_check();
    if (!model.parity_known()) drain_readout(3000);
    expect_parity_count("at the end of the run");
  endtask

  function automatic void finish_run();
    if (model.gap_count > 0) fail($sformatf("%0d link reads had no recorded front-end word", model.gap_count));
    if (model.unknown_winner_count > 0) progress($sformatf("%0d BCs had a winner with an unknown map entry and were not compared", model.unknown_winner_count));
    $display("summary: %0d candidates compared (%0d with a tower), %0d events (%0d stale), %0d readbacks, %0d latency-buffer words, %0d edge checks",
             model.candidates_checked, candidates_nonempty, model.events_seen, model.stale_seen, model.readbacks_seen,
             model.entries_checked, edge_checks);
    $display("summary: %0d injections, %0d flagged latency-buffer words, %0d parity errors counted",
             flip_entry.size(), model.flagged_words, model.parity_count);
    if (slip_bc.size() > 0 || slips_wanted > 0) begin
      int early;
      early = 0;
      foreach (slip_late[i]) if (!slip_late[i]) early++;
      if (slip_bc.size() < slips_wanted) fail($sformatf("%0d of %0d slips made", slip_bc.size(), slips_wanted));
      if (veto_probe_wanted && (probes_checked[0] == 0 || probes_checked[1] == 0))
        fail($sformatf("veto checked after %0d early and %0d late slips, wanted both", probes_checked[0], probes_checked[1]));
      if (veto_probe_wanted && slips_wanted >= 5 && (ends_checked[0] == 0 || ends_checked[1] == 0))
        fail($sformatf("end of the veto checked in %0d last vetoed and %0d first free BCs, wanted both", ends_checked[1], ends_checked[0]));
      if (slip_hold) fail($sformatf("downlink still held back for a slip since BC %0d", hold_start));
      $display("summary: %0d slips (%0d early, %0d late), %0d vetoed candidates among those compared, %0d trigger slots left empty by early slips, first vetoed BC checked after %0d early and %0d late slips, last vetoed BC after %0d, first BC after a veto after %0d",
               slip_bc.size(), early, slip_bc.size() - early, model.candidates_vetoed, slots_absent, probes_checked[0], probes_checked[1],
               ends_checked[1], ends_checked[0]);
      $display("summary: downlink held back for slips in %0d BC, %0d entries read around slips, %0d of them moved by a late slip",
               held_back_bc, model.slip_entries_read, model.slip_entries_moved);
    end
    $display("summary: %0d bench errors, %0d model mismatches, %0d missed BC", bench_errors, model.errors, missed_bc);
    if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Stop a run that hangs
  initial begin
    #(1500000.0);
    fail("watchdog: test still running after 1.5 ms");
    finish_run();
  end

  // Run

  initial begin
    // defaults
    model = new();
    bc_now = -1;
    bench_errors = 0;
    bench_printed = 0;
    downlink_free = 0;
    frame_length = 0;
    frame_bits = 0;
    control_shadow = 0;
    release_bc = NEVER;
    fall_bc = LONG_AGO;
    fall_time = -100.0;
    accept_from = NEVER;
    edges_since_release = 0;
    check_outputs = 0;
    trg_last_change = -100.0;
    rdo_last_change = -100.0;
    missed_bc = 0;
    slots_measured = 0;
    first_measured_rise = 0;
    last_measured_rise = 0;
    measure_throughput = 0;
    measure_latency = 0;
    latency_worst = -1;
    latency_count = 0;
    candidates_nonempty = 0;
    edge_checks = 0;
    slots_absent = 0;
    next_slot = 0;
    slip_hold = 0;
    slip_net = 0;
    held_back_bc = 0;
    probes_checked = '{0, 0};
    ends_checked = '{0, 0};
    traffic_on = 0;
    track_per_mille = 0;
    l1a_per_mille = 0;
    far_pair_per_mille = 0;
    thin_per_mille = 0;
    spread_thirds = 0;
    ctl_d = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 1;
    foreach (plan_tag[i]) plan_tag[i] = LONG_AGO;
    foreach (driven_tag[i]) driven_tag[i] = LONG_AGO;
    foreach (trg_hi_seen[i]) begin
      trg_hi_seen[i] = 0;
      trg_lo_seen[i] = 0;
      rdo_hi_seen[i] = 0;
      rdo_lo_seen[i] = 0;
      trg_rise_time[i] = 0;
      trg_slot_change[i] = 0;
    end

    // plusargs and seed
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.3166;
    bc_period = 3.0 * core_period;
    if (!$value$plusargs("slips=%d", slips_wanted)) slips_wanted = 0;
    slip_pair_wanted = $test$plusargs("slip_pair");
    veto_probe_wanted = $test$plusargs("veto_check");

    // give every test its own random sequence
    foreach (test_name[i]) seed = seed * 31 + test_name[i];
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %.4f ns", test_name, seed, core_period);
    if (slips_wanted > 0) begin
      string pair_text;
      string probe_text;
      pair_text = "";
      probe_text = "";
      if (slip_pair_wanted) pair_text = ", two of them within one veto";
      if (veto_probe_wanted) probe_text = ", the veto checked at both ends";
      $display("%0d BC phase slips%s%s", slips_wanted, pair_text, probe_text);
    end
    read_injections();


    // link clocks at random phases
    for (int k = 0; k < LINKS; k++) begin
      link_period[k] = LINK_PERIOD;
      link_phase[k] = random_real(0.0, bc_period);
      link_next[k] = START_TIME + link_phase[k] - (link_phase[k] >= LINK_PERIOD ? LINK_PERIOD : 0.0);
      link_retime[k] = 0;
      fe_bc[k] = -4;
      fe_half[k] = 0;
      fe_pair[k] = 0;
      fe_resync[k] = 1;
      fe_offset[k] = 0;
      fe_offset_aligned[k] = 0;
      drift_watch[k] = 0;
      probe_fe[k] = LONG_AGO;
      $display("link %0d phase %.3f ns", k, link_phase[k]);
    end


    // start the board
    fork
      run_clocks();
      run_link(0);
      run_link(1);
      run_link(2);
      run_link(3);
    join_none


    // run the test
    case (test_name)
      "workload": test_workload();
      "latency_min": test_latency(0);
      "latency_max": test_latency(DESKEW_TAPS);
      "config": test_config();
      "link_align": test_link_align();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "l1_full": test_l1_full();
      "forming": test_forming();
      "map": test_map();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_parity_check();
    finish_run();
  end

endmodule
