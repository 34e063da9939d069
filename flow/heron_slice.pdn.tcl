# ============================================================================
# heron_slice.pdn.tcl
# Slice power grid, M1 to M6
# ============================================================================

source flow/platform.tcl

read_db $out/1_floorplan.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- standard-cell grid

# The M6 straps are the slice's supply pins, which the top's M7 straps meet.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Rows cut by an SRAM's halo can end up to 4 um from the nearest M5 pair,
# fed from one side, and the SRAM clock buffers sit at those ends (0.48%
# on VSS in run 50). Where the regular pair is over 1.5 um away, one more
# pair is placed just inside the row end.
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_e [expr {[$core xMax] / double($dbu)}]
set pitch  5.4
set offset 0.300
set pair   0.312
set halo   1.0
set edge_straps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set west [expr {[[$inst getBBox] xMin] / double($dbu) - $halo}]
    set east [expr {[[$inst getBBox] xMax] / double($dbu) + $halo}]
    set below [expr {$core_x + $offset + $pitch * floor(($west - $pair - $core_x - $offset) / $pitch) + $pair}]
    set above [expr {$core_x + $offset + $pitch * ceil(($east - $core_x - $offset) / $pitch)}]
    if {$west - $core_x > 2.0 && $west - $below > 1.5} { lappend edge_straps [expr {$west - 0.2 - $pair}] }
    if {$core_e - $east > 2.0 && $above - $east > 1.5} { lappend edge_straps [expr {$east + 0.2}] }
}
foreach x [lsort -real -unique $edge_straps] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
        -offset [expr {round(($x - $core_x) / 0.012) * 0.012}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- SRAM grids

# The SRAM supply pins are M4 bars across each macro. M5 straps over the
# macro pick them up and join the M6 straps above.
define_pdn_grid -name words -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid words -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid words -layers {M4 M5}
add_pdn_connect -grid words -layers {M5 M6}

# A tag SRAM draws as much as a word SRAM on an eighth of the area, and
# one or two M6 straps of each net cross it, so its three M5 straps at the
# word pitch dropped 1.26% (run 22). Wide straps at a fifth of that pitch
# take the drop there to about 0.34%.
define_pdn_grid -name tags -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

write_db $out/2_pdn.odb
