# ============================================================================
# split.tcl
# Net splits for load slew on the routed database
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/6_route.odb
read_corner_libraries {SS FF}
set_cells_and_parasitics
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- settings

set split_buffer BUFx12f_ASAP7_75t_R
set near_buffer  BUFx4f_ASAP7_75t_R
set route_args   [list -output_drc $out/reports/6_split_drc.rpt -droute_end_iter 64 -verbose 1]
set route_rounds 5
set requested    {}

# Hold misses under the level's floor that the ECO stage's flavor swaps
# cannot mend get a buffer beside their register (hold splits below).
set hold_buffer     BUFx2_ASAP7_75t_R
set hold_floor_ps   [dict get {heron_slice 6.0 heron_pxc 5.0} $design]
set hold_split_limit 10

# A case file named by SPLIT_CASE may change these settings. Nets that it
# names are split whatever their slew, and one that cannot be split stops
# the stage.
if {[info exists ::env(SPLIT_CASE)]} {
    source $::env(SPLIT_CASE)
}

# ---------------------------------------------------------------- parasitics

# Extraction rewrites the wires of its session's database and drops the
# router's patches, and this session's database is routed again and written.
# The routed database is therefore extracted by a second OpenROAD process,
# which reads commands from its input and exits with 1 on an error.
set route_spef $out/6_split_route.spef
file delete $route_spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) >@ stdout 2>@ stderr << [format {
    if {[catch {
        read_db %s
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file %s
        write_spef %s
    } message]} {
        puts "extraction failed: $message"
        exit 1
    }
} $out/6_route.odb $platform/rcx_patterns.rules $route_spef]
foreach corner {SS FF} {
    read_spef -corner $corner $route_spef
}

# The SDC finds the register at the mean clock arrival, from which the port
# budgets count, on the wires that it sees, so it is read on the extracted
# ones, as the ECO stage and sign-off read it.
read_sdc flow/$design.func.sdc

# ---------------------------------------------------------------- figures

# Rows of the slew report at one corner, as {pin limit slew}
proc slew_rows {corner args} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner {*}$args
    set text [sta::redirect_string_end]
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin limit slew]} {
            lappend rows [list $pin $limit $slew]
        }
    }
    return $rows
}

proc worst_slew {corner} {
    set rows [slew_rows $corner -max_count 1]
    if {![llength $rows]} {
        error "no slew row in the report at $corner"
    }
    return [lindex $rows 0 2]
}

puts [format "routed  setup SS %7.2f ps  TNS %8.2f ps  hold %6.2f ps  slew SS %6.1f ps  FF %6.1f ps" \
          [sta::worst_slack -max -corner SS] [sta::total_negative_slack -corner SS -max] \
          [sta::worst_slack -min] [worst_slew SS] [worst_slew FF]]

# ---------------------------------------------------------------- nets over the limit

# Loads are judged against the slew limit less the level's repair margin,
# so that a split net keeps the same room as repaired ones.
set limit_ps [lindex [slew_rows SS -max_count 1] 0 1]
set aim_ps   [expr {$limit_ps * (1.0 - $target(slew_margin_pct) / 100.0)}]
set_max_transition $aim_ps [current_design]
puts [format "split: loads over %.1f ps (limit %.1f ps less %d%%)" $aim_ps $limit_ps $target(slew_margin_pct)]

set worst [dict create]
foreach corner {SS FF} {
    foreach row [slew_rows $corner -violators -max_count 100000] {
        lassign $row name limit slew
        if {[string first / $name] < 0} {
            puts [format "split: port %s at %.1f ps (%s) has no cell load to move" $name $slew $corner]
            continue
        }
        set net_name [get_full_name [get_nets -of_objects [sta::find_pin $name]]]
        if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
            dict set worst $net_name $slew
        }
    }
}
foreach net_name $requested {
    if {[get_nets -quiet $net_name] eq ""} {
        error "split: no net $net_name in the design"
    }
    if {![dict exists $worst $net_name]} {
        dict set worst $net_name 0.0
    }
}

# ---------------------------------------------------------------- load groups

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two groups of {pin x y} loads by location (k-means, seeded with the
# loads nearest to and farthest from the driver), the near group first
proc load_groups {origin loads} {
    set ranked [lsort -real -index 1 [lmap load $loads {list $load [distance $origin [lrange $load 1 2]]}]]
    set centres [list [lrange [lindex $ranked 0 0] 1 2] [lrange [lindex $ranked end 0] 1 2]]
    set groups {}
    for {set round 0} {$round < 100} {incr round} {
        set next [list {} {}]
        foreach load $loads {
            set point [lrange $load 1 2]
            set side [expr {[distance $point [lindex $centres 1]] < [distance $point [lindex $centres 0]]}]
            lset next $side end+1 $load
        }
        if {$next eq $groups || ![llength [lindex $next 0]] || ![llength [lindex $next 1]]} break
        set groups $next
        set centres [lmap group $groups {centre $group}]
    }
    if {[distance $origin [lindex $centres 0]] > [distance $origin [lindex $centres 1]]} {
        set groups [lreverse $groups]
    }
    return $groups
}

proc leave {net_name reason} {
    global requested
    if {$net_name in $requested} {
        error "split: $net_name cannot be split, $reason"
    }
    puts "split: $net_name is left, $reason"
}

# ---------------------------------------------------------------- plan

set splits {}
foreach {net_name slew} [lsort -stride 2 -index 1 -real -decreasing $worst] {
    if {[llength $splits] >= $target(split_limit)} {
        leave $net_name "the stage splits at most $target(split_limit) nets"
        continue
    }
    set net    [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        leave $net_name "no cell drives it"
        continue
    }
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
        leave $net_name "it is a clock or dont_touch net"
        continue
    }

    set origin [inst_centre [[sta::sta_to_db_pin $driver] getInst]]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        list $pin {*}[inst_centre [[sta::sta_to_db_pin $pin] getInst]]
    }]
    if {[llength $loads] < 3} {
        set groups [list [lrange $loads 0 end-1] [lrange $loads end end]]
        if {[llength $loads] == 2} {
            set groups [load_groups $origin $loads]
        }
    } else {
        set groups [load_groups $origin $loads]
    }
    lassign $groups near far
    if {![llength $far]} {
        set near [lrange $loads 0 end-1]
        set far  [lrange $loads end end]
    }

    # A buffer beside a single load leaves the wire to it as it is. Where
    # the far group is one load, a buffer beside the driver takes it and
    # drives the long wire: run 55's one slew miss (331.1 ps at SS) was a
    # scan flop's QN net with its chain's next flop beside it and one gate
    # 50 um away. Such a split is made only where a load misses the limit
    # itself, since every split is routed again among held wires, and a
    # stage that split 20 nets over the aim (256 ps) did not route clean in
    # five rounds.
    if {[llength $far] < 2} {
        if {$slew <= $limit_ps && $net_name ni $requested} {
            leave $net_name "its far group holds one load and it is within the limit"
            continue
        }
        set location [lmap coordinate $origin {expr {$coordinate / $dbu}}]
        set cell $near_buffer
    } else {
        set location [lmap coordinate [centre $far] {expr {$coordinate / $dbu}}]
        set cell $split_buffer
    }
    lappend splits [list $net_name [lmap load $far {get_full_name [lindex $load 0]}] $location $cell]
    puts [format "split: %-24s %6.1f ps  driver %-28s loads %3d near, %3d far, %s at %.2f %.2f um" \
              $net_name $slew [get_full_name $driver] [llength $near] [llength $far] \
              [regsub {_ASAP7.*} $cell {}] {*}$location]
}

# ---------------------------------------------------------------- hold splits

# The slice of run 64 ended its ECO stage at +0.10 ps of hold at FF and
# missed by 0.2 fs in sign-off, from fill_data[49] into slot_data[49]_reg:
# its data path was already RVT, and a faster leaf buffer above the
# register took the port registers 57.6 ps from the mean. An endpoint under
# the level's hold floor (the ECO stage's) therefore gets a buffer beside
# its register on its D net, worst first and at most hold_split_limit of
# them, where its setup slack at SS keeps room for the buffer. Every split
# net is routed again among held wires, so the count is kept small.
proc hold_misses {floor} {
    sta::redirect_string_begin
    report_checks -path_delay min -format end -group_path_count 1000 -slack_max $floor
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
            lappend misses $pin $slack
        }
    }
    return $misses
}

set split_nets [lmap split $splits {lindex $split 0}]
set hold_splits 0
foreach {pin_name slack} [hold_misses $hold_floor_ps] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || ![string match */D $pin_name]} {
        puts [format "split: hold at %s %.2f ps is left, it is no D pin" $pin_name $slack]
        continue
    }
    if {$hold_splits >= $hold_split_limit} {
        puts [format "split: hold at %s %.2f ps is left, the stage buffers at most %d endpoints" \
                  $pin_name $slack $hold_split_limit]
        continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || $net_name in $split_nets} {
        puts [format "split: hold at %s %.2f ps is left, its net has no cell driver or is split already" \
                  $pin_name $slack]
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 60.0} {
        puts [format "split: hold at %s %.2f ps is left, its setup slack is %.1f ps" $pin_name $slack $setup]
        continue
    }
    set location [lmap coordinate [inst_centre [[sta::sta_to_db_pin $pin] getInst]] {expr {$coordinate / $dbu}}]
    lappend splits [list $net_name [list $pin_name] $location $hold_buffer]
    lappend split_nets $net_name
    incr hold_splits
    puts [format "split: hold at %-28s %6.2f ps  setup %6.1f ps  driver %-24s %s at %.2f %.2f um" \
              $pin_name $slack $setup [get_full_name $driver] [regsub {_ASAP7.*} $hold_buffer {}] {*}$location]
}

# A stage with nothing to split passes the routed database on. The copy
# takes the time of this run, or make would see it as older than the
# script.
if {![llength $splits]} {
    puts "split: no net to split, 6_split.odb is a copy of 6_route.odb"
    file copy -force $out/6_route.odb $out/6_split.odb
    file mtime $out/6_split.odb [clock seconds]
    exit
}

# ---------------------------------------------------------------- edits

remove_fillers

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)
set_global_routing_layer_adjustment $target(min_layer)-$target(max_layer) $target(route_adjustment)
foreach {layer adjustment} $target(route_layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The global router must follow the edits, or the first one stops the
# tool (signal 11 in addDirtyNet).
global_route -start_incremental

# Only the new buffers may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set touched {}
set buffers {}
foreach split $splits {
    lassign $split net_name far location cell
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    insert_buffer -net $net_name -load_pins [lmap name $far {sta::find_pin $name}] -buffer_cell $cell \
        -location $location -buffer_name split_buffer_ -net_name split_net_
    set new_net [[sta::sta_to_db_pin [sta::find_pin [lindex $far 0]]] getNet]
    lappend touched $db_net $new_net
    lappend buffers $net_name [[$new_net getFirstOutput] getInst]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach {net_name buffer} $buffers {
    puts [format "split: %-24s %s at %.3f %.3f um" $net_name [$buffer getName] \
              {*}[lmap coordinate [$buffer getLocation] {expr {$coordinate / double($dbu)}}]]
}

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $out/reports/6_split_congestion.rpt

# ---------------------------------------------------------------- held routing

# A detailed route of the whole routed slice after an edit went past 12 GB
# early in its first pass, as the slice's first route did on its way to
# 17.8 GB. The router is therefore given a DEF copy in which every other net
# is a special net, so that it keeps their shapes and routes only the
# changed nets among them. Their routing is then read back from its DEF into
# this session, and the other nets keep their wires as routed.

# Points, vias and patches of one DEF routing statement, as {point x y ext},
# {via name} and {rect dx1 dy1 dx2 dy2} after its layer and taper flag
proc route_items {statement} {
    set tokens [regexp -all -inline {\S+} $statement]
    set taper 0
    set items {}
    set x ""
    set y ""
    for {set i 1} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$token eq "TAPER"} {
            set taper 1
        } elseif {$token eq "("} {
            set close [lsearch -start $i -exact $tokens ")"]
            lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] point_x point_y ext
            if {$point_x ne "*"} {
                set x $point_x
            }
            if {$point_y ne "*"} {
                set y $point_y
            }
            lappend items [list point $x $y $ext]
            set i $close
        } elseif {$token eq "RECT"} {
            lappend items [list rect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
            incr i 6
        } elseif {[regexp {^[A-Za-z]} $token]} {
            lappend items [list via $token]
        } else {
            error "unread routing token $token in: $statement"
        }
    }
    return [list [lindex $tokens 0] $taper $items]
}

proc route_statements {routing} {
    set statements {}
    foreach statement [split [string map {" NEW " \x01} " $routing"] \x01] {
        if {[string trim $statement] ne ""} {
            lappend statements $statement
        }
    }
    return $statements
}

# The NETS section of a DEF, as name -> {connections routing}
proc def_nets {lines} {
    set first [lsearch -regexp $lines {^NETS }]
    set last  [lsearch -exact $lines {END NETS}]
    if {$first < 0 || $last < $first} {
        error "no NETS section"
    }
    set nets [dict create]
    set entry ""
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
        append entry " " $line
        if {[string index $entry end] ne ";"} continue
        if {![regexp {^\s*- (\S+)\s(.*?)(?:\+ ROUTED (.*))?;$} $entry -> name connections routing]} {
            error "unread net entry: [string range $entry 0 200]"
        }
        dict set nets $name [list $connections $routing]
        set entry ""
    }
    return $nets
}

proc read_lines {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc via_object {name} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    if {$via eq "NULL"} {
        error "no via $name in the database"
    }
    return $via
}

# Special wiring with exactly the shapes of a regular net's routing. Ends
# get their extension written out, since special wiring has none by default.
proc special_wiring {routing rule} {
    set tech [[ord::get_db] getTech]
    set wires {}
    set rects {}
    foreach statement [route_statements $routing] {
        lassign [route_items $statement] layer_name taper items
        set previous {}
        foreach item $items {
            set layer [$tech findLayer $layer_name]
            set width [$layer getWidth]
            if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
                set width [[$rule getLayerRule $layer] getWidth]
            }
            switch [lindex $item 0] {
                point {
                    lassign $item kind x y ext
                    if {$ext eq ""} {
                        set ext [expr {$width / 2}]
                    }
                    if {[llength $previous]} {
                        lappend wires "$layer_name $width ( [join $previous] ) ( $x $y $ext )"
                    }
                    set previous [list $x $y $ext]
                }
                via {
                    lassign $previous x y
                    set via [via_object [lindex $item 1]]
                    lappend wires "$layer_name $width ( $x $y ) [lindex $item 1]"
                    foreach end_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        if {[$end_layer getName] ne $layer_name} {
                            set next_layer [$end_layer getName]
                        }
                    }
                    set layer_name $next_layer
                    set previous [list $x $y [expr {[[$tech findLayer $layer_name] getWidth] / 2}]]
                }
                rect {
                    lassign $previous x y
                    lassign $item kind dx1 dy1 dx2 dy2
                    lappend rects [format "+ RECT %s ( %d %d ) ( %d %d )" $layer_name \
                                       [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                }
            }
        }
    }
    return [list $wires $rects]
}

proc write_held_def {source target routed} {
    set lines [read_lines $source]
    set special_first [lsearch -regexp $lines {^SPECIALNETS }]
    set special_last  [lsearch -exact $lines {END SPECIALNETS}]
    set nets_first    [lsearch -regexp $lines {^NETS }]
    set nets_last     [lsearch -exact $lines {END NETS}]
    if {$special_first < 0 || $special_last < $special_first || $nets_first < $special_last} {
        error "unread section order in $source"
    }

    set regular {}
    set special {}
    set held 0
    dict for {name entry} [def_nets $lines] {
        lassign $entry connections routing
        if {$routing eq "" || $name in $routed} {
            lappend regular "    - $name $connections;"
            continue
        }
        regexp {^(.*?)(?:\s\+ .*)?$} $connections -> pins
        set use SIGNAL
        regexp {\+ USE (\S+)} $connections -> use
        set rule NULL
        if {[regexp {\+ NONDEFAULTRULE (\S+)} $connections -> rule_name]} {
            set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
        }
        lassign [special_wiring $routing $rule] wires rects
        lappend special "    - $name $pins + ROUTED [join $wires "\n      NEW "]"
        foreach rect $rects {
            lappend special "      $rect"
        }
        lappend special "      + USE $use ;"
        incr held
    }

    set file [open $target w]
    puts $file [join [lrange $lines 0 [expr {$special_first - 1}]] \n]
    puts $file "SPECIALNETS [expr {[lindex [lindex $lines $special_first] 1] + $held}] ;"
    puts $file [join [lrange $lines [expr {$special_first + 1}] [expr {$special_last - 1}]] \n]
    puts $file [join $special \n]
    puts $file [join [lrange $lines $special_last [expr {$nets_first - 1}]] \n]
    puts $file "NETS [llength $regular] ;"
    puts $file [join $regular \n]
    puts $file [join [lrange $lines $nets_last end] \n]
    close $file
    return $held
}

# Global routes in the detailed router's guide format
proc write_net_guides {target nets} {
    set file [open $target w]
    foreach net $nets {
        set guides [$net getGuides]
        if {![llength $guides]} {
            error "net [$net getName] has no global route"
        }
        puts $file "[$net getName]\n("
        foreach guide $guides {
            set box [$guide getBox]
            puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $file ")"
    }
    close $file
}

proc read_net_routing {source nets} {
    set tech [[ord::get_db] getTech]
    set routed [def_nets [read_lines $source]]
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $routed $name] || [lindex [dict get $routed $name] 1] eq ""} {
            error "net $name has no routing in $source"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach statement [route_statements [lindex [dict get $routed $name] 1]] {
            lassign [route_items $statement] layer_name taper items
            $encoder newPath [$tech findLayer $layer_name] ROUTED
            foreach item $items {
                switch [lindex $item 0] {
                    point {
                        lassign $item kind x y ext
                        $encoder addPoint $x $y {*}$ext
                    }
                    via {
                        set via [via_object [lindex $item 1]]
                        if {[string match *dbTechVia* $via]} {
                            $encoder addTechVia $via
                        } else {
                            $encoder addVia $via
                        }
                    }
                    rect {
                        $encoder addRect {*}[lrange $item 1 4]
                    }
                }
            }
        }
        $encoder end
    }
}

# ---------------------------------------------------------------- detailed route

# The router keeps its spacing to the held shapes but not its corner
# spacing, which sign-off found broken 12 times on the first split of run
# 22. The routed nets are therefore checked by a third process on a copy of
# this database, where every net is regular. A held net with a marker
# against a routed net is routed again with them in the next route.

# Nets of each marker that joins a routed net to another net
proc spacing_markers {nets work} {
    set names [lmap net $nets {$net getName}]
    set checks {}
    foreach net $nets {
        set boxes [lmap guide [$net getGuides] {$guide getBox}]
        lappend checks [list $work/check_[llength $checks].rpt \
                            [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
                            [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
        file delete [lindex $checks end 0]
    }
    write_db $work/checked.odb
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) >@ stdout 2>@ stderr << [format {
        if {[catch {
            read_db %s
            foreach check {%s} {
                lassign $check report x1 y1 x2 y2
                drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
            }
        } message]} {
            puts "spacing check failed: $message"
            exit 1
        }
    } $work/checked.odb $checks]

    set markers {}
    foreach check $checks {
        set report [lindex $check 0]
        set lines [read_lines $report]
        for {set i 0} {$i < [llength $lines]} {incr i} {
            if {[lindex $lines $i] eq ""} continue
            if {![regexp {^violation type: } [lindex $lines $i]]
                || ![regexp {^\s*srcs: (.*)$} [lindex $lines [expr {$i + 1}]] -> sources]
                || ![regexp {^\s*bbox = } [lindex $lines [expr {$i + 2}]]]} {
                error "unread marker in $report: [lindex $lines $i]"
            }
            incr i 2
            set marker_nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
            foreach name $marker_nets {
                if {[llength $marker_nets] > 1 && $name in $names} {
                    lappend markers $marker_nets
                    break
                }
            }
        }
    }
    return [lsort -unique $markers]
}

set work $out/6_split
file mkdir $work
write_def $work/edited.def

set routed $touched
for {set round 1} {1} {incr round} {
    set names [lmap net $routed {$net getName}]
    set held [write_held_def $work/edited.def $work/held.def $names]
    write_net_guides $work/routed.guide $routed
    puts "split: route $round, $held nets held, [llength $routed] routed"

    set route_log [exec openroad -no_init -no_splash -exit -threads $::env(THREADS) 2>@ stderr << [format {
        if {[catch {
            source flow/platform.tcl
            read_lef $tech_lef
            foreach lef [concat $cell_lefs $ram_lefs] {
                read_lef $lef
            }
            read_def %s
            read_guides %s
            set_routing_layers -signal %s -clock %s
            detailed_route %s
            puts "split: [drt::detailed_route_num_drvs] DRC markers"
            write_def %s
        } message]} {
            puts "detailed route failed: $message"
            exit 1
        }
    } $work/held.def $work/routed.guide $target(min_layer)-$target(max_layer) M4-$target(max_layer) \
          $route_args $work/routed.def] | tee $work/route.log]
    puts $route_log
    if {![regexp -line {^split: (\d+) DRC markers$} $route_log -> markers]} {
        error "split: no DRC count from the detailed route"
    }
    # A marker against a held net, which the router cannot move, is routed
    # again with that net: run 45's first route shorted a split net to a
    # held net on M2.
    if {$markers > 0} {
        set others {}
        foreach line [read_lines $out/reports/6_split_drc.rpt] {
            if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
            foreach source [regexp -all -inline {net:\S+} $sources] {
                set name [string range $source 4 end]
                if {$name ni $names && $name ni $others && [$block findNet $name] ne "NULL"} {
                    lappend others $name
                }
            }
        }
        if {![llength $others] || $round == $route_rounds} {
            error "split: detailed route left $markers DRC markers ($out/reports/6_split_drc.rpt)"
        }
        puts "split: route $round left $markers DRC markers, routed again with: $others"
        lappend routed {*}[lmap name $others {$block findNet $name}]
        continue
    }
    read_net_routing $work/routed.def $routed

    set spacing [spacing_markers $routed $work]
    puts "split: route $round, [llength $spacing] markers between routed and held nets"
    if {![llength $spacing]} break
    set others {}
    foreach marker_nets $spacing {
        foreach name $marker_nets {
            if {$name ni $names && $name ni $others} {
                lappend others $name
            }
        }
    }
    if {![llength $others] || $round == $route_rounds} {
        error "split: markers between routed and held nets remain after route $round: $spacing"
    }
    puts "split: routed with the next route: $others"
    lappend routed {*}[lmap name $others {$block findNet $name}]
}

# Diodes would need another route, so an antenna miss stops the stage.
if {[check_antennas -report_file $out/reports/6_split_antennas.rpt]} {
    error "split: the routed nets break the antenna rules ($out/reports/6_split_antennas.rpt)"
}

# ---------------------------------------------------------------- filler

filler_placement $target(fill_cells)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- write

if {![design_is_routed]} {
    error "split: the design has unrouted nets"
}
puts "split: [llength $splits] nets split, $markers DRC markers"
write_db $out/6_split.odb
file delete -force $work
