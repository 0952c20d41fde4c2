// L1 accept queue and window copy

module ptt_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         l1a,
  input  logic [8:0]   bc_count,
  input  logic         bc_count_wrapped,
  output logic         lbuf_read,
  output logic [8:0]   lbuf_read_address,
  input  logic [95:0]  lbuf_read_entry,
  output logic         derand_write,
  output logic [127:0] derand_write_word,
  input  logic [8:0]   derand_word_count,
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [6:0]   reg_address,
  input  logic [15:0]  reg_write_data,
  output logic [15:0]  reg_read_data,
  output logic         seu_corrected
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [8:0] STALE_AGE = 9'd501;
  localparam logic [9:0] DERAND_DEPTH = 10'd256;

  logic        latency_write;
  logic        window_write;
  logic        overflow_clear;
  logic [8:0]  latency;
  logic [1:0]  window;
  logic        latency_corrected;
  logic        window_corrected;

  logic [15:0] last_l1id;
  logic        accepted_any;
  logic [15:0] accept_l1id;
  logic        queue_full;
  logic        accept;
  logic        accept_lost;
  logic [8:0]  accept_first;
  logic        accept_stale;

  logic [15:0] queue_l1id [QUEUE_DEPTH];
  logic [8:0]  queue_first [QUEUE_DEPTH];
  logic [1:0]  queue_window [QUEUE_DEPTH];
  logic        queue_stale [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] expired;
  logic [8:0]  expiry_address;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  queue_count;
  logic        queue_pop;

  logic [15:0] head_l1id;
  logic [8:0]  head_first;
  logic [1:0]  head_window;
  logic        head_stale;
  logic [2:0]  head_words;
  logic        derand_room;

  logic        copy_active;
  logic        copy_stale;
  logic [1:0]  copy_index;
  logic        copy_busy;
  logic        copy_start;
  logic        issue;
  logic [1:0]  issue_index;
  logic        issue_last;
  logic [2:0]  tag_valid;
  logic [1:0]  tag_index [3];
  logic [2:0]  tag_last;
  logic        write_last;

  logic        parity_clear;
  logic [2:0]  parity_flags;
  logic [15:0] parity_count;

  logic [1:0]  overflow_increment;
  logic [16:0] overflow_sum;
  logic [15:0] overflow_count;
  logic [15:0] read_value;

  // Decode register writes
  assign latency_write = reg_write & (reg_address == 7'h05);
  assign window_write = reg_write & (reg_address == 7'h06);
  assign overflow_clear = reg_write & (reg_address == 7'h08);
  assign parity_clear = reg_write & (reg_address == 7'h0A);

  ptt_cfg_tmr #(
    .WIDTH      (9),
    .RESET_VALUE(9'h064)
  ) u_latency (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(latency_write),
    .write_data  (reg_write_data[8:0]),
    .value       (latency),
    .corrected   (latency_corrected)
  );

  ptt_cfg_tmr #(
    .WIDTH      (2),
    .RESET_VALUE(2'd0)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(window_write),
    .write_data  (reg_write_data[1:0]),
    .value       (window),
    .corrected   (window_corrected)
  );

  assign seu_corrected = latency_corrected | window_corrected;

  // Number every accept, lost ones included
  assign accept_l1id = accepted_any ? last_l1id + 16'd1 : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_l1id <= '0;
      accepted_any <= 1'b0;
    end else if (l1a) begin
      last_l1id <= accept_l1id;
      accepted_any <= 1'b1;
    end
  end

  // Take the accept into the queue or count it lost
  // An entry before the first BC after reset can only be the window's
  // first one, so the count since reset decides that case at once.
  assign queue_full = (queue_count == 4'(QUEUE_DEPTH));
  assign accept = l1a & ~queue_full;
  assign accept_lost = l1a & queue_full;
  assign accept_first = bc_count - latency;
  assign accept_stale = (~bc_count_wrapped & (bc_count < latency)) | (latency > 9'd500);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_l1id[entry] <= '0;
        queue_first[entry] <= '0;
        queue_window[entry] <= '0;
      end
    end else if (accept) begin
      queue_l1id[tail] <= accept_l1id;
      queue_first[tail] <= accept_first;
      queue_window[tail] <= window;
    end
  end

  // Mark entries whose first BC has become 501 BC old
  // Each entry is checked every cycle because an accept can wait in the
  // queue for thousands of BC while the derandomizer is full.
  assign expiry_address = bc_count - STALE_AGE;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_expiry
    assign expired[entry] = (queue_first[entry] == expiry_address);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_stale[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (accept && tail == 3'(entry)) begin
          queue_stale[entry] <= accept_stale;
        end else begin
          queue_stale[entry] <= queue_stale[entry] | expired[entry];
        end
      end
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (queue_pop) begin
        head <= head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, accept} - {3'd0, queue_pop};
    end
  end

  // Look at the oldest accept
  assign head_l1id = queue_l1id[head];
  assign head_first = queue_first[head];
  assign head_window = queue_window[head];
  assign head_stale = queue_stale[head] | expired[head];
  assign head_words = head_stale ? 3'd1 : {1'b0, head_window} + 3'd1;
  assign derand_room = ({1'b0, derand_word_count} + {7'd0, head_words}) <= DERAND_DEPTH;

  // Start a copy in phase 0 once the previous one has been written
  // Waiting for the last write keeps the derandomizer count exact when
  // the room test is made.
  assign copy_busy = copy_active | (|tag_valid) | derand_write;
  assign copy_start = (phase == 2'd0) & ~copy_busy & (queue_count != 4'd0) & derand_room;

  // Issue latency buffer reads for phases 1 and 2
  assign issue = copy_start | (copy_active & (phase != 2'd2));
  assign issue_index = copy_start ? 2'd0 : copy_index;
  assign issue_last = copy_start ? (head_stale | (head_window == 2'd0)) : (copy_index == head_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_stale <= 1'b0;
      copy_index <= '0;
      lbuf_read <= 1'b0;
      lbuf_read_address <= '0;
    end else begin
      if (copy_start) begin
        copy_stale <= head_stale;
      end
      if (issue) begin
        copy_active <= ~issue_last;
        copy_index <= issue_index + 2'd1;
        // Add the index before the start decision arrives, which comes from the room test
        lbuf_read_address <= copy_start ? head_first : head_first + {7'd0, copy_index};
      end
      lbuf_read <= copy_start ? ~head_stale : issue;
    end
  end

  // Follow each word to the latency buffer read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_index[stage] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
      tag_last <= {tag_last[1:0], issue_last};
      tag_index[0] <= issue_index;
      tag_index[1] <= tag_index[0];
      tag_index[2] <= tag_index[1];
    end
  end

  // Build the derandomizer word
  // It is registered here so that the long run to the derandomizer
  // macros gets a whole cycle before their falling-edge inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derand_write <= 1'b0;
      write_last <= 1'b0;
      derand_write_word <= '0;
    end else begin
      derand_write <= tag_valid[2];
      write_last <= tag_last[2];
      // The parity flags load every cycle, away from the tag_valid[2]
      // enable tree; the derandomizer samples them only in the
      // derand_write cycle, which always follows a tag_valid[2] cycle.
      derand_write_word[106:104] <= copy_stale ? 3'd0 : parity_flags;
      if (tag_valid[2]) begin
        derand_write_word[127:112] <= head_l1id;
        derand_write_word[111:110] <= tag_index[2];
        derand_write_word[109:108] <= copy_stale ? 2'd0 : head_window;
        derand_write_word[107] <= copy_stale;
        derand_write_word[103:96] <= '0;
        derand_write_word[95:0] <= copy_stale ? 96'd0 : lbuf_read_entry;
      end
    end
  end

  // Check the parity of every latency-buffer word that the copy reads
  // The count takes the registered flags in the derand_write cycle, so the
  // check's XOR trees and the run from the far macro end at those flags.
  ptt_lbuf_parity u_parity (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_entry  (lbuf_read_entry),
    .flags       (parity_flags),
    .count_enable(derand_write),
    .word_flags  (derand_write_word[106:104]),
    .clear       (parity_clear),
    .count       (parity_count)
  );

  assign queue_pop = derand_write & write_last;

  // Count lost accepts and stale events
  // A write clears the count, and an event in the same cycle still counts.
  assign overflow_increment = {1'b0, accept_lost} + {1'b0, copy_start & head_stale};
  assign overflow_sum = {1'b0, overflow_count} + {15'd0, overflow_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (overflow_clear) begin
      overflow_count <= {14'd0, overflow_increment};
    end else if (overflow_sum[16]) begin
      overflow_count <= '1;
    end else begin
      overflow_count <= overflow_sum[15:0];
    end
  end

  // Return register contents
  always_comb begin
    case (reg_address)
      7'h05: read_value = {7'd0, latency};
      7'h06: read_value = {14'd0, window};
      7'h08: read_value = overflow_count;
      7'h09: read_value = last_l1id;
      7'h0A: read_value = parity_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else if (reg_read) begin
      reg_read_data <= read_value;
    end
  end

endmodule
