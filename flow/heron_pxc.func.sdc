# ============================================================================
# heron_pxc.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_csr}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_csr}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk clk_csr}]
}

# ---------------------------------------------------------------- test mode

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer bypass is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- loads and drivers

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The slices' timing views give their pins no slew limit, so a net into a
# slice was never repaired (2,052 ps at u_slice3/fill_data[195] on the global
# routes of run 33). The kit's 320 ps holds for the whole design.
set_max_transition 320 [current_design]

# ---------------------------------------------------------------- derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The line SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- port budgets on clk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set engine_in   [get_ports -filter "direction == input"  eng*]
set engine_out  [get_ports -filter "direction == output" eng*]
set link_in     [get_ports -filter "direction == input"  {h2d_* d2h_*}]
set link_out    [get_ports -filter "direction == output" {h2d_* d2h_*}]
# The last of the top's own chains holds the clk_csr flops and is timed on
# clk_csr below.
set csr_chain   35
set scan_in     {}
set scan_out    {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_full_name $port] in [list "scan_in\[$csr_chain\]" "scan_out\[$csr_chain\]"]} continue
    if {[string match scan_in* [get_full_name $port]]} {
        lappend scan_in $port
    } else {
        lappend scan_out $port
    }
}

set_input_delay  {*}$outside -max 450 $engine_in
set_input_delay  {*}$outside -min 0   $engine_in
set_output_delay {*}$outside -max 450 $engine_out
set_output_delay {*}$outside -min 0   $engine_out

set_input_delay  {*}$outside -max 550 $link_in
set_input_delay  {*}$outside -min 0   $link_in
set_output_delay {*}$outside -max 500 $link_out
set_output_delay {*}$outside -min 0   $link_out

# The scan ports carry no functional data but still time against clk. The
# outside takes a tenth of the period, since the slices' chains cross the
# strip to the north pins.
set_input_delay  {*}$outside -max 100 $scan_in
set_input_delay  {*}$outside -min 0   $scan_in
set_output_delay {*}$outside -max 100 $scan_out
set_output_delay {*}$outside -min 0   $scan_out

# ---------------------------------------------------------------- register port on clk_csr

set csr_outside [at_mean_arrival clk_csr]

set csr_in  [get_ports -filter "direction == input"  csr_*]
set csr_out [get_ports -filter "direction == output" csr_*]

set_input_delay  {*}$csr_outside -max 4000 $csr_in
set_input_delay  {*}$csr_outside -min 0    $csr_in
set_output_delay {*}$csr_outside -max 4000 $csr_out
set_output_delay {*}$csr_outside -min 0    $csr_out

set_input_delay  {*}$csr_outside -max 1000 [get_ports "scan_in\[$csr_chain\]"]
set_input_delay  {*}$csr_outside -min 0    [get_ports "scan_in\[$csr_chain\]"]
set_output_delay {*}$csr_outside -max 1000 [get_ports "scan_out\[$csr_chain\]"]
set_output_delay {*}$csr_outside -min 0    [get_ports "scan_out\[$csr_chain\]"]

# ---------------------------------------------------------------- clock domain crossings

# The register handshake crosses between clk_csr and clk through two-flop
# synchronizers, and its address, data and direction stay stable from the
# request until the acknowledge, so no crossing has a hold check.
#
# The payload registers load on the clk_csr edge that raises the request.
# The request synchronizer's first stage can take it on the next clk edge,
# and the core uses the payload on the second edge after that, so the
# payload has at least two core periods. The bound into clk is one of them
# and leaves the other for the two trees' latencies and setup. Into clk_csr
# it is one register port period, since the read data is taken about two
# clk_csr cycles after the acknowledge rises.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]

# ---------------------------------------------------------------- asynchronous resets

# rst_n and rst_csr_n reach only their reset synchronizers, which assert
# asynchronously and release on the second edge. Each is bounded by one
# period of its own clock, and has no hold check. The bound of rst_n also
# covers its synchronizer on clk_csr, whose output holds off the register
# acknowledge as soon as rst_n falls.
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports rst_csr_n]
