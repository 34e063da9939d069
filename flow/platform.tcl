# ============================================================================
# platform.tcl
# ASAP7 views, cell exclusions and parasitics
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set design    $::env(DESIGN)
set out       $::env(OUT)
set slice_out [file dirname $out]/heron_slice

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- physical views

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_lefs   [list $platform/lef/fakeram7_64x28.lef \
                     $platform/lef/fakeram_256x64.lef \
                     $platform/lef/fakeram7_64x256.lef]

set site       asap7sc7p5t
set tap_cell   TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------- timing views

# Flops and clock buffers stay RVT. Synthesis maps logic to RVT and LVT, and
# repair may also reach for SLVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

proc library_files {corner} {
    global platform design slice_out
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach vt {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }

    # The SRAMs have a typical view only. The SDC derates them by 10%.
    foreach ram {fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
        lappend files $lib_dir/$ram.lib
    }
    if {$design eq "heron_pxc"} {
        lappend files $slice_out/heron_slice_$corner.lib
    }
    return $files
}

proc read_libraries {corner} {
    global platform
    source $platform/liberty_suppressions.tcl
    foreach lib [library_files $corner] {
        read_liberty $lib
    }
}

# Setup is repaired at SS and hold at FF in one session.
proc read_corner_libraries {corners} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [library_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Both need a linked design.
proc set_cells_and_parasitics {} {
    global platform dont_use
    set_dont_use $dont_use
    source $platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the drop
    # analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ---------------------------------------------------------------- flow constraints

# The flow leaves scan_en free, so that buffering and hold repair reach its
# net, but does not repair it for setup at 1 GHz: scan shifts at 100 MHz,
# which sign-off times in the shift mode. test_mode keeps its functional
# value, since its reset bypass is no path in either mode's timing.
proc read_flow_constraints {} {
    global design
    read_sdc flow/$design.func.sdc
    set_flow_fanout
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # With scan_en free, every scan input would be timed at 1 GHz. Scan data
    # is captured only in the shift mode, at 100 MHz, so the flow gives those
    # paths ten cycles for setup and keeps their hold check at the launch
    # edge. Sign-off times both modes with their own constraints.
    set shift_ends [concat [get_pins -quiet */SI] [get_pins -quiet u_slice*/scan_in*]]
    set_multicycle_path -setup 10 -to $shift_ends
    set_multicycle_path -hold 9 -to $shift_ends
}

# A level may bound the loads of a net for the flow's repair. Run 45's routed
# slice had its only two nets over the slew limit at 100 and 103 loads (367.3
# and 351.4 ps at SS, where the global-route estimate of the second read under
# 256 ps): with some 100 fF of pins behind one driver, the routed wire's
# resistance, through a via to each load, weighs more than the estimate
# gives it. Sign-off has no fanout limit; this one is the flow's.
proc set_flow_fanout {} {
    global target
    if {[info exists target(max_fanout)]} {
        set_max_fanout $target(max_fanout) [current_design]
    }
}

# global_connect skips kept cells, so the clock cells that the tree stage
# adds and keeps after its own connection had no supply nets (run 33). Every
# cell is freed for the connection alone.
proc connect_supplies {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# Port buffering and electrical repair pass over nets that case analysis
# holds constant, which left test_mode to cross the die from its pin (run
# 33). The ports named in target(case_ports) are freed for them alone.
proc with_case_ports_free {script} {
    global target
    foreach port $target(case_ports) {
        unset_case_analysis [get_ports $port]
    }
    uplevel 1 $script
    foreach port $target(case_ports) {
        set_case_analysis 0 [get_ports $port]
    }
}

# Estimated wires from the engine request pins are slower than extracted
# ones, so hold repair at global route passed paths into the request skid
# and head registers that sign-off failed by 53.4 ps (run 33). The estimate
# was optimistic by up to 67.6 ps at SS on nine in ten of them, so repair
# holds the registers behind those inputs to 68 ps of uncertainty, not 8.
proc with_engine_hold_margin {script} {
    set clock_pins {}
    set inputs [get_ports -quiet -filter "direction == input" eng*_req_*]
    if {[llength $inputs]} {
        set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set cell [get_cells -of_objects [get_property $path endpoint]]
            if {[string match SDF* [get_property $cell ref_name]] || [string match DFF* [get_property $cell ref_name]]} {
                lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
            }
        }
        set_clock_uncertainty -hold 68 $clock_pins
        puts "hold repair: [llength $clock_pins] engine input registers at 68 ps of hold uncertainty"
    }
    uplevel 1 $script
    if {[llength $clock_pins]} {
        unset_clock_uncertainty -hold $clock_pins
    }
}

# ---------------------------------------------------------------- pins

# Spreads ordered pin groups over one span of an edge, each group taking a
# share of the span in proportion to its pin count.
proc spread_pin_groups {edge from to groups} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    set x $from
    foreach group $groups {
        set span [expr {($to - $from) * [llength $group] / double($count)}]
        set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $x [expr {$x + $span}]]
        set x [expr {$x + $span}]
    }
}

proc bus_bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ---------------------------------------------------------------- clock measurements

# Flop clock pins reached from the clk port through buffers and gates
proc register_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc mean_arrival {pin_names} {
    set total 0.0
    set count 0
    foreach name $pin_names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# ---------------------------------------------------------------- reports

proc report_stage {stage} {
    global out
    set reports $out/reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
    set file [open $reports/${stage}_summary.txt w]
    puts $file "wns_ps       [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $file "tns_ps       [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $file "hold_ws_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    close $file

    set counts [dict create cells 0 RVT 0 LVT 0 SLVT 0 flops 0 buffers 0 taps 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match TAPCELL* $master]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        switch -glob $master {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_R  { dict incr counts RVT }
        }
        if {[string match DFF* $master] || [string match SDF* $master]} {
            dict incr counts flops
        }
        if {[string match BUF* $master]} {
            dict incr counts buffers
        }
    }
    set file [open $reports/${stage}_cells.txt w]
    dict for {name count} $counts {
        puts $file [format "%-8s %7d  %5.1f%%" $name $count [expr {100.0 * $count / max(1, [dict get $counts cells])}]]
    }
    close $file

    report_wns
    report_tns
    report_worst_slack -min
    report_design_area
}
