// Activity of the slice bench in one window, as a VCD
`timescale 1ns/1ps

module slice_power_tb;

  slice_tb bench ();

  real from_ns;
  real to_ns;
  string vcd_file;

  int quiet_cycles;
  int quiet;

  // With +quiet_cycles=N the window opens once input 0 has been idle for N
  // cycles and closes at its next beat, which finds a parked slice whose
  // input has stopped without timing the run by hand
  task automatic wait_for_quiet();
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge bench.clk);
      quiet = bench.in0_tvalid ? 0 : quiet + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "give +vcd");
    if ($value$plusargs("quiet_cycles=%d", quiet_cycles)) begin
      wait_for_quiet();
      from_ns = $realtime;
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut, bench.dut.u_fading, bench.dut.u_engine_0, bench.dut.u_engine_1,
                bench.dut.u_engine_2, bench.dut.u_engine_3);
      @(posedge bench.in0_tvalid);
      to_ns = $realtime;
      $dumpflush;
      $display("POWER WINDOW %0.1f to %0.1f ns, bench errors %0d", from_ns, to_ns, bench.error_count);
      $finish;
    end
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "give +from_ns and +to_ns, or +quiet_cycles");
    #(from_ns);
    $dumpfile(vcd_file);
    // Nets of each level only: the timer gives a net's signal to its pins,
    // and the cells' own inner wires would make the dump five times larger
    $dumpvars(1, bench.dut, bench.dut.u_fading, bench.dut.u_engine_0, bench.dut.u_engine_1,
              bench.dut.u_engine_2, bench.dut.u_engine_3);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER WINDOW %0.1f to %0.1f ns, bench errors %0d", from_ns, to_ns, bench.error_count);
    $finish;
  end

endmodule
