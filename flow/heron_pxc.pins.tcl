# ============================================================================
# heron_pxc.pins.tcl
# Top pin groups, link and engines south, control north
# ============================================================================

# South edge, west to east: engine 0, the low half of both data channels,
# the narrow CXL.cache fields, the high half of both data channels, engine 1.
# Each data channel is grouped by byte lane until the interleaved order is
# fixed at RTL freeze.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc byte_lanes {channel first last} {
    set groups {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        lappend groups [bus_bits ${channel}_data_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
    return $groups
}

# ---------------------------------------------------------------- south

set narrow {}
foreach pattern {h2d_req_* h2d_rsp_* h2d_data_* d2h_req_* d2h_rsp_* d2h_data_*} {
    foreach name [ports_matching $pattern] {
        if {![string match *_data_data* $name]} {
            lappend narrow $name
        }
    }
}

set south [list [ports_matching eng0_*]]
lappend south {*}[byte_lanes h2d 0 31] {*}[byte_lanes d2h 0 31]
lappend south $narrow
lappend south {*}[byte_lanes h2d 32 63] {*}[byte_lanes d2h 32 63]
lappend south [ports_matching eng1_*]
spread_pin_groups bottom 1.0 [expr {$width - 1.0}] $south

# The low half's lanes span the first 64 lane groups, the high half's the
# last 64. The floorplan centres each line SRAM under its half.
set south_pins 0
foreach group $south {
    incr south_pins [llength $group]
}
set first_lane  [expr {1.0 + ($width - 2.0) * [llength [lindex $south 0]] / $south_pins}]
set lane_span(low)  [list $first_lane [expr {$first_lane + ($width - 2.0) * 512 / $south_pins}]]
set last_lane   [expr {$width - 1.0 - ($width - 2.0) * [llength [lindex $south end]] / $south_pins}]
set lane_span(high) [list [expr {$last_lane - ($width - 2.0) * 512 / $south_pins}] $last_lane]

# ---------------------------------------------------------------- north

# The slice row covers the north edge and blocks M1 to M6, so every north pin
# stands over one of the three channels between slices and its net drops
# through that channel to the strip. Clocks and resets take the middle
# channel, where the clock trunk comes down.
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "heron_slice"} {
        set box [$inst getBBox]
        lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set edges [lsort -real -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend channels [list [expr {[lindex $left 1] + 0.5}] [expr {[lindex $right 0] - 0.5}]]
}

proc slice_scan {slice} {
    set first [expr {24 + 14 * $slice}]
    set last  [expr {$first + 13}]
    return [concat [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
}

set clocks   [concat [ports_matching clk*] [ports_matching rst*] [ports_matching scan_en] [ports_matching test_mode]]
set top_scan [concat [bus_bits scan_in 0 23] [bus_bits scan_out 0 23]]

lassign [lindex $channels 0] from to
spread_pin_groups top $from $to [list [slice_scan 0] [ports_matching csr_*] [slice_scan 1]]
lassign [lindex $channels 1] from to
spread_pin_groups top $from $to [list $top_scan $clocks]
lassign [lindex $channels 2] from to
spread_pin_groups top $from $to [list [slice_scan 2] [slice_scan 3]]
