# ============================================================================
# route.tcl
# Detailed routing, antenna rounds and filler
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/5_grt.odb
read_corner_libraries {SS FF}
set_cells_and_parasitics
set ::clock_tree_built 1
read_flow_constraints

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)

# ---------------------------------------------------------------- detailed route

set route_args [list \
                    -output_drc $out/reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ---------------------------------------------------------------- antennas

# Each round of diodes costs another detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/6_route_antennas.rpt

# The routed database is kept before the filler, which a detailed route of
# over an hour must not depend on.
write_db $out/6_route_unfilled.odb

# ---------------------------------------------------------------- filler

filler_placement $target(fill_cells)
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------- reports

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
estimate_parasitics -placement
report_design_area
write_db $out/6_route.odb
