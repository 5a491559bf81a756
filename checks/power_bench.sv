module power_bench;
  timeunit 1ns;
  timeprecision 1ps;

  meander_btb_tb bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  // One run dumps one measured span, and only the cells of the netlists under
  // test (depth 2 of a flat netlist), because a gate-level dump of the whole
  // workload runs to gigabytes. With +power_banks these are the four bank
  // copies, so every copy is measured from the same run. The run ends with
  // the span, since $dumpoff would add a change to X on every signal.
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file))
      $fatal(1, "power_bench: no +power_vcd");
    if (!$value$plusargs("power_from_ns=%f", from_ns))
      $fatal(1, "power_bench: no +power_from_ns");
    if (!$value$plusargs("power_to_ns=%f", to_ns))
      $fatal(1, "power_bench: no +power_to_ns");

    #(from_ns * 1ns);
    $dumpfile(dump_file);
    if ($test$plusargs("power_banks"))
      $dumpvars(2, bench.dut.u_bank0, bench.dut.u_bank1, bench.dut.u_bank2, bench.dut.u_bank3);
    else
      $dumpvars(2, bench.dut);

    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("power_bench: dumped %0.3f to %0.3f ns", from_ns, to_ns);
    $finish;
  end
endmodule
