# ============================================================================
# image.tcl
# Picture of a placed database
# ============================================================================

read_db $::env(ODB)

# About 1,000 pixels across the top and 250 across the slice.
save_image -resolution 0.5 $::env(PNG)
