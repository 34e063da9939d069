# ============================================================================
# func.sdc
# Constraints of the flat timing case
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_input_delay  0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
