# ============================================================================
# grt.tcl
# Global routing, antenna repair and timing at global route
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/4_cts.odb
read_corner_libraries {SS FF}
set_cells_and_parasitics
set ::clock_tree_built 1
read_flow_constraints

# ---------------------------------------------------------------- layers

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)
set_global_routing_layer_adjustment $target(min_layer)-$target(max_layer) $target(route_adjustment)
foreach {layer adjustment} $target(route_layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- clock rules

# The top's first global route disabled the tree's double-spacing rule on
# one clock net after another and started its rounds again each time, for
# over half an hour. The top's clock nets route without the rule.
if {!$target(clock_ndr)} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "clock rules: $cleared nets without their non-default rule"
}

# ---------------------------------------------------------------- global route

# A few overflowing edges are left to the detailed router, which resolves
# them locally. The count is in the log and in the run table. The top's
# long wires go to the layers of least resistance (run 29: -102.9 ps on the
# global routes, against -417.9 ps without).
global_route -congestion_iterations $target(congestion_iterations) \
    -congestion_report_file $out/reports/5_grt_congestion.rpt \
    -allow_congestion \
    -verbose {*}$target(route_options)

# ---------------------------------------------------------------- timing on global routes

# The SDC read above saw no wires, and in run 33 its reference register came
# 10 ps after the mean on the routes, which hid hold misses at the engine
# ports. It is read again here, so that the port budgets count from the
# register at the mean with wires, as in sign-off.
estimate_parasitics -global_routing
read_flow_constraints
report_stage 5_grt_before_repair

# The clock cells kept since the tree refuse a buffer on their enable and
# test-enable pins (RSZ-3006), so they are free for electrical repair, which
# leaves clock nets alone, and kept again for timing repair.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
    }
}
proc repair_electrical {kept} {
    global target
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    puts "repair_design start [clock format [clock seconds]]"
    with_case_ports_free {
        repair_design -verbose -slew_margin $target(slew_margin_pct) -cap_margin $target(cap_margin_pct)
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    puts "repair_design end [clock format [clock seconds]]"
}
repair_electrical $kept
puts "repair: [llength $kept] clock cells kept for timing repair"

# The top's setup repair after the tree ran for 23 minutes and left most of
# its misses, which need a change of structure, so global route repairs only
# its hold there. Setup repair removed a buffer in run 45 and left its 103
# loads on one BUFx10 at 450 ps of estimated slew, which electrical repair,
# done before it, did not see, so electrical repair follows it again.
if {$target(grt_setup_repair)} {
    repair_timing -setup -setup_margin $target(setup_margin_ps) -repair_tns $target(repair_tns_pct) -skip_last_gasp
    repair_electrical $kept
}
with_engine_hold_margin {
    repair_timing -hold -hold_margin $target(hold_margin_ps) -setup_margin 0 -max_buffer_percent $target(hold_buffer_pct)
}

# Repair moved and added cells, which are legalized and routed again.
detailed_placement
check_placement -verbose
connect_supplies
global_route -start_incremental
global_route -end_incremental -allow_congestion \
    -congestion_report_file $out/reports/5_grt_incremental_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_grt
write_db $out/5_grt.odb
write_guides $out/5_grt.guide
