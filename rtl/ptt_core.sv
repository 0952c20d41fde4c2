// Pad tower trigger core

module ptt_core (
  input  logic       bc_clk,
  input  logic       core_clk,
  input  logic       lnk_clk0,
  input  logic       lnk_clk1,
  input  logic       lnk_clk2,
  input  logic       lnk_clk3,
  input  logic [5:0] lnk_d0,
  input  logic [5:0] lnk_d1,
  input  logic [5:0] lnk_d2,
  input  logic [5:0] lnk_d3,
  input  logic [3:0] ctl_d,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [5:0] trg_d,
  output logic       trg_clk,
  output logic [3:0] rdo_d,
  output logic       rdo_clk,
  output logic [3:0] scan_out
);

  logic        bc_clk_root;
  logic        core_clk_root;
  logic [3:0]  lnk_clk_root;
  logic        bc_rst_n;
  logic        core_rst_n;
  logic [3:0]  lnk_rst_n;

  logic [1:0]  phase;
  logic        phase_error;
  logic [11:0] bcid;
  logic        l1a;

  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] unit_read_data;
  logic        unit_seu_corrected;
  logic [15:0] link_read_data [4];
  logic [3:0]  link_seu_corrected;
  logic [15:0] deskew_read_data;
  logic        deskew_seu_corrected;
  logic [15:0] tower_read_data;
  logic        tower_seu_corrected;
  logic [15:0] l1_read_data;
  logic        l1_seu_corrected;

  logic [3:0]  link_reset;
  logic [3:0]  write_pointer_gray [4];
  logic [3:0]  read_pointer_gray [4];
  logic [95:0] entries [4];
  logic [3:0]  overflow_level;
  logic [11:0] word [4];
  logic [3:0]  word_valid;
  logic [3:0]  link_aligned;
  logic [3:0]  link_masked;
  logic [3:0]  link_overflow;
  logic [3:0]  link_underflow;
  logic [47:0] lane_word;
  logic        lane_valid;

  logic [47:0] deskewed;
  logic [20:0] fired_inner;
  logic [20:0] fired_outer;
  logic        cand_strobe;
  logic [11:0] cand_word;
  logic [7:0]  cand_tower;

  logic        readback_request;
  logic [6:0]  readback_address;
  logic [15:0] readback_data;
  logic        readback_busy;

  logic         lbuf_read;
  logic [8:0]   lbuf_read_address;
  logic [95:0]  lbuf_read_entry;
  logic [8:0]   lbuf_bc_count;
  logic         lbuf_bc_count_wrapped;
  logic         derand_write;
  logic [127:0] derand_write_word;
  logic         derand_read;
  logic [127:0] derand_read_word;
  logic [8:0]   derand_word_count;

  // Tie scan_out low until the flow stitches the chains
  assign scan_out = '0;

  // Clocks and resets
  ptt_clkrst u_clkrst (
    .bc_clk       (bc_clk),
    .core_clk     (core_clk),
    .lnk_clk      ({lnk_clk3, lnk_clk2, lnk_clk1, lnk_clk0}),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .link_reset   (link_reset),
    .bc_clk_root  (bc_clk_root),
    .core_clk_root(core_clk_root),
    .lnk_clk_root (lnk_clk_root),
    .bc_rst_n     (bc_rst_n),
    .core_rst_n   (core_rst_n),
    .lnk_rst_n    (lnk_rst_n)
  );

  ptt_bc_phase u_bc_phase (
    .bc_clk     (bc_clk_root),
    .bc_rst_n   (bc_rst_n),
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .phase_error(phase_error)
  );

  // Control and register bus
  assign unit_read_data = link_read_data[0] | link_read_data[1] | link_read_data[2] | link_read_data[3]
                        | deskew_read_data | tower_read_data | l1_read_data;
  assign unit_seu_corrected = |link_seu_corrected || deskew_seu_corrected || tower_seu_corrected
                            || l1_seu_corrected;

  ptt_ctl u_ctl (
    .bc_clk            (bc_clk_root),
    .bc_rst_n          (bc_rst_n),
    .ctl_d             (ctl_d),
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .l1a               (l1a),
    .bcid              (bcid),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .unit_read_data    (unit_read_data),
    .unit_seu_corrected(unit_seu_corrected),
    .link_reset        (link_reset),
    .link_aligned      (link_aligned),
    .link_overflow     (link_overflow),
    .link_underflow    (link_underflow),
    .phase_error       (phase_error),
    .readback_request  (readback_request),
    .readback_address  (readback_address),
    .readback_data     (readback_data),
    .readback_busy     (readback_busy)
  );

  // Link capture
  ptt_lnk_rx u_lnk_rx0 (
    .clk               (lnk_clk_root[0]),
    .rst_n             (lnk_rst_n[0]),
    .lnk_d             (lnk_d0),
    .read_pointer_gray (read_pointer_gray[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .entries           (entries[0]),
    .overflow          (overflow_level[0])
  );

  ptt_lnk_rx u_lnk_rx1 (
    .clk               (lnk_clk_root[1]),
    .rst_n             (lnk_rst_n[1]),
    .lnk_d             (lnk_d1),
    .read_pointer_gray (read_pointer_gray[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .entries           (entries[1]),
    .overflow          (overflow_level[1])
  );

  ptt_lnk_rx u_lnk_rx2 (
    .clk               (lnk_clk_root[2]),
    .rst_n             (lnk_rst_n[2]),
    .lnk_d             (lnk_d2),
    .read_pointer_gray (read_pointer_gray[2]),
    .write_pointer_gray(write_pointer_gray[2]),
    .entries           (entries[2]),
    .overflow          (overflow_level[2])
  );

  ptt_lnk_rx u_lnk_rx3 (
    .clk               (lnk_clk_root[3]),
    .rst_n             (lnk_rst_n[3]),
    .lnk_d             (lnk_d3),
    .read_pointer_gray (read_pointer_gray[3]),
    .write_pointer_gray(write_pointer_gray[3]),
    .entries           (entries[3]),
    .overflow          (overflow_level[3])
  );

  // Link FIFO read sides
  ptt_lnk_fifo #(
    .LINK(0)
  ) u_lnk_fifo0 (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .bcid              (bcid),
    .link_reset        (link_reset[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .overflow_level    (overflow_level[0]),
    .entries           (entries[0]),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (link_read_data[0]),
    .seu_corrected     (link_seu_corrected[0]),
    .read_pointer_gray (read_pointer_gray[0]),
    .word              (word[0]),
    .word_valid        (word_valid[0]),
    .aligned           (link_aligned[0]),
    .lanes_masked      (link_masked[0]),
    .overflow          (link_overflow[0]),
    .underflow         (link_underflow[0])
  );

  ptt_lnk_fifo #(
    .LINK(1)
  ) u_lnk_fifo1 (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .bcid              (bcid),
    .link_reset        (link_reset[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .overflow_level    (overflow_level[1]),
    .entries           (entries[1]),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (link_read_data[1]),
    .seu_corrected     (link_seu_corrected[1]),
    .read_pointer_gray (read_pointer_gray[1]),
    .word              (word[1]),
    .word_valid        (word_valid[1]),
    .aligned           (link_aligned[1]),
    .lanes_masked      (link_masked[1]),
    .overflow          (link_overflow[1]),
    .underflow         (link_underflow[1])
  );

  ptt_lnk_fifo #(
    .LINK(2)
  ) u_lnk_fifo2 (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .bcid              (bcid),
    .link_reset        (link_reset[2]),
    .write_pointer_gray(write_pointer_gray[2]),
    .overflow_level    (overflow_level[2]),
    .entries           (entries[2]),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (link_read_data[2]),
    .seu_corrected     (link_seu_corrected[2]),
    .read_pointer_gray (read_pointer_gray[2]),
    .word              (word[2]),
    .word_valid        (word_valid[2]),
    .aligned           (link_aligned[2]),
    .lanes_masked      (link_masked[2]),
    .overflow          (link_overflow[2]),
    .underflow         (link_underflow[2])
  );

  ptt_lnk_fifo #(
    .LINK(3)
  ) u_lnk_fifo3 (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .bcid              (bcid),
    .link_reset        (link_reset[3]),
    .write_pointer_gray(write_pointer_gray[3]),
    .overflow_level    (overflow_level[3]),
    .entries           (entries[3]),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (link_read_data[3]),
    .seu_corrected     (link_seu_corrected[3]),
    .read_pointer_gray (read_pointer_gray[3]),
    .word              (word[3]),
    .word_valid        (word_valid[3]),
    .aligned           (link_aligned[3]),
    .lanes_masked      (link_masked[3]),
    .overflow          (link_overflow[3]),
    .underflow         (link_underflow[3])
  );

  assign lane_word = {word[3], word[2], word[1], word[0]};
  assign lane_valid = |word_valid;

  // Trigger path
  ptt_deskew u_deskew (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (deskew_read_data),
    .seu_corrected (deskew_seu_corrected),
    .lane_word     (lane_word),
    .word_valid    (word_valid),
    .link_masked   (link_masked),
    .deskewed      (deskewed)
  );

  ptt_forming u_forming_inner (
    .clk     (core_clk_root),
    .rst_n   (core_rst_n),
    .deskewed(deskewed[23:0]),
    .fired   (fired_inner)
  );

  ptt_forming u_forming_outer (
    .clk     (core_clk_root),
    .rst_n   (core_rst_n),
    .deskewed(deskewed[47:24]),
    .fired   (fired_outer)
  );

  ptt_tower u_tower (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .phase_error   (phase_error),
    .test_mode     (test_mode),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (tower_read_data),
    .seu_corrected (tower_seu_corrected),
    .fired_inner   (fired_inner),
    .fired_outer   (fired_outer),
    .cand_strobe   (cand_strobe),
    .cand_word     (cand_word),
    .cand_tower    (cand_tower)
  );

  ptt_trg_out u_trg_out (
    .clk      (core_clk_root),
    .rst_n    (core_rst_n),
    .phase    (phase),
    .cand_word(cand_word),
    .trg_d    (trg_d),
    .trg_clk  (trg_clk)
  );

  // Readout path
  ptt_lbuf u_lbuf (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n),
    .phase           (phase),
    .bcid            (bcid),
    .lane_word       (lane_word),
    .lane_valid      (lane_valid),
    .cand_strobe     (cand_strobe),
    .cand_word       (cand_word),
    .cand_tower      (cand_tower),
    .read            (lbuf_read),
    .read_address    (lbuf_read_address),
    .read_entry      (lbuf_read_entry),
    .bc_count        (lbuf_bc_count),
    .bc_count_wrapped(lbuf_bc_count_wrapped)
  );

  ptt_l1 u_l1 (
    .clk              (core_clk_root),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .l1a              (l1a),
    .bc_count         (lbuf_bc_count),
    .bc_count_wrapped (lbuf_bc_count_wrapped),
    .lbuf_read        (lbuf_read),
    .lbuf_read_address(lbuf_read_address),
    .lbuf_read_entry  (lbuf_read_entry),
    .derand_write     (derand_write),
    .derand_write_word(derand_write_word),
    .derand_word_count(derand_word_count),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (l1_read_data),
    .seu_corrected    (l1_seu_corrected)
  );

  ptt_derand u_derand (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .write     (derand_write),
    .write_word(derand_write_word),
    .read      (derand_read),
    .read_word (derand_read_word),
    .word_count(derand_word_count)
  );

  ptt_rdo_out u_rdo_out (
    .clk              (core_clk_root),
    .rst_n            (core_rst_n),
    .phase            (phase),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .readback_data    (readback_data),
    .readback_busy    (readback_busy),
    .derand_read      (derand_read),
    .derand_read_word (derand_read_word),
    .derand_word_count(derand_word_count),
    .rdo_d            (rdo_d),
    .rdo_clk          (rdo_clk)
  );

endmodule
