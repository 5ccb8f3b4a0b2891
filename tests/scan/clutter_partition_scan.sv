// Scan shift through every chain of the partition netlist
`timescale 1ns / 1ps

module clutter_partition_scan;
  import presence_pkg::*;
  import scan_shift_pkg::*;

  localparam int CHAINS = PARTITION_CHAINS;
  localparam int SPARE_CYCLES = 32;

  logic                         clk;
  logic                         rst_n;
  logic                         link_valid;
  logic                         link_first;
  logic [63:0]                  link_data;
  logic                         link_credit;
  logic                         result_valid;
  logic [31:0]                  result_data;
  logic [CHIRPS_WIDTH-1:0]      cfg_chirps;
  logic [STEP_WIDTH-1:0]        cfg_step;
  logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift;
  logic                         test_mode;
  logic                         scan_en;
  logic [CHAINS-1:0]            scan_in;
  logic [CHAINS-1:0]            scan_out;

  clutter_partition u_dut (.*);

  // Expected lengths from the netlist
  int expected_length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), expected_length[k])) begin
        $fatal(1, "SCAN FAIL: no +chain_length_%0d", k);
      end
      longest = expected_length[k] > longest ? expected_length[k] : longest;
    end
  end

  // Pin histories, newest bit in bit 0
  logic [WINDOW_BITS-1:0] history [CHAINS];
  int seen_at [CHAINS][CHAINS];

  task automatic observe(int cycle);
    for (int pin = 0; pin < CHAINS; pin++) begin
      history[pin] = {history[pin][WINDOW_BITS-2:0], scan_out[pin]};
      for (int k = 0; k < CHAINS; k++) begin
        if (seen_at[pin][k] < 0 && history[pin] === window(k)) begin
          seen_at[pin][k] = cycle - (WINDOW_BITS - 1);
        end
      end
    end
  endtask

  // Shift
  // Inputs change a quarter period before the rising edge and the outputs
  // are read just before it, so a chain of L flops shows bit n at cycle n + L.
  int cycles;
  int faults;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    link_valid = 1'b0;
    link_first = 1'b0;
    link_data = '0;
    cfg_chirps = '0;
    cfg_step = '0;
    cfg_power_shift = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int pin = 0; pin < CHAINS; pin++) begin
      history[pin] = 'x;
      for (int k = 0; k < CHAINS; k++) begin
        seen_at[pin][k] = -1;
      end
    end
    #1;

    cycles = longest + WINDOW_BITS + SPARE_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stimulus(k, cycle);
      end
      #(HALF_PERIOD_NS / 2);
      observe(cycle);
      #(HALF_PERIOD_NS / 2);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

    // Verdict
    faults = 0;
    $display("SCAN %0d cycles of %0.0f ns", cycles, 2 * HALF_PERIOD_NS);
    $display("SCAN chain  expected  measured  out at");
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      string places;
      measured = seen_at[k][k];
      places = "";
      for (int pin = 0; pin < CHAINS; pin++) begin
        if (seen_at[pin][k] >= 0) begin
          places = {places, $sformatf(" scan_out[%0d]", pin)};
        end
      end
      $display("SCAN %5d  %8d  %8d %s", k, expected_length[k], measured, places == "" ? " nowhere" : places);
      if (measured < 0) begin
        $error("chain %0d: its pattern never reached scan_out[%0d] in %0d cycles", k, k, cycles);
        faults++;
      end else if (measured != expected_length[k]) begin
        $error("chain %0d: %0d cycles long where the netlist has %0d flops", k, measured, expected_length[k]);
        faults++;
      end
      for (int pin = 0; pin < CHAINS; pin++) begin
        if (pin != k && seen_at[pin][k] >= 0) begin
          $error("chain %0d: its pattern came out at scan_out[%0d]", k, pin);
          faults++;
        end
      end
    end
    $display("SCAN %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
