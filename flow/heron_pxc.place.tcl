# ============================================================================
# heron_pxc.place.tcl
# Port registers held at their pins
# ============================================================================

# Every engine and link output leaves from a register, but the timing-driven
# pass weighs a port path no more than any other. In run 52 it left engine
# 0's response registers 340 um east of their pins, and the ready input
# that steers them missed setup by 107.8 ps. Each register that drives a
# south port is therefore packed into the rows above its pin and held there
# through the timing-driven pass. Input registers stay free, because the
# request registers launch the hash and broadcast along the strip, and held
# at their pins they missed by 390.2 ps (run 54, first placement).

set port_register_rows 24
set held_registers     {}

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

# ---------------------------------------------------------------- hold

proc hold_port_registers {} {
    global port_register_rows held_registers
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]

    set wanted {}
    set seen   [dict create]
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
        }
    }

    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        lappend rows [list $row_y $row]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$port_register_rows - 1}]]
    set site  [[[lindex $rows 0 1] getSite] getWidth]
    set start [lindex [[lindex $rows 0 1] getOrigin] 0]
    set limit [[[lindex $rows 0 1] getBBox] xMax]
    set free  [lrepeat [llength $rows] $start]

    set held 0
    set left 0
    foreach item [lsort -integer -index 0 $wanted] {
        lassign $item x inst
        set width [[$inst getMaster] getWidth]
        set want  [expr {$start + (($x - $width / 2 - $start) / $site) * $site}]
        set placed 0
        for {set k 0} {$k < [llength $rows]} {incr k} {
            set at [expr {max($want, [lindex $free $k])}]
            if {$at - $want > 2 * $dbu || $at + $width > $limit} continue
            set row [lindex $rows $k 1]
            $inst setLocation $at [lindex [$row getOrigin] 1]
            $inst setOrient [$row getOrient]
            $inst setPlacementStatus FIRM
            lset free $k [expr {$at + $width}]
            lappend held_registers $inst
            set placed 1
            break
        }
        if {$placed} { incr held } else { incr left }
    }
    puts "port registers: $held held at their pins, $left left to the placer"
}

# ---------------------------------------------------------------- release

proc release_port_registers {} {
    global held_registers
    foreach inst $held_registers {
        $inst setPlacementStatus PLACED
    }
}
