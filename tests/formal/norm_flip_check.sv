// Norm register of the lane normalizer read with one bit inverted
module norm_flip_check #(
  parameter int FLIP = 42
) (
  input logic        clk,
  input logic        norm_clock,
  input logic        phase_read,
  input logic        power_accumulate,
  input logic        power_first,
  input logic        norm_accumulate,
  input logic        norm_first,
  input logic [42:0] power_sum,
  input logic [42:0] product_0,
  input logic [42:0] product_1,
  input logic [42:0] product_2,
  input logic [42:0] product_3,
  input logic [42:0] norm
);

  localparam logic [42:0] MASK = 43'(1) << FLIP;

  // Altered register, which every reader sees with bit FLIP inverted, and the
  // count of reads it took since the last first write, modulo 2
  logic [42:0] altered_q;
  logic [42:0] altered_previous;
  logic        odd_q;
  logic        valid_q = 1'b0;

  always_comb begin
    altered_previous = '0;
    if (power_accumulate & ~power_first) begin
      altered_previous = power_sum;
    end
    if (norm_accumulate & ~norm_first) begin
      altered_previous = altered_q ^ MASK;
    end
  end

  always_ff @(posedge norm_clock) begin
    altered_q <= product_0 + product_1 + product_2 + product_3 + altered_previous;
    odd_q <= norm_first ? 1'b0 : ~odd_q;
    if (norm_first) begin
      valid_q <= 1'b1;
    end
  end

  // The inverse square root samples the norm one cycle after phase 19 is decoded
  logic read_q = 1'b0;

  always_ff @(posedge clk) begin
    read_q <= phase_read;
  end

  always_comb begin
`ifdef READ_COUNT
    if (read_q) begin
      assert (odd_q);
    end
`else
    if (valid_q) begin
      assert (altered_q == (norm ^ (odd_q ? MASK : '0)));
    end
    if (valid_q && read_q && odd_q) begin
      assert ((altered_q ^ MASK) == norm);
    end
`endif
  end

endmodule

bind lane_normalizer norm_flip_check #(
`ifdef FLIP_BIT
  .FLIP (`FLIP_BIT)
`else
  .FLIP (42)
`endif
) u_norm_flip_check (
  .clk              (clk),
  .norm_clock       (norm_clock),
  .phase_read       (phase_next[19]),
  .power_accumulate (power_accumulate_q),
  .power_first      (power_first_q),
  .norm_accumulate  (norm_accumulate_q),
  .norm_first       (norm_first_q),
  .power_sum        (power_sum_q),
  .product_0        (product[0]),
  .product_1        (product[1]),
  .product_2        (product[2]),
  .product_3        (product[3]),
  .norm             (norm_q)
);
