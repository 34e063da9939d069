# ============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock arrival after the tree
# ============================================================================

source flow/scan_trace.tcl

set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# ---------------------------------------------------------------- chain tracing

# Scan loads that a net reaches through non-inverting buffers: SI pins of
# scan flops ({flop inst}), scan_out ports ({port bterm}) and blocks
# ({block inst}).
proc scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $inst]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[scan_buffer_input $inst] ne "NULL" && ![string match *INV* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The pin that joins a scan_out port's buffers to the chain's last QN net:
# the input of the highest buffer that serves the port alone, or NULL
# where the port sits on that net itself. It moves with the buffers below.
proc scan_out_entry {bterm} {
    set net   [$bterm getNet]
    set entry NULL
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        set inst  [$driver getInst]
        set input [scan_buffer_input $inst]
        if {$input eq "NULL" || [string match *INV* [[$inst getMaster] getName]]} break
        set entry $input
        set net   [$input getNet]
    }
    return $entry
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan length in um of a chain from its feed through its flops to
# its scan_out entry
proc scan_length {start flops end} {
    global scan_dbu
    set length 0
    lassign $start x y
    foreach inst $flops {
        lassign [scan_centre $inst] next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    lassign $end next_x next_y
    return [expr {($length + abs($next_x - $x) + abs($next_y - $y)) / double($scan_dbu)}]
}

# Shift paths of a chain whose hold cost is over the window
proc scan_costly_paths {flops} {
    global target
    set count 0
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        if {[scan_hold_cost $launch $capture] > $target(scan_hold_window_ps)} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------- chains as stitched

# Each own chain is walked from its scan_in port. A chain that reaches a
# block's scan_in pin passes through to that block and is left alone.
set scan_chains {}
foreach bterm [$scan_block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net   [$bterm getNet]
    set feed  NULL
    set flops {}
    set seen  [dict create]
    set kind  ""
    while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            error "scan: net [$net getName] of chain $index leads to [llength $next] scan loads, not one"
        }
        lassign [lindex $next 0] kind object
        if {$kind ne "flop"} break
        if {[dict exists $seen $object]} {
            error "scan: chain $index passes [$object getName] twice"
        }
        dict set seen $object 1
        if {$feed eq "NULL"} {
            set feed [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan: [$object getName] has no QN net to carry chain $index"
        }
    }
    if {$kind eq "block"} continue
    if {[$object getName] ne "scan_out\[$index\]" || ![llength $flops]} {
        error "scan: scan_in\[$index\] reaches [$object getName] after [llength $flops] flops"
    }
    lappend scan_chains [list $index $flops $feed $object [scan_out_entry $object]]
}
set scan_chains [lsort -integer -index 0 $scan_chains]
if {![llength $scan_chains]} {
    error "scan: no own chain found in [$scan_block getName]"
}

# ---------------------------------------------------------------- clock arrival

# Arrivals are the earliest over the corners, which are the fast corner's,
# against which hold is checked. Each leaf net keeps the arrivals at the
# drivers of the nets above it, from the leaf up.
proc scan_pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "scan: no clock arrival at $name"
    }
    return $arrival
}

proc scan_clock_path {net} {
    set path {}
    while {![llength [$net getBTerms]]} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend path [list [$net getName] [scan_pin_arrival [$inst getName]/[[$driver getMTerm] getName]]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[scan_buffer_input $inst] getNet]
        }
    }
    lappend path [list [$net getName] 0.0]
    return $path
}

foreach chain $scan_chains {
    foreach inst [lindex $chain 1] {
        set leaf [[$inst findITerm CLK] getNet]
        set scan_arrival($inst) [scan_pin_arrival [$inst getName]/CLK]
        set scan_leaf($inst) [$leaf getName]
        if {![info exists scan_clock_paths([$leaf getName])]} {
            set scan_clock_paths([$leaf getName]) [scan_clock_path $leaf]
        }
    }
}

# Arrival at the driver of the last net that two leaf nets share
proc scan_shared_arrival {leaf other} {
    global scan_clock_paths scan_shared
    if {![info exists scan_shared($leaf,$other)]} {
        set names {}
        foreach entry $scan_clock_paths($other) {
            lappend names [lindex $entry 0]
        }
        set scan_shared($leaf,$other) 0.0
        foreach entry $scan_clock_paths($leaf) {
            if {[lindex $entry 0] in $names} {
                set scan_shared($leaf,$other) [lindex $entry 1]
                break
            }
        }
    }
    return $scan_shared($leaf,$other)
}

# Hold that a shift path loses to the clock, in ps. Only the clock below
# the last net that both flops share counts, since pessimism removal gives
# back the rest. There the capture is timed late and the launch early. At
# the fast corner the late clock below a shared net came to 1.2 times the
# early one with the SDC's derates and the slower late slews, and shift
# paths that lost no more than 10 ps kept their 10 ps hold margin (run 42).
proc scan_hold_cost {launch capture} {
    global scan_arrival scan_leaf target
    set shared [scan_shared_arrival $scan_leaf($launch) $scan_leaf($capture)]
    return [expr {$target(scan_late_clock_ratio) * ($scan_arrival($capture) - $shared) \
                  - ($scan_arrival($launch) - $shared)}]
}

# ---------------------------------------------------------------- order

# Each chain keeps its flops, ports and length and is walked again from its
# feed. The next flop is the nearest one whose shift path loses no more
# than the window, which keeps the flops of a leaf net together and passes
# between leaf nets of one branch. Where none is left, the walk takes the
# flop with the least loss, distance charged at target(scan_wire_ps_um),
# and that shift path will take hold buffers.
proc scan_order {flops start} {
    global target scan_dbu
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[scan_centre $inst]]
    }
    lassign $start x y
    set order {}
    set last ""
    while {[llength $left]} {
        set best -1
        set best_distance Inf
        set position 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance
                    && ($last eq "" || [scan_hold_cost $last [lindex $flop 0]] <= $target(scan_hold_window_ps))} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        if {$best < 0} {
            set best_cost Inf
            set position 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                set cost [expr {[scan_hold_cost $last [lindex $flop 0]] + $target(scan_wire_ps_um) * $distance / $scan_dbu}]
                if {$cost < $best_cost} {
                    set best $position
                    set best_cost $cost
                }
                incr position
            }
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        set last [lindex $flop 0]
        lappend order $last
        lassign [lrange $flop 1 2] x y
    }
    return $order
}

# ---------------------------------------------------------------- stitch

# Every SI pin is moved onto the QN net of its new predecessor, and the
# scan_out entry onto the new last QN net. Inversion is unchanged, since
# every chain keeps its length.
set chain_list {}
set old_nets {}
set total_before 0.0
set total_after 0.0
set costly_before 0
set costly_after 0
foreach chain $scan_chains {
    lassign $chain index flops feed port entry
    set driver [scan_driver $feed]
    set start [expr {$driver eq "NULL" ? [lrange [[lindex [$feed getBTerms] 0] getFirstPinLocation] 1 2] \
                                        : [scan_centre [$driver getInst]]}]
    if {$entry eq "NULL"} {
        set end [lrange [$port getFirstPinLocation] 1 2]
    } else {
        set end [scan_centre [$entry getInst]]
    }
    set order [scan_order $flops $start]

    set net $feed
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
            $si disconnect
            $si connect $net
            lappend old_nets $old
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$entry eq "NULL"} {
        $port disconnect
        $port connect $net
    } elseif {[$entry getNet] ne $net} {
        $entry disconnect
        $entry connect $net
    }

    lassign [scan_clock_source [[[lindex $order 0] findITerm CLK] getNet]] clock inverted
    if {$inverted} {
        set clock "$clock inverted"
    }
    set before [scan_length $start $flops $end]
    set after  [scan_length $start $order $end]
    set total_before [expr {$total_before + $before}]
    set total_after  [expr {$total_after + $after}]
    set costly [scan_costly_paths $flops]
    set now    [scan_costly_paths $order]
    incr costly_before $costly
    incr costly_after $now
    puts [format "scan: chain %3d %-12s %4d flops, %6.0f um to %6.0f um, shift paths over the window %4d to %4d" \
        $index $clock [llength $order] $before $after $costly $now]

    set clock [string map {{ } _} $clock]
    lappend chain_list [list $index $clock $order]
}

# ---------------------------------------------------------------- idle buffers

# A buffer that fed nothing but an SI pin is left without loads. The
# resizer removes it, as the tree stage does for idle clock buffers.
set idle {}
foreach net [lsort -unique $old_nets] {
    while {![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $idle} {
                incr loads
            }
        }
        set driver [scan_driver $net]
        if {$loads || $driver eq "NULL" || [scan_buffer_input [$driver getInst]] eq "NULL"} break
        lappend idle [[$driver getInst] getName]
        set net [[scan_buffer_input [$driver getInst]] getNet]
    }
}
if {[llength $idle]} {
    puts "scan: idle buffers removed: [join $idle {, }]"
    estimate_parasitics -placement
    remove_buffers {*}[get_cells $idle]
}
estimate_parasitics -placement

# ---------------------------------------------------------------- chain lists

# The placement's format. Its own list stays in scan_chains_3_place.txt
# for the placed netlist.
set file [open $out/reports/scan_chains.txt w]
puts $file "# index clock length flops from scan_in to scan_out"
foreach chain $chain_list {
    lassign $chain index clock flops
    set names {}
    foreach inst $flops {
        lappend names [string map {\\ {}} [$inst getName]]
    }
    puts $file "$index $clock [llength $names] [join $names { }]"
}
close $file

puts [format "scan: %d chains restitched, %.0f um to %.0f um, shift paths over the %.0f ps window %d to %d" \
    [llength $chain_list] $total_before $total_after $target(scan_hold_window_ps) $costly_before $costly_after]
puts "scan: chain list in $out/reports/scan_chains.txt"
