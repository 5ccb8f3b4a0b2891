// Register station on one partition's beat, credit and result links
module link_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats toward the partition
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  output logic        link_valid_q,
  output logic        link_first_q,
  output logic [63:0] link_data_q,

  // Credits back to the distributor
  input  logic        link_credit,
  output logic        credit_q,

  // Results toward the zone accumulator
  input  logic        result_valid,
  input  logic [31:0] result_data,
  output logic        result_valid_q,
  output logic [31:0] result_data_q
);

  logic beat_clk;
  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      credit_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      link_valid_q <= beat_valid;
      credit_q <= link_credit;
      result_valid_q <= result_valid;
    end
  end

  // Beat data
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    link_first_q <= beat_first;
    link_data_q <= beat_data;
  end

  // Result data
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data_q <= result_data;
  end

endmodule
