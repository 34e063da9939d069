# ============================================================================
# cts.tcl
# Clock tree, SRAM clock hookup and timing repair
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/3_place.odb
read_corner_libraries {SS FF}
set_cells_and_parasitics
read_flow_constraints

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins

# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs well ahead of the flops around them. Their clock pins are taken off
# the net here and hung on the register tree once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ram_clocks [list $inst [$net getName]]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $ram_clocks]"

# ---------------------------------------------------------------- slice clock pins

if {$design eq "heron_pxc"} {
    source flow/heron_pxc.clock.tcl
    take_slice_clocks
}

# ---------------------------------------------------------------- root gates

# A gate on the clock port's own net drives a whole branch, and a stronger
# cell shortens the subtree that every enable into it loses.
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $target(root_gate_cell)]
        puts "root gate [$inst getName] set to $target(root_gate_cell)"
    }
}

# ---------------------------------------------------------------- tree

# Clock wires are estimated on M5, which carries them, and not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf $target(clock_root_buffer) \
    -buf_list $target(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $target(clock_cluster_size) \
    -sink_clustering_max_diameter $target(clock_cluster_diameter_um) \
    -dont_use_dummy_load \
    -delay_buffer_derate $target(clock_delay_derate) \
    -repair_clock_nets

# ---------------------------------------------------------------- gate balance

if {$design eq "heron_pxc"} {
    set ::clock_tree_built 1
    read_flow_constraints
    foreach level {gates gates leaves} {
        balance_gates $level
    }
}

# ---------------------------------------------------------------- delay buffers

# The builder balances the free branch and the gated trunk with chains of
# delay buffers. Taken out, they left the slice's reset register 550 ps
# ahead of the leaves, which no hold repair could meet, so both levels keep
# them. The switch stays for a level whose free branch holds no register.
if {!$target(keep_clock_delay)} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        incr removed
    }
    puts "clock delay buffers removed: $removed"
}

# ---------------------------------------------------------------- SRAMs on the register tree

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# of its own gated branch whose clock arrival, with that buffer, lands the
# chosen lead ahead of the mean register latency at SS. Distance is charged
# heavily, because a long clock wire is slow at every corner while the cells
# speed up at FF, which left a far-fed SRAM 160 ps late there. Its
# inputs need about 60 ps of hold at FF, which would otherwise take some
# five hold buffers a pin, and its read data gains the same time.
proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc branch_nets {root_name} {
    set nets {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set ram_target [expr {[mean_arrival [register_clock_pins]] - $target(ram_clock_lead_ps)}]
puts [format "SRAM clock target: %.1f ps" $ram_target]

set ram_buffer_master [[ord::get_db] findMaster $target(ram_clock_buffer)]
set dbu [$block getDbUnitsPerMicron]
foreach entry $ram_clocks {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set feed ""
    set best_cost 1e18
    foreach net [branch_nets $root_name] {
        set driver [net_driver $net]
        if {$driver eq "" || [string match clkbuf_ram_* [[$driver getInst] getName]]} continue
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set arrival [get_property [get_pins $driver_name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set lands [expr {$arrival + $target(ram_clock_buffer_ps) + $target(ram_clock_wire_ps_um) * $distance}]
        set cost  [expr {abs($lands - $ram_target) + $target(ram_clock_distance_ps_um) * $distance}]
        if {$cost < $best_cost} {
            set feed $net
            set best_cost $cost
            set best_lands $lands
            set best_distance $distance
        }
    }
    if {$feed eq ""} {
        error "no clock net with a timed driver in the branch of [$inst getName]"
    }

    set name "clkbuf_ram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $ram_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "%-40s fed from %-34s %6.1f um away, about %.0f ps" [$inst getName] [$feed getName] \
        $best_distance $best_lands]
}
connect_supplies

detailed_placement

# ---------------------------------------------------------------- top balance

# The slice's own registers sit its measured leaf latency below its clock
# pin. Each round sets the delay chain and measures again.
if {$design eq "heron_pxc"} {
    build_slice_branch
    set file [open $slice_out/reports/clock_latency.txt]
    set slice_latency [lindex [read $file] 1]
    close $file
    set ::clock_tree_built 1
    read_flow_constraints
    for {set round 0} {$round < 3} {incr round} {
        if {![balance_slices $slice_latency]} break
    }
}

# ---------------------------------------------------------------- timing with the tree

# Port budgets count from the mean clock arrival, which the SDC takes from
# the built tree. The wires are estimated first, so that the reference
# register stands at the mean with its wires, as in sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints

report_clock_skew -setup
report_clock_skew -hold
report_stage 4_cts_before_repair

# ---------------------------------------------------------------- repair

# Electrical repair comes first, because it must buffer the enables of clock
# gates, which a kept cell's pins refuse (RSZ-3006). It leaves clock nets
# alone.
with_case_ports_free {
    repair_design -slew_margin $target(slew_margin_pct) -cap_margin $target(cap_margin_pct)
}

# Repair sized and swapped the tree's own buffers for speed (run 23), which
# moved the strip's registers 150 ps ahead of the slices' leaves. Every cell
# that drives a clock net is kept as built.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_cells [$inst getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells [$inst getName]
            break
        }
    }
}
set_dont_touch [get_cells $clock_cells]
puts "repair: [llength $clock_cells] clock cells kept as built"

repair_timing -setup -setup_margin $target(setup_margin_ps) -repair_tns $target(repair_tns_pct) -skip_last_gasp
with_engine_hold_margin {
    repair_timing -hold -hold_margin $target(hold_margin_ps) -setup_margin 0 -max_buffer_percent $target(hold_buffer_pct)
}
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage 4_cts
write_db $out/4_cts.odb
