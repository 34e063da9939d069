# ============================================================================
# floorplan_slice_dead_channel.tcl
# Placed slice with a 15 um channel that holds no cells
# ============================================================================

# Run by openroad on the placed slice in ODB. The west column of word SRAMs
# moves 15 um east, off the core edge, so the strip that it leaves holds no
# standard cells. The result is written to CASE_ODB.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 15 * $dbu}] $y
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(CASE_ODB)
