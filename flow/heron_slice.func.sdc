# ============================================================================
# heron_slice.func.sdc
# Slice partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clk

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ---------------------------------------------------------------- test mode

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]

# test_mode reaches no cell in the slice, so it takes no case analysis here.

# ---------------------------------------------------------------- loads and drivers

set_load 4 [all_outputs]

# The views for the top are written without drivers, because
# write_timing_model would count them into every arc the top times again.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------- derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- boundary budgets

# Every boundary path has half the period, less 60 ps for the skew between the
# top's strip registers and the slice's leaf registers, so 440 ps either side.
# The scan ports get the same budget as the data ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 440 $inputs
set_input_delay  {*}$outside -min 0   $inputs

# wake is the one input that is not registered. It meets the root gate,
# whose clock is a gated subtree ahead of the leaves. Its input delay of
# 300 ps is the top's share, from a register beside the slice, and leaves
# 700 ps of the period to the path inside the slice.
set_input_delay  {*}$outside -max 300 [get_ports wake]
set_output_delay {*}$outside -max 440 $outputs
set_output_delay {*}$outside -min 0   $outputs
