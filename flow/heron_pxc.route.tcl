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
# used) and after seven with 0.15 (21.7 min). With 0.10 the detailed routes
# of runs 68 and 71 still held 1,970 and 2,481 markers after 13 and 9
# passes, falling by under 10% a pass, while run 33's, routed globally
# with 0.15, ended without a marker after its fifth pass; the global routes
# use a fifth of the resources, so the tighter figure costs little wire.
set target(route_adjustment)          0.15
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

# The detailed router writes its marker report only when it ends, and the
# top's detailed routes have run for hours without ending. The report is
# therefore written after every pass as well (the file name with the pass
# number appended), so that where the markers lie can be read while it
# runs. Only the route, net-split and ECO stages call the router; tclsh,
# which reads the targets for the pin file, has no router.
if {[info commands detailed_route] ne "" && [info commands heron_detailed_route] eq ""} {
    rename detailed_route heron_detailed_route
    proc detailed_route {args} {
        if {[lsearch -exact $args -output_drc] >= 0
            && [lsearch -exact $args -drc_report_iter_step] < 0} {
            lappend args -drc_report_iter_step 1
        }
        heron_detailed_route {*}$args
    }
}
