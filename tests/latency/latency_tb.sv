// Link latencies, frame starts and first credits of every partition, the loop of every lane and the
// zone table's enable, read from inside the engine
`timescale 1ns / 1ps

module latency_tb;

  import presence_pkg::LANES;

  localparam int SAMPLES = 16;
  localparam int CHIRPS = 16;
  localparam int FRAME_BEATS = 512 * CHIRPS;

  `include "../common/presence_engine_rig.svh"

  int bound = 4;
  int loop_bound = 32;

  // Beat i of the frame goes to partition i mod 4, and beats 0 to 3 carry link_first
  longint beat_cycles [4][$];
  bit     beat_first [4][$];
  longint result_cycles [4][$];
  int     beats_dealt = 0;
  int     forward [4][$];
  int     backward [4][$];
  bit     accumulator_valid [4];
  int     beats_in [4];
  int     frame_starts [4];
  int     first_credits [4];

  always @(negedge clk) begin
    if (dut.cube_valid_q) begin
      beat_cycles[beats_dealt % 4].push_back(cycle);
      beat_first[beats_dealt % 4].push_back(beats_dealt % FRAME_BEATS < 4);
      beats_dealt++;
    end
  end

  `define LINK_MONITOR(N) \
    always @(negedge clk) begin \
      if (dut.u_partition_``N.link_valid_q) begin \
        if (beat_cycles[N].size() == 0) begin \
          $display("LATENCY FAIL: partition %0d took a beat that the cube input never held", N); \
          errors++; \
        end else begin \
          forward[N].push_back(int'(cycle - beat_cycles[N].pop_front())); \
          if (dut.u_partition_``N.link_first_q !== beat_first[N].pop_front()) begin \
            $display("LATENCY FAIL: partition %0d beat %0d arrived with link_first %b", N, beats_in[N], dut.u_partition_``N.link_first_q); \
            errors++; \
          end \
        end \
        if (dut.u_partition_``N.link_first_q === 1'b1) frame_starts[N]++; \
        beats_in[N]++; \
      end \
      if (dut.u_partition_``N.link_credit && beats_in[N] == 0) first_credits[N]++; \
      if (dut.u_partition_``N.result_valid_q) result_cycles[N].push_back(cycle); \
      // The input register holds a word until its link's turn, so a result is counted where it arrives \
      if (dut.u_zone_accumulator.result_valid_q[N] && !accumulator_valid[N]) begin \
        if (result_cycles[N].size() == 0) begin \
          $display("LATENCY FAIL: accumulator input %0d holds a result that partition %0d never sent", N, N); \
          errors++; \
        end else begin \
          backward[N].push_back(int'(cycle - result_cycles[N].pop_front())); \
        end \
      end \
      accumulator_valid[N] = dut.u_zone_accumulator.result_valid_q[N]; \
    end

  `LINK_MONITOR(0)
  `LINK_MONITOR(1)
  `LINK_MONITOR(2)
  `LINK_MONITOR(3)

  // Update start to the renormalized basis written back, per lane and cell
  longint update_cycle [4][LANES][4];
  int     loops [4][LANES][$];

  `define LANE_MONITOR(N) \
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_``N \
      always @(negedge clk) begin \
        if (dut.u_partition_``N.g_lane[lane].u_lane.update_start) begin \
          update_cycle[N][lane][dut.u_partition_``N.g_lane[lane].u_lane.update_cell] = cycle; \
        end \
        if (dut.u_partition_``N.g_lane[lane].u_lane.basis_written && \
            update_cycle[N][lane][dut.u_partition_``N.g_lane[lane].u_lane.basis_written_cell] >= 0) begin \
          loops[N][lane].push_back(int'(cycle - update_cycle[N][lane][dut.u_partition_``N.g_lane[lane].u_lane.basis_written_cell])); \
          update_cycle[N][lane][dut.u_partition_``N.g_lane[lane].u_lane.basis_written_cell] = -1; \
        end \
      end \
    end

  `LANE_MONITOR(0)
  `LANE_MONITOR(1)
  `LANE_MONITOR(2)
  `LANE_MONITOR(3)

  // Zone table activity
  wire        table_enable = dut.u_zone_accumulator.u_zone_table.u_macro.A_MEN;
  wire        table_write = dut.u_zone_accumulator.u_zone_table.u_macro.A_WEN;
  wire [7:0]  table_address = dut.u_zone_accumulator.u_zone_table.u_macro.A_ADDR;
  wire [15:0] table_data = dut.u_zone_accumulator.u_zone_table.u_macro.A_DIN;
  wire [15:0] table_mask = dut.u_zone_accumulator.u_zone_table.u_macro.A_BM;

  int     table_cleared = 0;
  bit     table_address_cleared [256];
  longint table_results [$];
  int     table_result_reads = 0;
  int     table_bus_writes = 0;
  int     table_bus_reads = 0;
  int     table_faults = 0;

  function automatic void table_fault(string message);
    table_faults++;
    errors++;
    if (table_faults <= 8) $display("LATENCY FAIL: %s", message);
  endfunction

  always @(negedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (dut.u_zone_accumulator.result_valid[link]) table_results.push_back(cycle);
    end
    if (table_enable) begin
      if (table_cleared < 256) begin
        if (!table_write || table_data !== 16'd0 || table_mask !== 16'hFFFF || table_address_cleared[table_address]) begin
          table_fault($sformatf("zone table access %0d after reset is no clearing write of a new address", table_cleared));
        end
        table_address_cleared[table_address] = 1'b1;
        table_cleared++;
      end else if (table_write) begin
        if (table_bus_writes == 0) table_fault($sformatf("zone table written in cycle %0d with no bus write to serve", cycle));
        else table_bus_writes--;
      end else if (table_results.size() != 0) begin
        // The engine goes ahead of the bus
        void'(table_results.pop_front());
        table_result_reads++;
      end else if (table_bus_reads != 0) begin
        table_bus_reads--;
      end else begin
        table_fault($sformatf("zone table enabled in cycle %0d with no result or bus access to serve", cycle));
      end
    end

    // A result waits at most 4 cycles for its link's turn, and is looked up in the next
    if (table_results.size() != 0 && cycle > table_results[0] + 6) begin
      table_fault($sformatf("result of cycle %0d not looked up in the zone table", table_results[0]));
      void'(table_results.pop_front());
    end
  end

  function automatic bit enough();
    for (int partition = 0; partition < 4; partition++) begin
      if (forward[partition].size() < SAMPLES || backward[partition].size() < 4) return 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (loops[partition][lane].size() < SAMPLES) return 1'b0;
    end
    return 1'b1;
  endfunction

  // One figure for each partition, which every sample must equal
  function automatic int single(string what, int partition, int samples [$]);
    foreach (samples[index]) begin
      if (samples[index] != samples[0]) begin
        $display("LATENCY FAIL: partition %0d %s varies, %0d and %0d cycles", partition, what, samples[0], samples[index]);
        errors++;
        return -1;
      end
    end
    return samples[0];
  endfunction

  // An engine or bus that stalls fails the run instead of holding it forever
  localparam longint CYCLE_LIMIT = 60000;

  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("LATENCY FAIL: no end after %0d cycles", cycle);
    $display("BENCH FAIL: %0d errors", errors + 1);
    $finish;
  end

  initial begin
    int link_latency [4];
    int result_latency [4];
    int loop_worst;
    bit taken;
    logic [31:0] data;
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("loop_bound=%d", loop_bound));
    for (int partition = 0; partition < 4; partition++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int cell_index = 0; cell_index < 4; cell_index++) update_cycle[partition][lane][cell_index] = -1;
      end
    end

    release_resets();

    // One write and one read of the zone table window before the engine starts
    table_bus_writes++;
    axi_write(12'h4FC, 32'h0000_5A3C);
    table_bus_reads++;
    axi_read(12'h4FC, data);
    if (data !== 32'h0000_5A3C) begin
      $display("LATENCY FAIL: zone table word 63 read %08h", data);
      errors++;
    end
    axi_write(12'h000, {16'd0, 8'(CHIRPS), 8'd1});

    // Beats in every cycle the port takes them, the first one flagged
    cube_valid = 1'b1;
    cube_first = 1'b1;
    while (!enough() && cycle < 20000) begin
      taken = cube_ready;
      @(negedge clk);
      if (taken) begin
        cube_first = 1'b0;
        cube_data = {$urandom, $urandom} & 64'h0FFF_0FFF_0FFF_0FFF;
      end
    end
    if (!enough()) begin
      $display("LATENCY FAIL: too few samples after %0d cycles", cycle);
      errors++;
    end

    if (table_cleared != 256 || table_bus_writes != 0 || table_bus_reads != 0 || table_result_reads == 0) begin
      $display("LATENCY FAIL: zone table had %0d clearing writes and %0d result reads, and left %0d bus writes and %0d bus reads unserved",
               table_cleared, table_result_reads, table_bus_writes, table_bus_reads);
      errors++;
    end
    $display("u_zone_accumulator.u_zone_table: %0d clearing writes, %0d reads for results, %0d accesses with nothing to serve",
             table_cleared, table_result_reads, table_faults);

    for (int partition = 0; partition < 4; partition++) begin
      link_latency[partition] = single("beat latency", partition, forward[partition]);
      result_latency[partition] = single("result latency", partition, backward[partition]);
      $display("u_partition_%0d: cube input to link input %0d cycles (%0d beats), result output to accumulator input %0d cycles (%0d results)",
               partition, link_latency[partition], forward[partition].size(), result_latency[partition], backward[partition].size());
      $display("u_partition_%0d: %0d credits before the first beat, link_first on %0d beats", partition, first_credits[partition],
               frame_starts[partition]);
      if (first_credits[partition] != 4 || frame_starts[partition] != 1) begin
        $display("LATENCY FAIL: partition %0d needs four credits before its first beat and one frame start", partition);
        errors++;
      end
      if (link_latency[partition] > bound || result_latency[partition] > bound) begin
        $display("LATENCY FAIL: partition %0d over %0d cycles", partition, bound);
        errors++;
      end
      if (link_latency[partition] != link_latency[0] || result_latency[partition] != result_latency[0]) begin
        $display("LATENCY FAIL: partition %0d differs from partition 0", partition);
        errors++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        loop_worst = 0;
        foreach (loops[partition][lane][index]) if (loops[partition][lane][index] > loop_worst) loop_worst = loops[partition][lane][index];
        $display("u_partition_%0d.g_lane[%0d]: update start to basis written at most %0d cycles (%0d updates)",
                 partition, lane, loop_worst, loops[partition][lane].size());
        if (loop_worst > loop_bound) begin
          $display("LATENCY FAIL: lane loop over %0d cycles", loop_bound);
          errors++;
        end
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
