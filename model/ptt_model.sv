// Savonlinna-PTT reference model

package ptt_model_pkg;

  localparam int DESKEW_TAPS = 36;
  localparam int LINKS = 4;
  localparam int PADS = 48;
  localparam int LOGICAL_PADS = 21;
  localparam int TOWERS = 168;
  localparam int HISTORY = 8192;
  localparam int THIRDS = 3 * HISTORY;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -32'h3fff_ffff;
  localparam bit [11:0] NO_CANDIDATE = 12'hFFF;
  localparam bit [7:0] NO_TOWER = 8'hFF;

  localparam bit [6:0] REG_CHIP_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_LNK_FILL = 7'h03;
  localparam bit [6:0] REG_RD_BCID = 7'h04;
  localparam bit [6:0] REG_L1_LATENCY = 7'h05;
  localparam bit [6:0] REG_L1_WINDOW = 7'h06;
  localparam bit [6:0] REG_SEU_COUNT = 7'h07;
  localparam bit [6:0] REG_L1_OVERFLOW = 7'h08;
  localparam bit [6:0] REG_L1ID = 7'h09;
  localparam bit [6:0] REG_LBUF_PARITY = 7'h0A;
  localparam bit [6:0] REG_TOWER_EN = 7'h10;
  localparam bit [6:0] REG_MAP_ADDR = 7'h1C;
  localparam bit [6:0] REG_MAP_DATA = 7'h1D;
  localparam bit [6:0] REG_DESKEW = 7'h40;
  localparam bit [15:0] CHIP_ID_VALUE = 16'h5054;

  localparam bit [7:0] EVENT_HEADER = 8'hA5;
  localparam bit [7:0] READBACK_HEADER = 8'hB7;

  // Candidate veto after a slip in BC S: deskewed BCs S-3 to S+14
  // VETO_OFF builds the model without it, which a slip run must fail.
  localparam int VETO_BC = 18;
  localparam int VETO_FIRST = -3;

  // Hand-off slack of the readout bounds, in BC
  localparam int READBACK_SLACK = 6;
  // A read is ignored when the readback before it has not started by BC F + READ_POINT, where F is
  // the BC with FRAME low that ends the read's packet
  localparam int READ_POINT = 1;
  localparam int COPY_SLACK = 6;
  localparam int PREFETCH_WORDS = 2;

  // Link FIFO depth, the highest fill that never overflows it and the lowest latency that always does
  // TRANSPORT_LOW is the shortest transport delay from a front-end BC to the FIFO head at any link
  // phase of this bench; a fill read from LNK_FILL replaces it until the link clock moves.
  localparam int FIFO_DEPTH = 8;
  localparam int FILL_SAFE = 6;
  localparam int LATENCY_OVERFLOW = FIFO_DEPTH + 3;
  localparam int TRANSPORT_LOW = 2;

  // Pad that a logical pad takes from a quadruplet layer
  function automatic int pad_of(int quad, int layer, int logical);
    return 6 * (4 * quad + layer) + (logical + 3 - layer) / 4;
  endfunction

  // Outer logical pad of a tower
  function automatic int outer_of(int tower);
    int base;
    base = tower / 8 - 3;
    if (base < 0) base = 0;
    if (base > 13) base = 13;
    return base + tower % 8;
  endfunction

  // Ring index
  function automatic int wrap(int value, int size);
    int result;
    result = value % size;
    if (result < 0) result += size;
    return result;
  endfunction

  function automatic bit in_range(int value, int low, int high);
    return value >= low && value <= high;
  endfunction

  // One L1 accept and the event it must give
  class ptt_accept;
    int seq;
    bit [15:0] l1id;
    int bc;
    int window;
    int first;
    bit [95:0] value[4];
    bit [95:0] alternate[4];
    bit [95:0] care[4];
    bit [2:0] flags[4];
    bit unknown[4];
    bit flagged;
    bit exact;
    int stale_by_reset;
    int state;
    int start_bc;
    int words;
    bit stale;
    int copy_low;
    int copy_high;
  endclass

  // One hit link: its alignment, what its front end sent and what is planned for it
  class ptt_link;
    int latency;
    int open_bc;
    int close_bc;
    int marker_read;
    int next_latency;
    int next_open;
    int next_marker_fe;
    int next_marker_read;
    int pattern_from;
    int pattern_to;
    int zeros_from;
    int zeros_to;
    int uncertain_from;
    bit waiting_for_bcr;
    bit flags_unknown;
    int fe_now;

    // overflow flag of the alignment in force and of the one before the last link reset
    int transport;
    int overflow_fill;
    int overflow_from;
    int overflow_sure;
    int overflow_clear;
    int old_fill;
    int old_from;
    int old_sure;
    bit [11:0] word[HISTORY];
    int word_tag[HISTORY];
    bit [11:0] plan[HISTORY];
    int plan_tag[HISTORY];

    function new();
      latency = 8;
      open_bc = NEVER;
      close_bc = NEVER;
      marker_read = NEVER;
      next_latency = 8;
      next_open = NEVER;
      next_marker_fe = NEVER;
      next_marker_read = NEVER;
      pattern_from = NEVER;
      pattern_to = LONG_AGO;
      zeros_from = LONG_AGO;
      zeros_to = NEVER;
      uncertain_from = NEVER;
      waiting_for_bcr = 1;
      flags_unknown = 0;
      fe_now = LONG_AGO;
      transport = NEVER;
      overflow_fill = 0;
      overflow_from = NEVER;
      overflow_sure = NEVER;
      overflow_clear = LONG_AGO;
      old_fill = 0;
      old_from = NEVER;
      old_sure = NEVER;
      foreach (word_tag[i]) word_tag[i] = LONG_AGO;
      foreach (plan_tag[i]) plan_tag[i] = LONG_AGO;
    endfunction
  endclass

  class ptt_model;

    // registers
    bit [15:0] control;
    bit [15:0] rd_bcid;
    bit [15:0] l1_latency;
    bit [15:0] l1_window;
    bit [15:0] map_addr;
    bit [15:0] tower_en[11];
    bit [15:0] map_word[256];
    bit map_known[256];
    bit [5:0] delay[PADS];
    bit pad_mask[PADS];
    bit packet_error;
    bit write_pending;
    bit [6:0] write_addr;
    bit [15:0] write_data;
    int write_bc;
    int lost_count;
    int stale_count;
    int parity_count;
    int parity_clear_cycle;
    bit parity_unsure;

    // configuration just replaced, for the BCs that may see either value
    bit [15:0] old_tower_en[11];
    int tower_change_bc;
    bit [15:0] old_map_word;
    int map_change_addr;
    int map_change_bc;

    // BC and reset bookkeeping
    int last_bc;
    bit status_unknown;
    int first_bc_after_reset;
    int bcr_bc;
    bit [11:0] bcid[HISTORY];
    bit bcid_known[HISTORY];

    // hits and trigger path
    bit [47:0] read_hits[HISTORY];
    bit [47:0] read_care[HISTORY];
    bit [47:0] skewed[THIRDS];
    bit [47:0] skewed_unknown[THIRDS];
    bit [20:0] fired[2][THIRDS];
    int last_fire[2][LOGICAL_PADS];
    bit [11:0] candidate[HISTORY];
    bit [7:0] winner[HISTORY];
    bit [11:0] candidate_alt[HISTORY];
    bit [7:0] winner_alt[HISTORY];
    bit candidate_care[HISTORY];
    int unknown_winner_count;

    // latency-buffer entries
    bit [95:0] entry_value[HISTORY];
    bit [95:0] entry_alt[HISTORY];
    bit [95:0] entry_care[HISTORY];

    // injected latency-buffer errors, by the BC of the entry
    bit [95:0] flip_mask[int];
    int flagged_words;
    int injected_read;
    int injected_stale;
    int stale_after_flag;
    bit last_word_flagged;

    // links
    ptt_link link[LINKS];
    int noise_per_mille;
    int gap_count;

    // L1 accepts and readout
    ptt_accept accepts[$];
    int accept_seq;
    bit [15:0] last_l1id;
    int last_accept_bc;
    int word_start[$];

    // readout parser
    int parse_state;
    int parse_count;
    bit [127:0] parse_word;
    bit [23:0] parse_readback;
    ptt_accept parse_event;
    int parse_words_left;
    int parse_word_index;
    int events_seen;
    int last_busy_bc;
    int stale_seen;
    int stale_required;
    int stale_overwritten;
    int readbacks_seen;

    // pending readback
    bit readback_pending;
    bit [6:0] readback_addr;
    bit [15:0] readback_value;
    bit [15:0] readback_care;
    int readback_request_bc;
    int readback_deadline;
    bit [15:0] last_readback_data;
    int readbacks_ignored;
    int last_readback_start;

    // read that found a readback pending, judged when that readback starts
    bit read_waiting;
    bit [6:0] waiting_addr;
    bit [15:0] waiting_value;
    bit [15:0] waiting_care;
    int waiting_bc;

    // readback on the stream
    bit sending;
    bit [6:0] sending_addr;
    bit [15:0] sending_value;
    bit [15:0] sending_care;
    int sending_request_bc;

    // BC phase slips, by the BC in which the phase counter is reloaded
    int slip_bc[$];
    bit slip_late[$];
    bit phase_error;
    bit [11:0] candidate_unvetoed[HISTORY];
    bit vetoed[HISTORY];
    int slip_entries_read;
    int slip_entries_moved;

    // results
    int errors;
    int printed;
    int candidates_checked;
    int candidates_vetoed;
    int candidates_nonempty;
    int entries_checked;

    function new();
      for (int k = 0; k < LINKS; k++) link[k] = new();
      errors = 0;
      printed = 0;
      last_bc = -1;
      noise_per_mille = 0;
      gap_count = 0;
      accept_seq = 0;
      events_seen = 0;
      last_busy_bc = 0;
      stale_seen = 0;
      stale_required = 0;
      stale_overwritten = 0;
      readbacks_seen = 0;
      readbacks_ignored = 0;
      last_readback_start = LONG_AGO;
      candidates_checked = 0;
      candidates_vetoed = 0;
      candidates_nonempty = 0;
      entries_checked = 0;
      flagged_words = 0;
      injected_read = 0;
      injected_stale = 0;
      stale_after_flag = 0;
      last_word_flagged = 0;
      unknown_winner_count = 0;
      slip_entries_read = 0;
      slip_entries_moved = 0;
      foreach (vetoed[i]) vetoed[i] = 0;
      foreach (map_known[i]) map_known[i] = 0;
      foreach (map_word[i]) map_word[i] = 0;
      foreach (bcid_known[i]) bcid_known[i] = 0;
      foreach (candidate_care[i]) candidate_care[i] = 0;
      bcr_bc = LONG_AGO;
      first_bc_after_reset = NEVER;
      status_unknown = 0;
      reset_registers();
      clear_trigger_state(0);
      parse_state = 0;
    endfunction

    // Reporting

    function void fail(string text);
      errors++;
      if (printed < 60) $display("[%0.1f ns] MISMATCH bc %0d: %s", $realtime, last_bc, text);
      if (printed == 60) $display("[%0.1f ns] further mismatches are counted only", $realtime);
      printed++;
    endfunction

    // Register reset values
    function void reset_registers();
      control = 0;
      rd_bcid = 16'h8888;
      l1_latency = 16'h0064;
      l1_window = 0;
      map_addr = 0;
      foreach (tower_en[i]) tower_en[i] = 0;
      foreach (old_tower_en[i]) old_tower_en[i] = 0;
      foreach (delay[p]) delay[p] = 0;
      foreach (pad_mask[p]) pad_mask[p] = 0;
      packet_error = 0;
      phase_error = 0;
      write_pending = 0;
      lost_count = 0;
      stale_count = 0;
      parity_count = 0;
      parity_clear_cycle = LONG_AGO;
      parity_unsure = 0;
      tower_change_bc = LONG_AGO;
      map_change_bc = LONG_AGO;
      map_change_addr = -1;
      last_l1id = 0;
      last_accept_bc = LONG_AGO;
      readback_pending = 0;
      read_waiting = 0;
      sending = 0;
    endfunction

    // Forget hits and firings from a BC onward
    function void clear_trigger_state(int from_bc);
      for (int s = 3 * from_bc - 9; s < 3 * from_bc + 90; s++) begin
        skewed[wrap(s, THIRDS)] = 0;
        skewed_unknown[wrap(s, THIRDS)] = 0;
        fired[0][wrap(s, THIRDS)] = 0;
        fired[1][wrap(s, THIRDS)] = 0;
      end
      foreach (last_fire[q, j]) last_fire[q][j] = LONG_AGO;
    endfunction

    // Latency of a link aligned with RD_BCID nibble value; the stimulus keeps it above the transport delay
    function int latency_of(int k);
      int nibble;
      nibble = (rd_bcid >> (4 * k)) & 15;
      return nibble == 0 ? 16 : nibble;
    endfunction

    // BCID of a BC, equal in the front end and the chip
    function int fe_bcid(int n);
      if (bcr_bc == LONG_AGO || n <= bcr_bc) return -1;
      return (n - bcr_bc - 1) % 4096;
    endfunction

    // Core reset

    function void core_reset(int bc);
      reset_registers();
      slip_bc.delete();
      slip_late.delete();
      clear_trigger_state(bc - 1);
      status_unknown = 0;
      bcr_bc = LONG_AGO;
      first_bc_after_reset = NEVER;
      for (int k = 0; k < LINKS; k++) begin
        link[k].close_bc = bc;
        link[k].next_open = NEVER;
        link[k].next_marker_fe = NEVER;
        link[k].next_marker_read = NEVER;
        link[k].zeros_from = bc - 1;
        link[k].zeros_to = NEVER;
        link[k].pattern_from = NEVER;
        link[k].pattern_to = LONG_AGO;
        link[k].uncertain_from = NEVER;
        link[k].flags_unknown = 0;
        link[k].waiting_for_bcr = 1;
        link[k].overflow_clear = bc;
        link[k].old_fill = 0;
        link[k].old_from = NEVER;
        link[k].old_sure = NEVER;
        clear_overflow(k);
      end
      foreach (accepts[i]) if (accepts[i].state == 0) accepts[i].state = 3;
      accepts.delete();
      word_start.delete();
      accept_seq = 0;
      readback_pending = 0;
      read_waiting = 0;
      sending = 0;
      parse_state = 0;
    endfunction

    function void core_release(int first_bc);
      first_bc_after_reset = first_bc;
    endfunction

    // Downlink effects

    function void bcr(int bc);
      bcr_bc = bc;
      for (int k = 0; k < LINKS; k++) begin
        if (link[k].waiting_for_bcr) begin
          link[k].waiting_for_bcr = 0;
          link[k].zeros_to = bc;
          link[k].pattern_from = bc + 1;
          link[k].pattern_to = bc + 40;
          link[k].next_latency = latency_of(k);
          link[k].next_marker_fe = bc + 1;
          link[k].next_marker_read = bc + 1 + link[k].next_latency;
          link[k].next_open = link[k].next_marker_read + 50;
          plan_overflow(k, bc + 1, link[k].next_latency);
        end
      end
    endfunction

    // Plan a link reset that starts in BC start_bc
    function void plan_link_reset(int k, int start_bc);
      link[k].close_bc = start_bc;
      link[k].pattern_from = start_bc;
      link[k].pattern_to = NEVER;
      link[k].next_open = NEVER;
      link[k].old_fill = link[k].overflow_fill;
      link[k].old_from = link[k].overflow_from;
      link[k].old_sure = link[k].overflow_sure;
      link[k].overflow_clear = start_bc;
      clear_overflow(k);
    endfunction

    // Plan the end of a link reset in BC end_bc, and return the FE BC of the marker it takes
    function int plan_link_release(int k, int end_bc);
      int n;
      n = end_bc + 4;
      while (fe_bcid(n) % 16 != 0) n++;
      link[k].pattern_to = end_bc + 32;
      link[k].next_latency = latency_of(k);
      link[k].next_marker_fe = n;
      link[k].next_marker_read = n + link[k].next_latency;
      link[k].next_open = link[k].next_marker_read + 50;
      plan_overflow(k, n, link[k].next_latency);
      return n;
    endfunction

    // Overflow flag

    function void clear_overflow(int k);
      link[k].overflow_fill = 0;
      link[k].overflow_from = NEVER;
      link[k].overflow_sure = NEVER;
    endfunction

    // Overflow flag of an alignment to the marker of FE BC marker_fe at a given latency
    // Nothing is read before BC marker_fe + latency and one entry a BC is written from the marker on,
    // so the pair of FE BC marker_fe + 8 finds the FIFO full. At a latency of 11 or more the marker is
    // read at least 3 BC after that pair, and the flag reaches STATUS within 3 BC of it.
    function void plan_overflow(int k, int marker_fe, int latency);
      clear_overflow(k);
      link[k].overflow_fill = latency - (link[k].transport == NEVER ? TRANSPORT_LOW : link[k].transport);
      link[k].overflow_from = marker_fe + FIFO_DEPTH;
      if (latency >= LATENCY_OVERFLOW) link[k].overflow_sure = marker_fe + FIFO_DEPTH + 3;
    endfunction

    // Transport delay of a link from a fill read in steady state, kept until its clock moves
    function void note_fill(int k, int fill);
      link[k].transport = link[k].latency - fill;
      if (link[k].transport < TRANSPORT_LOW)
        fail($sformatf("LNK_FILL %0d of link %0d at latency %0d gives a transport delay below %0d BC", fill, k, link[k].latency, TRANSPORT_LOW));
    endfunction

    // Stop predicting a link that drifts: its data, its underflow flag and when its FIFO overflows
    function void lose_link(int k, int from_bc, int data_from_bc);
      link[k].uncertain_from = data_from_bc;
      link[k].flags_unknown = 1;
      link[k].overflow_fill = NEVER;
      if (from_bc < link[k].overflow_from) link[k].overflow_from = from_bc;
    endfunction

    // Flag of one alignment in BC bc: 0, 1, or 2 when either is right
    // A slip moves the FIFO reads by a core cycle, which can add one entry to the fill.
    function int flag_state(int fill, int from, int sure, int bc);
      if (bc >= sure) return 1;
      if (bc < from || fill + (slip_bc.size() > 0 ? 1 : 0) <= FILL_SAFE) return 0;
      return 2;
    endfunction

    function bit may_overflow(int k);
      return flag_state(link[k].overflow_fill, link[k].overflow_from, link[k].overflow_sure, NEVER - 1) != 0;
    endfunction

    // Overflow bit of a link in STATUS: 0, 1, or 2 when either is right
    // A link reset clears the flag in the link's clock domain, and STATUS sees it through a
    // synchronizer, so the old value may show until 2 BC after the reset starts.
    function int overflow_state(int k, int bc);
      ptt_link l;
      int state;
      l = link[k];
      if (bc >= l.overflow_clear + 2) return flag_state(l.overflow_fill, l.overflow_from, l.overflow_sure, bc);
      state = flag_state(l.old_fill, l.old_from, l.old_sure, bc);
      if (bc >= l.overflow_clear - 1 && state != 0) return 2;
      return state;
    endfunction

    // A flag seen set stays set until the link is reset
    function void overflow_seen(int k, int bc);
      if (bc >= link[k].overflow_clear + 2 && overflow_state(k, bc) == 2) link[k].overflow_sure = bc;
    endfunction

    // BCs from the end of a link reset to the marker it takes
    function int marker_offset(int end_bc);
      int n;
      n = end_bc + 4;
      while (fe_bcid(n) % 16 != 0) n++;
      return n - end_bc;
    endfunction

    // BC phase slips

    // Slip in BC bc, which has 2 core cycles when early and 4 when late
    function void slip(int bc, bit late);
      slip_bc.push_back(bc);
      slip_late.push_back(late);
    endfunction

    function bit slip_at(int bc, bit late);
      foreach (slip_bc[i]) if (slip_bc[i] == bc && slip_late[i] == late) return 1;
      return 0;
    endfunction

    // Vetoed cand_tower load
    function bit veto_of(int n);
`ifndef VETO_OFF
      foreach (slip_bc[i]) if (n >= slip_bc[i] + VETO_FIRST && n < slip_bc[i] + VETO_FIRST + VETO_BC) return 1;
`endif
      return 0;
    endfunction

    // Late slips before BC bc
    function int late_before(int bc);
      int count;
      count = 0;
      foreach (slip_bc[i]) if (slip_late[i] && slip_bc[i] < bc) count++;
      return count;
    endfunction

    // Entry that an accept in BC k reads for the entry of BC n, or NEVER
    // A late slip steps the buffer count twice: the writes from entry S-5 on and the reads of accepts
    // after BC S move one address on, and the address entry S-5 had keeps what it held a turn before.
    function int entry_read(int k, int n);
      int address;
      address = n + late_before(k);
      while (address - late_before(k) - 1 >= first_bc_after_reset) begin
        for (int e = address; e >= address - late_before(k) - 1; e--) begin
          if (e + late_before(e + 6) == address) return e < first_bc_after_reset ? NEVER : e;
        end
        address -= 512;
      end
      return NEVER;
    endfunction

    // Read BC of the word pair sent in FE BC n, or NEVER when it is never read
    function int read_bc_of(int k, int n);
      if (link[k].next_open != NEVER && n >= link[k].next_marker_fe) return n + link[k].next_latency;
      if (n + link[k].latency < link[k].close_bc + 3 && n + link[k].latency >= link[k].marker_read) return n + link[k].latency;
      return NEVER;
    endfunction

    // FE BC whose word pair is read in BC m, or NEVER
    function int fe_of_read(int k, int m);
      if (link[k].next_open != NEVER && m >= link[k].next_marker_read) return m - link[k].next_latency;
      if (m < link[k].close_bc && m >= link[k].marker_read) return m - link[k].latency;
      return NEVER;
    endfunction

    // Hits of one FE BC that are certain to be delivered or certain to be dropped
    function bit [11:0] allowed_hits(int k, int n);
      int m;
      int close;
      int open;
      bit [11:0] allowed;
      m = read_bc_of(k, n);
      if (m == NEVER) return 12'hFFF;
      allowed = 12'hFFF;
      close = link[k].close_bc;
      open = (link[k].next_open != NEVER && n >= link[k].next_marker_fe) ? link[k].next_open : link[k].open_bc;
      if (in_range(m, close - 2, close + 1)) allowed = 0;
      if (in_range(m, open - 13, open - 1)) allowed = 0;
      for (int b = 0; b < 12; b++) begin
        int exit_bc;
        exit_bc = (3 * m + int'(delay[12 * k + b])) / 3;
        if (in_range(exit_bc, close - 2, close + 1) && m < close) allowed[b] = 0;
      end
      return allowed;
    endfunction

    // Word pair of FE BC n, recorded as sent
    function bit [11:0] front_end_word(int k, int n);
      bit [11:0] value;
      int id;
      value = 0;
      link[k].fe_now = n;
      if (n >= link[k].zeros_from && n <= link[k].zeros_to) begin
        value = 0;
      end else if (n >= link[k].pattern_from && n <= link[k].pattern_to) begin
        id = fe_bcid(n);
        if (id >= 0 && id % 16 == 0) value = 12'h87F;
      end else begin
        if (link[k].plan_tag[wrap(n, HISTORY)] == n) value = link[k].plan[wrap(n, HISTORY)];
        if (noise_per_mille > 0)
          for (int b = 0; b < 12; b++)
            if ($urandom_range(999, 0) < noise_per_mille) value[b] = 1;
        value &= allowed_hits(k, n);
      end
      link[k].word[wrap(n, HISTORY)] = value;
      link[k].word_tag[wrap(n, HISTORY)] = n;
      return value;
    endfunction

    // Plan a hit on pad p read in BC m; returns 0 when that FE BC is already sent or never read
    function bit plan_read_hit(int p, int m);
      int k;
      int n;
      k = p / 12;
      n = fe_of_read(k, m);
      if (n == NEVER || n <= link[k].fe_now + 1) return 0;
      if (link[k].plan_tag[wrap(n, HISTORY)] != n) begin
        link[k].plan_tag[wrap(n, HISTORY)] = n;
        link[k].plan[wrap(n, HISTORY)] = 0;
      end
      link[k].plan[wrap(n, HISTORY)][p % 12] = 1;
      return 1;
    endfunction

    // Plan a hit on pad p at deskewed time s to s+2; returns the deskewed time or -1
    function int plan_skewed_hit(int p, int s);
      int m;
      int d;
      d = delay[p];
      if (s - d + 2 < 0) return -1;
      m = (s - d + 2) / 3;
      if (!plan_read_hit(p, m)) return -1;
      return 3 * m + d;
    endfunction

    // Register writes

    function void write_register(bit [6:0] addr, bit [15:0] data, int bc);
      if (addr == REG_CONTROL) begin
        control = data & 16'h000F;
      end else if (addr == REG_STATUS) begin
        if (data[9]) packet_error = 0;
        if (data[8]) phase_error = 0;
      end else if (addr == REG_RD_BCID) begin
        rd_bcid = data;
      end else if (addr == REG_L1_LATENCY) begin
        l1_latency = data & 16'h01FF;
      end else if (addr == REG_L1_WINDOW) begin
        l1_window = data & 16'h0003;
      end else if (addr == REG_L1_OVERFLOW) begin
        lost_count = 0;
        stale_count = 0;
      end else if (addr == REG_LBUF_PARITY) begin
        // the strobe is in the last core cycle of the BC before
        parity_count = 0;
        parity_unsure = 0;
        parity_clear_cycle = 3 * bc - 1;
      end else if (addr >= REG_TOWER_EN && addr <= REG_TOWER_EN + 10) begin
        old_tower_en = tower_en;
        tower_change_bc = bc;
        tower_en[addr - REG_TOWER_EN] = (addr == REG_TOWER_EN + 10) ? (data & 16'h00FF) : data;
        revise_recent(bc);
      end else if (addr == REG_MAP_ADDR) begin
        map_addr = data & 16'h00FF;
      end else if (addr == REG_MAP_DATA) begin
        old_map_word = map_known[map_addr] ? map_word[map_addr] : 16'h0000;
        map_change_addr = map_addr;
        map_change_bc = bc;
        map_word[map_addr] = data;
        map_known[map_addr] = 1;
        revise_recent(bc);
        map_addr = (map_addr + 1) & 16'h00FF;
      end else if (addr >= REG_DESKEW && addr < REG_DESKEW + PADS) begin
        delay[addr - REG_DESKEW] = data[5:0] > DESKEW_TAPS ? DESKEW_TAPS : data[5:0];
        pad_mask[addr - REG_DESKEW] = data[15];
      end
    endfunction

    // Let the BCs already predicted but not yet matched by the chip take the new tower setting or map entry too
    function void revise_recent(int bc);
      for (int n = bc - 9; n < bc; n++) begin
        bit [11:0] word;
        bit [7:0] index;
        bit known;
        if (n < 0 || vetoed[wrap(n, HISTORY)]) continue;
        pick(n, 0, 0, word, index, known);
        if (word == candidate[wrap(n, HISTORY)] && index == winner[wrap(n, HISTORY)]) continue;
        candidate_alt[wrap(n, HISTORY)] = word;
        winner_alt[wrap(n, HISTORY)] = index;
        if (!known) candidate_care[wrap(n, HISTORY)] = 0;
        build_entry(n);
      end
    endfunction

    // Aligned bit of a link in STATUS: 0, 1, or 2 when either is right
    function int aligned_state(int k, int bc);
      ptt_link l;
      l = link[k];
      if (l.next_open != NEVER) begin
        if (bc >= l.close_bc + 2 && bc <= l.next_marker_read - 2) return 0;
        if (bc >= l.next_open) return 1;
        if (bc >= l.close_bc + 2) return 2;
      end
      if (l.waiting_for_bcr && bc >= l.close_bc + 2) return 0;
      if (bc >= l.open_bc && bc < l.close_bc - 1) return 1;
      if (l.next_open == NEVER && bc >= l.close_bc + 2) return 0;
      return 2;
    endfunction

    // Expected register value and the bits that are certain
    function void register_value(bit [6:0] addr, int bc, output bit [15:0] value, output bit [15:0] care);
      value = 0;
      care = 16'hFFFF;
      if (addr == REG_CHIP_ID) begin
        value = CHIP_ID_VALUE;
      end else if (addr == REG_CONTROL) begin
        value = control;
      end else if (addr == REG_STATUS) begin
        value[9] = packet_error;
        value[8] = phase_error;
        for (int k = 0; k < LINKS; k++) begin
          int state;
          if (link[k].flags_unknown) care[4 + k] = 0;
          state = overflow_state(k, bc);
          if (state == 2) care[k] = 0;
          else value[k] = state[0];
          state = aligned_state(k, bc);
          if (state == 2) care[12 + k] = 0;
          else value[12 + k] = state[0];
        end
        // after test mode only the zero bits are known
        if (status_unknown) care = 16'h0C00;
      end else if (addr == REG_LNK_FILL) begin
        care = 0;
      end else if (addr == REG_RD_BCID) begin
        value = rd_bcid;
      end else if (addr == REG_L1_LATENCY) begin
        value = l1_latency;
      end else if (addr == REG_L1_WINDOW) begin
        value = l1_window;
      end else if (addr == REG_SEU_COUNT) begin
        value = 0;
      end else if (addr == REG_L1_OVERFLOW) begin
        int total;
        total = lost_count + stale_count;
        value = total > 65535 ? 16'hFFFF : total[15:0];
        if (unresolved_accepts() > 0) care = 0;
      end else if (addr == REG_LBUF_PARITY) begin
        value = parity_count > 65535 ? 16'hFFFF : parity_count[15:0];
        if (!parity_known()) care = 0;
      end else if (addr == REG_L1ID) begin
        value = last_l1id;
        if (bc - last_accept_bc < 8) care = 0;
      end else if (addr >= REG_TOWER_EN && addr <= REG_TOWER_EN + 10) begin
        value = tower_en[addr - REG_TOWER_EN];
      end else if (addr == REG_MAP_ADDR) begin
        value = map_addr;
      end else if (addr == REG_MAP_DATA) begin
        value = map_word[map_addr];
        if (!map_known[map_addr]) care = 0;
      end else if (addr >= REG_DESKEW && addr < REG_DESKEW + PADS) begin
        value = {pad_mask[addr - REG_DESKEW], 9'd0, delay[addr - REG_DESKEW]};
      end
    endfunction

    // A read at the end of its packet in BC bc takes the readback slot unless one is pending.
    // One that finds a readback pending waits for that readback's first byte.
    function void read_request(bit [6:0] addr, int bc);
      bit [15:0] value;
      bit [15:0] care;
      register_value(addr, bc, value, care);
      if (!readback_pending) begin
        take_read(addr, bc, value, care);
        readback_deadline = parse_state == 1 ? NEVER : bc + READBACK_SLACK;
        return;
      end
      if (read_waiting) readbacks_ignored++;
      read_waiting = 1;
      waiting_addr = addr;
      waiting_bc = bc;
      waiting_value = value;
      waiting_care = care;
    endfunction

    function void take_read(bit [6:0] addr, int bc, bit [15:0] value, bit [15:0] care);
      readback_pending = 1;
      readback_addr = addr;
      readback_request_bc = bc;
      readback_value = value;
      readback_care = care;
      if (addr == REG_MAP_DATA) map_addr = (map_addr + 1) & 16'h00FF;
    endfunction

    // Judge the waiting read once the readout has reached BC bc; started tells that a readback starts in it
    function void judge_waiting_read(int bc, bit started);
      if (!read_waiting) return;
      if (bc > waiting_bc + READ_POINT) begin
        read_waiting = 0;
        readbacks_ignored++;
      end else if (started) begin
        read_waiting = 0;
        take_read(waiting_addr, waiting_bc, waiting_value, waiting_care);
        readback_deadline = NEVER;
      end
    endfunction

    // A packet ends in BC bc, the first with FRAME low; a write takes effect one BC later
    function void packet(bit ok, bit write, bit [6:0] addr, bit [15:0] data, int bc);
      if (!ok) begin
        packet_error = 1;
        return;
      end
      if (write) begin
        write_pending = 1;
        write_addr = addr;
        write_data = data;
        write_bc = bc + 1;
      end else begin
        read_request(addr, bc);
      end
    endfunction

    // Per-BC prediction

    function void advance(int m);
      int n;
      last_bc = m;
      if (slip_at(m, 0) || slip_at(m, 1)) phase_error = 1;

      // apply a write that takes effect in this BC
      if (write_pending && write_bc == m) begin
        write_pending = 0;
        write_register(write_addr, write_data, m);
      end

      // free the far future of the rings
      for (int s = 3 * (m + 40); s < 3 * (m + 41); s++) begin
        skewed[wrap(s, THIRDS)] = 0;
        skewed_unknown[wrap(s, THIRDS)] = 0;
        fired[0][wrap(s, THIRDS)] = 0;
        fired[1][wrap(s, THIRDS)] = 0;
      end

      // count the BCID
      if (bcr_bc == m - 1) begin
        bcid[wrap(m, HISTORY)] = 0;
        bcid_known[wrap(m, HISTORY)] = 1;
      end else if (bcr_bc != LONG_AGO && m > bcr_bc) begin
        bcid[wrap(m, HISTORY)] = bcid[wrap(m - 1, HISTORY)] + (slip_at(m, 1) ? 2 : 1);
        bcid_known[wrap(m, HISTORY)] = bcid_known[wrap(m - 1, HISTORY)];
      end else begin
        bcid[wrap(m, HISTORY)] = 0;
        bcid_known[wrap(m, HISTORY)] = 0;
      end

      read_links(m);
      form(3 * m - 2);
      form(3 * m - 1);
      form(3 * m);
      choose_candidate(m - 1);
      build_entry(m - 1);
      if (slip_at(m + 3, 1)) build_entry(m - 2);
    endfunction

    // Hits read from the links in BC m, into the lanes and the latency buffer
    function void read_links(int m);
      bit [47:0] hits;
      bit [47:0] care;
      hits = 0;
      care = {48{1'b1}};
      for (int k = 0; k < LINKS; k++) begin
        ptt_link l;
        bit [11:0] word;
        bit known;
        int n;
        l = link[k];
        if (l.next_open != NEVER && m >= l.close_bc && m >= l.next_marker_read) begin
          l.latency = l.next_latency;
          l.open_bc = l.next_open;
          l.marker_read = l.next_marker_read;
          l.close_bc = NEVER;
          l.next_open = NEVER;
          l.next_marker_fe = NEVER;
          l.next_marker_read = NEVER;
          // an overflow drops entries, which moves the data read after it
          l.uncertain_from = may_overflow(k) ? l.marker_read : NEVER;
        end
        word = 0;
        known = 1;
        if (m >= l.open_bc && m < l.close_bc) begin
          n = m - l.latency;
          if (l.word_tag[wrap(n, HISTORY)] != n) begin
            known = 0;
            gap_count++;
          end else begin
            word = l.word[wrap(n, HISTORY)];
          end
          if (m >= l.uncertain_from) known = 0;
        end
        if (!known) care[12 * k +: 12] = 0;
        hits[12 * k +: 12] = known ? word : 12'h000;
        for (int b = 0; b < 12; b++) begin
          int p;
          int s;
          p = 12 * k + b;
          s = 3 * m + int'(delay[p]);
          if (pad_mask[p]) care[p] = 0;
          if (!known && m >= l.open_bc && m < l.close_bc && s / 3 < l.close_bc) begin
            if (!pad_mask[p]) skewed_unknown[wrap(s, THIRDS)][p] = 1;
          end else if (word[b] && !pad_mask[p]) begin
            if (s / 3 < l.close_bc) skewed[wrap(s, THIRDS)][p] = 1;
          end
        end
      end
      read_hits[wrap(m, HISTORY)] = hits;
      read_care[wrap(m, HISTORY)] = care;
    endfunction

    // Logical pads that fire at deskewed time s
    function void form(int s);
      for (int quad = 0; quad < 2; quad++) begin
        for (int j = 0; j < LOGICAL_PADS; j++) begin
          int layers;
          bit starts;
          layers = 0;
          starts = 0;
          for (int q = 0; q < 4; q++) begin
            int p;
            p = pad_of(quad, q, j);
            if (skewed[wrap(s, THIRDS)][p]) starts = 1;
            if (skewed[wrap(s, THIRDS)][p] || skewed[wrap(s + 1, THIRDS)][p] || skewed[wrap(s + 2, THIRDS)][p]) layers++;
          end
          if (starts && layers >= 3 && last_fire[quad][j] < s - 2) begin
            fired[quad][wrap(s, THIRDS)][j] = 1;
            last_fire[quad][j] = s;
          end else begin
            fired[quad][wrap(s, THIRDS)][j] = 0;
          end
        end
      end
    endfunction

    // Whether tower t fires in deskewed BC n
    function bit tower_fires(int t, int n);
      int i;
      int o;
      i = t / 8;
      o = outer_of(t);
      for (int s_in = 3 * n - 1; s_in <= 3 * n + 3; s_in++) begin
        if (!fired[0][wrap(s_in, THIRDS)][i]) continue;
        for (int s_out = s_in - 1; s_out <= s_in + 1; s_out++) begin
          int first;
          if (!fired[1][wrap(s_out, THIRDS)][o]) continue;
          first = s_in < s_out ? s_in : s_out;
          if (first >= 3 * n && first <= 3 * n + 2) return 1;
        end
      end
      return 0;
    endfunction

    // Winner of deskewed BC n and its candidate word
    function void pick(int n, bit use_old_enable, bit use_old_map, output bit [11:0] word, output bit [7:0] index, output bit known);
      word = NO_CANDIDATE;
      index = NO_TOWER;
      known = 1;
      for (int t = 0; t < TOWERS; t++) begin
        bit enabled;
        bit [15:0] map_value;
        enabled = use_old_enable ? old_tower_en[t / 16][t % 16] : tower_en[t / 16][t % 16];
        if (!enabled || !tower_fires(t, n)) continue;
        index = t;
        map_value = map_word[t];
        if (use_old_map && t == map_change_addr) map_value = old_map_word;
        if (!map_known[t]) known = 0;
        if (map_value[12] && map_value[7:0] != 8'hFF) word = {map_value[7:0], map_value[11:8]};
        return;
      end
    endfunction

    // Candidate of deskewed BC n, with the other value where a setting changed nearby
    function void choose_candidate(int n);
      bit [11:0] word;
      bit [7:0] index;
      bit known;
      bit [11:0] word_old;
      bit [7:0] index_old;
      bit known_old;
      bit care;
      pick(n, 0, 0, word, index, known);
      word_old = word;
      index_old = index;
      known_old = 1;
      if (in_range(n, tower_change_bc - 9, tower_change_bc + 2) || in_range(n, map_change_bc - 9, map_change_bc + 2))
        pick(n, in_range(n, tower_change_bc - 9, tower_change_bc + 2), in_range(n, map_change_bc - 9, map_change_bc + 2), word_old, index_old, known_old);
      care = known && known_old;
      if (!care) unknown_winner_count++;
      for (int s = 3 * n - 6; s <= 3 * n + 5; s++) if (skewed_unknown[wrap(s, THIRDS)] != 0) care = 0;
      candidate_unvetoed[wrap(n, HISTORY)] = word;
      vetoed[wrap(n, HISTORY)] = veto_of(n);
      if (vetoed[wrap(n, HISTORY)]) begin
        word = NO_CANDIDATE;
        index = NO_TOWER;
        word_old = NO_CANDIDATE;
        index_old = NO_TOWER;
        care = 1;
      end
      candidate[wrap(n, HISTORY)] = word;
      winner[wrap(n, HISTORY)] = index;
      candidate_alt[wrap(n, HISTORY)] = word_old;
      winner_alt[wrap(n, HISTORY)] = index_old;
      candidate_care[wrap(n, HISTORY)] = care;
    endfunction

    // Latency-buffer entry of BC n with the bits that are certain
    function void build_entry(int n);
      bit [47:0] hits;
      bit [47:0] hit_care;
      bit [31:0] word[3];
      bit [31:0] care[3];
      bit [31:0] alt_word1;
      bit [31:0] alt_word2;
      int slot;
      int source;
      slot = wrap(n, HISTORY);
      // candidate stages loaded once more or once less at a slip
      source = slot;
      if (slip_at(n + 4, 0)) source = wrap(n - 1, HISTORY);
      if (slip_at(n + 5, 1)) source = wrap(n + 1, HISTORY);
      hits = read_hits[slot];
      hit_care = read_care[slot];
      word[0] = {1'b0, hits[30:0]};
      care[0] = {1'b1, hit_care[30:0]};
      word[1] = {1'b0, 2'b00, candidate[source], hits[47:31]};
      care[1] = {1'b1, 2'b11, {12{candidate_care[source]}}, hit_care[47:31]};
      word[2] = {1'b0, 11'd0, winner[source], bcid[slot]};
      care[2] = {1'b1, 11'h7FF, {8{candidate_care[source]}}, {12{bcid_known[slot]}}};
      alt_word1 = {1'b0, 2'b00, candidate_alt[source], hits[47:31]};
      alt_word2 = {1'b0, 11'd0, winner_alt[source], bcid[slot]};
      for (int w = 0; w < 3; w++) begin
        word[w][31] = ^word[w][30:0];
        if (care[w][30:0] != 31'h7FFF_FFFF) care[w][31] = 0;
      end
      alt_word1[31] = ^alt_word1[30:0];
      alt_word2[31] = ^alt_word2[30:0];
      entry_value[slot] = {word[2], word[1], word[0]};
      entry_alt[slot] = {alt_word2, alt_word1, word[0]};
      entry_care[slot] = {care[2], care[1], care[0]};
    endfunction

    // Expected candidate of deskewed BC n
    function void expected_candidate(int n, output bit [11:0] word, output bit [11:0] alt, output bit care);
      word = candidate[wrap(n, HISTORY)];
      alt = candidate_alt[wrap(n, HISTORY)];
      care = candidate_care[wrap(n, HISTORY)];
    endfunction

    // Word expected in the trigger slot of BC o
    // After an early slip in BC S the clock falls on the high half again in slot S, and slot S+1 has
    // no rising edge and so no word.
    function void expected_slot(int o, output bit [11:0] word, output bit [11:0] alt, output bit care, output bit absent);
      expected_candidate(o - 5, word, alt, care);
      absent = slip_at(o - 1, 0);
      if (slip_at(o, 0)) begin
        word = {word[11:6], word[11:6]};
        alt = {alt[11:6], alt[11:6]};
      end
    endfunction

    // L1 accept in BC k

    function void accept(int k);
      ptt_accept a;
      a = new();
      a.seq = accept_seq;
      a.l1id = accept_seq[15:0];
      accept_seq++;
      a.bc = k;
      a.window = l1_window[1:0];
      a.first = k - l1_latency[8:0];
      a.flagged = 0;
      for (int i = 0; i <= a.window; i++) begin
        bit [95:0] flip;
        int e;
        flip = 0;
        e = entry_read(k, a.first + i);
        a.unknown[i] = e == NEVER;
        foreach (slip_bc[j]) if (a.first + i >= slip_bc[j] - 8 && a.first + i <= slip_bc[j] + 2) slip_entries_read++;
        if (e != a.first + i) slip_entries_moved++;
        if (e == NEVER) begin
          // an address that a late slip left holding what it held before the reset
          a.value[i] = 0;
          a.alternate[i] = 0;
          a.care[i] = 0;
          a.flags[i] = 0;
          continue;
        end
        if (flip_mask.exists(e)) flip = flip_mask[e];
        a.value[i] = entry_value[wrap(e, HISTORY)] ^ flip;
        a.alternate[i] = entry_alt[wrap(e, HISTORY)] ^ flip;
        a.care[i] = entry_care[wrap(e, HISTORY)];
        a.flags[i] = {^flip[95:64], ^flip[63:32], ^flip[31:0]};
        if (flip != 0) a.flagged = 1;
      end

      // with nothing queued or in copy, the copy starts in the next BC
      a.exact = unresolved_accepts() == 0;
      if (a.first < first_bc_after_reset - 2) a.stale_by_reset = 2;
      else if (a.first <= first_bc_after_reset + 2) a.stale_by_reset = 1;
      else a.stale_by_reset = 0;
      a.state = 0;
      a.start_bc = NEVER;
      a.copy_low = NEVER;
      a.copy_high = NEVER;
      accepts.push_back(a);
      last_l1id = a.l1id;
      last_accept_bc = k;
    endfunction

    // Accept counts
    function int unresolved_accepts();
      int count;
      count = 0;
      foreach (accepts[i]) if (accepts[i].state == 0) count++;
      return count;
    endfunction

    // Injections and the parity count

    // Invert bit b of latency-buffer word w in the entry of BC n
    function void inject(int n, int w, int b);
      bit [95:0] flip;
      flip = 0;
      if (flip_mask.exists(n)) flip = flip_mask[n];
      flip[32 * w + b] = ~flip[32 * w + b];
      flip_mask[n] = flip;
    endfunction

    function bit window_injected(ptt_accept a);
      for (int i = 0; i <= a.window; i++) if (flip_mask.exists(a.first + i)) return 1;
      return 0;
    endfunction

    // Whether the count is certain: no flagged accept waits and no count straddles a clearing write
    function bit parity_known();
      if (parity_unsure) return 0;
      foreach (accepts[i]) if (accepts[i].state == 0 && accepts[i].flagged) return 0;
      return 1;
    endfunction

    // Count a flagged word of an event read out, against the last clearing write.
    // The copy writes word i 4 + 3*(i/2) + i%2 core cycles after it starts in phase 0; the
    // start is exact only when the accept found nothing queued, otherwise it lies within the copy bounds.
    function void count_parity(ptt_accept a, int index);
      int offset;
      int low;
      int high;
      if (a.unknown[index]) parity_unsure = 1;
      if (a.flags[index] == 0) return;
      flagged_words++;
      offset = 4 + 3 * (index / 2) + index % 2;
      if (a.exact) begin
        low = 3 * (a.bc + 1) + offset;
        high = low;
      end else begin
        low = 3 * a.copy_low + offset;
        high = 3 * (a.copy_high + 1) + offset;
      end
      if (high < parity_clear_cycle) return;
      if (low < parity_clear_cycle) parity_unsure = 1;
      parity_count++;
    endfunction

    function int accepts_out();
      int count;
      count = 0;
      foreach (accepts[i]) if (accepts[i].state == 1) count++;
      return count;
    endfunction

    function int accepts_lost();
      int count;
      count = 0;
      foreach (accepts[i]) if (accepts[i].state == 2) count++;
      return count;
    endfunction

    // Check that an accept lost at its BC found a queue that could have been full
    function void check_loss(ptt_accept lost);
      int queued;
      queued = 0;
      foreach (accepts[i]) begin
        if (accepts[i].seq >= lost.seq) break;
        if (accepts[i].state == 1 && accepts[i].copy_high > lost.bc && accepts[i].start_bc > lost.bc) queued++;
      end
      if (queued <= 6)
        fail($sformatf("L1 accept of BC %0d (L1ID %0d) lost although at most %0d accepts could be queued", lost.bc, lost.l1id, queued));
    endfunction

    // Mark every accept still missing as lost; the readout must be idle and the queue empty
    function void settle();
      foreach (accepts[i]) begin
        if (accepts[i].state == 0) begin
          accepts[i].state = 2;
          lost_count++;
          check_loss(accepts[i]);
        end
      end
    endfunction

    // Check that the chip held no more events than the derandomizer and the queue allow
    function void check_capacity();
      int words_in;
      int finished;
      int held;
      foreach (accepts[i]) begin
        if (accepts[i].state != 1) continue;
        words_in = 0;
        foreach (accepts[j]) if (accepts[j].state == 1 && accepts[j].seq <= accepts[i].seq) words_in += accepts[j].words;
        finished = 0;
        foreach (word_start[q]) if (word_start[q] + 16 < accepts[i].bc) finished++;
        held = words_in - finished;
        if (held > 256 + 9 * (accepts[i].window + 1) + 4)
          fail($sformatf("%0d words held at the accept of BC %0d, beyond the derandomizer and the queue", held, accepts[i].bc));
      end
    endfunction

    // Copy bounds of an event from the words of the events ahead of it
    function void copy_bounds(ptt_accept a, ptt_accept previous, int ahead);
      int low;
      int high;
      int index;
      low = a.bc + 1;
      high = a.bc + COPY_SLACK;
      if (previous != null) begin
        if (previous.copy_low + 1 > low) low = previous.copy_low + 1;
        if (previous.copy_high + previous.words + COPY_SLACK > high) high = previous.copy_high + previous.words + COPY_SLACK;
      end
      index = ahead - (256 - 1) - PREFETCH_WORDS - 1;
      if (index >= 0 && word_start[index] > low) low = word_start[index];
      index = ahead - (256 - (a.window + 1)) - 1;
      if (index >= 0 && word_start[index] + 16 + COPY_SLACK > high) high = word_start[index] + 16 + COPY_SLACK;
      a.copy_low = low;
      a.copy_high = high;
    endfunction

    // Readout stream

    function void readout_byte(int bc, bit [7:0] value);
      if (parse_state != 0 || value != 8'h00) last_busy_bc = bc;
      judge_waiting_read(bc, 0);
      case (parse_state)
        0: begin
          if (value == EVENT_HEADER) begin
            if (readback_pending && readback_deadline != NEVER && bc > readback_request_bc + READBACK_SLACK)
              fail($sformatf("event started in BC %0d ahead of the readback requested in BC %0d", bc, readback_request_bc));
            parse_state = 1;
            parse_count = 0;
            parse_event = null;
            parse_word_index = 0;
            parse_words_left = 1;
            if (readback_pending && readback_deadline != NEVER) readback_deadline = NEVER;
          end else if (value == READBACK_HEADER) begin
            parse_state = 2;
            parse_count = 0;
            check_readback_time(bc);
            sending = readback_pending;
            sending_addr = readback_addr;
            sending_value = readback_value;
            sending_care = readback_care;
            sending_request_bc = readback_request_bc;
            readback_pending = 0;
            last_readback_start = bc;
            judge_waiting_read(bc, 1);
          end else if (value != 8'h00) begin
            fail($sformatf("readout byte 0x%02h between packets", value));
          end
        end
        1: begin
          parse_word = {parse_word[119:0], value};
          parse_count++;
          if (parse_count == 16) begin
            parse_count = 0;
            word_start.push_back(bc - 15);
            event_word(bc);
          end
        end
        2: begin
          parse_readback = {parse_readback[15:0], value};
          parse_count++;
          if (parse_count == 3) begin
            parse_state = 0;
            readback_done(parse_readback);
          end
        end
        default: parse_state = 0;
      endcase
    endfunction

    function void check_readback_time(int bc);
      if (!readback_pending) begin
        fail("readback with no read request pending");
        return;
      end
      if (readback_deadline != NEVER && bc > readback_deadline)
        fail($sformatf("readback in BC %0d, requested in BC %0d, deadline BC %0d", bc, readback_request_bc, readback_deadline));
    endfunction

    // Idle-time check of a pending readback, called once per BC
    function void readback_watch(int bc);
      if (readback_pending && parse_state == 0 && readback_deadline == NEVER) readback_deadline = bc + READBACK_SLACK;
      if (readback_pending && parse_state == 0 && bc > readback_deadline + 4) begin
        fail($sformatf("readback for address 0x%02h requested in BC %0d never came", readback_addr, readback_request_bc));
        readback_pending = 0;
      end
    endfunction

    // Compare a readback with the value at the request or at its arrival
    function void readback_done(bit [23:0] bytes);
      bit [15:0] now_value;
      bit [15:0] now_care;
      readbacks_seen++;
      last_readback_data = bytes[15:0];
      if (!sending) return;
      sending = 0;
      if (bytes[23] != 0 || bytes[22:16] != sending_addr) begin
        fail($sformatf("readback address byte 0x%02h, expected 0x%02h", bytes[23:16], sending_addr));
        return;
      end
      if (sending_addr == REG_STATUS && !status_unknown)
        for (int k = 0; k < LINKS; k++) if (bytes[k]) overflow_seen(k, sending_request_bc);
      if (((bytes[15:0] ^ sending_value) & sending_care) == 0) return;
      if (sending_addr != REG_MAP_DATA) begin
        register_value(sending_addr, last_bc, now_value, now_care);
        if (((bytes[15:0] ^ now_value) & now_care & sending_care) == 0) return;
      end
      fail($sformatf("readback of 0x%02h is 0x%04h, expected 0x%04h under mask 0x%04h",
                     sending_addr, bytes[15:0], sending_value, sending_care));
    endfunction

    // Accept lookup
    function ptt_accept find_accept(bit [15:0] l1id);
      foreach (accepts[i]) if (accepts[i].state == 0 && accepts[i].l1id == l1id) return accepts[i];
      return null;
    endfunction

    function ptt_accept previous_out(int seq);
      ptt_accept found;
      found = null;
      foreach (accepts[i]) if (accepts[i].state == 1 && accepts[i].seq < seq) found = accepts[i];
      return found;
    endfunction

    // Compare one derandomizer word of the event being read out
    function void event_word(int bc);
      bit [127:0] expected;
      bit [127:0] alternate;
      bit [127:0] care;
      if (parse_word_index == 0) begin
        first_event_word(bc);
        if (parse_state != 1) return;
      end else if (parse_event != null) begin
        expected = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, parse_event.flags[parse_word_index], 8'd0,
                    parse_event.value[parse_word_index]};
        alternate = {parse_event.l1id, parse_word_index[1:0], parse_event.window[1:0], 1'b0, parse_event.flags[parse_word_index], 8'd0,
                     parse_event.alternate[parse_word_index]};
        care = {32'hFFFF_FFFF, parse_event.care[parse_word_index]};
        if (parse_event.unknown[parse_word_index]) care[106:104] = 0;
        entries_checked++;
        if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
          fail($sformatf("L1ID %0d word %0d is %032h, expected %032h (entry of BC %0d, care %032h)",
                         parse_event.l1id, parse_word_index, parse_word, expected, parse_event.first + parse_word_index, care));
        count_parity(parse_event, parse_word_index);
        last_word_flagged = parse_event.flags[parse_word_index] != 0;
      end
      parse_word_index++;
      parse_words_left--;
      if (parse_words_left <= 0) begin
        parse_state = 0;
      end
    endfunction

    // Identify an event by its first word and decide whether it may be stale
    function void first_event_word(int bc);
      bit [15:0] l1id;
      bit stale;
      ptt_accept a;
      int ahead;
      bit must_stale;
      bit may_stale;
      l1id = parse_word[127:112];
      stale = parse_word[107];
      events_seen++;
      a = find_accept(l1id);
      if (a == null) begin
        fail($sformatf("event with L1ID %0d matches no waiting L1 accept", l1id));
        parse_event = null;
        parse_words_left = stale ? 1 : parse_word[109:108] + 1;
        return;
      end

      // resolve the accepts skipped ahead of it
      foreach (accepts[i]) begin
        if (accepts[i].seq >= a.seq) break;
        if (accepts[i].state == 0) begin
          accepts[i].state = 2;
          lost_count++;
          check_loss(accepts[i]);
        end
      end

      a.state = 1;
      a.start_bc = bc - 16;
      a.stale = stale;
      a.words = stale ? 1 : a.window + 1;
      ahead = word_start.size() - 1;
      copy_bounds(a, previous_out(a.seq), ahead);
      parse_event = a;
      parse_words_left = a.words;

      // decide whether stale is required, allowed or wrong
      must_stale = a.stale_by_reset == 2 || a.copy_low - a.first > 500;
      may_stale = must_stale || a.stale_by_reset == 1 || a.copy_high - a.first > 500;
      if (must_stale) stale_required++;
      if (a.copy_low - a.first >= 512) stale_overwritten++;
      if (window_injected(a)) begin
        if (stale) injected_stale++;
        else injected_read++;
      end
      if (stale) begin
        stale_count++;
        stale_seen++;
        if (last_word_flagged) stale_after_flag++;
        last_word_flagged = 0;
        if (!may_stale)
          fail($sformatf("L1ID %0d (accept BC %0d, first entry BC %0d) sent stale, copy by BC %0d at the latest",
                         l1id, a.bc, a.first, a.copy_high));
        if (parse_word[111:0] != {2'b00, 2'b00, 1'b1, 107'd0})
          fail($sformatf("stale event L1ID %0d word is %032h", l1id, parse_word));
      end else begin
        bit [127:0] expected;
        bit [127:0] alternate;
        bit [127:0] care;
        if (must_stale)
          fail($sformatf("L1ID %0d (accept BC %0d, first entry BC %0d) not stale, copy from BC %0d at the earliest",
                         l1id, a.bc, a.first, a.copy_low));
        expected = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.value[0]};
        alternate = {a.l1id, 2'b00, a.window[1:0], 1'b0, a.flags[0], 8'd0, a.alternate[0]};
        care = {32'hFFFF_FFFF, a.care[0]};
        if (a.unknown[0]) care[106:104] = 0;
        entries_checked++;
        if (((parse_word ^ expected) & care) != 0 && ((parse_word ^ alternate) & care) != 0)
          fail($sformatf("L1ID %0d word 0 is %032h, expected %032h (entry of BC %0d, care %032h)",
                         l1id, parse_word, expected, a.first, care));
        count_parity(a, 0);
        last_word_flagged = a.flags[0] != 0;
      end
    endfunction

    // Whether the readout parser is idle and nothing waits
    function bit readout_idle();
      return parse_state == 0 && !readback_pending && !read_waiting;
    endfunction

  endclass

endpackage
