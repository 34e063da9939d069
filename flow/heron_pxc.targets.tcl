# ============================================================================
# heron_pxc.targets.tcl
# Floorplan and scan targets of the top
# ============================================================================

# ---------------------------------------------------------------- outline
set target(die_width_um)       482.0
set target(die_height_um)      300.0
set target(core_margin_um)     2.16
set target(utilization)        0.60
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
set target(place_density)      0.55
set target(place_options)      {-timing_driven}
set target(chain_max)          400
