// The slice bench with checks on inner signals that its ports cannot show
`timescale 1ns/1ps

`define BANKS(e, name) { \
  bench.dut.u_engine_``e``.u_history.bank[7].u_bank.name, bench.dut.u_engine_``e``.u_history.bank[6].u_bank.name, \
  bench.dut.u_engine_``e``.u_history.bank[5].u_bank.name, bench.dut.u_engine_``e``.u_history.bank[4].u_bank.name, \
  bench.dut.u_engine_``e``.u_history.bank[3].u_bank.name, bench.dut.u_engine_``e``.u_history.bank[2].u_bank.name, \
  bench.dut.u_engine_``e``.u_history.bank[1].u_bank.name, bench.dut.u_engine_``e``.u_history.bank[0].u_bank.name}

`define ENGINE_PROBE(e) \
  engine_probe #(.ENGINE(e)) u_probe_``e`` ( \
    .top_clk            (bench.clk), \
    .clk                (bench.dut.engine_clk[e]), \
    .reset_n            (bench.dut.u_engine_``e``.rst_n), \
    .counting           (counting), \
    .bank_read_enable   (`BANKS(e, read_enable)), \
    .bank_read_address  (`BANKS(e, read_address)), \
    .bank_read_clock    (`BANKS(e, read_clk)), \
    .bank_write_enable  (`BANKS(e, write_enable)), \
    .bank_write_address (`BANKS(e, write_address)), \
    .bank_write_clock   (`BANKS(e, write_clk)), \
    .frame              (bench.dut.u_engine_``e``.frame_valid), \
    .configuration      (bench.dut.u_engine_``e``.config_valid), \
    .enables            (bench.dut.u_engine_``e``.current_enable | bench.dut.u_engine_``e``.launch_enable), \
    .window_read        (bench.dut.u_engine_``e``.u_history.read_enable), \
    .window_index       (bench.dut.u_engine_``e``.u_history.read_index), \
    .window_delay       (bench.dut.u_engine_``e``.u_history.read_delay), \
    .coefficient_write  (bench.dut.u_engine_``e``.u_coefficients.write_high), \
    .coefficient_read   (bench.dut.u_engine_``e``.u_coefficients.read_enable) \
  );

module slice_probe_tb;

  localparam int PARK_CYCLES = 64;

  slice_tb bench ();

  // Checks start once the first reset has been released
  logic counting;

  always @(posedge bench.clk)
    counting <= bench.seen_reset && bench.rst_n === 1'b1;

  `ENGINE_PROBE(0)
  `ENGINE_PROBE(1)
  `ENGINE_PROBE(2)
  `ENGINE_PROBE(3)

  // Partition clock edges, engines 0 to 3 and fading as 4
  logic [4:0] partition_clock;
  int         partition_edges [5];
  int         counted_edges [5];
  int         parked_edges [5];

  assign partition_clock = {bench.dut.fading_clk, bench.dut.engine_clk};

  for (genvar p = 0; p < 5; p++) begin : partition
    always @(posedge partition_clock[p])
      partition_edges[p]++;
  end

  // Parking. With +parking, once input 0 has stopped and the parking writes
  // have come, every partition clock must stop within PARK_CYCLES of the
  // last write and stay stopped until the next sample beat. With
  // +quiet_from and +quiet_to the clocks must be stopped between those
  // edges too, as in a power window of a parked slice whose input runs.
  bit check_parking;
  bit parked;
  int quiet_from;
  int quiet_to;
  int cycle;
  int last_sample;
  int last_write;
  int parked_cycles;
  int errors;

  initial begin
    check_parking = $test$plusargs("parking");
    if (!$value$plusargs("quiet_from=%d", quiet_from) || !$value$plusargs("quiet_to=%d", quiet_to)) begin
      quiet_from = -1;
      quiet_to = -2;
    end
    last_sample = -1;
    last_write = -1;
  end

  always @(posedge bench.clk) begin
    bit sample_beat;
    bit write_beat;

    sample_beat = bench.in0_tvalid === 1'b1 && bench.in0_tready === 1'b1 && bench.in0_tuser === 1'b0;
    write_beat = bench.in0_tvalid === 1'b1 && bench.in0_tready === 1'b1 && bench.in0_tuser === 1'b1;
    parked = check_parking && last_sample >= 0 && last_write > last_sample && cycle - last_write >= PARK_CYCLES &&
             !sample_beat || cycle >= quiet_from && cycle <= quiet_to;
    if (parked)
      parked_cycles++;
    if (sample_beat)
      last_sample = cycle;
    if (write_beat)
      last_write = cycle;
    cycle++;
  end

  // The edges of a cycle are counted by its falling edge
  always @(negedge bench.clk)
    for (int p = 0; p < 5; p++) begin
      if (parked)
        parked_edges[p] += partition_edges[p] - counted_edges[p];
      counted_edges[p] = partition_edges[p];
    end

  final begin
    int total;

    total = u_probe_0.errors + u_probe_1.errors + u_probe_2.errors + u_probe_3.errors;
    for (int e = 0; e < 4; e++)
      $display("PROBE engine %0d: %0d window launches, %0d bank reads", e,
               e == 0 ? u_probe_0.launches : e == 1 ? u_probe_1.launches : e == 2 ? u_probe_2.launches
                                                                              : u_probe_3.launches,
               e == 0 ? u_probe_0.bank_reads : e == 1 ? u_probe_1.bank_reads : e == 2 ? u_probe_2.bank_reads
                                                                                    : u_probe_3.bank_reads);
    $display("PROBE partition clock edges %0d %0d %0d %0d, fading %0d", partition_edges[0],
             partition_edges[1], partition_edges[2], partition_edges[3], partition_edges[4]);
    if (check_parking || quiet_from >= 0) begin
      $display("PROBE parked for %0d cycles, with partition clock edges %0d %0d %0d %0d, fading %0d",
               parked_cycles, parked_edges[0], parked_edges[1], parked_edges[2], parked_edges[3],
               parked_edges[4]);
      if (parked_cycles == 0) begin
        $display("PROBE ERROR the run never parks");
        errors++;
      end
      for (int p = 0; p < 5; p++)
        if (parked_edges[p] != 0) begin
          $display("PROBE ERROR partition %0d clock runs while the slice is parked", p);
          errors++;
        end
    end
    total += errors;
    if (total == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL");
  end

endmodule
