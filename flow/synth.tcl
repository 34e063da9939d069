# ============================================================================
# synth.tcl
# Yosys synthesis of one level at SS
# ============================================================================

yosys -import

set design    $::env(DESIGN)
set out       $::env(OUT)
set rtl_dir   $::env(RTL_DIR)
set lib_dir   $::env(LIB_DIR)
set ram_dir   $::env(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------- libraries

# RVT comes first, so flops and tie cells are RVT. LVT joins it for ABC's
# logic mapping, and SLVT is left to the repair steps in OpenROAD.
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {R L} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend logic_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
}

set ram_libs {}
foreach ram {fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
    lappend ram_libs $ram_dir/$ram.lib
}
foreach lib [concat $flop_lib $logic_libs $ram_libs] {
    read_liberty -lib $lib
}

# ---------------------------------------------------------------- read RTL

set package $rtl_dir/heron_pkg.sv
set sources [lsort [glob $rtl_dir/*.sv]]
set sources [lsearch -all -inline -not -exact $sources $package]

# The top sees each slice as a black box with the RTL's ports. The slice is
# elaborated alone first, then its body is dropped.
if {$design eq "heron_pxc"} {
    read_slang $package {*}$sources --top heron_slice --ignore-assertions --no-implicit-memories
    blackbox heron_slice
    set sources [lsearch -all -inline -not -glob $sources */heron_slice*.sv]
}

# Every memory is an SRAM macro behind its wrapper, so arrays in the RTL are
# kept as flops rather than inferred as memories.
read_slang $package {*}$sources --top $design --ignore-assertions --no-implicit-memories
hierarchy -check -top $design

# ---------------------------------------------------------------- generic synthesis

setattr -set keep 1 t:ICG*
synth -top $design -flatten -noabc

opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
tee -q -o $out/reports/synth_generic.txt stat

# ---------------------------------------------------------------- technology mapping

# DFFHQx4 has no scan twin, so plain flops go to DFFHQN, which scan later
# swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -undriven

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
# The platform's speed script keeps the ALU's prefix adder as a tree. Plain
# abc -D rebuilt it as a ripple chain, 1,062 ps against 634 ps at SS.
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PS) \
    -script $::env(FLOW_HOME)/scripts/abc_speed.script

# ---------------------------------------------------------------- clean-up

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert

# ---------------------------------------------------------------- outputs

set liberty_stat {}
foreach lib [concat $flop_lib $logic_libs $ram_libs] {
    lappend liberty_stat -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_stat
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
