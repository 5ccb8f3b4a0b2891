// One basis update of a lane: projection, residual and its power, normalized
// step, norm, inverse square root and renormalization, LATENCY cycles from
// start to done. We capture the window, basis and step when start is high and
// track each update by a shift register of start pulses, whose bits select the
// work of every unit. Each unit is used by one update for at most 16
// consecutive cycles, so starts may come every 16 cycles or further apart.
module lane_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [191:0] window,
  input  logic [287:0] basis,
  input  logic [3:0]   step,
  output logic         done,
  output logic [287:0] basis_next,
  output logic [34:0]  residual_power
);

  localparam int LATENCY = 27;

  // Update tracking, bit t set t cycles after a start
  logic [LATENCY:1] phase_q;
  logic [LATENCY:1] phase_next;

  assign phase_next = rst_n ? {phase_q[LATENCY-1:1], start} : '0;

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
  end

  assign done = phase_q[LATENCY];

  // Inputs
  logic [191:0] window_q;
  logic [287:0] basis_q;
  logic [3:0]   step_q;
  logic         capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    window_q <= window;
    basis_q <= basis;
    step_q <= step;
  end

  // Energy, projection, residual and step
  logic [79:0]  residual;
  logic [319:0] moved;

  lane_projector u_projector (
    .clk            (clk),
    .scan_en        (scan_en),
    .phase_next     (phase_next[16:1]),
    .window         (window_q),
    .basis          (basis_q),
    .start          (start),
    .window_first   (window[47:0]),
    .basis_first    (basis[71:0]),
    .step           (step_q),
    .residual_q     (residual),
    .moved_q        (moved)
  );

  // Residual power, norm and renormalization
  logic [42:0] norm;
  logic [15:0] rsqrt;
  logic [4:0]  rsqrt_shift;
  logic        unit;

  lane_normalizer u_normalizer (
    .clk              (clk),
    .scan_en          (scan_en),
    .phase_next       (phase_next[26:9]),
    .residual         (residual),
    .moved            (moved),
    .rsqrt            (rsqrt),
    .rsqrt_shift      (rsqrt_shift),
    .unit             (unit),
    .norm_q           (norm),
    .basis_next_q     (basis_next),
    .residual_power_q (residual_power)
  );

  // Inverse square root
  lane_isqrt u_isqrt (
    .clk     (clk),
    .scan_en (scan_en),
    .phase   (phase_q[21:19]),
    .norm    (norm),
    .rsqrt_q (rsqrt),
    .shift_q (rsqrt_shift),
    .unit_q  (unit)
  );

endmodule
