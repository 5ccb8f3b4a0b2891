// The AXI4-Lite slave holds one write and one read and passes them to the
// core one at a time, the write first, as a request held for one axi_clk
// cycle. It takes addresses only while the core is out of reset and
// initialized, and answers from the response the core returns, or with
// SLVERR once it sees that the core is in reset. The request and the phase
// toggle are read on clk, so they change only on axi_clk edges and clear
// synchronously.
module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Byte lanes are chosen by the strobes, so address bits 1:0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core side
  input  logic        core_rst_n,
  input  logic        core_available,
  output logic        axi_phase,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_available_sync;
  logic        core_reset_released;
  logic        core_ok;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_sent;
  logic        read_sent;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        write_waiting;
  logic        read_waiting;
  logic        issue_write;
  logic        issue_read;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        in_flight;

  clock_crossing_sync u_core_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .async_in (core_available),
    .sync_out (core_available_sync)
  );

  assign core_ok = core_reset_released & core_available_sync;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  assign in_flight = write_sent | read_sent;
  assign write_waiting = aw_held & w_held & ~write_sent & ~s_axi_bvalid;
  assign read_waiting = ar_held & ~read_sent & ~s_axi_rvalid;
  assign issue_write = ~in_flight & write_waiting;
  assign issue_read = ~in_flight & ~write_waiting & read_waiting;

  assign aw_held_next = (aw_held | aw_take) & ~b_done;
  assign w_held_next = (w_held | w_take) & ~b_done;
  assign ar_held_next = (ar_held | ar_take) & ~r_done;

  // Channels
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      write_sent <= 1'b0;
      read_sent <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
      core_reset_released <= 1'b0;
    end else begin
      // core_rst_n falls at any time, so we sample it in this one register
      // to keep the ready, response and request registers in agreement.
      core_reset_released <= core_rst_n;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axi_awready <= ~aw_held_next & core_ok;
      s_axi_wready <= ~w_held_next & (core_ok | aw_held_next);
      s_axi_arready <= ~ar_held_next & core_ok;

      if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end

      // An access the core cannot take ends at once with SLVERR
      if (issue_write) begin
        if (core_ok) begin
          write_sent <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= SLVERR;
        end
      end
      if (issue_read) begin
        if (core_ok) begin
          read_sent <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= 32'd0;
        end
      end

      // Response from the core, or SLVERR once the core is seen in reset
      if (in_flight && (response_valid || !core_ok)) begin
        write_sent <= 1'b0;
        read_sent <= 1'b0;
        if (write_sent) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= response_valid ? OKAY : SLVERR;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= response_valid ? OKAY : SLVERR;
          s_axi_rdata <= response_valid ? response_data : 32'd0;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr[11:2];
    end
  end

  // Crossing registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_phase <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
      request_valid <= (issue_write | issue_read) & core_ok;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write) begin
      request_write <= 1'b1;
      request_address <= aw_address;
      request_data <= w_data;
      request_strobe <= w_strobe;
    end else if (issue_read) begin
      request_write <= 1'b0;
      request_address <= ar_address;
    end
  end

endmodule
