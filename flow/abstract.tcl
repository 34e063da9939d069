# ============================================================================
# abstract.tcl
# Slice LEF and timing view for one corner
# ============================================================================

source flow/platform.tcl

set corner $::env(CORNER)

read_db $out/3_place.odb
read_libraries $corner
set_cells_and_parasitics

set ::writing_views 1
read_sdc flow/heron_slice.func.sdc
estimate_parasitics -placement

write_timing_model -library_name heron_slice_$corner $out/heron_slice_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/heron_slice.lef
}
