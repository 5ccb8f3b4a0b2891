// The control registers decode each bus access on clk. Register accesses
// finish in one cycle, and window accesses are passed to the zone table or
// the presence map, which answer when the engine leaves them a free cycle.
// The frame settings hold while the engine runs, and a write that tries to
// change them then only flags CONFIG_ERROR.
module control_registers
  import presence_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Access from the crossing
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [11:2]                  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   access_strobe,
  output logic                         access_done,
  output logic [31:0]                  access_read_data,

  // Zone table window
  output logic                         table_request,
  input  logic                         table_done,
  input  logic [15:0]                  table_read_data,

  // Presence map window
  output logic                         map_request,
  input  logic                         map_done,
  input  logic [31:0]                  map_read_data,

  // Settings
  output logic                         enable,
  output logic [CHIRPS_WIDTH-1:0]      cfg_chirps,
  output logic [STEP_WIDTH-1:0]        cfg_step,
  output logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift,
  output logic [15:0]                  zone_enable,
  output logic [25:0]                  zone_threshold,

  // Status
  input  logic                         init_done,
  input  logic                         in_frame,
  input  logic                         frames_busy,
  input  logic                         zone_pending,
  input  logic [15:0]                  frame_count,

  // Interrupt events
  input  logic                         zone_event,
  input  logic                         frame_done_event,
  input  logic                         frame_error_event,
  output logic                         zone_irq
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] CAPABILITY = 8'h02;
  localparam logic [7:0] IRQ_STATUS = 8'h03;
  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ZONE_ENABLE = 8'h05;
  localparam logic [7:0] ZONE_THRESHOLD = 8'h06;

  localparam logic [7:0] CHIRPS_RESET = LANES == 1 ? 8'd64 : 8'd128;

  logic        register_access;
  logic        register_write;
  logic [7:0]  register_index;
  logic        running;
  logic [31:0] register_value;
  logic        config_error;
  logic        chirps_allowed;
  logic        settings_change;
  logic        settings_write;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;
  logic        register_done;
  logic [31:0] register_read_data;

  assign register_access = access_valid && access_address[11:10] == 2'b00;
  assign register_write = register_access & access_write;
  assign register_index = access_address[9:2];
  assign table_request = access_valid && access_address[11:10] == 2'b01;
  assign map_request = access_valid && access_address[11];

  assign running = enable | in_frame | frames_busy;

  // Frame settings
  assign chirps_allowed = (access_data[15:8] == 8'd16) || (access_data[15:8] == 8'd32)
                          || (access_data[15:8] == 8'd64)
                          || (access_data[15:8] == 8'd128 && LANES > 1);

  assign settings_change = (access_strobe[1] && access_data[15:8] != cfg_chirps)
                           || (access_strobe[2] && access_data[19:16] != cfg_step)
                           || (access_strobe[3] && access_data[28:24] != cfg_power_shift);

  assign settings_write = register_write && register_index == CTRL && !running;

  assign config_error = register_write && register_index == CTRL
                        && (running ? settings_change : (access_strobe[1] && !chirps_allowed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cfg_chirps <= CHIRPS_RESET;
      cfg_step <= '0;
      cfg_power_shift <= '0;
      zone_enable <= 16'hffff;
      zone_threshold <= 26'h3ffffff;
      irq_enable <= 4'h0;
    end else if (register_write) begin
      if (register_index == CTRL && access_strobe[0]) begin
        enable <= access_data[0];
      end
      if (settings_write && access_strobe[1] && chirps_allowed) begin
        cfg_chirps <= access_data[15:8];
      end
      if (settings_write && access_strobe[2]) begin
        cfg_step <= access_data[19:16];
      end
      if (settings_write && access_strobe[3]) begin
        cfg_power_shift <= access_data[28:24];
      end
      if (register_index == IRQ_ENABLE && access_strobe[0]) begin
        irq_enable <= access_data[3:0];
      end
      if (register_index == ZONE_ENABLE) begin
        if (access_strobe[0]) begin
          zone_enable[7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          zone_enable[15:8] <= access_data[15:8];
        end
      end
      if (register_index == ZONE_THRESHOLD) begin
        if (access_strobe[0]) begin
          zone_threshold[7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          zone_threshold[15:8] <= access_data[15:8];
        end
        if (access_strobe[2]) begin
          zone_threshold[23:16] <= access_data[23:16];
        end
        if (access_strobe[3]) begin
          zone_threshold[25:24] <= access_data[25:24];
        end
      end
    end
  end

  // Interrupts: an event in the cycle of a clear keeps its bit set
  assign irq_clear = (register_write && register_index == IRQ_STATUS && access_strobe[0])
                     ? access_data[3:0] : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'h0;
      zone_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear)
                    | {config_error, frame_error_event, frame_done_event, zone_event};
      zone_irq <= |(irq_status & irq_enable);
    end
  end

  // Read data
  always_comb begin
    case (register_index)
      CTRL:           register_value = {3'b000, cfg_power_shift, 4'h0, cfg_step, cfg_chirps,
                                        7'd0, enable};
      STATUS:         register_value = {frame_count, 12'h000, zone_pending, in_frame, running,
                                        init_done};
      CAPABILITY:     register_value = {8'd0, 8'(ZONES), 8'(PARTITIONS), 8'(LANES)};
      IRQ_STATUS:     register_value = {28'd0, irq_status};
      IRQ_ENABLE:     register_value = {28'd0, irq_enable};
      ZONE_ENABLE:    register_value = {16'd0, zone_enable};
      ZONE_THRESHOLD: register_value = {6'd0, zone_threshold};
      default:        register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= register_access;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      register_read_data <= register_value;
    end
  end

  // Response
  assign access_done = register_done | table_done | map_done;

  always_comb begin
    if (table_done) begin
      access_read_data = {16'd0, table_read_data};
    end else if (map_done) begin
      access_read_data = map_read_data;
    end else begin
      access_read_data = register_read_data;
    end
  end

endmodule
