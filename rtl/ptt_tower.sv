// Tower matching and candidate

module ptt_tower (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        phase_error,
  input  logic        test_mode,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        seu_corrected,
  input  logic [20:0] fired_inner,
  input  logic [20:0] fired_outer,
  output logic        cand_strobe,
  output logic [11:0] cand_word,
  output logic [7:0]  cand_tower
);

  localparam int LOGICAL_PADS = 21;
  localparam int TOWERS = 168;
  localparam int GROUPS = 11;
  localparam logic [6:0] TOWER_EN_ADDRESS = 7'h10;
  localparam logic [6:0] MAP_ADDR_ADDRESS = 7'h1C;
  localparam logic [6:0] MAP_DATA_ADDRESS = 7'h1D;
  localparam logic [7:0] NO_TOWER = 8'hFF;
  localparam logic [11:0] NO_CANDIDATE = 12'hFFF;

  logic [LOGICAL_PADS-1:0] inner_previous;
  logic [LOGICAL_PADS-1:0] outer_previous;
  logic [15:0]             enable_word [GROUPS];
  logic [GROUPS-1:0]       enable_corrected;
  logic [16*GROUPS-1:0]    tower_enable;
  logic [TOWERS-1:0]       tower_hit;
  logic [TOWERS-1:0]       tower_event;
  logic [TOWERS-1:0]       crossing_events;
  logic [16*GROUPS-1:0]    crossing_padded;
  logic [GROUPS-1:0]       group_any;
  logic [3:0]              group_first [GROUPS];
  logic [3:0]              winner_group;
  logic [7:0]              winner;
  logic                    winner_found;
  logic                    phase_one;
  logic                    phase_two;
  logic                    trigger_slot;
  logic                    map_write_request;
  logic                    map_read_request;
  logic                    map_pending;
  logic                    map_pending_write;
  logic                    map_issue;
  logic [7:0]              map_address;
  logic [7:0]              map_address_next;
  logic                    map_address_write;
  logic                    map_address_corrected;
  logic                    sram_read;
  logic                    sram_write;
  logic [7:0]              sram_address;
  logic [15:0]             map_data;
  logic                    read_request;
  logic [6:0]              read_address;
  logic [15:0]             register_value;
  logic                    read_issued;
  logic                    read_arrived;
  logic [15:0]             read_hold;
  logic                    no_candidate;
  logic [11:0]             candidate;
  logic [11:0]             candidate_hold;

  // First set bit of four
  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    casez (bits)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // First set bit of sixteen, as a tree of four
  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] upper;
    logic [3:0] nibble;
    for (int k = 0; k < 4; k++) begin
      nibble_any[k] = |bits[4*k +: 4];
    end
    upper = first_of_four(nibble_any);
    nibble = bits[4*upper +: 4];
    return {upper, first_of_four(nibble)};
  endfunction

  // Tower enables
  for (genvar group = 0; group < GROUPS; group++) begin : g_enable
    localparam int WIDTH = (group == GROUPS - 1) ? TOWERS - 16 * group : 16;

    ptt_cfg_tmr #(
      .WIDTH(WIDTH)
    ) u_enable (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_enable(reg_write && (reg_address == TOWER_EN_ADDRESS + 7'(group))),
      .write_data  (reg_write_data[WIDTH-1:0]),
      .value       (tower_enable[16*group +: WIDTH]),
      .corrected   (enable_corrected[group])
    );

    if (WIDTH < 16) begin : g_unused
      assign tower_enable[16*group+WIDTH +: 16-WIDTH] = '0;
    end

    assign enable_word[group] = tower_enable[16*group +: 16];
  end

  // Decode the phase one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_one <= 1'b0;
      phase_two <= 1'b0;
      trigger_slot <= 1'b0;
    end else begin
      phase_one <= (phase == 2'd0);
      phase_two <= (phase == 2'd1);
      trigger_slot <= (phase == 2'd2);
    end
  end

  // Keep the fires of the previous third
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_previous <= '0;
      outer_previous <= '0;
    end else begin
      inner_previous <= fired_inner;
      outer_previous <= fired_outer;
    end
  end

  // Pair inner and outer fires within one third
  for (genvar inner = 0; inner < LOGICAL_PADS; inner++) begin : g_inner
    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      localparam int TOWER = 8 * inner + offset;
      localparam int OUTER = ((inner < 3) ? 0 : (inner > 16) ? 13 : inner - 3) + offset;

      assign tower_hit[TOWER] = tower_enable[TOWER]
                              & ((inner_previous[inner] & (outer_previous[OUTER] | fired_outer[OUTER]))
                               | (outer_previous[OUTER] & fired_inner[inner]));
    end
  end

  // Register the events of one third
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tower_event <= '0;
    end else begin
      tower_event <= tower_hit;
    end
  end

  // Collect the three thirds of a deskewed BC
  // The first third of BC n arrives in phase 1, so the collection restarts
  // there and is complete in the next phase-1 cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_events <= '0;
    end else if (phase_one) begin
      crossing_events <= tower_event;
    end else begin
      crossing_events <= crossing_events | tower_event;
    end
  end

  // Priority within groups of sixteen
  assign crossing_padded = (16*GROUPS)'(crossing_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_first[group] <= '0;
      end
    end else if (phase_one) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] <= |crossing_padded[16*group +: 16];
        group_first[group] <= first_of_sixteen(crossing_padded[16*group +: 16]);
      end
    end
  end

  // Priority across groups
  assign winner_group = first_of_sixteen(16'(group_any));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= NO_TOWER;
      winner_found <= 1'b0;
    end else if (phase_two) begin
      winner <= (|group_any) ? {winner_group, group_first[winner_group]} : NO_TOWER;
      winner_found <= |group_any;
    end
  end

  // Register bus requests to the map
  assign map_write_request = reg_write && (reg_address == MAP_DATA_ADDRESS);
  assign map_read_request = reg_read && (reg_address == MAP_DATA_ADDRESS);

  // Give phase 0 to the trigger read, phases 1 and 2 to the register access
  assign map_issue = map_pending & ~trigger_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      map_pending_write <= 1'b0;
    end else if (map_write_request || map_read_request) begin
      map_pending <= 1'b1;
      map_pending_write <= map_write_request;
    end else if (map_issue) begin
      map_pending <= 1'b0;
    end
  end

  // Map address, incremented after each access
  assign map_address_write = reg_write && (reg_address == MAP_ADDR_ADDRESS);
  assign map_address_next = map_issue ? map_address + 8'd1 : reg_write_data[7:0];

  ptt_cfg_tmr #(
    .WIDTH(8)
  ) u_map_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(map_address_write | map_issue),
    .write_data  (map_address_next),
    .value       (map_address),
    .corrected   (map_address_corrected)
  );

  // Map SRAM
  assign sram_read = (trigger_slot & winner_found) | (map_issue & ~map_pending_write);
  assign sram_write = map_issue & map_pending_write;
  assign sram_address = trigger_slot ? winner : map_address;

  ptt_sram_map u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (sram_read),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(reg_write_data),
    .read_data (map_data)
  );

  // Veto candidates after a BC phase error
  // The count loads in the phase_error cycle, which is a phase-2 cycle, and
  // steps down in each phase-2 cycle, so the next VETO_BC candidates are
  // NO_TOWER. A second error loads it again. Test mode holds the veto off.
  localparam logic [4:0] VETO_BC = 5'd18;

  logic [4:0] veto_count;
  logic       veto;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_count <= 5'd0;
    end else if (phase == 2'd2) begin
      if (phase_error) begin
        veto_count <= VETO_BC;
      end else if (veto_count != 5'd0) begin
        veto_count <= veto_count - 5'd1;
      end
    end
  end

  assign veto = (veto_count != 5'd0) & ~test_mode;

  // Candidate of the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_tower <= NO_TOWER;
    end else if (phase_one) begin
      cand_tower <= veto ? NO_TOWER : winner;
    end
  end

  assign cand_strobe = phase_two;

  assign no_candidate = (cand_tower == NO_TOWER) | ~map_data[12] | (map_data[7:0] == 8'hFF);
  assign candidate = no_candidate ? NO_CANDIDATE : {map_data[7:0], map_data[11:8]};

  // Hold the candidate between strobes
  // The map read data is only the trigger's in the phase-2 cycle, because
  // register accesses to the map land in the other two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_hold <= NO_CANDIDATE;
    end else if (cand_strobe) begin
      candidate_hold <= candidate;
    end
  end

  assign cand_word = cand_strobe ? candidate : candidate_hold;

  // Capture the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
    end else begin
      read_request <= reg_read;
      if (reg_read) begin
        read_address <= reg_address;
      end
    end
  end

  // Select a register value
  always_comb begin
    register_value = 16'h0000;
    for (int group = 0; group < GROUPS; group++) begin
      if (read_address == TOWER_EN_ADDRESS + 7'(group)) begin
        register_value = enable_word[group];
      end
    end
    if (read_address == MAP_ADDR_ADDRESS) begin
      register_value = {8'h00, map_address};
    end
  end

  // Follow a map read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_issued <= map_issue & ~map_pending_write;
      read_arrived <= read_issued;
    end
  end

  // Hold the read value until the next read
  // Map data is passed on in the cycle it arrives, so that a read issued
  // two cycles after the request still meets the fourth cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (read_request) begin
      read_hold <= register_value;
    end else if (read_arrived) begin
      read_hold <= map_data;
    end
  end

  assign reg_read_data = read_arrived ? map_data : read_hold;

  // Report corrected upsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seu_corrected <= 1'b0;
    end else begin
      seu_corrected <= (|enable_corrected) | map_address_corrected;
    end
  end

endmodule
