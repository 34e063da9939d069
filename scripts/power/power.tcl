# ============================================================================
# power.tcl
# Standard-cell power of one workload window at TT
# ============================================================================

# Run by sta from the repository root. The netlists, optional SPEF files,
# the window's VCD with its limits and the output file come in the
# environment.

set nldm   $::env(PLATFORM_DIR)/lib/NLDM
set phase  $::env(PHASE)
set result [open $::env(RESULT) w]

proc figure {name args} {
    global result
    puts $result "POWER $name [join $args { }]"
}

figure window_ns $::env(FROM_NS) $::env(TO_NS)

# ---------------------------------------------------------------- libraries

foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach ram {fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
    read_liberty $nldm/$ram.lib
}

# ---------------------------------------------------------------- design

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design heron_pxc
read_sdc flow/heron_pxc.func.sdc

set slices {}
foreach slice [get_cells -filter "ref_name == heron_slice" *] {
    lappend slices [get_full_name $slice]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
    puts "power: [llength $slices] slice instances, not 4"
    exit 1
}

# Parasitics when the routed views exist, else the pin loads alone.
if {$::env(SLICE_SPEF) ne ""} {
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
figure parasitics [expr {$::env(TOP_SPEF) ne "" ? "spef" : "none"}] \
    [expr {$::env(SLICE_SPEF) ne "" ? "spef" : "none"}]

# Without a clock tree each clock gate drives its whole fan-out, and its
# slew of several ns would cap the gated clock's transition density (OpenSTA
# holds a pin's density to its slew). The gate outputs are therefore given
# the 20 ps transition of a built tree.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$::env(TOP_SPEF) eq ""} {
    set_assigned_transition 20 [get_pins -of_objects $gates -filter "direction == output"]
    figure gate_transition_ps 20
} else {
    figure gate_transition_ps extracted
}

# ---------------------------------------------------------------- activity

read_vcd -scope heron_harness/tb/dut $::env(VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> from_vcd] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "power: activity annotation report not read"
    puts $annotation
    exit 1
}
figure pins $from_vcd $unannotated

# ---------------------------------------------------------------- power

# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
set scene  [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    puts "power: design power has [llength $groups] fields, not 24"
    exit 1
}
set names {total sequential combinational clock macro pad}
foreach name $names index {0 4 8 12 16 20} {
    set watts($name) [lindex $groups [expr {$index + 3}]]
    figure block_${name}_mw [format %.4f [expr {$watts($name) * 1e3}]]
}
set block_cells [expr {$watts(total) - $watts(macro) - $watts(pad)}]
figure block_cells_mw [format %.4f [expr {$block_cells * 1e3}]]

# A slice instance's figure holds its SRAMs, which are taken out again.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set slice_sum 0.0
foreach slice $slices {
    set inside [lindex [sta::instance_power [get_cells $slice] $scene] 3]
    foreach macro $macros {
        if {[string match $slice/* [get_full_name $macro]]} {
            set inside [expr {$inside - [lindex [sta::instance_power $macro $scene] 3]}]
        }
    }
    set slice_sum [expr {$slice_sum + $inside}]
    figure ${slice}_cells_mw [format %.4f [expr {$inside * 1e3}]]
}
figure top_cells_mw [format %.4f [expr {($block_cells - $slice_sum) * 1e3}]]

# ---------------------------------------------------------------- clock gates

# Each gate's open share is its gated clock's transition density over the
# transition density of clk.
set clock_density [lindex [get_property [get_ports clk] activity] 0]
set slice_roots 0.0
set other_share 0.0
set others 0
foreach gate $gates {
    set gated [get_pins -of_objects $gate -filter "direction == output"]
    set share [expr {[lindex [get_property $gated activity] 0] / $clock_density}]
    if {[string match */u_root_gate.* [get_full_name $gate]]} {
        set slice_roots [expr {$slice_roots + $share / 4.0}]
    } else {
        set other_share [expr {$other_share + $share}]
        incr others
    }
}
figure gates [llength $gates]
figure slice_root_open_pct [format %.2f [expr {100.0 * $slice_roots}]]
figure branch_open_pct [format %.2f [expr {$others ? 100.0 * $other_share / $others : 0.0}]]

figure done $phase
close $result
