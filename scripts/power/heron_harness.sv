// ============================================================================
// heron_harness.sv
// Measurement top around the unchanged testbench
// ============================================================================

module heron_harness;

  heron_tb tb ();

  // ---------------------------------------------------------------- SRAM trace
  initial begin
    string trace_file;
    if ($value$plusargs("trace=%s", trace_file)) begin
      heron_harness_pkg::trace_fd = $fopen(trace_file, "w");
      if (heron_harness_pkg::trace_fd == 0) begin
        $display("HARNESS FAIL cannot open %s", trace_file);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------- activity window
  // The run ends at the close of its window, because $dumpoff has no effect
  // in this simulator.
  initial begin
    string  vcd_file;
    longint from_ns;
    longint to_ns;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_from_ns=%d", from_ns) || !$value$plusargs("vcd_to_ns=%d", to_ns)
          || to_ns <= from_ns) begin
        $display("HARNESS FAIL vcd window missing or empty");
        $finish;
      end
      $dumpfile(vcd_file);
      #(from_ns * 1ns);
      $dumpvars(0, tb.dut);
      #((to_ns - from_ns) * 1ns);
      $display("HARNESS WINDOW %0d %0d", from_ns, to_ns);
      if (heron_harness_pkg::trace_fd != 0) $fclose(heron_harness_pkg::trace_fd);
      $finish;
    end
  end

  final begin
    if (heron_harness_pkg::trace_fd != 0) $fflush(heron_harness_pkg::trace_fd);
  end

endmodule
