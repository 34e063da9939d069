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

# ---------------------------------------------------------------- long register nets

# The builder hangs a small gated group's registers straight on one net,
# which reached up to 186 um in the top (run 41), and no buffer size met
# its clock slew. Each net that reaches further than the allowed span is
# cut along its long side into groups of about that span, each behind a
# buffer of its own at the group's centre, before the balance below
# measures them.
if {[info exists target(leaf_span_um)]} {
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set split_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set loads {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set driven 1
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match *DFF* $master] && ![string match SDF* $master]} {
                set loads {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {!$driven || [llength $loads] < 4} continue

        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set reach [expr {([tcl::mathfunc::max $driver_x {*}$xs] - [tcl::mathfunc::min $driver_x {*}$xs]
                          + [tcl::mathfunc::max $driver_y {*}$ys] - [tcl::mathfunc::min $driver_y {*}$ys]) / double($dbu)}]
        if {$reach <= $target(leaf_span_um)} continue

        # A far driver alone gets one buffer beside the group.
        set count [expr {max(1, int(ceil(($dx + $dy) / $target(leaf_span_um))))}]
        set loads [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $loads]
        set size  [expr {int(ceil([llength $loads] / double($count)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set name "clkbuf_span_[incr split_buffers]"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $target(leaf_split_buffer)] $name]
            $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${name}_clk]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $leaf
            }
        }
        incr split
    }
    puts "long register nets: $split split behind $split_buffers buffers"
    connect_supplies
    detailed_placement
}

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

# Gives one clock pin a buffer beside it, fed from the net among nets
# whose arrival, with that buffer and an estimate of the wire, lands
# closest to target_ps, distance charged as above.
proc hang_clock_pin {pin nets target_ps prefix} {
    global target
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set feed ""
    set best_cost 1e18
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set driver_inst [[$driver getInst] getName]
        if {[string match clkbuf_ram_* $driver_inst] || [string match clkbuf_port_* $driver_inst]} continue
        set arrival [get_property [get_pins $driver_inst/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set lands [expr {$arrival + $target(ram_clock_buffer_ps) + $target(ram_clock_wire_ps_um) * $distance}]
        set cost  [expr {abs($lands - $target_ps) + $target(ram_clock_distance_ps_um) * $distance}]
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

    set name "$prefix[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $target(ram_clock_buffer)] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    puts [format "%-40s fed from %-34s %6.1f um away, about %.0f ps" [$inst getName] [$feed getName] \
        $best_distance $best_lands]
}

foreach entry $ram_clocks {
    lassign $entry inst root_name
    hang_clock_pin [$inst findITerm clk] [branch_nets $root_name] $ram_target clkbuf_ram_
}

# ---------------------------------------------------------------- port registers

# Port budgets count from the mean clock arrival. The builder hung four
# port registers of the slice straight on the trunk of a gated subtree, up
# to 84 ps early with 84 ps of clock slew, and its delay chain on the free
# branch brought the reset register 74 ps late (run 22). Every register on a
# trunk net or alone on its branch, and every port register further from
# the mean than the window, moves within its own branch: onto a leaf net
# within a cluster's diameter whose registers arrive nearest the mean, or
# onto a buffer of its own like an SRAM. It stays put unless that lands it
# nearer and inside the window, and buffers left driving nothing are
# removed.
if {[info exists target(port_clock_window_ps)]} {
    # Registers fed from an input port or feeding an output port through
    # logic alone
    proc port_registers {} {
        set block [ord::get_db_block]
        set found {}
        foreach direction {INPUT OUTPUT} {
            set pending {}
            foreach bterm [$block getBTerms] {
                if {[$bterm getIoType] eq $direction && [$bterm getName] ne "clk"} {
                    lappend pending [$bterm getNet]
                }
            }
            set seen {}
            while {[llength $pending]} {
                set net [lindex $pending end]
                set pending [lrange $pending 0 end-1]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] != ($direction eq "OUTPUT")} continue
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match *DFF* $master] || [string match SDF* $master]} {
                        if {[[$iterm getMTerm] getName] in {D SI QN Q}} {
                            dict set found [$inst getName] 1
                        }
                        continue
                    }
                    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
                    foreach next [$inst getITerms] {
                        if {[$next isOutputSignal] == ($direction eq "INPUT") && [$next getNet] ne "NULL"} {
                            lappend pending [$next getNet]
                        }
                    }
                }
            }
        }
        return $found
    }

    # The net at the head of a pin's branch, above every clock buffer
    proc branch_root {net} {
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
                return $net
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }

    # The chain of clock buffers above a net that drives nothing
    proc idle_buffers {net} {
        set names {}
        while {[llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $names} {
                    incr loads
                }
            }
            if {$loads} break
            lappend names [[$driver getInst] getName]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return $names
    }

    # The cheapest way, costed as for the SRAMs, to land a pin within the
    # window: joined to a net of its branch or on a buffer of its own fed
    # from one
    proc best_clock_feed {pin nets target_ps} {
        global target
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        lassign [$pin getAvgXY] found pin_x pin_y
        set best [list "" "" 0 0 1e18]
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set driver_inst [[$driver getInst] getName]
            if {[string match clkbuf_ram_* $driver_inst] || [string match clkbuf_port_* $driver_inst]} continue

            set total 0.0
            set count 0
            set nearest 1e18
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {$iterm eq $pin || [$iterm isOutputSignal]} continue
                if {![string match *DFF* $master] && ![string match SDF* $master]} continue
                set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
                incr count
                lassign [$iterm getAvgXY] found x y
                set nearest [expr {min($nearest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
            }
            if {$count && $nearest <= $target(clock_cluster_diameter_um)} {
                set lands [expr {$total / $count + $target(ram_clock_wire_ps_um) * $nearest}]
                set cost  [expr {abs($lands - $target_ps) + $target(ram_clock_distance_ps_um) * $nearest}]
                if {$cost < [lindex $best 4] && abs($lands - $target_ps) <= $target(port_clock_window_ps)} {
                    set best [list join $net $lands $nearest $cost]
                }
            }

            set arrival [get_property [get_pins $driver_inst/[[$driver getMTerm] getName]] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set lands [expr {$arrival + $target(ram_clock_buffer_ps) + $target(ram_clock_wire_ps_um) * $distance}]
            set cost  [expr {abs($lands - $target_ps) + $target(ram_clock_distance_ps_um) * $distance}]
            if {$cost < [lindex $best 4] && abs($lands - $target_ps) <= $target(port_clock_window_ps)} {
                set best [list buffer $net $lands $distance $cost]
            }
        }
        return $best
    }

    estimate_parasitics -placement
    set clock_pins [register_clock_pins]
    set mean [mean_arrival $clock_pins]
    set ports [port_registers]
    set branch_registers {}
    foreach name $clock_pins {
        dict incr branch_registers [[branch_root [[[ord::get_db_block] findITerm $name] getNet]] getName]
    }
    set moves {}
    foreach name $clock_pins {
        set pin   [$block findITerm $name]
        set net   [$pin getNet]
        set inst  [[$pin getInst] getName]
        set trunk 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match clkbuf_ram_* [$load getName]]
                || [string match clkbuf_port_* [$load getName]]} continue
            if {[is_clock_buffer $load] || [string match ICG* [[$load getMaster] getName]]} {
                set trunk 1
            }
        }

        # A register alone on its branch (the reset register on the free
        # clock) is balanced by the builder's chain of delay buffers, whose
        # delay does not shrink with the wires as the leaves' does. It came
        # 21 ps later against the mean from the tree to the routed slice
        # (run 22), so it moves whenever a feed lands it nearer the mean.
        set alone [expr {[dict get $branch_registers [[branch_root $net] getName]] == 1}]
        set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
        if {$trunk || $alone || ([dict exists $ports $inst] && abs($offset) > $target(port_clock_window_ps))} {
            lappend moves [list $pin $net $offset]
        }
    }
    puts [format "port registers: %d, mean clock arrival %.1f ps, registers to move: %d" \
        [dict size $ports] $mean [llength $moves]]
    set idle {}
    foreach move $moves {
        lassign $move pin net offset
        set name "[[$pin getInst] getName]"
        lassign [best_clock_feed $pin [branch_nets [[branch_root $net] getName]] $mean] kind feed lands distance
        if {$kind eq "" || abs($lands - $mean) >= abs($offset)} {
            puts [format "%-40s %+6.1f ps, left on %s" $name $offset [$net getName]]
            continue
        }
        if {$kind eq "join"} {
            $pin disconnect
            $pin connect $feed
            puts [format "%-40s %+6.1f ps, joins %-34s %6.1f um away, about %+.0f ps" $name $offset \
                [$feed getName] $distance [expr {$lands - $mean}]]
        } else {
            puts -nonewline [format "%+6.1f ps  " $offset]
            hang_clock_pin $pin [list $feed] $mean clkbuf_port_

            # The buffer stands beside the feed's driver rather than the
            # register, so that a long wire hangs on the buffer and not on
            # the leaf net, whose slew it raised (run 37).
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            lassign [[[net_driver $feed] getInst] getLocation] x y
            $buffer setLocation $x $y
        }
        set idle [concat $idle [idle_buffers $net]]
    }

    # The resizer removes them, since odb::dbInst_destroy here left stale
    # pins that crashed repair_design (run 37).
    if {[llength $idle]} {
        puts "idle clock buffers removed: [join $idle {, }]"
        estimate_parasitics -placement
        remove_buffers {*}[get_cells $idle]
    }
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

# ---------------------------------------------------------------- leaf slew

# A balance chain ends in its small delay buffer, which then drives the
# whole leaf cluster. That left 625 register clock pins over 60 ps at TT
# on 63 nets (run 41). The driver of each register net over the limit at
# the flow's corner is sized up until it is met or the list ends. The
# cluster arrives a little earlier for it.
if {[info exists target(leaf_slew_ps)]} {
    estimate_parasitics -placement
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
        set inst [$driver getInst]
        set clock_pins {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && ([string match *DFF* $master] || [string match SDF* $master])} {
                lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $clock_pins]} continue
        foreach master $target(leaf_slew_buffers) {
            set slew 0.0
            foreach pin $clock_pins {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {$slew <= $target(leaf_slew_ps)} break
            set current [[$inst getMaster] getName]
            if {[lsearch $target(leaf_slew_buffers) $current] >= [lsearch $target(leaf_slew_buffers) $master]} continue
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr sized
        }
    }
    puts "leaf slew: $sized clock buffers sized up"
}

# ---------------------------------------------------------------- timing with the tree

# Port budgets count from the mean clock arrival, which the SDC takes from
# the built tree. The wires are estimated first, so that the reference
# register stands at the mean with its wires, as in sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints

# ---------------------------------------------------------------- scan order

source flow/scan_restitch.tcl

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
