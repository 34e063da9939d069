# ============================================================================
# floorplan_slice_chain_limit.tcl
# Slice targets with a chain limit below the stitched chains
# ============================================================================

source flow/heron_slice.targets.tcl

set target(chain_max)          300
