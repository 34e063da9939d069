# ============================================================================
# floorplan_slice_pins_north.tcl
# Slice targets with every pin on the wrong edge
# ============================================================================

source flow/heron_slice.targets.tcl

set target(pins) {{* top {M3 M5}}}
