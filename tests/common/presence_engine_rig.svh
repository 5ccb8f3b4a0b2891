// Engine with both clocks, its resets and bus tasks, for benches that read inside it

logic        clk = 1'b0;
logic        axi_clk = 1'b0;
logic        rst_n = 1'b0;
logic        axi_rst_n = 1'b0;
logic        cube_valid = 1'b0;
logic        cube_first = 1'b0;
logic [63:0] cube_data = '0;
logic        cube_ready;
logic        zone_valid;
logic [31:0] zone_data;
logic        zone_irq;
logic [11:0] s_axi_awaddr = '0;
logic        s_axi_awvalid = 1'b0;
logic        s_axi_awready;
logic [31:0] s_axi_wdata = '0;
logic        s_axi_wvalid = 1'b0;
logic        s_axi_wready;
logic [1:0]  s_axi_bresp;
logic        s_axi_bvalid;
logic [11:0] s_axi_araddr = '0;
logic        s_axi_arvalid = 1'b0;
logic        s_axi_arready;
logic [31:0] s_axi_rdata;
logic [1:0]  s_axi_rresp;
logic        s_axi_rvalid;
logic [7:0]  scan_out;

presence_engine dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .axi_clk       (axi_clk),
  .axi_rst_n     (axi_rst_n),
  .cube_valid    (cube_valid),
  .cube_first    (cube_first),
  .cube_data     (cube_data),
  .cube_ready    (cube_ready),
  .zone_valid    (zone_valid),
  .zone_data     (zone_data),
  .zone_ready    (1'b1),
  .zone_irq      (zone_irq),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_awprot  (3'd0),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (4'hF),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (1'b1),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_arprot  (3'd0),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (1'b1),
  .test_mode     (1'b0),
  .scan_en       (1'b0),
  .scan_in       (8'd0),
  .scan_out      (scan_out)
);

int     errors = 0;
longint cycle = 0;
real    period_ns = 6.667;

// The bus clock runs at half the core clock. Registers are read at the
// falling edge, after the rising edge has set them.
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever begin
    #(period_ns / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    cycle++;
    #(period_ns / 2.0);
    clk = 1'b0;
  end
end

task automatic release_resets();
  repeat (4) @(negedge clk);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
endtask

// Bus accesses leave the response on s_axi_bresp or s_axi_rresp for the caller
task automatic axi_write(logic [11:0] address, logic [31:0] data);
  @(negedge clk iff axi_clk);
  s_axi_awaddr = address;
  s_axi_wdata = data;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  do @(negedge clk iff !axi_clk); while (!(s_axi_awready && s_axi_wready));
  @(negedge clk iff axi_clk);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  do @(negedge clk iff !axi_clk); while (!s_axi_bvalid);
endtask

task automatic axi_read(logic [11:0] address, output logic [31:0] data);
  @(negedge clk iff axi_clk);
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  do @(negedge clk iff !axi_clk); while (!s_axi_arready);
  @(negedge clk iff axi_clk);
  s_axi_arvalid = 1'b0;
  do @(negedge clk iff !axi_clk); while (!s_axi_rvalid);
  data = s_axi_rdata;
endtask
