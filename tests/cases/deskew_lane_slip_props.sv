// Deskew lane against release 1.1 across BC phase slips

module deskew_lane_slip_props #(
  parameter int DESKEW_TAPS = 36,
  parameter int AGREE_CYCLES = 38,
  parameter int SETTING_WIDTH = $clog2(DESKEW_TAPS + 1)
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     bc_edge,
  input logic                     word,
  input logic [SETTING_WIDTH-1:0] delay,
  input logic                     mask,
  input logic                     link_masked
);

  localparam int ENTRIES = (DESKEW_TAPS + 2) / 3;
  localparam int SETTLED_CYCLES = DESKEW_TAPS + 1;
  localparam int QUIET_LIMIT = ((AGREE_CYCLES > SETTLED_CYCLES) ? AGREE_CYCLES : SETTLED_CYCLES) + 1;
  localparam int QUIET_WIDTH = $clog2(QUIET_LIMIT + 1);

  logic [1:0]             phase;
  logic                   locked;
  logic                   slip;
  logic                   phase_error;
  logic [QUIET_WIDTH-1:0] quiet;
  logic                   settled;
  logic                   valid;
  logic [2:1]             valid_history;
  logic [3:1]             entry_age;
  logic [DESKEW_TAPS-1:0] read_line;
  logic                   line_clk;
  logic                   reference_deskewed;
  logic                   deskewed;
  logic                   reset_seen = 1'b0;

  // Recover the BC phase of one link
  // The counter, its lock and the phase error are those of ptt_bc_phase,
  // with the sampled bc edge free in every core cycle, so the counter may
  // be reloaded in any phase, any number of times, and the BC may slip
  // either way. The read flag and its history are built as ptt_lnk_fifo and
  // ptt_deskew build them, in functional mode (scan_en low), all on the one
  // core reset. The core clock, rst_n, word, delay and both masks are free
  // in every formal step.
  assign slip = bc_edge && locked && phase != 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd3;
      locked <= 1'b0;
    end else if (bc_edge) begin
      phase <= 2'd2;
      locked <= 1'b1;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else if (phase != 2'd3) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= slip;
    end
  end

  // Count the cycles since the last phase error
  // The count is zero in the flag cycle and saturates one above the counts
  // judged, so that those are only reached after a flag. A reset empties
  // both lanes, so it leaves the count saturated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= QUIET_WIDTH'(QUIET_LIMIT);
    end else if (slip) begin
      quiet <= '0;
    end else if (quiet != QUIET_WIDTH'(QUIET_LIMIT)) begin
      quiet <= quiet + 1'b1;
    end
  end

  assign settled = quiet >= QUIET_WIDTH'(SETTLED_CYCLES);

  // Flag the read cycle and its history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      valid_history <= '0;
    end else begin
      valid <= phase == 2'd0;
      valid_history <= {valid_history[1], valid};
    end
  end

  assign entry_age = {valid, valid_history};

  // Record the read cycles beside the reference line
  // Bit p is set when reference flop p holds the hit of a read cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
    end else begin
      read_line <= {read_line[DESKEW_TAPS-2:0], valid};
    end
  end

  // Gate the line clock
  ptt_icg u_line_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(1'b0),
    .gated_clk  (line_clk)
  );

  // Run both lanes side by side
  ptt_deskew_lane_r11 #(
    .DESKEW_TAPS(DESKEW_TAPS)
  ) reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .word       (word),
    .valid      (valid),
    .delay      (delay),
    .mask       (mask),
    .link_masked(link_masked),
    .deskewed   (reference_deskewed)
  );

  ptt_deskew_lane #(
    .DESKEW_TAPS(DESKEW_TAPS)
  ) lane (
    .clk        (clk),
    .line_clk   (line_clk),
    .rst_n      (rst_n),
    .word       (word),
    .valid      (valid),
    .entry_age  (entry_age),
    .delay      (delay),
    .mask       (mask),
    .link_masked(link_masked),
    .deskewed   (deskewed)
  );

  // Judge the lanes from the first reset on
  always_latch begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
  end

  // Match the reference from AGREE_CYCLES after the last phase error
  // At 36 taps a hit read in the flag cycle, after a reload in phase 0,
  // still leaves the reference at delay 36 in cycle 37, where the lane has
  // shifted it out. From cycle 38 on both lanes show only hits read after
  // the flag.
  always @(*) begin
    if (reset_seen && quiet >= QUIET_WIDTH'(AGREE_CYCLES)) begin
      assert (deskewed == reference_deskewed);
    end
  end

  // Tie the phase error and the lock to the counter
  // These ties and those below carry the induction. The core clock may stall
  // for any number of steps, so they have to hold across a single edge.
  always @(*) begin
    if (reset_seen) begin
      assert (quiet <= QUIET_WIDTH'(QUIET_LIMIT));
      assert (phase_error == (quiet == '0));
      assert (locked == (phase != 2'd3));
    end
  end

  // Tie the read history to the record
  always @(*) begin
    if (reset_seen) begin
      assert (valid_history == read_line[1:0]);
    end
  end

  // Hold each entry as the hit of its read cycle
  // Entry n is the hit of the (n+1)th newest read cycle, so it equals the
  // reference flop of that cycle. This holds through any slip, and the
  // reference holds no hit outside a read cycle.
  always @(*) begin
    int newer_reads;
    newer_reads = 0;
    for (int position = 0; position < DESKEW_TAPS; position++) begin
      if (reset_seen && !read_line[position]) begin
        assert (!reference.line[position]);
      end
      if (reset_seen && read_line[position] && newer_reads < ENTRIES) begin
        assert (lane.line[newer_reads] == reference.line[position]);
      end
      newer_reads += int'(read_line[position]);
    end
  end

  // Step the phase from the flag cycle on
  // The flag cycle is in phase 2 and no reload slips before the next flag,
  // so the phase and the read cycles since the flag follow from the count.
  // DESKEW_TAPS + 1 cycles after the flag the reference line holds only
  // hits read since, and the lanes are tied as without slips.
  always @(*) begin
    if (reset_seen && !settled) begin
      assert (locked && phase == 2'((quiet + 2) % 3));
      if (quiet >= 1) begin
        assert (valid == (quiet % 3 == 2));
      end
      for (int position = 0; position < DESKEW_TAPS; position++) begin
        if (position + 2 <= int'(quiet)) begin
          assert (read_line[position] == (quiet % 3 == position % 3));
        end
      end
    end
  end

  // Tie the read history to the phase once settled
  always @(*) begin
    if (reset_seen && settled) case (phase)
      2'd3: assert (entry_age == 3'b000);
      2'd2: assert (!valid && !valid_history[2]);
      2'd0: assert (!valid && !valid_history[1]);
      2'd1: assert (entry_age == 3'b100);
    endcase
  end

  // Tie each entry to its place in the reference line once settled
  // As in the lane proof without slips: entry n equals reference flop
  // 3n + a - 1, where a is the age of the newest entry, and the flops
  // between them hold no hit.
  always @(*) begin
    if (reset_seen && settled) for (int position = 0; position < DESKEW_TAPS; position++) begin
      if (entry_age[position % 3 + 1]) begin
        assert (reference.line[position] == lane.line[position / 3]);
      end else begin
        assert (!reference.line[position]);
      end
    end
    if (reset_seen && settled && entry_age == 3'b000) begin
      assert (lane.line == '0);
    end
  end

  // Reach both slips and both sides of agreement
  always @(*) begin
    if (reset_seen) begin
      cover (slip && phase == 2'd0);
      cover (slip && phase == 2'd2);
      cover (quiet == QUIET_WIDTH'(AGREE_CYCLES - 1) && deskewed != reference_deskewed);
      cover (quiet == QUIET_WIDTH'(AGREE_CYCLES) && deskewed);
    end
  end

endmodule
