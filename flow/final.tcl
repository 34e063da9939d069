# ============================================================================
# final.tcl
# Final database, netlist, parasitics and reports
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/7_eco.odb
read_libraries SS
set_cells_and_parasitics
set ::clock_tree_built 1
read_sdc flow/$design.func.sdc

# ---------------------------------------------------------------- supplies

connect_supplies

# ---------------------------------------------------------------- hand-off files

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/final.v
write_sdc -no_timestamp $out/final.sdc

# ---------------------------------------------------------------- parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# The SDC finds the register at the mean clock arrival, from which the port
# budgets count, on the wires it sees. Read before extraction, it picked one
# 10 ps off the mean in run 33, so it is read again on the extracted wires.
read_sdc flow/$design.func.sdc

# ---------------------------------------------------------------- reports

# The top balances its strip registers to this mean leaf latency.
set file [open $out/reports/clock_latency.txt w]
puts $file [format "mean_register_latency_ps %.1f" [mean_arrival [register_clock_pins]]]
close $file

report_stage final
report_clock_skew -setup
report_power
