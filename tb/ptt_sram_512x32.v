// Latency-buffer SRAM model with bit-error injection

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam int FLIPS = 64;

  logic [31:0] memory [0:511];
  logic [31:0] read_data;

  // injections aimed at this instance
  string       instance_path;
  int          word_index;
  int          flip_count;
  int          flip_bit [FLIPS];
  real         flip_time [FLIPS];
  bit          flip_done [FLIPS];
  logic [31:0] stored;

  // control check
  bit          control_known;

  // injection list parsing
  string       list;
  string       item;
  int          item_start;
  int          item_word;
  int          item_bit;
  real         item_time;

  // port selection
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  // Find the word this instance holds
  // The digit after the last "g_memory" in the instance path is the word,
  // both in the RTL hierarchy and in a flat netlist's escaped name.
  function automatic int word_of(string path);
    int found;
    found = -1;
    for (int i = 0; i + 8 <= path.len(); i++) if (path.substr(i, i + 7) == "g_memory") found = i + 8;
    if (found < 0) return -1;
    for (int i = found; i < path.len(); i++) begin
      if (path[i] >= "0" && path[i] <= "9") return path[i] - "0";
      if (path[i] != "[" && path[i] != " ") return -1;
    end
    return -1;
  endfunction

  // Read the injection list
  // +lbuf_flip=W:B:T[,W:B:T...] inverts bit B of latency-buffer word W in the
  // first write to this word's SRAM at or after T ns.
  initial begin
    instance_path = $sformatf("%m");
    word_index = word_of(instance_path);
    flip_count = 0;
    if ($value$plusargs("lbuf_flip=%s", list)) begin
      if (word_index < 0) $display("ERROR %s: no latency-buffer word in the instance name, injections ignored", instance_path);
      item_start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] != ",") continue;
        item = list.substr(item_start, i - 1);
        item_start = i + 1;
        if ($sscanf(item, "%d:%d:%f", item_word, item_bit, item_time) != 3 || item_word < 0 || item_word > 2 || item_bit < 0 || item_bit > 31) begin
          $display("ERROR %s: bad injection \"%s\"", instance_path, item);
        end else if (item_word == word_index && flip_count < FLIPS) begin
          flip_bit[flip_count] = item_bit;
          flip_time[flip_count] = item_time;
          flip_done[flip_count] = 0;
          flip_count++;
        end
      end
      $display("%s: latency-buffer word %0d, %0d injections", instance_path, word_index, flip_count);
    end
  end

  // Fail on a read and a write in one access
  // The control registers hold their power-up values until the first falling edge, so the check
  // starts at the first edge with both enables low.
  initial control_known = 0;

  always @(posedge clock) begin
    if (control_known && write && read)
      $error("read and write enables both high, address %0d, at %0.1f ns", address, $realtime);
    if (!write && !read) control_known = 1;
  end

  // Write, read, or write through
  always @(posedge clock) begin
    if (enable && write) begin
      stored = (memory[address] & ~mask) | (data & mask);
      for (int i = 0; i < flip_count; i++) begin
        if (!flip_done[i] && $realtime >= flip_time[i]) begin
          flip_done[i] = 1;
          stored[flip_bit[i]] = ~stored[flip_bit[i]];
          $display("[%0.1f ns] %s: bit %0d of word %0d inverted in the write to address %0d",
                   $realtime, instance_path, flip_bit[i], word_index, address);
        end
      end
      memory[address] <= stored;
      if (read) read_data <= stored;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

endmodule
