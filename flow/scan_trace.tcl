# ============================================================================
# scan_trace.tcl
# Net tracing shared by scan stitching and restitching
# ============================================================================

# ---------------------------------------------------------------- drivers and buffers

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buffer here is any cell with one signal input and one signal output and
# no clock pin. Inverters count too, and flip the polarity.
proc scan_buffer_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]]} {
        return NULL
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        } else {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# ---------------------------------------------------------------- clock sources

# Clock source of a net, through clock gates and buffers, as the input port
# and the number of inversions on the way.
proc scan_clock_source {net} {
    global scan_clock_cache
    set start [$net getName]
    if {[info exists scan_clock_cache($start)]} {
        return $scan_clock_cache($start)
    }
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set scan_clock_cache($start) [list [$bterm getName] [expr {$inversions % 2}]]
                return $scan_clock_cache($start)
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net $start has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set input [scan_buffer_input $inst]
        if {$input eq "NULL"} {
            error "scan: clock net $start is driven by [$inst getName] ($master), neither a clock gate nor a buffer"
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [$input getNet]
    }
}
