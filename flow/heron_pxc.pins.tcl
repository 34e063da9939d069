# ============================================================================
# heron_pxc.pins.tcl
# Top pins, link and engines south from the pin file
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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

# ---------------------------------------------------------------- south

# The pin file holds the fabric neighbour's order, west to east, with the
# two data channels interleaved by byte. scripts/pin_file.tcl writes it.
set pin_file flow/heron_pxc.pin_order.txt
set south  {}
set layers {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name layer]} {
        close $file
        error "$pin_file: cannot parse '$line'"
    }
    lappend south $name
    dict set layers $layer 1
}
close $file

set errors {}
set listed [dict create]
foreach name $south {
    if {[dict exists $listed $name]} {
        lappend errors "$name listed twice"
    }
    dict set listed $name 1
    if {[$block findBTerm $name] eq "NULL"} {
        lappend errors "$name is not a port"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach rule $target(pins) {
        if {[string match [lindex $rule 0] $name]} {
            if {[lindex $rule 1] eq "bottom" && ![dict exists $listed $name]} {
                lappend errors "$name is a south port missing from the file"
            }
            break
        }
    }
}
if {[dict size $layers] != 1} {
    lappend errors "one layer expected, found [dict keys $layers]"
}
if {[llength $errors]} {
    error "$pin_file does not match the design, [llength $errors] faults: [lrange $errors 0 9]"
}

# Places the pins in list order on one pitch of whole tracks over a span in
# um, the widest that fits, with the row centred on the span. The pin length
# is the shortest that meets the layer's minimum area.
proc place_pin_row {label names layer_name from to edge} {
    global block tech dbu die
    set layer      [$tech findLayer $layer_name]
    set grid       [$tech getManufacturingGrid]
    set pin_width  [$layer getWidth]
    set pin_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $pin_width / (2.0 * $grid))) * 2 * $grid}]
    set pin_size   [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]]
    set y          [expr {($edge eq "south" ? [$die yMin] + $pin_length / 2 : [$die yMax] - $pin_length / 2) / double($dbu)}]

    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x >= round($from * $dbu) && $x <= round($to * $dbu)} {
            lappend tracks $x
        }
    }
    set step [expr {([llength $tracks] - 1) / max([llength $names] - 1, 1)}]
    if {$step < 1} {
        error "$label: [llength $names] pins need more than the [llength $tracks] $layer_name tracks from $from to $to um"
    }
    set first [expr {([llength $tracks] - 1 - $step * ([llength $names] - 1)) / 2}]

    set positions [dict create]
    foreach name $names {
        set x [lindex $tracks [expr {$first + $step * [dict size $positions]}]]
        dict set positions $name $x
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$x / double($dbu)}] $y] -pin_size $pin_size
    }
    puts [format "%s: %d on %s from %.3f to %.3f um, pitch %.3f um (%d tracks)" \
        $label [llength $names] $layer_name [expr {[lindex $tracks $first] / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {([lindex $tracks $step] - [lindex $tracks 0]) / double($dbu)}] $step]
    return $positions
}

# Corner keep-outs of 1 um
set position [place_pin_row "south pins from $pin_file" $south [dict keys $layers] \
    1.0 [expr {[$die xMax] / double($dbu) - 1.0}] south]

# The floorplan check reads the pin file that the database was placed from.
set property [odb::dbStringProperty_find $block pin_order]
if {$property eq "NULL"} {
    odb::dbStringProperty_create $block pin_order $pin_file
} else {
    $property setValue $pin_file
}

# Each half of the line spans its byte lanes of both data channels. The
# floorplan centres each line SRAM under its half.
set lane_span(low)  {}
set lane_span(high) {}
foreach name $south {
    if {![regexp {^(h2d|d2h)_data_data\[([0-9]+)\]$} $name -> channel bit]} continue
    set half [expr {$bit < 256 ? "low" : "high"}]
    set x [expr {[dict get $position $name] / double($dbu)}]
    if {![llength $lane_span($half)]} {
        set lane_span($half) [list $x $x]
    }
    lassign $lane_span($half) west east
    set lane_span($half) [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
}
puts [format "lane spans: low %.3f to %.3f um, high %.3f to %.3f um" {*}$lane_span(low) {*}$lane_span(high)]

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

# Chain counts as the RTL package sets them
set top_chains   36
set slice_chains 20

proc slice_scan {slice} {
    global top_chains slice_chains
    set first [expr {$top_chains + $slice_chains * $slice}]
    set last  [expr {$first + $slice_chains - 1}]
    return [concat [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
}

set clocks   [concat [ports_matching clk*] [ports_matching rst*] [ports_matching scan_en] [ports_matching test_mode]]
set top_scan [concat [bus_bits scan_in 0 [expr {$top_chains - 1}]] [bus_bits scan_out 0 [expr {$top_chains - 1}]]]

# Each channel takes its groups in order on one pitch, on the layer that the
# targets give the north edge. The pins are placed here and not left to
# place_pins, because the placement stage runs place_pins again and would
# move any pin that only a region holds.
foreach rule $target(pins) {
    if {[lindex $rule 1] eq "top"} {
        set north_layer [lindex $rule 2 0]
    }
}
set channel_groups [list \
    [list [slice_scan 0] [ports_matching csr_*] [slice_scan 1]] \
    [list $top_scan $clocks] \
    [list [slice_scan 2] [slice_scan 3]]]
set north [dict create]
foreach channel $channels groups $channel_groups index {0 1 2} {
    lassign $channel from to
    set north [dict merge $north [place_pin_row "north pins, channel $index" [concat {*}$groups] $north_layer $from $to north]]
}

# A port in no group would be left to place_pins, which moves it later.
set loose {}
foreach name [ports_matching *] {
    if {![dict exists $position $name] && ![dict exists $north $name]} {
        lappend loose $name
    }
}
if {[llength $loose]} {
    error "[llength $loose] ports in no pin group: [lrange $loose 0 9]"
}
