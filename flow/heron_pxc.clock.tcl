# ============================================================================
# heron_pxc.clock.tcl
# Top clock tree balanced to the slices' leaf latency
# ============================================================================

# The tree builder hangs the four slices on a macro branch of their own and
# the strip's registers on a register branch, both from the root at the
# north pin. A slice's registers sit a whole internal tree below its clock
# pin, so the branch that comes out early is delayed by a chain of buffers
# at its root until the slices' leaves and the strip's registers meet.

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

proc balance_slices {slice_latency_ps} {
    global target
    estimate_parasitics -placement
    set register_pins [register_clock_pins]
    set slice_pins    {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}
    set registers [mean_arrival $register_pins]
    set slices    [expr {[mean_arrival $slice_pins] + $slice_latency_ps}]
    puts [format "clock balance: %d strip registers at %.1f ps, slice leaves at %.1f ps" \
        [llength $register_pins] $registers $slices]

    set gap [expr {$registers - $slices}]
    if {abs($gap) <= $target(clock_balance_ps)} {
        return 0
    }
    set count [expr {max(1, int(round(abs($gap) / $target(clock_delay_step_ps))))}]
    if {$gap > 0} {
        # The slices are early. Each slice pin whose own net also feeds
        # registers gets a chain of its own.
        set others [ancestor_names $register_pins]
        set block [ord::get_db_block]
        set chained 0
        foreach pin_name $slice_pins {
            lassign [split $pin_name /] inst_name term_name
            set iterm [[$block findInst $inst_name] findITerm $term_name]
            if {[dict exists $others [[$iterm getNet] getName]]} {
                puts [format "clock balance: %d x %s before %s" $count $target(clock_delay_buffer) $pin_name]
                delay_pin $iterm $count $target(clock_delay_buffer)
                incr chained
            }
        }
        if {$chained} {
            return $count
        }
        set roots [exclusive_roots $slice_pins $register_pins]
    } else {
        set roots [exclusive_roots $register_pins $slice_pins]
        if {![llength $roots]} {
            error "clock balance: no branch leads only to the strip registers"
        }
    }
    foreach root $roots {
        puts [format "clock balance: %d x %s at the root of %s" $count $target(clock_delay_buffer) $root]
        delay_net $root $count $target(clock_delay_buffer)
    }
    return $count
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
