// Bench signals named after the ports of presence_engine
logic                  clk, rst_n, axi_clk, axi_rst_n;

// Cube and zone streams
logic                  cube_valid, cube_first, cube_ready;
logic [63:0]           cube_data;
logic                  zone_valid, zone_ready, zone_irq;
logic [31:0]           zone_data;

// AXI4-Lite
logic                  s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
logic                  s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready;
logic                  s_axi_rvalid, s_axi_rready;
logic [11:0]           s_axi_awaddr, s_axi_araddr;
logic [2:0]            s_axi_awprot, s_axi_arprot;
logic [31:0]           s_axi_wdata, s_axi_rdata;
logic [3:0]            s_axi_wstrb;
logic [1:0]            s_axi_bresp, s_axi_rresp;

// Test
logic                  test_mode, scan_en;
logic [TOP_CHAINS-1:0] scan_in, scan_out;
