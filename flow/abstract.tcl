# ============================================================================
# abstract.tcl
# Abstract LEF and timing view of a level at one corner
# ============================================================================

source flow/platform.tcl

set corner $::env(CORNER)

set stage  $::env(VIEW_STAGE)

read_db $out/$stage.odb
read_libraries $corner
set_cells_and_parasitics

# The functional SDC as flow/view_sdc.tcl wrote it for this stage, without
# its input drivers
read_sdc $out/$design.model.sdc
if {$stage eq "final"} {
    read_spef $out/final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
