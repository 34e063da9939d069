# ============================================================================
# split_route_marker.tcl
# Split route stopped after its first pass
# ============================================================================

# The first passes of the split route leave markers that later passes
# repair. Stopped after them, the stage must fail on the markers.
set route_args [list -output_drc $out/reports/6_split_drc.rpt -droute_end_iter 1 -verbose 1]
