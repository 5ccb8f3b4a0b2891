// Presence map: one masked write per result, bus accesses in the free cycles
module presence_map_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Results from the zone accumulator
  input  logic        map_valid,
  input  logic [7:0]  map_address,
  input  logic [1:0]  map_slot,
  input  logic [15:0] map_mean,

  // Bus access, one 32-bit half of a map word
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [8:0]  bus_address,
  input  logic [31:0] bus_data,
  input  logic [3:0]  bus_strobe,
  output logic        bus_done,
  output logic [31:0] bus_read_data,

  output logic        map_ready
);

  logic        init_active;
  logic [8:0]  init_count;
  logic        bus_pending;
  logic        pending_write;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;
  logic        bus_grant;
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [7:0]  byte_mask_q;
  logic [63:0] bit_mask;
  logic [63:0] map_word;
  logic [3:1]  bus_stage;
  logic [3:1]  high_half;

  assign init_active = ~init_count[8];
  assign map_ready = init_count[8];
  assign bus_grant = bus_pending & ~map_valid & ~init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      bus_pending <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      bus_stage <= '0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 9'd1;
      end
      bus_pending <= bus_request | (bus_pending & ~bus_grant);
      enable_q <= init_active | map_valid | bus_grant;
      write_q <= init_active | map_valid | (bus_grant & pending_write);
      bus_stage <= {bus_stage[2:1], bus_grant};
    end
  end

  // Request register at the memory pins
  always_ff @(posedge clk) begin
    if (bus_request) begin
      pending_write <= bus_write;
      pending_address <= bus_address;
      pending_data <= bus_data;
      pending_strobe <= bus_strobe;
    end
    if (init_active) begin
      address_q <= init_count[7:0];
      data_q <= 32'd0;
      byte_mask_q <= 8'hff;
    end else if (map_valid) begin
      address_q <= map_address;
      data_q <= {map_mean, map_mean};
      byte_mask_q <= 8'b0000_0011 << (2 * map_slot);
    end else begin
      address_q <= pending_address[8:1];
      data_q <= pending_data;
      byte_mask_q <= pending_address[0] ? {pending_strobe, 4'b0000} : {4'b0000, pending_strobe};
    end
    high_half <= {high_half[2:1], pending_address[0]};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8 * i +: 8] = {8{byte_mask_q[i]}};
    end
  end

  sram_256x64 u_presence_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data ({data_q, data_q}),
    .write_mask (bit_mask),
    .read_data  (map_word)
  );

  assign bus_done = bus_stage[3];
  assign bus_read_data = high_half[3] ? map_word[63:32] : map_word[31:0];

endmodule
