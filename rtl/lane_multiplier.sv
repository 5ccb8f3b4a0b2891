// Sum of PRODUCTS signed products, each negated on request, reduced to
// carry-save form and registered. We recode each y in radix 4, invert the sign
// bit of every partial product and add the constant that this removes, and
// compress all rows with full adders, so that the carry chain is left to the
// reader of the two registered rows.
module lane_multiplier #(
  parameter int X_WIDTH = 21,
  parameter int Y_WIDTH = 20,
  parameter int PRODUCTS = 2,
  parameter int SUM_WIDTH = 42
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 enable,
  input  logic [PRODUCTS-1:0][X_WIDTH-1:0]     x,
  input  logic [PRODUCTS-1:0][Y_WIDTH-1:0]     y,
  input  logic [PRODUCTS-1:0]                  negate,
  output logic [SUM_WIDTH-1:0]                 sum_q,
  output logic [SUM_WIDTH-1:0]                 carry_q
);

  localparam int DIGITS = Y_WIDTH / 2;
  localparam int ROW_WIDTH = X_WIDTH + 1;
  localparam int ROWS = PRODUCTS * (DIGITS + 1) + 1;

  // Rows after each level of 3:2 compression
  localparam int LEVELS = 12;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      if (count > 2) count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  // Sum of -2^(ROW_WIDTH-1) * 4^k over all partial products
  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  // Partial products
  logic [SUM_WIDTH-1:0] rows [LEVELS+1][ROWS];

  logic [Y_WIDTH:0]     recoded;
  logic [ROW_WIDTH:0]   multiplicand;
  logic                 one;
  logic                 two;
  logic                 negative;
  logic [ROW_WIDTH-1:0] partial;
  int                   count;
  int                   kept;

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        rows[level][row] = '0;
      end
    end

    for (int product = 0; product < PRODUCTS; product++) begin
      recoded = {y[product], 1'b0};
      multiplicand = {x[product][X_WIDTH-1], x[product], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        one = recoded[2*digit+1] ^ recoded[2*digit];
        two = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
            | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
        negative = recoded[2*digit+2] ^ negate[product];
        for (int position = 0; position < ROW_WIDTH; position++) begin
          partial[position] = ((one & multiplicand[position+1]) | (two & multiplicand[position])) ^ negative;
        end
        partial[ROW_WIDTH-1] = ~partial[ROW_WIDTH-1];
        rows[0][product*(DIGITS+1)+digit] = SUM_WIDTH'(partial) << (2 * digit);
        rows[0][product*(DIGITS+1)+DIGITS][2*digit] = negative;
      end
    end

    rows[0][ROWS-1] = sign_constant();

    // Carry-save reduction
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_after(level);
      kept = 0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count && count > 2) begin
          rows[level+1][kept] = rows[level][3*group] ^ rows[level][3*group+1] ^ rows[level][3*group+2];
          rows[level+1][kept+1] = ((rows[level][3*group] & rows[level][3*group+1])
                                 | (rows[level][3*group] & rows[level][3*group+2])
                                 | (rows[level][3*group+1] & rows[level][3*group+2])) << 1;
          kept = kept + 2;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count && count > 2) begin
          rows[level+1][kept] = rows[level][row];
          kept = kept + 1;
        end
        if (count <= 2 && row < count) begin
          rows[level+1][row] = rows[level][row];
        end
      end
    end
  end

  // Output rows, loaded only when the next cycle reads them
  logic product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    sum_q <= rows[LEVELS][0];
    carry_q <= rows[LEVELS][1];
  end

endmodule
