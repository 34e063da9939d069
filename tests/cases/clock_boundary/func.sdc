# ============================================================================
# func.sdc
# Constraints of the clock tree case
# ============================================================================

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_csr}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_csr}]
set_propagated_clock [get_clocks {clk clk_csr}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay  0 -clock clk     [get_ports d]
set_output_delay 0 -clock clk     [get_ports q]
set_input_delay  0 -clock clk_csr [get_ports csr_d]
set_output_delay 0 -clock clk_csr [get_ports csr_q]
