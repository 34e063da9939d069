# ============================================================================
# check_floorplan.tcl
# Placed database against its floorplan and scan targets
# ============================================================================

# Run by openroad with the database in ODB and the level's targets in TARGETS.

read_db $::env(ODB)
source $::env(TARGETS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-13s %s" $name $detail]
    } else {
        puts [format "FAIL  %-13s %s" $name $detail]
        incr failures
    }
}

proc not_applicable {name reason} {
    puts [format "N/A   %-13s %s" $name $reason]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ---------------------------------------------------------------- utilization

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization \
    [expr {abs($utilization - $target(utilization)) <= $target(utilization_window)}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * $target(utilization)}] [expr {100 * $target(utilization_window)}]]

# ---------------------------------------------------------------- halos and keep-outs

set missing {}
set crossed {}
set halo_dbu [expr {round($target(macro_halo_um) * $dbu) - 1}]
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu \
            || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
        lappend missing [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $halo_dbu}]
    set bottom [expr {[$box yMin] - $halo_dbu}]
    set right  [expr {[$box xMax] + $halo_dbu}]
    set top    [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $right && [$rbox xMax] > $left && [$rbox yMin] < $top && [$rbox yMax] > $bottom} {
            lappend crossed [$inst getName]
            break
        }
    }
}
result halos [expr {![llength $missing] && ![llength $crossed]}] \
    "[llength $macros] macros, halo $target(macro_halo_um) um; without halo: [llength $missing] $missing; rows inside halo: [llength $crossed] $crossed"

# ---------------------------------------------------------------- pins

proc pin_rule {name} {
    global target
    foreach rule $target(pins) {
        if {[string match [lindex $rule 0] $name]} {
            return $rule
        }
    }
    return {}
}

proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

set pin_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set rule [pin_rule [$bterm getName]]
    set bpins [$bterm getBPins]
    if {![llength $rule] || ![llength $bpins]} {
        lappend misplaced "[$bterm getName] (no rule or no pin)"
        continue
    }
    lassign $rule pattern side layers
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge  [edge_of $box]
            if {$edge ne $side || $layer ni $layers} {
                lappend misplaced "[$bterm getName] ($edge $layer)"
            }
        }
    }
}
result pins [expr {![llength $misplaced]}] \
    "$pin_count signal pins; off their edge or layer: [llength $misplaced] [lrange $misplaced 0 9]"

# ---------------------------------------------------------------- macro orientation

# The pin edge of a master is found from its signal pins, then turned by
# the instance's orientation.
proc pin_side {inst} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        if {[$box xMin] == 0}       { dict incr sides west }
        if {[$box xMax] == $width}  { dict incr sides east }
        if {[$box yMin] == 0}       { dict incr sides south }
        if {[$box yMax] == $height} { dict incr sides north }
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set turned [dict create \
        R0 {west west east east south south north north} \
        MY {west east east west south south north north} \
        MX {west west east east south north north south} \
        R180 {west east east west south north north south}]
    set orient [$inst getOrient]
    if {![dict exists $turned $orient]} {
        return "rotated ($orient)"
    }
    return [dict get [dict get $turned $orient] $side]
}

set wrong {}
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set facing {}
    foreach rule $target(macro_facing) {
        if {[string match [lindex $rule 0] $master]} {
            set facing [lindex $rule 1]
            break
        }
    }
    set side [pin_side $inst]
    set box  [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set half   [expr {[$box getDX] / 2}]
    switch $facing {
        centre {
            set ok [expr {($side eq "east" && $centre <= $core_centre + $half) \
                       || ($side eq "west" && $centre >= $core_centre - $half)}]
        }
        default {
            set ok [expr {$side eq $facing}]
        }
    }
    if {!$ok} {
        lappend wrong "[$inst getName] [$inst getOrient] pins $side, wanted $facing"
    }
}
result orientation [expr {![llength $wrong]}] \
    "[llength $macros] macros; wrong: [llength $wrong] $wrong"

# ---------------------------------------------------------------- channels

# A channel is the gap between a macro and the nearest macro or core edge
# in each direction. One wider than the limit must hold rows for cells.
proc overlaps {low1 high1 low2 high2} {
    return [expr {$low1 < $high2 && $low2 < $high1}]
}

proc row_area {left bottom right top} {
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set dy [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    return $area
}

set limit [expr {round($target(channel_max_um) * $dbu)}]
set dead {}
set widest 0
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [dict create \
        east  [list [$box xMax] [$core xMax]] \
        west  [list [$core xMin] [$box xMin]] \
        north [list [$box yMax] [$core yMax]] \
        south [list [$core yMin] [$box yMin]]]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[overlaps [$box yMin] [$box yMax] [$obox yMin] [$obox yMax]]} {
            if {[$obox xMin] >= [$box xMax] && [$obox xMin] < [lindex [dict get $gaps east] 1]} {
                dict set gaps east [list [$box xMax] [$obox xMin]]
            }
            if {[$obox xMax] <= [$box xMin] && [$obox xMax] > [lindex [dict get $gaps west] 0]} {
                dict set gaps west [list [$obox xMax] [$box xMin]]
            }
        }
        if {[overlaps [$box xMin] [$box xMax] [$obox xMin] [$obox xMax]]} {
            if {[$obox yMin] >= [$box yMax] && [$obox yMin] < [lindex [dict get $gaps north] 1]} {
                dict set gaps north [list [$box yMax] [$obox yMin]]
            }
            if {[$obox yMax] <= [$box yMin] && [$obox yMax] > [lindex [dict get $gaps south] 0]} {
                dict set gaps south [list [$obox yMax] [$box yMin]]
            }
        }
    }
    dict for {direction span} $gaps {
        lassign $span low high
        set width [expr {$high - $low}]
        if {$width <= $limit} {
            set widest [expr {max($widest, $width)}]
            continue
        }
        if {$direction in {east west}} {
            set rows [row_area $low [$box yMin] $high [$box yMax]]
            set area [expr {double($width) * [$box getDY]}]
        } else {
            set rows [row_area [$box xMin] $low [$box xMax] $high]
            set area [expr {double($width) * [$box getDX]}]
        }
        if {$rows < 0.5 * $area} {
            lappend dead [format "%s %s %.1f um" [$inst getName] $direction [um $width]]
        }
    }
}
result channels [expr {![llength $dead]}] \
    [format "channels over %.1f um without rows: %d %s; widest narrower channel %.1f um" \
        $target(channel_max_um) [llength $dead] $dead [um $widest]]

# ---------------------------------------------------------------- routing layers

set min_level [[$tech findLayer $target(min_layer)] getRoutingLevel]
set max_level [[$tech findLayer $target(max_layer)] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level \
                    && [$bterm getSigType] ni {POWER GROUND}} {
                lappend above [$bterm getName]
            }
        }
    }
}
result layers [expr {[$block getMinRoutingLayer] == $min_level && [$block getMaxRoutingLayer] == $max_level && ![llength $above]}] \
    "signal layers set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], target $target(min_layer) to $target(max_layer); pins above: [llength $above]"

# ---------------------------------------------------------------- scan chains

# A chain runs from a scan_in port through the SI and QN pins of SDFH flops
# to a scan_out port.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    not_applicable chains "no scan flops in this database, so no chain to measure"
} else {
    set lengths {}
    set stitched 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set flop [$iterm getInst]
                    incr length
                    foreach output [$flop getITerms] {
                        if {[[$output getMTerm] getName] in {Q QN}} {
                            set next [$output getNet]
                        }
                    }
                    break
                }
            }
            set net $next
            if {$length > 100000} break
        }
        lappend lengths $length
        incr stitched $length
    }
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    result chains [expr {$longest <= $target(chain_max) && $stitched == [llength $scan_flops]}] \
        "[llength $lengths] chains, longest $longest, limit $target(chain_max); $stitched of [llength $scan_flops] scan flops stitched"
}

# ---------------------------------------------------------------- verdict

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
