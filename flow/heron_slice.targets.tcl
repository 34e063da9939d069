# ============================================================================
# heron_slice.targets.tcl
# Floorplan and scan targets of the slice
# ============================================================================

# ---------------------------------------------------------------- outline
set target(utilization)        0.54
set target(utilization_window) 0.05
set target(routed_cell_area)   6263
set target(core_margin_um)     1.08
set target(bottom_band_um)     12.0

# ---------------------------------------------------------------- macros
set target(macro_halo_um)      1.0
set target(sram_gap_um)        0.96
set target(channel_max_um)     12.0
set target(check_sram)         {*check*}
set target(macro_facing)       {{fakeram* centre}}
set target(tag_gap_um)         20.0
set target(tag_lift_um)        4.32

# ---------------------------------------------------------------- pins
set target(pin_layers)         {-hor_layers M4 -ver_layers {M3 M5}}
set target(pin_spacing)        {-min_distance 1 -min_distance_in_tracks -corner_avoidance 0.5}
# Every pin name pattern, its edge and its layers.
set target(pins)               {{* bottom {M3 M5}}}

# ---------------------------------------------------------------- placement, routing and scan
set target(min_layer)          M2
set target(max_layer)          M6
set target(place_density)      0.60
set target(place_options)      {-timing_driven}
set target(row_blockage)       0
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
# Routed wires put the port registers under clkbuf_3_0__f_gclk_regs 8 to
# 9 ps later than the tree stage's estimate (54.0 ps in run 50, 53.5 ps in
# run 53, against sign-off's 50 ps).
set target(port_clock_window_ps)      40
set target(clock_delay_derate)        1.0
set target(keep_clock_delay)          1
set target(clock_cluster_size)        20
set target(clock_cluster_diameter_um) 25
# Loads of a net for the flow's repair, so that some 30 fF of pins sit
# behind a driver and the routed wire's resistance stays small beside it.
set target(max_fanout)                32
set target(slew_margin_pct)           20
set target(cap_margin_pct)            10
set target(setup_margin_ps)           10
set target(repair_tns_pct)            100
set target(hold_margin_ps)            10
set target(hold_buffer_pct)           40
set target(scan_hold_window_ps)       10
set target(scan_late_clock_ratio)     1.2
set target(scan_wire_ps_um)           0.3
set target(case_ports)                {}
set target(route_adjustment)          0.20
set target(route_options)             {}
set target(route_layer_adjustments)   {}
set target(congestion_iterations)     30
set target(clock_ndr)                 1
set target(grt_setup_repair)          1
set target(eco_swap_limit)            100
set target(split_limit)               20
set target(fill_cells)                {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
