# ============================================================================
# scan_shift.tcl
# Pattern flush through every scan chain of a netlist
# ============================================================================

# Run by tclsh from the repository root. The environment names the level
# (DESIGN, NETLIST, CHAINS), the slice for a top (SLICE_NETLIST,
# SLICE_CHAINS), the cell models (CELLS) and the output folder (OUT).

set design      $::env(DESIGN)
set netlist     $::env(NETLIST)
set chain_file  $::env(CHAINS)
set cells       $::env(CELLS)
set out         [file normalize $::env(OUT)]
set simulator   [expr {[info exists ::env(SIMULATOR)] ? $::env(SIMULATOR) : "icarus"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set models      [lsort [glob tb/models/*.sv]]

# The specification's limit on the flops of a chain, and the shift clock
set chain_limit 400
set period_ns   10

# Each clock shifts for its longest chain plus 100 cycles, and a measured
# length must match on at least 48 of them.
set extra       100
set window      48

file delete -force $out
file mkdir $out
set report [open $out/scan_shift.rpt w]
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

# ================================================================ chain lists

# One line a chain: index, clock, length, then the flops from scan_in to
# scan_out. Lines starting with # are comments.
proc read_chains {path} {
    set chains [dict create]
    if {![file readable $path]} {
        fail "chain list $path not found"
        return $chains
    }
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields index clock length
        if {[llength $fields] < 4 || ![string is digit -strict $index] \
                || ![string is digit -strict $length] || $length == 0} {
            fail "$path:$number: line not understood"
            continue
        }
        set flops [lrange $fields 3 end]
        if {[llength $flops] != $length} {
            fail "$path:$number: chain $index gives length $length and names [llength $flops] flops"
        }
        if {[dict exists $chains $index]} {
            fail "$path:$number: chain $index listed twice"
        }
        dict set chains $index [dict create clock $clock length $length flops $flops]
    }
    close $file
    if {[dict size $chains] == 0} {
        fail "chain list $path holds no chain"
    }
    return $chains
}

# ================================================================ netlist

# Ports of the level's module and the cell of every instance in it. Both
# Yosys and OpenROAD write an instance's cell and name on one line.
proc read_netlist {path module_name} {
    set ports {}
    set instances [dict create]
    set keywords {module endmodule input output inout wire reg assign}
    set inside 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
            set inside [expr {$name eq $module_name}]
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line \
                -> direction msb lsb names]} {
            set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
            foreach name [split $names ,] {
                lappend ports [list [string trim $name] $direction $width]
            }
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line \
                -> cell name]} {
            if {$cell ni $keywords} {
                dict set instances [string trimleft $name \\] $cell
            }
        }
    }
    close $file
    return [list $ports $instances]
}

proc port_width {ports name} {
    foreach port $ports {
        if {[lindex $port 0] eq $name} {
            return [lindex $port 2]
        }
    }
    return 0
}

# Cells that no model defines and that are placed without connections are
# the kit's physical cells (taps, fill), which get empty modules.
proc physical_stubs {paths known stub_file} {
    set missing [dict create]
    foreach path $paths {
        set file [open $path]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\((.?)} $line -> cell next]} {
                if {[dict exists $known $cell]} {
                    continue
                }
                if {$next eq ")"} {
                    dict set missing $cell 1
                } else {
                    dict set missing $cell 0
                }
            }
        }
        close $file
    }
    set stubs [open $stub_file w]
    foreach {cell empty} $missing {
        if {$empty} {
            puts $stubs "module $cell ();\nendmodule"
        }
    }
    close $stubs
}

proc defined_modules {paths} {
    set modules [dict create]
    foreach path $paths {
        set file [open $path]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
                dict set modules $name 1
            }
        }
        close $file
    }
    return $modules
}

# ================================================================ chains to check

say "scan shift simulation of $design"
say "netlist      $netlist"
say "chain list   $chain_file"

set chains [read_chains $chain_file]
lassign [read_netlist $netlist $design] ports instances
if {[llength $ports] == 0} {
    fail "module $design not found in $netlist"
    finish
}

set netlists [list $netlist]
set slice_chains [dict create]
if {[info exists ::env(SLICE_NETLIST)]} {
    lappend netlists $::env(SLICE_NETLIST)
    say "slice        $::env(SLICE_NETLIST), $::env(SLICE_CHAINS)"
    set slice_chains [read_chains $::env(SLICE_CHAINS)]
}

set chain_count [port_width $ports scan_out]
if {$chain_count == 0 || [port_width $ports scan_in] != $chain_count} {
    fail "scan_in and scan_out missing or of different widths"
    finish
}

# Every scan flop of the level is on exactly one chain, and every listed
# name is a scan flop of the level.
set listed [dict create]
dict for {index chain} $chains {
    if {$index >= $chain_count} {
        fail "chain $index has no scan_out bit (width $chain_count)"
    }
    foreach flop [dict get $chain flops] {
        if {![dict exists $instances $flop]} {
            fail "chain $index lists $flop, which is not an instance of $design"
        } elseif {![string match SDF* [dict get $instances $flop]]} {
            fail "chain $index lists $flop, a [dict get $instances $flop]"
        }
        if {[dict exists $listed $flop]} {
            fail "$flop is on chains [dict get $listed $flop] and $index"
        }
        dict set listed $flop $index
    }
}
set scan_flops 0
dict for {name cell} $instances {
    if {[string match SDF* $cell]} {
        incr scan_flops
        if {![dict exists $listed $name]} {
            fail "scan flop $name is on no chain"
        }
    }
}

# Chains past the top's own list pass through the slices, in the order of
# the RTL's port map: slice s carries top chains own + s * n to
# own + s * n + n - 1 as its chains 0 to n - 1.
set expected [dict create]
set own_count [dict size $chains]
set slice_count [dict size $slice_chains]
for {set index 0} {$index < $chain_count} {incr index} {
    if {[dict exists $chains $index]} {
        dict set expected $index [dict get $chains $index]
        dict set expected $index owner $design
    } elseif {$slice_count > 0 && $index >= $own_count} {
        set slice [expr {($index - $own_count) / $slice_count}]
        set slice_index [expr {($index - $own_count) % $slice_count}]
        if {![dict exists $slice_chains $slice_index]} {
            fail "scan_out\[$index\] maps to slice chain $slice_index, which is not listed"
            continue
        }
        dict set expected $index [dict get $slice_chains $slice_index]
        dict set expected $index owner "u_slice$slice chain $slice_index"
    } else {
        fail "scan_out\[$index\] has no chain in the list"
    }
}

set clocks {}
dict for {index chain} $expected {
    set clock [dict get $chain clock]
    if {[port_width $ports $clock] != 1} {
        fail "chain $index names clock $clock, which is not an input of $design"
        dict unset expected $index
        continue
    }
    if {$clock ni $clocks} {
        lappend clocks $clock
        set longest($clock) 0
    }
    set longest($clock) [expr {max($longest($clock), [dict get $chain length])}]
}

# ================================================================ testbench

# Shift mode: scan_en and test_mode high, resets inactive, every other input
# low. Each clock shifts its own chains while the others stand still, so a
# chain that crosses into another clock loses its pattern.
set held {scan_en 1 test_mode 1 rst_n 1 rst_csr_n 1}
set tb [open $out/scan_shift_tb.sv w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module scan_shift_tb;"
set connections {}
foreach port $ports {
    lassign $port name direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "input"} {
        set value [expr {[dict exists $held $name] ? [dict get $held $name] : 0}]
        puts $tb "  logic ${range}$name = '$value;"
    } else {
        puts $tb "  wire  ${range}$name;"
    }
    lappend connections "    .$name\($name\)"
}
puts $tb "\n  $design u_dut (\n[join $connections ",\n"]\n  );\n"
puts $tb "  int unsigned state = 32'h1234_5678;"
puts $tb "  logic \[[expr {$chain_count - 1}]:0\] sampled;"
puts $tb "  int log_file;\n"
puts $tb "  function automatic logic next_bit();"
puts $tb "    state = state ^ (state << 13);"
puts $tb "    state = state ^ (state >> 17);"
puts $tb "    state = state ^ (state << 5);"
puts $tb "    return state\[31\];"
puts $tb "  endfunction\n"
puts $tb "  initial begin"
puts $tb "    log_file = \$fopen(\"$out/shift.log\", \"w\");"
set half [expr {$period_ns / 2}]
foreach clock $clocks {
    set cycles [expr {$longest($clock) + $extra}]
    puts $tb "    for (int cycle = 0; cycle < $cycles; cycle++) begin"
    puts $tb "      #$half $clock = 1'b1;"
    puts $tb "      #$half $clock = 1'b0;"
    puts $tb "      #1 sampled = scan_out;"
    puts $tb "      for (int bit_index = 0; bit_index < $chain_count; bit_index++)"
    puts $tb "        scan_in\[bit_index\] = next_bit();"
    puts $tb "      \$fdisplay(log_file, \"$clock %0d %b %b\", cycle, scan_in, sampled);"
    puts $tb "    end"
}
puts $tb "    \$fdisplay(log_file, \"done\");"
puts $tb "    \$fclose(log_file);"
puts $tb "    \$finish;"
puts $tb "  end\n"
puts $tb "endmodule"
close $tb

# ================================================================ simulation

set known [defined_modules [concat [list $cells] $models $netlists]]
physical_stubs $netlists $known $out/physical_stubs.v
set sources [concat [list $cells $out/physical_stubs.v] $models $netlists [list $out/scan_shift_tb.sv]]

set start [clock milliseconds]
if {$simulator eq "icarus"} {
    set build_command [list iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb {*}$sources]
    set run_command [list vvp -n $out/scan_shift.vvp]
} else {
    set build_command [list verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
                           -Wno-MULTIDRIVEN -O1 --top-module scan_shift_tb --Mdir $out/obj {*}$sources]
    set run_command [list $out/obj/Vscan_shift_tb]
}
if {[catch {exec {*}$build_command > $out/build.log 2>@1}]} {
    fail "$simulator build failed, see $out/build.log"
    finish
}
set built [clock milliseconds]
if {[catch {exec {*}$run_command > $out/run.log 2>@1}]} {
    fail "simulation stopped, see $out/run.log"
}
set ran [clock milliseconds]
say [format "%s: build %.1f s, run %.1f s" $simulator \
         [expr {($built - $start) / 1000.0}] [expr {($ran - $built) / 1000.0}]]

# ================================================================ results

# In cycle t scan_in carries in(t), and scan_out is sampled after t edges.
# A chain of L flops gives out(t) = in(t - L), inverted L times, because
# every SDFH flop passes its bit on from QN.
set lines {}
if {[file readable $out/shift.log]} {
    set file [open $out/shift.log]
    set lines [split [string trim [read $file]] \n]
    close $file
}
if {[lindex $lines end] ne "done"} {
    fail "shift log incomplete"
    finish
}
foreach clock $clocks {
    set in_bits($clock) {}
    set out_bits($clock) {}
}
foreach line [lrange $lines 0 end-1] {
    if {![regexp {^(\S+) (\d+) ([01xz]+) ([01xz]+)$} $line -> clock cycle in_value out_value] \
            || [string length $in_value] != $chain_count || [string length $out_value] != $chain_count} {
        fail "shift log line not understood: $line"
        finish
    }
    lappend in_bits($clock) $in_value
    lappend out_bits($clock) $out_value
}

proc chain_string {samples index width} {
    set position [expr {$width - 1 - $index}]
    set text ""
    foreach sample $samples {
        append text [string index $sample $position]
    }
    return $text
}

proc delayed_match {in_text out_text delay inverted} {
    set count [expr {[string length $out_text] - $delay}]
    set expected [string range $in_text 0 [expr {$count - 1}]]
    if {$inverted} {
        set expected [string map {0 1 1 0} $expected]
    }
    return [expr {[string range $out_text $delay end] eq $expected}]
}

say ""
say [format "%-6s %-24s %-8s %7s %9s %9s  %s" chain owner clock listed measured inverted result]
set passed 0
set flop_total 0
dict for {index chain} $expected {
    set clock  [dict get $chain clock]
    set length [dict get $chain length]
    set in_text  [chain_string $in_bits($clock) $index $chain_count]
    set out_text [chain_string $out_bits($clock) $index $chain_count]
    set inverted [expr {$length % 2}]

    set measured "none"
    set measured_inverted "-"
    set last [expr {[string length $out_text] - $window}]
    for {set delay 1} {$delay <= $last} {incr delay} {
        foreach polarity {0 1} {
            if {[delayed_match $in_text $out_text $delay $polarity]} {
                set measured $delay
                set measured_inverted [expr {$polarity ? "yes" : "no"}]
                break
            }
        }
        if {$measured ne "none"} {
            break
        }
    }

    if {$measured ne $length || ![delayed_match $in_text $out_text $length $inverted]} {
        set result FAIL
        incr failures
    } elseif {$length > $chain_limit} {
        set result "FAIL, over $chain_limit"
        incr failures
    } else {
        set result PASS
        incr passed
        incr flop_total $length
    }
    say [format "%-6d %-24s %-8s %7d %9s %9s  %s" $index [dict get $chain owner] $clock $length \
             $measured $measured_inverted $result]
}

say ""
set checked [dict size $expected]
if {$failures == 0 && $checked == $chain_count} {
    say "SCAN SHIFT PASS  $passed of $chain_count chains, $flop_total flops shifted, $scan_flops scan flops in $design"
} else {
    say "SCAN SHIFT FAIL  $passed of $chain_count chains passed, failures: $failures"
}
finish
