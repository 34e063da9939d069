# ============================================================================
# flat_timing.tcl
# Flat timing of the top across its slice boundary
# ============================================================================

# Run by sta, one corner a session: setup at SS, hold at FF. The inputs come
# from the environment, as the Makefile's flat-timing target sets them.

set corner    $::env(CORNER)
set check     [dict get {SS setup FF hold} $corner]
set side      [dict get {setup max hold min} $check]
set name      flat_${check}_$corner
set out       $::env(OUT)

file mkdir $out

source [file join [file dirname [info script]] flat_load.tcl]

set slice_outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend slice_outputs $pin
        }
    }
}

# ---------------------------------------------------------------- path groups

# A group's slack is its worst path. Its negative total counts each endpoint
# once, at its worst path within the group.
proc group_paths {label args} {
    global side out check
    set worst [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        return [list $label 0 {} {} {} {}]
    }
    # Path objects live only until the next search, so take what is needed now.
    set worst [lindex $worst 0]
    set worst_slack [$worst slack]
    set worst_path  "[get_full_name [[[$worst path] start_path] pin]] -> [get_full_name [$worst pin]]"

    set endpoints [dict create]
    foreach end [find_timing_paths -path_delay $side {*}$args -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
    }
    set total 0.0
    foreach slack [dict values $endpoints] {
        set total [expr {$total + $slack}]
    }

    set file [string map {" " _} $label]
    report_checks -path_delay $side {*}$args -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
        > $out/${check}_$file.rpt

    return [list $label 1 $worst_slack $total [dict size $endpoints] $worst_path]
}

set top_points [concat $top_cells [all_inputs] [all_outputs]]

set groups {}
lappend groups [group_paths "top to slice" -from $top_points -to $all_slice_cells]
lappend groups [group_paths "slice to top" -from $all_slice_cells -to $top_points]
lappend groups [group_paths "slice to slice" -from $all_slice_cells -through $slice_outputs \
    -to $all_slice_cells]
lappend groups [group_paths "inside top" -from $top_points -to $top_points]
dict for {slice cells} $slice_cells {
    lappend groups [group_paths "inside $slice" -from $cells -to $cells]
}

# ---------------------------------------------------------------- results

set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set source [expr {$parasitics eq "extracted" ? "extracted parasitics of the routed levels" \
    : "parasitics estimated from placement, no routing yet"}]
puts "$check at $corner: $top_design with $slice_design linked as [join $slices {, }]; $source; $clocks"
puts [format "%-22s %10s %12s %9s  %s" group wns_ps tns_ps failing "worst path"]
foreach group $groups {
    lassign $group label found slack total failing path
    if {!$found} {
        puts [format "%-22s %10s %12s %9s  %s" $label -- -- 0 "no path"]
    } else {
        puts [format "%-22s %10s %12s %9d  %s" $label [ps $slack] [ps $total] $failing $path]
    }
}
puts [format "%-22s %10s %12s" flat [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]]

foreach group $groups {
    lassign $group label found slack total failing path
    # No path across the boundary means that the levels were not joined.
    if {$label in {"top to slice" "slice to top"}} {
        set passed [expr {$found && $slack >= 0}]
    } else {
        set passed [expr {!$found || $slack >= 0}]
    }
    set detail [expr {$found ? "wns [ps $slack] ps, tns [ps $total] ps, $failing failing endpoints" : "no path"}]
    result "$check $label" $passed $detail
}

if {$failures} {
    puts "$name: $failures failed"
    exit 1
}
puts "$name: passed"
