// Shift clock, chain words and their arrival at the watched scan pins
`timescale 1ns / 1ps

module scan_shift_rig
  import scan_shift_pkg::*;
#(
  parameter int CHAINS = 4,
  parameter int PINS = 4
) (
  output logic              clk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [PINS-1:0]   pins
);

  localparam int SPARE_CYCLES = 32;

  int chain_length [CHAINS];
  int longest;
  int cycles;
  int faults;
  bit done;

  // Pin histories, newest bit in bit 0
  logic [WINDOW_BITS-1:0] history [PINS];
  int seen_at [PINS][CHAINS];

  task automatic observe(int cycle);
    for (int pin = 0; pin < PINS; pin++) begin
      history[pin] = {history[pin][WINDOW_BITS-2:0], pins[pin]};
      for (int k = 0; k < CHAINS; k++) begin
        if (seen_at[pin][k] < 0 && history[pin] === window(k)) begin
          seen_at[pin][k] = cycle - (WINDOW_BITS - 1);
        end
      end
    end
  endtask

  // Checks of the bench
  // The first CHAINS pins are the level's own scan_out.
  function automatic string outputs_reached(int chain);
    string places;
    places = "";
    for (int pin = 0; pin < CHAINS; pin++) begin
      if (seen_at[pin][chain] >= 0) begin
        places = {places, $sformatf(" scan_out[%0d]", pin)};
      end
    end
    return places == "" ? " nowhere" : places;
  endfunction

  function automatic void fault(string text);
    faults++;
    $error("%s", text);
  endfunction

  // Shift
  // Inputs change a quarter period before the rising edge and the pins are
  // read just before it, so a chain of L flops shows bit n at cycle n + L.
  initial begin
    clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    done = 1'b0;
    faults = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      chain_length[k] = length_plusarg($sformatf("chain_length_%0d", k));
      longest = chain_length[k] > longest ? chain_length[k] : longest;
    end
    for (int pin = 0; pin < PINS; pin++) begin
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
    $display("SCAN %0d cycles of %0.0f ns", cycles, 2 * HALF_PERIOD_NS);
    done = 1'b1;

    // The bench checks its chains as soon as done rises, so the verdict
    // waits one step for the faults it finds.
    #1;
    $display("SCAN %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
