# ============================================================================
# power_report.tcl
# Phase power table, SRAM estimate and budget ratios
# ============================================================================

# Run by tclsh with the clock period in ps, the SRAM trace of the workload
# run (or "none") and the folder that holds full.power, quarter.power and
# idle.power.

if {[llength $argv] != 3} {
    puts "usage: power_report.tcl PERIOD_PS TRACE RESULT_DIR"
    exit 2
}
lassign $argv period trace_file result_dir

set phases   {full quarter idle}
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr failures
    }
}

proc verdict {} {
    global failures
    if {$failures} {
        puts "power: $failures failed"
        exit 1
    }
    puts "power: passed"
    exit 0
}

# ---------------------------------------------------------------- phase results

foreach phase $phases {
    set file $result_dir/$phase.power
    if {[catch {open $file} channel]} {
        result "$phase result" 0 "no $file"
        continue
    }
    while {[gets $channel line] >= 0} {
        if {[regexp {^POWER (\S+) (.*)$} $line -> name value]} {
            set power($phase,$name) $value
        }
    }
    close $channel
    if {![info exists power($phase,done)]} {
        result "$phase result" 0 "$file is incomplete"
    }
}
if {$failures} {
    verdict
}

# ---------------------------------------------------------------- activity

foreach phase $phases {
    lassign $power($phase,pins) from_vcd unannotated
    set share [expr {100.0 * $from_vcd / max(1, $from_vcd + $unannotated)}]
    lassign $power($phase,window_ns) from to
    result "$phase activity" [expr {$share >= 99.0}] [format "%.2f%% of %d pins from the VCD of %d to %d ns" \
        $share [expr {$from_vcd + $unannotated}] $from $to]
}

# ---------------------------------------------------------------- SRAM enables

# Each SRAM counts at its stated power for every enabled clock edge. The
# specification applies the enabled share of the busiest copy of each kind
# to every copy. The block is also given with each copy at its own share.
array set stated_mw {data 3.0 tag 0.8 line 5.0}
array set copies    {data 9 tag 4 line 2}

set sram_read 0
if {$trace_file ne "none"} {
    if {[catch {open $trace_file} trace]} {
        result "SRAM trace" 0 "no $trace_file"
    } else {
        set sram_read 1
        array set enabled {}
        array set instances {}
        while {[gets $trace line] >= 0} {
            lassign [split $line " "] time type kind path
            if {$type ne "E"} {
                continue
            }
            set instances($kind,$path) 1
            foreach phase $phases {
                lassign $power($phase,window_ns) from to
                if {$time > $from * 1000 && $time < $to * 1000} {
                    incr enabled($phase,$kind,$path)
                }
            }
        }
        close $trace
    }
}

foreach phase $phases {
    lassign $power($phase,window_ns) from to
    set cycles [expr {($to - $from) * 1000.0 / $period}]
    foreach kind {data tag line} {
        set busiest($phase,$kind) 0.0
        set summed($phase,$kind)  0.0
        if {!$sram_read} {
            continue
        }
        foreach key [array names instances $kind,*] {
            set path  [lindex [split $key ,] 1]
            set count [expr {[info exists enabled($phase,$kind,$path)] ? $enabled($phase,$kind,$path) : 0}]
            set share [expr {$count / $cycles}]
            set busiest($phase,$kind) [expr {max($busiest($phase,$kind), $share)}]
            set summed($phase,$kind)  [expr {$summed($phase,$kind) + $share * $stated_mw($kind)}]
        }
    }
    set sram($phase,slice)  [expr {$copies(data) * $stated_mw(data) * $busiest($phase,data) \
                                   + $copies(tag) * $stated_mw(tag) * $busiest($phase,tag)}]
    set sram($phase,top)    [expr {$copies(line) * $stated_mw(line) * $busiest($phase,line)}]
    set sram($phase,block)  [expr {4 * $sram($phase,slice) + $sram($phase,top)}]
    set sram($phase,summed) [expr {$summed($phase,data) + $summed($phase,tag) + $summed($phase,line)}]
}

# ---------------------------------------------------------------- tables

set rows {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend rows [list "slice $slice" $slice ${slice}_cells_mw]
}
lappend rows [list "top level" top top_cells_mw]
lappend rows [list "block" block block_cells_mw]

lassign $power(full,parasitics) top_parasitics slice_parasitics
puts ""
puts "Standard-cell power at TT in mW, from the netlist's own activity in each window."
if {$top_parasitics eq "none" || $slice_parasitics eq "none"} {
    puts "Loads are pin capacitance only, without SPEF, and a synthesized netlist has no clock tree."
}
if {[info exists power(full,gate_transition_ps)] && $power(full,gate_transition_ps) ne "extracted"} {
    puts "Clock gate outputs are taken at a $power(full,gate_transition_ps) ps transition, as from a built tree."
}
puts [format "%-16s %9s %9s %9s %10s %13s" level full quarter idle idle/full quarter/full]
set worst_idle    0.0
set worst_quarter 0.0
set idle_rows    {}
set quarter_rows {}
foreach row $rows {
    lassign $row label short key
    set full    $power(full,$key)
    set quarter $power(quarter,$key)
    set idle    $power(idle,$key)
    set idle_ratio    [expr {100.0 * $idle / $full}]
    set quarter_ratio [expr {100.0 * $quarter / $full}]
    puts [format "%-16s %9.3f %9.3f %9.3f %9.1f%% %12.1f%%" $label $full $quarter $idle $idle_ratio $quarter_ratio]
    set worst_idle    [expr {max($worst_idle, $idle_ratio)}]
    set worst_quarter [expr {max($worst_quarter, $quarter_ratio)}]
    lappend idle_rows    [format "%s %.1f%%" $short $idle_ratio]
    lappend quarter_rows [format "%s %.1f%%" $short $quarter_ratio]
}

puts ""
puts "Clock gates open, in percent of clk cycles ($power(full,gates) gates)."
puts [format "%-16s %9s %9s %9s" gates full quarter idle]
puts [format "%-16s %9.2f %9.2f %9.2f" "slice root" $power(full,slice_root_open_pct) \
    $power(quarter,slice_root_open_pct) $power(idle,slice_root_open_pct)]
puts [format "%-16s %9.2f %9.2f %9.2f" "other, mean" $power(full,branch_open_pct) \
    $power(quarter,branch_open_pct) $power(idle,branch_open_pct)]

if {$sram_read} {
    puts ""
    puts "SRAM power in mW, estimate from the stated power of each enabled edge (busiest copy times copies)."
    puts [format "%-16s %9s %9s %9s" level full quarter idle]
    foreach level {slice top block} label {"slice, each" "top level" "block"} {
        puts [format "%-16s %9.3f %9.3f %9.3f" $label $sram(full,$level) $sram(quarter,$level) $sram(idle,$level)]
    }
    puts [format "%-16s %9.3f %9.3f %9.3f" "block, own share" $sram(full,summed) $sram(quarter,summed) $sram(idle,summed)]

    puts ""
    puts "Power with SRAMs in mW, standard cells measured and SRAMs estimated."
    puts [format "%-16s %9s %9s %9s" level full quarter idle]
    foreach level {slice top block} label {"slice, each" "top level" "block"} key {"" top_cells_mw block_cells_mw} {
        set line [format "%-16s" $label]
        foreach phase $phases {
            if {$level eq "slice"} {
                set cells 0.0
                foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
                    set cells [expr {max($cells, $power($phase,${slice}_cells_mw))}]
                }
            } else {
                set cells $power($phase,$key)
            }
            append line [format " %9.3f" [expr {$cells + $sram($phase,$level)}]]
        }
        puts $line
    }
    puts "The slice row takes the busiest slice's standard cells."
}
puts ""

# ---------------------------------------------------------------- verdict

result "idle/full" [expr {$worst_idle <= 15.0}] "[join $idle_rows {, }], limit 15%"
result "quarter/full" [expr {$worst_quarter <= 40.0}] "[join $quarter_rows {, }], limit 40%"
verdict
