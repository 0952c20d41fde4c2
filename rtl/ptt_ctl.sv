// Control downlink and register bus

module ptt_ctl (
  input  logic        bc_clk,
  input  logic        bc_rst_n,
  input  logic [3:0]  ctl_d,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  output logic        l1a,
  output logic [11:0] bcid,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] unit_read_data,
  input  logic        unit_seu_corrected,
  output logic [3:0]  link_reset,
  input  logic [3:0]  link_aligned,
  input  logic [3:0]  link_overflow,
  input  logic [3:0]  link_underflow,
  input  logic        phase_error,
  output logic        readback_request,
  output logic [6:0]  readback_address,
  output logic [15:0] readback_data,
  input  logic        readback_busy
);

  localparam logic [6:0] ADDRESS_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_SEU_COUNT = 7'h07;
  localparam logic [15:0] CHIP_ID = 16'h5054;

  logic        accept;
  logic [3:0]  nibble;
  logic [3:0]  downlink;
  logic        slot;
  logic        frame;
  logic [31:0] packet;
  logic [5:0]  frame_length;
  logic        frame_end;
  logic        packet_good;
  logic        packet_error;
  logic        control_corrected;
  logic        seu_seen;
  logic [15:0] seu_count;
  logic [9:0]  status;
  logic [5:0]  status_events;
  logic [5:0]  status_clear;
  logic [15:0] own_value;
  logic [15:0] own_read_data;
  logic [3:0]  read_wait;

  // Capture the downlink on bc_clk
  // The first capture after the reset release is forced to zero, so that
  // bits are accepted from the fourth bc_clk edge after rst_n rises.
  always_ff @(posedge bc_clk or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      accept <= 1'b0;
      nibble <= '0;
    end else begin
      accept <= 1'b1;
      nibble <= accept ? ctl_d : 4'h0;
    end
  end

  // Move the nibble to core_clk at the end of phase 0
  // No synchronizer: bc_clk and core_clk are related, and this path is
  // timed over one core period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      downlink <= '0;
    end else if (phase == 2'd0) begin
      downlink <= nibble;
    end
  end

  assign slot = phase == 2'd1;
  assign frame = downlink[2];

  // Issue the L1 accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a <= 1'b0;
    end else begin
      l1a <= slot && downlink[0];
    end
  end

  // Count the BCID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcid <= '0;
    end else if (phase == 2'd2) begin
      bcid <= downlink[1] ? 12'd0 : bcid + 12'd1;
    end
  end

  // Shift in packet bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
    end else if (slot && frame) begin
      packet <= {packet[30:0], downlink[3]};
    end
  end

  // Measure the frame length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= '0;
    end else if (slot) begin
      if (!frame) begin
        frame_length <= '0;
      end else if (frame_length != 6'h3F) begin
        frame_length <= frame_length + 6'd1;
      end
    end
  end

  assign frame_end = slot && !frame && frame_length != '0;
  assign packet_good = frame_length == 6'd32 && packet[23:16] == 8'h00;

  // Drive the register bus
  // A read is taken or ignored here, at the end of its packet: one that finds an
  // earlier readback still pending raises no reg_read, so no unit acts on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      reg_write <= frame_end && packet_good && packet[31];
      reg_read <= frame_end && packet_good && !packet[31] && !readback_busy;
      packet_error <= frame_end && !packet_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= '0;
      reg_write_data <= '0;
    end else if (frame_end && packet_good) begin
      reg_address <= packet[30:24];
      reg_write_data <= packet[15:0];
    end
  end

  // Hold the link resets
  ptt_cfg_tmr #(
    .WIDTH(4)
  ) u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(reg_write && reg_address == ADDRESS_CONTROL),
    .write_data  (reg_write_data[3:0]),
    .value       (link_reset),
    .corrected   (control_corrected)
  );

  // Collect status
  // Bits 3:0 follow the synchronized overflow flags, which only a reset of the
  // link clears; bits 9:4 are sticky and are cleared by writing 1.
  assign status_events = {packet_error, phase_error, link_underflow};
  assign status_clear = (reg_write && reg_address == ADDRESS_STATUS) ? reg_write_data[9:4] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status[3:0] <= link_overflow;
      status[9:4] <= (status[9:4] & ~status_clear) | status_events;
    end
  end

  // Count corrected upsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seu_seen <= 1'b0;
    end else begin
      seu_seen <= unit_seu_corrected || control_corrected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seu_count <= '0;
    end else if (reg_write && reg_address == ADDRESS_SEU_COUNT) begin
      seu_count <= '0;
    end else if (seu_seen && seu_count != 16'hFFFF) begin
      seu_count <= seu_count + 16'd1;
    end
  end

  // Return own register reads
  always_comb begin
    case (reg_address)
      ADDRESS_CHIP_ID: own_value = CHIP_ID;
      ADDRESS_CONTROL: own_value = {12'h000, link_reset};
      ADDRESS_STATUS: own_value = {link_aligned, 2'b00, status};
      ADDRESS_SEU_COUNT: own_value = seu_count;
      default: own_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_read_data <= '0;
    end else if (reg_read) begin
      own_read_data <= own_value;
    end
  end

  // Sample all read data four cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[2:0], reg_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_address <= '0;
      readback_data <= '0;
    end else if (read_wait[3]) begin
      readback_address <= reg_address;
      readback_data <= own_read_data | unit_read_data;
    end
  end

  // Request the readback packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_request <= 1'b0;
    end else begin
      readback_request <= read_wait[3];
    end
  end

endmodule
