# ============================================================================
# clock_tree.tcl
# Clock arrival, skew and slew across the slice boundary
# ============================================================================

# Run by sta, one corner a session (SS, TT or FF), on the routed levels. The
# inputs come from the environment, as the Makefile's clock-tree target sets
# them, and SLICE_SDC names the slice constraints that hold the budget.

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts "FAIL  clock_tree             CORNER is $corner, not SS, TT or FF"
    exit 1
}
set name clock_tree_$corner
set out  $::env(OUT)

file mkdir $out

source [file join [file dirname [info script]] flat_load.tcl]

if {!$::clock_tree_built} {
    abandon "PARASITICS is $parasitics, and the placed levels have no clock tree"
}

# ---------------------------------------------------------------- boundary budget

# The budget is what the slice SDC leaves of half the period at its data
# ports. The SDC is read in a safe interpreter in which every command but
# these does nothing, so the number exists in the SDC alone.
set slice_sdc $::env(SLICE_SDC)
if {[catch {open $slice_sdc} channel]} {
    abandon "cannot read $slice_sdc: $channel"
}
set sdc_text [read $channel]
close $channel

set reader [interp create -safe]
$reader eval {
    set periods {}
    set delays  {}

    proc unknown {args} {
        return ""
    }
    proc all_inputs {args} {
        return @inputs
    }
    proc all_outputs {args} {
        return @outputs
    }
    proc create_clock {args} {
        lappend ::periods [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc record_delay {kind arguments} {
        set max [lsearch $arguments -max]
        if {$max >= 0} {
            lappend ::delays $kind [lindex $arguments end] [lindex $arguments [expr {$max + 1}]]
        }
    }
    proc set_input_delay {args} {
        record_delay input $args
    }
    proc set_output_delay {args} {
        record_delay output $args
    }
}
if {[catch {$reader eval $sdc_text} message]} {
    abandon "cannot evaluate $slice_sdc for its budget: $message"
}
set periods [$reader eval {set periods}]
set delays  [$reader eval {set delays}]
interp delete $reader

if {[llength $periods] != 1 || ![string is double -strict [lindex $periods 0]]} {
    abandon "$slice_sdc holds [llength $periods] clock periods ($periods), not one"
}
set period [lindex $periods 0]
set port_delay [dict create]
foreach {kind target value} $delays {
    if {$target in {@inputs @outputs} && [string is double -strict $value]} {
        dict set port_delay $kind $value
    }
}
if {[dict size $port_delay] != 2} {
    abandon "$slice_sdc sets no -max delay on all its inputs and all its outputs"
}
set input_delay  [dict get $port_delay input]
set output_delay [dict get $port_delay output]
set budget [expr {min($period / 2.0 - $input_delay, $period / 2.0 - $output_delay)}]

# ---------------------------------------------------------------- timing

set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# Returns {clock arrival slew} for every clock whose rising edge reaches the
# pin, at the late arrival, in the user's time unit. The clock comes from
# the path's tag, the only place that names it.
set unparsed_tags 0

proc clock_arrivals {pin} {
    global unparsed_tags
    set arrivals [dict create]
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $transition max]])}]
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag  [$path tag]
                if {![regexp {^\d+ \S+ [\^v]max } $tag]} {
                    incr unparsed_tags
                    continue
                }
                if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock (\w+)\)} $tag -> clock edge kind]} {
                    continue
                }
                if {$edge ne "^" || $kind ne "prop"} {
                    continue
                }
                set arrival [sta::time_sta_ui [$path arrival]]
                if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
                    dict set arrivals $clock $arrival
                }
            }
            $paths finish
        }
    }
    set result {}
    dict for {clock arrival} $arrivals {
        lappend result [list $clock $arrival $slew]
    }
    return $result
}

# ---------------------------------------------------------------- register clock pins

proc owner {name} {
    global slices
    set prefix [lindex [split $name /] 0]
    return [expr {$prefix in $slices ? $prefix : "top"}]
}

# Flip-flops, latches and SRAMs are the leaves. Clock gates are counted
# apart, since their clock pins sit higher in the tree.
set registers     [dict create]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_memory] ? "sram" : "flop"}]
    dict set registers [get_full_name $pin] [list $pin $kind [get_full_name $cell]]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set registers [get_full_name $pin] [list $pin latch [get_full_name [get_cells -of_objects $pin]]]
}
dict for {pin_name entry} $registers {
    dict lappend register_pins [lindex $entry 2] $pin_name
}

# The clock pin of a gate is the input that a clock reaches.
set gates {}
foreach cell [concat $top_cells $all_slice_cells] {
    if {[get_property $cell is_clock_gate]} {
        lappend gates [get_full_name $cell]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [clock_arrivals $pin]]} {
                dict set registers [get_full_name $pin] [list $pin gate [get_full_name $cell]]
            }
        }
    }
}

set arrival   [dict create]
set unclocked {}
set pin_file  [open $out/clock_pins_$corner.txt w]
puts $pin_file [format "%-8s %-10s %-6s %10s %8s  %s" clock owner kind arrival_ps slew_ps pin]
dict for {pin_name entry} $registers {
    set clocks [clock_arrivals [lindex $entry 0]]
    if {![llength $clocks]} {
        lappend unclocked $pin_name
    }
    foreach item $clocks {
        lassign $item clock time slew
        dict set arrival $pin_name $clock [list $time $slew]
        puts $pin_file [format "%-8s %-10s %-6s %10.1f %8.1f  %s" \
            $clock [owner $pin_name] [lindex $entry 1] $time $slew $pin_name]
    }
}
close $pin_file

set clocked_gates {}
dict for {pin_name entry} $registers {
    if {[lindex $entry 1] eq "gate"} {
        lappend clocked_gates [lindex $entry 2]
    }
}
foreach gate $gates {
    if {$gate ni $clocked_gates} {
        lappend unclocked "$gate (clock gate)"
    }
}

# ---------------------------------------------------------------- boundary registers

# A top register faces a slice when its output reaches a slice input pin, or
# its data input is reached from a slice output pin, through buffers only.
# The kit's flip-flops have an inverted output alone, so synthesis puts an
# inverter behind most of them, and inverters are followed like buffers.
proc net_pins {pin} {
    set pins {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        lappend pins [$connected next]
    }
    $connected finish
    return $pins
}

proc buffer_pin {pin direction} {
    set cell [$pin instance]
    if {$cell eq "NULL" || ![$pin is_leaf]
            || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return NULL
    }
    return [lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0]
}

# A pin held constant, such as a scan enable under case analysis, has no
# arrival and is not followed.
proc timed {pin} {
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            set found [$paths has_next]
            $paths finish
            if {$found} {
                return 1
            }
        }
    }
    return 0
}

# A net carries a clock when its driver, a leaf or a port, has one.
proc carries_clock {pin} {
    foreach other [net_pins $pin] {
        if {[$other is_driver] && [llength [clock_arrivals $other]]} {
            return 1
        }
    }
    return 0
}

# Registers that drive the net of pin, back through buffers.
proc drivers {pin} {
    global register_pins
    set found {}
    foreach other [net_pins $pin] {
        if {![$other is_leaf] || ![$other is_driver]} {
            continue
        }
        set cell_name [get_full_name [$other instance]]
        if {[dict exists $register_pins $cell_name]} {
            lappend found $cell_name
        } elseif {[set input [buffer_pin $other input]] ne "NULL"} {
            lappend found {*}[drivers $input]
        }
    }
    return $found
}

# Registers whose data inputs the net of pin reaches, on through buffers.
proc loads {pin} {
    global register_pins registers
    set found {}
    foreach other [net_pins $pin] {
        if {![$other is_leaf] || ![$other is_load] || ![timed $other]} {
            continue
        }
        set cell_name [get_full_name [$other instance]]
        if {[dict exists $register_pins $cell_name]} {
            if {![dict exists $registers [get_full_name $other]]} {
                lappend found $cell_name
            }
        } elseif {[set output [buffer_pin $other output]] ne "NULL"} {
            lappend found {*}[loads $output]
        }
    }
    return $found
}

set facing      [dict create]
set facing_all  [dict create]
set crossing    [dict create]
set slice_clock [dict create]
foreach slice $slices {
    dict set facing $slice {}
    dict set crossing $slice {}
    dict set slice_clock $slice 0
    foreach pin [get_pins $slice/*] {
        if {[carries_clock $pin]} {
            dict incr slice_clock $slice
            continue
        }
        dict lappend crossing $slice $pin
        foreach cell_name [concat [drivers $pin] [loads $pin]] {
            if {[owner $cell_name] eq "top"} {
                dict lappend facing $slice $cell_name
                dict set facing_all $cell_name 1
            }
        }
    }
    dict set facing $slice [lsort -unique [dict get $facing $slice]]
}

# The register pairs across the boundary are the launch and capture
# registers of the worst setup path to each endpoint through a slice pin.
# Logic may stand between them, so the slice's port registers are found
# here too.
set pairs [dict create]
foreach slice $slices {
    dict set pairs $slice {}
    foreach end [find_timing_paths -path_delay max -through [dict get $crossing $slice] \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set start_cell [get_full_name [[[[$end path] start_path] pin] instance]]
        set end_cell   [get_full_name [[$end pin] instance]]
        if {![dict exists $register_pins $start_cell] || ![dict exists $register_pins $end_cell]} {
            continue
        }
        if {[owner $start_cell] eq "top" && [owner $end_cell] eq $slice} {
            dict lappend pairs $slice [list $start_cell $end_cell]
        } elseif {[owner $start_cell] eq $slice && [owner $end_cell] eq "top"} {
            dict lappend pairs $slice [list $end_cell $start_cell]
        }
    }
}

# ---------------------------------------------------------------- figures

proc cell_arrival {cell_name clock} {
    global register_pins arrival
    foreach pin_name [dict get $register_pins $cell_name] {
        if {[dict exists $arrival $pin_name $clock]} {
            return [lindex [dict get $arrival $pin_name $clock] 0]
        }
    }
    return {}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# Clock pins by clock, owner and kind. The facing registers form a group of
# their own beside the top's.
set clocks {}
set groups [dict create]
dict for {pin_name by_clock} $arrival {
    lassign [dict get $registers $pin_name] pin kind cell_name
    set place [owner $pin_name]
    dict for {clock figures} $by_clock {
        lappend clocks $clock
        dict lappend groups [list $clock $place] $kind $figures
        if {[dict exists $facing_all $cell_name]} {
            dict lappend groups [list $clock "top facing"] $kind $figures
        }
    }
}
set clocks [lsort -unique $clocks]

proc group_figures {key kinds} {
    global groups
    set count [dict create flop 0 latch 0 sram 0 gate 0]
    set times {}
    set slew  0.0
    if {[dict exists $groups $key]} {
        foreach {kind figures} [dict get $groups $key] {
            if {$kind in $kinds} {
                dict incr count $kind
                lappend times [lindex $figures 0]
                set slew [expr {max($slew, [lindex $figures 1])}]
            }
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [list $count {*}[statistics $times] $slew]
}

puts ""
puts "clock tree at $corner: $top_design with $slice_design linked as [join $slices {, }];\
    extracted parasitics; propagated clocks; late arrival of each rising edge"
puts "Leaves are flip-flop, latch and SRAM clock pins. Clock gates are listed apart."
puts ""
set row "%-8s %-11s %6s %6s %7s %5s %11s %9s %9s %8s %8s"
puts [format $row clock group leaves flops latches srams earliest_ps latest_ps mean_ps skew_ps slew_ps]
set leaf_mean [dict create]
foreach clock $clocks {
    foreach place [list top "top facing" {*}$slices] {
        set figures [group_figures [list $clock $place] {flop latch sram}]
        if {$figures eq {}} {
            continue
        }
        lassign $figures count earliest latest mean slew
        dict set leaf_mean [list $clock $place] $mean
        puts [format $row $clock $place [expr {[dict get $count flop] + [dict get $count latch] + [dict get $count sram]}] \
            [dict get $count flop] [dict get $count latch] [dict get $count sram] [format %.1f $earliest] \
            [format %.1f $latest] [format %.1f $mean] [format %.1f [expr {$latest - $earliest}]] [format %.1f $slew]]
    }
}

puts ""
set row "%-8s %-11s %6s %11s %9s %9s %8s %8s"
puts [format $row clock group gates earliest_ps latest_ps mean_ps skew_ps slew_ps]
foreach clock $clocks {
    foreach place [list top {*}$slices] {
        set figures [group_figures [list $clock $place] gate]
        if {$figures eq {}} {
            continue
        }
        lassign $figures count earliest latest mean slew
        puts [format $row $clock $place [dict get $count gate] [format %.1f $earliest] [format %.1f $latest] \
            [format %.1f $mean] [format %.1f [expr {$latest - $earliest}]] [format %.1f $slew]]
    }
}

# ---------------------------------------------------------------- boundary skew

# The skew is the copy's leaf mean less the mean of every facing top
# register, so a positive figure means that the slice clocks late. Beside
# it stand the copy's own facing registers, the top and slice ends of its
# boundary paths, and the pair of ends whose arrivals differ most.
puts ""
puts "boundary budget [format %.1f $budget] ps from $slice_sdc\
    (period $period, -max input delay $input_delay, -max output delay $output_delay)"
set pair_file [open $out/boundary_pairs_$corner.txt w]
puts $pair_file [format "%-8s %-9s %9s %9s %9s  %s" clock slice top_ps slice_ps diff_ps "top register, slice register"]
set row "%-8s %-9s %6s %9s %8s %8s %6s %9s %12s %8s %8s  %s"
puts [format $row clock slice facing facing_ps top_ends top_ps ports ports_ps leaf_mean_ps skew_ps pair_ps \
    "worst pair, top and slice"]
set boundary {}
foreach slice $slices {
    foreach clock $clocks {
        if {![dict exists $leaf_mean [list $clock $slice]] || ![dict exists $leaf_mean [list $clock "top facing"]]} {
            continue
        }
        set skew [expr {[dict get $leaf_mean [list $clock $slice]] - [dict get $leaf_mean [list $clock "top facing"]]}]

        set own {}
        foreach cell_name [dict get $facing $slice] {
            lappend own {*}[cell_arrival $cell_name $clock]
        }
        set ports [dict create]
        set ends  [dict create]

        set worst {}
        set worst_pair "no register pair"
        foreach pair [dict get $pairs $slice] {
            lassign $pair top_end slice_end
            set top_time   [cell_arrival $top_end $clock]
            set slice_time [cell_arrival $slice_end $clock]
            if {$top_time eq {} || $slice_time eq {}} {
                continue
            }
            dict set ends $top_end $top_time
            dict set ports $slice_end $slice_time
            set difference [expr {$slice_time - $top_time}]
            puts $pair_file [format "%-8s %-9s %9.1f %9.1f %9.1f  %s, %s" \
                $clock $slice $top_time $slice_time $difference $top_end $slice_end]
            if {$worst eq {} || abs($difference) > abs($worst)} {
                set worst $difference
                set worst_pair "$top_end, $slice_end"
            }
        }

        set own_mean  [expr {[llength $own] ? [format %.1f [lindex [statistics $own] 2]] : "--"}]
        set end_mean  [expr {[dict size $ends] ? [format %.1f [lindex [statistics [dict values $ends]] 2]] : "--"}]
        set port_mean [expr {[dict size $ports] ? [format %.1f [lindex [statistics [dict values $ports]] 2]] : "--"}]
        puts [format $row $clock $slice [llength $own] $own_mean [dict size $ends] $end_mean \
            [dict size $ports] $port_mean \
            [format %.1f [dict get $leaf_mean [list $clock $slice]]] [format %.1f $skew] \
            [expr {$worst eq {} ? "--" : [format %.1f $worst]}] $worst_pair]
        lappend boundary [list $slice $clock $skew [llength $own]]
    }
}
close $pair_file

# ---------------------------------------------------------------- results

puts ""
result "clock pins" [expr {![llength $unclocked] && !$unparsed_tags}] \
    "clocked: [dict size $arrival], [llength $gates] of them clock gates; unparsed path tags: $unparsed_tags;\
    without a clock: [concat [llength $unclocked] [lrange $unclocked 0 9]]"
foreach slice $slices {
    set judged [lsearch -all -inline -index 0 $boundary $slice]
    if {![llength $judged]} {
        result "boundary $slice" 0 "no clock reaches both its leaves and a facing top register"
    }
    foreach item $judged {
        lassign $item slice clock skew own_count
        result "boundary $slice $clock" [expr {$own_count > 0 && abs($skew) <= $budget}] \
            "[format %.1f $skew] ps against [format %.1f $budget] ps; clock pins: [dict get $slice_clock $slice];\
            facing top registers: $own_count"
    }
}

if {$failures} {
    puts "$name: $failures failed"
    exit 1
}
puts "$name: passed"
