// The clk side of the bus crossing. axi_clk is half of clk with every edge on
// a clk edge, so the two are timed together. The clk side finds the shared
// edges from the slave's phase toggle, acts on a request in the first of the
// two clk cycles that see it, and changes its response only on shared edges
// so that the slave samples it exactly once.
module clock_crossing (
  input  logic        clk,
  input  logic        rst_n,

  // From the slave
  input  logic        axi_phase,
  input  logic        request_valid,

  // To the registers
  output logic        access_valid,
  input  logic        access_done,
  input  logic [31:0] access_read_data,

  // To the slave
  input  logic        init_done,
  output logic        core_available,
  output logic        response_valid,
  output logic [31:0] response_data
);

  logic phase_seen;
  logic edge_was_shared;
  logic next_edge_shared;
  logic response_pending;

  // axi_phase flips on every shared edge, and phase_seen follows it one clk
  // edge later, so they differ in the cycle that starts on a shared edge.
  assign edge_was_shared = phase_seen != axi_phase;
  assign next_edge_shared = ~edge_was_shared;
  assign access_valid = request_valid & edge_was_shared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      response_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      phase_seen <= axi_phase;
      if (next_edge_shared) begin
        response_valid <= response_pending | access_done;
        response_pending <= 1'b0;
      end else begin
        response_pending <= response_pending | access_done;
      end
    end
  end

  // Loaded only while no response is out, since one access is open at a time
  always_ff @(posedge clk) begin
    if (access_done) begin
      response_data <= access_read_data;
    end
  end

  // Seen through a synchronizer on axi_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_available <= 1'b0;
    end else begin
      core_available <= init_done;
    end
  end

endmodule
