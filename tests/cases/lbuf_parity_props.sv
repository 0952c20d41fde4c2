// Parity count properties

module lbuf_parity_props (
  input logic        clk,
  input logic        rst_n,
  input logic [95:0] read_entry,
  input logic        count_enable,
  input logic [2:0]  word_flags,
  input logic        clear
);

  logic [2:0]  flags;
  logic [15:0] count;
  logic        past_valid = 1'b0;

  ptt_lbuf_parity dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_entry  (read_entry),
    .flags       (flags),
    .count_enable(count_enable),
    .word_flags  (word_flags),
    .clear       (clear),
    .count       (count)
  );

  // Start from reset
  initial assume (!rst_n);

  always @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Flag each word with odd parity
  always @(*) begin
    for (int word = 0; word < 3; word++) begin
      assert (flags[word] == ^read_entry[32*word +: 32]);
    end
  end

  always @(posedge clk) begin
    if (past_valid && $past(rst_n) && rst_n) begin
      // Clear to the error of the clearing cycle
      if ($past(clear)) begin
        assert (count == {15'd0, $past(count_enable && word_flags != 3'd0)});
      // Hold at 0xFFFF
      end else if ($past(count) == 16'hFFFF) begin
        assert (count == 16'hFFFF);
      // Count one copied entry with any error
      end else begin
        assert (count == $past(count) + {15'd0, $past(count_enable && word_flags != 3'd0)});
      end
    end
    if (past_valid && !$past(rst_n)) begin
      assert (count == 16'd0);
    end
  end

endmodule
