# ============================================================================
# heron_pxc.pdn.tcl
# Top power grid, M1 to M9, and bump sites
# ============================================================================

source flow/platform.tcl
source flow/heron_pxc.targets.tcl

read_db $out/1_floorplan.odb

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- bump sites

# One 50 um grid over the block, VDD and VSS on alternate sites. The drop
# analysis feeds each rail on the M9 straps under its pads.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set pitch  $target(bump_pitch_um)
set columns [expr {int([$die dx] / double($dbu) / $pitch)}]
set rows    [expr {int([$die dy] / double($dbu) / $pitch)}]
set x0 [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2}]
set y0 [expr {([$die dy] / double($dbu) - ($rows - 1) * $pitch) / 2}]

set bumps [open $out/bumps.txt w]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        puts $bumps [format "%-4s %8.3f %8.3f %5.1f" $net \
            [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $target(bump_pad_um)]
    }
}
close $bumps

# ---------------------------------------------------------------- standard-cell grid

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Each M9 pair sits under a column of pads, VSS 3.6 um left of the pad
# centre and VDD 2 um right of it, with a second pair between pad columns.
# The M8 pairs follow the pad rows the same way.
set half   [expr {$pitch / 2}]
set core   [$block getCoreArea]
set m8_offset [expr {fmod($y0 - 3.6 - [$core yMin] / double($dbu), $half)}]
set m9_offset [expr {fmod($x0 - 3.6 - [$core xMin] / double($dbu), $half)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch $half -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch $half -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- slice grid

# The slices' supply pins are their M6 straps, which the top's M7 straps
# cross. The top draws nothing below M7 over a slice.
define_pdn_grid -name slices -macro -cells heron_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- line SRAM grid

define_pdn_grid -name srams -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $out/2_pdn.odb
