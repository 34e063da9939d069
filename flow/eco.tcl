# ============================================================================
# eco.tcl
# Threshold-flavor swaps on the routed database
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/6_split.odb
read_corner_libraries {SS FF}
set_cells_and_parasitics
set ::clock_tree_built 1

# ---------------------------------------------------------------- parasitics

# Extraction rewrites the wires of this session's database in the order of
# their RC trees and drops the router's patches, so this database is never
# written. The swaps are made again on a fresh copy of the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/6_route.spef
}

# The SDC finds the register at the mean clock arrival, from which the port
# budgets count, on the wires it sees, so it is read on the extracted ones,
# as the final stage and sign-off read it. Read before extraction, it put
# that register 11.4 ps early in run 41, and the stage then judged a port
# path that sign-off missed by 0.8 ps to be met, and a hold miss of 2.7 ps
# at a scan input to be 14.0 ps.
read_sdc flow/$design.func.sdc

# ---------------------------------------------------------------- margins

# Setup closes to 5 ps at SS, and port paths to 0 ps. Hold closes to the
# level's own margin at either corner. Flat timing reads hold inside a slice
# 4 to 6 ps worse than the slice alone, so the slice keeps 6 ps. A swap may
# not take the worst hold slack below that margin, nor below its value
# before the swap where that is already less.
set setup_margin_ps 5.0
set port_skew_ps    46.0
set hold_floor_ps   [dict get {heron_slice 6.0 heron_pxc 5.0} $design]
set swap_limit      $target(eco_swap_limit)

# ---------------------------------------------------------------- figures

proc setup_slack {} {
    return [sta::worst_slack -max -corner SS]
}

proc hold_slack {} {
    return [sta::worst_slack -min]
}

# Pins over the slew limit at one corner, as {pin slew} pairs
proc slew_misses {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -max_count 10000
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend misses $pin $slew
        }
    }
    return $misses
}

proc worst_slew {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -max_count 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+} $text -> slew]} {
        error "no slew row in the report at $corner"
    }
    return $slew
}

proc load_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

proc report_figures {label} {
    puts [format "%-7s setup SS %7.2f ps  TNS %8.2f ps  hold %6.2f ps  slew SS %6.1f ps  FF %6.1f ps" \
              $label [setup_slack] [sta::total_negative_slack -corner SS -max] [hold_slack] \
              [worst_slew SS] [worst_slew FF]]
}

fconfigure stdout -buffering line
report_figures before

# ---------------------------------------------------------------- cells kept

# Clock cells and gates set the skew, and registers stay RVT.
proc is_kept {cell} {
    if {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
        return 1
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells on port paths would change the views, so only the slew repair and
# the port paths themselves may take them.
set port_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] \
                     [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
puts "cells on port paths: [dict size $port_cells]"

# ---------------------------------------------------------------- swaps

proc faster_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavor]} {
        return ""
    }
    set master $base[dict get {R L L SL} $flavor]
    if {[get_lib_cells -quiet */$master] eq ""} {
        return ""
    }
    return $master
}

# Swaps one cell one flavor faster, and takes the swap back if hold falls
# below its floor.
set swaps {}
proc try_swap {cell reason} {
    global swaps hold_floor_ps
    set from [get_property $cell ref_name]
    set to   [faster_master $from]
    if {$to eq ""} {
        return 0
    }
    set name [get_full_name $cell]
    set hold_before [hold_slack]
    replace_cell $cell $to
    set hold_after [hold_slack]
    if {$hold_after < min($hold_before, $hold_floor_ps)} {
        replace_cell $cell $from
        puts [format "  left   %-28s %s, hold would fall to %.2f ps" $name $from $hold_after]
        return 0
    }
    lappend swaps [list $cell $from $to]
    puts [format "  swap   %-28s %-24s -> %-24s %s" $name $from $to $reason]
    return 1
}

proc undo_swap {} {
    global swaps
    lassign [lindex $swaps end] cell from
    replace_cell $cell $from
    set swaps [lrange $swaps 0 end-1]
    puts "         no gain, taken back"
}

# ---------------------------------------------------------------- slew

# A driver of a net over the limit goes one flavor faster at a time, while
# that lowers the net's worst slew.
set slew_nets [dict create]
foreach corner {SS FF} {
    foreach {pin_name slew} [slew_misses $corner] {
        set net [get_nets -of_objects [sta::find_pin $pin_name]]
        dict set slew_nets [get_full_name $net] $net
    }
}
dict for {net_name net} $slew_nets {
    if {[llength $swaps] >= $swap_limit} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        puts "slew: $net_name is driven by a port and is left"
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {[is_kept $cell]} {
        puts "slew: $net_name is driven by [get_full_name $cell], a clock or sequential cell, and is left"
        continue
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
        puts "slew: [get_full_name $cell] drives $net_name and lies on a port path"
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    while 1 {
        set before [load_slew $loads]
        if {![try_swap $cell "slew of $net_name"]} break
        set after [load_slew $loads]
        puts [format "         worst load slew %.1f ps -> %.1f ps" $before $after]
        if {$after >= $before} {
            undo_swap
            break
        }
    }
}

# ---------------------------------------------------------------- setup

# The worst path first. Its cells are tried in order of their stage delay,
# and the first swap that improves its endpoint without taking the worst
# slack lower is kept before the paths are found again. An endpoint that no
# swap improves is left as it is. A port path is taken only while it
# misses, and cells shared with port paths only for such a path, so that
# the views stay as they are where they can.
set tried   [dict create]
set settled [dict create]
while {[llength $swaps] < $swap_limit} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -corner SS -sort_by_slack -group_path_count 100 \
                           -endpoint_path_count 1 -slack_max $setup_margin_ps] {
        set port_path [expr {[get_property [get_property $candidate startpoint] is_port]
                             || [get_property [get_property $candidate endpoint] is_port]}]
        if {[dict exists $settled [get_full_name [get_property $candidate endpoint]]]} continue
        if {!$port_path || [get_property $candidate slack] < 0} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set slack_before [get_property $path slack]
    set worst_before [setup_slack]

    set stages {}
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [get_property $point arrival]
        } elseif {$input_arrival ne ""} {
            lappend stages [list [get_cells -of_objects $pin] [expr {[get_property $point arrival] - $input_arrival}]]
        }
    }

    set swapped 0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
        set cell [lindex $stage 0]
        set key  [get_full_name $cell]/[get_property $cell ref_name]
        if {[dict exists $tried $key] || [is_kept $cell]} continue
        if {!$port_path && [dict exists $port_cells [get_full_name $cell]]} continue
        dict set tried $key 1
        if {![try_swap $cell "setup to [get_full_name $endpoint]"]} continue
        set slack_after [get_property $endpoint slack_max]
        if {$slack_after <= $slack_before || [setup_slack] < min($worst_before, $slack_before)} {
            undo_swap
            continue
        }
        puts [format "         endpoint slack %.2f ps -> %.2f ps" $slack_before $slack_after]
        set swapped 1
        break
    }
    if {!$swapped} {
        puts [format "setup: no swap improves %s at %.2f ps" [get_full_name $endpoint] $slack_before]
        dict set settled [get_full_name $endpoint] 1
    }
}

# ---------------------------------------------------------------- hold

# A hold miss makes cells of its path one flavor slower, the cell with the
# largest stage delay first, since the same step adds most there. A swap
# stays when it raises the endpoint's hold slack and leaves the worst setup
# slack at SS at its margin, or where it was if that is less. Port paths are
# taken too: run 41's one miss was a scan input.
proc slower_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> base flavor]} {
        return ""
    }
    set master $base[dict get {L R SL L} $flavor]
    if {[get_lib_cells -quiet */$master] eq ""} {
        return ""
    }
    return $master
}

# The misses and their paths are read from report_checks. A slack under
# the floor but above zero is reported as MET, and is a miss here too (run
# 53 ended its ECO stage at +0.49 ps of hold with no swap tried). A first version
# of this step read each hold path's points from find_timing_paths, and its
# run ended in a crash of OpenROAD (signal 11 in sta::PathExpanded::expand,
# from a path's property).
proc hold_misses {} {
    sta::redirect_string_begin
    report_checks -path_delay min -format end -group_path_count 100 -slack_max $::hold_floor_ps
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
            lappend misses $pin $slack
        }
    }
    return $misses
}

# Cells of the worst hold path to one endpoint, as {cell stage_delay} pairs
proc hold_stages {pin_name} {
    sta::redirect_string_begin
    report_checks -path_delay min -to [sta::find_pin $pin_name]
    set text [sta::redirect_string_end]
    set stages {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+) \((\S+)\)$} $line -> delay pin cell_type]} {
            set pin [sta::find_pin $pin]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            lappend stages [list [get_cells -of_objects $pin] $delay]
        }
    }
    return $stages
}

set hold_settled [dict create]
while {[llength $swaps] < $swap_limit} {
    set pin_name ""
    foreach {candidate slack} [hold_misses] {
        if {![dict exists $hold_settled $candidate]} {
            set pin_name $candidate
            set slack_before $slack
            break
        }
    }
    if {$pin_name eq ""} break
    set endpoint [sta::find_pin $pin_name]

    set swapped 0
    foreach stage [lsort -real -decreasing -index 1 [hold_stages $pin_name]] {
        set cell [lindex $stage 0]
        if {[is_kept $cell]} continue
        set from [get_property $cell ref_name]
        set to   [slower_master $from]
        if {$to eq ""} continue
        set setup_before [setup_slack]
        replace_cell $cell $to
        set slack_after [get_property $endpoint slack_min]
        if {$slack_after <= $slack_before || [setup_slack] < min($setup_before, $setup_margin_ps)} {
            replace_cell $cell $from
            continue
        }
        lappend swaps [list $cell $from $to]
        puts [format "  swap   %-28s %-24s -> %-24s hold to %s" [get_full_name $cell] $from $to $pin_name]
        puts [format "         endpoint hold slack %.2f ps -> %.2f ps" $slack_before $slack_after]
        set swapped 1
        break
    }
    if {!$swapped} {
        puts [format "hold: no swap improves %s at %.2f ps" $pin_name $slack_before]
        dict set hold_settled $pin_name 1
    }
}

# ---------------------------------------------------------------- port register clocks

# Sign-off holds every port register within 50 ps of the mean clock arrival,
# which the tree stage places them in on its wire estimate. Routed, run 50's
# slice had 37 of them up to 54.0 ps late at SS, all on four leaf nets under
# one buffer. The buffer above the latest port register, then its leaf
# buffer, goes one flavor faster while that brings the worst port register
# nearer the mean, until all stand within the stage's own window. Arrivals
# are taken as sign-off takes them, midway between early and late. The
# step comes last, since path reports after it crashed the setup step.
proc port_clock_offsets {} {
    global port_cells
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set sums [dict create]
    dict for {pin corners} $latencies {
        dict for {corner time} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    set count [dict size $latencies]
    set offsets {}
    dict for {pin corners} $latencies {
        if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
        set offset 0.0
        dict for {corner time} $corners {
            set here [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
            if {abs($here) > abs($offset)} {
                set offset $here
            }
        }
        lappend offsets [list $pin [expr {abs($offset)}] $offset]
    }
    return [lsort -real -decreasing -index 1 $offsets]
}

# Worst setup slack of port paths and of the rest, which close to
# different margins. A faster clock on port registers mostly costs their
# input paths, which may close to 0 ps. Where the paths read are all port
# paths, the last one bounds the rest.
proc setup_by_kind {} {
    set port_worst ""
    set core_worst ""
    set last 0.0
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 -sort_by_slack] {
        set slack [get_property $path slack]
        set last $slack
        if {[get_property [get_property $path startpoint] is_port]
            || [get_property [get_property $path endpoint] is_port]} {
            if {$port_worst eq ""} {
                set port_worst $slack
            }
        } elseif {$core_worst eq ""} {
            set core_worst $slack
        }
    }
    foreach name {port_worst core_worst} {
        if {[set $name] eq ""} {
            set $name $last
        }
    }
    return [list $port_worst $core_worst]
}

proc clock_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

set tried_clock [dict create]
while {[llength $swaps] < $swap_limit} {
    set offsets [port_clock_offsets]
    lassign [lindex $offsets 0] pin worst offset
    if {$worst <= $port_skew_ps} {
        puts [format "port clocks: worst port register %s at %+.1f ps" [get_full_name $pin] $offset]
        break
    }
    if {$offset < 0} {
        puts [format "port clocks: %s is %.1f ps early, which no faster cell mends" [get_full_name $pin] $offset]
        break
    }
    set leaf   [clock_driver $pin]
    set parent [expr {$leaf eq "" ? "" : [clock_driver [get_pins [get_full_name $leaf]/A]]}]
    set swapped 0
    foreach cell [list $parent $leaf] {
        if {$cell eq "" || [dict exists $tried_clock [get_full_name $cell]]} continue
        dict set tried_clock [get_full_name $cell] 1
        lassign [setup_by_kind] port_setup core_setup

        # The tree stage keeps its clock cells as built.
        set inst [sta::sta_to_db_inst $cell]
        $inst setDoNotTouch 0
        set kept [try_swap $cell [format "clock of %s at %+.1f ps" [get_full_name $pin] $offset]]
        if {$kept} {
            set after [lindex [port_clock_offsets] 0 1]
            lassign [setup_by_kind] port_after core_after
            if {$after >= $worst || $port_after < min($port_setup, 0.0)
                || $core_after < min($core_setup, $setup_margin_ps)} {
                undo_swap
                set kept 0
            }
        }
        $inst setDoNotTouch 1
        if {!$kept} continue
        puts [format "         worst port register %.1f ps -> %.1f ps from the mean" $worst $after]
        set swapped 1
        break
    }
    if {!$swapped} {
        puts [format "port clocks: no swap brings %s nearer than %+.1f ps" [get_full_name $pin] $offset]
        break
    }
}

report_figures after
report_stage 7_eco

# ---------------------------------------------------------------- swap summary

# A cell swapped twice is written once, with its last master.
set masters [dict create]
set steps [dict create]
foreach swap $swaps {
    lassign $swap cell from to
    dict set masters [[sta::sta_to_db_inst $cell] getName] $to
    dict incr steps "[regsub {^.*_ASAP7_75t_} $from {}] to [regsub {^.*_ASAP7_75t_} $to {}]"
}
puts "swaps: [llength $swaps] on [dict size $masters] cells ([join [lmap {step count} $steps {format "%d %s" $count $step}] {, }])"

set file [open $out/reports/7_eco_swaps.txt w]
foreach swap $swaps {
    lassign $swap cell from to
    puts $file [format "%-32s %-26s %s" [get_full_name $cell] $from $to]
}
close $file

# ---------------------------------------------------------------- write

# The fresh copy takes the final master of each swapped cell.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/6_split.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $masters {
    set inst [$routed_block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [$routed findMaster $master]]} {
        error "swap of $name to $master failed"
    }
    $inst setDoNotTouch $kept
}
odb::write_db $routed $out/7_eco.odb
