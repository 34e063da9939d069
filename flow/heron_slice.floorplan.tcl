# ============================================================================
# heron_slice.floorplan.tcl
# Slice outline, SRAM placement, pins and taps
# ============================================================================

source flow/platform.tcl
source flow/heron_slice.targets.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $out/synth.v
link_design heron_slice
set_cells_and_parasitics
read_sdc flow/heron_slice.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ---------------------------------------------------------------- SRAMs by role

set word_srams  {}
set check_srams {}
set tag_srams   {}
set names {}
foreach inst [$block getInsts] {
    lappend names [$inst getName]
}
foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {[string match $target(check_sram) [$inst getName]]} {
                lappend check_srams $inst
            } else {
                lappend word_srams $inst
            }
        }
        fakeram7_64x28 {
            lappend tag_srams $inst
        }
    }
}
if {[llength $word_srams] != 8 || [llength $check_srams] != 1 || [llength $tag_srams] != 4} {
    error "expected 8 word, 1 check-byte and 4 tag SRAMs, found [llength $word_srams], [llength $check_srams] and [llength $tag_srams]"
}
set check_sram [lindex $check_srams 0]

# ---------------------------------------------------------------- outline

# The height is the column of four word SRAMs over a band for the request
# logic. The width was fixed at RTL freeze from the standard-cell area of
# the routed slice of run 18 (6,263 um2) at the target utilization, since
# scan, the clock tree and hold repair add a third to the synthesized area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sram_width   [expr {[[[lindex $word_srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height  [expr {[[[lindex $word_srams 0] getMaster] getHeight] / double($dbu)}]
set tag_width    [expr {[[[lindex $tag_srams 0] getMaster] getWidth] / double($dbu)}]
set tag_height   [expr {[[[lindex $tag_srams 0] getMaster] getHeight] / double($dbu)}]

set sram_pitch   [expr {$sram_height + $target(sram_gap_um)}]
set core_height  [snap [expr {4 * $sram_pitch + $target(bottom_band_um)}] 0.27]
set core_area    [expr {($target(routed_cell_area) + $macro_area) / $target(utilization)}]
set min_width    [expr {3 * $sram_width + 2 * $tag_width + $target(tag_gap_um)}]
set core_width   [snap [expr {max($core_area / $core_height, $min_width)}] 0.216]

set margin       $target(core_margin_um)
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.0f um2 synthesized, %.0f um2 routed, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%% routed" \
    $cell_area $target(routed_cell_area) $macro_area $core_width $core_height \
    [expr {100.0 * ($target(routed_cell_area) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- word SRAMs

# Words 0 to 3 stand down the west edge, mirrored so that their pins face the
# logic column, and words 4 to 7 down the east edge. Both columns are flush
# with the core edges and its top, leaving the band at the bottom for the
# request logic. Origins sit on the M4 pitch so the SRAM pins meet tracks.
# Stacked SRAMs stand a small gap apart: abutted, the lowest read data pin
# of one lay too close to the next one's blockage for the M4 spacing rule.
set core_top   [expr {$margin + $core_height}]
set east_x     [expr {$margin + $core_width - $sram_width}]
foreach inst $word_srams index {0 1 2 3 4 5 6 7} {
    set row [expr {$index % 4}]
    set y [expr {floor(($core_top - $row * $sram_pitch - $sram_height) / 0.048) * 0.048}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
}

# ---------------------------------------------------------------- check-byte SRAM

# Top of the logic column, centred, pins toward the west half of the column.
set check_x [expr {floor(($margin + ($core_width - $sram_width) / 2) / 0.054) * 0.054}]
set check_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
place_macro -macro_name [$check_sram getName] -location [list $check_x $check_y] -orientation R0

# ---------------------------------------------------------------- tag SRAMs

# Two stacks of two just above the bottom band's pins, facing each other
# across the gap that holds the hit compare.
set centre_x [expr {$margin + $core_width / 2}]
set left_x   [expr {floor(($centre_x - $target(tag_gap_um) / 2 - $tag_width) / 0.054) * 0.054}]
set right_x  [expr {ceil(($centre_x + $target(tag_gap_um) / 2) / 0.054) * 0.054}]
foreach inst $tag_srams index {0 1 2 3} {
    set y [expr {floor(($margin + $target(tag_lift_um) + ($index % 2) * ($tag_height + $target(sram_gap_um))) / 0.048) * 0.048}]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation R0
    }
}

# ---------------------------------------------------------------- halos

set halo [expr {round($target(macro_halo_um) * $dbu)}]
foreach inst [concat $word_srams $check_sram $tag_srams] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins

source flow/heron_slice.pins.tcl
place_pins {*}$target(pin_layers) {*}$target(pin_spacing)

# ---------------------------------------------------------------- taps

# tapcell also cuts the rows around each SRAM by its halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $target(macro_halo_um) -halo_width_y $target(macro_halo_um)

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)

report_design_area
source flow/scan_swap.tcl
write_db $out/1_floorplan.odb
