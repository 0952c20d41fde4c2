// Derandomizer SRAM

module ptt_sram_derand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // Launch the access on the falling edge
  // The macro samples half a period later, so its input hold is met
  // without delay cells.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_address <= '0;
      macro_write_data <= '0;
    end else begin
      macro_address <= address;
      macro_write_data <= write_data;
    end
  end

  // Keep the control registers of each macro apart
  // Synthesis would otherwise merge them with the equal ones of the macros beside this one,
  // and a single register then drives every macro's control pins over half a period.
  (* keep *)
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= enable;
      macro_write <= enable & write;
      macro_read <= enable & ~write;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_enable),
    .A_WEN      (macro_write),
    .A_REN      (macro_read),
    .A_ADDR     (macro_address),
    .A_DIN      (macro_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
