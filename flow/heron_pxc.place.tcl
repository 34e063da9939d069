# ============================================================================
# heron_pxc.place.tcl
# Top placement with its output registers and their private input logic at
# their pins and the response merge registers at their slices' pins
# ============================================================================

# Every engine and link output leaves from a register, but the timing-driven
# pass weighs a port path no more than any other. In run 52 it left engine
# 0's response registers 340 um east of their pins, and the ready input
# that steers them missed setup by 107.8 ps after the tree. Held at their
# pins through the timing-driven pass (run 54), the same registers took the
# response merge registers with them, 236 ps of wire from their
# multiplexer, and slice 0's response into the merge fell from -124.6 to
# -369.3 ps. The merge registers are therefore held too, each where the
# slice pins of its fan-in cone meet on average, at the slices' edge. Each
# held output register takes with it the cells that feed only its D input
# (three levels at most), so that the ready input steers a multiplexer
# beside the register rather than one beside the data's source (run 59).
#
# This file wraps the second global placement of flow/place.tcl, the one
# with the pins placed, and then runs that script: the registers are held
# through it and freed for repair and legalization. Input registers stay
# free, because the engine request registers launch the hash and broadcast
# along the strip, and held at their pins they missed by 390.2 ps (run 54).
#
# A band below each slice takes no cells. The slice's 1,723 pins stand on
# every M3 and M5 track of its south edge, and in run 68 the repair buffers
# of its outputs (3,360 of them with one load each) and the merge registers
# filled the 10 um below them. Of the 23,949 markers that the detailed
# router reported after its second pass on run 68's global routes, 9,429
# lay in those 10 um and 11,353 in the 40 um below. With the band clear,
# each pin's wire leaves the edge on its own track and turns towards its
# cell inside the band.

set port_register_rows 24
set port_cone_depth    3
set held_registers     {}
set slice_pin_band_um  10.0
set slice_pin_bands    {}
set slice_pin_band_bottom ""

# ---------------------------------------------------------------- netlist walk

proc port_buffer_output {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [llength [$inst getITerms]] > 4} {
        return ""
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return ""
}

# The flop that drives an output port, through its buffer and the inverter
# behind the flop's QN
proc output_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL" && $net ne ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {[port_buffer_output $driver] eq ""} {
            return ""
        }
        set net ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------- rows

# Rows as {y row} from the bottom up
proc rows_by_height {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        lappend rows [list $row_y $row]
    }
    return [lsort -integer -index 0 $rows]
}

# Packs {x inst} items into the given rows (segments of one height may
# stand side by side), each at the free place that lies nearest its wanted
# x and the first row, within window um of that x, and holds them FIRM.
# Each item leaves gap times its own width free after it. Returns {held
# left}.
proc pack_in_rows {items rows window {gap 0}} {
    global held_registers
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [[[lindex $rows 0 1] getSite] getWidth]
    set free  [lmap item $rows {[[lindex $item 1] getBBox] xMin}]
    set first [[[lindex $rows 0 1] getBBox] yMin]

    # Macros with a 2 um margin, which a held register may not overlap
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
                                 [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
        }
    }

    set held 0
    set left 0
    foreach item [lsort -integer -index 0 $items] {
        lassign $item x inst
        set width [[$inst getMaster] getWidth]
        set best  ""
        for {set k 0} {$k < [llength $rows]} {incr k} {
            set row   [lindex $rows $k 1]
            set box   [$row getBBox]
            set start [$box xMin]
            set want  [expr {$start + (($x - $width / 2 - $start) / $site) * $site}]
            set at    [expr {max($want, [lindex $free $k])}]
            if {$want < $start || $at - $want > $window * $dbu || $at + $width > [$box xMax]} continue
            set blocked 0
            foreach macro $macros {
                lassign $macro x0 y0 x1 y1
                if {$at < $x1 && $at + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            set cost [expr {($at - $want) + abs([$box yMin] - $first)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $k $at]
            }
        }
        if {$best eq ""} {
            incr left
            continue
        }
        lassign $best cost k at
        set row [lindex $rows $k 1]
        # The orientation first: set after the location, it moves the
        # cell's box by a row in flipped rows.
        $inst setOrient [$row getOrient]
        $inst setLocation $at [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset free $k [expr {$at + $width + (($width * $gap) / $site) * $site}]
        lappend held_registers $inst
        incr held
    }
    return [list $held $left]
}

# The row segments of the first count heights, taken from the bottom up or
# from a height down
proc row_heights {count {below ""}} {
    set heights {}
    set items   {}
    set ordered [rows_by_height]
    if {$below ne ""} {
        set ordered [lreverse $ordered]
    }
    foreach item $ordered {
        lassign $item row_y row
        if {$below ne "" && [[$row getBBox] yMax] > $below} continue
        if {$row_y ni $heights} {
            if {[llength $heights] == $count} break
            lappend heights $row_y
        }
        lappend items $item
    }
    return $items
}

# The combinational cells that feed only the register's D input, up to
# depth levels back: the multiplexer that the ready input steers, and the
# one before it that picks the skid or the incoming data. In run 59 the
# placer left that second multiplexer about 200 um from the held register,
# beside the registers that feed it, so the ready path crossed that wire
# twice (eng0_rsp_ready to eng0_rsp_data[57]_reg, -256.6 ps at placement).
# A cell joins the cone only when every load of its output lies in the cone.
proc private_input_cone {register depth} {
    set cone  [dict create [$register getName] 1]
    set found {}
    set front {}
    foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend front $iterm
        }
    }
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach load $front {
            set net [$load getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            set driver ""
            set private 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {![dict exists $cone [[$iterm getInst] getName]]} {
                    set private 0
                }
            }
            if {$driver eq "" || !$private || [llength [$net getBTerms]]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} continue
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            dict set cone [$inst getName] 1
            lappend found $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next $iterm
                }
            }
        }
        set front $next
    }
    return $found
}

# ---------------------------------------------------------------- output registers

proc hold_port_registers {} {
    global port_register_rows
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]

    set wanted {}
    set seen   [dict create]
    set cone_cells 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match {[ehd]*} [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found || $y > [$die yMin] + $dbu} continue
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach inst [output_register $net] {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend wanted [list $x $inst]
            foreach cell [private_input_cone $inst $::port_cone_depth] {
                lappend wanted [list $x $cell]
                incr cone_cells
            }
        }
    }
    lassign [pack_in_rows $wanted [row_heights $port_register_rows] 2] held left
    puts "port registers: $held held at their pins with $cone_cells cells of their input cones, $left left to the placer"
}

# ---------------------------------------------------------------- port group gates

# Each port group's reset synchronizer and its copy of the sweep's done
# flag gate that group's valid and ready outputs. They share rst_n and the
# slices' done flags, so the placer drew all three groups to one place
# beside the core's synchronizer, and engine 1's gate crossed 330 um of the
# strip to its pins (-140.2 ps into eng1_rsp_valid, run 66). Each group's
# flops are held at the mean x of its output pins.
proc hold_port_group_gates {} {
    global port_register_rows
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set groups {
        0 {eng0_*}       u_eng0_reset
        1 {eng1_*}       u_eng1_reset
        2 {[hd]2[hd]_*}  u_link_reset
    }

    set wanted {}
    foreach {group pattern synchronizer} $groups {
        set sum_x 0
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found || $y > [$die yMin] + $dbu} continue
            incr sum_x $x
            incr count
        }
        if {!$count} {
            error "port group gates: no south output pin matches $pattern"
        }
        set x [expr {$sum_x / $count}]
        set flops 0
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {[string match "$synchronizer.stage_q\\\[*\\\]_reg" $name]
                || $name eq "g_port_open\[$group\].done_q_reg"} {
                lappend wanted [list $x $inst]
                incr flops
            }
        }
        if {$flops < 2} {
            error "port group gates: $flops flops found for $synchronizer"
        }
    }
    lassign [pack_in_rows $wanted [row_heights $port_register_rows] 40] held left
    puts "port group gates: $held held at their groups' pins, $left left to the placer"
}

# ---------------------------------------------------------------- merge registers

# Each merge register stands at the mean of the four slice pins that feed
# it, in the rows just below the slices' edge. The slices are placed blocks,
# so those pins are fixed before placement. Bit i of port p's merge_data,
# merge_tag and merge_status comes from bit i less p times the field's
# width of each slice's rsp_data, rsp_tag and rsp_status; the first
# register's fan-in cone is traced to check that.
proc hold_merge_registers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set widths {data 64 tag 12 status 2}
    set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]

    set wanted  {}
    set edge    ""
    set checked 0
    foreach inst [$block getInsts] {
        # The database keeps the netlist's escapes in the name.
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^merge_(data|tag|status)\[([0-9]+)\]_reg$} $name -> field index]} continue
        set pin_name "rsp_${field}\[[expr {$index % [dict get $widths $field]}]\]"
        if {!$checked} {
            set cone [lmap pin [get_fanin -to [sta::find_pin $name/D] -flat] {get_full_name $pin}]
            foreach slice $slices {
                if {"[$slice getName]/$pin_name" ni $cone} {
                    error "merge registers: [$slice getName]/$pin_name is not in the cone of [$inst getName]"
                }
            }
            set checked 1
        }
        set sum_x 0
        foreach slice $slices {
            set iterm [$slice findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "merge registers: no pin $pin_name on [$slice getName]"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "merge registers: [$slice getName]/$pin_name has no shape"
            }
            set sum_x [expr {$sum_x + $x}]
            if {$edge eq "" || $y < $edge} {
                set edge $y
            }
        }
        lappend wanted [list [expr {$sum_x / [llength $slices]}] $inst]
    }
    if {![llength $wanted]} {
        error "merge registers: none found"
    }

    # The four slices' pins of one bit lie at one offset in each slice, so
    # every register wants about the same x and they fill one block of rows
    # below the pin band, where the 624 slice response nets meet. Packed
    # tight, that block held most of the detailed router's last markers
    # (runs 72 and 73), so each register leaves three of its widths free
    # after it, for its multiplexers and the nets' tracks.
    global slice_pin_band_bottom
    lassign [pack_in_rows $wanted [row_heights 40 $slice_pin_band_bottom] 40 3] held left
    puts [format "merge registers: %d held below the slices' edge at %.3f um, %d left to the placer" \
              $held [expr {$edge / double($dbu)}] $left]
}

# ---------------------------------------------------------------- slice pin band

# Hard placement blockages under each slice, as wide as the slice, over the
# rows that reach within the band of its south edge. The taps in those rows
# stay, and the blockages stand between them, since a fixed cell under a
# blockage fails the placement check (DPL-0033, seen when run 68's routed
# database was legalized under one blockage a slice). They stay in the
# database, so that every later legalization (the tree, global-route
# repair, ECO) keeps cells out too.
proc block_slice_pin_bands {} {
    global target slice_pin_band_um slice_pin_bands slice_pin_band_bottom
    if {[llength $slice_pin_bands]} {
        return
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($slice_pin_band_um * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }
    set slices 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $target(row_master)} continue
        incr slices
        set box [$inst getBBox]
        set x0  [$box xMin]
        set x1  [$box xMax]
        set y0  [expr {[$box yMin] - $band}]
        set y1  [$box yMin]
        set near {}
        foreach cell $fixed {
            if {[$cell yMax] > $y0 - $band && [$cell yMin] < $y1 && [$cell xMax] > $x0 && [$cell xMin] < $x1} {
                lappend near $cell
            }
        }
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox yMax] <= $y0 || [$rbox yMin] >= $y1} continue
            set from [expr {max($x0, [$rbox xMin])}]
            set to   [expr {min($x1, [$rbox xMax])}]
            if {$from >= $to} continue
            if {$slice_pin_band_bottom eq "" || [$rbox yMin] < $slice_pin_band_bottom} {
                set slice_pin_band_bottom [$rbox yMin]
            }
            # The fixed cells of this row in the span, west to east
            set cuts {}
            foreach cell $near {
                if {[$cell yMin] >= [$rbox yMax] || [$cell yMax] <= [$rbox yMin]} continue
                if {[$cell xMax] <= $from || [$cell xMin] >= $to} continue
                lappend cuts [list [$cell xMin] [$cell xMax]]
            }
            set x $from
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut left right
                if {$left > $x} {
                    lappend slice_pin_bands [odb::dbBlockage_create $block $x [$rbox yMin] $left [$rbox yMax]]
                }
                set x [expr {max($x, $right)}]
            }
            if {$x < $to} {
                lappend slice_pin_bands [odb::dbBlockage_create $block $x [$rbox yMin] $to [$rbox yMax]]
            }
        }
    }
    if {$slices != 4 || ![llength $slice_pin_bands]} {
        error "slice pin band: $slices slices and [llength $slice_pin_bands] blockages, expected 4 slices"
    }
    puts [format "slice pin band: %d blockages in the rows down to %.3f um under %d slices" \
              [llength $slice_pin_bands] [expr {$slice_pin_band_bottom / double($dbu)}] $slices]
}

# ---------------------------------------------------------------- release

proc release_held_registers {} {
    global held_registers
    foreach inst $held_registers {
        $inst setPlacementStatus PLACED
    }
    puts "held registers: [llength $held_registers] freed for repair and legalization"
}

# ---------------------------------------------------------------- the wrap

rename global_placement global_placement_unheld
proc global_placement {args} {
    block_slice_pin_bands
    if {"-skip_io" in $args} {
        return [global_placement_unheld {*}$args]
    }
    hold_port_registers
    hold_port_group_gates
    hold_merge_registers
    set result [global_placement_unheld {*}$args]
    release_held_registers
    return $result
}

source flow/place.tcl
