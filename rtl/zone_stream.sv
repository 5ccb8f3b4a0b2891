// The zone stream sends the 16 sums of each complete bank to the safety MCU
// and clears every sum once its word is loaded. Banks are used in turn from
// reset, so the stream, the accumulator and the frame starts agree on the
// bank of each frame without passing it along. The frame count is kept on
// the bus reset so that it runs on across a core reset.
module zone_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,

  // Frame events
  input  logic        frame_start,
  input  logic        results_done,
  input  logic        results_done_bank,

  // Zone sums
  output logic        stream_bank,
  output logic [3:0]  stream_zone,
  input  logic [25:0] stream_sum,
  output logic        clear_valid,
  output logic        clear_bank,
  output logic [3:0]  clear_zone,

  // Stream port
  output logic        zone_valid,
  output logic [31:0] zone_data,
  input  logic        zone_ready,

  // Interrupt conditions
  input  logic [15:0] zone_enable,
  input  logic [25:0] zone_threshold,
  output logic        stream_done,
  output logic        zone_event,
  output logic [15:0] frame_count,
  output logic        zone_pending
);

  logic            start_bank;
  logic [1:0][1:0] bank_frame;
  logic [1:0]      bank_full;
  logic            all_loaded;
  logic            last_in_output;
  logic            occupied;
  logic            word_taken;
  logic            load;
  logic            zone_over;

  // Frame numbers
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      frame_count <= 16'd0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_bank <= 1'b0;
      bank_frame <= '0;
    end else if (frame_start) begin
      start_bank <= ~start_bank;
      bank_frame[start_bank] <= frame_count[1:0];
    end
  end

  // Words
  assign word_taken = zone_valid & zone_ready;
  assign load = bank_full[stream_bank] & ~all_loaded & (~zone_valid | zone_ready);
  assign zone_over = zone_enable[stream_zone] && stream_sum > zone_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      stream_bank <= 1'b0;
      stream_zone <= 4'd0;
      all_loaded <= 1'b0;
      last_in_output <= 1'b0;
      occupied <= 1'b0;
      zone_valid <= 1'b0;
      zone_data <= 32'd0;
      stream_done <= 1'b0;
      zone_event <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      zone_event <= 1'b0;
      clear_valid <= load;

      if (results_done) begin
        bank_full[results_done_bank] <= 1'b1;
      end

      if (load) begin
        zone_valid <= 1'b1;
        zone_data <= {stream_zone, bank_frame[stream_bank], stream_sum};
        stream_zone <= stream_zone + 4'd1;
        all_loaded <= stream_zone == 4'd15;
        last_in_output <= stream_zone == 4'd15;
        occupied <= occupied | zone_over;
      end else if (word_taken) begin
        zone_valid <= 1'b0;
      end

      // End of a frame's words
      if (word_taken && last_in_output) begin
        last_in_output <= 1'b0;
        all_loaded <= 1'b0;
        occupied <= 1'b0;
        bank_full[stream_bank] <= 1'b0;
        stream_bank <= ~stream_bank;
        stream_done <= 1'b1;
        zone_event <= occupied;
      end
    end
  end

  // A sum is cleared in the cycle after its word is loaded, which keeps
  // zone_ready off the data inputs of the sums.
  always_ff @(posedge clk) begin
    clear_bank <= stream_bank;
    clear_zone <= stream_zone;
  end

  assign zone_pending = |bank_full;

endmodule
