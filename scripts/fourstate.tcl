# ============================================================================
# fourstate.tcl
# Four-state reset simulation of a synthesized netlist
# ============================================================================

# Run by tclsh from the repository root. The environment names the level
# (DESIGN, NETLIST), the slice netlist for a top (SLICE_NETLIST), the cell
# models (CELLS) and the output folder (OUT).

set design      $::env(DESIGN)
set netlist     $::env(NETLIST)
set cells       $::env(CELLS)
set out         [file normalize $::env(OUT)]
set models      [lsort [glob tb/models/*.sv]]

# ---------------------------------------------------------------- reset sequence

# The resets fall at 2 ns, stay low for 100 clk cycles (10 clk_csr cycles)
# and rise between clk edges. Outputs are sampled at every falling clk edge
# from 30 cycles into the reset, by when three clk_csr edges have passed,
# to 400 cycles after the release, well past the 69 cycles after which the
# ports open.
set clock_periods {clk 1.0 clk_csr 10.0}
set reset_ports   {rst_n rst_csr_n}
set assert_ns     2.0
set reset_cycles  100
set act_cycles    30
set run_cycles    400

file delete -force $out
file mkdir $out
set report [open $out/fourstate.rpt w]
set failures 0

proc say {line} {
    global report
    puts $line
    puts $report $line
}

proc fail {message} {
    global failures
    say "FAIL  $message"
    incr failures
}

proc finish {} {
    global failures report
    close $report
    exit [expr {$failures > 0}]
}

# ================================================================ ports

set ports {}
set inside 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
        set inside [expr {$name eq $design}]
        continue
    }
    if {$inside && [regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line \
            -> direction msb lsb names]} {
        set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
        foreach name [split $names ,] {
            set name [string trim $name]
            lappend ports $name
            set port_direction($name) $direction
            set port_width($name) $width
        }
    }
}
close $file

say "four-state reset simulation of $design"
say "netlist      $netlist"
if {[llength $ports] == 0} {
    fail "module $design not found in $netlist"
    finish
}
if {![info exists port_direction(clk)] || ![info exists port_direction(rst_n)]} {
    fail "$design has no clk or rst_n input"
    finish
}

# ---------------------------------------------------------------- undefined outputs

# Every output must be known at every sample. The one exception is a value
# that the interface leaves undefined: csr_rdata is valid only while
# csr_ack is high (Heron-PXC interface specification, section 5.1), so it
# is reported while csr_ack is low and fails only while csr_ack is not.
set undefined_while_low {csr_rdata csr_ack}

set outputs {}
foreach name $ports {
    if {$port_direction($name) ne "output"} {
        continue
    }
    set qualifier ""
    if {[dict exists $undefined_while_low $name]} {
        set qualifier [dict get $undefined_while_low $name]
    }
    lappend outputs [list $name $qualifier]
}

# ================================================================ testbench

set clocks {}
foreach {clock period} $clock_periods {
    if {[info exists port_direction($clock)]} {
        lappend clocks $clock $period
    }
}

set tb [open $out/fourstate_tb.sv w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module fourstate_tb;"
set connections {}
foreach name $ports {
    set width $port_width($name)
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$port_direction($name) eq "input"} {
        set value [expr {$name in $reset_ports ? "'1" : "'0"}]
        puts $tb "  logic ${range}$name = $value;"
    } else {
        puts $tb "  wire  ${range}$name;"
    }
    lappend connections "    .$name\($name\)"
}
puts $tb "\n  $design u_dut (\n[join $connections ",\n"]\n  );\n"

# Clocks
set phase 0.0
foreach {clock period} $clocks {
    set half [expr {$period / 2.0}]
    puts $tb "  initial begin"
    puts $tb "    #$phase;"
    puts $tb "    forever #$half $clock = ~$clock;"
    puts $tb "  end\n"
    set phase [expr {$phase + 0.3}]
}

# The kit's models must keep X: a mux with an unknown select gives X, and
# a flop is X until its first edge.
puts $tb "  logic probe_select = 1'bx;"
puts $tb "  wire  probe_select_n;"
puts $tb "  wire  probe_mux;"
puts $tb "  wire  probe_flop_qn;"
puts $tb "  INVx1_ASAP7_75t_R    u_probe_inv  (.A(probe_select), .Y(probe_select_n));"
puts $tb "  AO22x1_ASAP7_75t_R   u_probe_mux  (.A1(probe_select), .A2(1'b1), .B1(probe_select_n), .B2(1'b0), .Y(probe_mux));"
puts $tb "  DFFHQNx1_ASAP7_75t_R u_probe_flop (.CLK(clk), .D(1'b0), .QN(probe_flop_qn));\n"
puts $tb "  initial begin"
puts $tb "    #0.1;"
puts $tb "    \$display(\"PROBE mux_unknown_select %b\", probe_mux);"
puts $tb "    \$display(\"PROBE flop_before_edge %b\", probe_flop_qn);"
puts $tb "    @(posedge clk) #0.1;"
puts $tb "    \$display(\"PROBE flop_after_edge %b\", probe_flop_qn);"
puts $tb "  end\n"

# Sequence state
puts $tb "  logic sampling = 1'b0;"
puts $tb "  logic released = 1'b0;"
puts $tb "  int   edges_since_release = 0;\n"
puts $tb "  always @(posedge clk) if (released) edges_since_release <= edges_since_release + 1;\n"

# Samples. An output with a qualifier counts as qualified unknown unless
# the qualifier is exactly 0.
foreach output $outputs {
    lassign $output name qualifier
    set width $port_width($name)
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    set qualified [expr {$qualifier eq "" ? "1'b1" : "($qualifier !== 1'b0)"}]
    puts $tb "  int samples_$name = 0;"
    puts $tb "  int unknown_$name = 0;"
    puts $tb "  int qualified_$name = 0;"
    puts $tb "  int rise_$name = -1;"
    puts $tb "  realtime first_$name = -1;"
    puts $tb "  logic ${range}first_value_$name;"
    puts $tb "  int early_$name = 0;"
    puts $tb "  always @(negedge clk) if (!sampling && !released && (^$name) === 1'bx) early_$name++;"
    puts $tb "  always @(negedge clk) if (sampling) begin"
    puts $tb "    samples_$name++;"
    puts $tb "    if ((^$name) === 1'bx) begin"
    puts $tb "      unknown_$name++;"
    puts $tb "      if ($qualified) qualified_$name++;"
    puts $tb "      if (first_$name < 0) begin"
    puts $tb "        first_$name = \$realtime;"
    puts $tb "        first_value_$name = $name;"
    puts $tb "      end"
    puts $tb "    end"
    if {$width == 1} {
        puts $tb "    if (released && rise_$name < 0 && $name === 1'b1) rise_$name = edges_since_release;"
    }
    puts $tb "  end\n"
}

# Sequence
puts $tb "  initial begin"
puts $tb "    \$timeformat(-9, 1, \"\", 1);"
puts $tb "    #$assert_ns;"
foreach reset $reset_ports {
    if {[info exists port_direction($reset)]} {
        puts $tb "    $reset = 1'b0;"
    }
}
puts $tb "    repeat ($act_cycles) @(posedge clk);"
puts $tb "    #0.25 sampling = 1'b1;"
puts $tb "    \$display(\"MARK reset_acted %0t\", \$realtime);"
puts $tb "    repeat ([expr {$reset_cycles - $act_cycles}]) @(posedge clk);"
puts $tb "    #0.25;"
foreach reset $reset_ports {
    if {[info exists port_direction($reset)]} {
        puts $tb "    $reset = 1'b1;"
    }
}
puts $tb "    released = 1'b1;"
puts $tb "    \$display(\"MARK released %0t\", \$realtime);"
puts $tb "    repeat ($run_cycles) @(posedge clk);"
puts $tb "    #0.5 sampling = 1'b0;"
foreach output $outputs {
    lassign $output name qualifier
    puts $tb "    \$display(\"OUTPUT $name $port_width($name) [expr {$qualifier eq "" ? "-" : $qualifier}] %0d %0d %0d %0d %0t %0d %b\","
    puts $tb "             early_$name, samples_$name, unknown_$name, qualified_$name, first_$name, rise_$name, first_value_$name);"
}
puts $tb "    \$display(\"MARK done\");"
puts $tb "    \$finish;"
puts $tb "  end\n"

puts $tb "endmodule"
close $tb

# ================================================================ simulation

# A leading timescale file gives the cell and SRAM models the testbench's
# time unit, so their messages carry times in ns.
set timescale_file $out/timescale.v
set file [open $timescale_file w]
puts $file "`timescale 1ns/1ps"
close $file

set netlists [list $netlist]
if {[info exists ::env(SLICE_NETLIST)]} {
    lappend netlists $::env(SLICE_NETLIST)
    say "slice        $::env(SLICE_NETLIST)"
}
set sources [concat [list $timescale_file $cells] $models $netlists [list $out/fourstate_tb.sv]]

set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -o $out/fourstate.vvp -s fourstate_tb {*}$sources > $out/build.log 2>@1}]} {
    fail "iverilog build failed, see $out/build.log"
    finish
}
set built [clock milliseconds]
catch {exec vvp -n $out/fourstate.vvp > $out/run.log 2>@1}
set ran [clock milliseconds]
say [format "icarus: build %.1f s, run %.1f s" \
         [expr {($built - $start) / 1000.0}] [expr {($ran - $built) / 1000.0}]]

# ================================================================ results

set file [open $out/run.log]
set lines [split [read $file] \n]
close $file

set probes [dict create]
set results {}
set phase before
set model_errors(before) 0
set model_errors(after) 0
set first_error ""
set done 0
foreach line $lines {
    if {[regexp {^PROBE (\S+) (\S+)$} $line -> name value]} {
        dict set probes $name $value
    } elseif {[regexp {^MARK reset_acted} $line]} {
        set phase after
    } elseif {[regexp {^MARK done} $line]} {
        set done 1
    } elseif {[regexp {^OUTPUT } $line]} {
        lappend results [lrange $line 1 end]
    } elseif {[regexp {^(ERROR|FATAL)} $line]} {
        incr model_errors($phase)
        if {$phase eq "after" && $first_error eq ""} {
            set first_error $line
        }
    }
}
if {!$done || [llength $results] != [llength $outputs]} {
    fail "simulation did not finish, see $out/run.log"
    finish
}

say ""
foreach {probe expected} {mux_unknown_select x flop_before_edge x flop_after_edge 1} {
    set value [expr {[dict exists $probes $probe] ? [dict get $probes $probe] : "missing"}]
    if {$value eq $expected} {
        say [format "PASS  model probe %-18s %s" $probe $value]
    } else {
        fail [format "model probe %-18s %s, %s expected" $probe $value $expected]
    }
}

say ""
say "model assertion errors: $model_errors(before) before reset acted, $model_errors(after) after"
if {$model_errors(after) > 0} {
    fail "model error after reset acted: $first_error"
}

# Unknown bits of a value as ranges, most significant first
proc unknown_bits {value} {
    set width [string length $value]
    set ranges {}
    set high -1
    for {set position 0} {$position <= $width} {incr position} {
        set bit [expr {$width - 1 - $position}]
        set unknown [expr {$position < $width && [string index $value $position] in {x z X Z}}]
        if {$unknown && $high < 0} {
            set high $bit
        } elseif {!$unknown && $high >= 0} {
            set low [expr {$bit + 1}]
            lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
            set high -1
        }
    }
    return [join $ranges ", "]
}

# Rises are counted in clk edges from the rise of rst_n to the first high
# sample.
say ""
say [format "%-20s %5s %7s %7s %7s %9s  %s" output width before samples unknown "rises at" result]
set early_outputs 0
foreach result $results {
    lassign $result name width qualifier early samples unknown qualified first rise first_value
    set rise_text [expr {$width > 1 || $rise < 0 ? "-" : $rise}]
    if {$early > 0} {
        incr early_outputs
    }
    set bad [expr {$qualifier eq "-" ? $unknown : $qualified}]
    if {$samples == 0 || $bad > 0} {
        set verdict FAIL
        incr failures
    } elseif {$unknown > 0} {
        set verdict "unknown only while $qualifier low"
    } else {
        set verdict PASS
    }
    say [format "%-20s %5d %7d %7d %7d %9s  %s" $name $width $early $samples $unknown $rise_text $verdict]
    if {$unknown > 0} {
        say "    first unknown at $first ns, bits [unknown_bits $first_value]"
    }
}

say ""
say "Columns: samples with an unknown bit before reset acted, samples after, unknown after."
say "$early_outputs of [llength $results] outputs were unknown before reset acted."
if {$failures == 0} {
    say "FOURSTATE PASS  [llength $results] outputs known at every sample after reset acted"
} else {
    say "FOURSTATE FAIL  failures: $failures"
}
finish
