# ============================================================================
# heron_pxc.route.tcl
# Global route, detailed route, net-split and ECO settings of the top
# ============================================================================

# flow/heron_pxc.targets.tcl sources this file, and only the stages from
# global route on read these keys: global route, detailed route, the
# net-split stage, the ECO stage and the final stage. Placement and the tree
# must not read a key set here, since their digests do not name this file.

# The global router's 3D maze routing, which only nets in overflow reach,
# stopped the global routes of runs 59 and 60 in their overflow rounds
# (GRT-0183). Run 60's tree routed globally outside the flow reached no
# overflow after four rounds with 0.10 (15.7 min, 19.4% of the resources
# used) and after seven with 0.15 (21.7 min).
set target(route_adjustment)          0.10
set target(route_options)             {-resistance_aware}
set target(route_layer_adjustments)   {}
set target(congestion_iterations)     15
set target(clock_ndr)                 0
# Setup repair on the global routes took run 60's tree from -75.4 ps to
# -37.0 ps (TNS -15.2 ns to -1.1 ns) after hold repair, in 35 min, with 463
# hold buffers against 1,513 without it (run 62, outside the flow on 4
# threads).
set target(grt_setup_repair)          1
set target(eco_swap_limit)            50
set target(split_limit)               200
set target(fill_cells)                {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
