// The memory sequencer owns the five SRAM ports. After reset it writes the
// unit basis and zero history into every address, loads the first groups'
// bases into the lanes and releases the link credits. Then it visits every
// finished cell in result order, one every 4 cycles: it writes the cell's basis
// back, reads the lane's next basis for that slot, and updates the cell's power
// history to form the result word.
module partition_memory_sequencer
#(
  parameter int LANES = presence_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [presence_pkg::POWER_SHIFT_WIDTH-1:0] cfg_power_shift,

  // Lanes
  input  logic [LANES-1:0][3:0]        lane_finished,
  input  logic [LANES-1:0][207:0]      lane_basis,
  input  logic [LANES-1:0][41:0]       lane_power,
  output logic [1:0]                   readout_cell,
  output logic [LANES-1:0]             finish_clear,
  output logic [LANES-1:0]             preload,
  output logic [1:0]                   preload_cell,

  // Basis SRAMs, written and read as one 192-bit word
  output logic                         basis_enable,
  output logic                         basis_write,
  output logic [7:0]                   basis_address,
  output logic [191:0]                 basis_write_data,

  // Power SRAMs
  output logic [1:0]                   power_enable,
  output logic                         power_write,
  output logic [7:0]                   power_address,
  output logic [15:0]                  power_write_data,
  output logic [63:0]                  power_write_mask,
  input  logic [63:0]                  power_read_data_0,
  input  logic [63:0]                  power_read_data_1,

  output logic                         initial_credit,
  output logic                         result_load,
  output logic [31:0]                  result_word
);

  localparam int ROUNDS = (presence_pkg::GROUPS_PER_PARTITION + LANES - 1) / LANES;
  localparam int FINAL_LANES = presence_pkg::GROUPS_PER_PARTITION - (ROUNDS - 1) * LANES;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam logic [1:0] FINAL_LAST_LANE = 2'(FINAL_LANES - 1);
  localparam logic [5:0] LAST_ROUND = 6'(ROUNDS - 1);
  // Bits 17:5 of the lane's 46336, which rounds to the SRAM's 724
  localparam logic [12:0] UNIT_PART = 13'd1448;

  typedef enum logic [1:0] {
    FILL,
    LOAD,
    CREDIT,
    RUN
  } state_t;

  state_t     state_q;
  logic [7:0] fill_address_q;
  logic [1:0] credit_count_q;

  // Item pipeline, one stage per cycle from issue. Stage 1 reads the lane, the
  // SRAMs write the basis back and read the history in stage 2 and read the
  // next basis in stage 3, the result forms in stage 4 while the new power is
  // written in stage 5, and the lane loads its next basis in stage 5. Items
  // issue at least 4 cycles apart, so no SRAM gets two requests in one cycle.
  logic [5:1] stage_q;
  logic       issue;
  logic       pipeline_free;

  assign pipeline_free = (stage_q[3:1] == 3'd0);

  // Next item in result order
  logic [1:0] item_lane_q;
  logic [1:0] item_slot_q;
  logic [5:0] round_q;
  logic [5:0] round_base_q;
  logic [2:0] frame_slot_q;
  logic [1:0] round_last_lane;
  logic       item_ready;
  logic       load_last;
  logic       round_end;

  assign round_last_lane = (round_q == LAST_ROUND) ? FINAL_LAST_LANE : LAST_LANE;
  assign round_end = (item_lane_q == round_last_lane) & (item_slot_q == 2'd3);
  assign load_last = (item_lane_q == LAST_LANE) & (item_slot_q == 2'd3);

  always_comb begin
    item_ready = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (item_lane_q == l[1:0]) begin
        item_ready = lane_finished[l][item_slot_q];
      end
    end
  end

  assign issue = pipeline_free & ((state_q == LOAD) | ((state_q == RUN) & item_ready));

  // Group of the item and the lane's next group in the same slot
  logic [5:0] item_group;
  logic [6:0] later_group;
  logic [5:0] next_group;

  assign item_group = round_base_q + {4'd0, item_lane_q};
  assign later_group = {1'b0, item_group} + 7'(LANES);
  assign next_group = later_group[6] ? {4'd0, item_lane_q} : later_group[5:0];

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FILL;
      fill_address_q <= 8'd0;
      credit_count_q <= 2'd0;
    end else begin
      case (state_q)
        FILL: begin
          fill_address_q <= fill_address_q + 8'd1;
          if (fill_address_q == 8'd255) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          if (issue & load_last) begin
            state_q <= CREDIT;
          end
        end
        CREDIT: begin
          if (stage_q == 5'd0) begin
            credit_count_q <= credit_count_q + 2'd1;
            if (credit_count_q == 2'd3) begin
              state_q <= RUN;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign initial_credit = (state_q == CREDIT) & (stage_q == 5'd0);

  // Item counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_lane_q <= 2'd0;
      item_slot_q <= 2'd0;
      round_q <= 6'd0;
      round_base_q <= 6'd0;
      frame_slot_q <= 3'd0;
    end else if (issue) begin
      item_lane_q <= item_lane_q + 2'd1;
      if (item_lane_q == round_last_lane) begin
        item_lane_q <= 2'd0;
        item_slot_q <= item_slot_q + 2'd1;
      end
      if (round_end & (state_q == RUN)) begin
        if (round_q == LAST_ROUND) begin
          round_q <= 6'd0;
          round_base_q <= 6'd0;
          frame_slot_q <= frame_slot_q + 3'd1;
        end else begin
          round_q <= round_q + 6'd1;
          round_base_q <= round_base_q + 6'(LANES);
        end
      end
    end
  end

  // Item context, held from issue to the result
  logic       context_run_q;
  logic [1:0] context_lane_q;
  logic [1:0] context_slot_q;
  logic [7:0] context_address_q;
  logic [7:0] context_next_address_q;
  logic [2:0] context_frame_slot_q;
  logic       context_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= 5'd0;
    end else begin
      stage_q <= {stage_q[4:1], issue};
    end
  end

  // Context, loaded at issue
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_run_q <= (state_q == RUN);
    context_lane_q <= item_lane_q;
    context_slot_q <= item_slot_q;
    context_address_q <= {item_group, item_slot_q};
    context_next_address_q <= {(state_q == RUN) ? next_group : item_group, item_slot_q};
    context_frame_slot_q <= frame_slot_q;
  end

  // Readout from the item's lane
  logic [207:0] item_basis;
  logic [41:0]  item_power;

  assign readout_cell = context_slot_q;

  always_comb begin
    item_basis = '0;
    item_power = '0;
    for (int l = 0; l < LANES; l++) begin
      if (context_lane_q == l[1:0]) begin
        item_basis = lane_basis[l];
        item_power = lane_power[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_clear
    assign finish_clear[l] = stage_q[1] & context_run_q & (context_lane_q == l[1:0]);
  end

  // Basis rounded to the SRAM format. The lanes give bits 17:5 of each part,
  // since adding 32 never carries out of bits 4:0. We register them after the
  // lane multiplexers and round on the way to the SRAM pins.
  logic [207:0] item_basis_q;
  logic [191:0] rounded_basis;
  logic         basis_readout_clock;

  // Basis readout, loaded in stage 1 and at reset
  clock_gate u_basis_readout_gate (
    .clk         (clk),
    .enable      (~rst_n | (stage_q[1] & context_run_q)),
    .test_enable (scan_en),
    .gated_clk   (basis_readout_clock)
  );

  always_ff @(posedge basis_readout_clock) begin
    if (!rst_n) begin
      item_basis_q <= {8{13'd0, UNIT_PART}};
    end else begin
      item_basis_q <= item_basis;
    end
  end

  for (genvar part = 0; part < 16; part++) begin : g_round
    logic signed [12:0] rounded;

    assign rounded = 13'((14'(signed'(item_basis_q[13*part +: 13])) + 14'sd1) >>> 1);
    assign rounded_basis[12*part +: 12] = (rounded[12] == rounded[11]) ? rounded[11:0]
                                        : {rounded[12], {11{~rounded[12]}}};
  end

  // Frame power scaled to 16 bits, a cycle after the readout because the
  // lane multiplexers and the shifter do not fit one cycle together
  logic [41:0] item_power_q;
  logic [41:0] scaled_power;
  logic [15:0] power_16;
  logic        power_readout_clock;

  // Power readout, loaded in stage 1
  clock_gate u_power_readout_gate (
    .clk         (clk),
    .enable      (stage_q[1] & context_run_q),
    .test_enable (scan_en),
    .gated_clk   (power_readout_clock)
  );

  always_ff @(posedge power_readout_clock) begin
    item_power_q <= item_power;
  end

  assign scaled_power = item_power_q >> cfg_power_shift;
  assign power_16 = (scaled_power[41:16] != 26'd0) ? 16'hffff : scaled_power[15:0];

  // Basis SRAM requests
  logic         basis_enable_q;
  logic         basis_write_q;
  logic [7:0]   basis_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_enable_q <= 1'b0;
      basis_write_q <= 1'b0;
      basis_address_q <= 8'd0;
    end else begin
      basis_enable_q <= 1'b0;
      basis_write_q <= 1'b0;
      if (state_q == FILL) begin
        basis_enable_q <= 1'b1;
        basis_write_q <= 1'b1;
        basis_address_q <= fill_address_q;
      end else if (stage_q[1] & context_run_q) begin
        basis_enable_q <= 1'b1;
        basis_write_q <= 1'b1;
        basis_address_q <= context_address_q;
      end else if (stage_q[2]) begin
        basis_enable_q <= 1'b1;
        basis_address_q <= context_next_address_q;
      end
    end
  end

  assign basis_enable = basis_enable_q;
  assign basis_write = basis_write_q;
  assign basis_address = basis_address_q;
  assign basis_write_data = rounded_basis;

  // Power SRAM requests
  logic [1:0]  power_enable_q;
  logic        power_write_q;
  logic [7:0]  power_address_q;
  logic [3:0]  power_mask_q;
  logic [15:0] power_16_q;
  logic        power_16_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_enable_q <= 2'd0;
      power_write_q <= 1'b0;
      power_address_q <= 8'd0;
      power_mask_q <= 4'd0;
    end else begin
      power_enable_q <= 2'd0;
      power_write_q <= 1'b0;
      if (state_q == FILL) begin
        power_enable_q <= 2'b11;
        power_write_q <= 1'b1;
        power_address_q <= fill_address_q;
        power_mask_q <= 4'b1111;
      end else if (stage_q[1] & context_run_q) begin
        power_enable_q <= 2'b11;
        power_address_q <= context_address_q;
      end else if (stage_q[4] & context_run_q) begin
        power_enable_q <= context_frame_slot_q[2] ? 2'b10 : 2'b01;
        power_write_q <= 1'b1;
        power_mask_q <= 4'b0001 << context_frame_slot_q[1:0];
      end
    end
  end

  // The fill writes the reset values of the write data registers, so it
  // needs no multiplexer of its own.
  clock_gate u_power_16_gate (
    .clk         (clk),
    .enable      (~rst_n | (stage_q[2] & context_run_q)),
    .test_enable (scan_en),
    .gated_clk   (power_16_clock)
  );

  always_ff @(posedge power_16_clock) begin
    if (!rst_n) begin
      power_16_q <= 16'd0;
    end else begin
      power_16_q <= power_16;
    end
  end

  assign power_enable = power_enable_q;
  assign power_write = power_write_q;
  assign power_address = power_address_q;
  assign power_write_data = power_16_q;

  for (genvar h = 0; h < 4; h++) begin : g_mask
    assign power_write_mask[16*h +: 16] = {16{power_mask_q[h]}};
  end

  // Eight-frame mean with this frame's value in its slot
  logic [15:0] history [8];
  logic [18:0] history_sum;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      history[h] = power_read_data_0[16*h +: 16];
      history[h + 4] = power_read_data_1[16*h +: 16];
    end
    history[context_frame_slot_q] = power_16_q;
    history_sum = 19'd0;
    for (int h = 0; h < 8; h++) begin
      history_sum = history_sum + {3'd0, history[h]};
    end
  end

  assign result_load = stage_q[4] & context_run_q;
  assign result_word = {history_sum[18:3], power_16_q};

  // Basis load into the lane, two cycles after the read request
  logic [LANES-1:0] preload_q;
  logic [1:0]       preload_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_q <= '0;
    end else begin
      preload_q <= '0;
      if (stage_q[4]) begin
        for (int l = 0; l < LANES; l++) begin
          preload_q[l] <= (context_lane_q == l[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[4]) begin
      preload_cell_q <= context_slot_q;
    end
  end

  assign preload = preload_q;
  assign preload_cell = preload_cell_q;

endmodule
