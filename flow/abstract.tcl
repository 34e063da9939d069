# ============================================================================
# abstract.tcl
# Slice LEF and timing view for one corner
# ============================================================================

source flow/platform.tcl

set corner $::env(CORNER)

set stage  $::env(VIEW_STAGE)

read_db $out/$stage.odb
read_libraries $corner
set_cells_and_parasitics

# Views from a stage with a clock tree carry its latency. Without one, the
# timing model's clock tree path is meaningless and hides the slice's
# output paths from the top.
set ::writing_views 1
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc flow/heron_slice.func.sdc
if {$stage eq "final"} {
    read_spef $out/final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name heron_slice_$corner $out/heron_slice_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/heron_slice.lef
}
