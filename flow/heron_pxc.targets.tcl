# ============================================================================
# heron_pxc.targets.tcl
# Floorplan and scan targets of the top
# ============================================================================

# ---------------------------------------------------------------- outline
set target(die_width_um)       482.0
set target(die_height_um)      300.0
set target(aspect_ratio)       1.6
set target(core_margin_um)     2.16
set target(utilization)        0.55
set target(utilization_window) 0.06

# ---------------------------------------------------------------- slices and SRAMs
set target(slice_gap_um)       10.0
set target(slice_top_gap_um)   6.0
set target(strip_height_um)    110.0
set target(macro_halo_um)      1.0
set target(low_half_sram)      {*low*}
set target(channel_max_um)     12.0
set target(macro_facing)       {{heron_slice south} {fakeram* centre}}

# ---------------------------------------------------------------- pins
set target(pin_layers)         {-hor_layers M4 -ver_layers M5}
set target(pin_spacing)        {-min_distance 1 -min_distance_in_tracks -corner_avoidance 1.0}
set target(pins) {
    {eng*   bottom {M5}}
    {h2d_*  bottom {M5}}
    {d2h_*  bottom {M5}}
    {*      top    {M5}}
}

# ---------------------------------------------------------------- power
set target(bump_pitch_um)      50.0
set target(bump_pad_um)        16.0

# ---------------------------------------------------------------- placement, routing and scan
set target(min_layer)          M2
set target(max_layer)          M7
set target(place_density)      0.25
set target(place_options)      {-timing_driven -routability_driven}
set target(row_blockage)       1
set target(row_master)         heron_slice
set target(chain_max)          400

# ---------------------------------------------------------------- clock tree and repair
set target(clock_root_buffer)         BUFx12f_ASAP7_75t_R
set target(clock_buffers)             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set target(root_gate_cell)            ICGx4_ASAP7_75t_R
set target(ram_clock_buffer)          BUFx4_ASAP7_75t_R
set target(ram_clock_lead_ps)         40
set target(ram_clock_buffer_ps)       30
set target(ram_clock_wire_ps_um)      0.3
set target(ram_clock_distance_ps_um)  1.5
# A port register clocked early loses the difference on every input path
# into it, 40 ps on eng0_rsp_data[3]_reg in run 52's tree.
set target(port_clock_window_ps)      20
set target(clock_delay_derate)        0.0
set target(keep_clock_delay)          1
set target(clock_cluster_size)        20
set target(clock_cluster_diameter_um) 25
set target(slew_margin_pct)           20
set target(cap_margin_pct)            10
set target(setup_margin_ps)           10
set target(repair_tns_pct)            30
set target(hold_margin_ps)            10
set target(hold_buffer_pct)           40
set target(scan_hold_window_ps)       10
set target(scan_late_clock_ratio)     1.2
set target(scan_wire_ps_um)           0.3
set target(case_ports)                {test_mode}
set target(clock_balance_ps)          15
set target(slice_branch_buffer)       BUFx12f_ASAP7_75t_R
set target(slice_branch_spacing_um)   140.0
set target(slice_branch_drop_um)      4.0
set target(gate_balance_quantile)     0.9
set target(clock_delay_buffer)        BUFx4_ASAP7_75t_R
set target(clock_delay_step_ps)       34
set target(clock_trim_buffers)        {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set target(leaf_span_um)              40
set target(leaf_split_buffer)         BUFx8_ASAP7_75t_R
set target(leaf_slew_ps)              65
set target(leaf_slew_buffers)         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# ---------------------------------------------------------------- cells in the slice row

# No horizontal layer up to M7 crosses a slice, so a net with cells in two
# gaps of the slice row (the three channels and the two ends) reaches from
# one to the other only through the strip. Repair buffers the north pins'
# nets with the row open and legalizes its buffers into the nearest free
# rows, which put 21 nets of run 64's placed top across a slice, and one of
# them (scan_in[32], from the middle channel to the next one east) left
# 232 edges of overflow that no round of global route removed. Before each
# legalization of the top, every movable cell in the slice row that does
# not buffer a north pin's net in that pin's own gap goes to the strip
# below it, where the legalizer gives it a site. The rows above the slices
# join every gap, so cells there stay.
proc slice_row_gaps {} {
    global target
    set block [ord::get_db_block]
    set edges {}
    set bottom ""
    set top ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $target(row_master)} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
        set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
        set top    [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
    return [list $bottom $top [lsort -integer -index 0 $edges]]
}

proc slice_row_gap {x edges} {
    set gap 0
    foreach edge $edges {
        if {$x < [lindex $edge 0]} {
            return $gap
        }
        incr gap
    }
    return $gap
}

# A buffer or inverter with one input and one output, or ""
proc row_buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc row_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The gap of each cell that buffers a north pin's net, from the pin through
# buffers and inverters: loads for an input pin, drivers for an output pin
proc north_pin_gaps {bottom edges} {
    set block [ord::get_db_block]
    set gaps [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found || $y < $bottom} continue
        set gap [slice_row_gap $x $edges]
        set nets [list $net]
        while {[llength $nets]} {
            set net  [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $gaps [$inst getName]]} continue
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    set output [row_buffer_output $inst]
                    if {$output eq "" || [$output getNet] eq "NULL"} continue
                    dict set gaps [$inst getName] $gap
                    lappend nets [$output getNet]
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    set input [row_buffer_input $inst]
                    if {[row_buffer_output $inst] eq "" || $input eq ""} continue
                    dict set gaps [$inst getName] $gap
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $gaps
}

# A buffer of a north pin's net above a slice joins the strip below only
# over that slice, where no layer has room (run 66: scan_in[33], 324 of
# overflow on M3 over slice 2). It moves over its pin's gap, and returns 1
# when it was moved.
proc move_north_cell_to_gap {inst gaps edges} {
    set name [$inst getName]
    if {![dict exists $gaps $name]} {
        return 0
    }
    set width  [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set centre [expr {$x + $width / 2}]
    set gap    [dict get $gaps $name]
    set core   [[ord::get_db_block] getCoreArea]
    set left   [expr {$gap == 0 ? [$core xMin] : [lindex $edges [expr {$gap - 1}] 1]}]
    set right  [expr {$gap == [llength $edges] ? [$core xMax] : [lindex $edges $gap 0]}]
    if {$centre >= $left && $centre <= $right} {
        return 0
    }
    $inst setLocation [expr {($left + $right - $width) / 2}] $y
    return 1
}

proc move_cells_out_of_row {} {
    set block [ord::get_db_block]
    lassign [slice_row_gaps] bottom top edges
    if {$bottom eq ""} {
        return
    }
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set gaps  [north_pin_gaps $bottom $edges]
    set core  [$block getCoreArea]
    set moved 0
    set over  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$y >= $top} {
            incr over [move_north_cell_to_gap $inst $gaps $edges]
            continue
        }
        if {$y < $bottom} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        set centre [expr {$x + [$master getWidth] / 2}]
        set name [$inst getName]
        if {[dict exists $gaps $name] && [dict get $gaps $name] == [slice_row_gap $centre $edges]} continue
        $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                          [expr {$bottom - 2 * $row_height}]
        incr moved
    }
    puts "slice row: $moved cells moved to the strip below it, $over above it moved over their gaps"
}

if {[info commands detailed_placement_in_rows] eq ""} {
    rename detailed_placement detailed_placement_in_rows
    proc detailed_placement {args} {
        move_cells_out_of_row
        return [detailed_placement_in_rows {*}$args]
    }
}

# ---------------------------------------------------------------- global route, detailed route and ECO

# The settings that only the stages from global route on read are kept in a
# file of their own, which only those stages' digests name, so that a change
# to them redoes no placement or tree (Makefile, TOP_ROUTE_SETUP).
source flow/heron_pxc.route.tcl
