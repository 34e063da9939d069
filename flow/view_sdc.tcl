# ============================================================================
# view_sdc.tcl
# Mode constraints of a level, written out resolved
# ============================================================================

source flow/platform.tcl

set mode   $::env(MODE)
set stage  $::env(VIEW_STAGE)

read_db $out/$stage.odb
read_libraries SS
set_cells_and_parasitics

# ---------------------------------------------------------------- parasitics

if {$stage eq "final"} {
    read_spef $out/final.spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- constraints

# The SDC picks the register at the mean clock arrival on the wires that it
# sees, so it is read after the parasitics, as the final stage and sign-off
# read it. The written file names that register, so it is read without the
# sign-off helper. Constraints from a stage with a clock tree carry its
# latency. Without one, a timing model's clock tree path is meaningless and
# hides the level's output paths from its parent.
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc flow/$design.$mode.sdc
write_sdc -no_timestamp $out/$design.$mode.sdc

# ---------------------------------------------------------------- timing-model constraints

# The timing models are written without input drivers, because
# write_timing_model folds a driver into every input arc and the parent
# level then times its own driver on top of it. write_sdc gives one command
# a line, so the drivers are dropped line by line.
if {$mode eq "func"} {
    set source [open $out/$design.func.sdc]
    set model  [open $out/$design.model.sdc w]
    set dropped 0
    foreach line [split [read -nonewline $source] \n] {
        if {[regexp {^\s*(set_driving_cell|set_drive|set_input_transition)\s} $line]} {
            incr dropped
            continue
        }
        puts $model $line
    }
    close $source
    close $model
    puts "view_sdc: $dropped driver and input slew commands left out of $design.model.sdc"
}
