# ============================================================================
# heron_pxc.floorplan.tcl
# Top outline, slice row, line SRAMs, pins and taps
# ============================================================================

source flow/platform.tcl
source flow/heron_pxc.targets.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs $slice_out/heron_slice.lef] {
    read_lef $lef
}
read_libraries SS
read_verilog $out/synth.v
link_design heron_pxc
set_cells_and_parasitics
read_sdc flow/heron_pxc.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- slices and SRAMs by query

set slices    {}
set line_srams {}
set names {}
foreach inst [$block getInsts] {
    lappend names [$inst getName]
}
foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    switch [[$inst getMaster] getName] {
        heron_slice     { lappend slices $inst }
        fakeram7_64x256 {
            if {[string match $target(low_half_sram) $name]} {
                set line_srams [linsert $line_srams 0 $inst]
            } else {
                lappend line_srams $inst
            }
        }
    }
}
if {[llength $slices] != 4 || [llength $line_srams] != 2} {
    error "expected 4 slices and 2 line SRAMs, found [llength $slices] and [llength $line_srams]"
}

set slice_width  [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set sram_width   [expr {[[[lindex $line_srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height  [expr {[[[lindex $line_srams 0] getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------- outline

# The slices stand in a row along the north edge over the datapath strip.
# The outline grows past its target only if the slices no longer fit, and
# then keeps its aspect ratio by giving the strip the extra height.
set margin      $target(core_margin_um)
set row_width   [expr {4 * $slice_width + 3 * $target(slice_gap_um)}]
set die_width   [expr {max($target(die_width_um), $row_width + 2 * $target(slice_gap_um) + 2 * $margin)}]
set die_height  [expr {max($target(die_height_um), $slice_height + $target(strip_height_um) + $target(slice_top_gap_um) + 2 * $margin,
                          $die_width / $target(aspect_ratio))}]
set die_width   [expr {ceil($die_width / 0.216) * 0.216}]
set die_height  [expr {ceil($die_height / 0.27) * 0.27}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# ---------------------------------------------------------------- slices

# Centred row, pins down. Origins sit on a common multiple of the M3, M5 and
# M7 pitches in x and of the M4 and M6 pitches in y, so that the slice's pins
# and straps land on the top's tracks.
set row_x [expr {($die_width - $row_width) / 2}]
set row_y [expr {$die_height - $margin - $target(slice_top_gap_um) - $slice_height}]
set row_y [expr {floor($row_y / 0.192) * 0.192}]
foreach inst $slices index {0 1 2 3} {
    set x [expr {$row_x + $index * ($slice_width + $target(slice_gap_um))}]
    set x [expr {floor($x / 0.576) * 0.576}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
}

# ---------------------------------------------------------------- pin groups

# The pin groups also give the span of each half of the line's byte lanes.
source flow/heron_pxc.pins.tcl

# ---------------------------------------------------------------- line SRAMs

# Each half of the line buffer stands in the strip under its own lanes,
# pins toward the middle of the strip, where the tracker and snoop dispatch
# sit. Their M1 to M4 blockages then never share one vertical cut.
set strip_bottom [expr {$margin}]
set strip_top    $row_y
set sram_y [expr {floor(($strip_bottom + ($strip_top - $strip_bottom - $sram_height) / 2) / 0.048) * 0.048}]
foreach inst $line_srams half {low high} orientation {MY R0} {
    lassign $lane_span($half) from to
    set x [expr {floor((($from + $to) / 2 - $sram_width / 2) / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
}

# ---------------------------------------------------------------- halos and pins

set halo [expr {round($target(macro_halo_um) * $dbu)}]
foreach inst [concat $slices $line_srams] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}
place_pins {*}$target(pin_layers) {*}$target(pin_spacing)

# ---------------------------------------------------------------- taps

# tapcell also cuts the rows around each block by its halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $target(macro_halo_um) -halo_width_y $target(macro_halo_um)

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)

report_design_area
source flow/scan_swap.tcl
write_db $out/1_floorplan.odb
