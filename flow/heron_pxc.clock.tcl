# ============================================================================
# heron_pxc.clock.tcl
# Top clock tree balanced to the slices' leaf latency
# ============================================================================

# The tree builder would hang the slices' clock pins on its macro tree with
# the clock gates, and delay every gate by the slices' own insertion delay
# (about 450 ps), which left the strip's registers near 1 ns. The slice pins
# are therefore taken off the net before the tree is built and given a
# branch of their own from the clk pin. Whichever side then comes out early
# is delayed by a chain of buffers at its root until the slices' leaves and
# the strip's registers meet.

set slice_clock_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}

proc pin_iterm {pin_name} {
    lassign [split $pin_name /] inst_name term_name
    return [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
}

proc take_slice_clocks {} {
    global slice_clock_pins
    foreach pin_name $slice_clock_pins {
        [pin_iterm $pin_name] disconnect
    }
}

# Buffers every spacing or less along a straight line, the last one at the
# end point. Returns the net of the last buffer.
set ::slice_branch_count 0
proc buffer_line {feed from to master_name spacing_um} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu    [$block getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count  [expr {max(1, int(ceil($length / $spacing_um)))}]
    set ::line_nets {}
    for {set index 1} {$index <= $count} {incr index} {
        set name "clkslice_[incr ::slice_branch_count]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $index / double($count))}] \
                            [expr {int($y0 + ($y1 - $y0) * $index / double($count))}]
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_out]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        lappend ::line_nets $next
        set feed $next
    }
    return $feed
}

# Down the channel between slices 1 and 2 to just under the slices, then
# west and east to a split between each pair, then to each pin.
proc build_slice_branch {} {
    global target slice_clock_pins
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port  [$block findBTerm clk]
    lassign [$port getFirstPinLocation] found pin_x pin_y

    set points {}
    foreach pin_name $slice_clock_pins {
        lassign [[pin_iterm $pin_name] getAvgXY] found x y
        lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
    set split_y [expr {[lindex $points 0 1] - int($target(slice_branch_drop_um) * $dbu)}]
    set west_x  [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}]
    set east_x  [expr {([lindex $points 2 0] + [lindex $points 3 0]) / 2}]

    set master  $target(slice_branch_buffer)
    set spacing $target(slice_branch_spacing_um)
    set trunk [buffer_line [$port getNet] [list $pin_x $pin_y] [list $pin_x $split_y] $master $spacing]
    set ::trunk_nets [concat [list [$port getNet]] $::line_nets]
    set west  [buffer_line $trunk [list $pin_x $split_y] [list $west_x $split_y] $master $spacing]
    set east  [buffer_line $trunk [list $pin_x $split_y] [list $east_x $split_y] $master $spacing]
    foreach pin_name $slice_clock_pins point $points side [list $west $west $east $east] \
            split_x [list $west_x $west_x $east_x $east_x] {
        lassign $point x y
        set feed [buffer_line $side [list $split_x $split_y] [list $x $split_y] $master $spacing]
        [pin_iterm $pin_name] connect $feed
        puts [format "slice branch: %s fed by %s" $pin_name [$feed getName]]
    }
}

# Nets from a clock pin up to the port, through buffers and gates
proc clock_ancestors {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $nets
}

# Puts a chain of buffers between a net's driver and all its loads.
set ::clock_delay_count 0
proc delay_net {net_name count master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net    [$block findNet $net_name]
    set loads {}
    set location {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        set location [lrange [$bterm getFirstPinLocation] 1 2]
    }
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set name "clkdelay_[incr ::clock_delay_count]"
        set buffer [odb::dbInst_create $block $master $name]
        if {$buffer eq "NULL"} {
            error "clock balance: cannot create $name"
        }
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_out]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        set feed $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
}

# Names of every net above any of the given clock pins
proc ancestor_names {pin_names} {
    set names [dict create]
    foreach pin_name $pin_names {
        foreach net [clock_ancestors $pin_name] {
            dict set names [$net getName] 1
        }
    }
    return $names
}

# The nets directly below the shared trunk that lead only to the given
# pins: each load of a shared net whose output net no other pin shares.
proc exclusive_roots {pin_names other_names} {
    set own   [ancestor_names $pin_names]
    set other [ancestor_names $other_names]
    set block [ord::get_db_block]
    set roots {}
    dict for {name unused} $own {
        if {![dict exists $other $name]} continue
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set below [[$output getNet] getName]
                if {[dict exists $own $below] && ![dict exists $other $below]} {
                    lappend roots $below
                }
            }
        }
    }
    return [lsort -unique $roots]
}

# The strip's tree is fed from the trunk of the slices' branch rather than
# from the port, at the last trunk buffer that still leaves the strip's
# registers no later than the slices' leaves. That delay replaces the chain
# that the balance would put at the strip's root, and the shared part of the
# clock path carries no derate between the two sides. Fed from the trunk's
# end, the strip came 86 ps after the slices (run 51, first tree).
proc tap_strip_tree {slice_latency_ps} {
    global target
    set port_net [lindex $::trunk_nets 0]
    set strip_loads {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && ![string match clkslice_* [$inst getName]]} {
            lappend strip_loads $iterm
        }
    }
    set gap   [balance_gap $slice_latency_ps]
    set first [[net_driver [lindex $::trunk_nets 1]] getInst]
    set port_arrival [get_property [get_pins [$first getName]/A] arrival_max_rise]
    set tap $port_net
    foreach net [lrange $::trunk_nets 1 end] {
        set driver [[net_driver $net] getInst]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        if {$gap + $arrival - $port_arrival > $target(clock_balance_ps)} break
        set tap $net
    }
    if {$tap ne $port_net} {
        foreach iterm $strip_loads {
            $iterm disconnect
            $iterm connect $tap
        }
    }
    puts [format "clock balance: strip tree fed from %s" [$tap getName]]
}

proc balance_gap {slice_latency_ps} {
    global slice_clock_pins
    estimate_parasitics -placement
    set registers [mean_arrival [register_clock_pins]]
    set slices    [expr {[mean_arrival $slice_clock_pins] + $slice_latency_ps}]
    puts [format "clock balance: strip registers at %.1f ps, slice leaves at %.1f ps" $registers $slices]
    return [expr {$registers - $slices}]
}

# The first round feeds the strip's tree from the trunk. Each round then
# delays the side that is still early by one buffer at the root of its own
# branch. A buffer at a root drives the whole branch and added about 60 ps
# where 34 ps were expected, and the old rounds then delayed the other side
# in turn, 60 ps of insertion for nothing (run 47). The buffer that crosses
# over is sized up, faster, to whichever size lands nearest, and the rounds
# end.
proc balance_slices {slice_latency_ps} {
    global target slice_clock_pins
    if {![info exists ::strip_tapped]} {
        tap_strip_tree $slice_latency_ps
        set ::strip_tapped 1
    }
    set gap [balance_gap $slice_latency_ps]
    if {abs($gap) <= $target(clock_balance_ps)} {
        return 0
    }

    set register_pins [register_clock_pins]
    if {$gap > 0} {
        set roots [exclusive_roots $slice_clock_pins $register_pins]
    } else {
        set roots [exclusive_roots $register_pins $slice_clock_pins]
    }
    if {![llength $roots]} {
        error "clock balance: no branch leads only to the early side"
    }
    set buffers {}
    foreach root $roots {
        puts [format "clock balance: %s at the root of %s" $target(clock_delay_buffer) $root]
        delay_net $root 1 $target(clock_delay_buffer)
        lappend buffers "clkdelay_$::clock_delay_count"
    }

    set next [balance_gap $slice_latency_ps]
    if {$next * $gap > 0} {
        return 1
    }
    set best_master $target(clock_delay_buffer)
    set best_gap    $next
    foreach master $target(clock_trim_buffers) {
        foreach name $buffers {
            [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        set trial [balance_gap $slice_latency_ps]
        if {abs($trial) < abs($best_gap)} {
            set best_master $master
            set best_gap    $trial
        }
    }
    foreach name $buffers {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $best_master]
    }
    puts [format "clock balance: last buffers set to %s, %.1f ps apart" $best_master $best_gap]
    return 0
}

# Puts a chain of buffers in front of one clock pin.
proc delay_pin {iterm count master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set feed   [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "clkdelay_[incr ::clock_delay_count]"
        set buffer [odb::dbInst_create $block $master $name]
        if {$buffer eq "NULL"} {
            error "clock balance: cannot create $name"
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_out]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        set feed $next
    }
    $iterm connect $feed
}

# ---------------------------------------------------------------- gated subtrees

# A clock gate's enable is timed against the gate's own clock pin, so every
# buffer level under the gate is time that its enable loses. The builder
# gave a gate of 12 registers (u_evict_rows.g_row[38].u_uqid_gate) a root
# buffer and two cluster buffers, and the balance chains after them, and its
# clock pin stood 233 ps ahead of its registers (run 59, -176.2 ps on its
# enable with the placement's wire estimate). Each gate whose subtree holds
# only buffers and at most gate_flat_sinks register clock pins is rebuilt
# with one level at most, or two where a driver is added (below): the
# registers straight on the gate's output where they and the gate lie
# within the leaf span, else cut in halves along the longer side until each
# group lies within it, each group behind one buffer at its centre. The
# gate balance below then delays the gate's clock pin, which gives its
# enable that time. A group holds gate_group_sinks
# registers at most, as the builder's clusters about do. The gates of 71 to
# 79 registers (the snoop match gate, the miss queues' second gates, the
# response slot gates) kept four or five levels under the limit of 64 and
# stood 190 ps ahead of their registers in run 60 (-36.4 ps and -33.7 ps on
# their enables at global route), so the limit is 128, eight groups at most
# on the gate's output.
set ::gate_flat_sinks  128
set ::gate_group_sinks 16

# The engine response skid gates of run 68 drove 15 and 17 group buffers
# spread over 334 and 355 um (x plus y), and the far buffers' inputs saw up
# to 704.9 ps of slew at the tree stage and 523.6 ps after global route,
# against 320 ps. The evict rows' gates drive up to 14 over 167 um within
# the limit. Group buffers that spread further than gate_drive_reach_um
# hang on one driver buffer at their centre.
set ::gate_drive_reach_um 250
set ::gate_drive_buffer   BUFx16f_ASAP7_75t_R

proc flat_groups {loads} {
    global target
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {($dx + $dy <= $target(leaf_span_um) && [llength $loads] <= $::gate_group_sinks) || [llength $loads] < 2} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [flat_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [flat_groups [lrange $sorted $half end]]]
}

proc flatten_gated_subtrees {} {
    global target
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set flat 0
    set removed 0
    set added 0
    set driven 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set root [[$gate findITerm GCLK] getNet]
        if {$root eq "NULL"} continue

        # The subtree: buffers and register clock pins, nothing else
        set buffers {}
        set loads   {}
        set pending [list $root]
        set plain   1
        while {$plain && [llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend loads [list $iterm $x $y]
                } else {
                    set plain 0
                    break
                }
            }
        }
        if {!$plain || ![llength $buffers] || [llength $loads] > $::gate_flat_sinks} continue

        lassign [$gate getLocation] gate_x gate_y
        set xs [concat $gate_x [lmap load $loads {lindex $load 1}]]
        set ys [concat $gate_y [lmap load $loads {lindex $load 2}]]
        set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set direct [expr {$reach <= $target(leaf_span_um) && [llength $loads] <= $::gate_group_sinks}]

        foreach load $loads {
            [lindex $load 0] disconnect
        }
        foreach inst $buffers {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
        }
        if {$direct} {
            foreach load $loads {
                [lindex $load 0] connect $root
            }
        } else {
            set groups  [flat_groups $loads]
            set centres [lmap group $groups {
                set sum_x 0.0
                set sum_y 0.0
                foreach load $group {
                    set sum_x [expr {$sum_x + [lindex $load 1]}]
                    set sum_y [expr {$sum_y + [lindex $load 2]}]
                }
                list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            }]
            set xs [lmap centre $centres {lindex $centre 0}]
            set ys [lmap centre $centres {lindex $centre 1}]
            set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set feed $root
            if {$spread > $::gate_drive_reach_um} {
                set name "clkbuf_gate_drive_[incr ::gate_drive_count]"
                set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_drive_buffer] $name]
                $driver setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                $driver setPlacementStatus PLACED
                set feed [odb::dbNet_create $block ${name}_clk]
                $feed setSigType CLOCK
                [$driver findITerm A] connect $root
                [$driver findITerm Y] connect $feed
                incr added
                incr driven
            }
            foreach group $groups centre $centres {
                set name "clkbuf_gate_[incr ::gate_flat_count]"
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $target(leaf_split_buffer)] $name]
                $buffer setLocation {*}$centre
                $buffer setPlacementStatus PLACED
                set leaf [odb::dbNet_create $block ${name}_clk]
                $leaf setSigType CLOCK
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $leaf
                foreach load $group {
                    [lindex $load 0] connect $leaf
                }
                incr added
            }
        }
        incr flat
    }
    puts "gated subtrees: $flat rebuilt, $removed buffers removed, $added added, $driven behind a driver buffer"
}

# ---------------------------------------------------------------- gate balance

# The tree builder leaves the registers behind the clock gates, and the free
# ones on each leaf net, up to 200 ps apart. Each group that comes early is
# delayed to the group latency at the 90th percentile: a clock gate by a
# chain in front of its clock pin, which also gives its enable that time,
# and a free leaf net by a chain after its driver. A second pass does the
# same for every leaf net, which evens out the subtrees of the large gates;
# a leaf net that a gate drives itself is delayed ahead of the gate.
proc clock_groups {level} {
    set block [ord::get_db_block]
    set groups [dict create]
    set ::leaf_gate   [dict create]
    set ::outer_gates [dict create]
    set pending [list [list [[$block findBTerm clk] getNet] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gate
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {$gate ne ""} {
                    dict set ::outer_gates $gate 1
                }
                lappend pending [list [[$inst findITerm GCLK] getNet] "[$inst getName]/CLK"]
            } elseif {[string match BUF* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $gate]
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                if {$level eq "gates" && $gate ne ""} {
                    set key $gate
                } else {
                    set key "net:[$net getName]"
                    if {$gate ne ""} {
                        dict set ::leaf_gate $key $gate
                    }
                }
                dict lappend groups $key "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $groups
}

# Puts a chain of buffers between a net and some of its loads, placed at
# their mean location.
proc delay_loads {net_name pin_names count master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set feed   [$block findNet $net_name]
    set iterms {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin_name $pin_names {
        set iterm [pin_iterm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend iterms $iterm
    }
    set x [expr {int($sum_x / [llength $iterms])}]
    set y [expr {int($sum_y / [llength $iterms])}]
    for {set index 0} {$index < $count} {incr index} {
        set name "clkdelay_[incr ::clock_delay_count]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_out]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        set feed $next
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed
    }
}

proc balance_gates {level} {
    global target
    if {![info exists ::gated_subtrees_rebuilt]} {
        flatten_gated_subtrees
        set ::gated_subtrees_rebuilt 1
    }
    estimate_parasitics -placement
    set means  [dict create]
    set groups [clock_groups $level]
    dict for {key pins} $groups {
        dict set means $key [mean_arrival $pins]
    }
    set sorted [lsort -real [dict values $means]]
    set goal   [lindex $sorted [expr {int($target(gate_balance_quantile) * ([llength $sorted] - 1))}]]
    set added 0
    set counts [dict create]
    dict for {key mean} $means {
        dict set counts $key [expr {int(round(($goal - $mean) / $target(clock_delay_step_ps)))}]
    }

    # A chain after a gate is time that the gate's enable loses: the leaves
    # pass of run 60 put chains on the group buffers under the evict rows'
    # gates of 12 registers, whose clock pins then stood 140 ps ahead of
    # their registers (-48.2 ps on their enables at global route). In the
    # leaves pass, the chain that every leaf net under one gate needs goes
    # ahead of the gate, and each net keeps only the rest. A gate that holds
    # another gate keeps its chains on its nets.
    set hoisted 0
    if {$level eq "leaves"} {
        set shared [dict create]
        dict for {key gate} $::leaf_gate {
            if {[dict exists $::outer_gates $gate]} continue
            set count [dict get $counts $key]
            if {![dict exists $shared $gate] || $count < [dict get $shared $gate]} {
                dict set shared $gate $count
            }
        }
        dict for {gate count} $shared {
            if {$count <= 0} continue
            delay_pin [pin_iterm $gate] $count $target(clock_delay_buffer)
            incr added $count
            incr hoisted $count
            dict for {key leaf_gate} $::leaf_gate {
                if {$leaf_gate eq $gate} {
                    dict set counts $key [expr {[dict get $counts $key] - $count}]
                }
            }
        }
    }

    dict for {key mean} $means {
        set count [dict get $counts $key]
        if {$count <= 0} continue
        set gate ""
        if {[string match net:* $key]} {
            foreach iterm [[[ord::get_db_block] findNet [string range $key 4 end]] getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set gate [[$iterm getInst] findITerm CLK]
                }
            }
        }
        if {$gate ne ""} {
            # A gate's own output net: the chain goes ahead of the gate, so
            # that its enable keeps the time.
            delay_pin $gate $count $target(clock_delay_buffer)
        } elseif {[string match net:* $key]} {
            delay_loads [string range $key 4 end] [dict get $groups $key] $count $target(clock_delay_buffer)
        } else {
            delay_pin [pin_iterm $key] $count $target(clock_delay_buffer)
        }
        incr added $count
    }
    puts [format "%s balance: %d groups from %.1f to %.1f ps, goal %.1f ps, %d buffers, %d of them ahead of gates for their leaf nets" $level \
        [dict size $means] [lindex $sorted 0] [lindex $sorted end] $goal $added $hoisted]
    return $added
}

