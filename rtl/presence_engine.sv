// PORTS FIXED; body to be written
module presence_engine
  import presence_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,

  // Cube stream from the front end
  input  logic                  cube_valid,
  input  logic                  cube_first,
  input  logic [63:0]           cube_data,
  output logic                  cube_ready,

  // Zone stream to the safety MCU
  output logic                  zone_valid,
  output logic [31:0]           zone_data,
  input  logic                  zone_ready,
  output logic                  zone_irq,

  // AXI4-Lite slave on axi_clk
  input  logic [11:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

endmodule
