# ============================================================================
# check_place.tcl
# Constraint, macro and supply checks on a placed database
# ============================================================================

source flow/platform.tcl

read_db $out/3_place.odb
read_libraries SS
set_cells_and_parasitics
read_sdc flow/$design.func.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%s  %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# ---------------------------------------------------------------- constraints

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
result constraints [expr {$setup_report eq ""}] \
    [expr {$setup_report eq "" ? "check_setup is clean" : [lrange [split $setup_report "\n"] 0 9]}]

# ---------------------------------------------------------------- macros

set grid [$tech getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend problems "[$inst getName] not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macros [expr {![llength $problems]}] "[llength $macros] macros; [llength $problems] problems [lrange $problems 0 9]"

sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set placement_report [sta::redirect_string_end]
result placement [expr {!$placement_error}] [expr {$placement_error ? $message : "check_placement is clean"}]

# ---------------------------------------------------------------- supplies

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies [expr {![llength $unconnected]}] \
    "supply pins without a grid net: [llength $unconnected] [lrange $unconnected 0 9]"

foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    result grid_$net [expr {!$grid_error}] [expr {$grid_error ? $message : "every instance reaches the $net grid"}]
}

# ---------------------------------------------------------------- verdict

if {$failures} {
    puts "placement check: $failures failed"
    exit 1
}
puts "placement check: passed"
