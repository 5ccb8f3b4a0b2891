// Shift patterns and their recognition at a scan pin
package scan_shift_pkg;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int LEAD_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int WINDOW_BITS = LEAD_BITS + WORD_BITS;

  // Every chain gets its own word. The first bit after the lead of zeros is
  // always 1, so a window can only match in one place, and the chain number
  // sits in the next seven bits.
  function automatic logic [WORD_BITS-1:0] pattern_word(int chain);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
    for (int i = 0; i < 4; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return {1'b1, 7'(chain), 8'b0011_0011, state[47:0]};
  endfunction

  // Bit n of a chain's stimulus: a lead of zeros, the word from its most
  // significant bit on, then zeros again
  function automatic logic stimulus(int chain, int n);
    logic [WORD_BITS-1:0] word;
    word = pattern_word(chain);
    if (n < LEAD_BITS || n >= WINDOW_BITS) begin
      return 1'b0;
    end
    return word[WORD_BITS - 1 - (n - LEAD_BITS)];
  endfunction

  // What a pin shows, oldest bit first, once the whole word has passed it
  function automatic logic [WINDOW_BITS-1:0] window(int chain);
    return {{LEAD_BITS{1'b0}}, pattern_word(chain)};
  endfunction

  // A chain or segment length from the netlist, given as +NAME=LENGTH
  function automatic int length_plusarg(string name);
    int length;
    if (!$value$plusargs({name, "=%d"}, length)) begin
      $fatal(1, "SCAN FAIL: no +%s", name);
    end
    return length;
  endfunction

endpackage
