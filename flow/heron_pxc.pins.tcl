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
set lane_pins 0
foreach group $south {
    incr lane_pins [llength $group]
}
set first_lane  [expr {1.0 + ($width - 2.0) * [llength [lindex $south 0]] / $lane_pins}]
set lane_span(low)  [list $first_lane [expr {$first_lane + ($width - 2.0) * 512 / $lane_pins}]]
set last_lane   [expr {$width - 1.0 - ($width - 2.0) * [llength [lindex $south end]] / $lane_pins}]
set lane_span(high) [list [expr {$last_lane - ($width - 2.0) * 512 / $lane_pins}] $last_lane]

# ---------------------------------------------------------------- north

# Clocks and resets sit over the channel between slices 1 and 2, where the
# clock trunk comes down. Each slice's scan chains sit over that slice.
set centre [expr {$width / 2}]
set clocks [concat [ports_matching clk*] [ports_matching rst*] [ports_matching scan_en] [ports_matching test_mode]]
set_io_pin_constraint -pin_names $clocks -region [format "top:%.3f-%.3f" [expr {$centre - 4}] [expr {$centre + 4}]]

proc slice_scan {slice} {
    set first [expr {24 + 14 * $slice}]
    set last  [expr {$first + 13}]
    return [concat [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
}

set top_scan [concat [bus_bits scan_in 0 23] [bus_bits scan_out 0 23]]
spread_pin_groups top 1.0 [expr {$centre - 5}] [list [slice_scan 0] [ports_matching csr_*] [slice_scan 1]]
spread_pin_groups top [expr {$centre + 5}] [expr {$width - 1.0}] [list [slice_scan 2] $top_scan [slice_scan 3]]
