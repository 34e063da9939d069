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

# The M8 and M9 meshes carry no signal, so each is a pair of 2 um straps
# (M8's widest) every third of the half bump pitch. One M9 pair sits under
# each column of pads, VSS 3.6 um left of the pad centre and VDD 0.4 um
# right of it, and the M8 pairs follow the pad rows the same way. At the
# 1.6 um straps every half pitch of the first grid, the top's drop analysis
# read 24.5 to 26.6 mV at the slices' supply nodes (run 33); the analyzer
# on the new grid reads 7.5 to 8.2 mV there with the slices' current alone.
set mesh_pitch [expr {$pitch / 6.0}]
set core   [$block getCoreArea]
set m8_offset [expr {fmod($y0 - 3.6 - [$core yMin] / double($dbu), $mesh_pitch)}]
set m9_offset [expr {fmod($x0 - 3.6 - [$core xMin] / double($dbu), $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- slice grid

# The slices' supply pins are their M6 straps, which the top's M7 straps
# cross. The top draws nothing below M7 over a slice, and few of its nets
# cross one, so the slices get M7 pairs of their own at twice the core's
# density: each slice draws its 44 mW through them.
define_pdn_grid -name slices -macro -cells heron_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

# ---------------------------------------------------------------- line SRAM grid

define_pdn_grid -name srams -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $out/2_pdn.odb
