// Residual clamp of the lane projector against the specification's rule
module residual_clamp_test;
  import lane_model::*;
  import lane_stimulus_pkg::*;

  localparam int GAP = 20;
  localparam longint RESIDUAL_HIGH = 524287;
  localparam longint RESIDUAL_LOW = -524288;

  logic         clk = 1'b0;
  logic         start = 1'b0;
  logic [16:1]  phase_q = '0;
  logic [16:1]  phase_next;
  logic [191:0] window = '0;
  logic [287:0] basis = '0;
  logic [3:0]   step = '0;
  logic [79:0]  residual_q;
  logic [319:0] moved_q;

  // Start history, as the datapath keeps it
  assign phase_next = {phase_q[15:1], start};

  always @(posedge clk) phase_q <= phase_next;

  lane_projector u_dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .phase_next   (phase_next),
    .window       (window),
    .basis        (basis),
    .start        (start),
    .window_first (window[47:0]),
    .basis_first  (basis[71:0]),
    .step         (step),
    .residual_q   (residual_q),
    .moved_q      (moved_q)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int clamped_high = 0;
  int clamped_low = 0;
  int break_index = -1;
  int updates = 0;

  // Expected residual and moved basis of one element, by the specification's
  // rule, with p taken from the projection basis and u from the update basis
  function automatic void expect_element(window_t update_window, basis_t update_basis, lane_trace_t trace,
                                         logic [3:0] update_step, int index,
                                         output longint ri, output longint rq,
                                         output longint vi, output longint vq,
                                         output longint raw_i, output longint raw_q);
    longint pi;
    longint pq;
    longint ui;
    longint uq;
    int shift;
    pi = longint'($signed(trace.projection_i));
    pq = longint'($signed(trace.projection_q));
    ui = basis_i(update_basis, index);
    uq = basis_q(update_basis, index);
    raw_i = window_i(update_window, index) * 16 - ((pi * ui - pq * uq) >>> 17);
    raw_q = window_q(update_window, index) * 16 - ((pi * uq + pq * ui) >>> 17);
    ri = saturate(raw_i, 20);
    rq = saturate(raw_q, 20);
    shift = int'(update_step) + int'(trace.energy_exponent) - 8;
    vi = saturate(ui + floor_shift(pi * ri + pq * rq, shift), 20);
    vq = saturate(uq + floor_shift(pi * rq - pq * ri, shift), 20);
  endfunction

  function automatic void count_clamp(longint raw);
    if (raw > RESIDUAL_HIGH) clamped_high++;
    if (raw < RESIDUAL_LOW) clamped_low++;
  endfunction

  function automatic void compare(string name, string what, longint got, longint expected);
    if (got != expected) begin
      $display("ERROR %s: %s got %0d, expected %0d", name, what, got, expected);
      failed++;
    end else begin
      passed++;
    end
  endfunction

  // One update whose projection sees one basis and whose residual and step see
  // another. The datapath holds its basis for the whole update, and no basis
  // or window of the specification's widths brings a residual part past
  // 491,520, so only the switch can drive the clamp.
  task automatic update(window_t update_window, basis_t projection_basis, basis_t update_basis,
                        logic [3:0] update_step, string name);
    lane_trace_t trace;
    basis_t next;
    residual_power_t power;
    longint ri [8];
    longint rq [8];
    longint vi [8];
    longint vq [8];
    longint raw_i [8];
    longint raw_q [8];

    trace = lane_update_trace(update_window, projection_basis, update_step, next, power);
    for (int index = 0; index < 8; index++) begin
      expect_element(update_window, update_basis, trace, update_step, index,
                     ri[index], rq[index], vi[index], vq[index], raw_i[index], raw_q[index]);
    end
    if (updates == break_index) begin
      ri[0] = ri[0] ^ 1;
      $display("note: expected residual of %s deliberately broken", name);
    end

    // Projection basis in cycles 0 to 4, update basis from cycle 5 on
    @(negedge clk);
    start = 1'b1;
    window = update_window;
    basis = projection_basis;
    step = update_step;
    for (int cycle = 1; cycle <= GAP; cycle++) begin
      @(negedge clk);
      start = 1'b0;
      if (cycle == 5) basis = update_basis;

      // Residual of element pair j lands after cycles 8, 9, 12 and 13
      if (cycle == 9 || cycle == 10 || cycle == 13 || cycle == 14) begin
        int pair;
        pair = (cycle == 9) ? 0 : (cycle == 10) ? 1 : (cycle == 13) ? 2 : 3;
        for (int element = 0; element < 2; element++) begin
          compare(name, $sformatf("r%0d I", 2 * pair + element),
                  longint'($signed(residual_q[40*element +: 20])), ri[2 * pair + element]);
          compare(name, $sformatf("r%0d Q", 2 * pair + element),
                  longint'($signed(residual_q[40*element+20 +: 20])), rq[2 * pair + element]);
        end
      end
    end

    for (int index = 0; index < 8; index++) begin
      compare(name, $sformatf("v%0d I", index), longint'($signed(moved_q[40*index +: 20])), vi[index]);
      compare(name, $sformatf("v%0d Q", index), longint'($signed(moved_q[40*index+20 +: 20])), vq[index]);
      count_clamp(raw_i[index]);
      count_clamp(raw_q[index]);
    end
    updates++;
  endtask

  initial begin
    int count;
    if (!$value$plusargs("updates=%d", count)) count = 400;
    if (!$value$plusargs("break=%d", break_index)) break_index = -1;

    repeat (4) @(negedge clk);

    // Directed: p = 2^19 against a basis of the other sign, both ways
    update(constant_window(-2048, -2048), constant_basis(-131072, -131072), constant_basis(131071, 131071), 4'd0,
           "p at 2^19, opposed basis");
    update(constant_window(2047, 2047), constant_basis(131071, 131071), constant_basis(-131072, -131072), 4'd0,
           "p near 2^19, opposed negative basis");
    update(constant_window(-2048, 2047), constant_basis(-131072, 131071), constant_basis(131071, 0), 4'd3,
           "p along I, basis along I");
    update(constant_window(-2048, -2048), constant_basis(-131072, -131072), constant_basis(-131072, -131072), 4'd0,
           "full scale without a switch");

    // Random: aligned full-scale projections against random update bases
    for (int index = 0; index < count; index++) begin
      window_t update_window;
      basis_t projection_basis;
      update_window = random_window(($urandom_range(1, 0) == 1) ? 2048 : int'($urandom_range(2048, 1)));
      projection_basis = random_basis(131072);
      if ($urandom_range(1, 0) == 1) begin
        update_window = constant_window(($urandom_range(1, 0) == 1) ? 2047 : -2048, ($urandom_range(1, 0) == 1) ? 2047 : -2048);
        projection_basis = constant_basis(($urandom_range(1, 0) == 1) ? 131071 : -131072, ($urandom_range(1, 0) == 1) ? 131071 : -131072);
      end
      update(update_window, projection_basis, random_basis(131072), 4'($urandom_range(15, 0)),
             $sformatf("random update %0d", index));
    end

    $display("residual parts clamped: %0d high, %0d low", clamped_high, clamped_low);
    if (clamped_high == 0 || clamped_low == 0) begin
      $display("ERROR: the clamp was not driven both ways");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("residual_clamp_test PASS");
      $finish;
    end else begin
      $display("residual_clamp_test FAIL");
      $fatal(1, "residual_clamp_test failed");
    end
  end

endmodule
