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
        set name "clkdelay_${index}_$net_name"
        set buffer [odb::dbInst_create $block $master $name]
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

# The first net of the branch under which the pin lies, below the net that
# it shares with the other pin.
proc branch_root {pin_name other_name} {
    set own   [clock_ancestors $pin_name]
    set other {}
    foreach net [clock_ancestors $other_name] {
        lappend other [$net getName]
    }
    set root [lindex $own 0]
    foreach net $own {
        if {[$net getName] in $other} break
        set root $net
    }
    return $root
}

proc balance_slices {slice_latency_ps} {
    global target
    estimate_parasitics -placement
    set register_pins [register_clock_pins]
    set registers [mean_arrival $register_pins]
    set slices    [expr {[mean_arrival {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}] + $slice_latency_ps}]
    puts [format "clock balance: %d strip registers at %.1f ps, slice leaves at %.1f ps" \
        [llength $register_pins] $registers $slices]

    set gap [expr {$registers - $slices}]
    if {abs($gap) <= $target(clock_balance_ps)} {
        return 0
    }
    set register_pin [lindex $register_pins 0]
    if {$gap > 0} {
        set root [branch_root u_slice0/clk $register_pin]
    } else {
        set root [branch_root $register_pin u_slice0/clk]
    }
    set count [expr {max(1, int(round(abs($gap) / $target(clock_delay_step_ps))))}]
    puts [format "clock balance: %d x %s at the root of %s" $count $target(clock_delay_buffer) [$root getName]]
    delay_net [$root getName] $count $target(clock_delay_buffer)
    return $count
}
