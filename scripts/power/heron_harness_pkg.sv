// ============================================================================
// heron_harness_pkg.sv
// Shared trace file of the measurement harness
// ============================================================================

package heron_harness_pkg;

  int trace_fd = 0;

endpackage
