# ============================================================================
# place.tcl
# Timing-driven placement, electrical repair and legalization
# ============================================================================

source flow/platform.tcl
source flow/$design.targets.tcl

read_db $out/2_pdn.odb
read_libraries SS
set_cells_and_parasitics
read_sdc flow/$design.func.sdc

# The flow leaves scan_en free, so that port buffering and repair reach its
# net and shift paths get hold repair later. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)

# ---------------------------------------------------------------- port buffers

buffer_ports

# ---------------------------------------------------------------- channel blockages

# No horizontal layer crosses a partition, so a cell in a channel between
# partitions reaches the strip or the next channel only by a long detour.
# The channels take no cells while the strip is placed.
set channel_blockages {}
if {$target(block_channels)} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $target(channel_master)} {
            set box [$inst getBBox]
            lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set edges  [lsort -integer -index 0 $edges]
    set bottom [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 2}]]
    set top    [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 3}]]
    set left   [$core xMin]
    foreach edge [concat $edges [list [list [$core xMax] [$core xMax]]]] {
        set right [lindex $edge 0]
        if {$right > $left} {
            lappend channel_blockages [odb::dbBlockage_create $block $left $bottom $right $top]
        }
        set left [lindex $edge 1]
    }
    puts "channel blockages: [llength $channel_blockages] beside [llength $edges] partitions"
}

# ---------------------------------------------------------------- global placement

# A first pass without the pins gives the pin placer real cell positions.
global_placement -skip_io -density $target(place_density)
source flow/scan_stitch.tcl
source flow/$design.pins.tcl
place_pins {*}$target(pin_layers) {*}$target(pin_spacing)

global_placement {*}$target(place_options) -density $target(place_density)

# Repair buffers the nets from the north pins along the channels, so the
# channels are opened before it.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------- electrical repair

estimate_parasitics -placement
repair_design -slew_margin $target(slew_margin_pct) -cap_margin $target(cap_margin_pct)
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L

# ---------------------------------------------------------------- legalization

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- supplies

# Port, repair and tie cells came after the grid and need their supply pins
# joined to it.
global_connect

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_stage 3_place
write_db $out/3_place.odb
