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
set_flow_fanout

# The flow leaves scan_en free, so that port buffering and repair reach its
# net and shift paths get hold repair later. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $target(min_layer)-$target(max_layer) -clock M4-$target(max_layer)

# ---------------------------------------------------------------- port buffers

with_case_ports_free {
    buffer_ports
}

# ---------------------------------------------------------------- partition row blockage

# No horizontal layer crosses a partition, so a cell in a channel between
# partitions, or north of them, reaches the strip only by a long detour or
# over a partition. The whole row of partitions takes no cells while the
# strip is placed.
set row_blockages {}
if {$target(row_blockage)} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $target(row_master)} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    lappend row_blockages [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] [$core yMax]]
    puts [format "partition row blockage: from %.3f um to the core's top" [expr {$bottom / double([$block getDbUnitsPerMicron])}]]
}

# ---------------------------------------------------------------- global placement

# A first pass without the pins gives the pin placer real cell positions.
global_placement -skip_io -density $target(place_density)
source flow/scan_stitch.tcl
source flow/$design.pins.tcl
place_pins {*}$target(pin_layers) {*}$target(pin_spacing)

global_placement {*}$target(place_options) -density $target(place_density)

# Repair buffers the nets from the north pins along the channels, so the
# row is opened before it.
foreach blockage $row_blockages {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------- port buffers at their pins

# Global placement leaves each port buffer beside the logic it serves, and
# repair never takes the wire between a port buffer and its pin (148 output
# ports over the slew limit in run 36). The top's port buffers are moved to
# their pins, so that repair buffers the long net behind each of them. They
# stay movable, because repair sizes some of them up and a fixed cell that
# grows overlaps its neighbour (DPL-0033 on two scan_in buffers).
if {$design eq "heron_pxc"} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst   [[lindex [$net getITerms] 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                          [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lappend port_buffers $inst
    }
    puts "port buffers: [llength $port_buffers] moved to their pins"
}

# ---------------------------------------------------------------- electrical repair

estimate_parasitics -placement
with_case_ports_free {
    repair_design -slew_margin $target(slew_margin_pct) -cap_margin $target(cap_margin_pct)
}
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
