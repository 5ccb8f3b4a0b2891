// Clock, reset length and unknown-output count shared by the reset benches
package xcheck_pkg;

  localparam real CLK_HALF_NS = 3.3335;
  localparam int CORE_RESET_CYCLES = 4;

  // Counts for the verdict. We keep them in the package rather than in an
  // object, since creating an object draws on the random seed and would
  // change the inputs that each seed gives.
  int checks;
  int errors;

  // Only the first 20 unknowns are reported, the rest are counted
  function automatic void expect_known(string name, logic [63:0] value, int cycle);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("XCHECK %s is %0b in cycle %0d after reset release", name, value, cycle);
      end
    end
  endfunction

  function automatic void missing_event(string text);
    errors++;
    $error("XCHECK %s", text);
  endfunction

  function automatic void verdict();
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs or missing events", errors);
    end
  endfunction

endpackage
