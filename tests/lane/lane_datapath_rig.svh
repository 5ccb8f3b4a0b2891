// lane_datapath with its inputs held by the test and a 10 ns clock

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         start = 1'b0;
logic [191:0] window = '0;
logic [287:0] basis = '0;
logic [3:0]   step = '0;
logic         done;
logic [287:0] basis_next;
logic [34:0]  residual_power;

lane_datapath u_dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (1'b0),
  .start          (start),
  .window         (window),
  .basis          (basis),
  .step           (step),
  .done           (done),
  .basis_next     (basis_next),
  .residual_power (residual_power)
);

always #5 clk = ~clk;
