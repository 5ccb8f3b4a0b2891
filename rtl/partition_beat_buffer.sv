// Four-beat buffer behind the link input register
module partition_beat_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_first,
  input  logic [47:0] push_samples,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_first,
  output logic [47:0] head_samples
);

  logic [1:0]  write_index_q;
  logic [1:0]  read_index_q;
  logic [2:0]  level_q;
  logic        entry_first [4];
  logic [47:0] entry_samples [4];

  // The distributor sends a beat only against a credit, so a push never
  // finds all four entries full. A beat without credit would overwrite the
  // oldest entry. That is a protocol error, and we build no recovery for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      level_q <= 3'd0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 2'd1;
      end
      if (push & ~pop) begin
        level_q <= level_q + 3'd1;
      end else if (pop & ~push) begin
        level_q <= level_q - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_first_q;
    logic [47:0] entry_samples_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index_q == e[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_first_q <= push_first;
      entry_samples_q <= push_samples;
    end

    assign entry_first[e] = entry_first_q;
    assign entry_samples[e] = entry_samples_q;
  end

  assign head_valid = (level_q != 3'd0);
  assign head_first = entry_first[read_index_q];
  assign head_samples = entry_samples[read_index_q];

endmodule
