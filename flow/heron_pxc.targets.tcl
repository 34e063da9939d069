# ============================================================================
# heron_pxc.targets.tcl
# Floorplan and scan targets of the top
# ============================================================================

# ---------------------------------------------------------------- outline
set target(die_width_um)       482.0
set target(die_height_um)      300.0
set target(aspect_ratio)       1.6
set target(core_margin_um)     2.16
set target(utilization)        0.55
set target(utilization_window) 0.06

# ---------------------------------------------------------------- slices and SRAMs
set target(slice_gap_um)       10.0
set target(slice_top_gap_um)   6.0
set target(strip_height_um)    110.0
set target(macro_halo_um)      1.0
set target(low_half_sram)      {*low*}
set target(channel_max_um)     12.0
set target(macro_facing)       {{heron_slice south} {fakeram* centre}}

# ---------------------------------------------------------------- pins
set target(pin_layers)         {-hor_layers M4 -ver_layers M5}
set target(pin_spacing)        {-min_distance 1 -min_distance_in_tracks -corner_avoidance 1.0}
set target(pins) {
    {eng*   bottom {M5}}
    {h2d_*  bottom {M5}}
    {d2h_*  bottom {M5}}
    {*      top    {M5}}
}

# ---------------------------------------------------------------- power
set target(bump_pitch_um)      50.0
set target(bump_pad_um)        16.0

# ---------------------------------------------------------------- placement, routing and scan
set target(min_layer)          M2
set target(max_layer)          M7
set target(place_density)      0.25
set target(place_options)      {-timing_driven -routability_driven}
set target(row_blockage)       1
set target(row_master)         heron_slice
set target(chain_max)          400

# ---------------------------------------------------------------- clock tree and repair
set target(clock_root_buffer)         BUFx12f_ASAP7_75t_R
set target(clock_buffers)             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set target(root_gate_cell)            ICGx4_ASAP7_75t_R
set target(ram_clock_buffer)          BUFx4_ASAP7_75t_R
set target(ram_clock_lead_ps)         40
set target(ram_clock_buffer_ps)       30
set target(ram_clock_wire_ps_um)      0.3
set target(ram_clock_distance_ps_um)  1.5
# A port register clocked early loses the difference on every input path
# into it, 40 ps on eng0_rsp_data[3]_reg in run 52's tree.
set target(port_clock_window_ps)      20
set target(clock_delay_derate)        0.0
set target(keep_clock_delay)          1
set target(clock_cluster_size)        20
set target(clock_cluster_diameter_um) 25
set target(slew_margin_pct)           20
set target(cap_margin_pct)            10
set target(setup_margin_ps)           10
set target(repair_tns_pct)            30
set target(hold_margin_ps)            10
set target(hold_buffer_pct)           40
set target(scan_hold_window_ps)       10
set target(scan_late_clock_ratio)     1.2
set target(scan_wire_ps_um)           0.3
set target(case_ports)                {test_mode}
set target(clock_balance_ps)          15
set target(slice_branch_buffer)       BUFx12f_ASAP7_75t_R
set target(slice_branch_spacing_um)   140.0
set target(slice_branch_drop_um)      4.0
set target(gate_balance_quantile)     0.9
set target(clock_delay_buffer)        BUFx4_ASAP7_75t_R
set target(clock_delay_step_ps)       34
set target(clock_trim_buffers)        {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set target(leaf_span_um)              40
set target(leaf_split_buffer)         BUFx8_ASAP7_75t_R
set target(leaf_slew_ps)              65
set target(leaf_slew_buffers)         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# ---------------------------------------------------------------- global route, detailed route and ECO

# The settings that only the stages from global route on read are kept in a
# file of their own, which only those stages' digests name, so that a change
# to them redoes no placement or tree (Makefile, TOP_ROUTE_SETUP).
source flow/heron_pxc.route.tcl
