// The zone accumulator takes the four result links in a fixed rotation, one
// link per cycle, and each input register holds its word until that turn.
// The cell of a result is known by counting, since every partition sends its
// results in one fixed order. Its zone is read from the zone table, and five
// cycles after the turn its 8-frame mean is added to that zone's sum in the
// frame's bank, at a rate of one result per cycle for any mix of zones.
module zone_accumulator
  import presence_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Result links from the stations
  input  logic [3:0]       result_valid,
  input  logic [3:0][31:0] result_data,

  // Presence map writes
  output logic             map_valid,
  output logic [7:0]       map_address,
  output logic [1:0]       map_slot,
  output logic [15:0]      map_mean,

  // Bus access to the zone table
  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [15:0]      table_data,
  input  logic [1:0]       table_strobe,
  output logic             table_done,
  output logic [15:0]      table_read_data,
  output logic             table_ready,

  // Zone sums to the stream
  input  logic             stream_bank,
  input  logic [3:0]       stream_zone,
  output logic [25:0]      stream_sum,
  input  logic             clear_valid,
  input  logic             clear_bank,
  input  logic [3:0]       clear_zone,
  output logic             results_done,
  output logic             results_done_bank
);

  localparam int LAST_GROUP = GROUPS_PER_PARTITION - 1;

  logic [3:0]       result_valid_q;
  logic [3:0][31:0] result_data_q;
  logic [1:0]       rotation;
  logic             take;

  logic [3:0][1:0]  slot;
  logic [3:0][1:0]  lane;
  logic [3:0][5:0]  group_base;
  logic [3:0]       link_bank;

  logic [1:0]       take_slot;
  logic [1:0]       take_lane;
  logic [5:0]       take_base;
  logic [5:0]       take_group;
  logic [1:0]       last_lane;
  logic             round_end;
  logic             link_end;

  // Input registers
  for (genvar p = 0; p < 4; p++) begin : g_input
    logic        data_clk;
    logic [31:0] data_q;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (result_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= result_data[p];
    end

    assign result_data_q[p] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 4'b0000;
      rotation <= 2'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        result_valid_q[p] <= result_valid[p] | (result_valid_q[p] & ~(take && rotation == 2'(p)));
      end
      rotation <= rotation + 2'd1;
    end
  end

  assign take = result_valid_q[rotation];

  // Cell of the result on turn
  assign take_slot = slot[rotation];
  assign take_lane = lane[rotation];
  assign take_base = group_base[rotation];
  assign take_group = take_base + 6'(take_lane);

  // The last round at three lanes holds one group only
  always_comb begin
    if (int'(take_base) + LANES > GROUPS_PER_PARTITION) begin
      last_lane = 2'(LAST_GROUP - int'(take_base));
    end else begin
      last_lane = 2'(LANES - 1);
    end
  end

  assign round_end = (take_lane == last_lane) && (take_slot == 2'd3);
  assign link_end = round_end && (int'(take_base) + LANES >= GROUPS_PER_PARTITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      lane <= '0;
      group_base <= '0;
      link_bank <= '0;
    end else if (take) begin
      if (take_lane != last_lane) begin
        lane[rotation] <= take_lane + 2'd1;
      end else begin
        lane[rotation] <= 2'd0;
        slot[rotation] <= take_slot + 2'd1;
      end
      if (round_end) begin
        group_base[rotation] <= link_end ? 6'd0 : take_base + 6'(LANES);
      end
      if (link_end) begin
        link_bank[rotation] <= ~link_bank[rotation];
      end
    end
  end

  // Zone table port: initialization, then the engine ahead of the bus
  logic        init_active;
  logic [8:0]  init_count;
  logic        bus_pending;
  logic        bus_write;
  logic [7:0]  bus_address;
  logic [15:0] bus_data;
  logic [1:0]  bus_strobe;
  logic        bus_grant;
  logic        table_enable_q;
  logic        table_write_q;
  logic [7:0]  table_address_q;
  logic [15:0] table_data_q;
  logic [1:0]  table_strobe_q;
  logic [15:0] table_word;

  assign init_active = ~init_count[8];
  assign table_ready = init_count[8];
  assign bus_grant = bus_pending & ~take & ~init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      bus_pending <= 1'b0;
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 9'd1;
      end
      bus_pending <= table_request | (bus_pending & ~bus_grant);
      table_enable_q <= init_active | take | bus_grant;
      table_write_q <= init_active | (bus_grant & bus_write);
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      bus_write <= table_write;
      bus_address <= table_address;
      bus_data <= table_data;
      bus_strobe <= table_strobe;
    end
    if (init_active) begin
      table_address_q <= init_count[7:0];
      table_data_q <= 16'h0000;
      table_strobe_q <= 2'b11;
    end else if (take) begin
      table_address_q <= {rotation, take_group};
    end else begin
      table_address_q <= bus_address;
      table_data_q <= bus_data;
      table_strobe_q <= bus_strobe;
    end
  end

  sram_256x16 u_zone_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (table_enable_q),
    .write      (table_write_q),
    .address    (table_address_q),
    .write_data (table_data_q),
    .write_mask ({{8{table_strobe_q[1]}}, {8{table_strobe_q[0]}}}),
    .read_data  (table_word)
  );

  // Engine pipeline: the zone table word arrives three cycles after the turn
  logic [3:1]      engine_valid;
  logic [3:1][1:0] engine_slot;
  logic [3:1][15:0] engine_mean;
  logic [3:1]      engine_bank;
  logic [3:1][1:0] engine_link;
  logic [3:1]      engine_last;
  logic [5:0]      engine_group;
  logic [3:1]      bus_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= '0;
      bus_stage <= '0;
    end else begin
      engine_valid <= {engine_valid[2:1], take};
      bus_stage <= {bus_stage[2:1], bus_grant};
    end
  end

  always_ff @(posedge clk) begin
    engine_slot <= {engine_slot[2:1], take_slot};
    engine_mean <= {engine_mean[2:1], result_data_q[rotation][31:16]};
    engine_bank <= {engine_bank[2:1], link_bank[rotation]};
    engine_link <= {engine_link[2:1], rotation};
    engine_last <= {engine_last[2:1], link_end};
    engine_group <= take_group;
  end

  assign map_valid = engine_valid[1];
  assign map_address = {engine_link[1], engine_group};
  assign map_slot = engine_slot[1];
  assign map_mean = engine_mean[1];

  assign table_done = bus_stage[3];
  assign table_read_data = table_word;

  // Read and add stages. A sum is read in the cycle before its add, so when
  // the add under way is for the same zone, its result is taken instead of
  // the stale sum. A bank's sums are not cleared after they are sent.
  // Instead every sum has a fresh bit, and a fresh sum reads as zero.
  logic        read_valid;
  logic [3:0]  read_zone;
  logic [15:0] read_mean;
  logic        read_bank;
  logic [1:0]  read_link;
  logic        read_last;
  logic        add_valid;
  logic [3:0]  add_zone;
  logic [15:0] add_mean;
  logic        add_bank;
  logic [1:0]  add_link;
  logic        add_last;
  logic [25:0] add_base;
  logic [9:0]  add_high_plus_one;
  logic [9:0]  add_high_plus_two;
  logic [16:0] add_low;
  logic [25:0] add_result;
  logic [9:0]  forward_plus_one;
  logic [25:0] read_sum;
  logic [1:0][15:0][25:0] sums;
  logic [1:0][15:0] fresh;
  logic [1:0][3:0] links_done;
  logic [3:0]  links_done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= engine_valid[3];
      add_valid <= read_valid;
    end
  end

  assign read_sum = fresh[read_bank][read_zone] ? 26'd0 : sums[read_bank][read_zone];

  always_ff @(posedge clk) begin
    read_zone <= table_word[4 * engine_slot[3] +: 4];
    read_mean <= engine_mean[3];
    read_bank <= engine_bank[3];
    read_link <= engine_link[3];
    read_last <= engine_last[3];
    add_zone <= read_zone;
    add_mean <= read_mean;
    add_bank <= read_bank;
    add_link <= read_link;
    add_last <= read_last;
    if (add_valid && add_bank == read_bank && add_zone == read_zone) begin
      add_base <= add_result;
      add_high_plus_one <= forward_plus_one;
    end else begin
      add_base <= read_sum;
      add_high_plus_one <= read_sum[25:16] + 10'd1;
    end
  end

  // The add is split at the mean's width, and the upper bits are picked
  // from precomputed values by the carry, so that the path from add_base
  // back to itself stays within one 16-bit adder and two multiplexers.
  assign add_low = {1'b0, add_base[15:0]} + {1'b0, add_mean};
  assign add_high_plus_two = add_high_plus_one + 10'd1;
  assign add_result = {add_low[16] ? add_high_plus_one : add_base[25:16], add_low[15:0]};
  assign forward_plus_one = add_low[16] ? add_high_plus_two : add_high_plus_one;

  // The stream marks a sum fresh once its word is loaded, and only in a bank
  // that takes no more results, so a mark and an add never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int z = 0; z < ZONES; z++) begin
          if (clear_valid && clear_bank == 1'(b) && clear_zone == 4'(z)) begin
            fresh[b][z] <= 1'b1;
          end else if (add_valid && add_bank == 1'(b) && add_zone == 4'(z)) begin
            fresh[b][z] <= 1'b0;
          end
        end
      end
    end
  end

  // One gated register for each sum
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar z = 0; z < ZONES; z++) begin : g_zone
      logic        sum_clk;
      logic [25:0] sum_q;

      clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (add_valid && add_bank == 1'(b) && add_zone == 4'(z)),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum_q <= add_result;
      end

      assign sums[b][z] = sum_q;
    end
  end

  assign stream_sum = fresh[stream_bank][stream_zone] ? 26'd0 : sums[stream_bank][stream_zone];

  // A bank is complete when the last result of every link has been added
  assign links_done_next = links_done[add_bank] | (4'b0001 << add_link);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      links_done <= '0;
      results_done <= 1'b0;
      results_done_bank <= 1'b0;
    end else begin
      results_done <= 1'b0;
      if (add_valid && add_last) begin
        if (links_done_next == 4'b1111) begin
          links_done[add_bank] <= 4'b0000;
          results_done <= 1'b1;
          results_done_bank <= add_bank;
        end else begin
          links_done[add_bank] <= links_done_next;
        end
      end
    end
  end

endmodule
