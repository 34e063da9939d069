# ============================================================================
# flat_timing_estimate.tcl
# Netlist and placement parasitics of one placed level
# ============================================================================

# Run by openroad on the database in ODB, for flat timing before routing.
# The level's libraries are read as its placement read them, the top's with
# the slice view beside its database.

source flow/platform.tcl

read_db $::env(ODB)
read_libraries SS
set_cells_and_parasitics

estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST)
