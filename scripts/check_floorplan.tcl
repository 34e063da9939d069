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

# Standard-cell and macro area over core area. Fill and decap are left out,
# so a routed database gives the figure of its placement.
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
            || [string match FILLER* [$master getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization \
    [expr {abs($utilization - $target(utilization)) <= $target(utilization_window)}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; fill and decap %.0f um2 left out), target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area $spare_area \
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

# The pin file is the one that the pins script recorded in the database,
# or PIN_ORDER when that is set. Its pins must stand west to east in the
# file's order, and no other pin may stand on the south edge.
set pin_file {}
set property [odb::dbStringProperty_find $block pin_order]
if {[info exists ::env(PIN_ORDER)]} {
    set pin_file $::env(PIN_ORDER)
} elseif {$property ne "NULL"} {
    set pin_file [$property getValue]
}

if {$pin_file eq ""} {
    puts [format "NOTE  %-13s %s" pin_order "no pin file recorded in the database, order not checked"]
} else {
    set order {}
    set problems {}
    if {[catch {open $pin_file} file]} {
        lappend problems "cannot read $pin_file"
    } else {
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*(#.*)?$} $line]} continue
            if {[regexp {^(\S+)\s+\S+$} $line -> name]} {
                lappend order $name
            } else {
                lappend problems "unparsed line '$line'"
            }
        }
        close $file
    }

    set listed [dict create]
    set west {}
    set previous {}
    set swapped {}
    set pitches {}
    foreach name $order {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend problems "$name has no pin"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[edge_of $box] ne "bottom"} {
            lappend problems "$name is not on the south edge"
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$west ne ""} {
            if {$x <= $west} {
                lappend swapped "$name west of $previous"
            } else {
                lappend pitches [expr {$x - $west}]
            }
        }
        set west $x
        set previous $name
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [dict exists $listed [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            if {[edge_of [lindex [$bpin getBoxes] 0]] eq "bottom"} {
                lappend problems "[$bterm getName] is on the south edge but not in the file"
            }
        }
    }
    set pitch_range none
    if {[llength $pitches]} {
        set pitch_range [format "%.3f to %.3f um" [um [tcl::mathfunc::min {*}$pitches]] [um [tcl::mathfunc::max {*}$pitches]]]
    }
    result pin_order [expr {[llength $order] && ![llength $swapped] && ![llength $problems]}] \
        "[llength $order] pins of $pin_file, pitch $pitch_range; out of order: [llength $swapped] [lrange $swapped 0 4]; other faults: [llength $problems] [lrange $problems 0 4]"
}

# ---------------------------------------------------------------- pin file

# The pin file in PIN_FILE gives the edge, layer, centre and size of every
# signal pin as the floorplan placed it. A database whose pins were placed
# from a pin order must be checked against one. Positions and sizes must
# match within half a database unit, so the file's rounding is all that
# is allowed.
set compass [dict create bottom south top north left west right east inside inside]
set tolerance 0.5
set table_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : ""}]

if {$table_file eq "" && $property eq "NULL"} {
    puts [format "NOTE  %-13s %s" pin_file "no pin file given, pin positions not checked"]
} else {
    set entries  [dict create]
    set problems {}
    if {$table_file eq ""} {
        lappend problems "no pin file given in PIN_FILE"
    } elseif {[catch {open $table_file} file]} {
        lappend problems "cannot read $table_file"
    } else {
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*(#.*)?$} $line]} continue
            if {[scan $line "%s %s %s %f %f %f %f %s" name edge layer x y width height extra] != 7} {
                lappend problems "unparsed line '$line'"
            } elseif {[dict exists $entries $name]} {
                lappend problems "$name listed twice"
            } else {
                dict set entries $name [list $edge $layer $x $y $width $height]
            }
        }
        close $file
        if {![dict size $entries]} {
            lappend problems "no pins in $table_file"
        }
    }

    set checked 0
    set missing {}
    set off_edge {}
    set off_layer {}
    set moved {}
    set resized {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $entries $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $entries $name] edge layer x y width height
        dict unset entries $name
        incr checked
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            lappend problems "$name has [llength $bpins] pins, one rectangle expected"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set placed_edge  [dict get $compass [edge_of $box]]
        set placed_layer [[$box getTechLayer] getName]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$placed_edge ne $edge} {
            lappend off_edge "$name $placed_edge, file $edge"
        }
        if {$placed_layer ne $layer} {
            lappend off_layer "$name $placed_layer, file $layer"
        }
        if {abs($x * $dbu - $centre_x) > $tolerance || abs($y * $dbu - $centre_y) > $tolerance} {
            lappend moved [format "%s at (%.4f, %.4f), file (%.4f, %.4f)" $name \
                [um $centre_x] [um $centre_y] $x $y]
        }
        if {abs($width * $dbu - [$box getDX]) > $tolerance || abs($height * $dbu - [$box getDY]) > $tolerance} {
            lappend resized [format "%s %.4f x %.4f, file %.4f x %.4f" $name \
                [um [$box getDX]] [um [$box getDY]] $width $height]
        }
    }
    set unknown [dict keys $entries]

    result pin_file [expr {$checked && ![llength $missing] && ![llength $unknown] && ![llength $off_edge] \
                           && ![llength $off_layer] && ![llength $moved] && ![llength $resized] \
                           && ![llength $problems]}] \
        [format "%d pins of %s, tolerance %.4f um; missing from the file: %s; not ports: %s; other edge: %s; other layer: %s; moved: %s; resized: %s; other faults: %s" \
            $checked [expr {$table_file eq "" ? "no file" : $table_file}] [um $tolerance] \
            [concat [llength $missing] [lrange $missing 0 4]] [concat [llength $unknown] [lrange $unknown 0 4]] \
            [concat [llength $off_edge] [lrange $off_edge 0 4]] [concat [llength $off_layer] [lrange $off_layer 0 4]] \
            [concat [llength $moved] [lrange $moved 0 4]] [concat [llength $resized] [lrange $resized 0 4]] \
            [concat [llength $problems] [lrange $problems 0 4]]]
}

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

# A channel is the gap between a macro and the nearest macro or core edge in
# each direction, over the span that both sides share. One wider than the
# limit must hold placed standard cells. Fill, decap, taps and antenna
# diodes do not count, so a routed database reads like a placed one.
proc overlaps {low1 high1 low2 high2} {
    return [expr {$low1 < $high2 && $low2 < $high1}]
}

set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc cells_in {left bottom right top} {
    global cell_boxes
    set count 0
    foreach {x0 y0 x1 y1} $cell_boxes {
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            incr count
        }
    }
    return $count
}

# Each gap is its two edges and the span along them.
set limit [expr {round($target(channel_max_um) * $dbu)}]
set empty {}
set wide 0
set widest 0
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [dict create \
        east  [list [$box xMax] [$core xMax] [$box yMin] [$box yMax]] \
        west  [list [$core xMin] [$box xMin] [$box yMin] [$box yMax]] \
        north [list [$box yMax] [$core yMax] [$box xMin] [$box xMax]] \
        south [list [$core yMin] [$box yMin] [$box xMin] [$box xMax]]]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[overlaps [$box yMin] [$box yMax] [$obox yMin] [$obox yMax]]} {
            set from [expr {max([$box yMin], [$obox yMin])}]
            set to   [expr {min([$box yMax], [$obox yMax])}]
            if {[$obox xMin] >= [$box xMax] && [$obox xMin] < [lindex [dict get $gaps east] 1]} {
                dict set gaps east [list [$box xMax] [$obox xMin] $from $to]
            }
            if {[$obox xMax] <= [$box xMin] && [$obox xMax] > [lindex [dict get $gaps west] 0]} {
                dict set gaps west [list [$obox xMax] [$box xMin] $from $to]
            }
        }
        if {[overlaps [$box xMin] [$box xMax] [$obox xMin] [$obox xMax]]} {
            set from [expr {max([$box xMin], [$obox xMin])}]
            set to   [expr {min([$box xMax], [$obox xMax])}]
            if {[$obox yMin] >= [$box yMax] && [$obox yMin] < [lindex [dict get $gaps north] 1]} {
                dict set gaps north [list [$box yMax] [$obox yMin] $from $to]
            }
            if {[$obox yMax] <= [$box yMin] && [$obox yMax] > [lindex [dict get $gaps south] 0]} {
                dict set gaps south [list [$obox yMax] [$box yMin] $from $to]
            }
        }
    }
    dict for {direction gap} $gaps {
        lassign $gap low high from to
        set width [expr {$high - $low}]
        if {$width <= $limit} {
            set widest [expr {max($widest, $width)}]
            continue
        }
        incr wide
        if {$direction in {east west}} {
            set count [cells_in $low $from $high $to]
        } else {
            set count [cells_in $from $low $to $high]
        }
        if {!$count} {
            lappend empty [format "%s %s %.1f um" [$inst getName] $direction [um $width]]
        }
    }
}
result channels [expr {![llength $empty]}] \
    [format "%d channels over %.1f um, without cells: %s; widest channel within the limit %.1f um" \
        $wide $target(channel_max_um) [concat [llength $empty] $empty] [um $widest]]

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
# to the scan_out port of the same index, through any buffers that repair
# put on the way. A scan_in that reaches a block's scan_in pin passes
# through to that block.
proc buffer_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]]} {
        return NULL
    }
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
        return NULL
    }
    return [lindex $outputs 0]
}

proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block [$inst getName]]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                }
            } else {
                set output [buffer_output $inst]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lengths {}
set broken {}
set passed 0
set stitched [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    while {1} {
        set found {}
        if {$net ne "NULL"} {
            set found [chain_next $net]
        }
        lassign [lindex $found 0] kind item
        if {[llength $found] == 1 && $kind eq "block" && $length == 0} {
            incr passed
            break
        }
        if {[llength $found] == 1 && $kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                lappend broken "scan_in\[$index\] ends on $item"
            }
            lappend lengths $length
            break
        }
        if {[llength $found] != 1 || $kind ne "flop"} {
            lappend broken "scan_in\[$index\] reaches [llength $found] scan pins after $length flops"
            break
        }
        if {[dict exists $stitched [$item getName]]} {
            lappend broken "scan_in\[$index\] meets [$item getName] twice"
            break
        }
        dict set stitched [$item getName] $index
        incr length
        set net [[$item findITerm QN] getNet]
    }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
result chains [expr {$scan_flops > 0 && [llength $lengths] > 0 && ![llength $broken] \
                     && $longest <= $target(chain_max) && [dict size $stitched] == $scan_flops}] \
    "[llength $lengths] chains of $shortest to $longest flops, limit $target(chain_max); $passed passed to blocks; [dict size $stitched] of $scan_flops scan flops stitched; broken: [llength $broken] [lrange $broken 0 4]"

# ---------------------------------------------------------------- verdict

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
