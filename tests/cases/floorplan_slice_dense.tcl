# ============================================================================
# floorplan_slice_dense.tcl
# Slice targets asking for 70% utilization
# ============================================================================

source flow/heron_slice.targets.tcl

set target(utilization)        0.70
set target(utilization_window) 0.02
